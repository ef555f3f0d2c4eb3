==========================================
Run 20: Closing ECO of the Top
==========================================

Run 20 continues run 19's build of the top, which failed sign-off on
setup at SS on one input path and on slew on one net (runs/19, section
5). It adds a third routed ECO, ``eco_close``, which starts from the hold
ECO's database and extraction, and finishes the top from it. The build
folder of run 19 was kept, and its checkout was moved from de728ce to
commit 94af21c, which adds the stage and changes no input of the stages
before it. ``make -C flow THREADS=14 stp_top_final`` then ran only the
new stage and the final stage. The partition, its views and every stage
of the top up to the hold ECO are those of run 19, built from an empty
build folder at dbf9e85.

1 Causes
========

1.1 Port budgets before the extraction
--------------------------------------

The SDC counts every pixel and AXI port budget from the registers' mean
clock arrival, which ``at_mean_arrival`` measures when the SDC is read.
``eco.tcl`` and ``eco_route.tcl`` read the SDC before the SPEF, so the
ECOs' repairs and their closing reports counted port budgets from the
tree without its extracted wires. On the hold ECO's own database and
SPEF, one session read the SDC before and after the SPEF:

.. code-block:: text

   SDC read before the SPEF:  SS setup +9.05 ps, FF hold +9.47 ps (mean at SS 383.6 ps)
   SDC read after the SPEF:   SS setup -5.03 ps, FF hold +9.85 ps (mean at SS 397.7 ps)

In the hold ECO's report and in the final stage's, the path from
``pix_in_y[8]`` to ``u_pixel_input.pin_luma[8]`` has the same cells and
the same delays to 0.01 ps; only the input delay's reference moved, by
14.1 ps. Run 19's record put the change on fill and final extraction
(its section 5), which changed nothing on this path. With the mean after the SPEF, three
endpoints missed setup at SS: ``pin_luma[8]`` (-5.03 ps), ``pin_cr[7]``
(-0.79 ps) and ``u_tile_fetch/issue_address[26]`` (-0.30 ps), all on
input paths. The same path has 38.2 ps of hold at FF.

1.2 A net of 119 sinks
----------------------

``u_mask_datapath/net15992`` is driven by one buffer
(``u_mask_datapath/place15993``) at (70.7, 74.0) um, and its 119 sinks
spread west to x = 52 um. The first ECO resized the buffer from BUFx10 to
BUFx12 with the net at 0.99 of its 288 ps target on the routed wire, and
then routed the net again, since its driver had changed. On the new wire
30 pins were over 320 ps at SS, 351.9 ps at the worst, all in the
western half.

2 Closing ECO
=============

``flow/stp_top/eco_close_edits.tcl`` is sourced after the SPEF, reads the
constraints again and makes the edits listed in the Flow datasheet,
section 11.3. Its global-route session gave:

.. code-block:: text

   eco_split: u_mask_datapath/net15992 (BUFx12_ASAP7_75t_L, 119 sinks) copied as eco_split_0 for the 61 sinks over 288 ps
   eco_split: 1 nets split
   eco_slew: 6 nets over target, 0 drivers resized, 6 still over
   eco_slew: 4 partition inputs buffered, 0 left over target
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0051] Resized 26 instances: 0 up, 0 up match, 0 down, 26 VT
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 141 nets touched (78 on changed cells, 63 on their neighbours)

Setup repair started at -5.03 ps with the 5 ps margin and ended at
+8.46 ps on the ECO's own estimate, by threshold-voltage swaps alone.
The five hold endpoints were under the 10 ps margin, not under 0 (the
worst at +9.85 ps). The six nets that the slew step left over its 288 ps
target are under the 320 ps limit; none of them was named in the log,
and none of them is over the limit in the final stage or in sign-off.

Its route ended clean in one run of 48 minutes (189 nets routed again,
10 new nets). The stage's closing report reads the SDC before the SPEF,
as the other ECOs' reports do, and the final stage reads it after:

.. code-block:: text

   eco_close: SS setup 16.0 ps (tns 0.0), hold 12.7 ps
   eco_close: FF setup 168.6 ps (tns 0.0), hold 2.2 ps
   cells: 96001, area 13341.0 um2, LVT 25.2%, RVT 55.7%, SLVT 19.2%
   final: SS setup 8.5 ps (tns 0.0), hold 14.7 ps
   final: FF setup 161.6 ps (tns 0.0), hold 10.0 ps

The final stage reported no pin over the slew or capacitance limits. The
layout picture of the README, doc/images/stp_top_run20_eco_close.png,
was drawn by ``make top_picture TOP_STAGE=eco_close``.

3 Sign-Off of the First Closing ECO
===================================

