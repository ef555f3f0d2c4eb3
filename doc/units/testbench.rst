.. ----------------------------------------------------------------------
.. testbench.rst    Testbenches of the top and the partition
.. ----------------------------------------------------------------------

===================================================
luneville-stp Skin-Tone Protection Block: Testbench
===================================================

1 Design
========

Two self-checking benches and one reset check verify the block from its
specification. The top-level bench ``stp_top_tb`` places ``stp_top`` once as
``dut`` between bench models of its three ports and compares what comes out
of the pins with the reference model (``stp_model_pkg`` and
``stp_skin_model_pkg``). The partition bench ``stp_engine_tb`` does the same
for one ``stp_engine`` at LANES = 4 with its four feature macros. A short
four-state simulation in Icarus (``scripts/reset_xcheck.sh``) shows that no
control output of the top is unknown once both resets have acted.

Both benches are built by Verilator with ``--binary --timing`` and the
project's SRAM and clock-gate models. A run is selected with ``+test=NAME``
and reads ``+period_ns`` for ``clk_core``. Each run ends with ``BENCH PASS``
only when no check has failed, and every run has a watchdog on the number of
core cycles. The benches read the committed inputs in tests/cases with
``$readmemh`` and fail when a file is missing. They override no parameter,
reach into no instance of the design, call no DPI and write no file. The
measurement wrapper ``stp_top_window_tb`` (section 2.5) is not a sign-off
bench and is the only module that reads signals inside the design.

Stimulus changes on the falling edge of its clock and outputs are sampled
by ``always`` blocks on the rising edge, half a cycle away from the edges at
which the design samples. The model functions are called from one process
each, because Verilator inlines a function into every caller.

2 Top-Level Bench
=================

2.1 Port models
---------------

The bench models listed below drive and check the ports of ``stp_top``.

==========================  ============  ==================================================================
Module                      Port          Function and checks
==========================  ============  ==================================================================
``stp_reg_driver``          register      four-phase host on ``clk_reg`` at 5 ns, started at a phase that
                                          walks across ``clk_core``; flags an acknowledge without a request,
                                          an acknowledge that falls under a raised request, read data that
                                          changes other than with a rising ``reg_ack`` or is not 0 after a
                                          write, an acknowledge while ``rst_core_n`` holds and ``reg_ack``
                                          high during ``rst_reg_n``
``stp_pixel_source``        pixel in      frames of W x H YCbCr pixels with ``pix_in_sof``, ``pix_in_eol``
                                          and ``pix_in_eof``, idle gaps inside lines with random markers and
                                          data, patterns for the skin cases, and a frame start placed on a
                                          chosen edge
``stp_pixel_checker``       pixel out     follows every frame at the pins, accumulates the skin sums of each
                                          frame, inverts them at the frame end, masks each pixel with the
                                          model of its frame and compares ``pix_out_*`` 12 cycles later; the
                                          markers are compared in every cycle and the result fields must be
                                          0 without ``pix_out_valid``
``stp_axi_slave``           AXI4 read     slave over the reference pyramid with random ``axi_arready``, first
                                          beat latency and beat gaps; flags a burst that crosses 4 KB, a beat
                                          at or beyond the level's width or height or outside the pyramid,
                                          unaligned bursts, ``axi_arlen`` above 2, bursts of two IDs
                                          outstanding, ``axi_rready`` low with a burst outstanding, address
                                          changes before ``axi_arready``, ``axi_arvalid`` at an edge that
                                          samples ``rst_core_n`` low or while the block is in reset, and a
                                          burst accepted between a fall of ``rst_core_n`` and the release of
                                          the block's reset;
                                          checks that each tile of a pass fetches exactly its beats under the
                                          ID of its sequence number; injects SLVERR or a wrong ``axi_rid``
==========================  ============  ==================================================================

The pixel checker and the AXI slave each keep a two-flop model of the core
reset synchronizer, so they know the edges at which the design's flops are
reset. A pixel is expected at the output only when its input edge and the
eleven edges after it are free of reset.

2.2 Expected results
--------------------

