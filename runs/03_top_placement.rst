.. ----------------------------------------------------------------------
.. 03_top_placement.rst    First placements of the top at 952 ps
.. ----------------------------------------------------------------------

=======================================
Run 03: First Placements of the Top
=======================================

1 Scan-enable tree
==================

The first placement of the top (commit 9746290, 118,161 cells) was timed at
the SS corner with ``scan_en`` left free, as the flow does so that the shift
paths get repaired with the rest. Global placement reported:

.. code-block:: text

   global: worst slack -2543.9 ps, total negative slack -5626056.0 ps

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_engine3 (rising edge-triggered flip-flop clocked by clk_core)
       ...  42 buffers (BUFx16f) in series ...
                                1973.53   data arrival time
                       -624.59  297.41   macro clock tree delay
                       -867.80 -570.39   library setup time
                               -2543.92   slack (VIOLATED)

The worst paths were the scan-enable tree to every scan flop, clock gate and
partition, timed in one core cycle. ``scan_en`` changes only between shift
and capture, at the tester's 10 ns pace, so the flow now bounds its paths by
ten core periods (commit e90178a, later a ``set_max_delay`` into both clock
domains, commit e5c0eda). Sign-off's functional mode holds ``scan_en`` at 0
by case analysis, which is unchanged.

2 Partition clock latency
=========================

The second placement (commit e90178a, 78,911 cells after the crossbar
rewrite of run 01) reported:

.. code-block:: text

   worst slack max -849.29   (scan_en into clk_reg flops, multicycle of the
                              wrong clock, fixed by commit e5c0eda)

   Startpoint: u_pass_control.state[1]
   Endpoint: u_engine0/grp_valid
                                366.61   data arrival time
                       -624.59  297.41   macro clock tree delay
                       -383.75  -86.33   library setup time
                               -452.94   slack (VIOLATED)

The partition's timing view was written from its placed database, whose
clock net still drives some 3,200 flops without a tree. The view therefore
gives 625 ps of clock insertion inside the partition, while the top's clock
is ideal, and every path into a partition loses that much. The path itself
(367 ps to the pin, 384 ps inside) fits the cycle. The fix is to write the
partition's views with the clock latency it will have after its tree, and to
give the top's tree the same latency at the partition's clock pin. That is
the work of the next run.

3 Third placement
=================

The third placement (constraints of commit e5c0eda) removed the scan-enable
paths from the worst list. Its global and legal stages reported:

.. code-block:: text

   global: worst slack -472.7 ps, total negative slack -33448.9 ps
   scan: 16 chains of 875, 875, 874, 875, ... flops
   legal: worst slack -489.9 ps, total negative slack -35609.2 ps

   u_engine0/grp_valid (stp_engine)      -86.33  403.61 -489.95 (VIOLATED)
   u_engine2/grp_valid (stp_engine)      -86.33  372.77 -459.11 (VIOLATED)
   u_engine3/rst_n (stp_engine)          -68.40  331.63 -400.03 (VIOLATED)

Every worst path of ``clk_core`` now ends at a partition pin, with the
625 ps of section 2 in its required time. The partition views and the top's
clock latency at the partitions are the next fix.

4 Fourth placement
==================

The partition's views now leave out the clock-tree arcs of its untreed clock
net (commit 801bbe9), so a path into a partition is timed against its pins
only. The top's placement then reported:

.. code-block:: text

   global: worst slack -295.8 ps, total negative slack -2300.5 ps
   legal: worst slack -316.9 ps, total negative slack -2448.4 ps
   place: worst slack -183.1 ps, total negative slack -1320.3 ps
   cells: 79064, area 11824.7 um2, LVT 27.9%, RVT 50.8%, SLVT 21.3%

Eight endpoints fail. The worst path runs from ``u_register_block/dist_shift[1]``
to ``u_mask_datapath/s7_weight[5]``: the distance shift, the saturation to 63
and the 64-entry weight lookup share one cycle. The fix is in the RTL: a local
copy of ``dist_shift`` in the mask datapath, or the lookup split over two
stages within the 12-cycle latency.

5 Not checked
=============

Hold is not judged before the clock tree. The partition views will carry the
latency of its tree once the partition has one.
