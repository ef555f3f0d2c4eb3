===========================================================
Run 17: make signoff from an Empty Build Folder, Hold ECO
===========================================================

Run 17 was meant as the release run. A new checkout of commit f44804c,
with its build folder linked to an empty folder, ran ``make signoff``:
both levels from synthesis to GDS, the top's ECO included, and ``signoff
run`` on each level. Every stage ran at the thread count that the
Makefile pins, the partition at 8 threads and the top at 14. The
partition signed off, also with the release bars. The top failed hold by
12.8 ps at FF, and its cause led to a second, hold-only ECO in the flow,
which was run on the same database.

1 make signoff
==============

``make signoff`` started at 16:53 (``build/logs``, not committed). The
partition's flow took 26 minutes and its views one more. Its sign-off
then ran beside the top's flow and passed, with the same figures as in
runs/14 and 15:

.. code-block:: text

   final: SS setup 4.1 ps (tns 0.0), hold 17.5 ps
   final: FF setup 187.2 ps (tns 0.0), hold 5.4 ps
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's stages gave the figures below. The tree stage is the first
build of the port gate alignment and the partition hold derate of runs/16
from a placement, and reproduces the test of runs/16, section 3.1, to the
cell: the AXI read data gate was delayed by two buffers, and 7,696 hold
buffers went in.

.. code-block:: text

   place: worst slack 4.1 ps, total negative slack 0.0 ps
   cts_port_gate: u_tile_fetch/u_data_gate.u_icg, 128 port registers, delayed by 2 buffers, 7.4 ps from the mean
   cts: SS setup 5.2 ps (tns 0.0), hold 18.1 ps
   grt: SS setup 14.5 ps (tns 0.0), hold 18.2 ps
   route: 0 router violations
   route_extracted: SS setup 6.6 ps (tns 0.0), hold -10.6 ps
   route_extracted: FF setup 169.8 ps (tns 0.0), hold -7.4 ps

The detailed route ended clean after eight passes in 53 minutes, from
25,462 violations after the first pass. The ECO found the AXI read data
gate 4.7 ps early and left it, resized 9 drivers and buffered 18
partition inputs for slew, copied 3 clock buffers for clock slew and
inserted 3,116 hold buffers. It touched 9,551 nets, against 3,647 in
runs/16, whose ECO had 1,058 hold buffers to add on the route of run 15.
The extracted route here starts 10.6 ps short of hold at SS, where run
15's started 7.2 ps short. Why three times as many buffers were needed
was not traced.

The ECO's route stopped once on a pin without access (DRT-1231, the SE
pin of ``u_bank_array/g_queue[3].u_queue/g_slot[3].rotation[0]``) in its
first run's second repair pass, and its second run went on from the
saved pass with that cell moved by one site and ended clean. The stages
of the top took 2 h 50 min from synthesis to GDS, and the top's verdict came 3 h 45 min after the start. On its own extraction
the ECO reads:

.. code-block:: text

   eco: SS setup 7.3 ps (tns 0.0), hold 3.0 ps
   eco: FF setup 172.1 ps (tns 0.0), hold -12.8 ps
   cells: 96858, area 13408.8 um2, LVT 25.0%, RVT 56.5%, SLVT 18.5%

Sign-off of the top then failed on hold and on the record, whose hold
figure it is. The other 28 checks passed, among them the port skew
(23.8 ps at SS), slew, clocks, IR drop (1.165%), DRC and LVS:

