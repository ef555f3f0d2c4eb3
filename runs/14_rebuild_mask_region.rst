===============================================================
Run 14: Rebuild from an Empty Build Folder, Mask Datapath Region
===============================================================

The build folder of run 13 was not kept, so both levels were built again
from an empty folder. The partition was rebuilt unchanged and signed off
again. Before the top was placed, three changes went in, each against a
cause read in runs/11 to runs/13 or in this run's first placement: the
mask datapath is held together by the pixel pins during global
placement, its stage 5 sums both chroma axes, and the top's hold is
repaired to 30 ps at the global route. The ECO's detailed route now runs
in sessions of its own, which continue from the router's last saved pass
after a stop.

1 Partition
===========

The partition's stages ran from the empty folder on 8 threads
(``make -C flow THREADS=8 stp_engine_final stp_engine_views``, 27
minutes), and ``signoff run signoff/stp_engine.toml -j 2`` on the result,
with the checkout at e15243b (no change since runs/13 reaches the
partition). The result is the same as in runs/11 and runs/13 to the last
digit:

.. code-block:: text

   place: worst slack 16.4 ps, total negative slack 0.0 ps
   grt: SS setup 5.3 ps (tns 0.0), hold 18.6 ps
   grt: FF setup 177.9 ps (tns 0.0), hold 10.0 ps
   cells: 28152, area 3740.2 um2, LVT 20.6%, RVT 61.8%, SLVT 17.5%
   figures: ... setup_slack_ns=0.004065 hold_slack_ns=0.005408 ... ir_drop_pct=0.531 ... power_mw=29.057
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's changes of sections 2.2 and 3 sit in ``flow/place.tcl`` and
``flow/global_route.tcl``, which the partition's stages share, behind a
test of the level. They made the partition's placement and global route
out of date by date only. One make run did rebuild the partition's global
route after the first edit of ``global_route.tcl``; it gave the same
figures and a database of the same size (29,304,938 bytes). The
partition's stages and views, and the top's stages that read the views,
were then marked up to date with ``touch`` in their order rather than run
again. A build from an empty folder runs them all.

2 Mask Datapath
===============

2.1 Where its cells were placed
-------------------------------

The top's first placement of this run (the flow of c48175f with the
stage-5 change of section 2.3) ended at -107.4 ps (total -860.7 ps), all
of it in the mask datapath. The worst path ran from ``dist_shift[1]`` in
the register block through four buffers (290 ps of wire) into the shift
and saturation of stage 6, and then through a 170 ps wire to
``s6_index[4]``; the next were stage-4 multipliers (``s4_cb_part1``,
-68.5 ps), whose digit inputs crossed 230 ps of buffered wire. The
centre of the cells of each stage, from the placed database (a short
Tcl query, not committed), shows why:

=====================  ======  ===========================  =========
Cells                  Count   x (10th to 90th percentile)  y
=====================  ======  ===========================  =========
stage 1 flops          71      126 to 131 um                68 um
stage 2 flops          199     142 to 199 um                80 um
stage 3 flops          79      197 to 397 um                120 um
stage 4 flops          195     387 to 437 um                139 um
stage 5 flops          40      403 to 433 um                140 um
datapath logic         1,410   136 to 426 um                121 um
stage 8 and 9 flops    72      2 to 26 um                   54 to 59 um
weight table           576     4 to 44 um                   155 um
=====================  ======  ===========================  =========

The datapath runs from the pixel pins in the west to the east end of the
448 um band and back to the output pins, about 800 um of wire for a
pipeline whose ends are both at the west edge. The south-west corner
was taken by the skin model, the box merge and the register block, so
the multipliers went to the free rows in the east. Stage 6 was the stage
that carried the way back.

2.2 Region for global placement
-------------------------------

The placement stage now puts every cell of ``u_mask_datapath`` into a
region at the west edge, centred on the pixel pins, for global placement
only (``flow/place.tcl``). The region is a square sized for the
datapath's cell area at the placement density with the 1.3 growth
allowance (68.0 um side). The region and its group are removed after
global placement, so that repair buffers, the legalizer and the later
stages are not bound to it. This OpenROAD keeps a group's cells inside
its region as a hard constraint in global placement; the stage with
timing-driven and routability-driven placement ran without a warning.

The two placements of the same netlist (pins.odb of this run), the
second in a scratch copy of the flow on 4 threads:

==========================  =====================  ======================
Figure                      without region         with region
==========================  =====================  ======================
after legalization          -197.1 ps (-4,871.0)   -144.8 ps (-6,234.9)
after setup repair          -107.4 ps (-860.7)     +1.5 ps (0.0)
cells                       80,971                 80,087
cell area                   11,989.0 um2           11,885.1 um2
==========================  =====================  ======================

