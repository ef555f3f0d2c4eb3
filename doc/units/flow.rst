.. ----------------------------------------------------------------------
.. flow.rst    Kit, constraints, floorplan and placement flow
.. ----------------------------------------------------------------------

==================================================================
luneville-stp Skin-Tone Protection Block: Implementation Flow
==================================================================

1 Design
========

Both levels are built by the same flow. Synthesis is the ORFS Yosys flow, and
every later stage is a Tcl script of the project, run in OpenROAD, that finds
its objects by query and saves a database under ``build/flow/LEVEL/``. The
partition (``stp_engine``) is built first. Its placed database gives the
abstract (LEF and one Liberty file a corner) with which the top (``stp_top``)
is linked, floorplanned and placed.

All stages use the run-time platform ``build/kit/asap7``, which
scripts/kit_setup.sh copies from the ORFS ASAP7 platform without any view of
fakeram_256x128 (LEF, Liberty, Verilog, GDS, and any list that names it).
scripts/test_kit_setup.sh shows that an instance of fakeram_256x128 then
fails in Yosys ``hierarchy`` and in OpenROAD ``link_design``, while an
instance of fakeram_256x64 links.

2 Stages
========

The stages of one level are listed below in order. Each reads the database
of the stage before it, and ``make -C flow LEVEL_STAGE`` runs a stage and
every stage before it that is out of date.

=============  ==========================  ==========================================================
Stage          Script                      Content
=============  ==========================  ==========================================================
``synth``      ORFS, flow/LEVEL/config.mk  netlist ``synth.v`` at the WC corner
``scan``       flow/scan.tcl               link, flops swapped for their scan twins
``floorplan``  flow/LEVEL/floorplan.tcl    outline and rows
``macros``     flow/LEVEL/macros.tcl       SRAMs, and at the top the partitions
``taps``       flow/taps.tcl               well taps and end caps, rows cut around macros
``pdn``        flow/LEVEL/pdn.tcl          power grid
``pins``       flow/LEVEL/pins.tcl         pin plan
``place``      flow/place.tcl              global placement, scan chains, repair, legal placement
``abstract``   flow/abstract.tcl           partition LEF and Liberty (SS, TT, FF), one corner a session
``cts``        flow/cts.tcl                clock tree, SRAM clocks, setup and hold repair at SS and FF
``grt``        flow/global_route.tcl       global route, repair on its parasitics
``route``      flow/route.tcl              detailed route, antenna check
``eco_grt``    flow/eco.tcl                top only: edits on the routed database, global route of touched nets
``eco``        flow/eco_route.tcl          top only: detailed route of the touched nets, extraction
``eco_hold``   eco.tcl and eco_route.tcl   top only: hold repair on the ECO's extraction, its route
``eco_close``  eco.tcl and eco_route.tcl   top only: net splits, slew, setup and hold on the hold ECO's extraction
``final``      flow/finish.tcl             fill, ``final.odb``, DEF, netlist, SPEF, then ``final.gds``
``views``      flow/views.tcl              routed partition LEF and Liberty (SS, TT, FF), one corner a session
=============  ==========================  ==========================================================

Synthesis maps at the WC corner with ``ASAP7_USE_VT = LVT RVT SLVT`` (LVT
first, so flops and clock buffers are LVT), an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS = -noabc``, because the stock adder map and a single flavour
leave multi-bit adders too slow for 952 ps. ``ABC_AREA`` stays 0, since its
delay script takes the share of SLVT cells past the 35% limit at this size.
Synthesis is hierarchical, so that modules above the platform's keep size
are not merged across lanes. The make command line adds ``DFFHQx4_ASAP7*`` to
the platform's ``DONT_USE_CELLS`` (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``),
because DFFHQx4 has no scan twin and the platform's config.mk would overwrite
a value set in the design's config. At the top, ``stp_engine`` is a black box
of synthesis.

At the top, every cell of the mask datapath is held in a square at the
west edge, centred on the pixel pins, during global placement only
(Specification, section 5.2).

