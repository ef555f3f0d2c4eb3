# luneville-stp

luneville-stp is the skin-tone protection block of a phone camera ISP. Four
cascade engines run a 20-stage Haar cascade over the luma pyramid that the ISP
scaler writes to memory, the face boxes give a chroma skin model, and every
pixel of the next frame gets a protection weight, a hue-shift limit and a
saturation-gain cap from its Mahalanobis distance to that model. The block is
built for the ASAP7 kit at 1.05 GHz, with 32 fakeram_256x64 macros, as four
hardened cascade-engine partitions (`stp_engine`) and a top (`stp_top`).

![Routed stp_engine partition: four SRAMs in two mirrored pairs along the north edge, logic below](doc/images/stp_engine_route.png)

*The routed partition (89.9 x 133.9 um), from the flow's final stage at commit 75b1e16, which `signoff` passes.*

## Status

The partition `stp_engine` is **signed off** (SIGNOFF PASS, commit 75b1e16,
runs/08). The top is **not signed off**. The RTL is frozen at commit 2ba38b6
(runs/07). The top was taken to GDS through a detailed route stopped after
its first pass, and the sign-off command was run on it in parts; every check
that fails is listed in signoff/pending with its figure. The figures below
come from the commits named in the table.

Closed at this stage:

- the whole design at full size: four `stp_engine` partitions (LANES = 4) and
  the top with 32 fakeram_256x64 macros, with no fakeram_256x128 view in the
  run-time kit (`make checks` shows that such an instance fails to link)
- the partition: routed clean, DRC and LVS clean, +4.1 ps setup and +5.4 ps
  hold in both modes at SS, TT and FF with extracted parasitics, IR drop
  0.861% (VDD) fed only under the top's M8 straps, 29.06 mW on the
  workload, 27 of 30 mutants (18 of 20 in control logic), 100% of lines
  and branches; its routed views (LEF and SS, TT and FF Liberty) feed the top
- the top's bench, coverage (99.9% of lines, 99.7% of branches), mutants
  (28 of 30, 16 of 20), gate-level bench on the final netlist, grid,
  placement, power and parasitics checks in sign-off
- the throughput, conflict, latency and round-trip figures below
- the project's own checks, each with its bad-input test: scan shift
  through every chain of both routed netlists, the four-state reset check,
  flat timing across the hierarchy, the clock report and the cell mix
  (`make check_tests`)
- both Murphi models pass (`make model`)

Open (signoff/pending gives each with its figure):

- the top's detailed route: stopped after its first pass (42,672 router
  violations), so routing, DRC and LVS fail and the timing is that of an
  unfinished route (setup -82.0 ps at SS, hold -34.6 ps)
- the top's IR drop: 6.77% (VDD) and 11.12% (VSS) against 2.0%; its grid
  and bump pitch are too sparse for its current
- the top's scan stitching puts the first stage of two synchronizers on a
  chain ahead of another element (crossings, shift-mode hold), and the top
  has no port buffers (63 ports)
- the top's structure, equivalence and RTL-match items listed in
  signoff/pending
- the own checks on the routed top: flat timing fails in both modes
  (func setup -81.5 ps, hold -56.2 ps; shift hold -345.2 ps), and the clock
  report fails its alignment item (two partitions 79 to 88 ps early at SS)
- the top's size: 72,752 cells of its own logic (sign-off size count at
  2ba38b6) against 57,000 allowed by the locked `cells` = 38,000 (the
  specification's estimate is 19,000; the locked values of both levels are
  twice the estimates)
- `make signoff` has not yet been run from a clean checkout

The figures of this section come from stage-by-stage runs at commit
75b1e16 in one build folder (runs/08), not from a `make signoff` run. The
top's layout picture is in runs/08.

## Targets and results

The table gives each target against its measured figure, with the run and
commit that gave it. Figures from synthesis or placement are estimates of the
final design (ideal clocks, no extracted parasitics; the SRAM has a typical
view only, derated by 10%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 952 ps at SS with OCV | partition signed off in both modes at SS, TT and FF with extracted parasitics: setup +4.1 ps, hold +5.4 ps; top after one detailed-route pass: setup -82.0 ps (SS), hold -34.6 ps (SS) and -28.5 ps (FF) | partition sign-off and top sign-off parts, 75b1e16 (runs/08) |
| pixel latency at the pins | at most 12 cycles | 12 | bench `test=workload`, 2ba38b6 |
| lane-features per cycle (reference tiles) | at least 1.0 | 1.292 | bench `test=workload`, 2ba38b6 |
| engine cycles lost to bank conflicts | reported | 192 per mille | bench `test=workload`, 2ba38b6 |
| pass time (reference pass at the measured rate) | 8.75 million cycles | 2.46 million | `scripts/pass_figures.py --rate 1.292` |
| integral read round trip | at most 6 cycles | 5 (request flop to return flop, no contention, derived by the top bench from two passes) | bench `test=workload`, sign-off goal, 8fe8960 |
| partition cells | 24,000 planned | 24,751 | synthesis, cc2bbc4 (runs/01) |
| top's own cells | 19,000 planned | 78,916 (72,752 in the sign-off size count) | synthesis, 2ba38b6 (runs/05) |
| SLVT share | at most 35% | 17.5% partition, 17.5% top, both routed | partition sign-off; `scripts/cell_mix.tcl` on the routed top, 75b1e16 (runs/08) |
| partition utilization | 54% | 53.5% at the floorplan, 57.2% after routing (outlines at the freeze in runs/07) | flow floorplan stage, cc2bbc4; partition sign-off, 75b1e16 (runs/08) |
| power (workload) | reported | partition 29.06 mW (23.83 mW in its four SRAMs); top 232.6 mW (211.9 mW of it in the four partitions and the 16 bank SRAMs) | partition sign-off and top sign-off parts, 75b1e16 (runs/08) |
| static IR drop | 2.0% top, 1.0% partition | partition 0.861% VDD and 0.549% VSS (fed only under the top's M8 straps); top 6.77% VDD and 11.12% VSS | partition sign-off and top sign-off parts, 75b1e16 (runs/08) |
| routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS clean; top after one pass: 42,672 router violations, 2,800 shorts in LVS, 24 of 27 DRC rule items failing (the route, and the M6 and M7 pads of the grid's M5-to-M8 via stacks) | partition sign-off and top sign-off parts, 75b1e16 (runs/08) |

The conflict figure and the rate come from the workload run, which streams
the 15 tiles of pyramid level 12 with pixels flowing (200,365 cycles at the
bench's seed) and reads the performance counters over the register port.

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each and the own checks (hours, outside CI) |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, Icarus Verilog 13, KLayout (GDS and layout pictures), Python 3
and, for `make model`, rumur. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Documents

The specification, the interface and the integration notes are in doc/, with
a datasheet for each unit in doc/units/. Run records are in runs/.
