==========================================================
Run 13: Routed ECO of the Top, Clock Slew and Scan Crossing
==========================================================

The build folder of run 12 was kept. The partition was not changed: its
databases and views are those of run 11 (flow of ba5c964). The top's
routed database and its extraction are those of run 12 (route of commit
f1cb6a0, clean after eight passes). This run reworks and runs the routed
ECO stage and the final stage on that route, and signs the result off.

The functional SDC of the top changed (section 2). It is a prerequisite
of the placement stage by date only: the flow's sessions read the branch
for ``scan_free``, whose one change (hold kept from ``clk_reg`` to
``clk_core``) the ECO applies. The top's placement, tree, global route,
route and extraction were therefore marked up to date by ``touch`` in
their order, not run again; a build from an empty folder runs them all.

1 What Run 12's Sign-off Left Open
==================================

Read from sign-off's report of run 12 (the final stage made from the
clean route without its ECO):

- DRC passed: 0 violations on 270 of the die's 1,350 windows (94,455
  stock markers in 16 rules that stock blocks break too, not judged). The
  levels check passed. Goals could not be judged, because that run left
  out the bench, whose figures the goals read.
- Clock slew at TT: 97.5 ps against 60 ps at 17 register clock pins. An
  own STA of the same database at SS and TT (``get_property slew_max`` on
  every clock net's sinks) lists the cause: the leaf buffer of the
  response clock of the first crossbar
  (``clkbuf_4_11__f_u_bank_array/g_return[0].u_crossbar/response_clk``)
  stands at x = 137.9 um while its 15 register sinks lie at x = 208 to
  229 um; further single pins over 55 ps at SS hang on branch buffers of
  the register tree (the first stage of the request synchronizer at
  92.7 ps, ``s3_term_cr[0]`` at 77.5 ps) and on two leaf buffers that
  drive clock gates. The slew is set by the wire: 102.1 ps at SS and
  97.5 ps at TT at the worst pin.
- Constrained: in functional mode no bound on the path from ``scan_in[9]``
  to ``u_register_cdc.held_wdata[8]``, the first ``clk_reg`` flop of
  chain 9. The scan inputs have their input delay against ``clk_core``,
  so this path is a crossing, and the false path from the scan inputs
  left it unbounded.
- Shift hold -19.8 ps at FF at the first stage of the request
  synchronizer: a path from ``clk_reg`` to ``clk_core``, whose hold the
  functional SDC cuts in every session, so the flow's hold repair never
  saw it, while shift mode times it with both clocks in phase.
- Setup at SS -28.2 ps, ``s5_cr[5]`` to ``s6_index[4]``: the path ends in
  370 um of wire from the mask datapath's logic at x = 394 um to the flop
  at x = 25 um, by the weight lookup; 200 um of it is one segment driven
  by a BUFx10 (``place10458`` to ``place10456``), 156 ps.

2 Changes
=========

- SDC: in functional mode the scan inputs are cut to ``clk_core`` only,
  and bounded into ``clk_reg`` at ten core cycles; the flow's sessions
  keep hold from ``clk_reg`` to ``clk_core``.
- ECO clock edits, before the data repairs, on the extracted parasitics:
  where a register, clock-gate or macro clock pin sees more than 55 ps at
  SS, a copy of the net's driver at the centre of those pins drives them,
  or the driver moves there if every sink is over.
- ECO route: a pin without access (DRT-1231) moves its cell by up to two
  sites within its row before the router runs again.

3 Tries that Did Not Stand
==========================

Each try ran the ECO stage from the routed database on 8 or 14 threads.

=====  ============================================  ==========================================
Try    Change                                        Result
=====  ============================================  ==========================================
a      commit 8b98094's ECO (neighbours within four  repair as in run 12 (setup -6.6 ps on its
       sites of a changed cell in its row)           estimate, 1,393 hold buffers); 5,461 nets
                                                     touched; DRT-1231 on
                                                     ``u_skin_model/sum_cr2[11]`` SE after 20
                                                     minutes of the first pass, as in run 12,
                                                     then again on the retry; stopped