Placement is timed at the SS corner with the functional SDC, its 5% derates
and its setup uncertainty, and the wire parasitics of the platform's
setRC.tcl. The flow's sessions leave ``scan_en`` free (see section 6.3), so
the scan enable tree is built and repaired with the rest. The place stage
fails when the SDC names an object that does not exist, and when
``check_setup`` reports anything once the chains are stitched.

3 Partition floorplan
=====================

3.1 Outline
-----------

The core is a 2:3 rectangle (width to height) at 54% utilization, counted as
the area of the synthesized cells, after the scan swap, and of the four
SRAMs over the core area. The width is rounded up to a multiple of 0.432 um,
which holds whole sites (0.054 um) and M5 tracks (0.048 um), and the height
to an even number of rows (0.54 um). The die adds a margin of 1.08 um on
every side, which keeps the M5 supply straps clear of the pins.

The derivation from the current synthesis is given below.

=====================================  =============
Quantity                               Value
=====================================  =============
cells after the scan swap              24,747
cell area                              3,371.1 um^2
SRAM area (4 x 16.72 x 42.0 um)        2,809.0 um^2
core area at 54%                       11,445 um^2
core                                   87.696 x 131.760 um
die                                    89.856 x 133.920 um
utilization of the outline             53.5%
=====================================  =============

3.2 SRAMs
---------

The four fakeram_256x64 macros hold the two halves (``u_store_high``,
``u_store_low``) of each of the two depth halves of the feature store. The
two macros of one depth half share address and enable, so they form a pair:
the west macro is mirrored (MY) and the east one is not (R0), and both pin
edges face one channel of 8.64 um, where the shared nets fan out and the
hold buffers of the SRAM inputs are placed. A pair is 2 x 16.72 + 8.64 =
42.08 um wide.

Both pairs stand in a row against the north edge when the core is at least
84.16 um wide, one flush with the west edge and one with the east edge. On a
narrower core they are stacked in the north-west corner. The current core
(87.696 um) takes the row, with 3.54 um between the pairs. Macros start on a
multiple of 0.048 um in y, which puts their M4 pins on tracks.

Rows are cut 1.08 um from every macro edge (the keep-out), so the channel
keeps 6.48 um of rows for buffers. Taps stand 25 um apart in each row, on
alternate positions in neighbouring rows, and an end cap closes every row
segment.

3.3 Pins
--------

All 383 signal pins lie on the south edge on M5, on tracks, 0.144 um apart
and centred on the core. They are grouped as listed below, from west to
east, with 1.92 um between groups, so that each group faces the logic it
feeds and the top's band lies directly south of them.

==========  =========================================================================  ====
Group       Ports                                                                      Pins
==========  =========================================================================  ====
load        ``feat_wr_valid``, ``feat_wr_addr``, ``feat_wr_data``                       138
dispatch    ``grp_*``, ``done_*``, ``hit_mask``, ``perf_feature_step``                  30
control     ``clk_core``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``            11
bank        ``bank_req_*``, ``bank_credit``, ``bank_rsp_*``                            204
==========  =========================================================================  ====

4 Top floorplan
===============

4.1 Outline
-----------

The top takes the 54% outline of the freeze, 447.9 x 300.1 um at 3:2. The
core lies 2.16 um inside it on every side, with its width a multiple of
0.432 um and its height a multiple of two rows, which gives a core of
443.232 x 295.380 um and a die of 447.552 x 299.700 um (134,131 um^2). The
top's own cells (78,896 after the scan swap, 11,496 um^2), the four
partitions (48,134 um^2) and the sixteen banks (11,236 um^2) fill 54.1% of
that core.

The first outline, set by the partition row alone (396.1 x 265.7 um), held
the same logic at 69.2%. Its placement packed the band between the
partitions and the banks and the rows just south of the banks to 40 to
77% in bins of 21.6 um, and its first detailed route failed there on M2
and M3 (runs/08). The room gained goes to the band and to the rows south
of the banks.

4.2 Partitions and banks
------------------------

