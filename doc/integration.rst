.. ----------------------------------------------------------------------
.. integration.rst    Notes for integrating the block into the chip
.. ----------------------------------------------------------------------

===========================================================
luneville-stp Skin-Tone Protection Block: Integration Notes
===========================================================

1 Design
========

luneville-stp is delivered as one hard block, ``stp_top``, built on the ASAP7
kit for 1.05 GHz. It contains four instances of one hardened partition,
``stp_engine``, and 16 fakeram_256x64 macros of its own, 32 macros in all.
It connects to the color pipeline through the pixel port, to the NoC through
an AXI4 read port and to the application processor through the register
port. The ports and their behaviour are given in the Interface
specification, and the design in the Specification.

Figures that can only come from the top's final routed database are taken
from the ``make handoff`` listing and the top's sign-off report of the run
named with them.

2 Deliverables
==============

2.1 Views
---------

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``
from that level's final stage (``build/flow/LEVEL/final.odb`` with its GDS
and SPEF), without running any stage of the flow again. The views of one
level are listed below, with ``LEVEL`` standing for ``stp_top`` or
``stp_engine`` and ``CORNER`` for SS, TT or FF.

============================  ===========================================================================
File                          Content
============================  ===========================================================================
``LEVEL.gds``                 layout, a copy of the final stage's GDS
``LEVEL.lef``                 abstract with the outline, the pins, and every occupied layer blocked
``LEVEL_CORNER.lib``          timing model of the functional mode, with extracted parasitics and
                              propagated clocks
``LEVEL_shift_CORNER.lib``    timing model of the scan shift mode, as above
``LEVEL.v``                   netlist without physical-only cells or supply pins, for simulation
                              and timing
``LEVEL_pg.v``                netlist with every cell, fill, decap, taps and end caps included, and
                              with supply pins, for LVS
``LEVEL_CORNER.spef``         parasitics
``LEVEL_func.sdc``            constraints of the functional mode
``LEVEL_shift.sdc``           constraints of the scan shift mode
``LEVEL_timing.txt``          worst slack and insertion delay of each session, by mode and corner
``listing.txt``               size, SHA-256 and content of every file above, the SHA-256 of the source
                              database, and the sign-off verdict on that database
============================  ===========================================================================

The chip needs the ``stp_top`` views. The ``stp_engine`` views are the ones
with which the top is built and signed off, and serve a flat analysis of the
block.

The points below apply to the views.

- Each timing model is written in an OpenROAD session of its own with only
  that corner's Liberty files loaded, because with several corners loaded
  every model takes the slow corner's clock-to-output. The constraints are
  read with ``set_driving_cell`` on every input except the clock sources,
  because ``write_timing_model`` would otherwise count the driving cell of
  the clock port into every arc. The clock-tree arcs of each model give the
  earliest and latest clock arrival inside the block (section 6.2).
- Every data input of the partition's models carries ``max_transition`` of
  80 ps, which ``flow/views.tcl`` adds to the model that
  ``write_timing_model`` writes. The model's checks are scalars taken with a
  BUFx2 driving the pin, and the limit keeps them within about 10 ps of a
  flat analysis (Specification, section 5.1). A chip flow that
  instantiates the partition directly must hold its inputs to it.
- The functional models are written from the functional constraints as the
  flow's own sessions read them, with ``scan_en`` left free, so that the
  partition's models are the views with which the top is built and signed
  off. At the top these constraints drop the setup check from ``scan_in``,
  so the scan inputs' setup arcs are found in the shift models only.
- The shift models are written from the shift constraints. These hold
  ``scan_en`` at 1 and the clock gates' SE pins at 0, because OpenSTA
  passes no clock edge through a gate whose SE is held at 1, which would
  leave every register behind a gate without a clock. The gate is open
  either way, so the clock paths are the same. STA reports each held SE
  pin as differing from the value that ``scan_en`` propagates (Warning
  1521).
- The kit has one set of extraction rules, so one extraction serves every
  corner and the three SPEF files are copies of it. ``make handoff`` stops
  if the rules ever hold more than one corner.
- Each SDC file is the mode's own constraints followed by the level's common
  constraints. Both modes source /opt/signoff/sdc.tcl, whose procedure
  ``at_mean_arrival`` sets the port budgets against the mean clock arrival at
  the port registers. A chip timing run needs that file or an equivalent
  definition. The functional SDC sets ``scan_en`` to 0 unless the Tcl
  variable ``scan_free`` is set, which only the block's own flow does.