b      router's pin access run before the route      every standard-cell pin of the legalized
       and read back (a checkpoint                   database had a preferred access point
       ``eco_legal.odb``)                            (0 of 330,295 without); the flop and its
                                                     neighbours had not moved, and its scan
                                                     enable net kept its wires; so the router's
                                                     stop is not a missing access point in the
                                                     database, and the retry now moves the cell
c      estimates of new nets from the global         repair stopped: EST-0104 after the clock
       routes, SPEF read over them                   edits; with the edits first, RSZ-0074 (a
                                                     scan-enable net's route reached 1 of 12
                                                     pins)
d      estimates from the placement; design repair   after repair_design setup read -86.7 ps at
       with a 150 um wire limit                      s6_index[4] (304 buffers on 262 nets), and
                                                     setup repair stopped in the incremental
                                                     global route (GRT-0703)
e      no estimates; clock edits as two copies on    setup read -68.8 ps before repair (the
       new nets in place of each driver              copies' new nets bare, one of them on the
                                                     clock path of s6_index[4]); repair reached
                                                     -45.8 ps, 2,066 hold buffers; stopped at the
                                                     route, since its figures rested on bare
                                                     clock wires
f      commit 27fb154: no estimates; clock edits as  repair as in section 4 (setup -6.9 ps, hold
       a copy for the pins over the limit, the       +10.0 ps on its estimate, 1,609 hold
       routed driver keeping the rest                buffers, 6,101 nets touched); DRT-1231 on
                                                     the same SE pin after 20 minutes, and the
                                                     retry stopped on an error of its own
                                                     ("invalid command name": the row list was
                                                     called as a command); fixed in 529dfe3
=====  ============================================  ==========================================

4 Routed ECO (try g, commit 529dfe3)
====================================

The stage ran on 14 threads from 17:47 (``make -C flow THREADS=14
stp_top_final``). Its lines, as printed:

.. code-block:: text

   eco_before: SS setup -28.2 ps (tns -284.2), hold -22.2 ps
   eco_before: FF setup 162.2 ps (tns 0.0), hold -30.3 ps
   clock_slew: clkbuf_4_11__f_u_bank_array\/g_return\[0\].u_crossbar\/response_clk moved to the centre of its 15 sinks (102.1 ps at SS)
   clock_slew: clkbuf_4_1__f_u_bank_array\/g_return\[0\].u_crossbar\/response_clk copied as clock_slew_split_0 for 1 of its 10 sinks (62.6 ps at SS)
   clock_slew: clkbuf_4_10__f_u_bank_array\/g_return\[0\].u_crossbar\/response_clk copied as clock_slew_split_1 for 6 of its 10 sinks (58.3 ps at SS)
   clock_slew: clkbuf_leaf_43_clk_core copied as clock_slew_split_2 for 1 of its 2 sinks (72.8 ps at SS)
   clock_slew: clkbuf_leaf_10_clk_core copied as clock_slew_split_3 for 2 of its 3 sinks (61.5 ps at SS)
   clock_slew: clkbuf_4_12__f_clk_core_regs copied as clock_slew_split_4 for 1 of its 10 sinks (92.7 ps at SS)
   clock_slew: clkbuf_4_9__f_clk_core_regs copied as clock_slew_split_5 for 1 of its 10 sinks (77.5 ps at SS)
   clock_slew: clkbuf_4_5__f_clk_core_regs copied as clock_slew_split_6 for 3 of its 10 sinks (69.3 ps at SS)
   clock_slew: clkbuf_4_4__f_clk_core_regs copied as clock_slew_split_7 for 1 of its 8 sinks (67.4 ps at SS)
   clock_slew: 31 sinks over 55.0 ps at SS; 8 drivers copied, 1 moved
   eco: 6101 nets touched (3255 on changed cells, 2846 on their neighbours)
   eco: 6156 nets without wires
   eco: route try 1 stopped on u_skin_model/sum_cr2\[11\]$_DFF_P_/SE without access; u_skin_model/sum_cr2\[11\]$_DFF_P_ moved by 108 DBU, nets clknet_leaf_9_u_skin_model\/sums_clk, u_skin_model/_01995_, u_skin_model/_01582_, net2931, net23335 routed again

