==================================================
Run 19: AXI Read Port Reset and Shift Constraints
==================================================

Run 19 rebuilds both levels after two changes to the signed-off design.
The AXI read port now drops ``axi_arvalid`` as soon as ``rst_core_n``
falls, and the scan shift constraints of both levels hold the clock
gates' SE pins at 0. A new checkout of commit dbf9e85 ran ``make
signoff`` with its build folder linked to an empty folder, at the thread
counts that the Makefile pins. Before the top's flow ended, the checkout
was moved to commit de728ce, which adds the bench's new run, the
documents and the crossing entries of section 2.3 and changes no input
of the flow, so the sign-off runs judged the databases of dbf9e85 with
the configuration and bench of de728ce.

1 axi_arvalid During a Reset of clk_core
========================================

1.1 Cause
---------

The AMBA AXI and ACE Protocol Specification, section A3.1.2, requires a
master to drive ARVALID low during reset, and ``rst_core_n`` is the
port's ARESETn. The ``ar_valid`` flop of the tile fetch was reset only by
the domain's synchronized reset, which asserts two edges after the pin,
so a burst waiting on ``axi_arready`` stayed on ``axi_arvalid`` at the
first two or three edges that sampled the pin low. A NoC reset on the pin
and ready at its release took that burst while the block still worked,
and the block's reset then forgot it, so its beats arrived as beats of a
later burst.

1.2 Fix
-------

The ``ar_valid`` flop is now cleared by ``ar_rst_n`` from
``u_axi_reset`` (``stp_reset_async_sync``), a two-flop synchronizer that
the pin clears at once and that releases at the same edge as the
domain's synchronizer. Synthesis maps the three flops to DFFASRHQNx1.
The kit has no scan flop with an asynchronous clear, so the scan stage
keeps them off the chains (13,921 scan flops instead of 13,922). Every
path from the pin is bounded by one ``clk_core`` period in the top's
constraints, which leaves 522 ps from the pin to ``axi_arvalid`` against
the port's 430 ps output delay.

1.3 Test
--------

The top bench has a new run, ``axi_reset`` (Testbench datasheet,
section 2.3). On the RTL before the fix (cc20dfa) it fails in every part:

.. code-block:: text

   axi_reset burst waiting, 1-cycle pulse: FAIL, axi_arvalid high at E1
   axi_reset burst waiting, 2-cycle pulse: FAIL, axi_arvalid high at E1 E2
   axi_reset burst waiting, 3-cycle pulse: FAIL, axi_arvalid high at E1 E2 E3
   axi_reset burst waiting, 4-cycle pulse: FAIL, axi_arvalid high at E1 E2 E3
   BENCH FAIL 322440.972 ns: burst at 0x12345b8ab0 accepted at E2 of a rst_core_n pulse, before the block's reset was released
   BENCH FAIL 322441.924 ns: burst at 0x12345b8ae0 accepted at E3 of a rst_core_n pulse, before the block's reset was released
   BENCH FAIL 390446.370 ns: 256 beats taken since a 1-cycle pulse, 250 in the bursts accepted after the reset
   axi_reset slave reset with the pin, 1-cycle pulse: FAIL, bursts accepted at E2 E3, 256 beats taken, 250 accepted after the reset
   axi_reset slave reset with the pin, 2-cycle pulse: FAIL, burst accepted at E3, 253 beats taken, 250 accepted after the reset
   BENCH FAIL 14 failures

On the fixed RTL (dbf9e85) it passes:

.. code-block:: text

   axi_reset burst waiting, 4-cycle pulse: PASS, axi_arvalid low at E1 to E4
   axi_reset slave reset with the pin, 1-cycle pulse: PASS, no burst accepted before the release, 250 beats taken, 250 accepted after the reset
   axi_reset slave reset with the pin, 2-cycle pulse: PASS, no burst accepted before the release, 250 beats taken, 250 accepted after the reset
   BENCH PASS

The existing runs ``reset_core`` and ``axi_edges`` also pass on the old
RTL with the slave's new checks, because no burst waits when their pulse
falls. On the old RTL the pass after the reset still gave the right
results, because the forgotten beats arrived during the classifier's
reload, so the fault shows only in the slave's checks and the beat
count. The top's mutant run on the fixed RTL (``--only mutants -j 2``)
passed in 1,224 s. Its four survivors are of the kinds listed in the
Testbench datasheet, section 5, and none lies in the new lines.

2 Clock Gates in the Shift Constraints
======================================

2.1 Cause
---------