``signoff run signoff/stp_top.toml --record -j 8`` ran on the final
databases of section 2 (commit 94af21c), after the partition's sign-off
had run again in its default folder (SIGNOFF PASS, 29 checks) so that
the top's ``levels`` check read a passing run. The top passed and its 17
figures were written to runs/signoff.csv:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 537 s
   PASS  slack        48 of 48 items passed, 545 s
   PASS  drc          3 of 3 items passed
   figures: bench_lane_features_per_kcycle=1292 bench_bank_conflict_permille=192 bench_pixel_latency_cycles=12 bench_round_trip_cycles=5 synth_cells=78677 die_area_um2=1.3413e+05 core_area_um2=1.3092e+05 cell_area_um2=13341 wire_length_um=1.0125e+06 power_mw=232.56 period_ns=0.952 setup_slack_ns=0.009537 hold_slack_ns=0.008025 timed_endpoints=60423 exceptions=13 excepted_endpoints=194 max_delays_ns=25.472
   SIGNOFF PASS stp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS was +9.5 ps (``pix_in_cb[4]``), hold at FF +8.0 ps, the
worst slew at SS 0.3194 ns against 0.32 ns (``u_bank_array/place15678/A``,
a net that no ECO of this run touched), and IR drop 1.439% (VDD) and
1.226% (VSS).

``make handoff`` on the same databases wrote the views of both levels.
Its listing read hold at FF of -4.3 ps in both modes of the top, where
sign-off read +8.0 ps:

.. code-block:: text

   handoff_func_ff: setup 163.3 ps, hold -4.3 ps
   handoff_shift_ff: setup 4660.5 ps, hold -4.3 ps

The hand-off's sessions leave the clock pins undriven, as the chip drives
them, and keep the hold check from ``clk_core`` flops into ``clk_reg``
flops, which shift mode times with both clocks in phase. The SDC drives
each clock pin from BUFx2_ASAP7_75t_L, whose delay grows with the pin's
load: ``clk_core`` reaches its pin 16.1 ps after ``clk_reg`` at FF and
33.8 ps after it at SS. With the pins in phase, as the Integration Notes
ask of the chip in shift mode, 29 paths from
``u_register_cdc.response_data`` into ``u_register_cdc.reg_rdata``
missed hold at FF, by up to 4.97 ps in a session that put the
difference on them as a minimum delay. These views were not delivered;
section 4 repairs the paths.

4 Second Closing ECO
====================

Commit e42b1d5 adds the crossing repair of the Flow datasheet, section
11.3, to the closing ECO. It ran from the same hold ECO database, in a
checkout of its own whose build folder was a copy of run 19's, so that
the databases of section 3 stayed as they were; the copy's stages up to
the hold ECO are run 19's files, and ``make -C flow THREADS=14
stp_top_final`` ran only the closing ECO and the final stage. The
closing ECO's edits before the new step gave the same log as in section
2, line by line. The new step then gave:

.. code-block:: text

   eco_crossing: clk_core to clk_reg, minimum delay 33.7 ps
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -22.645 | -636.113 | u_register_cdc.reg_rdata[19]$_SDFF_PN0_/D
       final |       0 |     124 |            0 |    +0.0% |  10.005 |   0.000 | u_tile_fetch/next_issue_address[1]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 124 hold buffers.
   eco: 451 nets touched (325 on changed cells, 126 on their neighbours)

The minimum delay is the difference at SS, the greater of the two
corners, and the 32 endpoints are ``u_register_cdc.reg_rdata[31:0]``.
The route ended clean in one run of 51 minutes (339 nets routed again,
134 new nets), and the final stage read the same worst slacks as in
section 2:

.. code-block:: text

   eco_close: SS setup 16.0 ps (tns 0.0), hold 12.6 ps
   eco_close: FF setup 168.6 ps (tns 0.0), hold 2.5 ps
   cells: 96125, area 13350.0 um2, LVT 25.1%, RVT 55.7%, SLVT 19.2%
   final: SS setup 8.5 ps (tns 0.0), hold 14.7 ps
   final: FF setup 161.6 ps (tns 0.0), hold 10.0 ps

A session that read the final database as ``make handoff`` does, with
the clock pins undriven and the shift constraints, read the worst hold
at +8.1 ps at FF (``u_integral_builder/s4_square_sum[2][2]``, inside
``clk_core``) and +20.4 ps at SS, and the worst hold into ``clk_reg``
flops at +14.3 ps at FF.

5 Sign-Off of the Second Closing ECO
====================================