``u_engine0`` to ``u_engine3`` stand from west to east against the north
edge in orientation R0, so their pins face south, with 10.8 um channels
between them and the row centred on the core (25.92 um from each side).
The sixteen banks form a row 32.4 um below the partitions, in eight
mirrored pairs with 8.64 um pin channels, two pairs under each partition,
flush with its west and east edges, in the order of their bank numbers.
The band between the two rows holds the request queues, the allocator and
the crossbar registers, so that request and return wires stay short. The
tile fetch, the integral builder, the skin model and the mask datapath are
placed south of the bank row by their connections.

The placement density is set from the cells rather than taken as a stock
value. The cells' area after the scan swap, grown by 30% for the tree,
repairs and hold buffers, takes 22% of the free core (67,496 um^2 outside
the macros and their halos), and the target is twice that share, 0.443.
Every top cell keeps one free site on each side (``CELL_PADDING``) in every
legalisation, for pin access on M2.

4.3 Pins
--------

The top's pins are placed as listed below. The west pins use M4 and the
others M5, all on tracks.

===================================================  =======================================================
Ports                                                Place
===================================================  =======================================================
``pix_in_*``, ``pix_out_*``                          west edge, midway between the south edge and the banks
``reg_*``, ``clk_reg``, ``rst_reg_n``                north edge, over the middle channel of the partitions
``axi_*``                                            south edge, centred
``clk_core``, ``rst_core_n``, ``scan_en``            south edge, west of the AXI group
``scan_in[k]``, ``scan_out[k]``                      south edge, under the k-th of sixteen strips of the core
===================================================  =======================================================

5 Power grid
============

5.1 Partition
-------------

The partition's grid is listed below. The M5 straps are its supply pins. The
top feeds them only where its M8 straps cross, at most 20 um apart, so the
partition's own IR run is fed at those points.

=========  ===================================  ===========================
Layer      Shape                                Connects to
=========  ===================================  ===========================
M1, M2     rails 0.018 um on every row          each other, M5
M4         the SRAMs' supply bars               M5 where a strap crosses
M5         straps 0.12 um, pairs 4.32 um apart  supply pins of the partition
=========  ===================================  ===========================

5.2 Top
-------

The top's grid is listed below. M6 and M7 carry no supply straps, so that
the top can route its signals over the partitions on them. Its sizes are
derived in the Specification, section 6.1.

=========  ===============================================  ===========================================
Layer      Shape                                            Connects to
=========  ===============================================  ===========================================
M1, M2     rails 0.018 um on every row                      each other, M5
M4         the banks' supply bars                           the bank grid's M5 straps, 2.7 um apart
M5         straps 0.12 um, pairs 10.8 um apart              M8, by columns of single cuts 0.112 um apart
M5         the partitions' supply pins                      M8 where it crosses them, as above
M8         straps 2.0 um, pairs 15.48 um apart              M9, with a cut pitch of 0.114 um
M9         bundles of three 2.0 um straps, 38.88 um apart   supply pins of the top
=========  ===============================================  ===========================================

The M8 pattern is phased from the partitions: one pair crosses each
partition 3.52 um above its south edge, where the partition's own IR run
has its first feed points, and another stands astride the middle of its
supply pins. The macro grids of the banks and partitions take half of the
rows' 1.08 um keep-out as their halo, so that the core's M5 straps run
past the keep-out edge and every rail on it keeps its stacks. With the full
keep-out as halo, the VSS rail on the edge of the partition row lost its
stacks and carried the top's 77.9 mV worst drop (run 09).

6 Clocks and constraints
========================

6.1 Clocks
----------

Times are in ps and loads in fF, as in the ASAP7 Liberty files. The clocks of
each mode are listed below.

=============  ===============  ==============  ===================  ==================
Clock          func period      shift period    setup uncertainty    hold uncertainty
=============  ===============  ==============  ===================  ==================
``clk_core``   952              10,000          30                   8
``clk_reg``    5,000 (top)      10,000 (top)    150                  8
=============  ===============  ==============  ===================  ==================