2.3 Stage 5 sums both axes
--------------------------

Stage 6 held the final 39-bit add of the two axes, the variable shift
and the saturation, and its capture flops sit by the weight table, so
the same cycle carried the carry chain and the wire (-94.0 ps placed in
runs/11, -28.2 ps routed in runs/12, -6.9 ps after the routed ECO in
runs/13). Stage 5 now sums the six partial products of both axes in one
tree into ``s5_distance`` (commit 0463202), so stage 6 has only the shift
and the saturation. The value is the same modulo 2^39 as before, the
latency at the pins stays 12 cycles, and stage 5 holds 39 flops in place
of 78. The sign-off bench, coverage and mutants were run again on it:

.. code-block:: text

   figures: bench_lane_features_per_kcycle=1292 bench_bank_conflict_permille=192 bench_pixel_latency_cycles=12 bench_round_trip_cycles=5
   coverage: lines 99.9%, branches 99.7%
   PASS  mutants      2 of 2 items passed, 462 s   (29 of 30, 17 of 20 in control logic, the same survivors as before)

3 Margins at the Global Route
=============================

On run 12's extracted route the top's worst setup path was 9 ps worse
than on the global route's estimate, and hold 22 ps (SS) to 30 ps (FF)
worse. The routed ECO of run 13 then needed 1,609 hold buffers and
6,156 nets without wires, whose detailed route took 35 to 38 minutes a
pass. The global route stage first repaired the top to 15 ps of setup
and 30 ps of hold (commits e15243b and 649b878). Setup repair ended
short of the 15 ps, as expected, but hold repair took in 17,443
endpoints, where the ECO of run 13 had to repair 1,416 to 10 ps on the
extracted route: the move from estimate to extraction falls on few
paths. That stage was stopped during its hold repair, about 75 minutes after
it started, and the top's hold margin went back to 10 ps (commit
9045660). The 15 ps of setup stays.

4 ECO Route in Sessions of Its Own
==================================

The ECO stage now ends after the global route of the touched nets
(``eco_grt.odb``), and the detailed route runs in a new session
(``flow/eco_route.tcl``). This OpenROAD's router keeps its pin access
alive through a session once built and updates it on every later move of
a cell; in run 13 both pins that stopped the route (DRT-1231) belonged to
flops that had not changed, and the second came after the retry had
moved a cell in the same session. In a session of its own the pin access
is built once, on the final placement.

The route writes its database after every pass, as the route stage
does. A DRT-1231 stop lists the pin in ``eco_checkpoints/stops.txt`` and
ends the session; the Makefile starts it again (six tries at most), and
the new session starts from the newest saved pass, moves the cells of
the listed pins by up to two sites and removes their nets' wires. The
same continuation serves after a session end (``ECO_RESUME=last``).

The mechanism was tried on the partition's routed database on 2 threads
(hold repair only, 474 touched nets): the first session was stopped
after its first pass (1,130 markers, ``drt_iter0.odb`` written), a stop
was listed by hand for ``u_control.blocked[0]`` pin D, and the second
session read:

.. code-block:: text

   eco_route: run 2 from eco_checkpoints/1/drt_iter0.odb
   eco_route: u_control.blocked\[0\]$_SDFFE_PP0P_ moved by 108 DBU for u_control.blocked\[0\]$_SDFFE_PP0P_/D (stop of run 1), nets clknet_leaf_15_clk_core_regs, _0030_, _0196_, net504, net2890 routed again
   [INFO DRT-0199]   Number of violations = 1049.

Its third pass stopped at its start on another pin without access, of a
flop that the ECO had not changed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1041.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_slots/g_slot\[6\].sum_q\[58\]$_SDFF_PP0_/D does not have access point
   eco_route: stopped on u_slots/g_slot\[6\].sum_q\[58\]$_SDFF_PP0_/D without access in run 2

The third session stopped before routing: that flop had no free site
beside it in its row. Such a cell is now mirrored in place (R0 and MY,
MX and R180), which moves its pins as well. The fourth session mirrored
it and stopped at the start of its third pass again, on a third flop of
the same kind (``g_slot[0].sum_q[38]`` D). Both stops came at the start
of the router's third pass, the last of the three in which it routes
only the nets without wires, with its workers shifted by five GCells;
the router raises DRT-1231 when none of a pin's access points lies inside
the worker that takes the pin.

