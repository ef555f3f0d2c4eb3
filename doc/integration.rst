.. ----------------------------------------------------------------------
.. integration.rst    Notes for integrating the block into the chip
.. ----------------------------------------------------------------------

===========================================================
luneville-stp Skin-Tone Protection Block: Integration Notes
===========================================================

1 Design
========

luneville-stp is one hard block, ``stp_top``, built on the ASAP7 kit. It
contains four instances of one hardened partition, ``stp_engine``, and 16
fakeram_256x64 macros of its own, 32 macros in all. It connects to the color
pipeline through the pixel port, to the NoC through an AXI4 read port and to
the application processor through the register port. The ports and their
behaviour are given in the Interface specification, and the design in the
Specification.

2 Deliverables
==============

The views of the hand-off are listed below with their state at this stage.
Every view is built from the repository and the installed tools, and none is
kept in the repository.

================================  =====================================  =================================
View                              Source                                 State
================================  =====================================  =================================
kit set-up script                 scripts/kit_setup.sh                   delivered
SDC, functional mode              constraints/stp_top_func.sdc and       delivered
                                  constraints/stp_top.sdc
SDC, shift mode                   constraints/stp_top_shift.sdc and      delivered
                                  constraints/stp_top.sdc
partition LEF and Liberty         flow/views.tcl                         from the routed partition, one
(SS, TT, FF)                                                             session a corner
partition database, netlist,      flow/ (stages cts to final)            routed clean, signed off
SPEF and GDS
top database, netlist, SPEF and   flow/ (stages cts to final)            detailed route stopped after
GDS                                                                      one pass, not signed off
top LEF and Liberty per corner                                           not built
================================  =====================================  =================================

The kit set-up script copies the ORFS ASAP7 platform and removes every view
and list entry of the withdrawn fakeram_256x128, so any leftover instance
fails to link. The chip's own runs must use the platform that it builds, or
apply the same removal.

The top-level constraints take the procedure ``at_mean_arrival`` from
/opt/signoff/sdc.tcl, which places the port budgets against the mean clock
arrival at the port registers. A chip timing run needs that file or an
equivalent definition. The functional SDC sets ``scan_en`` to 0 unless the
variable ``scan_free`` is set, which only the block's own flow does.

3 Clocks
========

The block has two clock inputs, listed below with their sources. Neither is
divided or generated inside the block, and each must reach the block as the
same clock, or its phase, as the logic on the other side of its ports. Their
periods and uncertainties are given in the Specification, section 2.1.

=============  =======================================================  =====================
Clock          Source                                                   Shift mode
=============  =======================================================  =====================
``clk_core``   the pixel clock of the color pipeline, which also        tester
               clocks the NoC side of the AXI port
``clk_reg``    the clock of the register bus, asynchronous to           tester, in phase with
               ``clk_core``                                             ``clk_core``
=============  =======================================================  =====================

The only paths between the two clocks are those of the register port
crossing, which the SDC bounds by one ``clk_core`` period with no hold check.
No clock groups are set, so a chip run must not add any that would remove
that bound.

4 Resets
========

``rst_core_n`` resets the ``clk_core`` domain and ``rst_reg_n`` the
``clk_reg`` domain. Both are active low, may be asserted and released
asynchronously, and are synchronized inside the block for assertion and
release alike. The rules for the chip are listed below.

- Each clock must run while its reset is asserted, since every register uses
  synchronous reset. The timing at the pins and the power-on length are given
  in the Interface specification, section 3.1.
- The NoC side of the AXI port must be reset with ``rst_core_n``. The block
  forgets its outstanding bursts in reset, and a beat that arrives later
  would be taken as data of a later tile.
- Each reset may be asserted alone, at any time. The effect on traffic in the
  other domain is given in the Interface specification, section 3.2.
- The reset synchronizers are on the scan chains, so both resets must be
  applied after any scan operation before the block is used again.

5 Pins
======

The pins of the top are placed by side as listed below. The west pins are on
M4 and all others on M5. The exact positions are given in the Implementation
Flow datasheet, section 4.3.

===========  ===============================================================  ========================
Side         Ports                                                            Facing
===========  ===============================================================  ========================
west         ``pix_in_*``, ``pix_out_*``                                      color pipeline
north        ``reg_*``, ``clk_reg``, ``rst_reg_n``, over the middle channel   register bus
             between the partitions
south        ``axi_*``, centred                                               NoC
south        ``clk_core``, ``rst_core_n``, ``scan_en``, west of the AXI       clock, reset and test
             group; ``scan_in[k]`` and ``scan_out[k]`` under strip k of the
             core
===========  ===============================================================  ========================