Clocks are ideal up to placement. Register banks with a common enable are
clocked through ``stp_clock_gate`` (ICGx1, test enable on ``scan_en``). In
shift mode both clocks come from the tester in phase, so they are timed
together and a chain may pass from one domain to the other.

Every input is driven by BUFx2_ASAP7_75t_L and every output has 5 fF. Cells
and nets are derated by 0.95 early and 1.05 late, and fakeram_256x64, which
has only a typical view, by 0.90 and 1.10.

6.2 Port budgets
----------------

Budgets count from the mean clock arrival at the port registers
(``at_mean_arrival`` of /opt/signoff/sdc.tcl), and every minimum delay is 0.
The top's budgets are listed below.

========================================  ========  ==========  ===========
Ports                                     Clock     Input max   Output max
========================================  ========  ==========  ===========
``pix_in_*``, ``pix_out_*``               clk_core  620         620
``axi_*``                                 clk_core  430         430
``reg_*``                                 clk_reg   2,500       2,500
``scan_en``, ``scan_in``, ``scan_out``    clk_core  50%         50%
========================================  ========  ==========  ===========

The partition's budgets follow the round trip of a corner read, and are
given as shares of the ``clk_core`` period so that they hold in both modes.

====================================================================  ===========  ============
Ports                                                                 Input max    Output max
====================================================================  ===========  ============
``bank_rsp_*``, ``bank_credit``                                       60%
``bank_req_*``                                                                     65%
``grp_*``, ``feat_wr_*``, ``rst_n``, ``scan_en``, ``scan_in``         50%
``grp_ready``, ``done_*``, ``hit_mask``, ``perf_*``, ``scan_out``                  50%
====================================================================  ===========  ============

``bank_rsp_*`` and ``bank_credit`` leave a register of the top (the crossbar
and the grant) and cross the top on a wire before the engine's return flop,
so 60% of the cycle is spent outside and the engine registers them near the
pins. ``bank_req_*`` leave from flops of the engine, and the top spends the
rest of the cycle on the wire and the per-bank word addresses ahead of its
queue head register.

6.3 Exceptions
--------------

Every exception of the constraints is listed below with its reason.

===============================================  =====  ==================================================================
Exception                                        Mode   Reason
===============================================  =====  ==================================================================
case analysis ``scan_en`` = 0                    func   the scan multiplexers pass functional data
case analysis ``scan_en`` = 1                    shift  every scan flop takes its scan input
max delay 952 ps, clk_reg to clk_core            func   ends on a synchronizer, or is held data loaded one synchronized
                                                        level later, so one clk_core period bounds it with a cycle spare
max delay 952 ps, clk_core to clk_reg            func   as above, for the return levels and the read data
no hold, clk_reg to clk_core and back            func   hold cannot be met between unrelated edges and is not needed
max delay one clk_core period from rst_core_n    both   asynchronous pin, reaches only its two-flop reset synchronizer
max delay one clk_reg period from rst_reg_n      both   as above, in the clk_reg domain
no hold from rst_core_n and rst_reg_n            both   asynchronous pins
===============================================  =====  ==================================================================

Every bound is set with ``-ignore_clock_latency``. No clock groups are set,
since they would remove the bound on the crossings.

The flow's own sessions leave ``scan_en`` free in the functional SDC (the
variable ``scan_free``), so that placement and repair see the shift paths
and build the scan enable tree. There the paths from ``scan_en`` are
bounded by ten ``clk_core`` periods into either clock domain, because
``scan_en`` changes only between shift and capture at the tester's 10 ns
pace. Sign-off never reads that
branch, since both of its modes hold ``scan_en`` by case analysis.

7 Scan
======

After linking, every DFFHQNx\ *n* is replaced by the SDFHx\ *n* of the same
flavour, which keeps its name, its nets and its QN polarity and adds SE
(on ``scan_en``) and SI. The kit has no scan flop with an asynchronous
clear, so the three DFFASRHQNx1 of the top's AXI read port (``u_axi_reset``
and the ``axi_arvalid`` flop) stay off the chains. The flow stops on any
other flop without a scan twin.