For a pass the bench builds every tile of the level range from the pyramid
with ``tile_entries``, runs its groups with ``tile_hit_map``, clears the map
of a tile marked by an AXI error, and merges the hits in tile and window
order with ``merge_step``. The pass is then checked through the register
port against PASS_COUNT, BOX_COUNT, every BOX word, STATUS.box_overflow,
AXI_ERRORS, and PERF_LANE_FEATURES, which must equal LANES times the sum of
the group depths of the unmarked tiles. The boxes are read 16 + 5h cycles
after the end of the pass, h being the hits of the last tile, which is when
the box merge has taken in the last map and committed.

The pixel checker takes the model of a frame from the sums of the frame
before when that frame's ``pix_in_eof`` came 285 or more cycles before the
frame start, and the default registers otherwise. When a box commit (a
software commit or the end of a pass) can land on either side of a frame
start, the checker keeps the sums of both box sets for that frame, masks the
next frame with both models and drops the model that the outputs
contradict. A frame whose outputs match neither fails the run.

The ``box_merge`` run places its hits with a probe classifier of 16
stages of one feature each. Every stage is an edge-x feature of 1 x 1 pixel
at the window origin with w0 = -1, w1 = 0 and t = 0, leaves of +1 and -1
and a stage threshold of 1. A window whose origin pixel is not 0 therefore
runs all 16 stages and is a hit, and every other window leaves after the
first stage. The words after the cascade end have the invalid types 5 to
7, which the engine fetches ahead and must never run. The run blanks the
levels of its passes in both copies of the pyramid (the model's and the AXI
slave's) and lights the origin pixel of each hit. For the pass over levels
14 to 16 the model also merges the hits in six wrong orders (neighbouring
tiles swapped, tiles reversed, windows column by column, windows reversed,
each row from the right, rows from the bottom), and the run fails if any of
them gives the committed set of the design's order, since the pass could
then not tell them apart.

The ``merge_order`` run uses a longer form of the probe classifier: one
gate stage of the probe feature, then 31 stages of 16 probe features each
with a stage threshold of 16, 497 features in all. A window with a lit
origin runs all of them and any other window leaves after the first. A
lone hit group takes about 4,200 cycles, and two hit groups that share one
engine take about 1.5 times as long, because they share its request port.
A tile whose dispatch starts with every engine idle sends its first eight
groups to the four engines in turn, so its groups 0 and 4 share an engine.
The run lights the pixels listed below, as (level, x, y).

=============  ====================================  ====================================
Tile           Hits                                  Role
=============  ====================================  ====================================
13 (0, 0)      (11, 9)                               an entry that the later hits meet
13 (2, 0)      (35, 0), (33, 1)                      groups 0 and 4, sharing one engine
13 (2, 0)      (37, 7)                               group of row 7, alone on another
                                                     engine, finishes first
14 (2, 0)      (32, 0), (34, 1)                      groups 0 and 4, sharing one engine
14 (3, 0)      (57, 4), (58, 4)                      one group of the next tile, alone on
                                                     another engine, finishes first
=============  ====================================  ====================================

Both tiles with two hit groups start with every engine idle, because the
tiles before them hold no hit that is still running. The model merges the
hits in the design's order, in the six wrong orders of the ``box_merge``
run and in the order in which their groups finish, and the run fails if
any of these gives the design's committed set. Merged in finish order the
hits give three boxes, and in the design's order two.

2.3 Runs
--------  

The runs are listed below. Every run streams checked frames for its whole
length and polls STATUS over the register port while a pass runs. The nine
sign-off runs simulate about 1,340,000 core cycles, which Verilator ran in
37 s under the sign-off options in the bench check of ``make bench``, with
no other job on the machine. The ``conflict_window`` run is not in the
sign-off list and is run only by the wrapper of section 2.5.

===================  ===============================================================  ==========================
Run                  Sequence and checks                                              Covers
===================  ===============================================================  ==========================
``workload``         register reset values; reference classifier loaded through       pass throughput and
                     CLS_DATA; a pass over level 12 (15 tiles, about 47,000 cycles,   conflict share; review
                     seven or eight tiles through each half) with AXI latency up to   findings 2, 6, 9, 10, 15;
                     16 cycles; boxes and counters against the model; prints the      Bank Array, section 9
                     three figures and checks the pixel latency at the pins; a        (done after the drain,
                     second level-12 pass stopped while its second tile waits built   builder on a free row
                     in its half for the groups of the first                          group) as results
``reset_core``       ``rst_core_n`` alone in mid-pass with frames streaming and a     review findings 1 and 2;
                     register write raised during the reset; the write waits and      interface specification,
                     completes after the release on the reset register file; a frame  section 5; Tile Fetch and
                     starts in the first cycle out of reset; STATUS, PASS_COUNT,      Build, section 10 (stop
                     BOX_COUNT and LEVEL_RANGE at reset values; no burst and no pass  waits for groups, stop
                     until a classifier is loaded; reload of the second classifier,   flushes the builder, end
                     which differs in every word, and a complete pass over levels 16  waits for the AXI drain)
                     to 18, whose detected set then feeds the skin model; CTRL.stop
                     in the first fetch and with groups in flight, with AXI
                     latency up to 60 cycles, each leaving PASS_COUNT and the
                     committed boxes unchanged; a stop written together with
                     pass_enable while reads of up to 300 cycles are outstanding, so
                     that the next pass starts at the first frame start after the
                     drain with the same IDs; PYR_BASE and LEVEL_RANGE written
                     during a pass apply to the next pass only
``axi_edges``        pyramid base 0xA5_4321_0F60, which puts level-21 rows at 0xFE0   review findings 3 and 16;
                     and 0xFF0 of a page; a pass over levels 19 to 21 during which    Tile Fetch and Build,
                     ``rst_reg_n`` falls four times, before the core sees a write,    sections 3 and 7.1;
                     while it is performed and during ``reg_ack``, each followed by   Registers datasheet,
                     a read in the first ``clk_reg`` cycle after the release (the     section 5
                     write is found with its own data or not at all, and the other
                     31 staging words are unchanged); a pass over level 21 with
                     SLVERR on tile 1 and one over levels 20 and 21 with a wrong
                     ``axi_rid`` on tile 2, every split, clipped row and beat
                     checked by the slave; AXI_ERRORS and STATUS.axi_error (W1C);
                     two level ranges without a tile, which read nothing and commit
                     an empty set
``axi_reset``        second classifier loaded and a pass over levels 20 and 21        interface specification,
                     started, whose first burst waits on ``axi_arvalid`` with         sections 3.1 and 3.2; AMBA
                     ``axi_arready`` low; ``rst_core_n`` falls 0.3 cycles after an    AXI and ACE Protocol
                     edge E0 and is sampled low at E1 to EN, for N = 1 to 4 with a    Specification, section
                     reload before each pulse, and ``axi_arvalid`` must be low at     A3.1.2 (reset)
                     each of these edges; then pulses of 1 and 2 cycles with a slave
                     that is reset by the pin and raises ``axi_arready`` as the pin
                     rises, which takes a burst left on ``axi_arvalid`` at the first
                     edge after the pulse; no burst may be accepted before the
                     block's reset has been released, and after the reload a pass
                     over levels 20 and 21 is checked against the model, and the
                     beats taken since the pulse must equal those of the bursts
                     accepted after the release; one PASS or FAIL line for each
                     pulse
``skin_fallback``    register map: field widths, ignored address bits, read-only,     review finding 4; Skin
                     write-only and unmapped addresses, refused load writes without   Model and Mask, sections 7
                     an open load; frame by frame: computed model, constant Cr, Cr    and 8
                     following Cb under DET_FLOOR, dark pixels only, a spread of two
                     codes (inverse out of range), a one-pixel box, no box, a box
                     outside the frame, sixteen boxes, a frame start during the
                     inversion; after a frame masked with a computed model, frame
                     starts 1 to 5 cycles after its eof and a frame start at once
                     after it is cut before its eof, each of which must take the
                     default model, since a frame start also drops a finished
                     result; a default model that is not positive definite
                     (negative distances), mask disabled, a narrow luma
                     window, a line of 4,100 pixels and a frame of 4,100 lines with
                     boxes at 0 and up to 4095, since coordinates stop at 4095; each
                     case checks model_active, model_fallback and ACTIVE_*
``sw_boxes``         24 software box commits queued from 30 to 7 cycles before a      review finding 18; Skin
                     frame start, so that they land on both sides of it, with         Model and Mask, section 10
                     staging writes in the middle of frames; the two box sets give
                     different models, so the outputs show which frame took each
                     set; a count of 31 taken as 16
``load_race``        frames starting with pass_enable set while a load is open, then  review findings 5 and 14;
                     the commit and a pass; a load of the second classifier whose     Registers datasheet,
                     start write falls in a pass, with data writes until the pass     section 7
                     has ended and a commit after it, all refused; the next pass
                     must run on the classifier kept
``box_merge``        probe classifier loaded; a pass over levels 14 to 16 with nine   review finding 15; Skin
                     hits in seven tiles, three in one tile and two of those in one   Model and Mask, section 5
                     window row, under AXI latency up to 24 cycles, whose boxes
                     overlap across tiles and levels into three entries; a pass over
                     level 8 with eighteen hits 24 pixels apart, of which the first
                     sixteen boxes are kept and two are dropped with
                     STATUS.box_overflow; two passes over level 21 that give the
                     round trip (section 2.4); rate classifier loaded and two
                     passes over level 21 with one long group on each engine,
                     which check PERF_CONFLICT_CYCLES and the read rate of every
                     engine (section 2.6)
``merge_order``      long probe classifier loaded; a pass over levels 13 and 14       review finding 15; Skin
                     (18 tiles) with eight hits whose groups finish out of window     Model and Mask, section 5;
                     order on different engines (section 2.2), under AXI latency up   Tile Fetch and Build,
                     to 16 cycles; boxes against the model, which must differ from a  section 10 (merge in tile
                     merge in finish order and from each wrong order                  order)
``conflict_window``  reference classifier loaded; a pass over levels 11 and 12        lane-feature rate and
                     (33 tiles) with the workload's memory settings, checked          conflict share over 40,000
                     against the model; prints the rate and conflict share of the     cycles (section 2.5)
                     whole pass; not a sign-off run
===================  ===============================================================  ==========================

2.4 Figures
-----------

The workload run prints the first three figures listed below, and the
``box_merge`` run prints the fourth.

============================  ===============================================================
Figure                        Source
============================  ===============================================================
``lane_features_per_kcycle``  1,000 PERF_LANE_FEATURES / PERF_PASS_CYCLES of the level-12 pass
``bank_conflict_permille``    1,000 PERF_CONFLICT_CYCLES / (4 PERF_PASS_CYCLES)
``pixel_latency_cycles``      cycles from the first sof at ``pix_in_*`` to its result at
                              ``pix_out_*``
``round_trip_cycles``         edges from an engine's request flop to its return flop for a
                              corner read without contention, derived as described below
============================  ===============================================================

The bench cannot see inside the design, so the round trip is derived from
PERF_PASS_CYCLES. The ``box_merge`` run ends with two passes over level 21
under the probe classifier, with an AXI slave that answers at once and
never stalls, so that both passes take the same cycles up to the lone
group of the second tile. That group starts after the four groups of the
first tile have finished and the builder has stopped, and it runs alone.
In the first pass its origin pixel is dark and it leaves after one stage.
In the second the pixel is lit and it runs all 16. Each of the 15 further
stages adds one stage loop, from the last request flop of a stage to the
next request flop of the context, and the two pass counts must differ by a
whole number of loops. Both passes must also count the same conflict
cycles, which shows that the lone group met no contention. A loop holds
the five further requests of the stage's six-corner feature, one round trip
and 11 + LANES edges of the engine's own (Cascade Engine datasheet, section
9). The partition bench checks the engine's part with a bank model that
answers in five edges (section 3). The figure is the loop less these two
parts. The passes take 1,477 and 1,852 cycles, which gives a loop of 25
edges and a round trip of 5.