A continued run is therefore now stepped through the router's schedule
(``detailed_route -single_step_dr`` and ``drt::step_dr``): one pass
that routes the nets without wires, and then the repair passes from the
fourth row of the router's schedule on. The fifth session did this from
the fourth's last saved pass, with ``sum_q[38]`` not moved, and ended
clean:

.. code-block:: text

   eco_route: run 5 from eco_checkpoints/4/drt_iter1.odb
   eco_route: routing pass, 1040 violations
   eco_route: repair pass 1, 439 violations
   eco_route: repair pass 2, 1 violations
   eco_route: repair pass 3, 0 violations
   eco_route: 0 router violations
   eco_route: 1006 nets routed again, 95 new nets
   eco: SS setup 5.5 ps (tns 0.0), hold 21.6 ps
   eco: FF setup 186.7 ps (tns 0.0), hold 9.2 ps

This was a trial of the mechanism on the partition's routed database,
outside its flow; the partition's signed-off databases were not changed,
and the trial's files were removed. Whether a stepped repair pass with
workers shifted by five GCells can raise DRT-1231 as well was not seen,
since the route ended after three repair passes.

5 Top Placement and Tree
========================

The top's stages ran on 14 threads from its synthesis with the changes of
sections 2 and 3 (``make -C flow THREADS=14 stp_top_grt``). The place
stage on 14 threads gave the same figures as the scratch run on 4:

.. code-block:: text

   place_density: cells 11454.8 um2, free core 67495.9 um2, target density 0.441
   place_region: mask datapath 12859 cells, 1570.1 um2, in 68.0 x 68.0 um at (2.2, 11.7)
   legal: worst slack -144.8 ps, total negative slack -6234.9 ps
   place: worst slack 1.5 ps, total negative slack 0.0 ps
   cells: 80087, area 11885.1 um2, LVT 28.7%, RVT 50.9%, SLVT 20.4%
   cts_partition: u_engine0 from delaynet_69_clk_core, pin at 171.2 ps for 169.9 ps (mean 364.7, insertion 194.9)
   cts: clk_core SS latency mean 384.0 ps, min 170.9, max 448.1, 13858 pins
   [INFO RSZ-0032] Inserted 9432 hold buffers.
   cts: SS setup 4.3 ps (tns 0.0), hold 10.0 ps
   cts: FF setup 164.5 ps (tns 0.0), hold 9.6 ps
   cells: 91272, area 12973.0 um2, LVT 25.2%, RVT 55.0%, SLVT 19.8%

Against run 11 (the same floorplan and tree, without the region), the
tree's stage ends at +4.3 ps of setup where run 11 had -77.4 ps, with 558
fewer hold buffers and a mean insertion 18 ps shorter. The picture shows
the top after its tree: the mask datapath is the dense square at the
west edge below the bank row, and the east end of the rows south of the
banks, where its multipliers were, is now sparse.

.. image:: ../doc/images/stp_top_run14_cts.png

6 Top Global Route
==================

The global route stage, with the top repaired to 15 ps of setup and
10 ps of hold (commit 9045660), ended without overflow (the stage stops
on any) after 18 minutes:

.. code-block:: text

   grt_routed: SS setup -23.2 ps (tns -978.0), hold -10.6 ps
   grt_routed: FF setup 173.8 ps (tns 0.0), hold -8.3 ps
   [INFO RSZ-0038] Inserted 123 buffers in 122 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 453 hold buffers.
   grt: clk_core SS latency mean 391.2 ps, min 174.1, max 456.4, 13858 pins
   grt: SS setup 8.9 ps (tns 0.0), hold 10.2 ps
   grt: FF setup 170.3 ps (tns 0.0), hold 6.0 ps
   cells: 92036, area 13054.3 um2, LVT 25.0%, RVT 55.0%, SLVT 20.0%

==========================  ===================  ===================
Figure at the global route  run 12 (f1cb6a0)     run 14 (9045660)
==========================  ===================  ===================
setup at SS                 -18.8 ps (-631.3)    +8.9 ps (0.0)
hold at SS, FF              +10.3 ps, -0.5 ps    +10.2 ps, +6.0 ps
cells                       94,457               92,036
cell area                   13,338.7 um2         13,054.3 um2
==========================  ===================  ===================

The detailed route (``make -C flow THREADS=14 stp_top_final``, which goes
on through extraction, the ECO stages, the final stage and the GDS)
started at 00:27 on 14 threads.

7 Top Detailed Route
====================