- The kit ships no GDS of fakeram_256x64, so that cell is empty in the GDS of
  both levels. The chip must merge the macro's layout from the SRAM release.

``make handoff`` fails when any input is missing, when the GDS or the SPEF
is older than the final database, and at the top when the partition's views
are older than the partition's final database or newer than the top's.

2.2 State
---------

The state of each level's views at this stage is listed below.

==============  ==========================================================  =================================
Level           Source                                                      State
==============  ==========================================================  =================================
``stp_engine``  final database of ``make signoff`` from an empty build      built; SIGNOFF PASS
                folder at commit dbf9e85 (runs/19), that of release 1.0
                to the cell
``stp_top``     final database of run 20: run 19's build through the hold   built; SIGNOFF PASS
                ECO, then the closing ECO and final stage at commit
                e42b1d5 (runs/20)
==============  ==========================================================  =================================

These views are those of release 1.1.

The kit set-up script, scripts/kit_setup.sh, is delivered with the views
(section 3).

3 Kit Set-Up
============

The SRAM release against which the block is closed withdraws
fakeram_256x128, and every memory of the block is a fakeram_256x64.
scripts/kit_setup.sh copies the ORFS ASAP7 platform to ``build/kit/asap7``
and removes every view of fakeram_256x128 from the copy (its LEF, Liberty
and Verilog files) together with every entry that names it in a list or
configuration file. It fails if the name is still found anywhere in the
copy, compressed files included. Every stage of the block's flow and every
sign-off run use that copy, so a leftover instance of the withdrawn macro
fails to link instead of being built. The chip's own runs must use the
platform that the script builds, or apply the same removal.

scripts/test_kit_setup.sh builds the platform and links one probe instance
of each macro. The probes and their required outcomes are listed below.

==================================  =================  ===============
Probe                               Yosys hierarchy    OpenROAD link
==================================  =================  ===============
one fakeram_256x128 instance        fails              fails
one fakeram_256x64 instance         links              links
==================================  =================  ===============

The fakeram_256x64 probe is the control, so that a failure of the other
probe comes from the removed views and not from the set-up. The test runs
in CI, in ``make checks``, which ``make ci`` runs.

4 Outline and Pins
==================

4.1 Outline
-----------

The outline of ``stp_top`` is listed below. The core sides are multiples of
0.432 um (placement sites and M5 tracks) and of two rows (0.54 um), taken
inside the 447.9 x 300.1 um outline set at the RTL freeze, and the die adds a
2.16 um margin on every side for the pins.

=========================  ===================================================
Item                       Value
=========================  ===================================================
die                        447.552 x 299.700 um
core                       443.232 x 295.380 um, from (2.16, 2.16) um
routing layers             M1 to M7
supply layers              M8, and M9 for the supply pins
=========================  ===================================================

The block's LEF blocks every layer that the block uses over the whole
outline, M1 to M9, so the chip routes no signal over the block. The macros
inside the block are placed as listed below.

===============================  ============================================================
Macros                           Place
===============================  ============================================================
``u_engine0`` to ``u_engine3``   a row along the north edge of the core, 89.856 x 133.920 um
                                 each, 10.8 um apart, centred (x = 28.08 to 419.904 um,
                                 y = 163.584 to 297.504 um), orientation R0
16 fakeram_256x64 banks          one row 32.4 um below the partitions (y = 89.184 to
                                 131.184 um), eight mirrored pairs, two pairs under each
                                 partition
===============================  ============================================================

4.2 Pins
--------

Every signal pin lies on a track at the die edge. The pins are placed by
side as listed below, with their positions along the edge.

=================================================  =====  =====  ===========================================
Ports                                              Side   Layer  Position (um)
=================================================  =====  =====  ===========================================
``pix_in_*``, ``pix_out_*`` (62)                   west   M4     y = 39.804 to 51.516, 0.192 apart, centred
                                                                 midway between the core's south edge and
                                                                 the bank row
``clk_reg``, ``rst_reg_n``, ``reg_*`` (81)         north  M5     x = 220.140 to 227.820, 0.096 apart, over
                                                                 the channel between ``u_engine1`` and
                                                                 ``u_engine2``
``axi_*`` (191)                                    south  M5     x = 205.548 to 242.028, 0.192 apart,
                                                                 centred on the die
