=====================================================
Run 12: M6 Clear under the Bank Straps, Routed ECO
=====================================================

The build folder of run 11 was kept. The partition was not changed: its
databases and views are those of run 11 (flow of ba5c964, SIGNOFF PASS).
The top's global route and everything after it ran again with the flow of
commit f1cb6a0 on 14 threads, from run 11's tree (``cts.odb``).

Edits to ``flow/global_route.tcl`` make every stage from the partition's
global route onward out of date by date, though the partition's path
through that script is unchanged (the new part runs only at the top). The
partition's stages and the top's stages up to the tree were marked up to
date with ``make -t`` rather than run again; a build from an empty folder
runs them all.

1 Cause
=======

Over a bank, every M5 strap of the grid (2.7 um pitch) rises to the M8
strap of its net through a column of single-cut M5-to-M8 stacks 0.112 um
apart, each with its own M6 pad (54 x 54 nm, read from the top's
``pdn.odb``: VSS pads at x = 104.889 to 104.943 um, from y = 119.757 to
121.603 um, inside the VSS strap at 119.68 to 121.68 um). The 58 nm
between two pads of a column hold no M6 wire with its spacing, so no M6
track inside a strap's band runs further than from one column to the
next, 2.7 um. The global route still counted those tracks, because each
pad covers only part of one, and sent M6 guides through the bands; the
detailed route then laid M6 pieces between the columns and could not
clear their ends.