The chains are stitched by location after global placement. The flops are cut
into as many vertical strips as there are chains, with equal counts, and each
chain climbs the west half of its strip and comes back down the east half,
so both ends lie near the south edge. The two stages of a synchronizer stay
together, first stage first, so that a first stage feeds only its second
stage and never ends a chain or feeds a partition. Synthesis names a
second stage after its wrapper's output (``q`` or ``rst_sync_n``), so the
pair is found by the wrapper instance of each ``sync_stage1``, and the
stage stops if a wrapper holds any other number of flops. The top has six
synchronizers. The partition has four chains. The top has sixteen, and
chain k passes through chain k mod 4 of ``u_engine``\ *k/4* at the turn of
its strip. Chains invert at every SDFH, since it has only QN.

The 84 ``clk_reg`` flops open the chain whose strip lies nearest them
(chain 9), from north to south, and a lockup latch (DLLx1, on the clock of
the last ``clk_reg`` flop) hands that chain on to ``clk_core``. Every chain
therefore ends on a ``clk_core`` flop near its scan output and changes
clock at most once. Before stitching, the buffers that timing-driven global
placement put on the nets of the partitions' scan pins are removed, since
stitching takes those nets' pins away and would leave the buffers without
a driver.

8 Checks
========

scripts/check_floorplan.tcl holds a placed database and the flow's settings
to the targets listed below, and fails on any miss or on a database or
setting it cannot read. scripts/test_check_floorplan.sh runs it on the placed
partition and on two bad copies (a pin moved to the north edge, and a
utilization target changed in a copy of the flow's settings), and passes only
if the first passes and each copy fails on its own item.

=======================  ================================================================
Item                     Target
=======================  ================================================================
settings                 outline at 54%, chain count, top routing layer as in the limits
outline                  2:3 (partition) or 3:2 (top) within 2%; placed utilization
keep-out                 no cell or row within 1.08 um of a macro
pins                     every pin on its planned edge
macros                   inside the core; SRAM pairs MY and R0 with an 8 to 9 um channel;
                         partitions R0 against the north edge, channels up to 12 um
grid                     supply layers up to M5 (partition); M8 straps over every
                         partition at 20 um or less (top)
scan                     no flop without scan; every chain from ``scan_in[k]`` to
                         ``scan_out[k]``, through one partition chain at the top;
                         every scan flop on a chain
=======================  ================================================================

9 First placement
=================

Both levels were placed from their current syntheses. The figures below are
estimates: the clocks are ideal, wires are estimated from placement, the
SRAMs have a typical view only, and the top times each partition by the
abstract of its placed database, whose clock-tree arcs are left out until
the partition has a tree. Nothing has been routed.

=========================  ==================  ==================
Figure                     ``stp_engine``      ``stp_top``
=========================  ==================  ==================
cells after synthesis      24,747              78,916
scan flops and chains      3,202 in 4          13,960 in 16
cells after placement      24,263              78,977
SLVT share                 19.8%               21.0%
placed utilization         54.1%               69.2%
worst setup slack (SS)     +11.7 ps            +3.0 ps
total negative slack       0                   0
=========================  ==================  ==================

The partition's worst path runs from ``u_evaluator/e1_multiplicand_q`` to
``u_evaluator/u_scaled/partial_q``, inside the evaluator's multiplier. The
top's worst path ends in ``u_mask_datapath/s4_cr_part1``, a partial product
of mask stage 4, after the distance shift and saturation moved into the
cycle of the final add of mask stage 6 (commit 2ba38b6). Before that change
the top missed by 183.1 ps on the weight lookup.

10 Clock tree
=============

10.1 Tree
---------

The ``cts`` stage builds one tree for each clock with
``clock_tree_synthesis``. Sinks are clustered 16 at most within 40 um in
the partition and within 20 um at the top, and the tree is estimated on the clock layers of the level with their own
resistance (M4 and M5 in the partition, M6 and M7 at the top, about
20 ohm/um, where the platform's ``setRC.tcl`` gives 51 ohm/um). The
partition's buffers are LVT and the top's SLVT (BUFx4, BUFx6f, BUFx8 and
BUFx12f, with BUFx12f at the root), since every path between the levels
pays OCV on the top's clock path. The builder's dummy loads are not used,
because with two corners loaded it finds no physical cell for them
(CTS-0118). The tree of each clock gate is built below the gate, and the
gates themselves are sinks of the register tree.

10.2 SRAM and partition clocks
------------------------------

The tree builder puts macros on a tree of their own, which clocks them well
before their flops. The stage therefore takes the clock pins of all
fakeram_256x64 instances off ``clk_core`` before the tree is built. Once it
is built, each SRAM gets a buffer of its own, placed beside its clock pin,
of the same cell as the nearest leaf buffer of the register tree that is
not behind a clock gate. The new buffer is fed from the net one level above
that leaf buffer, since fed from the leaf's own net it clocked the SRAM 55
ps after the flops' mean. The partition's latencies after the tree are
listed below (estimated wires).

=========  ================  ================  ==================
Corner     Flops, mean       Flops, range      SRAM clock pins
=========  ================  ================  ==================
SS         252.2 ps          228.4 to 287.3    284.7 to 287.3 ps
FF         142.2 ps          127.7 to 177.9    175.6 to 177.9 ps
=========  ================  ================  ==================

The partitions' clock pins are taken off as well. At the top, the builder
had put them on its macro tree with the insertion of their views and
delayed the register tree by about 140 ps of delay buffers to match, and
still clocked two partitions 79 and 88 ps early. Once the tree is built,
each partition gets an SLVT BUFx12f beside its clock pin, fed from the
node of the ungated register tree whose arrival, with the measured delay of
that buffer and its wire, puts the pin at the top registers' mean less the
partition's own insertion (the mean of the shortest and longest clock path
of its SS view, 194.9 ps). The node is chosen again, with the stage delay
measured at the last choice, until the pin lies within 10 ps of that time.

``clk_reg`` then gets a chain of SLVT BUFx4 at the root of its tree, sized
from the measured delay of one, until its registers' mean lies within half
a buffer of ``clk_core``'s. Both clocks shift in phase in scan shift mode,
and without the chain every ``clk_reg`` flop that feeds a ``clk_core`` flop
failed hold there by up to 345 ps.

Last, each clock gate whose pixel or AXI port registers arrive more than 15
ps before the mean of all registers at SS (SRAMs and partitions left out, as
in sign-off) gets SLVT BUFx4 buffers ahead of its clock pin, sized from the
measured delay of one, until its registers' mean lies within half a buffer
of the mean. In run 15 the AXI read data registers, all behind one gate,
arrived 51 ps early and failed sign-off's port skew. The ECO repeats the
step on the extracted parasitics.

10.3 Repair at both corners
---------------------------

From the ``cts`` stage on, every stage loads the SS and the FF corner
(``define_corners SS FF``) with all Liberty files of each, fakeram_256x64
included and, at the top, the partition's routed views. After the tree the
stage sets ``clock_tree_built`` and reads the SDC again, so that clocks are
propagated and the port budgets count from the mean clock arrival. Setup is
then repaired with a margin of 5 ps and hold with a margin of 10 ps, and the
cells are legalized. The hold margin leaves room for the partition's hold
being read a few ps worse at the top than alone. The partition's views
hold late clock-to-output arcs, which the top's early derate leaves about
10% later than the partition's early delay, so the repair stages (tree,
global route, ECO) time the partitions' arcs early at 0.95/1.05 of the
view. Sign-off, the stage reports and the hand-off views keep the
constraints' derates. The inputs of
fakeram_256x64 need about 50 ps of hold, and their hold buffers are placed
in the pin channel of each SRAM pair.