``clk_core``, ``rst_core_n``, ``scan_en``          south  M5     x = 203.340, 203.532 and 203.724
``scan_in[k]``, ``scan_out[k]`` (32)               south  M5     under the k-th of sixteen strips of the
                                                                 core, 0.48 apart (table below)
supply ``VDD``, ``VSS``                            top    M9     straps of section 5
=================================================  =====  =====  ===========================================

M4 pins are 0.120 x 0.024 um and M5 pins 0.024 x 0.120 um. Within a group
the buses run from bit 0 upwards, in the order of the Interface
specification, section 2. The scan pins of chains 7 and 8, whose strips lie
over the AXI and control group, are moved just beside it. The scan pin
positions are listed below.

=====  ====================  ====================  =====  ====================  ====================
Chain  ``scan_in`` x (um)    ``scan_out`` x (um)   Chain  ``scan_in`` x (um)    ``scan_out`` x (um)
=====  ====================  ====================  =====  ====================  ====================
0      15.756                16.236                8      244.860               245.340
1      43.452                43.932                9      265.068               265.548
2      71.196                71.676                10     292.812               293.292
3      98.892                99.372                11     320.508               320.988
4      126.588               127.068               12     348.204               348.684
5      154.284               154.764               13     375.900               376.380
6      181.980               182.460               14     403.596               404.076
7      199.980               200.460               15     431.292               431.772
=====  ====================  ====================  =====  ====================  ====================

These positions come from the pin stage of the top on this outline. The
LEF that ``make handoff`` wrote from the final database of runs/20 gives
every signal pin of this section on the layer and at the position listed:
the scan pins compared one by one with the table above, the other groups
by their count, layer and first and last positions. The LEF is the
reference.

5 Power
=======

5.1 Supply pins and grid
------------------------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are M9
straps that run the full height of the core. The grid under them is listed
below, as the top's grid script builds it (read from the final database
of runs/18; the script has not changed since).

=============================  =====================================================================
Item                           Value
=============================  =====================================================================
supply pins                    M9 straps 2.0 um wide, the full height of the core; each rail's
                               straps form bundles of three, 6 um apart, one bundle under each
                               column of pads; a VSS bundle at x = 10.8 to 22.8 um and a VDD
                               bundle at x = 30.24 to 42.24 um (strap centres), repeated every
                               38.88 um (12 VSS and 11 VDD bundles; the east VSS bundle has two
                               straps, at x = 438.48 and 444.48 um)
top grid                       M1 and M2 rails, M5 straps 0.12 um wide in pairs 10.8 um apart,
                               M8 straps 2.0 um wide in VDD and VSS pairs 1.04 um apart, the pairs
                               15.48 um apart, placed so that a pair crosses each partition
                               3.52 um above its south edge and one pair stands astride its
                               middle, and the M9 straps
top grid, M6 and M7            no supply, so that the top routes its signals over the partitions
                               there
partition grid                 M1 and M2 rails, M5 straps, which are the partition's supply pins
IR drop limit, top             2.0% of the supply, 14 mV at the 0.7 V of the IR run
IR drop limit, partition       1.0% of the supply
SRAM power in the IR runs      3 mW for every macro
=============================  =====================================================================

The drops of the two levels add, so their limits share the 3% allowed for
each rail. The partition's IR run is fed only at the top's M5-to-M8 vias on
its M5 pins, where the top's M8 straps cross it, and only at the points that
all four copies share, so the drop along its M5 straps falls inside its own
share. The top's IR run loads each partition at its M5 supply pins with the
partition's total power from its own sign-off run, its four macros
included.

5.2 Assumed bump array
----------------------

The top's IR run feeds the M9 straps from the bump array listed below. The
chip must feed the top's M9 straps at least this densely for the 2.0% to
hold.

=============================  =====================================================================
Bump array item                Value
=============================  =====================================================================
pad size                       16 x 16 um
pads of one rail               50 um apart along every M9 strap of that rail
offset between the rails       25 um along the straps
feed points of a pad           five, 4 um apart, on every strap under the pad
pad rows                       phased so that the middle of the partition row
                               (y = 230.544 um) lies midway between a VDD row and a VSS
                               row, 12.5 um from each
=============================  =====================================================================