6 Port Timing Budgets
=====================

The budgets of the top's ports are listed below. Each is the maximum input or
output delay outside the block, counted from the mean clock arrival at the
port registers. Every minimum delay is 0, every input is driven by
BUFx2_ASAP7_75t_L and every output drives 5 fF.

========================================  ========  ==========  ===========
Ports                                     Clock     Input max   Output max
========================================  ========  ==========  ===========
``pix_in_*``, ``pix_out_*``               clk_core  620 ps      620 ps
``axi_*``                                 clk_core  430 ps      430 ps
``reg_*``                                 clk_reg   2.5 ns      2.5 ns
``scan_in``, ``scan_out``                 clk_core  50%         50%
``scan_en``                               clk_core  0
========================================  ========  ==========  ===========

The scan budgets are shares of the ``clk_core`` period of the mode.
``scan_en`` has the whole cycle inside the block, since it settles long
before the edge that it prepares and its tree reaches every flop.

The color pipeline drives and samples the pixel port through unregistered
matrix and blend logic, so 620 ps of the ``clk_core`` period lie outside the
block at each end. That leaves about 330 ps inside, in which a pixel input
reaches its pin register and a pixel output leaves its flop, so no logic
stands between those flops and the pins. The AXI inputs other than
``axi_arready`` are registered at the pin, and ``axi_arready`` takes part in
the same-cycle decision to load the next burst. The register inputs reach
the flops of the crossing through a few gates, and ``reg_ack`` and
``reg_rdata`` leave from flops.

7 Power
=======

The power grid and the IR limits are listed below. The IR runs of both
levels count 3 mW for every SRAM macro.

=============================  =====================================================================
Item                           Value
=============================  =====================================================================
supply pins of the top         M9 straps
top grid                       M5 straps under M8 straps (pairs 18.16 um apart, the first 3.52 um
                               above each partition's south edge), and M9; M6 and M7 carry no
                               supply
partition grid                 M1 and M2 rails, M5 straps, which are its supply pins
IR drop limit, top             2.0% of the supply
IR drop limit, partition       1.0% of the supply
=============================  =====================================================================

The drops of the two levels add, so the limits share the 3% allowed for each
rail. The partition's IR run is fed only at the top's M5 to M6 vias on its
M5 pins, under the top's M8 straps, and only at the points that all four
copies share (142 for VDD and 163 for VSS), so the drop along its M5 straps
falls inside its own share. A partition draws most of its current at its
south edge, where its port registers and buffers are, so the M8 pattern is
set so that its first crossing lies 3.52 um above that edge.

The top's IR run assumes the bump array listed below. The chip must feed
the top's M9 straps at least this densely for the 2.0% to hold.

=============================  =====================================================================
Bump array item                Value
=============================  =====================================================================
pad size                       16 x 16 um
pads of one rail               50 um apart along every M9 strap of that rail
offset between the rails       25 um along the straps
feed points a pad              five, 4 um apart, on the strap under the pad
=============================  =====================================================================

Both sets of feed points are generated from the top's grid (``make
sources``) into the sign-off configuration. The top's IR run loads each partition at its M5 supply pins with
the partition's total power from its own sign-off run, its four macros
included.

No power or IR figure has been measured at this stage. The workload run of
the testbench gives the activity from which they will be taken.

8 Scan and Test Mode
====================

Every flop is a scan flop, and the block has 16 chains from ``scan_in[k]`` to
``scan_out[k]``. Chain k passes through chain k mod 4 of the partition
``u_engine`` k/4, and the chains are stitched by location after placement.
Every scan flop has only an inverting output, so a chain inverts its data
once at every flop.

There is no test-mode pin. In the shift mode ``scan_en`` is 1 and both clocks
come from the tester at 10 ns, in phase, so a chain may pass from one clock
domain to the other. Capture uses the functional mode with ``scan_en`` at 0.
The clock gates take ``scan_en`` as test enable, so every gated register
shifts. The SRAM macros are not on the chains and have no built-in self-test.

9 Not Yet Delivered
===================

The partition is routed clean to GDS and signed off (SIGNOFF PASS), and
its routed LEF and Liberty views (SS, TT and FF, one session each) are
written (runs/08). The top is taken to GDS through a detailed route stopped
after its first pass, with its tree and repairs timed against earlier
partition views. Its sign-off run leaves router violations, LVS shorts,
timing and clock-alignment misses, an IR drop of 6.8% (VDD) and 11.1%
(VSS) against 2.0%, synchronizer stages on scan chains and unbuffered ports
open (signoff/pending). The top's LEF and Liberty views are not built. The
SRAMs have a typical view only, so every timing figure that rests on them
is an estimate.
