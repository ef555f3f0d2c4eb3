=====================================================
Run 11: Pieced Partition Supply Pins, Top Back End
=====================================================

1 Partition from an Empty Build Folder
======================================

The build folder was empty at the start of this run. The partition was
built again on 8 threads (kit, synthesis, placement, tree, global and
detailed route, final stage, views) and signed off by ``signoff run
signoff/stp_engine.toml``, with the flow of commit ba5c964, whose
partition stages are those of run 10. The run repeated run 10's figures:

.. code-block:: text

   final: SS setup 4.1 ps (tns 0.0), hold 17.5 ps
   final: FF setup 187.2 ps (tns 0.0), hold 5.4 ps
   cells: 64348, area 8316.0 um2, LVT 26.5%, RVT 56.9%, SLVT 16.6%
   PASS  drc          3 of 3 items passed, 511 s
   PASS  ir           2 of 2 items passed, 591 s
   figures: ... setup_slack_ns=0.004065 hold_slack_ns=0.005408 ...
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Detailed routing again ended clean after its fifth pass (6,551, 808, 447,
19 and 0 violations). The stages took 56 minutes, the sign-off run 10
minutes beside the top's first stages.

2 Partition Supply Pins in Pieces
=================================

2.1 Cause
---------

In the top's IR run the partition is a load drawn at its LEF supply pins.
With each M5 strap given as one full-height pin, the run drew the
partition's current at the middle of each strap, 21 points a rail, the
least well fed point of the strap. Run 09 measured 2.08% (VDD) and 2.47%
(VSS) against the top's 2.0% in an own estimate on the new outline, and
the worst point was a partition's pin middle. Most of that drop lies on
the partition's own M5, which its own IR run already counts: that run is
fed only where the top's M8 straps cross the M5 straps (183 feed points a
rail, in signoff/stp_engine_power.toml).

2.2 Fix
-------

The views stage now cuts each M5 supply strap of the LEF into 3 um pieces
centred on those feed points, one port a piece, and leaves the rest of
the strap under the full M5 obstruction that the abstract already has
(commit c497c5c). The partition's layout, GDS and own sign-off do not
change. The top's grid placed one M8 pair astride the middle of the
pins' span, and the bump rows were phased from that middle. Both now take
the middle of the partition's outline, which is the same 66.960 um.

.. code-block:: text

   views_supply: VDD 183 pieces on 21 of 21 straps
   views_supply: VSS 183 pieces on 21 of 21 straps
   pdn: M8 pitch 15.48 um, spacing 1.04 um, offset 10.16 um for partitions at y = 163.584 um, pin middle 66.960 um

Both feed-point files were generated again from the top's new pdn.odb
(``scripts/partition_sources.tcl`` and ``scripts/top_sources.tcl`` into a
scratch folder) and are identical to the committed ones, so the pieces
lie where the top's cuts land and the partition's IR sign-off stands.
Run 09's what-if with eight pieces a pin gave 0.76% and 0.91%. The top's
sign-off IR figure with the pieced view is given in section 3 once the
top is routed.

3 Top Back End
==============

3.1 Placement, tree and global route
------------------------------------

The top was built on 14 threads in the same build folder, with the pieced
view, from synthesis to global route, and repeated run 10's figures at
every stage:

.. code-block:: text

   place_density: cells 11495.7 um2, free core 67495.9 um2, target density 0.443
   place: worst slack -94.0 ps, total negative slack -153.3 ps
   cells: 81110, area 11991.4 um2, LVT 29.6%, RVT 49.8%, SLVT 20.6%
   cts_partition: u_engine0 from clknet_2_1_0_clk_core, pin at 201.4 ps for 197.7 ps (mean 392.6, insertion 194.9)
   cts: clk_core SS latency mean 402.4 ps, min 200.3, max 470.6, 13897 pins
   cts: SS setup -77.4 ps (tns -961.2), hold 11.5 ps
   [INFO RSZ-0032] Inserted 9990 hold buffers.
   grt_routed: SS setup -33.6 ps (tns -3310.8), hold 1.8 ps
   grt_routed: FF setup 170.9 ps (tns 0.0), hold -6.8 ps

