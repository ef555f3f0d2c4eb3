.. ----------------------------------------------------------------------
.. 04_engine_backend.rst    Clock tree and routing of the partition
.. ----------------------------------------------------------------------

=========================================
Run 04: Partition Clock Tree and Routing
=========================================

1 Clock tree
============

The partition's placed database of run 02 (24,263 cells, +11.7 ps at SS)
was taken through the ``cts`` stage with four threads, timed at SS and FF
at once. The tree builder gives macros a tree of their own, so the clock
pins of the four SRAMs were taken off ``clk_core`` before the tree and hung
on the register tree after it.

1.1 SRAM clocks
---------------

In the first attempt each SRAM was to join the nearest leaf net of the
register tree that is not behind a clock gate. All four landed on one leaf
97 to 151 um away, and the tree report read:

.. code-block:: text

   cts_tree: clk_core SS latency mean 250.4 ps, min 228.4, max 534.7, 3206 pins
   cts_tree: clk_core SS SRAM u_feature_store/g_deep[0].u_store_high/u_macro/clk 534.7 ps
   cts_tree: SS setup -147.4 ps (tns -2681.6), hold -313.8 ps

The SRAMs were clocked 280 ps after the flops' mean, and hold repair started
on -314 ps at their inputs, so the run was stopped. Two causes were found.
The leaf search read the leaf buffers' positions from the wrong list
elements, so its distances were meaningless. With that mended, the nearest
of the sixteen ungated leaves still lies 70 to 95 um from the SRAMs,
because every flop beside them is behind a clock gate (the feature buffers
and the raw word register), and a clock gate must not gate an SRAM.

Each SRAM therefore gets a buffer of its own beside its clock pin, a copy of
the nearest ungated leaf buffer. Fed from that leaf buffer's own net, it
clocked the SRAMs at 306 to 309 ps (55 ps after the mean of 252 ps), because
of the long wire it adds to that net. Fed from one level further up, they
are clocked at 285 to 287 ps, which lies inside the flops' range.

1.2 Repair
----------

The stage's own lines were:

.. code-block:: text

   cts_tree: clk_core SS latency mean 252.2 ps, min 228.4, max 287.3, 3206 pins
   cts_tree: clk_core FF latency mean 142.2 ps, min 127.7, max 177.9, 3206 pins
   cts_tree: SS setup -145.9 ps (tns -2680.1), hold -65.1 ps
   cts_tree: FF setup 137.1 ps (tns 0.0), hold -72.1 ps
   cts: SS setup 5.5 ps (tns 0.0), hold 19.7 ps
   cts: FF setup 172.9 ps (tns 0.0), hold 9.7 ps
   cells: 27777, area 3710.5 um2, LVT 19.6%, RVT 62.9%, SLVT 17.5%

The setup misses after the tree (65 endpoints) all ended on enable inputs
of clock gates, such as ``u_feature_store/g_buffer[0].u_buffer_gate``, whose
clock pins sit at the top of their own subtree and are clocked about 120 ps
before the flops. Repair sized 95 cells and added 11 buffers. Hold repair
added 2,213 buffers on 2,178 endpoints, mostly the SRAMs' inputs (about
50 ps of hold each) and scan paths between neighbouring flops, which raised
the cell area by 10%.

2 Global route
==============

2.1 Overflow
------------

The first global route, with the 25% layer reserve of placement, stopped
with congestion:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,008 overflowing cells of the congestion report, 973 had no
capacity at all, and all of them lay over the west SRAM pair, where no
layer up to M4 is free. The nets in them join the two SRAM pairs' pin
channels. The low and the high halves of both depth halves share their
write data, so each write net has pins in both channels, and the placer had
put the read multiplexer of both depth halves (430 cells) in the 3.5 um gap
between the pairs, with wires into both channels. Every layer of the
partition was less than a third full.

Global routes were tried on the tree's database without constraints, with
the results below.

==========================================================  ================
Setting                                                     Overflow (cells)
==========================================================  ================
25% reserve on M2 to M5                                     1,008
10% reserve                                                 74 (3 nets)
M1 added, 25% reserve                                       359
gap between the pairs blocked and emptied, 10% reserve      394
5% reserve, 100 congestion iterations                       0
0% reserve                                                  0
==========================================================  ================

Blocking the gap moved its 430 cells to the mouths of the channels, where
the congestion grew, and the stage's placement check then also failed on
the end caps inside the blockage, so that change was dropped. The stage
keeps 5% of every layer back and allows 100 congestion iterations.

2.2 Timing
----------

With the global route's parasitics, before and after repair:

.. code-block:: text

   grt_routed: clk_core SS latency mean 258.1 ps, min 231.3, max 300.6, 3206 pins
   grt_routed: SS setup -72.9 ps (tns -1230.8), hold 21.6 ps
   grt_routed: FF setup 170.8 ps (tns 0.0), hold 2.4 ps
   grt: SS setup 3.9 ps (tns 0.0), hold 23.2 ps
   grt: FF setup 170.8 ps (tns 0.0), hold 6.9 ps
   cells: 27988, area 3731.1 um2, LVT 19.5%, RVT 62.9%, SLVT 17.6%

The worst path ran from ``u_feature_store/threshold_magnitude_q[0]`` to
``u_feature_store/g_buffer[1].threshold_square_q[21]``. Its start flop (an
SDFHx1, which the flow may not resize) drove 14 loads with a slew of 422 ps,
and it was clocked at 305 ps, behind a clock gate, against 233 ps at the end
flop. Repair buffered the start and sized 81 cells, and hold repair added
154 buffers. The incremental route after repair ended without overflow.