The feed points are generated from the top's grid into the sign-off
configuration by ``make sources``. On the final grid they give the bump map
listed below, with pad centres in the block's coordinates. Where a pad
reaches past the end of a strap, only its feed points on the strap count.
Each pad is centred on its bundle, so the east VSS column, over a bundle of
two straps, lies at 441.48 um.

=====  =================================================  ===========================================
Rail   Pad columns, x (um)                                Pad rows, y (um)
=====  =================================================  ===========================================
VSS    16.80 + 38.88 k, k = 0 to 10, and 441.48           43.044 + 50 j, j = 0 to 5 (43.044 to 293.044)
VDD    36.24 + 38.88 k, k = 0 to 10 (36.24 to 425.04)     18.044 + 50 j, j = 0 to 5 (18.044 to 268.044)
=====  =================================================  ===========================================

That is 72 VSS and 66 VDD pads, with 1,015 and 990 feed points in the
top's IR run.

5.3 Drop
--------

The block's limits are measured from ideal supplies at the feed points of
section 5.2. Any drop that the chip adds ahead of those points (package,
bumps, its own grid) is outside the block's 3% and must be budgeted by the
chip. The top's drop with the final grid is 1.439% (VDD, 10.1 mV) and
1.226% (VSS) on the database of runs/20. The partition's worst drop, fed
at the points described in section 5.1, is 0.531% in its sign-off on the
database of runs/19.

6 Clocks
========

6.1 Clock pins
--------------

The block has two clock inputs, listed below with their sources. Neither is
divided or generated inside the block.

=============  ======  ================  =======================================  =====================
Clock          Pin     Period (func)     Source                                   Shift mode
=============  ======  ================  =======================================  =====================
``clk_core``   south   952 ps            the pixel clock of the color pipeline,   tester, 10 ns
                                         which also clocks the NoC side of the
                                         AXI port
``clk_reg``    north   5 ns              the clock of the register bus,           tester, 10 ns, in
                                         asynchronous to ``clk_core``             phase with ``clk_core``
=============  ======  ================  =======================================  =====================

The only paths between the two clocks are those of the register port
crossing, which the SDC bounds by one ``clk_core`` period with no hold
check. No clock groups are set, so a chip run must not add any that would
remove that bound.

6.2 Insertion delay
-------------------

The insertion delay from each clock pin to the block's registers is listed
below by corner, as the mean over the registers' clock pins with the
earliest and latest in parentheses. It is the mean from which the port
budgets of section 7 count, so the SRAM and partition clock pins are left
out. It counts from the pin itself, without a driver of the pin, as the
timing models do, and is taken from ``LEVEL_timing.txt``.

=============================  ============================  ============================  ============================
Clock                          SS (ps)                       TT (ps)                       FF (ps)
=============================  ============================  ============================  ============================
``clk_core``, ``stp_top``      323.4 (265.6 to 393.6)        252.4 (208.9 to 306.3)        214.8 (177.2 to 265.9)
``clk_reg``, ``stp_top``       364.1 (358.1 to 402.6)        278.1 (273.1 to 297.3)        231.3 (226.7 to 241.6)
``clk_core``, ``stp_engine``   193.4 (173.0 to 213.2)        143.6 (126.6 to 161.2)        115.9 (101.2 to 132.2)
=============================  ============================  ============================  ============================

All figures come from ``make handoff`` on the databases of runs/20. The
partition's count from its own ``clk_core`` pin. The top balances
them against its own registers. Each timing model carries the earliest and
latest arrival at any clock sink, SRAMs included and with the 5% derates
applied, as its clock-tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``), for the partition at SS 165.1 and 224.7 ps.

6.3 Requirements on the chip's clocks
-------------------------------------

The chip's clocks must meet the requirements listed below.

- ``clk_core`` must be the same clock, or its phase, as the logic on the
  other side of the pixel and AXI ports, and ``clk_reg`` the same as the
  register bus. The periods must not be shorter than those of section 6.1.
- The port budgets of section 7 count from the mean clock arrival at the
  block's port registers. The chip's tree must therefore deliver the clock
  to the block's pin earlier than to its own flops by the block's insertion
  delay of section 6.2, so that the block's port registers and the chip's
  flops at the other end of each port are in phase. Any remaining skew
  comes out of the chip's side of the budget.
- The block is timed with a clock uncertainty of 30 ps for setup and 8 ps
  for hold on ``clk_core``, and 150 ps and 8 ps on ``clk_reg``. The clocks'
  jitter at the pins must lie within these figures.