The global route stage then ran to its end for the first time on this
floorplan. Setup repair stopped at the same path as in run 10 (``s5_cr``
to ``s6_index`` in the mask datapath), hold repair added 719 buffers, and
the legalizer, now allowed 60 um across and 80 um along the rows
(commit c8a6377), placed every cell:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 719 hold buffers.
   [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 296 rows vertically.
   Total Placement Failures:          0
   grt: clk_core SS latency mean 410.5 ps, min 205.6, max 477.5, 13897 pins
   grt: SS setup -29.8 ps (tns -53.3), hold 10.8 ps
   grt: FF setup 169.7 ps (tns 0.0), hold -1.0 ps
   cells: 94562, area 13386.7 um2, LVT 25.5%, RVT 54.2%, SLVT 20.3%

The incremental global route after legalization ended without overflow
(the stage stops on any). The stages took 17 minutes for the tree and 87
minutes for the global route on an otherwise idle machine, against 75 and
about 95 minutes in runs 09 and 10 with other runs beside them. The
picture below shows the global-routed top (``make top_picture
TOP_STAGE=grt``): the partition row along the north edge, the bank row
below it, and the top's cells in the band between them and south of the
banks.

.. image:: ../doc/images/stp_top_rebuilt_grt.png

3.2 Detailed route
------------------

The route stage (``flow/route.tcl``, 14 threads, checkpoints after every
pass) started on the global-routed database at 00:31. Its first two
passes are listed below, with the first pass of run 08 on the old
floorplan for comparison.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30728.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      128    528      0    571      0    245      0    141      0   3737      0    153
   Short                0   1173     50    137      2    335     11    128     14   1779     21    112
   eolKeepOut           0   8283      0    341      0    574      0    183      0    661      0    213
   [INFO DRT-0267] cpu time = 06:59:41, elapsed time = 00:33:15, memory = 27334.72 (MB), peak = 31126.68 (MB)
   [INFO DRT-0199]   Number of violations = 6579.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    262      0     20      0     40      0      0      0      5      0      2
   Metal Spacing       37     65      0    178      0     45      0      1      0   2429      0     12
   Short                0    102      3     11      0     44      0      3      0   1085      0      1
   eolKeepOut           0   1254      0     71      0    161      0      6      0     17      0      9
   [INFO DRT-0267] cpu time = 09:28:26, elapsed time = 00:44:53, memory = 28617.90 (MB), peak = 33547.25 (MB)

============================  ===============  ==============
Figure                        run 08           run 11
============================  ===============  ==============
violations after pass 0       58,243           30,728
violations after pass 1       42,672 (stop)    6,579
time of pass 0                85 min           33 min
============================  ===============  ==============

The first pass did not reach the aim of 10,000, but the second pass cut
the count by a factor of 4.7, where run 08's second pass had cut it by
1.4. The M2 end-of-line markers of the band fell from 8,283 to 1,254.
The next two passes took 19 and 10 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5197.
   [INFO DRT-0199]   Number of violations = 1216.
   Viol/Layer          M2     M3     V3     M4     M6     M7
   Metal Spacing        1      5      0      1    792      1
   Short                1      1      0      1    376      0
   eolKeepOut          15      6      0      0      2      0

After four passes (1 h 47 min) 1,170 of the 1,216 markers are M6
spacing and shorts, the kind that section 3.3 traces to the grid. The
count then fell to 104 and stood at 69 after the ninth, tenth and eleventh passes (about 6
minutes each). All 69 are M6 spacing (44) and shorts (25) between signal
wires and the supply pads of the stacks, 68 of them inside M8 strips over
the bank row. The counts of all passes to the last one read before the
session ended were 30,728, 6,579, 5,197, 1,216, 586, 344, 180, 104, 69,
69, 69, 44, 44, 38, 38, 38, 34 and 41: after the ninth pass the router
held between 34 and 69 markers, all at the stacks, and the stage,
uncapped, had not ended when the session stopped.

3.3 Where the markers lie
-------------------------

The 6,579 markers of the second pass were binned by layer and by place
(a short script on ``route_drc.rpt-1.rpt`` against the supply shapes of
the top's pdn.odb, not committed). M6 holds 3,536 of them (2,429 spacing,
1,085 shorts, all shorts with VSS or VDD), and 3,519 of those lie inside
the height of an M8 strap, 2,994 of them over the bank row.

=========================  =====  ======  ========  ===========  ======
Layer                      band   bank    south of  partition    total
                                  row     banks     row
=========================  =====  ======  ========  ===========  ======
M2                         715    88      1,171     44           2,018
M3                         223    36      197       1            457
M4                         215    3       82        0            300
M6                         418    2,994   120       4            3,536
=========================  =====  ======  ========  ===========  ======

The cause is the grid. Every M5-to-M8 connection is a column of single
cuts along the crossing, each with its own M6 and M7 pad, so that no M6
shape is taller than the deck's 0.64 um. Over the bank row the banks'
M5 straps are 2.7 um apart, so inside each 2 um M8 strap the horizontal
M6 tracks meet a column of pads every 2.7 um of each rail (11,368 M6 pads
over the bank row). The SRAMs block M1 to M4, so the crossbar's
east-west wires over the banks have M6 alone, and the global router,
which sees the pads only as reduced capacity, gives them tracks inside
those strips. Over the partitions the same combs (27,336 pads) carry
almost no M6 wire and have 4 markers.

The fix belongs in the next rebuild of the top and was not made in this
run. Either the bank grid joins M8 on fewer of its M5 straps, which the
SRAMs' M4 supply bars already tie together, or each stack under an M8
strap becomes one M6 strap of at most 0.64 um along the M8 strap with
M7 pads above it, so that M6 inside the strip is one clean obstruction,
or the global route is told that M6 inside those strips over the bank row
has no capacity. Each must be judged at global route and on the grid's
DRC and IR before the next detailed route.

One of these was tried on the tree's database while the route ran: an
initial global route (as in the stage, without repair) with M6 capacity
set to zero in the 96 pieces of M8 strips that lie over an SRAM
(``set_global_routing_region_adjustment``). It ended without overflow
(M6 at 15.2% of its resources) and with setup -39.5 ps at SS against
-33.6 ps in the stage. It kept M6 guides in those strips nearly as
before, counted over every net's guides:

=====================================  ===========  ==============
M6 guides                              stage (grt)  zero capacity
=====================================  ===========  ==============
over the bank row                      8,044        7,376
touching an M8 strip over an SRAM      1,088        1,046
nets with such a guide                 563          524
=====================================  ===========  ==============

The strips (2 um) are narrower than the router's cells, so the
adjustment removes capacity only where a cell lies wholly inside a strip,
and the guides still cross them. The flow was not changed. The grid's own
change (fewer stacks over the banks, or one M6 strap under each M8 strap)
remains the fix to judge next.

