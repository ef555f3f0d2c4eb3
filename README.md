# luneville-stp

luneville-stp is the skin-tone protection block of a phone camera ISP. Four
cascade engines run a 20-stage Haar cascade over the luma pyramid that the ISP
scaler writes to memory, the face boxes give a chroma skin model, and every
pixel of the next frame gets a protection weight, a hue-shift limit and a
saturation-gain cap from its Mahalanobis distance to that model. The block is
built for the ASAP7 kit at 1.05 GHz, with 32 fakeram_256x64 macros, as four
hardened cascade-engine partitions (`stp_engine`) and a top (`stp_top`).

![Routed stp_engine partition: four SRAMs in two mirrored pairs along the north edge, logic below](doc/images/stp_engine_route.png)

*The routed partition (89.9 x 133.9 um), from the flow's final stage at commit 1b816ce (a capped detailed route of six passes).*

## Status

The block is **not signed off**. The RTL is frozen at commit 2ba38b6
(runs/07). Both levels are placed with setup met, the partition is routed
through a first, capped detailed route to GDS, and the top has its clock
tree and global route. The figures below come from the commits named in
the table; the state of the sign-off items is listed in signoff/pending.

Closed at this stage:

- the whole design at full size: four `stp_engine` partitions (LANES = 4) and
  the top with 32 fakeram_256x64 macros, with no fakeram_256x128 view in the
  run-time kit (`make checks` shows that such an instance fails to link)
- both levels placed at the SS corner with 5% derates and 30 ps of
  uncertainty at 952 ps, with scan chains stitched, setup met (partition
  +11.7 ps, top +3.0 ps with ideal clocks)
- both benches pass in sign-off (seven top runs, four partition runs), with
  coverage of 100% of lines and branches in the partition and 99.9% and
  99.7% at the top, and 27 of 30 mutants (18 of 20 in control logic) caught
  in the partition, 28 of 30 (16 of 20) at the top
- the throughput, conflict, latency and round-trip figures below
- the project's own checks, each with its bad-input test: scan shift
  through every chain, the four-state reset check, flat timing across the
  hierarchy, the clock report and the cell mix (`make check_tests`)
- both Murphi models pass (`make model`)

Open:

- the partition's detailed route was capped at six passes to reach
  sign-off in this pass, so it keeps router violations, and its sign-off run
  lists what fails (signoff/pending)
- the top's detailed route, GDS and sign-off run: the top ends this pass at
  global route with -34.0 ps of setup slack at SS and +0.3 ps of hold at FF
  (runs/06), timed against early views of the partition
- the top's size: 72,752 cells of its own logic (sign-off size count at
  2ba38b6) against 57,000 allowed by the locked `cells` = 38,000 (the
  specification's estimate is 19,000; the locked values of both levels are
  twice the estimates)
- `make signoff` has not yet been run from a clean checkout

## Targets and results

The table gives each target against its measured figure, with the run and
commit that gave it. Figures from synthesis or placement are estimates of the
final design (ideal clocks, no extracted parasitics; the SRAM has a typical
view only, derated by 10%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 952 ps at SS with OCV | partition signed off in both modes at SS and FF with extracted parasitics: setup +0.7 ps, hold +6.0 ps; top -34.0 ps setup, +0.3 ps hold after global route | partition sign-off, e1fc64b (runs/04); top grt stage, 1b816ce (runs/06) |
| pixel latency at the pins | at most 12 cycles | 12 | bench `test=workload`, 2ba38b6 |
| lane-features per cycle (reference tiles) | at least 1.0 | 1.292 | bench `test=workload`, 2ba38b6 |
| engine cycles lost to bank conflicts | reported | 192 per mille | bench `test=workload`, 2ba38b6 |
| pass time (reference pass at the measured rate) | 8.75 million cycles | 2.46 million | `scripts/pass_figures.py --rate 1.292` |
| integral read round trip | at most 6 cycles | 5 (request flop to return flop, no contention, derived by the top bench from two passes) | bench `test=workload`, sign-off goal, 8fe8960 |
| partition cells | 24,000 planned | 24,751 | synthesis, cc2bbc4 (runs/01) |
| top's own cells | 19,000 planned | 78,916 (72,752 in the sign-off size count) | synthesis, 2ba38b6 (runs/05) |
| SLVT share | at most 35% | 17.6% partition after global route, 17.5% top after global route | flow grt stage, 1a613d1 (runs/04) and 1b816ce (runs/06) |
| partition utilization | 54% | 53.5% at the floorplan, 56.6% after routing (outlines at the freeze in runs/07) | flow floorplan stage, cc2bbc4; `scripts/cell_mix.tcl` on the routed partition |
| power (workload) | reported | partition 28.96 mW; top not run | partition sign-off, e1fc64b (runs/04) |
| static IR drop | 2.0% top, 1.0% partition | partition 1.052% (fed at the 143 points under the top's M8 straps); top not run | partition sign-off, e1fc64b (runs/04) |
| routing, DRC, LVS | clean | partition: 303 router violations after a capped route, the kit's DRC deck clean, 38 shorts in LVS; top not routed | partition sign-off, e1fc64b (runs/04) |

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