- Every register, clock gate and SRAM of the block uses the rising edge, and
  the constraints give both clocks a 50% duty cycle.
- In shift mode both clocks come from the tester at 10 ns, in phase at the
  block's pins. Shift mode times the paths from ``clk_core`` flops into
  ``clk_reg`` flops and back. The SDC drives each clock pin from
  BUFx2_ASAP7_75t_L, whose delay grows with the pin's load, so sign-off
  takes ``clk_core`` at its pin 16.1 ps (FF) to 33.8 ps (SS) after
  ``clk_reg``. The top's closing ECO repairs the crossings' hold for the
  pins in phase as well, and the timing models, which leave the clock
  pins undriven, time them so (section 2.1).

7 Port Timing
=============

7.1 Budgets
-----------

The budgets of the top's ports as signed off are listed below for each
mode. Each maximum is the input or output delay outside the block, counted
from the mean clock arrival at the port registers, and every minimum delay
is 0. Every input is driven by BUFx2_ASAP7_75t_L and every output drives
5 fF. In shift mode the pixel, AXI and register ports keep their functional
delays, now against the 10 ns clocks.

=============================  ========  ===============================  ===============================
Ports                          Clock     Functional mode (952 ps, 5 ns)   Shift mode (10 ns)
=============================  ========  ===============================  ===============================
``pix_in_*``, ``pix_out_*``    clk_core  620 ps in, 620 ps out            620 ps in, 620 ps out
``axi_*``                      clk_core  430 ps in, 430 ps out            430 ps in, 430 ps out
``reg_*``                      clk_reg   2.5 ns in, 2.5 ns out            2.5 ns in, 2.5 ns out
``scan_in``                    clk_core  not timed (``scan_en`` is 0)     5 ns (50%)
``scan_out``                   clk_core  476 ps (50%)                     5 ns (50%)
``scan_en``                    clk_core  held at 0                        held at 1
``rst_core_n``                 clk_core  at most 952 ps to its            at most 10 ns to its
                                         synchronizers and 522 ps to      synchronizers and 9.57 ns to
                                         ``axi_arvalid``, no hold check   ``axi_arvalid``, no hold check
``rst_reg_n``                  clk_reg   at most 5 ns to its              at most 10 ns to its
                                         synchronizer, no hold check      synchronizer, no hold check
=============================  ========  ===============================  ===============================

The reset bounds are set with ``-ignore_clock_latency``. The top's sign-off
slack in each mode and corner, on the database of runs/20, is listed below.

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      +9.6         +14.7
func   TT      +109.3       +11.8
func   FF      +160.6       +8.1
shift  SS      +4531.7      +14.7
shift  TT      +4600.9      +11.8
shift  FF      +4641.6      +8.1
=====  ======  ===========  ==========

7.2 Inside the block
--------------------

The color pipeline drives and samples the pixel port through unregistered
matrix and blend logic, so 620 ps of the ``clk_core`` period lie outside the
block at each end. That leaves about 330 ps inside, in which a pixel input
reaches its pin register and a pixel output leaves its flop, so no logic
stands between those flops and the pins. The AXI inputs other than
``axi_arready`` are registered at the pin, and ``axi_arready`` takes part in
the same-cycle decision to load the next burst. The register inputs reach
the flops of the crossing through a few gates, and ``reg_ack`` and
``reg_rdata`` leave from flops.

8 Resets
========

``rst_core_n`` resets the ``clk_core`` domain and ``rst_reg_n`` the
``clk_reg`` domain. Both are active low, may be asserted and released
asynchronously, and are synchronized inside the block by two flops of their
own domain for assertion and release alike. The one exception is
``axi_arvalid``, which ``rst_core_n`` clears at once through a synchronizer
of its own that retimes only the release (Interface specification, section
5.2). The rules for the chip are listed below.

- Each clock must run while its reset is asserted, since every register uses
  synchronous reset. At power-on both pins must be held low together, with
  both clocks running, for at least 20 ns. The timing at the pins is given
  in the Interface specification, section 3.1.
- The NoC side of the AXI port must be reset with ``rst_core_n``. The block
  forgets its outstanding bursts in reset, and a beat that arrives later
  would be taken as data of a later tile. The NoC's reset must assert when
  ``rst_core_n`` falls and be released at the latest at the second
  ``clk_core`` edge that samples ``rst_core_n`` high.