The goal ``bench_round_trip_cycles`` of the top's sign-off configuration
(at most 6) fails on a wrong figure. A copy of the RTL under build/ with
two more register stages on the crossbar's response path passes every run,
but its passes take 1,479 and 1,884 cycles, which gives 27 edges a stage
and a round trip of 7, and sign-off fails the goal.

2.5 Conflict window
-------------------

The rate and conflict figures of the workload run cover the whole level-12
pass, with its first fetch and its drain. The wrapper ``stp_top_window_tb``
measures the same quantities over exactly 40,000 cycles of steady
streaming, for each engine and for all four. It places ``stp_top_tb`` as
``u_bench`` and runs with ``+test=conflict_window``, a pass over the 33
reference tiles of levels 11 and 12. The window opens 30,000 cycles after
the pass start (``+window_offset`` moves it) and closes 40,000 ``clk_core``
edges later, inside the pass.

At every edge of the window the wrapper adds, for each engine, the
``conflict`` and ``feature_step`` bits of ``stp_top`` that the performance
counters take in, and only while ``pass_running`` is high, as the counters
do. A lost cycle of engine e is a cycle in which its request queue at the
top holds at least one corner read and none of its reads is granted,
because every row group that it requests was granted to another engine or
taken by an urgent builder write (Bank Array datasheet, section 6.1). The
bit is registered and marks the cycle after the lost one. Cycles in which
the engine has nothing queued, such as a stage loop, the evaluator's work or
an engine without a group, are not lost cycles. The conflict share is the
number of lost cycles divided by the engine cycles of the window (40,000
for one engine, 160,000 for all four), which is the definition of
``bank_conflict_permille``. The lane-feature rate is LANES times the
feature steps, divided by 40,000.