In the second checkout, the partition's sign-off ran first in its
default folder on run 19's partition database and passed with the
figures that run 19 recorded (SIGNOFF PASS, 29 checks). The top's
``signoff run signoff/stp_top.toml --record -j 8`` then passed and wrote
its 17 figures to runs/signoff.csv:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 749 s
   PASS  slack        48 of 48 items passed, 752 s
   PASS  routing      7 of 7 items passed, 2132 s
   PASS  mutants      2 of 2 items passed, 2585 s
   figures: bench_lane_features_per_kcycle=1292 bench_bank_conflict_permille=192 bench_pixel_latency_cycles=12 bench_round_trip_cycles=5 synth_cells=78677 die_area_um2=1.3413e+05 core_area_um2=1.3092e+05 cell_area_um2=13350 wire_length_um=1.0126e+06 power_mw=232.56 period_ns=0.952 setup_slack_ns=0.009584 hold_slack_ns=0.008088 timed_endpoints=60423 exceptions=13 excepted_endpoints=194 max_delays_ns=25.472
   SIGNOFF PASS stp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slacks by mode and corner:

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

The worst setup path is the input from ``pix_in_cb[4]``; ``pix_in_y[8]``,
run 19's miss, is no longer among the worst. The worst slew at SS is
0.3194 ns at ``u_bank_array/place15678/A`` against 0.32 ns, on a net
that no ECO of this run touched. The ``clk_core`` port skew is 28.3 ps at
SS, 28.7 ps at TT and 30.0 ps at FF (at most 47.6 ps), the clock slew
42.9 ps, and the IR drop 1.439% (VDD, 10.1 mV) and 1.226% (VSS). Lines
and branches are covered to 99.9% (1,984 of 1,986) and 99.7% (716 of
718), and 29 of 30 mutants and 17 of 20 control mutants are caught; the
survivors are of the kinds listed in the Testbench datasheet, section 5
(``read_done`` and ``partial_valid_q`` stuck at 1, ``~rst_n`` stuck at 0
in two variance gate enables).

6 Hand-Off and Own Checks
=========================

``make handoff`` wrote the views of both levels from the same final
databases, after both sign-off runs, and its listing names the verdict
of each (``sign-off  PASS on this database``). The top's timing models,
with the clock pins undriven, read:

.. code-block:: text

   handoff_func_ss: setup 15.5 ps, hold 20.4 ps
   handoff_func_tt: setup 113.3 ps, hold 15.4 ps
   handoff_func_ff: setup 164.5 ps, hold 8.1 ps
   handoff_shift_ss: setup 4575.4 ps, hold 20.4 ps
   handoff_shift_tt: setup 4628.7 ps, hold 15.4 ps
   handoff_shift_ff: setup 4661.7 ps, hold 8.1 ps
   handoff_func_ss: clk_core insertion mean 323.4 ps, min 265.6, max 393.6, 13840 registers
   handoff_func_ss: clk_reg insertion mean 364.1 ps, min 358.1, max 402.6, 85 registers

The hold at FF of -4.3 ps in section 3 is now +8.1 ps, the same path
inside ``clk_core`` that sign-off reports. The LEF's 371 pins were
compared with the Integration Notes, section 4.2: the 32 scan pins one
by one with its table, and the pixel, register and AXI groups and the
three control pins by count, layer, side and first and last positions,
with no difference.

``make own_checks`` ran on the same databases and the sign-off runs'
parasitics and passed. A first run beside the top's sign-off passed
every check but the pass figures, which found no sign-off report yet;
the run after sign-off passed all of them:

.. code-block:: text

   scan_shift stp_engine: PASS
   scan_shift stp_top: PASS
   XCHECK PASS
   func   SS              4.1         14.7  PASS
   func   FF            160.5          5.4  PASS
   shift  SS           4531.4         14.7  PASS
   shift  FF           4641.5          5.4  PASS
   flat_timing: PASS
   clock_report: PASS
   cell_mix stp_engine: utilization 56.7%, SLVT 17.5%, PASS
   cell_mix stp_top: utilization 55.5%, SLVT 19.2%, PASS
   pass time (cycles)              2,461,669

The top's 16 chains hold 1,670 to 1,672 flops each (13,921 scan flops
of the top and one partition chain each). The clock report gives the
top's ``clk_core`` registers a mean of 368.3 ps at SS. The means of the
four partitions' registers lie from 17.0 ps before it to 20.0 ps after
it (351.3 to 388.3 ps), and that of the SRAM clock pins 22.6 ps after
it.

7 Release Runs
==============

``signoff run signoff/stp_engine.toml --release -j 4`` and ``signoff run
signoff/stp_top.toml --release -j 8``, each with an ``--out`` of its own,
ran on the same databases after the top's record run and passed with the
release bars and the recorded figures:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

8 Not Run
=========

- A ``make signoff`` from an empty build folder at the release commit.
  The release's databases come from run 19 (to the top's hold ECO) and
  from this run (the closing ECO and final stage), and no run has built
  them in one go.
- The first closing ECO's views were written by ``make handoff`` for the
  check of section 3 and are not delivered; its own checks and release
  run were not made.
