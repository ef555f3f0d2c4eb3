==============================================================
Run 16: Port Register Skew and Partition Hold on the Routed Top
==============================================================

Run 15's top failed one sign-off check, the clk_core port skew at SS
(52.5 ps against 47.6 ps), and the project's flat timing missed hold at
FF by 6.2 ps (func) and 3.7 ps (shift) where the top's sign-off read
+7.1 ps. Both were traced on run 15's final databases (release checkout,
commit 21802ee) before anything was rebuilt. The fixes are in commit
3866398.

1 Causes
========

1.1 AXI read data registers behind their clock gate
---------------------------------------------------

Sign-off's port skew is the largest distance of a pixel or AXI port
register from the mean clock arrival of all registers (SRAMs and
partitions left out), 377.2 ps at SS. The port registers were listed by
the timer on the final database with its SPEF, grouped by name, and each
traced to its leaf buffer and clock gate:

.. code-block:: text

   mean all regs 377.166 ps over 13838
   u_tile_fetch/beat_data       128 min 324.7 max 327.8 mean 326.3
   u_pixel_input.pin_cr          10 min 372.1 max 379.0 mean 375.7
   u_tile_fetch/ar_address       36 min 373.5 max 400.7 mean 378.0
   u_tile_fetch/outstanding       3 min 401.2 max 401.8 mean 401.5

Every one of the 128 over the limit is an AXI read data register, and all
128 sit behind one clock gate (``u_tile_fetch/u_data_gate``, net
``r_data_clk``). The tree builder balances a gated branch against the
free tree only coarsely, and this branch came out 51 ps early. In run 14
the same branch was within 30.1 ps, so the spread is not set by the
floorplan. The other port registers lie within 25 ps of the mean.

1.2 Port reference of the flat check
------------------------------------

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks while the constraints are read. The flat
check read its SPEF files after the constraints, so it picked the
reference on unannotated wires. At FF it took
``u_engine2/u_evaluator/e1_last_q/CLK``, which with the parasitics
arrives at 204.4 ps, 34 ps before the top's mean of 238.6 ps. The worst
flat endpoint, ``u_pixel_input.pin_cr[6]`` at -6.2 ps, was fed from a
pixel input timed against that pin. With the parasitics read first
(same databases, ``build/scratch``), the reference moves to a partition
register near the flat mean (230.3 ps at FF, 365.8 ps at SS). The flat
mean includes the partitions' 4 x 3,800 registers, which sit 8 to 11 ps
before the top's own, so port paths in the flat check are timed against
a slightly earlier reference than in the top's sign-off. The port
endpoints then pass and the check reads -3.7 ps at FF in both modes.

1.3 Partition output arcs at FF
-------------------------------

The remaining flat misses run from partition outputs into the top's
dispatcher (``u_dispatcher/target[0]`` from ``u_engine1/scan_out[2]``,
``finished_half``, ``finished_hits``), -3.7 ps flat against +9.5 ps in
the top's sign-off. The partition's views are written in sessions of
their own with the partition's constraints, so every clock-to-output arc
holds the late (1.05) delay. The FF view gives 183.2 ps for
``scan_out[2]`` at its load, and the top's early derate of 0.95 makes
that 174.0 ps. Flat timing, which derates the partition's own cells
early, reads 161.7 ps from the clock pin to the port. The 12.3 ps
difference is the hold that the top's sign-off sees and flat timing does
not. The views' setup and hold checks at the partition inputs are not
affected, since a derate applies to delays and not to checks.

2 Fixes
=======

The table below lists the changes of commit 3866398.

========================  ===================================================
change                    where
========================  ===================================================
gate alignment            ``align_port_gates`` (flow/backend.tcl): every
                          clock gate whose pixel or AXI port registers arrive
                          more than 15 ps before the mean at SS gets BUFx4
                          delay buffers ahead of its clock pin, until the mean
                          of its registers is within half a buffer. Called
                          after the tree (cts.tcl) and, on the extracted
                          parasitics, in the ECO's clock edits