11 Routing
==========

11.1 Global route
-----------------

Signals are routed on M2 to the level's top layer (M5 in the partition, M7
at the top) and the clock on the level's clock layers (M4 and M5 in the
partition, M6 and M7 at the top), and M1 serves only for pin access. The
global router keeps a clock net on the clock layers only if no register or
clock gate hangs on it, and routes every other clock net as a signal net.
At the top its stock layer assignment laid those nets on M2 and M3, which
put the latest clock pin 46 ps after the tree's estimate and gave -343 ps
of setup. The top's global route is therefore resistance-aware
(``-resistance_aware -critical_nets_percentage 10``), which moves the clock
nets and the worst tenth of the signal nets to the upper layers, where the
top has room (runs/10). In the
partition the global router keeps 5% of every layer back, where placement
keeps 25%. Every layer of the partition is less than a third full, but no
layer up to M4 crosses an SRAM, and the write data of both SRAM pairs and
the read multiplexer between them run from one pair's pin channel to the
other's. With 25% reserved, 1,008 cells over the SRAMs overflowed, and with
10%, 74. The top keeps back 45% of M2, 30% of M3 and 15% of M4 to M7. Its
first detailed route, after a global route at 5%, failed on M2 and M3
shorts and end-of-line spacing in the band, where the global route had
shown no overflow, so its global route now lifts the band's long wires to
the upper layers.
The router is run without ``-allow_congestion``, so any overflow stops the
stage, also after the incremental route that follows repair.