No register holds the split by engine, so the wrapper reads the counter
inputs inside the design, and it reads the counters themselves at the
window's edges rather than over the register port, whose reads land on a
``clk_core`` cycle that the host cannot choose. The run fails unless
``pass_running`` held for the whole window and PERF_PASS_CYCLES,
PERF_CONFLICT_CYCLES and PERF_LANE_FEATURES grew by exactly 40,000, the sum
of the engines' lost cycles and LANES times the sum of their feature steps.
``make conflict`` builds the wrapper with Verilator and runs it with
``+verilator+seed+1 +test=conflict_window +period_ns=0.952``.

The results at commit 965acb7 are listed below, for the window at 30,000
to 70,000 cycles of a pass of 101,482 cycles.

==========  ==================  ===========  =============  ========
Engine      Lane-features       Per cycle    Lost cycles    Share
==========  ==================  ===========  =============  ========
0           15,288              0.382        10,991         27.5%
1           15,732              0.393        10,871         27.2%
2           15,576              0.389        10,583         26.5%
3           15,608              0.390        10,636         26.6%
all four    62,204              1.555        43,081         26.9%
==========  ==================  ===========  =============  ========

Over the whole pass the counters give 1.388 lane-features a cycle and a
share of 22.7%. A window at 10,000 cycles gives 1.546 and 26.6%, and one at
55,000 cycles, which takes in the drain of the last tiles, gives 1.265 and
20.1%.

