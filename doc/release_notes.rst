.. ----------------------------------------------------------------------
.. release_notes.rst    What release 1.0 of the block contains
.. ----------------------------------------------------------------------

==============================================================
luneville-stp Skin-Tone Protection Block: Release 1.0 Notes
==============================================================

1 Release
=========

Release 1.0 delivers ``stp_top``, the skin-tone protection block, as one
hard block for the ASAP7 kit at 1.05 GHz. It contains four instances of
the hardened cascade engine ``stp_engine`` and 16 fakeram_256x64 bank
SRAMs of its own, 32 fakeram_256x64 macros in all, and no
fakeram_256x128.

The release was built by one ``make signoff`` run from an empty build
folder at commit b331e34 (runs/18). Both levels were then run through
``signoff run --release``, and ``make handoff`` wrote the views of
section 2 from the same databases.

2 Contents
==========

The release consists of the repository at its release commit and the
views that ``make handoff`` builds from it. None of the built files is
committed, since each is rebuilt from the checkout and the installed
tools.

=============================  ===========================================================
Item                           Where
=============================  ===========================================================
RTL and testbench              rtl/ and tb/ (the RTL frozen at 2ba38b6, one change since), with the reference model in scripts/ and the Murphi models in model/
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

The figures of the release run are listed below. Timing is with
extracted parasitics and 5% OCV, and figures that rest on the SRAM's
typical view are estimates.

============================  =======================  ==========================================
Figure                        Limit                    Release run
============================  =======================  ==========================================
setup, both modes             at least 0 at SS         partition +4.1 ps, top +7.3 ps
hold, both modes              at least 0 at SS, TT,    partition +5.4 ps, top +7.3 ps (at FF)
                              FF
flat timing of both levels    at least 0               setup +4.1 ps at SS, hold +2.4 ps at FF
clk_core port skew (top)      at most 47.6 ps          23.8 ps at SS, 20.3 ps at TT, 21.3 ps at FF
clock slew (top)              at most 60 ps            45.6 ps
static IR drop                2.0% top, 1.0%           top 1.165% (VSS, 8.15 mV), partition
                              partition                0.531%
power on the workload         reported                 top 231.9 mW, partition 29.06 mW
pixel latency at the pins     at most 12 cycles        12, on the final netlists
integral read round trip      at most 6 cycles         5, on the final netlist of the top
lane-features per cycle       at least 1.0             1.292
engine cycles lost to bank    reported                 269 per mille over a 40,000-cycle
conflicts                                              window (``make conflict``)
synthesized cells             at most 48,000 and       partition 24,747, top's own logic 78,686
                              146,000                  (72,562 in sign-off's count)
placed cells                  reported                 partition 28,152, top 97,121, fill left
                                                       out
SLVT share                    at most 35%              partition 17.5%, top 18.5%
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
  without wires, so its hold repair adds about 3,100 buffers that the
  routed wires do not need, and one copy slows a clock gate's branch by
  15 ps once routed. The hold ECO repairs hold on the first ECO's
  extraction (runs/18, section 6).
- The top's grid has three M9 straps in each bundle where its script asks
  for six. IR drop and DRC are signed off with three.
- The project's flat timing counts the port budgets from the mean of
  every register, partitions included, 8 to 11 ps before the mean that
  the top's sign-off uses.
- Mutants survive the benches: 1 of 30 and 3 of 20 control mutants at
  the top, 2 of 30 and 2 of 20 at the partition in the release run. The
  Testbench datasheet, section 5, gives the reason for each.

5 Open Items
============

The items listed below are open in this release.

- The top's first ECO keeps its clock slew step and its hold repair on
  wireless copies (section 4). A fix, repairing hold only in the hold
  ECO, was not built.
- The top's grid with six M9 straps a bundle was built on the grid alone
  and not carried into a build.
- The SRAM views of fakeram_256x64 at SS and FF, from the SRAM release,
  would turn the estimates of section 4 into sign-off figures.
