.. ----------------------------------------------------------------------
.. 02_engine_placement.rst    Placement of the partition at the SS corner
.. ----------------------------------------------------------------------

======================================
Run 02: Partition Placement
======================================

The partition was placed by the flow (floorplan, macros, taps, power grid,
pins, placement with scan chains) at commit cc2bbc4, with eight threads in
two parallel makes, timed at the SS corner with 5% derates and 30 ps of setup
uncertainty at 952 ps, clocks ideal. The flow's own lines were:

.. code-block:: text

   global: worst slack 25.0 ps, total negative slack 0.0 ps
   scan: 4 chains of 801, 800, 801, 800 flops
   legal: worst slack 10.3 ps, total negative slack 0.0 ps
   place: worst slack 11.7 ps, total negative slack 0.0 ps
   cells: 24263, area 3377.3 um2, LVT 20.8%, RVT 59.5%, SLVT 19.8%

The outline is 89.856 x 133.920 um (core 87.696 x 131.760 um) at 53.5%
utilization of the synthesized cells and macros. Setup is met with 11.7 ps to
spare before the clock tree. SLVT cells are 19.8% of all cells, under the 35%
limit. Hold is not judged before the clock tree. Nothing failed in this run.