partition hold derate     ``set_partition_hold_derate``: the repair stages
                          (tree, global route, ECO) time the partitions'
                          arcs early at 0.95/1.05 of the view; sign-off, the
                          reports and the hand-off views keep the SDC
flat check order          scripts/flat_timing.tcl applies the SDC's port
                          loads, reads the SPEF files, then the constraints,
                          and names the port reference in its report
========================  ===================================================

The derate was taken in the flow instead of in the views, because views
written without the partition's derates would also drop the partition's
own OCV from the setup and hold checks at its inputs, which the top
cannot add back.

3 Run
=====

3.1 Tree on run 15's placement
------------------------------

The tree stage was run on run 15's placed top in the main checkout (3
threads, ``build/flow/stp_top/logs/cts_run16_test.log``, not kept). The
alignment added two buffers ahead of the data gate, which left its
registers 7.4 ps before the mean by the placement estimate. The tree
itself is unchanged: 398.2 ps mean insertion at SS (run 15: 397.8 ps),
and the same setup and hold before repair (-46.9 ps, -101.7 ps at SS).
The table below compares the stage with run 15's.

=====================  ==============  ==============
figure                 run 15          this test
=====================  ==============  ==============
setup at SS            +5.2 ps         +5.2 ps
hold at SS / FF        18.1 / 8.6 ps   18.1 / 8.6 ps
hold endpoints         5,615           5,170
hold buffers           7,767           7,696
=====================  ==============  ==============

The stage found 445 fewer hold endpoints with the partition derate and
the delayed gate. Why the count fell was not traced. The database of this
test was not carried further.

3.2 ECO on run 15's route
-------------------------

Only the ECO, final and GDS stages were run again, in the release
checkout at 3866398, on run 15's routed database and SPEF. The tree,
global route and detailed route stages were marked old (``make -o``), as
their scripts changed only in what they call for the top's tree and
repair. A run from the tree stage, or ``make signoff`` from an empty
build folder, was not run at this commit.

.. code-block:: text

   eco_before: SS setup 20.3 ps (tns 0.0), hold -9.0 ps
   eco_before: FF setup 174.2 ps (tns 0.0), hold -5.6 ps
   clock_slew: 1 sinks over 55.0 ps at SS; 1 drivers copied, 0 moved
   cts_port_gate: u_tile_fetch/u_data_gate.u_icg, 128 port registers, delayed by 3 buffers, -5.2 ps from the mean
   [INFO RSZ-0032] Inserted 1058 hold buffers.
   eco: 3647 nets touched (2044 on changed cells, 1603 on their neighbours)

With the partition derate the ECO repaired 673 hold endpoints with 1,058
buffers (run 15: 550), and touched 3,647 nets (run 15: 2,240).

The ECO's detailed route stopped once on DRT-1231, at the same pin as in
run 15 (``u_skin_model/active_boxes[187]/SI``), and continued from its
first saved pass with that cell moved by 108 DBU. It ended clean after
the routing pass and two repair passes, 68 minutes in all, at 12 threads.

.. code-block:: text

   eco_route: routing pass, 918 violations
   eco_route: repair pass 1, 24 violations
   eco_route: repair pass 2, 0 violations
   eco_route: 2619 nets routed again, 1074 new nets
   eco: SS setup 18.0 ps (tns 0.0), hold 14.8 ps
   eco: FF setup 171.4 ps (tns 0.0), hold 6.5 ps
   final: clk_core SS latency mean 377.7 ps, min 141.9, max 438.7, 13858 pins
   final: SS setup 18.0 ps (tns 0.0), hold 17.4 ps
   final: FF setup 171.9 ps (tns 0.0), hold 6.5 ps

The ``eco`` lines time the partitions' arcs with the hold derate of
section 2, the ``final`` lines with the constraints alone, as sign-off
does. The top now has 94,689 cells (13,252.2 um^2), 511 more than in run
15. Its sign-off and the project's flat timing were started on this
database at 15:32.