3 Detailed route
================

Detailed routing started on the global route of section 2 with four
threads. The router's own lines so far were:

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 00:25:29, elapsed time = 00:06:24
   [INFO DRT-0199]   Number of violations = 8012.
   [INFO DRT-0267] cpu time = 01:43:10, elapsed time = 00:26:18
   [INFO DRT-0199]   Number of violations = 1422.
   [INFO DRT-0267] cpu time = 02:26:15, elapsed time = 00:37:16
   [INFO DRT-0199]   Number of violations = 1089.
   [INFO DRT-0199]   Number of violations = 413.

Each of the first iterations took 23 to 37 minutes. The violations fell
from 8,012 to 1,422 in the first repair iteration, to 1,089 in the second
and to 413 in the third, and the fourth stood at 318 when the run was
stopped with the session that started it, before it ended. The pace and
the slow fall are probably set by the SRAM pin channels, which the global
route was allowed to fill with only 5% of each layer kept back.

The route was then run again from the same global route with seven threads
and capped at six passes (``ROUTE_PASSES=5``, commit 1b816ce), so that the
partition could reach sign-off in this pass. It ended with:

.. code-block:: text

   route: 303 router violations
   route: saved with 303 violations after 5 passes
   route: 0 antenna violations

The final stage (fill, netlist, extraction with OpenRCX, GDS) and the
routed views followed. With the extracted parasitics the stage read:

.. code-block:: text

   final: SS setup 0.4 ps (tns 0.0), hold 14.6 ps
   final: FF setup 183.3 ps (tns 0.0), hold 6.0 ps

3.1 Sign-off
------------

The partition's sign-off was run in four parts on this database, with an
output folder each (checks lock to goals; the logic checks; the layout and
timing checks; DRC and LVS), and the structure check again after the
reserved bits of the feature word were listed. Every check of the command
ran except the mutants, which last ran at commit 8fe8960 on the same RTL
(27 of 30, 18 of 20). The results are listed below.

===============================  ========  =================================================================
Check                            Result    Figure or cause
===============================  ========  =================================================================
lock, design, bench, coverage    pass      coverage 100% of lines and branches
size                             pass
gatesim, equiv, rtl              pass      gate-level bench on the synthesized and final netlists
structure                        pass      with bits 127:89 of ``feat_wr_data`` listed as reserved
crossings                        pass
placement, macros, grid          pass
slack                            pass      setup +0.7 ps, hold +6.0 ps, in both modes at SS and FF
corners, parasitics, clocks      pass
sdc, constrained, exceptions     pass
power                            pass      28.96 mW on the workload
drc                              pass      the kit's deck; the SRAMs have no GDS and are empty cells
ir                               fail      1.052% on VDD against 1.0%
routing                          fail      the 303 router violations, in 21 rule and layer items
lvs                              fail      38 shorts at the same places
electrical                       fail      slew over 0.32 ns on 22 pins (SS) and 29 (FF) in the feature
                                           store by the SRAM channel; 96 ports with no buffer
record                           fail      no runs/signoff.csv yet
===============================  ========  =================================================================

The project's own checks on the routed partition passed: the scan shift
through the four chains of 801, 800, 801 and 800 flops, the clock report
(SRAM clock pins at 255.9 ps against the registers' mean of 227.5 ps at
SS, register skew 46.6 ps) and the cell mix (56.6% utilization after
routing, SLVT 17.6% of cells).

The misses point to two causes. The SRAM pin channel is too narrow for the
write data and the read multiplexer that cross between the pairs, which
gives the router's violations, the shorts and the slews. The flow does not
yet buffer ports. Both are flow changes for the next pass, and the IR miss
of 0.05% goes with the channel's grid.

4 Figures
=========

The partition's figures from placement to global route are listed below.
Setup is the worst slack at SS and hold the worst slack at FF, both with the
stage's own parasitics (placement estimate up to ``cts``, global route at
``grt``).

=========================  ==========  ============  ==========  ==========
Figure                     ``place``   ``cts_tree``  ``cts``     ``grt``
=========================  ==========  ============  ==========  ==========
setup slack (SS)           +11.7 ps    -145.9 ps     +5.5 ps     +3.9 ps
total negative slack       0           -2,680 ps     0           0
hold slack (FF)            (ideal)     -72.1 ps      +9.7 ps     +6.9 ps
global route overflow                                            0
cells                      24,263                    27,777      27,988
cell area                  3,377 um2                 3,711 um2   3,731 um2
=========================  ==========  ============  ==========  ==========

5 Open
======

The following were not done or not checked in this run:

- The detailed route was capped at six passes and keeps 303 violations.
  An uncapped route to zero violations was not run.
- The kit has no GDS of fakeram_256x64, so the four SRAMs stay empty cells
  in ``final.gds``, and a DRC or LVS of the partition cannot see them.
- Hold repair added 2,213 buffers at the tree, 10% of the cell area. Which
  share served the SRAM inputs and which the scan paths was not counted.
- The SRAMs are clocked some 30 ps after the flops' mean at SS, and the
  clock gates about 120 ps before it. Neither was judged against sign-off's
  limits on port registers.
- The top's back-end stages are recorded in run 06.