The route stage ended clean after eight passes in 53 minutes on 14
threads, against 2 hours 10 minutes in run 12, with no antenna violation
(ASAP7's technology LEF has no antenna rules). The markers after each
pass were 23,995, 3,724, 2,253, 106, 5, 4, 4 and 0 (run 12: 30,728 and
6,579 after its first two). The first pass took 14 minutes and 30.2 GB
at its peak. The extraction of the routed database read:

.. code-block:: text

   route: 0 router violations
   route: 0 antenna violations
   route_extracted: clk_core SS latency mean 367.4 ps, min 156.2, max 437.4, 13858 pins
   route_extracted: SS setup 6.2 ps (tns 0.0), hold -4.6 ps
   route_extracted: FF setup 158.8 ps (tns 0.0), hold -1.6 ps

Setup holds on the extracted route for the first time at the top (run 12:
-28.2 ps). Hold is 4.6 ps short at SS and 1.6 ps at FF in the flow's
view.

8 Top Routed ECO
================

The ECO stage's view (which also times the shift-mode paths from
``clk_reg`` to ``clk_core``) read SS hold -11.9 ps and FF hold -10.8 ps
before its edits. No clock pin was over 55 ps of slew at SS, so no
clock driver was copied or moved. Design repair resized 28 cells and
added 11 buffers for 85 slew violations, and hold repair added 795
buffers; 3,184 nets lost their wires (1,626 on changed cells, 1,558 on
their neighbours), half of run 13's 6,156.

The first route session stopped at the start of its third pass, as on
the partition:

.. code-block:: text

   eco_route: run 1 from eco_grt.odb
   eco_route: 3184 nets without wires
   [INFO DRT-0199]   Number of violations = 6216.
   [INFO DRT-0199]   Number of violations = 905.
   [ERROR DRT-1231] Pin u_register_block/read_select\[2\]$_SDFF_PN0_/SI does not have access point
   eco_route: stopped on u_register_block/read_select\[2\]$_SDFF_PN0_/SI without access in run 1
   eco_route: run 2 from eco_checkpoints/1/drt_iter1.odb
   eco_route: u_register_block/read_select\[2\]$_SDFF_PN0_ moved by 108 DBU for u_register_block/read_select\[2\]$_SDFF_PN0_/SI (stop of run 1), nets clknet_leaf_108_clk_core_regs, u_register_block/_00038_, u_register_block/_02004_, net2705, net20535 routed again

Its first two passes took 16 minutes each. The second session continued
from the first's second pass, stepped as in section 4, and ended clean
without another stop. It then extracted the ECO's database:

.. code-block:: text

   eco_route: 5 nets without wires
   eco_route: routing pass, 867 violations
   eco_route: repair pass 1, 32 violations
   eco_route: repair pass 2, 2 violations
   eco_route: repair pass 3, 2 violations
   eco_route: repair pass 4, 0 violations
   eco_route: 0 router violations
   eco_route: 2254 nets routed again, 806 new nets
   eco: SS setup 6.4 ps (tns 0.0), hold 13.9 ps
   eco: FF setup 170.0 ps (tns 0.0), hold 8.1 ps
   cells: 92842, area 13114.0 um2, LVT 24.8%, RVT 55.3%, SLVT 19.8%

The ECO's route took 75 minutes from its first session's start to the
last session's end, 16 of them lost to the stop. In the flow's view the
routed top now meets setup at SS (+6.4 ps) and hold at SS and FF (+13.9
and +8.1 ps) with extracted parasitics. The final stage and the GDS
followed in the same make run; sign-off of this database had not been
run when this record was written.

==============================  =================  =================  =================
Top, extracted, flow's view     run 12 route       run 13 ECO         run 14 ECO
==============================  =================  =================  =================
setup at SS                     -28.2 ps           -6.9 ps (est.)     +6.4 ps
hold at SS / FF                 -22.2 / -30.3 ps   +10.0 ps (est.)    +13.9 / +8.1 ps
ECO hold buffers                --                 1,609              795
nets without wires in the ECO   --                 6,156              3,184
ECO route                       --                 not finished       clean, 75 min
==============================  =================  =================  =================

9 Sign-off of the Top
=====================

``signoff run signoff/stp_top.toml -j 10`` started at 02:53 on the final
stage of this run, with the checkout at commit 427cd71 (flow of
6cd36c6). Its first results, as printed:

