.. ----------------------------------------------------------------------
.. 08_second_pass.rst    Partition pin channels, top grid and top route
.. ----------------------------------------------------------------------

==================================================
Run 08: Partition Pin Channels, Top Grid and Route
==================================================

1 Partition
===========

1.1 Cause
---------

The capped route of run 04 left 303 violations, nearly all within 3 um of
one corner, where the mouth of the west pair's pin channel meets the east
macro of that pair (x 24 to 27 um, y 88 to 91 um). The SRAM pins stand
0.288 um apart over the whole 42 um edge, and the read data leave from its
lowest 18 um, so every net of a channel turns south at that mouth. The
cells around the channels in the routed database of run 04 were counted as
below.

.. code-block:: text

   area                 region     cells     share
   west channel         365 um2    48 um2    13%
   west mouth           173 um2    37 um2    21%
   east mouth           173 um2    84 um2    49%
   between the mouths   151 um2    94 um2    62%

The hold buffers in front of the SRAM inputs were not the cause: only 35
of the 644 lay in the west channel. Clocking the SRAMs earlier, so that
their inputs need fewer hold buffers, was tried as well. Moving each SRAM's
clock buffer up the register tree reached the root's net at 41 to 57 ps
before the registers' mean, and the added wire raised the registers' mean
by 24 ps, which would have moved every port of the partition, so it was
dropped.

1.2 Fix
-------

Soft blockages now cover both pin channels, a band 4.32 um deep and
4.32 um wider at each side under each channel mouth, and the gap between
the pairs (commit e391b6b). Global placement keeps logic out of them, and
repair may still put buffers there. Placement also buffers every port
(303 input and 40 output buffers), which sign-off's electrical check
requires.

.. code-block:: text

   place: worst slack 16.4 ps, total negative slack 0.0 ps
   cells: 24643, area 3404.4 um2, LVT 22.0%, RVT 58.6%, SLVT 19.5%
   cts: SS setup 2.2 ps (tns 0.0), hold 19.4 ps
   cts: FF setup 183.4 ps (tns 0.0), hold 10.0 ps
   grt: SS setup 5.3 ps (tns 0.0), hold 18.6 ps
   grt: FF setup 177.9 ps (tns 0.0), hold 10.0 ps
   cells: 28152, area 3740.2 um2, LVT 20.6%, RVT 61.8%, SLVT 17.5%

Global route ended without overflow with the same 5% reserve as in run 04.
Hold repair at the tree added 1,850 buffers (2,213 in run 04).

2 Top Grid
==========

Two faults of the top's grid were found before its detailed route.

- The M5 to M8 via stacks used pdngen's default V6 array, whose cuts stand
  34 nm apart against the deck's 45 nm (V6.S.1-2-3). They now take a cut
  pitch of 0.078 um, which leaves one column of 20 cuts under a 1.6 um
  strap.
- The partition's IR miss of run 04 (7.36 mV on VDD, 1.05%) lay at its
  south edge, 16 um below its first feed point. The partition draws most of
  its current there, at its port registers and buffers. M8 now runs at
  18.16 um and is phased so that a strap pair crosses every partition
  3.52 um (VSS) and 6.72 um (VDD) above its south edge, and the first pair
  also lies 3.84 um above the core's south edge.

The grid commands moved into the top's ``grid.tcl``. Instead of placing
the top again, the global-routed database of run 06 was given the new grid
by ``make -C flow stp_top_regrid STAGE=grt`` (``regrid.tcl``: the old
grid ripped up and ``grid.tcl`` drawn again). Cells and global routes are
unchanged. On VDD, the M5 to M8 stacks went from 863 arrays of 24 x 2 or
13 x 2 V6 cuts to 855 arrays of 20 x 1 or 11 x 1, and the M8 straps from
14 to 15. The
partition's feed points were generated again from the new grid (142 for
VDD and 163 for VSS).

1.3 Detailed Route
------------------

The partition was routed from that global route with six threads, capped
at 40 passes. The router's own lines were:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6551.
   [INFO DRT-0199]   Number of violations = 808.
   [INFO DRT-0199]   Number of violations = 447.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router violations

It ended clean after five passes and 55 minutes, against 303 violations
after six passes in run 04. The final stage (fill, extraction) and the
routed views followed:

.. code-block:: text

   final: SS setup 4.1 ps (tns 0.0), hold 17.5 ps
   final: FF setup 187.2 ps (tns 0.0), hold 5.4 ps
   views_ss: clk_core default latency mean 193.4 ps, min 173.0, max 221.2, 3206 pins
   views_ff: clk_core default latency mean 115.9 ps, min 101.2, max 144.2, 3206 pins