2.6 Engine rates
----------------

The ``box_merge`` run ends with two passes over level 21 under a rate
classifier, which check PERF_CONFLICT_CYCLES and the read rate of every
engine. The features of the rate classifier are listed below. Every
feature is 1 pixel wide, and the words after the last stage have the
invalid types of the probe classifier.

==========  ==============================================  ==================  ========================================
Features    Shape                                           Row groups read     Role
==========  ==============================================  ==================  ========================================
1           edge-x, 4 pixels high, w0 = -1, t = 0, leaves   the window row's    gate on the window's origin pixel
            +1 and -1, stage threshold 1
80          five stages of 16 edge-x features, 4 pixels     the window row's    shared reads
            high, leaves +1 and +1
1           line-y, 1 pixel high, at row 8, w0 = -1,        all four in turn    gate on the pixel eight rows below
            t = 0, leaves +1 and -1                                             the origin
48          three stages of 16 line-y features, 1 pixel     all four in turn    spread reads
            high, leaves +1 and +1
1           line-y, 1 pixel high, stage threshold 32,767    all four in turn    last stage, which no window passes
==========  ==============================================  ==================  ========================================

Both passes light the origin pixels (0, 0), (4, 0), (8, 0) and (12, 0), one
in each group of the first tile. The dispatch of that tile starts with every
engine idle, so each engine takes one of the four groups. The window reads
and the first 81 features of the four groups, 1,960 reads in all, go to row
group 0, which grants one read a cycle. While all four engines hold reads,
every grant therefore leaves three of them waiting. The starts and ends of
stages leave fewer waiting, so each pass must count at least 2.5 conflict
cycles for each of these reads, three less a sixth. The passes count 5,857
and 5,906, and the counter would give about 4,400 without the conflict
cycles of one engine.

