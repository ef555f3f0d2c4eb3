.. ----------------------------------------------------------------------
.. 07_rtl_freeze.rst    RTL freeze and the outlines it gives
.. ----------------------------------------------------------------------

======================================
Run 07: RTL Freeze
======================================

1 Freeze
========

The RTL is frozen at commit 2ba38b6, the last commit that changed rtl/ (the
mask datapath's index moved into mask stage 6). The runs after it (the top's
placement at +3.0 ps, run 05; the partition's tree, global and detailed
route, run 04; the top's tree and global route, run 06) called for no
further RTL change. Their remaining setup misses (34 ps on the top's global
route, in the partial products of mask stage 4 and the bank enables) are
left to the top's repair and ECO. A later change of rtl/ needs a reason from
a report, a review finding or a failing test, named in its commit.

From the freeze on, CI runs the sign-off coverage check with the bench.

2 Outlines
==========

Utilization is measured at the floorplan stage as the standard-cell area of
the scan-inserted netlist plus the macro area (SRAMs, and at the top the
four partitions), over the core area. Taps, fill and the cells that later
repairs add are not counted. The outlines that 54% gives at the freeze are
listed below, each die with the margin of its built level around the core
(1.08 um at each edge of the partition, 2.16 um at the top). The partition is
built to this outline. The top is built to the architecture's outline of
about 390 x 260 um, set by the partition row, at 69.2%.

=====================  =======================  =======================  =======================
Figure                 ``stp_engine`` at 54%    ``stp_top`` at 54%       ``stp_top`` as built
=====================  =======================  =======================  =======================
aspect (w:h)           2:3                      3:2                      3:2
cell area              3,371.1 um2              11,478.7 um2             11,478.7 um2
macro area             2,809.0 um2 (4 SRAMs)    59,369.9 um2 (16 SRAMs,  59,369.9 um2
                                                4 partitions)
core width x height    87.696 x 131.760 um      443.6 x 295.7 um         391.824 x 261.360 um
core area              11,554.8 um2             131,201 um2              102,407.1 um2
die width x height     89.856 x 133.920 um      447.9 x 300.1 um         396.144 x 265.680 um
die area               12,033.5 um2             134,414 um2              105,247.5 um2
utilization            53.5%                    54.0%                    69.2%
=====================  =======================  =======================  =======================

The partition's core is rounded up to whole rows and tracks, which gives
53.5%. The figures come from the floorplan stage's own lines of both levels
at commit 2ba38b6 (the partition's floorplan is unchanged since cc2bbc4):

.. code-block:: text

   floorplan: cells 3371.1 um2, macros 2809.0 um2, core 87.696 x 131.760 um, die 89.856 x 133.920 um, utilization 53.5%
   floorplan: partition 89.856 x 133.920 um, channel 10.80 um, core 391.824 x 261.360 um, die 396.144 x 265.680 um
   floorplan: cells 11478.7 um2, macros and partitions 59369.9 um2, utilization 69.2%
