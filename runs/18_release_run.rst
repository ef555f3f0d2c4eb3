=========================================
Run 18: Release Run of make signoff
=========================================

Run 18 is the release run of release 1.0. A new checkout of commit
b331e34, whose flow contains the top's hold ECO stage of commit db89356,
ran ``make signoff`` with its build folder linked to an empty folder:
both levels from synthesis to GDS, the top's two ECOs included,
``signoff run`` on each level and the project's own checks. Every stage
ran at the thread count that the Makefile pins, the partition at 8
threads and the top at 14. Both levels signed off. ``signoff run
--release`` then passed on each level, and ``make handoff`` wrote the
views of both levels from the same databases.

1 Partition
===========

``make signoff`` started at 22:09. The partition's flow and views took
31 minutes, and its sign-off then ran beside the top's flow and passed
with the figures of runs/14, 15 and 17:

.. code-block:: text

   final: SS setup 4.1 ps (tns 0.0), hold 17.5 ps
   final: FF setup 187.2 ps (tns 0.0), hold 5.4 ps
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/stp_engine.toml --release -j 4`` ran on the same
databases into a folder of its own while the top's flow went on (10
minutes) and passed:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=24747 die_area_um2=12034 core_area_um2=11555 cell_area_um2=3740.2 wire_length_um=1.3829e+05 power_mw=29.057 period_ns=0.952 setup_slack_ns=0.004065 hold_slack_ns=0.005408 timed_endpoints=13394 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Top
=====

The top's flow started when the partition's views were written (22:40)
and reached GDS at 02:29, in 3 h 49 min. Every stage up to the first
ECO gave the figures of run 17 to the cell, as it should at a pinned
thread count:

.. code-block:: text

   place: worst slack 4.1 ps, total negative slack 0.0 ps
   cts_port_gate: u_tile_fetch/u_data_gate.u_icg, 128 port registers, delayed by 2 buffers, 7.4 ps from the mean
   cts: SS setup 5.2 ps (tns 0.0), hold 18.1 ps
   grt: SS setup 14.5 ps (tns 0.0), hold 18.2 ps
   route: 0 router violations
   route_extracted: SS setup 6.6 ps (tns 0.0), hold -10.6 ps
   route_extracted: FF setup 169.8 ps (tns 0.0), hold -7.4 ps
   eco: SS setup 7.3 ps (tns 0.0), hold 3.0 ps
   eco: FF setup 172.1 ps (tns 0.0), hold -12.8 ps

The detailed route ended clean in 49 minutes. The first ECO inserted
3,116 hold buffers and touched 9,551 nets, and its route stopped once on
the SE pin of ``u_bank_array/g_queue[3].u_queue/g_slot[3].rotation[0]``
(DRT-1231), as in run 17, and its second run went on from the saved pass
and ended clean (73 minutes for both). The hold ECO then read the first
ECO's database and extraction, found 252 endpoints under its 10 ps
margin, inserted 263 hold buffers and routed 1,021 nets again, clean in
one run of 44 minutes:

.. code-block:: text

   eco_hold_before: FF setup 172.1 ps (tns 0.0), hold -12.8 ps
   eco_route: 0 router violations
   eco_route: 1008 nets routed again, 263 new nets
   eco_hold: SS setup 7.3 ps (tns 0.0), hold 10.6 ps
   eco_hold: FF setup 172.1 ps (tns 0.0), hold 7.3 ps
   cells: 97121, area 13428.0 um2, LVT 24.9%, RVT 56.6%, SLVT 18.5%
   final: SS setup 7.3 ps (tns 0.0), hold 9.7 ps
   final: FF setup 170.6 ps (tns 0.0), hold 7.3 ps

These are the figures of the hold ECO test on run 17's database
(runs/17, section 1.3), so the stage, built into the flow, reproduces it.

3 Sign-Off
==========

The top's sign-off in ``make signoff`` (``signoff run
signoff/stp_top.toml``) started at 02:37 and passed every check, with
the figures of the hold ECO's sign-off of runs/17, section 2:

.. code-block:: text

   setup/func/SS pass 0.007302 ns (at least 0), u_integral_builder/pending[1]$_SDFF_PP0_/QN to u_bank_array/g_group[0].u_group.g_bank[0].u_sram/u_macro/wd_in[28]
   hold/func/SS pass 0.014584 ns (at least 0), u_bank_array/g_queue[2].u_queue/head[0][1]$_SDFFE_PN0P_/QN to u_bank_array/g_queue[2].u_queue/g_slot[2].group[0]$_DFF_P_/SI
   hold/func/TT pass 0.013414 ns (at least 0), u_bank_array/g_queue[2].u_queue/head[0][1]$_SDFFE_PN0P_/QN to u_bank_array/g_queue[2].u_queue/g_slot[2].group[0]$_DFF_P_/SI
   hold/func/FF pass 0.007318 ns (at least 0), u_register_block/g_feature_word[1].word_value[6]$_DFF_P_/QN to u_bank_array/g_return[0].u_crossbar/rsp_tag[3]$_SDFF_PN0_/SI
   port_skew/func/SS/clk_core pass 0.023829 ns (at most 0.0476), u_skin_model/sum_cr[19]$_DFF_P_/CLK at 0.3549, mean 0.3787; 0 of 305 port registers over
   slew/func/SS pass 0 pins over; worst u_engine1/feat_wr_data[42] 0.07189 ns (at most 0.08)
   drop/VDD pass 1.0151 % (at most 2), 7.11 mV at clkbuf_leaf_158_clk_core_regs (85.536, 4.05)
   drop/VSS pass 1.1649 % (at most 2), 8.15 mV at clkbuf_sram_4 (147.096, 131.22)
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst setup path at SS ends at an SRAM's write data pin, whose
timing rests on the SRAM's typical view and is an estimate. The worst
setup path at SS and the worst hold path at FF of the release run's
reports (``signoff run --release``, section 5) are shown below,
shortened. They are the paths of runs/17, section 2, since the database
is the same to the cell.