The first pass leaves the gate pixels dark, so its groups leave at the
second gate. The second pass also lights (0, 8), (4, 8), (8, 8) and (12, 8),
so its groups run the three spread stages and the last one. The eight
corners of a line-y feature step through the four row groups, so engines
whose reads fall in different row groups do not meet, and each engine sends
one read a cycle. Each further stage then adds its reads less one and a
stage loop of 16 + LANES edges, 468 edges for the four stages. Engines that
start a stage in the same cycle meet until their reads fall apart, and an
engine is held back only in cycles in which it waits for a grant, which are
conflict cycles. The second pass may therefore take longer than the first
by 468 edges, the conflict cycles that it adds and one stage loop. The
last is allowed because the rotating priority follows the cycle count, so
that the two passes reach the gate a few cycles apart. The passes take
2,858 and 3,348 cycles, 22 edges over the stage loops with 49 conflict
cycles added. An engine that keeps only two of a context's four slots in
flight cannot send one read a cycle, and with that fault in one engine the
second pass takes 3,573 cycles and the run fails.

3 Partition Bench
=================

The partition bench connects ``stp_engine`` to ``stp_bank_model``, which
holds two tile halves built by ``tile_entries`` and answers each request
with the entries of LANES columns. A request is queued when the bench samples
it, may be granted from the next cycle, returns its credit from a flop at the
grant and its data two cycles later, which is the top's timing without
contention. Grants pick a queued request at random, so responses return out
of order. The model fails a request sent without a credit (a credit counts
from the second cycle after its pulse), a request outside the tile, a queue
of more than six entries and a tag reused before its response has left.
Half a cycle after the last group in flight reports done, no read may be
queued or on its way back, since the top frees the group's half at its done
(the Bank Array datasheet's counterexample of a done before the reads
drain). The classifier is written through
``feat_wr_*`` with random gaps. Each done must name a group in flight, its
``hit_mask`` must equal ``group_cascade``, and the number of
``perf_feature_step`` pulses must equal the sum of the group depths.

The runs are listed below.