1.4 Sign-off
------------

The first whole run of the command (with ``--record``, which wrote
``runs/signoff.csv``) passed every check and failed only the five pending
rows of run 04, under which nothing failed any more. With those rows
removed, the second whole run ended:

.. code-block:: text

   SIGNOFF PASS stp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its main figures are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup slack, func, SS              +4.1 ps
hold slack, func, FF               +5.4 ps
clock skew, port registers (SS)    20.6 ps (limit 47.6 ps)
clock slew (TT)                    29.8 ps (limit 60 ps)
worst slew (SS)                    0.295 ns (limit 0.32 ns)
router violations, DRC, LVS        0, 0, 0
static IR drop                     VDD 0.861% (6.02 mV), VSS 0.549% (3.84 mV)
power on the workload              29.06 mW (23.83 mW in the four SRAMs)
placed cells                       28,152
utilization                        57.2%
mutants                            27 of 30, 18 of 20
coverage                           100% of lines and branches
=================================  ==========================================

The worst VDD drop moved from the south edge (run 04) to the clock buffer
of one SRAM at the north edge, 9 um above the last feed point.

3 Top Detailed Route
====================

The regridded global route of the top (run 06, no overflow, -34.0 ps at
SS against the partition's early views) was routed with eight threads,
capped at 40 passes, beside the partition's run. The first pass took 85
minutes and ended with:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58243.

The second pass stood at 49,855 violations at 20% after 22 minutes. At
that pace the route could not end, and be signed off, within this pass, and
the router saves nothing before it ends, so the run was stopped. It was
started again with twelve threads and capped at its first pass
(``ROUTE_PASSES=0``), which ended after 60 minutes with the same count,
since the router is deterministic at a fixed setting. The stage saved the
database with its violations:

.. code-block:: text

   route: 42672 router violations
   route: 0 antenna violations

The report lists 42,672 markers (each rule's list stops at 10,000), mostly
on M2 (23,733) and M3 (8,858), spread over the standard-cell rows south of
the partitions. Shorts and end-of-line keep-outs lead. They are what a
first pass leaves, not a hot spot, and the later passes that would clear
them were not run.

3.1 Final Stage
---------------

The top after its first detailed-route pass is shown below (396.1 x
265.7 um): the four partitions along the north edge, the sixteen bank
SRAMs under them, and the top's own logic in the south half.

.. image:: ../doc/images/stp_top_route.png
   :width: 600

Fill, extraction and the GDS followed on the routed database. Against the
partition's routed views the top read:

.. code-block:: text

   final: clk_core SS latency mean 495.9 ps, min 205.1, max 643.8, 13897 pins
   final: clk_reg SS latency mean 193.9 ps, min 181.9, max 197.9, 84 pins
   final: SS setup -82.0 ps (tns -6799.5), hold -34.6 ps
   final: FF setup 159.0 ps (tns 0.0), hold -28.5 ps

The tree and the repairs of run 06 timed the partitions by early views
from the partition of run 04; its routed views of this run differ at every
port (port buffers, a new tree), and the unfinished route adds detours and
shorts to the extraction. No repair followed: a routed ECO was tried on
the partition of run 04 (section 4) and did not work.

4 Routed ECO
============

A stage between the detailed route and the final stage was written and
tried on the partition's routed database of run 04: port buffers (94 input
and 40 output), 11 slew buffers, 7 resized cells and 47 hold buffers, the
wires of the 398 touched nets destroyed, an incremental global route, then
the detailed router. The router rerouted every net against the old wires
and stood at 521,756 violations at 60% of its first pass, with OpenRCX
extraction run in the same session. A second try read the parasitics from
a SPEF instead; it was stopped at 20% of its first pass to free the cores,
before it showed either way. The stage was dropped (commit 75b1e16), so
repairs happen before the detailed route in this flow, and whether an ECO
route works on these databases is open.

5 Top Sign-off
==============

The sign-off command ran on the top in four parts with an output folder
each: the RTL checks (lock, design, bench, coverage, mutants, size, goals)
while the top was routed, then the logic checks, the layout and timing
checks (in the default folder, which the own flat timing reads) and the
decks, side by side. The results are listed below.

===============================  ========  ==============================================================
Check                            Result    Figure or cause
===============================  ========  ==============================================================
lock, design, bench, coverage    pass      coverage 99.9% of lines, 99.7% of branches
mutants                          pass      28 of 30, 16 of 20
goals                            pass      round trip within 6 cycles
size                             open      72,752 cells against 57,000
gatesim                          pass      bench on the synthesized and the final netlist
equiv                            open      the 16 partition scan inputs, stitched after synthesis
rtl                              open      212 RTL registers without a partner of the same name;
                                           1,813 next states unproved
structure                        open      16 undriven buffer inputs left by placement's repair; the
                                           10 constant outputs and 2 unread inputs that it also
                                           found are now listed under [[allow]], and a rerun of
                                           this check alone leaves only the undriven pins
crossings                        open      first synchronizer stages on scan chains; held_wdata at
                                           scan_out[9]; a stale entry for the reset inputs in shift
                                           mode, which the check does not search, was removed
placement, grid, power           pass      232.6 mW on the workload (211.9 mW in partitions and SRAMs)
levels                           pass      the partition's whole run passes on this GDS and RTL
parasitics, corners              pass
sdc, constrained, exceptions     pass
macros                           open      the partition LEF of the layout differs from the routed
                                           views' LEF in 11 items (implant-layer obstructions)
slack                            open      func setup -82.0 ps (SS), hold -34.6 ps (SS), -28.5 ps (FF);
                                           shift hold -345 ps, output hold -122 ps at scan_out[9]
clocks                           open      clock slew 177 ps (TT) on 84 pins in u_bank_array
electrical                       open      slew over 0.32 ns on 356 pins (SS); 63 unbuffered ports
ir                               open      VDD 6.77%, VSS 11.12% against 2.0%
routing                          open      47,509 violations in sign-off's count, 39 of 44 items
drc                              open      24 of 27 rule items on 216 of 1,080 windows: the route's
                                           markers, and M6 pads over 640 nm (256) and V7 enclosure (75)
                                           at the grid's M5-to-M8 stacks
lvs                              open      2,800 shorts from the unfinished route
record                           open      no recorded figures for the top yet
===============================  ========  ==============================================================

The IR map puts 15 to 25 mV of drop over the whole band between the banks
and the partitions, and about 45 mV at the partitions' supply pins, where
each partition's 29.06 mW enters. The top's grid (M5 at 10.8 um, M8 at
18.16 um, M9 at 38.88 um) and the assumed bumps are too sparse for the
top's current, and the next pass must strengthen them. The VSS maximum of
77.9 mV lies just below the partition row at its west end and was not
traced further.

The DRC deck also finds the grid's M5-to-M8 via stacks at fault: their M6
and M7 pads take the 1.6 um width of the M8 strap, while M6 may be at most
640 nm wide across its direction (M6.W.2), and their V7 cuts lack M7
enclosure (V7.M7.EN.1). V6 spacing markers remain as well (83), the first
of them beside a stack, so the cut pitch set in this run did not clear that
rule on its own. The stacks need M6 and M7 straps or smaller pads, and the
deck should run on the grid alone before the next route.

6 Own Checks
============

The project's own checks on the routed levels gave the figures of the
checks datasheet, section 7: the scan shift passes on both routed
netlists, the cell mix passes at both levels (SLVT 17.5% each), the clock
report passes in the partition and fails its alignment item at the top,
and the flat timing fails in both modes (func setup -81.5 ps at SS, hold
-56.2 ps at SS; shift hold -345.2 ps).

7 Figures
=========

The partition's figures from placement to sign-off are listed below, with
setup at SS and hold at FF from each stage's own parasitics.

=========================  ==========  ==========  ==========  ============
Figure                     ``place``   ``cts``     ``grt``     sign-off
=========================  ==========  ==========  ==========  ============
setup slack (SS)           +16.4 ps    +2.2 ps     +5.3 ps     +4.1 ps
hold slack (FF)            (ideal)     +10.0 ps    +10.0 ps    +5.4 ps
router violations                                              0
cells                      24,643      28,030      28,152      28,152
cell area                  3,404 um2   3,728 um2   3,740 um2   3,740 um2
=========================  ==========  ==========  ==========  ============

8 Open
======

The following were not done or not checked in this run:

- The top's detailed route ran one pass. A route to zero violations, the
  repairs against the routed partition views that should precede it, port
  buffers at the top and a re-stitch of its scan chains around the
  synchronizers need the top to be placed again, which this run did not do.
- The top's grid must be strengthened for IR and its via stacks redrawn
  for DRC; neither was tried.
- The top's LEF and Liberty views were not written.
- The DRC deck ran on 216 of the top's 1,080 windows, the sign-off
  command's own sample.
- The reset check was not run again, since no RTL changed.
- ``make signoff`` was not run from a clean checkout. Both levels were
  built stage by stage in the build folder, and the top's global-routed
  database was regridded rather than placed again.