Parasitics are then estimated from the global route, setup and hold are
repaired again at both corners, and the nets that repair touched are routed
again incrementally.

11.2 Detailed route
-------------------

The detailed router runs with the thread count of the make command
(``THREADS``). The stage fails when the router leaves any violation, or any
net unrouted. ``check_antennas`` is run and its count is written to the
log, although ASAP7's technology LEF has no antenna rules.

The router writes its database after every pass that leaves violations
(``route_checkpoints/RUN/drt_iterN.odb``). ``ROUTE_RESUME=last`` continues
from the newest of them in a new run, which keeps every wire. In such a
run the router's first three passes only route nets without wires, so
repair starts at its fourth pass.

11.3 Routed ECO
---------------

The top's final stage starts from three routed ECOs. The ``eco_grt`` stage reads
the routed database and the SPEF of its extraction, makes the edits of
``flow/stp_top/eco_edits.tcl`` (clock drivers copied or moved to sinks
over 55 ps of slew at SS, then design, setup and hold repair), legalizes
only the new, moved and resized cells, removes the wires of every net on
them and on their row neighbours within four sites, and routes those nets
globally. The ``eco`` stage routes them in detail in a session of its
own, so that the router builds its pin access once, on the final
placement; in the ECO's own session it stopped on pins of unchanged flops
without access (DRT-1231, runs/13). It writes its database after every
pass. A DRT-1231 stop lists the pin and ends the session, and the
Makefile starts a new one (six at most) from the last saved pass, with
the listed pins' cells moved by up to two sites into free row space, or
mirrored where the row has none, and their nets' wires removed. A
continued session is stepped through the router's own schedule: one
pass that routes the nets without wires, then its repair passes from the
fourth row on. The router's second and third passes, which would only
route nets without wires again, are left out; both stops of the trial on
the partition came at the start of the third (runs/14). The stage then
extracts and reports timing.

The ECO's repair times its own new nets without wires, since they have
no parasitics until its extraction. A clock buffer that the slew step
copies can therefore move a clock gate's branch after hold was repaired
against it: in run 17 a copy put 15 ps on one branch once routed, and 12
scan paths into it missed hold at FF by up to 12.8 ps. The final stage
therefore starts from a second ECO, ``eco_hold``, which runs the same two
scripts with ``ECO_FROM=eco`` and ``ECO_NAME=eco_hold`` and no edit file,
so that it reads the first ECO's database and SPEF, repairs hold alone
with the same 10 ps margin and routes only the nets that it touches.