===============  ==============================================================================
Run              Sequence and checks
===============  ==============================================================================
``groups``       every group of two face tiles (level 1 and level 10, the latter cut by the
                 level's bottom) in both halves, interleaved, with grants 55% of cycles and
                 random fields on the group port between offers; then a level-21 edge tile and
                 a plain tile written over both halves
``throughput``   grants in every cycle in request order: the engine must send a request in at
                 least 90% of its busy cycles and take at most eight cycles a feature step,
                 which shows that six credits cover the credit loop (review finding 11); then
                 one group alone under the probe classifier (section 2.2), whose first request
                 after each stage decision but the first must come 16 + LANES edges after the
                 last request of the stage, the stage loop of the top's round trip figure
``reset``        six groups in flight, ``rst_n`` for three cycles with the bank model reset
                 alongside, no done afterwards for those groups, a reload, a face group and a
                 full tile
``random``       three generated classifiers: thresholds, leaves and stage thresholds over
                 their whole range, feature types 5 to 7 and ``cascade_last`` without
                 ``stage_last``, first with no cascade end so that groups run to feature 511,
                 then with a cascade end between features 100 and 300; the third sets the
                 threshold of each of its first 48 features to the median of f|f| 2^16 / V
                 over the windows of a face tile, with leaves of +L and -L and stage
                 thresholds of 0, so that a small error in f, V or t^2 changes an exit
===============  ==============================================================================

4 Four-State Reset Check
========================

``scripts/reset_xcheck.sh`` simulates a Yosys elaboration of ``stp_top`` in
Icarus, with every flop starting at X, and fails on any control output that
is unknown after reset. It runs three cases: both resets at power-on, the
core reset alone and the register reset alone. Its cases, the outputs it
samples and its bad-input test are given in the Check Scripts datasheet,
section on the four-state reset check.

5 Coverage and Mutants
======================

Sign-off measures line and branch coverage over all runs of a level and
draws its mutants over the level's RTL. The partition's results were
measured at commit 8fe8960 and again in its sign-off run at commit
e3f54b5, on the RTL of commit 2ba38b6, which the partition still has. The
top's were measured in its sign-off in run 20 (commit e42b1d5), on the
RTL of commit dbf9e85 and with the bench's ``axi_reset`` run of section
2.3.

============  =====================  =====================  ==================  ==================
Level         Lines                  Branches               Mutants, all        Mutants, control
============  =====================  =====================  ==================  ==================
stp_engine    100 % (499 of 499)     100 % (165 of 165)     27 of 30 (bar 26)   18 of 20 (bar 14)
stp_top       99.9 % (1984 of 1986)  99.7 % (716 of 718)    29 of 30 (bar 26)   17 of 20 (bar 14)
============  =====================  =====================  ==================  ==================

With the ``skin_fallback`` cases of frame starts after a computed model
(section 2.3), which came after run 20, the top's bench check gives the
same coverage and its mutant check (``make mutants``) the same counts and
survivors.

The two points of ``stp_top`` that no run reaches are guards in
``stp_box_merge`` that no input can open: the scale of a hit map above
level 21, which pass control never hands over, and the default arm of the
state machine. The surviving mutants are listed below with the reason that
no run fails on them.

======================================================  ======  ================================================
Mutant                                                  Level   Why no run fails
======================================================  ======  ================================================
``~rst_n`` stuck at 0 in a variance gate enable         both    the registers are loaded at every group start,
                                                                so the reset through the gate is never needed
``type_valid`` stuck at 1 in the axis weights           engine  an invalid type reads the window origin at every
                                                                corner, and its coefficients still cancel
``~context_q`` stuck at 1 in the evaluator's choice     engine  context 1 always goes first, which changes the
                                                                order of decisions but not a result
term register gate enable stuck at 1                    engine  the register also loads in idle cycles, whose
                                                                values are never added
``lane_q[1]`` inverted when the evaluator goes idle     engine  the lane count is reloaded before its next use
``read_done`` stuck at 1 in a bank group                top     the read register also loads after idle cycles,
                                                                and the crossbar takes it only after a read
``partial_valid_q`` stuck at 1 in a squarer             top     the stage also computes in idle cycles, whose
                                                                results are never taken
======================================================  ======  ================================================

The ``skin_fallback`` run also fails on a fault outside the draw, the
clear of ``result_ready`` on ``cancel`` in ``stp_skin_inverter`` removed,
which keeps the result of a frame for a later one. This was run in a
separate Verilator build of the bench on a copy of the RTL with that line
removed, one case at a time. Frame starts 1 to 4 cycles after the eof fail,
and so does a frame cut before its eof. The start 5 cycles after the eof
passes, because the inversion's start has cleared the result one cycle
before the frame start.

6 Not Tested
============

The following are not covered by these benches:

- register writes to MASK_CFG, MASK_LUMA or WEIGHT in the middle of a frame,
  which the mask reads at different stages, and DET_FLOOR written during an
  inversion. The bench changes the mask settings only between frames.
- CTRL.stop in the cycle in which the last hit map is taken, a CLS_START in
  the cycle in which a pass starts, and a ``clk_core`` reset during an
  inversion.
- a 2,049th CLS_DATA word, which would take a second full load in one run.
- ``write_urgent`` of the builder under a known engine load. The workload
  reaches it only as its traffic happens to fall.
- scan shift, LANES below 4 and clock ratios other than 952 ps to 5 ns.
