# luneville-stp

luneville-stp is the skin-tone protection block of a phone camera ISP. Four
cascade engines run a 20-stage Haar cascade over the luma pyramid that the ISP
scaler writes to memory, the face boxes give a chroma skin model, and every
pixel of the next frame gets a protection weight, a hue-shift limit and a
saturation-gain cap from its Mahalanobis distance to that model. The block is
built for the ASAP7 kit at 1.05 GHz, with 32 fakeram_256x64 macros, as four
hardened cascade-engine partitions (`stp_engine`) and a top (`stp_top`).

![Routed stp_top: four stp_engine partitions along the north edge, the row of 16 bank SRAMs below, the top's logic in the band and the south rows](doc/images/stp_top_run20_eco_close.png)

*The top (447.552 x 299.700 um) of release 1.1, after its closing ECO in run 20 (commit e42b1d5) and before fill, drawn by `make top_picture TOP_STAGE=eco_close` without the threshold-voltage layers and the M8 and M9 grid.*

## Status

Release 1.1 is **not signed off**. The sign-off command gives SIGNOFF PASS
at both levels on the databases of runs 19 and 20, and the project's own
checks pass on them, but the release counts as signed off only when one
`make signoff` from a clean checkout at the release commit passes at every
level with those checks, and no such run has been made. It differs from
release 1.0 (b331e34, runs/18) in the AXI read port, which drops
`axi_arvalid` as soon as `rst_core_n` falls, in the scan shift
constraints, which hold the clock gates' SE pins at 0 (both commit
dbf9e85), and in the top's flow, which ends with a closing ECO (commit
e42b1d5). It was built in two runs:

- run 19: `make signoff` from an empty build folder at dbf9e85 built the
  partition to GDS (the layout of release 1.0 to the cell) and the top
  through its hold ECO; the top failed sign-off there on setup at SS
  (-3.9 ps on one input path) and on slew (one 119-sink net)
- run 20: the top's closing ECO (`eco_close`) and final stage at commit
  e42b1d5, on a copy of run 19's build folder, which ran no earlier stage
  again. The ECO reads the constraints after the extraction, so that port
  budgets count from the extracted clock tree, splits the net, and
  repairs the hold of the `clk_core` to `clk_reg` crossing with both
  clock pins in phase

On those databases `signoff run` gave SIGNOFF PASS at `stp_engine`, whose
figures match those that run 19 recorded, and at `stp_top`, in a run with
`--record` that renewed its figures in runs/signoff.csv, and the
project's own checks passed (runs/20). `signoff run --release` also
passed on both levels with the release bars, comparing every figure with
the record, and `make handoff` wrote the views of both levels from the
same databases. The release notes are in doc/release_notes.rst.

Closed in release 1.1:

- the whole design at full size: four `stp_engine` partitions (LANES = 4)
  and the top with 32 fakeram_256x64 macros, with no fakeram_256x128 view
  in the run-time kit (`make checks` shows that such an instance fails to
  link)
- SIGNOFF PASS at both levels on those databases, with routed clean, DRC
  and LVS clean, setup and hold in both modes at SS, TT and FF with
  extracted parasitics, IR drop within each level's share
- `axi_arvalid` is low at every edge that samples `rst_core_n` low, and
  a slave reset by the pin takes no burst that the block forgets: the top
  bench's `axi_reset` run passes, and fails in every part on the RTL of
  release 1.0 (runs/19, section 1.3)
- the shift constraints of both levels time every register behind a
  clock gate
- bench, coverage, mutants, equivalence and RTL match at both levels, and
  the gate-level runs on the synthesized and final netlists of both
  levels, in which the bench judges the pixel latency and the round trip
- the conflict measurement over a 40,000-cycle window (`make conflict`)
- since release 1.1 the top bench's `skin_fallback` run also checks that
  a frame start drops a finished model, with frame starts 1 to 5 cycles
  after the eof of a frame masked with a computed model and a frame cut
  before its eof (commit 52f19b3). On the release's RTL, which it leaves
  unchanged, the top's bench and coverage check passes at that commit
  and its mutant check gives run 20's counts and survivors
- the project's own checks, each with its bad-input test: scan shift
  through every chain, the four-state reset check, flat timing across the
  hierarchy, the clock report and the cell mix (`make check_tests`)
- both Murphi models pass (`make model`)
- the hand-off views of both levels (`make handoff`), whose timing models
  time the top with its clock pins undriven

Open:

- the release's databases come from two runs (run 19 to the hold ECO,
  run 20 from the closing ECO); no single `make signoff` from an empty
  build folder at the release commit has been run
