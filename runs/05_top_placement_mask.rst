.. ----------------------------------------------------------------------
.. 05_top_placement_mask.rst    Top placement after the mask lookup split
.. ----------------------------------------------------------------------

======================================
Run 05: Top Placement at 952 ps
======================================

1 Cause
=======

The fourth top placement (run 03, commit 801bbe9) missed setup by 183.1 ps on
eight endpoints, all in the mask datapath. Its worst path started at
``u_register_block/dist_shift[1]`` and ended at
``u_mask_datapath/s7_weight[5]``: the distance shift by ``dist_shift``, the
saturation to index 63 (an OR over 32 shifted bits) and the 64-entry weight
lookup over 512 table bits shared one cycle, while the stage before it held
only the final 39-bit add of the quadratic form.

2 Fix
=====

The shift and the saturation moved into the cycle of the final add (commit
2ba38b6), so that mask stage 6 registers the 6-bit index and mask stage 7
does the lookup alone. The number of register stages is unchanged, and the
pixel latency at the pins stays at 12 cycles (top bench, ``test=workload``,
sign-off bench check at 2ba38b6). The shift amount is a static register
field, and its wire runs in parallel with the add.

3 Result
========

The top was synthesized again (78,916 cells) and placed by the flow at commit
2ba38b6 with eight threads, against the placed partition's abstract. The
flow's own lines were:

.. code-block:: text

   global: worst slack -12.7 ps, total negative slack -16.9 ps
   scan: 16 chains of 873, 873, 872, 873, 872, 873, 872, 873, 873, 872, 873, 872, 873, 872, 873, 872 flops
   legal: worst slack -25.7 ps, total negative slack -76.4 ps
   place: worst slack 3.0 ps, total negative slack 0.0 ps
   cells: 78977, area 11808.6 um2, LVT 27.8%, RVT 51.2%, SLVT 21.0%

The worst endpoints after placement are listed below.

.. code-block:: text

   u_mask_datapath/s4_cr_part1[30]/D     893.11  890.10    3.01 (MET)
   u_engine2/grp_valid (stp_engine)      538.25  531.65    6.61 (MET)
   u_mask_datapath/s4_cr_part1[28]/D     891.77  883.84    7.93 (MET)
   u_integral_builder/write_y[5]/D       893.47  881.99   11.48 (MET)
   u_integral_builder/active/D           898.19  884.98   13.21 (MET)

The figures before and after the fix are compared below.

==========================  ==================  ==================
Figure                      Run 03 (801bbe9)    Run 05 (2ba38b6)
==========================  ==================  ==================
worst setup slack           -183.1 ps           +3.0 ps
total negative slack        -1,320.3 ps         0.0 ps
failing endpoints           8                   0
cells after placement       79,064              78,977
SLVT share                  21.3%               21.0%
==========================  ==================  ==================

4 Not Checked
=============

The clock is ideal and the partition is timed by the abstract of its placed
database, whose clock-tree arcs are left out, so the slack is an estimate of
the routed design. Hold is not judged before the clock tree (-7.5 ps with
ideal clocks, on AXI read-data inputs straight into their pin registers).
The remaining margin of 3 ps leaves the clock tree little room, and the
multiplier partials of mask stage 4 and the partition's group pins are the
next paths to watch.