.. code-block:: text

   Startpoint: u_integral_builder/pending[1]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_bank_array/g_group[0].u_group.g_bank[0].u_sram/u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
        ...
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
        ...
        2   35.5392    0.0565    0.1097    1.2136 ^ u_bank_array/place11283/Y (BUFx10_ASAP7_75t_L)
                       0.0919    0.0367    1.2503 ^ u_bank_array/g_group[0].u_group.g_bank[0].u_sram/u_macro/wd_in[28] (fakeram_256x64)
                                           1.2503   data arrival time
        ...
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
        ...
        4   14.1286    0.0117    0.0122    0.2164 ^ clkbuf_0_u_register_block/g_feature_word[1].u_gate.gated_clk/Y (BUFx12f_ASAP7_75t_SL)
        6    8.9448    0.0086    0.0126    0.2290 ^ clkbuf_2_0__f_u_register_block/g_feature_word[1].u_gate.gated_clk/Y (BUFx12f_ASAP7_75t_SL)
                       0.0097    0.0015    0.2304 ^ u_register_block/g_feature_word[1].word_value[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.4371    0.0200    0.0323    0.2627 v u_register_block/g_feature_word[1].word_value[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8921    0.0060    0.0166    0.2793 v hold31466/Y (BUFx2_ASAP7_75t_R)
                       0.0060    0.0001    0.2793 v u_bank_array/g_return[0].u_crossbar/rsp_tag[3]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2793   data arrival time
        ...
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

4 Own Checks
============

``make own_checks`` then ran on the final databases of both levels and
passed (11 minutes). ``make signoff`` ended at 03:17 with exit status 0,
5 h 8 min after its start.

.. code-block:: text

   scan_shift stp_engine: PASS
   trace: 16 chains, 13922 of 13922 scan flops of stp_top on a chain
   scan_shift stp_top: PASS
   XCHECK PASS
   mode   corner   setup (ps)    hold (ps)  result
   func   SS              4.1         14.6  PASS
   func   FF            169.7          2.4  PASS
   shift  SS           4618.4         11.0  PASS
   shift  FF           4704.8          2.4  PASS
   flat_timing: PASS
   PASS  alignment              SRAM pins and partition registers within 47.6 ps of the own registers' mean 378.7 ps
   clock_report: PASS
   cell_mix stp_engine: utilization 56.7%, SLVT 17.5%, PASS
   cell_mix stp_top: utilization 55.6%, SLVT 18.5%, PASS
   pass time (cycles)              2,461,669

The top's 16 chains hold 1,670 to 1,672 flops each. The clock report
gives the top's ``clk_core`` registers a mean of 378.7 ps at SS, with
the four partitions' registers 11.8 to 34.9 ps earlier and the SRAM clock
pins 5.4 ps later.

5 Release Runs and Hand-Off
===========================

``signoff run signoff/stp_engine.toml --release -j 4`` ran on the
partition's databases as soon as its sign-off in ``make signoff`` had
passed (22:47 to 22:57), beside the top's flow, and passed with the
release bars, with the figures of section 1:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/stp_top.toml --release -j 8`` ran on the top's
databases once its sign-off in ``make signoff`` had passed, beside the
own checks (03:02 to 03:54), and passed with the release bars and the
figures of section 3:

.. code-block:: text

   hold/func/FF pass 0.007318 ns (at least 0), u_register_block/g_feature_word[1].word_value[6]$_DFF_P_/QN to u_bank_array/g_return[0].u_crossbar/rsp_tag[3]$_SDFF_PN0_/SI
   PASS  drc          3 of 3 items passed, 2956 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the views of both levels from the same final
databases (12 minutes, beside the top's release run). Its timing listing gives the top's ``clk_core``
insertion as 330.6 ps at SS, 257.1 ps at TT and 218.5 ps at FF,
as in runs/17, and the views are listed in ``build/handoff/LEVEL/listing.txt``.

Each level's figures were then written to runs/signoff.csv by a run of
its own with ``--record``, since the command takes no ``--record`` in a
release run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The partition's record run passed and wrote its 12 figures, which are
those already in runs/signoff.csv. The top's record run (03:25 to 04:35,
beside the release run) passed and wrote its 17 figures:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Five of them change from those of runs/16 that the record held, as
listed below.

=================  ============  ============
figure             runs/16       release run
=================  ============  ============
setup_slack_ns     0.018002      0.007302
hold_slack_ns      0.006524      0.007318
cell_area_um2      13252.2       13428
power_mw           231.955       231.925
wire_length_um     977307        978954
=================  ============  ============

The layout picture of the README, doc/images/stp_top_run18_eco_hold.png,
was drawn from this run's hold ECO database by ``make top_picture
TOP_STAGE=eco_hold``.

6 Hold Buffers of the First ECO
===============================

The first ECO of run 17, and of this run, put in 3,116 hold buffers, against 1,058 in
runs/16, and its hold repair began at -28.0 ps, where the extracted
route read -12.3 ps at SS and -7.4 ps at FF. Run 17's routed database
was timed with its extraction before and after the ECO's clock edits
alone, with the ECO's own constraints and corners (``build/scratch``,
not committed):

.. code-block:: text

   before SS: 2 endpoints under 10 ps, worst -12.3
   before FF: 13 endpoints under 10 ps, worst -7.4
   clock_slew: clkbuf_leaf_23_clk_core copied as clock_slew_split_1 for 1 of its 3 sinks (56.2 ps at SS)
   after SS: 27 endpoints under 10 ps, worst -12.3
   after FF: 839 endpoints under 10 ps, worst -28.0

The clock slew step copies a leaf buffer for its slowest sink. The copy
and the net that it joins have no parasitics until the ECO's own
extraction, so the resizer takes their wires as zero. The launch clock
of the committed box set in ``u_box_merge`` shows it at FF:

.. code-block:: text

   route   clkbuf_leaf_23_clk_core/Y  (BUFx8, 25.7 fF)  46.9 ps  138.0 ps
           u_committed_gate.u_icg/GCLK                  27.0 ps  165.0 ps
           detected_boxes[118]/CLK                               219.8 ps
   edits   clock_slew_split_1/Y       (BUFx8,  1.6 fF)  12.8 ps  103.9 ps
           u_committed_gate.u_icg/GCLK                  14.3 ps  118.1 ps
           detected_boxes[118]/CLK                               172.9 ps

Every flop behind that gate launched 47 ps early in the repair's view,
and its paths into the skin model's active box set took hold buffers for
a miss that the routed wires do not have. The clock edits alone took the
endpoints under the 10 ps margin at FF from 13 to 839, of the 1,321 that
the repair found after the slew steps as well. So most of the 3,116
buffers pad paths that met hold on the extracted route. They cost area
and a little setup margin, and sign-off's setup and hold passed with
them. The first ECO of runs/16 copied one buffer,
``clkbuf_4_9_0_clk_core_regs``, which drives other clock buffers, and
put in 1,058.

The same mechanism slowed the crossbar's response gate in run 17
(runs/17, section 1.1), in the other direction. A fix would keep
the first ECO's hold repair away from clock nets that its own edits
made, for example by repairing hold only in the hold ECO, which reads
the first ECO's extraction. That was not built or run, since it changes
the flow after the release run.

7 Not Run
=========

- A fix of the top's first ECO, whose hold repair times the clock copies
  of its slew step without wires (section 6). The hold ECO repairs what
  it leaves, and both the 3,116 padding buffers and the copy's 15 ps
  stay in the release.
- The router on the DRT-1231 pin of runs/17, section 4, which stopped the
  first ECO's route here too, and the grid with six M9 straps a bundle
  in a build.
- The flat check's port budgets counted from the top's own registers'
  mean, as sign-off counts them (Checks datasheet, section 4.4).