- the first two ECOs of the top (`eco`, `eco_hold`) read the SDC before
  the SPEF, so they and the closing reports of all three ECOs count port
  budgets from the clock tree without its extracted wires (14 ps early
  at SS in run 19); the closing ECO repairs against the extracted tree,
  and the final stage's report and sign-off read it (runs/20, section 1)
- the closing ECO adds hold buffers on the 32 paths into
  `u_register_cdc.reg_rdata` for the greater of the SS and FF clock pin
  differences (33.7 ps), more than the FF difference (16.1 ps) needs
- the worst slew at SS, 0.3194 ns at `u_bank_array/place15678/A`, lies
  0.6 ps under the 0.32 ns limit; the flow's slew target of 288 ps left
  six nets between the target and the limit without naming them
- the three flops with an asynchronous clear at the AXI read port are
  not on the scan chains, because the kit has no scan flop with an
  asynchronous clear; `rst_core_n` must be held high while the chains
  shift and capture
- a pulse on `rst_core_n` that no `clk_core` edge samples low clears
  `axi_arvalid` without resetting the domain; the Interface
  specification forbids such a pulse, and the block does not detect it
- in shift mode the crossing check takes the scan multiplexers on an
  enable net with a held clock gate SE pin as free, so the flush
  synchronizer's clear is listed under `gated_by` (runs/19, section 2.3)
- fakeram_256x64 has a typical view only, so every figure that rests on
  an SRAM arc is an estimate, and the IR runs count 3 mW for every SRAM
- the top's first ECO times the clock buffers that its slew step copies
  without wires, so its hold repair adds buffers for misses that the
  routed wires do not have; the hold ECO repairs hold on the first ECO's
  extraction (runs/17, section 1, and runs/18, section 6)
- the router stops on a pin without access (DRT-1231) in the first ECO's
  route, which continues from its last saved pass; the probable cause, a
  wire end on a worker's edge, is in runs/17, section 4
- hold repair at the top's tree adds about 10,600 buffers (run 19), most
  of them on scan inputs between flops under different clock gates
- the top's grid has three M9 straps in each bundle where its script asks
  for six, because pdngen removes every second one (runs/17, section 3);
  IR drop and DRC pass sign-off with three
- in the flat check the port budgets count from the mean of every
  register, partitions included, 8 to 11 ps before the top's own mean
  that sign-off uses (Checks datasheet, section 4.4)

The runs, what each decided and its figures are in runs/, with one row of
each in runs/runs.csv.

## Targets and results