- A pulse on ``rst_core_n`` must be sampled low by at least one ``clk_core``
  edge. A shorter one clears ``axi_arvalid`` without resetting the domain.
- Each reset may be asserted alone, at any time, and the other domain goes
  on running. The domains' reset synchronizers are on the scan chains, so
  both resets must be applied after any scan operation before the block is
  used again.

What a reset of one domain alone does is summarized below. The full table,
with the cases of an access in flight, is in the Interface specification,
section 3.2.

=====================  =====================================================================================
Reset                  Outcome
=====================  =====================================================================================
``rst_core_n`` alone   every register of the map returns to its reset value and the classifier is marked
                       not loaded. Pixels inside the block are lost and ``pix_out_valid`` is low, and the
                       skin model's accumulation restarts at the next ``pix_in_sof``. ``axi_arvalid``
                       falls with the pin, ``axi_rready`` is low, a running pass ends without a commit,
                       and a register request waits and is performed after the release.
``rst_reg_n`` alone    ``reg_ack`` falls and no access starts. An access that the core has already seen
                       is performed and its acknowledge discarded, and one not yet seen is dropped.
                       After the release the port completes a
                       flush handshake with the core first, and ``reg_rdata`` reads 0 until the next access.
                       Register values, passes, pixels and AXI traffic go on.
=====================  =====================================================================================

9 Scan and Test Mode
====================

Every flop is a scan flop except the three flops with an asynchronous clear
at the AXI read port (the two of ``u_axi_reset`` and the one that drives
``axi_arvalid``), because the kit has no scan flop with an asynchronous
clear. ``rst_core_n`` must be held high while the chains shift and capture.
The block has 16 chains from ``scan_in[k]`` to ``scan_out[k]``. Chain k passes through chain k mod 4 of the partition
``u_engine``\ *k/4*, and the chains are stitched by location after placement.
Every scan flop has only an inverting output, so a chain inverts its data
once at every flop. The chain lengths on the top's placement on this
outline are listed below.

==================================  =====================================================================
Item                                Value
==================================  =====================================================================
top flops on each chain             870 or 871, 13,921 in all
partition chains                    801, 800, 801 and 800 flops (chains 0 to 3 of each partition)
whole chain k                       1,670 to 1,672 flops
shift clock                         both clocks from the tester at 10 ns, in phase, ``scan_en`` at 1
shift cycles to load all chains     1,672, or 16.72 us
==================================  =====================================================================

The lengths are those of the final netlist of runs/20, which the scan
shift check flushed through every chain. There is no test-mode pin. Capture uses the functional
mode with ``scan_en`` at 0. The clock gates take ``scan_en`` as test enable,
so every gated register shifts, and a chain may pass from one clock domain
to the other, since both clocks shift in phase. The SRAM macros are not on
the chains and have no built-in self-test.

10 Register Port
================

The register port is a four-phase handshake on ``clk_reg`` with 12-bit byte
addresses and 32-bit data. Bits 1:0 of ``reg_addr`` are ignored. The
handshake is given in the Interface specification, section 6.1, and the
register map in section 6.2 of the same document, with the fields of every
register in the Registers datasheet, section 6. With the rated clocks
``reg_ack`` rises 3 or 4 ``clk_reg`` cycles after an access starts.

11 Estimates and Open Items
===========================

The figures of the block rest on the estimates listed below.

- fakeram_256x64 has a typical view only. Every corner's timing uses it,
  derated by 10% instead of 5%, so every timing figure that rests on the
  SRAMs, and the SRAM arcs inside the block's timing models, are estimates.
- The IR runs count 3 mW for every SRAM macro.
- The parasitics of every corner come from the kit's one set of extraction
  rules.

The items listed below are open at this stage.

- The top's first ECO times the clock buffers that its slew step copies
  without wires, so it adds hold buffers that the routed wires do not
  need, and the hold ECO repairs the hold that the copies change. The
  first two ECOs count port budgets from the clock tree without its
  extracted wires, and the closing ECO repairs against the extracted
  tree. The figures of this document come from runs/19 and runs/20.
- The top's grid has three M9 straps in each bundle, 6 um apart, because
  pdngen removes every second strap of the six that the grid script asks
  for. Its IR drop and DRC pass sign-off with three.
- The chip must provide /opt/signoff/sdc.tcl or an equivalent
  ``at_mean_arrival`` for the SDC files, and the layout of fakeram_256x64
  for the GDS.
