.. ----------------------------------------------------------------------
.. 06_top_backend.rst    Top clock tree and global route, first pass
.. ----------------------------------------------------------------------

======================================
Run 06: Top Clock Tree and Global Route
======================================

1 Set-up
========

The top's placed database of run 05 (commit 2ba38b6) went through the
flow's ``cts`` and ``grt`` stages with eight threads. The partition's
routed views did not exist yet, so both stages timed the four partitions by
early views written from the partition's global-routed database (the
flow's ``stp_engine_early_views``, with ``PARTITION_VIEWS`` pointing at
them). Both stages ran from a driver that set the views in the same way
as ``PARTITION_VIEWS`` of commit 1b816ce, before that variable was
committed, so 1b816ce is the commit that rebuilds them. Those views give the partition a clock insertion of 214 ps (SS, mean
over its 3,206 clock pins) and 127 ps (FF).

A first tree (a trial with the abstract of the placed partition) timed hold
between ``clk_reg`` and ``clk_core`` in both directions and reported 7,758
hold misses, the worst -401.6 ps at the first stage of the request
synchronizer. Only the direction from ``clk_core`` to ``clk_reg`` is needed
in the flow, because a scan chain that changes clock does so in that
direction, so the other stays false in the flow too (commit 80888f0).

2 Clock Tree
============

The stage's own lines were:

.. code-block:: text

   cts_tree: clk_core SS latency mean 492.8 ps, min 199.1, max 539.1, 13897 pins
   cts_tree: clk_reg SS latency mean 202.5 ps, min 194.6, max 205.4, 84 pins
   cts_tree: SS setup -167.1 ps (tns -13122.9), hold -98.9 ps
   cts_tree: FF setup 190.1 ps (tns 0.0), hold -72.5 ps
   cts: SS setup -1.1 ps (tns -1.3), hold 13.4 ps
   cts: FF setup 161.2 ps (tns 0.0), hold 7.7 ps
   cells: 93990, area 13178.4 um2, LVT 25.2%, RVT 57.1%, SLVT 17.7%

The 16 bank SRAMs hang on buffers of the register tree at 489 to 502 ps
(SS), within 10 ps of the flops' mean. The minimum of 199 ps is the
partitions' clock pins, which the tree builder places early by the
partition's own insertion delay. The worst setup paths after the tree ended
at clock-gate enables (``u_box_merge/u_committed_gate``), whose gates sit
high in the tree. Repair met setup within 1.1 ps. Hold repair inserted
7,505 buffers, which took the top from 78,977 to 93,990 cells and its
utilization from 69% to 71%.

3 Global Route
==============

Global route on M2 to M7 ended without overflow. With the routes'
parasitics the top read:

.. code-block:: text

   grt_routed: clk_core SS latency mean 516.8 ps, min 210.7, max 652.8, 13897 pins
   grt_routed: SS setup -232.9 ps (tns -17815.9), hold -93.2 ps
   grt_routed: FF setup 130.8 ps (tns 0.0), hold -88.3 ps

The worst path ran from a request-queue flop (``g_queue[1].u_queue/wanted``)
through the allocator to ``ce_in`` of bank 0, whose last wire took 215 ps
with a 483 ps slew, and was launched 96 ps after the SRAM's clock. Setup
repair on the routes brought the worst slack to -13.8 ps on four endpoints
(``u_mask_datapath/s4_cr_part1``). Hold repair then faced 1,993 endpoints,
the worst -93.2 ps on scan inputs of the request queues.
Hold repair inserted another 2,299 buffers, and the nets that repair
touched were routed again incrementally, with no overflow. The stage ended
with:

.. code-block:: text

   grt: clk_core SS latency mean 513.5 ps, min 206.8, max 649.3, 13897 pins
   grt: SS setup -34.0 ps (tns -82.2), hold 11.4 ps
   grt: FF setup 167.6 ps (tns 0.0), hold 0.3 ps
   cells: 97622, area 13485.6 um2, LVT 24.3%, RVT 58.1%, SLVT 17.5%

4 Figures
=========

The figures of the stages are listed below, each with the parasitics of its
own stage.

=========================  ==========  ============  ==========  ==============  ==========
Figure                     ``place``   ``cts_tree``  ``cts``     ``grt_routed``  ``grt``
=========================  ==========  ============  ==========  ==============  ==========
setup slack (SS)           +3.0 ps     -167.1 ps     -1.1 ps     -232.9 ps       -34.0 ps
total negative slack       0           -13,123 ps    -1.3 ps     -17,816 ps      -82.2 ps
hold slack (FF)            (ideal)     -72.5 ps      +7.7 ps     -88.3 ps        +0.3 ps
global route overflow                                            0               0
cells                      78,977                    93,990                      97,622
SLVT share                 21.0%                     17.7%                       17.5%
=========================  ==========  ============  ==========  ==============  ==========

5 Open
======

- The top's tree and its repairs used the early views of the partition. The
  routed views replace them from the detailed route on, and the hold
  between the top and the partitions must be judged again on those.
- 9,804 hold buffers (10% of the cells) were inserted. Their causes (scan
  hops between gated and ungated branches, AXI and pixel inputs against the
  tree's 0.5 ns insertion) were not split.
- The clock insertion of 514 ps (SS) is larger than the partition's and
  costs the paths through clock-gate enables. A tree on M6 and M7 with
  larger buffers near the root was not tried.
- Setup misses by 34 ps on the global route's parasitics, in the mask
  datapath's stage 4 partial products and the bank enables.

6 Picture
=========

The top after global route is drawn below: the four partitions along the
north edge, the row of 16 bank SRAMs under them, the logic to the south,
and the M8 and M9 straps over all.

.. image:: ../doc/images/stp_top_grt.png
   :width: 450