The SDC counts every pixel and AXI port budget from the registers' mean
clock arrival (section 6.2), which is measured when the SDC is read.
``eco.tcl`` and ``eco_route.tcl`` read the SDC before the
SPEF, so the two ECOs above and their closing reports count port budgets
from the tree without its extracted wires, whose mean at SS is about
14 ps earlier (runs/20, section 1). The final stage starts from a third
ECO, ``eco_close``, which
runs the same two scripts with ``ECO_FROM=eco_hold``,
``ECO_NAME=eco_close`` and the edits of
``flow/stp_top/eco_close_edits.tcl``. That file is sourced after the SPEF
is read, and reads the constraints again, so that its repairs count port
budgets from the extracted tree. Its edits:

- a data net of 16 sinks or more, driven by a buffer or inverter, with
  pins over the slew target (90% of 320 ps) on its routed wire, is split:
  the pins over the target go to a copy of the driver, with the same
  inputs, at their centre, and both nets are routed again. A resize
  would be judged on the routed wire, which the ECO's route then
  replaces, and on a net of many sinks the new wire can end over the
  limit;
- the first ECO's slew repair (driver resizing and buffers at partition
  inputs), then setup repair with the 5 ps margin and hold repair with
  the 10 ps margin;
- hold of the crossings between the clocks with both clock pins in
  phase. The SDC drives each clock pin from BUFx2_ASAP7_75t_L, whose
  delay grows with the pin's load, so in its model ``clk_core`` reaches
  its pin 16.1 ps (FF) to 33.8 ps (SS) after ``clk_reg``. The chip
  delivers both clocks in phase at the pins in shift mode (Integration
  Notes, section 6.3), where the paths from ``clk_core`` flops into
  ``clk_reg`` flops are timed, so these paths get a minimum delay of the
  greatest difference over SS and FF in this session only, and hold is
  repaired again with the 10 ps margin. The hand-off's models, which
  leave the clock pins undriven, time the result with the pins in phase.

Its route runs as the other two. Its closing report reads the SDC before
the extraction, as theirs do; the final stage reads it after the SPEF,
as sign-off does.

12 Final stage and GDS
======================

The ``final`` stage places fill and decap cells of all three flavours,
connects every supply pin (``global_connect``), and writes ``final.odb``,
``final.def`` and the netlist ``final.v`` before extraction, since
``extract_parasitics`` drops the router's patches. It then extracts with the
kit's ``rcx_patterns.rules``, writes ``final.spef``, reads it for both
corners, and reports timing.

The GDS ``final.gds`` is merged by KLayout with ORFS's ``def2stream.py``
from ``final.def`` and the kit's cell GDS files. The technology file
``final.lyt`` is generated from the platform's ``asap7.lyt`` next to the DEF,
because its LEF paths count from the DEF's folder, and a DEF streamed from
elsewhere loses its vias with only a warning. The kit ships no GDS for
fakeram_256x64, so that cell alone is allowed to stay empty in the stream.
At the top, the partition's ``final.gds`` is merged as well.

13 Routed partition views
=========================

The ``views`` stage writes the LEF of the routed partition and one Liberty
file a corner (SS, TT and FF) to ``build/flow/stp_engine/views/``. Each corner
is written in an OpenROAD session of its own, with only that corner's
Liberty files loaded, because with several loaded every view takes the slow
corner's clock-to-output and hides hold misses at the top. Each session
reads ``final.spef`` and the partition's SDC with propagated clocks. The
SDC's ``set_driving_cell`` is applied to every input except the clock
source, since ``write_timing_model`` counts the clock port's driving cell
into every arc, while the top drives ``clk_core`` from its own tree. The
clock-tree arcs of the model are kept.

The views of the placed partition in ``build/flow/stp_engine/abstract/``
serve the top's synthesis and placement and are left as they are. From the
``cts`` stage on, the top reads the partition's Liberty from the routed
views instead. Its tree builder takes the partition's clock latency from
their clock-tree arcs and balances it against the top's own registers, so
that paths into and out of the partition are timed with the partition's
real insertion delay. The top's back end is run as follows:

.. code-block:: text

   make -C flow THREADS=4 stp_engine_views
   make -C flow THREADS=4 stp_top_cts
   make -C flow THREADS=4 stp_top_grt
   make -C flow THREADS=4 stp_top_route
   make -C flow THREADS=4 stp_top_final
