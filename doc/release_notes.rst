.. ----------------------------------------------------------------------
.. release_notes.rst    What release 1.1 of the block contains
.. ----------------------------------------------------------------------

==============================================================
luneville-stp Skin-Tone Protection Block: Release 1.1 Notes
==============================================================

1 Release
=========

Release 1.1 delivers ``stp_top``, the skin-tone protection block, as one
hard block for the ASAP7 kit at 1.05 GHz. It contains four instances of
the hardened cascade engine ``stp_engine`` and 16 fakeram_256x64 bank
SRAMs of its own, 32 fakeram_256x64 macros in all, and no
fakeram_256x128.

The release was built in two runs. ``make signoff`` from an empty build
folder at commit dbf9e85 (runs/19) built the partition to GDS and the top
through its hold ECO. The top's closing ECO and final stage then ran at
commit e42b1d5 on a copy of that build folder (runs/20), which ran no
earlier stage again. The sign-off command passed on both levels with the
configuration of that commit, the top in a run with ``--record`` and
the partition against the figures that run 19 recorded, and then in a
run with ``--release`` on each level. The project's own checks passed,
and ``make handoff`` wrote the views of section 2 from the same
databases. A ``make signoff`` from an empty build folder at the release
commit, which would run the same stages in one run, was not made, so
release 1.1 is not signed off until one such run passes at every level
with the project's own checks.

1.1 Changes since release 1.0
-----------------------------

The changes listed below are in the RTL, the constraints and the flow of
this release. The top was laid out again from synthesis, and the
partition's layout is that of release 1.0 to the cell.

- ``axi_arvalid`` falls as soon as ``rst_core_n`` falls and stays low
  until the ``clk_core`` domain works again (Interface specification,
  sections 3.1 and 5.2). In release 1.0 a burst waiting on
  ``axi_arready`` stayed on ``axi_arvalid`` for up to three edges after
  the pin fell, against the AMBA AXI and ACE Protocol Specification,
  section A3.1.2. The flop and its reset synchronizer are the block's
  only flops with an asynchronous clear and are not on the scan chains.
- The scan shift constraints of both levels hold the clock gates' SE pins
  at 0, so that every register behind a clock gate is timed in shift
  mode (Integration Notes, section 2.1). With the constraints of release
  1.0, a chip timing run found those registers unclocked in shift mode.
- The top's flow ends with a closing ECO (Flow datasheet, section 11.3).
  It times the port budgets from the extracted clock tree, splits data
  nets of many sinks that are over the slew target on their routed
  wires, and repairs the hold of the crossings from ``clk_core`` into
  ``clk_reg`` with both clock pins in phase, as the chip drives them in
  shift mode (Integration Notes, section 6.3).

2 Contents
==========

The release consists of the repository at its release commit and the
views that ``make handoff`` builds from it. None of the built files is
committed, since each is rebuilt from the checkout and the installed
tools.

=============================  ===========================================================
Item                           Where
=============================  ===========================================================
RTL and testbench              rtl/ and tb/ (the RTL frozen at 2ba38b6, two changes since), with the reference model in scripts/ and the Murphi models in model/
constraints by mode            constraints/
flow scripts                   flow/ (synthesis through ECO, GDS and hand-off)
kit set-up script              scripts/kit_setup.sh, with its test in ``make checks``
sign-off configuration         signoff/, with the locked limits
views of both levels           build/handoff/LEVEL/ after ``make handoff`` (Integration
                               Notes, section 2)
documents                      doc/ (Specification, Interface Specification, Integration
                               Notes, unit datasheets, Design Review)
run records                    runs/
=============================  ===========================================================

3 Figures
=========

The figures of the release's databases are listed below: the top's from
its sign-off in run 20, the partition's from its sign-off on run 19's
database, and the flat timing, cell mix and pass time from the project's
own checks in run 20. Timing is with extracted parasitics and 5% OCV,
and figures that rest on the SRAM's typical view are estimates.

============================  =======================  ==========================================
Figure                        Limit                    Release
============================  =======================  ==========================================
setup, both modes             at least 0 at SS         partition +4.1 ps, top +9.6 ps
hold, both modes              at least 0 at SS, TT,    partition +5.4 ps, top +8.1 ps (at FF)
                              FF