The table gives each target against its measured figure, with the run and
commit that gave it. The top's figures come from its sign-off in run 20
(the `--record` run on the databases of commit e42b1d5, runs/20), the
partition's from its sign-off in run 20 on the database that run 19
(`make signoff` from an empty build folder at dbf9e85) built, which is
that of release 1.0 to the cell, and the own checks' from `make own_checks` on the databases of
run 20. Figures that rest on the SRAM's typical view are estimates, and
so are figures from synthesis.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 952 ps at SS with OCV | partition: setup +4.1 ps, hold +5.4 ps in both modes at SS, TT and FF with extracted parasitics; top: setup +9.6 ps at SS, hold +8.1 ps at FF (+14.7 ps at SS), both modes and all three corners pass; flat timing of both netlists: setup +4.1 ps at SS, hold +5.4 ps at FF, both modes | partition sign-off on run 19's database, dbf9e85 (runs/20); top sign-off and flat timing check in run 20, e42b1d5 (runs/20) |
| slew | at most 0.32 ns; partition inputs at most 80 ps (views) | top: no pin over at SS, TT or FF, partition inputs included (worst 0.3194 ns at SS, at `u_bank_array/place15678/A`); clock slew 42.9 ps (at most 60 ps) | top sign-off in run 20, e42b1d5 (runs/20) |
| clk_core port skew | at most 47.6 ps | 28.3 ps at SS, 28.7 ps at TT, 30.0 ps at FF, no port register over | top sign-off in run 20, e42b1d5 (runs/20) |
| pixel latency at the pins | at most 12 cycles | 12; the bench fails on any other count, and sign-off runs it on the final netlists of both levels (gate-level runs `final/test=workload` pass) | bench `test=workload`, 2ba38b6; partition sign-off on run 19's database, dbf9e85 (runs/20); top sign-off in run 20, e42b1d5 (runs/20) |
| lane-features per cycle (reference tiles) | at least 1.0 | 1.292 | bench `test=workload` in the top sign-off of run 20, e42b1d5 (runs/20) |
| engine cycles lost to bank conflicts | reported on a 40,000-cycle workload of reference tiles | 269 per mille over a 40,000-cycle window (engines 275, 272, 265, 266); 192 per mille over the level-12 pass | `make conflict`, 965acb7; bench `test=workload` in the top sign-off of run 20, e42b1d5 (runs/20) |
| pass time (reference pass at the measured rate) | 8.75 million cycles | 2.46 million | `scripts/pass_figures.py --rate 1.292` in `make own_checks`, run 20, e42b1d5 (runs/20) |
| integral read round trip | at most 6 cycles | 5 (request flop to return flop, no contention, derived by the top bench from two passes); the bench fails above 6, and sign-off runs it on the final netlist (`final/test=box_merge` passes) | bench `test=box_merge`, e3f54b5; top sign-off in run 20, e42b1d5 (runs/20) |
| partition cells | 24,000 planned | 24,751 | synthesis, cc2bbc4 (runs/01) |
| top's own cells | 73,000 planned (19,000 in the first plan), ceiling 146,000 | 72,553 logic cells in sign-off's size count (78,677 after synthesis); 96,125 placed with buffers, fill left out | top sign-off in run 20, e42b1d5 (runs/20) |
| SLVT share | at most 35% | partition 17.5% of 28,152 cells, top 19.2% of 96,125 cells, fill left out | `scripts/cell_mix.tcl` in `make own_checks`, run 20, e42b1d5 (runs/20) |
| partition utilization | 54% | 53.5% at the floorplan, 57.2% after routing in sign-off's count, 56.7% in the cell mix check (outlines at the freeze in runs/07) | flow floorplan stage, cc2bbc4; partition sign-off on run 19's database, dbf9e85 (runs/20); `scripts/cell_mix.tcl` in run 20, e42b1d5 (runs/20) |
| power (workload) | reported | partition 29.06 mW (23.83 mW in its four SRAMs); top 232.6 mW with its four partitions and 16 bank SRAMs | partition sign-off on run 19's database, dbf9e85 (runs/20); top sign-off in run 20, e42b1d5 (runs/20) |
| static IR drop | 2.0% top, 1.0% partition | partition 0.531% (fed only at the top's M8 crossings); top 1.439% (VDD, 10.1 mV) and 1.226% (VSS) | partition sign-off on run 19's database, dbf9e85 (runs/20); top sign-off in run 20, e42b1d5 (runs/20) |
| routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS clean; top: route clean in 75 min, first ECO clean after one DRT-1231 stop, hold ECO clean in one run (runs/19), closing ECO clean in one run (51 min), and sign-off's routing, DRC and LVS pass | partition sign-off on run 19's database and the top's flow in run 19, dbf9e85; the top's closing ECO and sign-off in run 20, e42b1d5 (runs/20) |

The rate and the 192 per mille come from the workload run, which streams
the 15 tiles of pyramid level 12 with pixels flowing (a pass of 46,495
cycles at the bench's seed) and reads the performance counters over the
register port. `make conflict` measures the same quantities over exactly
40,000 cycles of steady streaming of the reference tiles of levels 11 and
12 (cycles 30,000 to 70,000 of the pass), from the counters' inputs, for
each engine. A lost cycle is one in which an engine has a read queued at
the top and none granted. Over that window the engines lost 27.5%, 27.2%,
26.5% and 26.6% of their cycles, 26.9% together, and evaluated 1.555
lane-features a cycle (commit 965acb7, Testbench datasheet, section 2.5).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

| target | what it does |
|---|---|
| `make kit` | builds the run-time ASAP7 platform under build/kit without any fakeram_256x128 view |
| `make lint` | Verilator lint of the whole RTL |
| `make checks` | the project's own short checks (pyramid tables, classifier compiler, kit set-up) |
| `make bench` | `signoff run --only lock,design,bench,coverage` on both levels |
| `make mutants` | the sign-off mutant runs of both levels |
| `make place` | synthesis and placement of the partition, synthesis of the top |
| `make early` | `signoff run --early` on both levels |
| `make floorplan_check` | the floorplan and scan check of the placed partition, with its bad-input test |
| `make check_tests_quick` | the bad-input tests of the reset check and the cell mix (in CI) |
| `make check_tests` | the bad-input tests of every own check |
| `make sources` | the IR feed points of both levels, from the top's power grid |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each and the own checks (hours, outside CI); the partition flow runs on THREADS (8), the top's on TOP_THREADS (14), beside the partition's sign-off run |
| `make conflict` | the conflict share and lane-feature rate of each engine over a 40,000-cycle window of the reference tiles (outside sign-off) |
| `make handoff` | the hand-off views of both levels from their final stage into build/handoff, without running the flow: GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, the SDC of each mode and a listing |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, Icarus Verilog 13, KLayout (GDS and layout pictures), Python 3
and, for `make model`, rumur. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Documents

The specification, the interface, the integration notes and the release
notes are in doc/, with a datasheet for each unit in doc/units/. Run
records are in runs/.