.. code-block:: text

   fail hold/func/TT: -0.003719 ns (at least 0), u_half_control/g_half[1].map[227]$_SDFF_PP0_/QN to u_bank_array/g_return[0].u_crossbar/rsp_data[16]$_DFF_P_/SI; 3 of 30075 endpoints miss, by 0.005542 ns in all
   fail hold/func/FF: -0.012785 ns (at least 0), u_half_control/g_half[1].map[227]$_SDFF_PP0_/QN to u_bank_array/g_return[0].u_crossbar/rsp_data[16]$_DFF_P_/SI; 12 of 30075 endpoints miss, by 0.06317 ns in all
   fail hold_slack_ns: -0.012785, recorded as 0.006524 (within 0.019)
   SIGNOFF FAIL stp_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` was then stopped before its own checks had run on the
top, to free the memory that the hold ECO's router needed. Its own
checks were run on the database of section 1.3 instead.

1.1 Cause
---------

The failing paths were timed at FF on the route and on the ECO, each
with its own extraction (``build/scratch``, not committed). On the
route, the worst of them, a scan path straight from a flop's QN to the
next flop's SI, had +0.1 ps. The ECO's hold repair, which ends with every
endpoint at its 10 ps margin, left it without a buffer, and after the ECO
it had -12.8 ps. The launch clock is the same in both (223.5 and
224.8 ps). The capture clock changed:

.. code-block:: text

   route  clkbuf_leaf_26_clk_core/Y   (BUFx8)    38.8 ps  165.2 ps
          u_response_gate.u_icg/GCLK             38.8 ps  204.1 ps
          rsp_data[16]/CLK                                248.4 ps
   eco    clock_slew_split_0/Y        (BUFx8)    73.2 ps  200.8 ps
          u_response_gate.u_icg/GCLK             18.9 ps  219.7 ps
          rsp_data[16]/CLK                                262.6 ps

The ECO's clock slew step copied ``clkbuf_leaf_26_clk_core``, which had
67.0 ps of slew at one of its two sinks, and placed the copy at that
sink, the clock gate of the crossbar's response registers in
``u_bank_array/g_return[0]``. The copy's input wire from
``clkbuf_2_3_0_clk_core`` is long, and once routed it put 15 ps on that
gate's whole branch. The ECO's hold repair had timed the copy's new
nets without wires, since new nets have no parasitics until the ECO's
own extraction, and saw none of it. Every failing endpoint is a flop
under that gate or its neighbour in ``g_return[1]``.

1.2 Fix
-------

The top's flow now ends with a second ECO (commit db89356) that reads
the first one's database and extraction and repairs hold alone, with
the same margin, routing again only the nets that it touches. The final
stage starts from it. ``flow/eco.tcl`` and ``flow/eco_route.tcl`` take
the stage that they read and the one that they write from ``ECO_FROM``
and ``ECO_NAME``, with the first ECO's names as the default.

1.3 Hold ECO on run 17's database
---------------------------------

The hold ECO was run on this run's ECO database in a third checkout at
db89356, whose build folder was a copy of this run's, with ``make -o``
holding the first ECO and the partition's stages as built. It found 252
endpoints under its 10 ps margin and put in 263 hold buffers (2 min),
and its route took 1,021 nets, 503 of them neighbours, and ended clean
in one run of 33 minutes, without a stop:

.. code-block:: text

   eco_hold_before: FF setup 172.1 ps (tns 0.0), hold -12.8 ps
   eco_route: 0 router violations
   eco_route: 1008 nets routed again, 263 new nets
   eco_hold: SS setup 7.3 ps (tns 0.0), hold 10.6 ps
   eco_hold: FF setup 172.1 ps (tns 0.0), hold 7.3 ps
   cells: 97121, area 13428.0 um2, LVT 24.9%, RVT 56.6%, SLVT 18.5%

The final and GDS stages then ran on it.

Its sign-off is in section 2.

2 Release runs
==============

``signoff run signoff/stp_engine.toml --release -j 4`` ran on the
partition's databases of this run, into a folder of its own while the
top's flow went on (13 minutes), and passed with the release bars:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=24747 die_area_um2=12034 core_area_um2=11555 cell_area_um2=3740.2 wire_length_um=1.3829e+05 power_mw=29.057 period_ns=0.952 setup_slack_ns=0.004065 hold_slack_ns=0.005408 timed_endpoints=13394 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/stp_top.toml --release -j 13`` then ran on the
hold ECO's final stage in the third checkout (db89356, 25 minutes). It
is a sign-off with the release bars, not the release run, since the
database was not built by one ``make signoff`` from one commit. It
passed every check:

.. code-block:: text

   setup/func/SS pass 0.007302 ns, u_integral_builder/pending[1]$_SDFF_PP0_/QN to u_bank_array/g_group[0].u_group.g_bank[0].u_sram/u_macro/wd_in[28]
   hold/func/SS pass 0.014584 ns, u_bank_array/g_queue[2].u_queue/head[0][1]$_SDFFE_PN0P_/QN to u_bank_array/g_queue[2].u_queue/g_slot[2].group[0]$_DFF_P_/SI
   hold/func/FF pass 0.007318 ns, u_register_block/g_feature_word[1].word_value[6]$_DFF_P_/QN to u_bank_array/g_return[0].u_crossbar/rsp_tag[3]$_SDFF_PN0_/SI
   port_skew/func/SS/clk_core pass 0.023777 ns (at most 0.0476); 0 of 305 port registers over
   slew/func/SS pass 0 pins over; worst u_engine1/feat_wr_data[42] 0.07189 ns (at most 0.08)
   drop/VDD pass 1.0151 % (at most 2), 7.11 mV at clkbuf_leaf_158_clk_core_regs (85.536, 4.05)
   drop/VSS pass 1.1649 % (at most 2), 8.15 mV at clkbuf_sram_4 (147.096, 131.22)
   power_mw 231.93, recorded as 231.96 (within 4.64)
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst setup path at SS ends at an SRAM's write data pin, whose
timing rests on the SRAM's typical view and is an estimate. Both worst
paths of sign-off's reports are shown below, shortened.

.. code-block:: text

   Startpoint: u_integral_builder/pending[1]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_bank_array/g_group[0].u_group.g_bank[0].u_sram/u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
        6   20.3920    0.0261    0.0266    0.3662 ^ clkbuf_4_10_0_clk_core_regs/Y (BUFx12f_ASAP7_75t_SL)
        7    7.9683    0.0195    0.0344    0.4006 ^ clkbuf_leaf_101_clk_core_regs/Y (BUFx8_ASAP7_75t_SL)
                       0.0199    0.0014    0.4020 ^ u_integral_builder/pending[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.4458    0.0493    0.0789    0.4809 v u_integral_builder/pending[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       19   27.7496    0.0633    0.0558    0.5367 v u_integral_builder/place16465/Y (BUFx5_ASAP7_75t_L)
       20   20.5687    0.0746    0.0693    0.6060 v u_integral_builder/place16464/Y (BUFx3_ASAP7_75t_L)
       62   50.8401    0.0902    0.0641    0.6701 v u_integral_builder/place16460/Y (BUFx6f_ASAP7_75t_L)
        1    0.6673    0.0161    0.0853    0.7554 v u_integral_builder/_14234_/Y (AND2x2_ASAP7_75t_R)
        1    1.0031    0.0194    0.0376    0.7930 v u_integral_builder/_14235_/Y (AO21x1_ASAP7_75t_R)
        1    0.6379    0.0532    0.0219    0.8149 ^ u_integral_builder/_14236_/Y (OAI22x1_ASAP7_75t_R)
        1    0.6741    0.0128    0.0391    0.8540 ^ u_integral_builder/hold18038/Y (BUFx2_ASAP7_75t_R)
      ...
        2    9.6939    0.0157    0.0209    1.2289 ^ clkbuf_2_1_0_clk_core_regs/Y (BUFx12f_ASAP7_75t_SL)
        5   21.7856    0.0271    0.0221    1.2510 ^ clkbuf_3_2_0_clk_core_regs/Y (BUFx12f_ASAP7_75t_SL)
        1   25.1956    0.0428    0.0532    1.3042 ^ clkbuf_sram_0/Y (BUFx8_ASAP7_75t_SL)
                       0.0325    0.0025    1.3067 ^ u_bank_array/g_group[0].u_group.g_bank[0].u_sram/u_macro/clk (fakeram_256x64)
                                -0.0300    1.2767   clock uncertainty
                                 0.0309    1.3076   clock reconvergence pessimism
                                -0.0500    1.2576   library setup time
                                           1.2576   data required time
   -------------------------------------------------------------------------------------
                                           1.2576   data required time
                                          -1.2503   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0073   slack (MET)

.. code-block:: text

   Startpoint: u_register_block/g_feature_word[1].word_value[6]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_bank_array/g_return[0].u_crossbar/rsp_tag[3]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
                       0.0097    0.0015    0.2304 ^ u_register_block/g_feature_word[1].word_value[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.4371    0.0200    0.0323    0.2627 v u_register_block/g_feature_word[1].word_value[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8921    0.0060    0.0166    0.2793 v hold31466/Y (BUFx2_ASAP7_75t_R)
                       0.0060    0.0001    0.2793 v u_bank_array/g_return[0].u_crossbar/rsp_tag[3]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2793   data arrival time
      ...
        1    3.0409    0.0211    0.0190    0.2195 ^ u_bank_array/g_return[0].u_crossbar/u_response_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       16   53.4035    0.0323    0.0155    0.2350 ^ clkbuf_0_u_bank_array/g_return[0].u_crossbar/response_clk/Y (BUFx12f_ASAP7_75t_SL)
        7    5.4619    0.0089    0.0300    0.2650 ^ clkbuf_4_3_0_u_bank_array/g_return[0].u_crossbar/response_clk/Y (BUFx12f_ASAP7_75t_SL)
                       0.0090    0.0003    0.2654 ^ u_bank_array/g_return[0].u_crossbar/rsp_tag[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2734   clock uncertainty
                                -0.0060    0.2674   clock reconvergence pessimism
                                 0.0047    0.2720   library hold time
                                           0.2720   data required time
   -------------------------------------------------------------------------------------
                                           0.2720   data required time
                                          -0.2793   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0073   slack (MET)

The table below compares the top in ``make signoff`` with the hold ECO.

===============================  ===================  ===================
figure                           ECO (f44804c)        hold ECO (db89356)
===============================  ===================  ===================
setup at SS (sign-off)           +7.3 ps              +7.3 ps
hold at FF (sign-off)            -12.8 ps (12 over)   +7.3 ps
hold at TT (sign-off)            -3.7 ps (3 over)     +13.4 ps
clk_core port skew at SS         23.8 ps              23.8 ps
IR drop, VSS                     1.165%               1.165%
cells (flow count)               96,858               97,121
sign-off                         FAIL (slack,         PASS, release bars
                                 record)
===============================  ===================  ===================

The project's own checks (``make own_checks``) then passed on the same
final databases of both levels:

.. code-block:: text

   scan_shift stp_engine: PASS
   scan_shift stp_top: PASS
   XCHECK PASS
   mode   corner   setup (ps)    hold (ps)  result
   func   SS              4.1         14.6  PASS
   func   FF            169.7          2.4  PASS
   shift  SS           4618.4         11.0  PASS
   shift  FF           4704.8          2.4  PASS
   flat_timing: PASS
   PASS  alignment              SRAM pins and partition registers within 47.6 ps of the own registers' mean 224.3 ps
   clock_report: PASS
   cell_mix stp_engine: utilization 56.7%, SLVT 17.5%, PASS
   cell_mix stp_top: utilization 55.6%, SLVT 18.5%, PASS
   pass time (cycles)              2,461,669

The top's 16 chains hold 1,670 to 1,672 flops each, 13,922 of them top
flops, as in runs/16.

``make handoff`` then wrote the views of both levels from these final
databases (8 minutes). Its timing listing gives the top's ``clk_core``
insertion as 330.6 ps at SS, 257.1 ps at TT and 218.5 ps at FF. The
scan pins of the new LEF lie where the Integration Notes, section 4.2,
give them.

3 Grid as built
===============

Reading the final DEF for the bump map of the Integration Notes showed
that each M9 bundle of the top holds three straps, 6 um apart, where the
grid script asks for six, 3 um apart. pdngen gave no message. The grid
alone was then built again from the placed taps database in a separate
folder with pdngen's shape debugging on:

.. code-block:: text

   Cutting shapes ... Removing shape VSS (12.8 ... 14.8) on M9 ...
   Final shape count: 0

Each ``add_pdn_stripe`` call is cut against the straps of the earlier
calls with both sides padded by the minimum spacing (1.0 um for 2 um
M9), so a strap whose padding touches an earlier strap's padding is
removed, even on its own net. An edge gap of 2.00 um was removed and
2.04 um kept. Some of the asked straps lie off the 0.08 um M9 track, but
a strap off the track was kept when built alone, so the track is not the
cause. One call per rail with six nets (``-nets`` of six copies, ``-spacing 1.0``) built six straps per
bundle on the grid alone. That was not carried into a build, and the
DRC and IR runs of run 17 are on the three-strap bundles. The
specification's drop estimate for M9 was doubled accordingly (0.8 mV
over the logic, 2.4 mV over the bank row).

4 Router stop at one scan input
===============================

The ECO's detailed route of runs/13 to 16 stopped each time with DRT-1231
on the SI pin of ``u_skin_model/active_boxes[187]``, and went on from its
last saved pass. That pin was read in run 16's databases before and after
the ECO (``build/scratch``, not committed). The cell is an
SDFHx1_ASAP7_75t_L, R0, at (124.254, 61.560) um, unchanged by the ECO, with
no cell abutting it (the nearest is 0.648 um away), no supply strap or via
over the pin and no blockage within 3 um. Its SI pin has access points,
all left of x = 124.830 um. In the route and in the ECO's input the SI
net's M2 wire is split at exactly x = 124.830 um, which is a GCell edge,
and its end lies on the part of the pin's M2 shape that reaches past that
edge.

The stop comes at the second optimization pass, whose workers are
shifted by five GCells, and only that shift puts a worker edge on
x = 124.830 um. The OpenROAD source of the router (read, not stepped
through in the installed build) takes a pin from any wire end inside a
worker that touches the pin, and raises DRT-1231 when none of the pin's
access points lie inside that worker. The worker east of the edge sees
the wire end on the pin but none of its access points. This is the
probable cause. It was not reproduced with the router, since one pass
takes over an hour on the two threads then free, and nothing in the flow
was changed for it. The ECO's continuation already leaves out that
shifted pass (runs/14), which is why it gets past such a stop. In this
run the first ECO's route stopped in the same pass of its first run, on
the SE pin of ``u_bank_array/g_queue[3].u_queue/g_slot[3].rotation[0]``,
and the hold ECO's route, whose first run has that pass too, did not
stop.

5 Not run
=========

- The release run. The top's passing database comes from ``make signoff``
  at f44804c and the hold ECO stage of db89356, run on it in a copy of
  its build folder. ``make signoff`` from an empty build folder at
  db89356 or later, in which the hold ECO is a stage of the flow, has not
  run, so release 1.0 was not made and no release notes were written.
- The project's own checks on the failing top of ``make signoff``, which
  was stopped before them (section 1).
- A fix of the first ECO's clock slew step itself, so that its copies are
  timed with wires before hold is repaired. The hold ECO repairs what it
  leaves instead.
- The cause of the 3,116 hold buffers of the first ECO, against 1,058 in
  runs/16.
- The router on the DRT-1231 pin of section 4, and the grid with six M9
  straps a bundle in a build.