4 Sign-off
==========

``signoff run signoff/stp_top.toml -j 13`` on the final stage of this ECO
(release checkout at 3866398, 29 minutes) passed 28 checks. The one
failure was the pending row of the port skew, under which nothing failed
any more. The lines below are from its report.

.. code-block:: text

   port_skew/func/SS/clk_core pass 0.024111 ns (at most 0.0476), u_tile_fetch/outstanding[2]$_SDFF_PN0_/CLK at 0.4019, mean 0.3778; 0 of 305 port registers over
   setup/func/SS pass 0.018002 ns, u_box_merge/match[4]$_DFFE_PP_/QN to u_box_merge/entries[570]$_DFF_P_/D
   hold/func/FF pass 0.006524 ns, u_integral_builder/s2_sum[36]$_DFF_P_/QN to u_integral_builder/s3_square_2[9]$_DFF_P_/SI
   drop/VDD pass 1.0176 % (at most 2), 7.12 mV at clkbuf_leaf_158_clk_core_regs (85.536, 4.05)
   drop/VSS pass 1.1711 % (at most 2), 8.2 mV at clkbuf_sram_4 (147.096, 131.22)
   slew/func/SS pass 0 pins over; worst u_engine2/bank_rsp_data[138] 0.0716 ns (at most 0.08)
   power total pass 232 mW on the run test=workload, mode func, corner TT
   SIGNOFF FAIL stp_top (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, antenna, rebuilt, faults

The project's flat timing (``scripts/flat_timing.sh signoff``, both
routed netlists with sign-off's extraction, release checkout at 3866398)
and the clock report then passed:

.. code-block:: text

   mode   corner   setup (ps)    hold (ps)  result
   func   SS              4.1         18.8  PASS
   func   FF            167.5          3.9  PASS
   shift  SS           4611.1         12.5  PASS
   shift  FF           4700.9          4.1  PASS
   clock_report: PASS

The table below compares the two runs.

===============================  ===================  ===================
figure                           run 15               run 16
===============================  ===================  ===================
clk_core port skew at SS         52.5 ps (128 over)   24.1 ps (0 over)
setup at SS (sign-off)           +18.5 ps             +18.0 ps
hold at FF (sign-off)            +7.1 ps              +6.5 ps
flat hold at FF, func / shift    -6.2 / -3.7 ps       +3.9 / +4.1 ps
flat setup at SS                 +4.1 ps              +4.1 ps
IR drop, VSS                     1.171%               1.171%
cells (flow count)               94,178               94,689
===============================  ===================  ===================

``make handoff`` ran on these databases (12 minutes), and its timing
listing gives the insertion of ``clk_core`` at the top's registers as
330.1 ps at SS, 256.8 ps at TT and 218.1 ps at FF, counted from the pin
without a driver.

The pending rows of the port skew, the flat timing and the record were
then removed, and a sign-off run with ``--record`` was started on the
same database.

The recorded run (``signoff run signoff/stp_top.toml --record -j 13``,
release checkout at 59c4d16, 27 minutes) passed on the same database and
wrote the top's rows of runs/signoff.csv:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1610 s
   SIGNOFF PASS stp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's other checks passed on the final databases as well (release
checkout at 3866398): the scan shift through all 16 chains of the top
(1,670 to 1,672 flops, 13,922 top flops), the four-state reset check
(XCHECK PASS) and the cell mix of the top (SLVT 19.0% of 94,689 cells,
utilization 55.5%).

5 Not run
=========

- ``make signoff`` from an empty build folder at one commit. The top's
  database comes from the partition and route of runs/15 and the ECO of
  this run, and the tree-stage alignment ran only as the test of section
  3.1.
- ``signoff run --release`` on either level, and the release notes.
- The scan shift check and the cell mix of the partition were not run
  again, since its databases are those of runs/15.