The shift constraints of both levels held ``scan_en`` at 1, which
reaches the SE pin of every clock gate. The kit's Liberty gives the
gate's clock arc the condition ``(ENA) + (!ENA * SE)``, and OpenSTA
passes no clock edge through a gate whose SE is held at 1, so every
register behind a gate had no clock in shift mode. The project's flat
check and the hand-off held the gates' SE pins at 0 themselves, but the
delivered shift SDC did not. Two DFFHQNx1 behind one ICGx1 with the
kit's SS Liberty show it:

.. code-block:: text

   scan_en held at 1:
   Warning: There are 2 unconstrained endpoints.
     q
     f2/D
   No paths found.
   gates' SE pins held at 0 as well:
   Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin g/SE.
   f2/D (DFFHQNx1_ASAP7_75t_R)            13.76   76.40   62.64 (MET)

2.2 Fix
-------

Both shift SDC files now hold the gates' SE pins at 0 after ``scan_en``
at 1, with the reason written beside the command, and the flat check and
the hand-off no longer do it themselves. The early run of the partition
on its placed database passed ``constrained`` in both modes, with three
exceptions where run 18 had two, since the case analysis counts as one.

2.3 Crossings in shift mode
---------------------------

A crossing check of the top's placed database with the new constraints
failed in shift mode:

.. code-block:: text

   fail unlisted/shift: 3 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_axi_reset.rst_async_n (clk_core), rst_reg_n (asynchronous) to u_reg_reset.sync_stage1 (clk_reg)
   fail synchroniser/u_register_cdc*request_level: in mode shift, u_register_cdc.flush_level to u_register_cdc.u_flush_sync.sync_stage1: logic between stage 1 (u_register_cdc.u_flush_sync.sync_stage1) and u_register_cdc.u_flush_sync.q takes u_core_reset.rst_sync_n (a clear or an enable goes under gated_by)

The pin reaches ``u_axi_reset`` in shift mode as well, since those flops
have no scan multiplexer, so the reset entry no longer names only the
functional mode. The check also takes the scan multiplexers of flops that
share an enable net with a held SE pin as free in shift mode, and so it
sees the functional inputs of ``u_reg_reset`` and ``u_flush_sync``. The
flush synchronizer is cleared by the domain's synchronized reset, which
now goes under the entry's ``gated_by``. With both changes the check
passed on the same database (9 of 9 items).

3 Partition
===========

The partition's RTL and flow did not change, and its flow gave the
figures of run 18 to the cell. Its sign-off in ``make signoff`` failed
only its record, on the new exception count:

.. code-block:: text

   FAIL  record       13 of 14 items passed, 0 s
           fail exceptions: 3, recorded as 2 (within 0.02)
   SIGNOFF FAIL stp_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/stp_engine.toml --record`` on the same databases
wrote the new count to runs/signoff.csv and passed:

.. code-block:: text

   figures: synth_cells=24747 die_area_um2=12034 core_area_um2=11555 cell_area_um2=3740.2 wire_length_um=1.3829e+05 power_mw=29.057 period_ns=0.952 setup_slack_ns=0.004065 hold_slack_ns=0.005408 timed_endpoints=13394 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS stp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4 Top
=====

The top's flow started when the partition's views were written (13:52)
and was laid out again from synthesis. Synthesis mapped the three flops
of section 1.2 to DFFASRHQNx1, and the scan stage swapped the other
13,921 flops. Placement and the clock tree gave figures close to run
18's, with more hold buffers at the tree (10,648 against about 7,700):

.. code-block:: text

   scan: 13921 flops swapped for scan flops, 3 with asynchronous clear kept off the chains
   place: worst slack 2.3 ps, total negative slack 0.0 ps
   cts: SS setup 4.3 ps (tns 0.0), hold 13.5 ps
   cts: FF setup 156.6 ps (tns 0.0), hold 8.5 ps
   grt_routed: SS setup -23.2 ps (tns -1337.0), hold -8.5 ps
   grt: SS setup 10.9 ps (tns 0.0), hold 14.3 ps
   grt: FF setup 151.3 ps (tns 0.0), hold -0.0 ps
   route: 0 router violations
   route_extracted: SS setup -11.4 ps (tns -13.4), hold -18.2 ps
   route_extracted: FF setup 156.5 ps (tns 0.0), hold -0.8 ps

The detailed route ended clean in 75 minutes (run 18: 49). The first ECO
inserted 1,068 hold buffers (run 18: 3,116) and touched 4,204 nets. Its
route stopped on the D pin of
``u_register_block/g_sw_box[19].word_value[3]`` (DRT-1231) after 51
minutes, and its second run moved that flop by 108 DBU, went on from the
saved pass and ended clean (100 minutes for both runs, 36 GB at the
peak):