The markers of run 11's route, placed against the bank outlines and the
M8 straps (own binning of the router's reports):

=====  ==========  ==========================  =================================
Pass   Markers     M6 in a strap band over     Other
                   a bank
=====  ==========  ==========================  =================================
2      6,579       2,963                       M2 1,486 and M6 in strap bands
                                               outside the banks 552, among
                                               others
3      5,197       2,947                       M2 835, M6 outside the banks 449
6      344         332                         M6 outside the bands 6, others 6
10     69          67                          2
18     41          39                          2 (M6 over a bank, outside a band)
=====  ==========  ==========================  =================================

2 Change
========

At the top, the global route stage makes the band of each M8 strap over
each bank SRAM an M6 obstruction before routing (96 bands: six straps over
16 banks; ``grt_bank_bands`` in the stage's log). The global route takes
the bands off its capacity and the detailed route keeps out. M5 and M7
still cross the bands; the grid itself is unchanged, so its DRC and IR
figures stand as they were.

3 Global Route
==============

The stage took 79 minutes (05:06 to 06:25). Run 11's figures are those of
the same stage on the same tree without the bands:

=====================================  =====================  =====================
Figure (``grt_routed`` / ``grt``)      Run 11                 Run 12
=====================================  =====================  =====================
first route, SS setup                  -33.6 ps (tns -3310.8)  -46.4 ps (tns -4112.0)
first route, FF hold                   -6.8 ps                -5.9 ps
after repair, SS setup                 -29.8 ps (tns -53.3)   -18.8 ps (tns -631.3)
after repair, SS / FF hold             +10.8 / -1.0 ps        +10.3 / -0.5 ps
cells                                  94,562                 94,457
overflow in the last incremental       none listed            2 gcells at 1
route                                                         (horizontal, at the
                                                              mouth of the first
                                                              partition channel)
=====================================  =====================  =====================

The bands cost the first route 12.8 ps of setup, since some M6 wires over
the banks now go round them; repair took the worst path back to the
mask datapath's s5_cr to s6_index stage (-18.8 ps), with more endpoints
just below zero than in run 11 (tns -631.3 ps). Both are left to the
routed ECO, which repairs on extracted parasitics.

4 Detailed Route
================

The route ran alone on 14 threads from 06:25 and ended clean after its
eighth pass at 08:35, 2 hours 10 minutes, with no antenna violation
(the kit has no antenna rules) and 94,457 cells:

=======  ========================  ========================
Pass     Run 11 (no bands)         Run 12 (bands)
=======  ========================  ========================
1        30,728                    27,134
2        6,579                     3,723
3        5,197                     2,391
4        1,216                     105
5        586                       22
6        344                       10
7        180                       10
8        104                       0
9 to 18  69 down to 34 to 41,      --
         not ended
=======  ========================  ========================

The router's peak was 32 GB on 14 threads, so that nothing else of size
can run beside it on this 48 GB machine.

5 Routed ECO
============

5.1 Extraction
--------------

The routed database, extracted in a session of its own:

.. code-block:: text

   route_extracted: clk_core SS latency mean 391.0 ps, min 186.3, max 456.4, 13897 pins
   route_extracted: SS setup -28.2 ps (tns -281.1), hold 1.4 ps
   route_extracted: FF setup 160.5 ps (tns 0.0), hold -10.1 ps

Hold at FF came out 9.6 ps below the global route's estimate, against
41.4 ps in run 11's route (section 6), where most of it came from one
upper-level wire of the tree; this route's tree wires were not compared
wire by wire.

5.2 First try
-------------

The ECO stage of commit cd47fa6 (a new global route of every net, then
repair_design, setup repair without its last gasp, hold repair):

.. code-block:: text

   [INFO RSZ-0034] Found 101 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 80 nets.
   setup repair: -28.174 ps over 100 endpoints to -6.567 ps at s6_index[4], 1 endpoint
   [INFO RSZ-0032] Inserted 1393 hold buffers.   (FF hold -10.053 ps to +10.005 ps estimated)
   eco: 2884 nets touched
   [ERROR DRT-1231] Pin u_skin_model/sum_cr2\[11\]$_DFF_P_/SE does not have access point

The detailed route stopped 19 minutes in, at 60% of its first pass, on
the scan enable pin of a flop that no edit had touched. Setup repair could
not buffer the mask datapath's drivers on the worst path (RSZ-0075,
makeBufferedNet failed) and sized them only.

5.3 Second try
--------------

Commit 7dc63df reroutes the nets of every cell within 1 um and one row of
a changed cell as well, reruns the router on a pin that still has no
access point after rerouting that pin's net (at most five times), and
keeps the last gasp of setup repair.

6 Routed ECO and Sign-off, Tried on Run 11's Route
==================================================

While the top's new global route ran, run 11's last route database (pass
18, 41 markers) was taken through the rest of the chain in a separate
checkout and build folder, as a what-if: it is not a product of this
run's flow, and none of its figures stands for the design.

Extraction and the ECO's opening timing agreed with sign-off's timing on
the final stage made from the same database to 0.1 ps:

.. code-block:: text

   eco_before: SS setup -23.3 ps (tns -130.5), hold -30.7 ps
   eco_before: FF setup 161.2 ps (tns 0.0), hold -42.4 ps
   sign-off timing (func): SS setup -0.0233 ns, hold -0.0307 ns; FF hold -0.0424 ns
   sign-off timing (shift): SS hold -0.0320 ns
   sign-off max slew (func, SS): 88 pins over 0.32 ns, up to 0.451 ns

Three faults showed, each fixed in the flow before the top's own chain
reached that stage:

- The ECO's setup repair stopped on RSZ-0074: the resizer could not build
  the tree of a net on the worst path (s5_cr[5] to s6_index[3]) from the
  guides that the routed database keeps ("found route to 1 pins, expected
  3"). That path also held the worst slew, 413 ps at s6_index[3]/D after
  a 137 ps wire. With setup repair limited to sizing, the path stayed at
  -20.4 ps. The ECO stage now routes every net globally again before any
  edit (wires kept), and runs repair_design ahead of setup repair. The
  what-if then met setup on its estimate (-11.3 ps after repair_design,
  +5.0 ps after setup repair) and hold with 6,323 buffers (10,916 nets
  touched). Its detailed route took 24 minutes for the first 20% of its
  first pass at 29 GB on four threads, and was stopped, since the top's
  own route needs 32 GB beside it.
- The hold misses come from the clock tree as routed, not from the data
  paths: the worst (-42.4 ps at FF, u_skin_model/active_mean_cr[6]/SI)
  has its capture clock 83 ps later than its launch clock. Of that, 56 ps
  is one wire of the tree's second level (clkbuf_2_2_0_clk_core to
  clkbuf_leaf_7_clk_core, 57.9 fF, 166.9 ps slew at the leaf buffer's
  input at FF), ahead of the skin model's frame clock gate. 1,207 of the
  1,957 failing register endpoints at FF lie in the skin model and 712 in
  the box merge, both behind such gates.
- Sign-off's power, IR and gate-level runs stopped in Yosys on the final
  netlist: "Cannot add cell clk_reg_root_delay_0 because a signal with
  the same name was already created". The tree's root delay named each
  buffer and its output net alike (13 on the top), and the flow's SPEF
  read turned those nets' nodes into missing pins (STA-1652). The root
  delay now names its nets apart, and the final stage renames any net
  that bears an instance's name (checked on this database: 13 renamed).

Sign-off's placement and grid checks passed on this database; the
routing check was stopped for memory beside the top's route.

7 Sign-off of the RTL Checks
============================

The checks of the top that do not read the layout ran at commit 7dc63df
beside the ECO stage, in an output folder of their own
(``--only lock,design,bench,coverage,mutants,size -j 2``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  bench        12 of 12 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 1594 s
   figures: bench_lane_features_per_kcycle=1292 bench_bank_conflict_permille=192
            bench_pixel_latency_cycles=12 bench_round_trip_cycles=5 synth_cells=78896
   SIGNOFF PARTIAL stp_top (not signed off): 6 passed

8 Sign-off of the Clean Route, without its ECO
==============================================

The ECO's third try could not end in this session, so the final stage was
made from the clean route (``make -C flow stp_top_FINAL_FROM=route
stp_top_final``, commit 7dc63df's scripts) and the layout checks ran on it
(``-j 4``, 10:01 to after 11:53). This database is not the flow's product
(the flow finishes from the ECO), so its timing figures are those before
repair. Results as printed:

.. code-block:: text

   PASS  placement, grid, equiv (6 of 6), parasitics, corners, power, sdc,
         exceptions, gatesim (16 of 16), rtl (6 of 6)
   FAIL  routing, lvs, ir, macros, crossings: every item passed but the
         pending row, which is therefore removed
   OPEN  structure    fail latch: scan_lockup_9 not listed (now listed)
   OPEN  electrical   slew/func/SS: 129 pins over; worst place14008/Y 0.4709 ns
   OPEN  slack        setup/func/SS -0.028174 ns (s5_cr[5] to s6_index[4], 47 endpoints);
                      hold/func/FF -0.010053 ns (80 endpoints); hold/shift/FF -0.019773 ns
   OPEN  clocks       slew/func/TT 97.535 ps (at most 60), 17 of 13962 pins
   FAIL  constrained  crossings/func: clk_core to clk_reg: no bound on the paths to
                      u_register_cdc.held_wdata[8]$_DFF_P_/SI

The DRC, levels and goals checks had not printed when the session's
record was written, and their results are not known.