Hold before repair is worse than in run 12 (-22.2 ps at SS, -30.3 ps at
FF, against +1.4 and -10.1 ps) because the flow now times hold from
``clk_reg`` to ``clk_core`` (section 2). The resizer's tables, on the
routed SPEF with the ECO's new nets taken as bare pins:

- design repair: 101 slew violations, 31 cells resized, 8 buffers in 80
  nets;
- setup: from -28.5 ps (98 endpoints) to -6.9 ps at
  ``u_mask_datapath/s6_index[4]`` (1 endpoint), 40 cells resized and 20
  pins swapped; the drivers of the path could not be buffered
  (RSZ-0075, makeBufferedNet failed);
- hold: 1,416 endpoints, 1,609 buffers, worst +10.0 ps.

The retry's first pass of the router went past the point of the earlier
stop with no DRT-1231.

5 Sign-off of the Partition
===========================

The partition's sign-off ran again at commit 529dfe3 on the databases and
views of run 11 (``signoff run signoff/stp_engine.toml -j 2``, 17:13 to
18:17, beside the top's ECO stage), since the flow's shared scripts had
changed since its last run (none of the changes reaches the partition's
path). Its last lines:

.. code-block:: text

   figures: synth_cells=24747 die_area_um2=12034 core_area_um2=11555 cell_area_um2=3740.2 wire_length_um=1.3829e+05 power_mw=29.057 period_ns=0.952 setup_slack_ns=0.004065 hold_slack_ns=0.005408 timed_endpoints=13394 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 The ECO's Detailed Route
==========================

The router's passes on the 6,156 nets without wires and their
surroundings, 14 threads, peak 36.4 GB:

=====  ==========================  ==========  ===================================
Try    Pass                        Markers     Time
=====  ==========================  ==========  ===================================
1      0 (stopped at 60%)          --          about 20 min, DRT-1231 on
                                               ``u_skin_model/sum_cr2[11]`` SE
2      0                           18,761      38 min 6 s
2      1                           8,186       35 min 33 s
2      2 (stopped at 20%)          --          3 min 24 s, DRT-1231 on
                                               ``u_bank_array/g_return[2].u_crossbar/rsp_data[28]``
                                               D; the cell moved by 108 DBU
3      0                           --          running from 19:55 when this
                                               record was written
=====  ==========================  ==========  ===================================

The first move did what it was for: the first pass went past the point
of the earlier stop, and sum_cr2[11] was not named again. But a retry
starts the router again from its first pass, and a second pin without
access came in the third pass, so each stop costs the passes before it
(about 75 minutes here). The session ended before the third try could
finish, so this run has no finished ECO database, no final stage made
from it and no sign-off of it. The final stage in the build folder is
still run 12's, made from the clean route.

7 What Is Left for the Next Run
===============================

- The ECO route must not lose its passes at a DRT-1231 stop. The route
  stage's continuation (a database saved every few passes and a run that
  keeps every wire) is the model; a DRT-1231 retry would then cost one
  pass, not all. The two pins named so far (sum_cr2[11] SE and
  rsp_data[28] D of the third crossbar) sit in the ECO's checkpoint
  (``eco_legal.odb``, before the route) as in the route, with the same
  cells within 2 um and one row of them (compared cell by cell), so the
  cause inside the router is not known.
- Setup at the mask datapath's stage 6 stays about 6.9 ps short on the
  ECO's estimate; its capture flops sit 370 um west of its logic, and
  only a new placement of the mask datapath by its data flow or an RTL
  split of the stage removes the long wire.
- Sign-off of the finished ECO: slack, electrical, clocks and constrained
  are fixed at their causes (sections 2 and 4) but not judged.