.. code-block:: text

   eco_before: SS setup 1.0 ps (tns 0.0), hold -27.6 ps
   eco_before: FF setup 168.6 ps (tns 0.0), hold -11.2 ps
   eco_route: 0 router violations
   eco_route: 2908 nets routed again, 1141 new nets
   eco: SS setup 9.2 ps (tns 0.0), hold 12.7 ps
   eco: FF setup 168.7 ps (tns 0.0), hold -0.1 ps

The hold ECO found 90 endpoints under its margin on the first ECO's
extraction, inserted 89 hold buffers and touched 339 nets.

The hold ECO's route ended clean in one run (557 nets routed again, 89
new nets), and the final stage placed fill and extracted again:

.. code-block:: text

   eco_hold: SS setup 9.0 ps (tns 0.0), hold 12.8 ps
   eco_hold: FF setup 168.8 ps (tns 0.0), hold 9.5 ps
   cells: 95991, area 13340.1 um2, LVT 25.2%, RVT 55.7%, SLVT 19.2%
   final: SS setup -5.0 ps (tns -6.1), hold 14.5 ps
   final: FF setup 157.7 ps (tns 0.0), hold 9.8 ps

The top reached GDS at 19:01, in 5 h 9 min (run 18: 3 h 49 min), of
which the first ECO's route took 100 minutes and the hold ECO 44.

5 Sign-Off
==========

The top's sign-off in ``make signoff`` ran with the configuration of
de728ce and failed on three checks of the new layout:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 119 s
   FAIL  structure    5 of 7 items passed, 134 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_10
           fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_9
   PASS  crossings    9 of 9 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 358 s
   FAIL  electrical   7 of 13 items passed, 657 s
           fail slew/func/SS: 25 pins over; worst u_mask_datapath/place15992/A 0.3335 ns (at most 0.32), u_mask_datapath/_24521_/A 0.3334 ns (at most 0.32)
           fail slew/func/FF: 30 pins over; worst u_mask_datapath/place15992/A 0.3519 ns (at most 0.32), u_mask_datapath/_24521_/A 0.3518 ns (at most 0.32)
   FAIL  slack        47 of 48 items passed, 668 s
           fail setup/func/SS: -0.003947 ns (at least 0), pix_in_y[8] to u_pixel_input.pin_luma[8]$_SDFF_PN0_/D; 1 of 30080 endpoints miss, by 0.003947 ns in all

Bench, coverage, crossings, equivalence, parasitics, corners, macros,
grid, power and mutants passed, and so did the gate-level runs of all
nine bench runs on both netlists (``gatesim``, 18 of 18 items), in which
the DFFASRHQNx1 flops take their model from the kit's Liberty.

The three causes, read from the reports:

- The scan stitching placed the lockup latch between the ``clk_reg``
  flops and the ``clk_core`` flops on chain 10 instead of chain 9,
  because the chains are cut by location. The latch entry now names
  ``scan_lockup_*``, which is true of any placement. This is a
  configuration change and needs no new layout.
- ``u_mask_datapath/net15992``, driven by one BUFx12
  (``u_mask_datapath/place15993``), has 119 sinks, and its far pins see
  0.33 ns at SS and 0.35 ns at FF against 0.32 ns. Nothing in the flow
  limits fanout, and no stage after placement split the net.
- The input path from ``pix_in_y[8]`` to its pin register runs through
  four hold buffers. Its capture register's clock comes 31 ps before the
  port registers' mean, from which the 620 ps input budget counts. The
  hold ECO's report read +9.0 ps, and the final stage -5.0 ps (-3.9 ps
  in sign-off). The difference is the mean itself, which the ECO stages
  measured before reading the SPEF (runs/20, section 1.1).

The last two need a new ECO on the routed database, which was not built
in this run. The top of run 19 is therefore not signed off, and neither
``signoff run --release``, ``--record`` on the top nor ``make handoff``
was run on it.

6 Not Run
=========

- An ECO that splits ``u_mask_datapath/net15992`` and recovers the 5 ps
  on the ``pix_in_y[8]`` path, with its route and a new top sign-off.
- The top's sign-off with the ``scan_lockup_*`` entry.
- The project's own checks on run 19's databases. ``make signoff`` runs
  them after the top's sign-off, and their results are not in this
  record.
- The top's DRC, LVS and IR checks of this sign-off run had not reported
  when this record was written.
