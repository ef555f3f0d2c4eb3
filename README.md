# luneville-stp

luneville-stp is the skin-tone protection block of a phone camera ISP. Four
cascade engines run a 20-stage Haar cascade over the luma pyramid that the ISP
scaler writes to memory, the face boxes give a chroma skin model, and every
pixel of the next frame gets a protection weight, a hue-shift limit and a
saturation-gain cap from its Mahalanobis distance to that model. The block is
built for the ASAP7 kit at 1.05 GHz, with 32 fakeram_256x64 macros, as four
hardened cascade-engine partitions (`stp_engine`) and a top (`stp_top`).

![Routed stp_top: four stp_engine partitions along the north edge, the row of 16 bank SRAMs below, the top's logic in the band and the south rows](doc/images/stp_top_run15_route.png)

*The top (447.9 x 300.1 um) after its detailed route in run 15 (commit c22fe9d), clean in the router and before its ECO, drawn by `make top_picture` without the threshold-voltage layers and the M8 and M9 grid.*

## Status

The partition `stp_engine` is **signed off**: SIGNOFF PASS at commit
e15243b on databases built from an empty build folder (runs/14), with the
same figures as at 529dfe3 (runs/13), ba5c964 (runs/11) and earlier. The
top `stp_top` passed sign-off on the database of run 16: SIGNOFF PASS in
the recorded run at checkout 59c4d16 (runs/16, section 4, and
runs/signoff.csv), and the project's own checks pass on it. That database
was not built by one `make signoff` run from one commit (its partition and
route are those of run 15, its ECO ran again at 3866398), and the release
run has not been made. The RTL was frozen at commit 2ba38b6 (runs/07);
one change followed, in mask stage 5 (commit 0463202, runs/14), with the
bench, coverage and mutants run again on it.

In runs/12 (commit f1cb6a0) the rebuilt top's detailed route ended clean
after eight passes, and sign-off passed routing, DRC, LVS, IR (1.204%),
macros, crossings, equivalence, RTL match, the gate-level runs and levels
on it. Setup (-28.2 ps at SS in the mask datapath), hold, slew, clock
slew and one scan crossing stayed open. The routed ECO of runs/13 fixed
those at their causes but its detailed route never finished: each pin
without access (DRT-1231) stopped the router and the retry started again
from the first pass.

Run 14 (commits 0463202 to 6cd36c6) rebuilt both levels from an empty
build folder. The mask datapath, which global placement had spread from
the pixel pins to the east end of the band and back, is held by the pixel
pins during global placement, and its stage 5 now sums both chroma axes.
The top's placement went from -107.4 ps to +1.5 ps, its global route from
-18.8 ps (runs/12) to +8.9 ps, and its detailed route ended clean after
eight passes in 53 minutes. The routed ECO (795 hold buffers) routed its
3,184 nets clean after one DRT-1231 stop, from which it continued at its
last saved pass. On the extracted ECO database the flow reads setup
+6.4 ps at SS and hold +13.9 ps (SS) and +8.1 ps (FF). Sign-off of that
database (runs/14, section 9) passes setup and hold in both modes at all
three corners, the clocks, the scan crossing, routing, DRC, LVS, IR
(1.368%), equivalence, RTL match, the gate-level runs, the bench,
mutants, levels and goals: 25 checks. Slew stays open on 61 pins at SS
(worst 0.364 ns against 0.32 ns), so the top is not signed off. Every open check
is listed in signoff/pending with its last figure.

Run 15 (commits c22fe9d to 21802ee) traced both of run 14's misses. The
ECO's design repair judged long routed nets by its own wire estimate and
left 58 of the 61 slow nets untouched, and 350 partition inputs saw more
than 320 ps at SS (up to 0.9 ns), which neither level's sign-off could
see, since the partition's views gave their pins no limit. The views now
give every data input of the partition 80 ps, and the ECO resizes drivers
and buffers partition inputs by the extracted slew. `make signoff` then
ran in a second checkout from an empty build folder. The partition signed
off again with the same figures. The top placed at +4.1 ps with every
partition input under 80 ps, its tree and global route read +5.2 ps and
+14.3 ps, and its route ended clean after seven passes (+20.3 ps setup
extracted). Its first ECO took the bank SRAMs for partitions and put 246
buffers on SRAM inputs, which left setup at -44.3 ps, so its sign-off was
stopped. With that fixed (21802ee), the ECO ran again on the same route
and ended clean after one DRT-1231 stop. On its own extraction the flow
reads setup +18.5 ps at SS, hold +13.2 ps at SS and +6.9 ps at FF, and no
slew violator. Sign-off of that database (checkout 21802ee, runs/15,
section 3.7) passes 27 checks: setup +18.5 ps at SS and hold +7.1 ps at
FF in both modes at all three corners, slew at every corner with the
partition inputs, DRC (0), LVS, IR (1.171%) and the rest. One check
fails: the clk_core port registers at SS spread 52.5 ps against 47.6 ps,
the AXI read-data registers arriving early (run 14: 30.1 ps). The top is
therefore not signed off.

Run 16 (commit 3866398) traced both of run 15's misses on its final
databases. The 128 AXI read-data registers sit behind one clock gate
whose branch the tree builder left 51 ps early, so such gates now get
delay buffers after the tree and in the ECO. The flat check had chosen
its port reference before reading the parasitics, 34 ps early at FF, and
the partition's views give each output the late clock-to-output delay,
which the top's early derate leaves 12.3 ps later than flat timing at FF.
The check now reads the parasitics first, and the repair stages time the
partitions' arcs early at 0.95/1.05. The ECO was run again on run 15's
route with both fixes (3 delay buffers, 1,058 hold buffers) and routed
clean after one DRT-1231 stop. Sign-off of that database (runs/16,
section 4) passes 28 checks, the port skew now 24.1 ps, and fails only on
the pending row of the fixed item. The project's flat timing passes in
both modes at SS and FF (hold +3.9 ps at FF), as do the clock report and
`make handoff`. With the pending rows removed, the recorded sign-off run
gave SIGNOFF PASS (29 checks). The top's database was not built by one
`make signoff` run from one commit (see Open).

Closed at this stage:

- the whole design at full size: four `stp_engine` partitions (LANES = 4) and
  the top with 32 fakeram_256x64 macros, with no fakeram_256x128 view in the
  run-time kit (`make checks` shows that such an instance fails to link)
- the partition: routed clean, DRC and LVS clean, +4.1 ps setup and +5.4 ps
  hold in both modes at SS, TT and FF with extracted parasitics, IR drop
  0.531% fed only at the top's M8 crossings, 29.06 mW on the workload, 28
  of 30 mutants (18 of 20 in control logic), 100% of lines and branches;
  its routed views (LEF and SS, TT and FF Liberty) feed the top
- at the top, in sign-off: bench (now with the out-of-order box merge
  test, the engine-rate check and the round trip judged on every netlist
  run), coverage (99.9% of lines, 99.7% of branches), 29 of 30 mutants (17
  of 20 in control logic), size (78,896 cells
  against the ceiling of 146,000), equivalence (all 2,580 macro inputs) and
  RTL match (all 14,006 registers)
- at the top, on its clean route without its ECO (runs/12): sign-off's
  routing, DRC, LVS, IR (1.204%), macros, crossings, equivalence, RTL
  match, gate-level runs and levels
- the throughput, conflict, latency and round-trip figures below
- the project's own checks, each with its bad-input test: scan shift
  through every chain, the four-state reset check, flat timing across the
  hierarchy, the clock report and the cell mix (`make check_tests`)
- both Murphi models pass (`make model`)

Open:

- the cause of the router's DRT-1231 stops is not known; the ECO route
  continues past them
- hold repair at the top's tree adds about 9,400 buffers (runs/14), most of
  them on scan inputs between flops under different clock gates
- the top's clock insertion is about 384 ps (mean at SS, runs/14), and on its
  latest path the tree builder's balancing buffers make up 11 of 19 stages
  and about 200 ps (runs/10)
- `make signoff` from a clean checkout has not yet run in one piece from
  one commit: in runs/15 it signed off the partition and routed the top
  clean, and run 16 ran the top's ECO, final and GDS stages again on that
  route at 3866398; the tree-stage part of the fix was run only as a test
  on run 15's placement (runs/16, section 3.1)
- the release run of 1.0 (`signoff run --release` on each level after a
  clean `make signoff`) and the release notes; `make handoff` has run on
  run 16's databases, but the integration notes' figures marked *to be
  filled from the final run* are not yet filled
- in the flat check the port budgets count from the mean of every
  register, partitions included, 8 to 11 ps before the top's own mean that
  sign-off uses (Checks datasheet, section 4.4)

Run 16's top figures come from its ECO, final and GDS stages, run at
3866398 in the same second checkout on run 15's route, and from sign-off,
flat timing and `make handoff` on their result. The figures of run 15
come from `make signoff` in a second checkout with
an empty build folder, whose partition stages were built first at
78e21b4 and whose top was started again from its ECO at 21802ee
(runs/15, section 3.1). The earlier figures of this section come from
stage-by-stage runs in one build folder at the commits named, not from a
`make signoff` run. Those of
runs/14 come from the flow's make targets run by hand from an empty build
folder. The top's
figures of runs/11 come from the stages of `make signoff` run by hand in
the same order from an empty build folder; those of runs/12 from its
global route on, on the same build folder, and those of runs/13 from the
ECO stage on, on the route of runs/12.

## Targets and results

The table gives each target against its measured figure, with the run and
commit that gave it. Figures from synthesis or placement are estimates of the
final design (ideal clocks, no extracted parasitics; the SRAM has a typical
view only, derated by 10%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 952 ps at SS with OCV | partition signed off in both modes at SS, TT and FF with extracted parasitics: setup +4.1 ps, hold +5.4 ps; top routed with its ECO, in sign-off: setup +18.0 ps at SS, hold +6.5 ps at FF, both modes and all three corners pass; flat timing of both netlists: setup +4.1 ps at SS, hold +3.9 ps at FF | partition sign-off, c22fe9d; top sign-off and flat timing on the final stage of 3866398 (runs/16) |
| slew | at most 0.32 ns; partition inputs at most 80 ps (views, since c22fe9d) | top: no pin over at SS, TT or FF, partition inputs included (worst 71.6 ps at a partition input); clock slew 46.7 ps (at most 60 ps) | top sign-off, 3866398 (runs/16) |
| clk_core port skew | at most 47.6 ps | 24.1 ps at SS, 23.4 ps at TT, 24.0 ps at FF, no port register over (run 15: 52.5 ps at SS) | top sign-off, 3866398 (runs/16) |
| pixel latency at the pins | at most 12 cycles | 12; the bench fails on any other count, so sign-off's gate-level runs judge it on the synthesized and final netlists too | bench `test=workload`, 2ba38b6 |
| lane-features per cycle (reference tiles) | at least 1.0 | 1.292 | bench `test=workload`, 2ba38b6 |
| engine cycles lost to bank conflicts | reported on a 40,000-cycle workload of reference tiles | 269 per mille over a 40,000-cycle window (engines 275, 272, 265, 266); 192 per mille over the level-12 pass | `make conflict`, 965acb7; bench `test=workload`, 2ba38b6 |
| pass time (reference pass at the measured rate) | 8.75 million cycles | 2.46 million | `scripts/pass_figures.py --rate 1.292` |
| integral read round trip | at most 6 cycles | 5 (request flop to return flop, no contention, derived by the top bench from two passes); the bench fails above 6, so sign-off's gate-level runs judge it on the synthesized and final netlists too | bench `test=box_merge`, sign-off goal, e3f54b5 |
| partition cells | 24,000 planned | 24,751 | synthesis, cc2bbc4 (runs/01) |
| top's own cells | 73,000 planned (19,000 in the first plan), ceiling 146,000 | 78,896 in sign-off's size count | synthesis, 2ba38b6; sign-off size check, d75a7c3 |
| SLVT share | at most 35% | 17.5% partition, 19.0% top (94,689 cells), both routed | partition sign-off; `scripts/cell_mix.tcl` on the final top of 3866398 (runs/16) |
| partition utilization | 54% | 53.5% at the floorplan, 57.2% after routing (outlines at the freeze in runs/07) | flow floorplan stage, cc2bbc4; partition sign-off, 75b1e16 (runs/08) |
| power (workload) | reported | partition 29.06 mW (23.83 mW in its four SRAMs); top 232 mW with its four partitions and 16 bank SRAMs | partition sign-off, c22fe9d; top sign-off, 3866398 (runs/16) |
| static IR drop | 2.0% top, 1.0% partition | partition 0.531% (fed only at the top's M8 crossings); top 1.018% (VDD) and 1.171% (VSS, 8.2 mV) in sign-off of its routed ECO | partition sign-off, c22fe9d; top sign-off, 3866398 (runs/16) |
| routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS clean; top: route clean after seven passes (67 min, runs/15), routed ECO clean after one DRT-1231 stop (68 min), and sign-off's routing, DRC and LVS pass | partition sign-off, c22fe9d; top route 21802ee (runs/15), ECO and top sign-off 3866398 (runs/16) |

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

The specification, the interface and the integration notes are in doc/, with
a datasheet for each unit in doc/units/. Run records are in runs/.
