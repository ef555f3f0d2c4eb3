# luneville-stp

luneville-stp is the skin-tone protection block of a phone camera ISP. Four
cascade engines run a 20-stage Haar cascade over the luma pyramid that the ISP
scaler writes to memory, the face boxes give a chroma skin model, and every
pixel of the next frame gets a protection weight, a hue-shift limit and a
saturation-gain cap from its Mahalanobis distance to that model. The block is
built for the ASAP7 kit at 1.05 GHz, with 32 fakeram_256x64 macros, as four
hardened cascade-engine partitions (`stp_engine`) and a top (`stp_top`).

![Routed stp_top: four stp_engine partitions along the north edge, the row of 16 bank SRAMs below, the top's logic in the band and the south rows](doc/images/stp_top_run18_eco_hold.png)

*The top (447.552 x 299.700 um) as released, after its hold ECO in the release run (run 18, commit b331e34) and before fill, drawn by `make top_picture TOP_STAGE=eco_hold` without the threshold-voltage layers and the M8 and M9 grid.*

## Status

Release 1.0, at commit b331e34 (runs/18), is signed off at both levels.
Since then the AXI read port drops `axi_arvalid` as soon as `rst_core_n`
falls, and the scan shift constraints of both levels hold the clock
gates' SE pins at 0 (commit dbf9e85). Their rebuild, run 19 (`make
signoff` from an empty build folder at dbf9e85, judged with the
configuration and bench of de728ce), gave:

- `stp_engine`: the layout of release 1.0 to the cell, **signed off**
  again (SIGNOFF PASS in the `--record` run that renewed its exception
  count in runs/signoff.csv)
- `stp_top`: laid out again to GDS; it failed sign-off on setup at SS
  (-3.9 ps, one input path) and on slew (one 119-sink net). Run 20 added
  a closing ECO stage (`eco_close`), which times port budgets from the
  extracted clock tree and splits the net. Its first version (commit
  94af21c) gave **SIGNOFF PASS** at the top (setup +9.5 ps at SS, hold
  +8.0 ps at FF; runs/20, section 3), but its hand-off models, which
  leave the clock pins undriven, read shift hold of -4.3 ps at FF on the
  `clk_core` to `clk_reg` crossing with the two clock pins in phase. The
  stage's second version (e42b1d5) repairs that crossing; its build and
  sign-off are not recorded at this commit, and no views of the current
  RTL are delivered.

So the current RTL is open at the top, and the figures below are those
of release 1.0, whose RTL is that of b331e34.

Closed for the current RTL:

- `axi_arvalid` is low at every edge that samples `rst_core_n` low, and
  a slave reset by the pin takes no burst that the block forgets: the top
  bench's `axi_reset` run passes, and fails in every part on the RTL of
  release 1.0 (runs/19, section 1.3); in run 19's top sign-off the
  bench, the gate-level runs on both netlists, coverage, mutants,
  equivalence and the crossing check pass
- the shift constraints of both levels time every register behind a
  clock gate; the partition's sign-off with them passes (run 19)

Closed in release 1.0 (b331e34):

- the whole design at full size: four `stp_engine` partitions (LANES = 4)
  and the top with 32 fakeram_256x64 macros, with no fakeram_256x128 view
  in the run-time kit (`make checks` shows that such an instance fails to
  link)
- both levels in one `make signoff` from an empty build folder, with the
  release bars: routed clean, DRC and LVS clean, setup and hold in both
  modes at SS, TT and FF with extracted parasitics, IR drop within each
  level's share
- bench, coverage, mutants, equivalence and RTL match at both levels, and
  the gate-level runs on the synthesized and final netlists of both
  levels, in which the bench judges the pixel latency and the round trip
- the conflict measurement over a 40,000-cycle window (`make conflict`)
- the project's own checks, each with its bad-input test: scan shift
  through every chain, the four-state reset check, flat timing across the
  hierarchy, the clock report and the cell mix (`make check_tests`)
- both Murphi models pass (`make model`)
- the hand-off views of both levels (`make handoff`)

Open:

- the top of the current RTL: the closing ECO that repairs the shift
  hold of the `clk_core` to `clk_reg` crossing with the clock pins in
  phase (e42b1d5) has not been signed off; the first closing ECO
  (94af21c) passes sign-off but misses that hold by 4.3 ps at FF in the
  hand-off models (runs/20, section 3)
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
  without wires, so its hold repair adds about 3,100 buffers for misses
  that the routed wires do not have, and one copy slows a clock gate's
  branch by 15 ps once routed; the hold ECO repairs hold on the first
  ECO's extraction (runs/17, section 1, and runs/18, section 6)
- the router stops on a pin without access (DRT-1231) in the first ECO's
  route, which continues from its last saved pass; the probable cause, a
  wire end on a worker's edge, is in runs/17, section 4
- hold repair at the top's tree adds about 7,700 buffers, most of them on
  scan inputs between flops under different clock gates
- the top's grid has three M9 straps in each bundle where its script asks
  for six, because pdngen removes every second one (runs/17, section 3);
  IR drop and DRC are signed off with three
- in the flat check the port budgets count from the mean of every
  register, partitions included, 8 to 11 ps before the top's own mean
  that sign-off uses (Checks datasheet, section 4.4)

The runs before run 18, what each decided and its figures are in runs/,
with one row of each in runs/runs.csv.

## Targets and results

The table gives each target against its measured figure, with the run and
commit that gave it. Every figure of the two levels comes from the release
run, `make signoff` from an empty build folder at commit b331e34
(runs/18), and from `signoff run --release` on its databases, whose
figures are the same. Figures that rest on the SRAM's typical view are
estimates, and so are figures from synthesis.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 952 ps at SS with OCV | partition: setup +4.1 ps, hold +5.4 ps in both modes at SS, TT and FF with extracted parasitics; top: setup +7.3 ps at SS, hold +7.3 ps at FF (+14.6 ps at SS), both modes and all three corners pass; flat timing of both netlists: setup +4.1 ps at SS, hold +2.4 ps at FF, both modes | sign-off of each level and the flat timing check in the release run, b331e34 (runs/18) |
| slew | at most 0.32 ns; partition inputs at most 80 ps (views) | top: no pin over at SS, TT or FF, partition inputs included (worst 71.9 ps at SS, at a partition input); clock slew 45.6 ps (at most 60 ps) | top sign-off in the release run, b331e34 (runs/18) |
| clk_core port skew | at most 47.6 ps | 23.8 ps at SS, 20.3 ps at TT, 21.3 ps at FF, no port register over | top sign-off in the release run, b331e34 (runs/18) |
| pixel latency at the pins | at most 12 cycles | 12; the bench fails on any other count, and sign-off runs it on the final netlists of both levels (gate-level runs `final/test=workload` pass) | bench `test=workload`, 2ba38b6; sign-off of each level in the release run, b331e34 (runs/18) |
| lane-features per cycle (reference tiles) | at least 1.0 | 1.292 | bench `test=workload`, 2ba38b6 |
| engine cycles lost to bank conflicts | reported on a 40,000-cycle workload of reference tiles | 269 per mille over a 40,000-cycle window (engines 275, 272, 265, 266); 192 per mille over the level-12 pass | `make conflict`, 965acb7; bench `test=workload`, 2ba38b6 |
| pass time (reference pass at the measured rate) | 8.75 million cycles | 2.46 million | `scripts/pass_figures.py --rate 1.292` |
| integral read round trip | at most 6 cycles | 5 (request flop to return flop, no contention, derived by the top bench from two passes); the bench fails above 6, and sign-off runs it on the final netlist (`final/test=box_merge` passes) | bench `test=box_merge`, e3f54b5; top sign-off in the release run, b331e34 (runs/18) |
| partition cells | 24,000 planned | 24,751 | synthesis, cc2bbc4 (runs/01) |
| top's own cells | 73,000 planned (19,000 in the first plan), ceiling 146,000 | 72,562 logic cells in sign-off's size count (78,686 after synthesis); 97,121 placed with buffers, fill left out | top sign-off in the release run, b331e34 (runs/18) |
| SLVT share | at most 35% | partition 17.5% of 28,152 cells, top 18.5% of 97,121 cells, fill left out | `scripts/cell_mix.tcl` in the release run, b331e34 (runs/18) |
| partition utilization | 54% | 53.5% at the floorplan, 57.2% after routing in sign-off's count, 56.7% in the cell mix check (outlines at the freeze in runs/07) | flow floorplan stage, cc2bbc4; partition sign-off and `scripts/cell_mix.tcl` in the release run, b331e34 (runs/18) |
| power (workload) | reported | partition 29.06 mW (23.83 mW in its four SRAMs); top 231.9 mW with its four partitions and 16 bank SRAMs | sign-off of each level in the release run, b331e34 (runs/18) |
| static IR drop | 2.0% top, 1.0% partition | partition 0.531% (fed only at the top's M8 crossings); top 1.015% (VDD) and 1.165% (VSS, 8.15 mV) | sign-off of each level in the release run, b331e34 (runs/18) |
| routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS clean; top: route clean in 50 min, first ECO clean after one DRT-1231 stop, hold ECO clean in one run (44 min), and sign-off's routing, DRC and LVS pass | sign-off of each level and the top's flow in the release run, b331e34 (runs/18) |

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