.. code-block:: text

   PASS  size, placement, structure, bench, crossings, design, grid, coverage,
         equiv, parasitics, corners, macros, gatesim, power, lvs, exceptions, sdc, ir
   FAIL  slack        36 of 37 items passed, 386 s
           fail pending/*: nothing fails under the pending row stp_top:slack: remove the row
   FAIL  constrained  19 of 20 items passed, 724 s
           fail pending/*: nothing fails under the pending row stp_top:constrained: remove the row
   FAIL  clocks       16 of 17 items passed, 725 s
           fail pending/*: nothing fails under the pending row stp_top:clocks: remove the row
   OPEN  electrical   7 of 13 items passed, 383 s
           fail slew/func/SS: 61 pins over; worst place10947/Y 0.3635 ns (at most 0.32)
           fail slew/func/TT: 8 pins over; worst u_bank_array/g_queue[0].u_queue/_1892_/B 0.323 ns (at most 0.32)

The run ended after 33 minutes:

.. code-block:: text

   PASS  routing, mutants, rtl, drc, levels, goals
   PASS  drc          3 of 3 items passed, 1890 s   (0 violations on 270 of 1,350 windows)
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.006391 hold_slack_ns=0.00814 ... ir_drop_pct=1.368 ... power_mw=232.29
   SIGNOFF FAIL stp_top (not signed off): 25 passed; failed: slack, clocks, constrained; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

==========================  ============================  ============================
Sign-off figure             run 12 (route, no ECO)        run 14 (routed ECO)
==========================  ============================  ============================
setup, func SS              -28.2 ps                      +6.4 ps
hold, worst (FF)            -10.1 ps (shift -19.8 ps)     +8.1 ps (both modes)
setup, shift SS             --                            +4,611 ps
clock slew (worst, TT)      97.5 ps                       40.3 ps
clock arrival SS/TT/FF      --                            368 / 282 / 236 ps
slew over 0.32 ns (SS)      129 pins                      61 pins
IR drop                     1.204%                        1.368% (9.57 mV)
DRC, LVS, routing           pass                          pass
cells, cell area            94,457, 13,338.7 um2 (grt)    92,842, 13,113.9 um2
power (workload)            --                            232.29 mW
==========================  ============================  ============================

Setup and hold in both modes at SS, TT and FF, the clocks and the scan
crossing now pass sign-off on the routed top; their three pending rows
only failed because nothing failed under them, and were removed. Slew
is the top's one open timing item: 61 pins over 0.32 ns at SS in both
modes and 8 at TT and FF. The ECO's design repair fixed 85 slew
violations at the same 320 ps (the kit's Liberty limit) on the route's
extraction, but the nets that the ECO makes have no parasitics until its
own extraction, so their slew was not seen. The next step is a repair on
the ECO's own extraction, or a slew margin in the ECO's design repair.

10 Own Checks on the Routed Top
===============================

``make own_checks`` ran after the sign-off, on its databases and
parasitics:

.. code-block:: text

   scan_shift stp_engine: PASS
   scan_shift stp_top: PASS        (16 chains of 1,670 to 1,672 flops through the partitions)
   XCHECK PASS
   func   SS             -3.7         13.9  FAIL
   func   FF            156.6          1.2  PASS
   shift  SS           4615.1         13.9  PASS
   shift  FF           4707.3          1.2  PASS
   flat_timing: FAIL
   PASS  alignment              SRAM pins and partition registers within 47.6 ps of the own registers' mean 368.0 ps
   clock_report: PASS
   cell_mix stp_top: utilization 55.4%, SLVT 19.8%, PASS
   pass time (cycles)              2,461,669

Flat timing across both routed netlists misses setup by 3.7 ps (total
-13.7 ps) on one path: from ``u_pass_control.state[0]`` through the
dispatcher and two placement buffers (193 ps of wire) into the enable of
a clock gate in ``u_engine3``'s evaluator. The partition's Liberty view,
by which sign-off times the top, leaves no path below +6.4 ps, so on this input the view reads at
least 10 ps more slack than the flat netlists. The clock gate sees the
partition's own early clock and a 65.6 ps setup time. The clock report's
row was removed from pending, since it passes; the flat-timing row gives
the new figure.

11 Not Done
===========

- A clean sign-off of the top: slew stays open (section 9) and flat
  setup misses by 3.7 ps (section 10). The next ECO needs a slew repair
  on its own extraction and that input path in its view; the top's
  layout picture of a routed database and the integration notes' final
  figures wait for the clean run.
- ``make signoff`` from a clean checkout as one command: this run used
  the same make targets by hand, with the top's stages marked up to date
  by ``touch`` after edits that do not reach them (section 1).
- The cause of DRT-1231 inside the router is not known beyond the
  stops' pattern (the third pass, workers shifted by five GCells); the
  stepped continuation goes round it and was needed once on the top.