flat timing of both levels    at least 0               setup +4.1 ps at SS, hold +5.4 ps at FF
clk_core port skew (top)      at most 47.6 ps          28.3 ps at SS, 28.7 ps at TT, 30.0 ps at FF
clock slew (top)              at most 60 ps            42.9 ps
signal slew (top)             at most 0.32 ns          0.3194 ns at SS (worst pin)
static IR drop                2.0% top, 1.0%           top 1.439% (VDD, 10.1 mV), partition
                              partition                0.531%
power on the workload         reported                 top 232.6 mW, partition 29.06 mW
pixel latency at the pins     at most 12 cycles        12, on the final netlists
integral read round trip      at most 6 cycles         5, on the final netlist of the top
lane-features per cycle       at least 1.0             1.292
engine cycles lost to bank    reported                 269 per mille over a 40,000-cycle
conflicts                                              window (``make conflict``)
synthesized cells             at most 48,000 and       partition 24,747, top's own logic 78,677
                              146,000                  (72,553 in sign-off's count)
placed cells                  reported                 partition 28,152, top 96,125, fill left
                                                       out
SLVT share                    at most 35%              partition 17.5%, top 19.2%
routing, DRC, LVS             clean                    clean at both levels
============================  =======================  ==========================================

4 Known Limits
==============

The limits listed below are known and are not fixed in this release.

- fakeram_256x64 has a typical view only. Every corner's timing uses it,
  derated by 10%, so every figure that rests on an SRAM arc is an
  estimate.
- The IR runs count 3 mW for every SRAM macro, and the top's IR run
  assumes the bump array of the Integration Notes, section 5.2.
- The kit has one set of extraction rules, which serves every corner.
- The kit has no GDS of fakeram_256x64, so that cell is empty in the GDS
  of both levels.
- The SDC files source /opt/signoff/sdc.tcl for ``at_mean_arrival``.
- The router stops on a pin that it cannot reach (DRT-1231) in the top's
  first ECO, and the route continues from its last saved pass. The
  probable cause is in runs/17, section 4.
- The top's first ECO times the clock buffers that its slew step copies
  without wires, so its hold repair adds buffers that the routed wires do
  not need. The hold ECO repairs hold on the first ECO's extraction
  (runs/18, section 6).
- The top's first two ECOs read the SDC before the SPEF, so they count
  port budgets from the clock tree without its extracted wires. The
  closing ECO repairs against the extracted tree (runs/20, section 1).
- The closing ECO's crossing repair uses the greater of the clock pins'
  differences at SS and FF (33.7 ps), more than FF needs, so the 32
  paths into ``u_register_cdc.reg_rdata`` carry more hold buffers than
  needed.
- The worst signal slew at SS lies 0.6 ps under the limit (0.3194 ns at
  ``u_bank_array/place15678/A``).
- The top's grid has three M9 straps in each bundle where its script asks
  for six. IR drop and DRC pass sign-off with three.
- The project's flat timing counts the port budgets from the mean of
  every register, partitions included, 8 to 11 ps before the mean that
  the top's sign-off uses.
- Mutants survive the benches: 1 of 30 and 3 of 20 control mutants at
  the top in run 20, 2 of 30 and 2 of 20 at the partition in run 19. The
  Testbench datasheet, section 5, gives the reason for each.

5 Open Items
============

The items listed below are open in this release.

- The release's databases come from two runs: run 19 built both levels
  from an empty build folder through the top's hold ECO, and run 20 the
  top's closing ECO and final stage. No single ``make signoff`` from an
  empty build folder at the release commit has been run.
- The top's first ECO keeps its clock slew step and its hold repair on
  wireless copies (section 4). A fix, repairing hold only in the hold
  ECO, was not built.
- The first two ECOs' reading of the SDC before the SPEF (section 4) is
  not mended in their scripts; a change there would alter both ECOs'
  results and needs a build of its own.
- The top's grid with six M9 straps a bundle was built on the grid alone
  and not carried into a build.
- The SRAM views of fakeram_256x64 at SS and FF, from the SRAM release,
  would turn the estimates of section 4 into sign-off figures.
