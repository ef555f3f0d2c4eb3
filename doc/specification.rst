.. ----------------------------------------------------------------------
.. specification.rst    Specification of the skin-tone protection block
.. ----------------------------------------------------------------------

=======================================================
luneville-stp Skin-Tone Protection Block: Specification
=======================================================

1 Design
========

luneville-stp protects skin tones in the camera ISP of the application
processor. Four cascade engines run a 20-stage Haar cascade over a luma
pyramid that the ISP scaler writes to memory. Face hits are merged into boxes,
the chroma inside the boxes gives a skin model (mean and inverse covariance),
and every pixel of the next frame gets a protection weight, a hue-shift limit
and a saturation-gain cap from its Mahalanobis distance to that model. Frame N
is masked with the model gathered in frame N-1.

The block is built for the ASAP7 kit at 1.05 GHz. Every memory is a
fakeram_256x64 macro (256 words of 64 bits, one read/write port, pins on the
west edge on M4, typical view only). The kit set-up script builds the run-time
platform without any fakeram_256x128 view, so an instance of the withdrawn
macro fails to link. The kit's Verilog model of the macro ORs each write into
the old word, so every simulation uses the project's own model, in which a
write replaces the word and the X output after a cycle without a read is
kept. The design captures read data only in the cycle after a read.

The block has two levels. The top (``stp_top``) holds the bank array and its
crossbar, the tile fetch and integral builder, the dispatcher, the skin model,
the mask datapath and the register block. The partition (``stp_engine``) is
one cascade engine, hardened once and placed four times (``u_engine0`` to
``u_engine3``). Its parameter LANES is 4, may lie between 2 and 4, and is set
by its default and never overridden.

The detection method follows *A fast face detection architecture for
auto-focus in smart-phones and digital cameras* (Ouyang et al., Sci China Inf
Sci 59, 2016), section 2 (integral image, squared integral image and lighting
compensation) and section 4.1 (block-based integral image computation). The
lighting compensation follows the paper, except that the threshold is scaled
by the standard deviation of the window rather than by the square root of
the mean of its squared pixels (section 3.6).

What is seen at the ports and registers is given in the Interface
specification, and the integration rules in the Integration Notes.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has two clocks, listed below.

=============  =========  ===========  ====================================
Clock          Frequency  Period       Use
=============  =========  ===========  ====================================
``clk_core``   1.05 GHz   952 ps       everything except the register port
``clk_reg``    200 MHz    5 ns         register port, asynchronous
=============  =========  ===========  ====================================

The core clock is set by the pixel rate. A 3840 x 2160 frame at 120 fps with
reduced blanking has about 3920 x 2222 pixel periods, or 1.045 x 10^9 pixels
per second, and the pixel port carries one pixel per clock. One frame is
therefore 1.05 GHz / 120 = 8.75 million cycles, which is the time budget of
one detection pass.

The setup uncertainty is 30 ps on ``clk_core`` and 150 ps on ``clk_reg``, and
the hold uncertainty is 8 ps on both. Timing is signed off at the SS corner
(0.63 V, 100 C) with 5% on-chip variation, and hold also at the FF corner.
The only paths between the clocks are those of the register port crossing,
each ending on a two-flop synchronizer or on data held until a synchronized
level has risen (Registers datasheet, section 4).

The top's clock tree is budgeted as follows. A path between a top register
and a register inside a partition shares only the root of the tree, so 5%
of OCV on each side is charged on the rest of both clock paths. With the
partition's own insertion of 193.4 ps at SS (mean over its registers in the
routed view) and a top insertion L, the register inside the partition must
be clocked at L, so its clock pin at L - 193.4 ps, and the charge on a path
that branches at about 100 ps is 0.1 x (L - 100) ps. At L = 493 ps, as the
first tree built, that is 39 ps of the 952 ps period; at 440 ps it is 34
ps. The registers on port and partition paths must arrive within 5% of the
period (47.6 ps) of the top's mean, which sign-off checks at the ports, so
each partition's clock pin is placed within 10 ps of L - 193.4 ps, and the
SRAMs, whose read data is captured by top registers, within a buffer stage
of L.

The first tree reached 493 ps for three reasons. The tree builder placed the
partitions on a separate macro tree with the insertion of their views and
then delayed the whole register tree by about 140 ps of delay buffers to
match it, and still left two partitions 79 and 88 ps early. The partitions'
clock pins are therefore taken off the tree before it is built and hung by
hand on the node whose arrival lines their registers up with the top's mean
(Implementation Flow datasheet, section 10). Second, every register bank
with an enable sits behind a clock gate with a tree of its own below it,
and the ungated registers are delayed to match the deepest gated branch,
which is what sets L now. Third, the tree's LVT buffers are replaced by SLVT
buffers, which are faster at SS.

The tree builder balances a gated branch against the ungated tree only
coarsely. In run 15 the branch of the AXI read data registers, all behind
one gate, arrived 51 ps before the mean at SS, over the port limit. Every
clock gate whose pixel or AXI port registers arrive more than 15 ps early
on average is therefore delayed by buffers ahead of its clock pin, after
the tree and again on the routed parasitics in the ECO (Implementation
Flow datasheet, section 10).

The register clock ``clk_reg`` and ``clk_core`` shift in phase in scan shift
mode. The root of ``clk_reg``'s tree is delayed by a chain of buffers until
its registers' mean lies within half a buffer of ``clk_core``'s, so that the
paths between the two clocks that shift mode times meet hold without
buffers. In functional mode the clocks are asynchronous and the delay has no
effect beyond the port budgets of the register port, which count from the
mean arrival.

2.2 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and
released at any time. Each passes through two ordinary flops of its own clock
domain, for assertion as well as release, before it reaches any register or
clock-gate enable. A reset edge close to a clock edge therefore can never
reach only part of a multi-bit register, and every register uses synchronous
reset, so every flop has a scan twin (ASAP7 has no scan flop with an
asynchronous reset). The one exception is ``axi_arvalid``, which AXI4
requires low during reset. Its flop is cleared by ``rst_core_n`` at once,
through a two-flop synchronizer (``u_axi_reset``) that retimes only the
release, and these three flops are not on the scan chains. The partition
receives ``rst_n`` already synchronous to ``clk_core``.

Every clock gate is open while its domain is in reset, so that gated
registers see the reset. The few flops of the register port crossing that
the other domain may still read keep their value through a reset of their own
domain (Registers datasheet, section 4.3).

The timing of a reset at the pins and the effect of each reset alone are
given in the Interface specification, sections 3.1 and 3.2.

2.3 Modes
---------

The block has two modes. In the functional mode (``func``) both clocks run at
their rated frequency and ``scan_en`` is 0. In the scan-shift mode
(``shift``) ``scan_en`` is 1 and both clocks come in phase from the tester.
Full scan covers both levels, and every chain of the top passes through one
chain of a partition. Clock gates take ``scan_en`` as test enable. The chains,
the shift period and the test mode are given in the Integration Notes,
section 8.

3 Data Flow
===========

3.1 Pyramid and tiles
---------------------

The ISP scaler writes a luma pyramid of 22 levels, from 320 x 180 down to
43 x 24, a factor of 1.1 apart, with one byte a pixel. Level l is
W = floor(320 / 1.1^l) pixels wide and H = floor(180 / 1.1^l) high. Its
stride S is W rounded up to a multiple of 16 bytes. The levels are packed in
order from one 16-byte aligned base address, level 0 at offset 0 and level
l + 1 at the offset of level l plus S H, so the whole pyramid takes 336,912
bytes and only its base is a register. The tables of all levels are typed
into ``stp_pkg`` and checked against these formulas by
scripts/pyramid_tables.py.

A tile is 40 x 40 integral entries whose first row and column are the zero
border, so it covers 39 x 39 pixels and 16 x 16 window positions of 24 x 24
pixels. Tiles step 16 pixels, giving ceil((W - 23) / 16) x
ceil((H - 23) / 16) tiles a level, 976 tiles and 225,739 windows a pass.
Pixels beyond the level enter the integral as zero, and windows that do not
fit inside the level are not evaluated. A pass visits the tiles in level
order and row-major order within a level.

3.2 Tile fetch and integral builder
-----------------------------------

A tile row is read as one AXI4 burst, split where it would cross a page,
and rows and beats beyond the level are not fetched. All bursts of a tile
carry one ID, and the fetch never has bursts of two tiles outstanding, so the
data returns in order. The burst rules and the handling of error responses
are given in the Interface specification, section 5, and the fetch and
builder pipelines in the Tile Fetch and Build datasheet.

The integral builder computes the integral of 8-bit luma modulo 2^18 and the
squared integral modulo 2^26, which is exact for any rectangle inside a
24 x 24 window (at most 146,880 and 37,454,400). A tile takes 400 writes of
four entries into the idle half of the bank array.

3.3 Bank array
--------------

Sixteen banks of 256 x 64 bits hold entry (x, y) of a tile in bank
4 (y mod 4) + (x mod 4) at word 128 h + 10 floor(y / 4) + floor(x / 4), where
h is the buffer half. Bits 17:0 hold the integral and bits 43:18 the squared
integral. A tile uses 100 words of each bank, and the two halves make the
array double-buffered. The four banks of one value of y mod 4 form a row
group. A corner read of LANES adjacent columns touches LANES banks of one row
group, so four engines reading four different row groups proceed in the same
cycle.

Each cycle an allocator grants at most one request per engine and one per row
group, choosing among all queued requests with rotating priority, so a
request behind a blocked one can still go. The builder takes a row group that
no engine was granted, and takes priority when its write buffer is full.
Responses carry the engine's tag and may return out of order within an
engine.

3.4 Round trip and credits
--------------------------

A corner read takes five cycles from the engine's request flop to its return
flop without contention, against a limit of six. The sixth permitted cycle is
a spare stage, used only if placed timing calls for it, either to register the
grant or for the longest return wires. The registers of the round trip are
listed below.

====  ==========================================  ==========================================
Edge  Register                                    Work in the cycle before it
====  ==========================================  ==========================================
0     engine request flop                         corner address from feature and window
1     request queue at the top, one per engine    partition-to-top wire, per-bank addresses
2     SRAM address and enable                     allocation per row group, address select
3     bank read register beside each macro        SRAM clock-to-output (218 ps typical,
                                                  +10% derate)
4     crossbar register per engine                row-group select, rotation to lane order
5     engine return flop                          top-to-partition wire
====  ==========================================  ==========================================

Each engine starts with six credits and its queue at the top has six entries.
A credit comes back as a registered pulse when a request is granted, and the
engine's credit counter, not the pulse, decides a request (Cascade Engine
datasheet, section 6.3). Six credits cover the credit loop, so an engine
without contention sends one request every cycle.

3.5 Buffer halves and dispatch
------------------------------

Each half is FREE, FILLING, READY or ACTIVE. The builder fills a FREE half in
tile order. The dispatcher offers the groups of the READY or ACTIVE half in
tile order, one group to one engine at a time, rotating among the engines
that are ready. A group is LANES windows on adjacent columns of one window
row, and groups without a valid lane are not dispatched. A half returns to
FREE when every group of its tile has reported done and its 256-bit hit map
has been handed to the box merge. An engine that finishes tile t may start
tile t+1 while another engine still works on tile t, so the tail of one tile
overlaps the next.

3.6 Cascade engine
------------------

A feature is an upright Haar prototype with at most eight distinct corners
(two-rectangle edge, three-rectangle line, centre-surround), coded in one
128-bit word (Cascade Engine datasheet, section 3.1). An engine holds 512
features in four macros, two wide and two deep. The arithmetic is summarized
below and given in full in the Cascade Engine datasheet, section 3.

- A feature value f is the sum of its corner entries times integer
  coefficients, modulo 2^18 and read as signed. The classifier compiler
  refuses a feature unless 255 times its weighted area in disjoint form is
  below 2^17, so f is exact.
- Each window first reads its four corners for S (sum) and Q (squared sum),
  giving V = 576 Q - S^2 as an unsigned 35-bit value. V is 576^2 times the
  variance of the window's 576 pixels. The mean is removed, unlike C in the
  paper's equation (1), which is the mean of the squared pixels.
- A lane goes left exactly when ``(f |f|) 2^16 < (t |t|) V``, with the threshold
  t in 1/256 of sqrt(V), so no square root is taken.
- Each lane adds the leaf to a 16-bit stage sum, and on a stage's last
  feature stays alive when the sum is at least the stage threshold. The
  compiler keeps every stage sum within 16 bits.
- A group ends when no lane is alive, after the last stage, or after
  feature 511. The lanes still alive are its hits.

The lanes of a group run in lock step. Corner reads are ordered so that
consecutive reads step the row, and thus alternate row groups unless the
unit height is a multiple of four. Two group contexts, each with four slots
for its work in flight, take units in turn, and one evaluator with one
squarer and one 35 x 23 multiplier serves all lanes. At a stage end a
context's next request follows its last one by 16 + LANES cycles, and the
other context fills the gap (Cascade Engine datasheet, section 9).

3.7 Skin model and mask
-----------------------

Hits are converted to full-resolution boxes (scale 12 x 1.1^level) and merged
into a table of 16 boxes, tile by tile in tile order and window by window in
window order, so the boxes do not depend on the order in which engines
finish. The box set is committed when its pass ends. The chroma accumulation
of a frame uses the set committed before that frame's ``pix_in_sof``, or the
committed software set when it is selected. At ``pix_in_eof`` a sequential
unit computes the mean and the inverse covariance, which become active at the
next ``pix_in_sof``. With no pixel in the boxes, a determinant below a floor
scaled by N^2, an inverse entry out of range, or an inversion not finished by
the next frame start, the default model is used and a status bit is set.

The mask datapath computes the Mahalanobis distance of each pixel to the
active model, looks up the weight in a 64-entry table and scales the two
limits from it. The formats, the fallback rules and the cycle count of the
inversion are given in the Skin Model and Mask datasheet.

4 Throughput and Latency
========================

4.1 Detection throughput
------------------------

An engine advances all its lanes by one feature in at most eight granted
cycles, since a feature has at most eight corners. At LANES = 4 the four
engines evaluate 4 x 4 / 8 = 2 lane-features per cycle without contention. A
lane-feature is one lane advanced by one feature, and lanes left idle by
early exit still count, because the lanes of a group run in lock step. The
floor is 1.0 lane-feature per cycle on the reference-tile workload, so
conflicts, variance reads, builder writes and pipeline bubbles may cost at
most half of the peak. LANES = 3 peaks at 1.5 and LANES = 2 at 1.0, which
leaves little or no margin, so LANES = 4 is the design point.

The pass time follows from the group depths of the reference content. The
Reference Pass datasheet, section 4, gives it from the reference model at the
design estimate of 1.45 lane-features per cycle, which uses about a quarter
of the frame budget. The workload run of the testbench measures the rate and
the share of engine cycles lost to bank conflicts from the performance
counters.

4.2 Pixel latency
-----------------

The mask path has a fixed latency, counted at the pins from the cycle in
which a pixel is presented on ``pix_in_*`` to the cycle in which its result
is presented on ``pix_out_*``. The limit of 12 cycles allows at most 11
register stages from the input register to the output register, and the
latency as built is given in the Interface specification, section 4.2. The
color pipeline drives and samples the pixel port through unregistered matrix
and blend logic, which leaves only a third of the cycle inside the block at
each end (Integration Notes, section 6), so pixel inputs are registered at
the pin and pixel outputs leave from flops.

5 Floorplan
===========

5.1 Partition
-------------

The partition is a 2:3 rectangle at 54% utilization, routed on M1 to M5, with
its supply pins on M5 so that the top can route over it on M6 and M7. At the
planned 24,000 cells of 0.12 um^2 and four macros of 16.72 x 42.0 um, the
cell and macro area is 2,880 + 2,809 = 5,689 um^2, so the core is about
5,689 / 0.54 = 10,535 um^2, or 84 x 126 um. The outline is set from the cell
area of the synthesis by the rule of the Implementation Flow datasheet,
section 3.1, which also gives the current figures.

The four macros form two mirrored pairs, each pair sharing one pin channel of
8 to 9 um for their pin edges and the hold buffers of their inputs. Four
macros in a row with their pin edges need about 83 um, so the pairs stand in
a row against the north edge when the core is wide enough and are stacked in
a north corner otherwise. The lanes sit at the south edge, where all signal
pins are, facing the top's band.


Every data input of the partition meets a BUFx2 inside, and the partition's
timing views give its setup and hold checks as scalars taken with a BUFx2
driving the pin (about 10 ps of slew at SS). That buffer is 0.14 ps slower
at SS for every ps of slew at the pin. The views therefore give each data
input a ``max_transition`` of 80 ps, at which the checks are at most about
10 ps early, inside the top's 15 ps setup margin at the global route. The
top's repair and sign-off hold the pins to it. In run 14, built without the
limit, 350 partition inputs saw more than 320 ps at SS and flat timing read
one path 34.8 ps worse than the views did (runs/15).

The views are written with the partition's constraints, so every
clock-to-output arc holds the late delay (derate 1.05), and the top's early
derate of 0.95 leaves it about 10% later than the earliest the output can
switch. At FF that is 12.3 ps on ``scan_out[2]`` (runs/16), which hides
hold misses at the top's registers that partition outputs feed. The top's
repair stages therefore time the partitions' arcs early at 0.95/1.05 of
the view, and sign-off keeps the constraints' derates.
5.2 Top
-------

The top is a 3:2 rectangle routed on M1 to M7, with M8 and M9 for power. The
regions are listed below.

==================================  =======================================  ==========================================
Region                              Place                                    Reason
==================================  =======================================  ==========================================
four partitions                     one row along the north edge             compact cluster above the banks
bank array                          one row of 16 macros under the           every engine sits over part of the array
                                    partitions, mirrored pairs
allocator, queues, crossbar         band between partitions and banks        request and return wires stay short
tile fetch and integral builder     south centre, AXI pins on the south      writes go straight north into the banks
skin model and mask datapath        south-west, pixel pins on the west       short pixel budget at each end
register block                      centre of the band, register pins north  200 MHz wires can cross the partition row
==================================  =======================================  ==========================================

The channels between partitions are at most 12 um wide. Sixteen banks in
eight mirrored pairs with a 9 um pin channel each take
8 x (2 x 16.72 + 9) = 340 um, and four partitions of about 84 um with three
channels of 12 um take about 372 um, which set the first die at about
390 x 260 um.

The first synthesis corrected the planned size of the top's own logic from
19,000 to 73,000 cells (72,752 in sign-off's size count), and the planned
design to about 170,000 synthesized cells. The locked ``cells`` value of
each level is a ceiling at twice its planned count (48,000 for the
partition, 146,000 for the top's own logic), not the planned count. At the
first outline the top's logic was placed at 40 to 77% in the band between
the partitions and the banks and just south of the banks, and its first
detailed route failed there on M2 and M3. The top therefore takes the 54%
outline of the freeze, 447.9 x 300.1 um, with the core inside it on the
site and row grid (443.2 x 295.4 um). The partition row keeps its 10.8 um
channels and is centred on the north edge, and the band is 32.4 um, half as
much again as before. The room gained goes to the band and to the rows
south of the banks, where the tile fetch, the builder and the skin model
are placed by their connections. The mask datapath is held in a square at
the west edge, centred on the pixel pins, during global placement. Placed
by its connections alone, it ran from the pixel pins to the east end of
the band and back to the output pins, and its stages 4 and 6 missed setup
by up to 107 ps (runs/14). The square is sized for its cells at the
placement density with the 30% growth (68 um a side), and it is removed
before repair and legalization.

The placement density of the top is set from its cells. Their area after
synthesis and scan (11,496 um^2), grown by 30% for the tree, repairs and
hold buffers, takes 22% of the free core (67,496 um^2 outside the macros
and their halos). The target is twice that share, 0.443, so that no region
is packed beyond half of what the logic as a whole may use. Every top cell
also keeps one free site on each side for pin access on M2. The placement
of the macros and pins as built is given in the Implementation Flow
datasheet, section 4.

6 Power and Test
================

6.1 Power Grid
--------------

The static IR drop limit is shared between the top and a partition, since
the drops of the two levels add. The top's M8 straps cross each partition at
a short pitch, and the partition's own IR run is fed only at those crossing
points, so the drop along its M5 straps falls inside its share. The top's IR
run loads each partition at its M5 supply pins with the partition's total
power from its own sign-off run, its four macros included. The shares and
the SRAM power are given in the Integration Notes, section 7.

The top's share is 2.0% of the 0.7 V supply at which sign-off runs its IR
check, that is 14 mV on each rail. The loads that size the top's grid are
listed below, with the place at which the IR run draws each one.

==================  =============  ==========  ==============================================
Load                Power          Current     Drawn at
==================  =============  ==========  ==============================================
partition, each     29.06 mW       41.5 mA     middle of each of its 366 M5 pin pieces
SRAM, each          3.0 + 3.0 mW   8.6 mA      middle of each of its 56 M4 bars
top logic           20.7 mW        30 mA       cells, at most 1.8 W/mm^2 over 20 um squares
==================  =============  ==========  ==============================================

A strap fed at both ends a length L apart, with a load i per unit length,
drops i R L^2 / 8 at its middle, where R is its resistance per unit length.
The straps and the drop that each takes over the logic band (1.8 W/mm^2)
and over the bank row (6 mW an SRAM) are listed below. Widths and pitches
are in um and drops in mV. A pitch is that of one rail's straps, and the
other rail's lie beside them.

=================  ===========  =====  ==============================  =====  ====
Layer              Width        Pitch  Fed from                        Logic  Bank
=================  ===========  =====  ==============================  =====  ====
M1 and M2 rails    0.018        0.54   M5 straps, 10.8 apart           0.6    --
M4 SRAM bars       0.096        0.768  bank M5 straps, 2.7 apart       --     1.0
M5, core           0.12         10.8   M8 straps, 15.48 apart          3.2    --
M5, over SRAMs     0.12         2.7    M8 straps, 15.48 apart          --     3.8
M8                 2.0          15.48  M9 bundles, 24.9 between them   0.5    1.6
M9                 3 x 2.0      38.88  pads, 34 between feed points    0.8    2.4
via stacks                                                             1.0    1.0
total                                                                  6.1    9.8
=================  ===========  =====  ==============================  =====  ====

The M5 straps stay narrow and at 10.8 um, since the top routes on M5. M8 and
M9 carry no signal, but the deck allows neither wider than 2 um. M8 takes
2 um straps, and each rail's M9 is a bundle of 2 um straps under its column
of pads. The grid script asks for six, 3 um apart, the most that the
38.88 um column pitch holds at the 1 um spacing of wide M9. pdngen cuts the
straps of each call against those of the earlier calls with both sides
padded by that spacing and removes every second one without a message, so
the grid is built, and its IR drop and DRC signed off, with three straps
6 um apart, whose M9 drop the table gives. The columns and the pad pitch of the bump array
are unchanged. An M5 to M8 stack is a column of single cuts 0.112 um apart
along the crossing, each with its own M6 and M7 pad, because no M6 shape may
be taller than 0.64 um and the M7 pads of single cuts need that pitch.

The partitions set the rest. The M8 pattern is set from the partition's
outline. Its first pair crosses each partition 3.52 um above the
south edge, and a later pair stands astride the middle of its height (and
of its M5 straps) with its inner edges about 0.5 um from it. The pitch is the largest that allows both at the
1.0 um spacing of wide M8 and is at most 20 um (15.48 um for the current
partition). The pad rows of both rails are phased so that the middle of
the partition row lies 12.5 um from a row of each. Phased from the die's origin, the rail
whose rows fell farther from the middle dropped up to 2.6 mV more.

The partition remains the binding load. With whole pins the IR run would
take its drop at the middle of each pin, mostly along the M5 pin between
that middle and the nearest crossing, and on the M8 and M9 straps that carry
the whole partition's current to that one row. That was 15 to 18 mV, over
the 14 mV share, and the M5 part of it is the partition's own, counted in
its own IR run. The partition's LEF therefore gives each M5 supply strap as
3 um pieces centred on the crossings, at the feed points of the partition's
IR run (183 on each rail, nine on most straps), and the rest of each strap
lies under the M5 obstruction. The top's IR run then draws the partition's
current where it enters. In an own estimate with eight pieces a pin, the
top's drop was about 0.8% and 0.9% (runs/09).

The core's M5 straps stop half a keep-out (0.54 um) from a macro, inside the
1.08 um keep-out of the rows, so that the rail on the keep-out's edge always
gets its vias.

6.2 Clock Gates and Scan
------------------------

Clock gates (the kit's ICG cell behind a wrapper, test enable on ``scan_en``)
cover every register bank with an enable. SLVT cells are at most 35% of all
cells. The scan chains are stitched by location after placement
(Implementation Flow datasheet, section 7).

7 Protocol Models
=================

7.1 Scope
---------

The buffer-half ownership and the allocator pipeline are the two protocols
whose order decides whether a tile's data is read by the right groups. Each
has a Murphi model in model/murphi, written before its RTL, at the smallest
size at which requests collide. ``make model`` checks both with rumur outside
CI and fails a model that runs past five minutes. Each design
rule that a model confirms is a constant of the model, and setting it back
to the simpler rule reproduces the counterexample that led to it. Every
counterexample has a test case.

7.2 Buffer halves
-----------------

model/murphi/halves.m is a message model of the tile fetch, the AXI slave,
the integral builder, the dispatcher, the engines, the hit-map hand-over and
the stop, with two halves, two engines, four tiles a pass, three groups and
two rows a tile, and up to four bursts in flight. A message that its
receiver's state does not expect is an error. The model checks that the
builder writes only a FILLING half with rows of its own tile in order, that
groups are handed out and hit maps handed over in tile order, that an engine
reads only a half that holds its tile, that no AXI response arrives
unexpected, and that no work is left when a pass ends. It leaves out cycle
timing, bank addresses, data values, row slots and burst splitting.

The design rules it confirms are listed below.

=============================  =================================================================
Rule                           Counterexample of the simpler rule
=============================  =================================================================
release after last dispatch    a half freed when its dispatched groups are done, before the
                               dispatcher has closed the tile, is refilled with a later tile,
                               which is then offered as the earlier one
merge in tile order            a marked tile without groups completes first, and its map reaches
                               the box merge ahead of the tile before it
stop waits for groups          a half freed at a stop while an engine still reads it is read
                               after it is FREE
stop flushes builder           a row taken before the stop is written after it, into a half that
                               is no longer FILLING
end waits for AXI drain        a response of a stopped pass reaches the next pass, whose first
                               tile has the same ID
=============================  =================================================================

The model also fixed the following choices, which the RTL carries: the fetch
claims a tile only after the previous one is built, the halves are used
alternately in tile order, a marked tile has no groups, and the tile
sequence number restarts with every pass, so the IDs of two passes alias and
a pass ends only after its bursts have drained. The model's state count, run
time and the test case of each counterexample are given in the Tile Fetch
and Build datasheet, section 10.

7.3 Allocator pipeline
----------------------

model/murphi/allocator.m is a cycle model of the bank array pipeline, one
rule firing a clock edge, with the engines' request flops and credit
counters, the request queues, the rotating allocator, the SRAM and
read-register stages, the crossbar, the builder writes and the half states.
It runs with two engines, two row groups, two halves, two credits and three
tags. Two credits are the fewest with which a returned credit is spent while
an older request of the same engine still waits in its queue. Fields of an
idle register are undefined, so reading one is reported as an X.

It checks that credits are conserved, that every tag is in flight exactly
once, that no queue overflows, that every response carries the word of its
own request, row group and half and is never X, that no read and write meet
on one row group, that no row group is read before it is written and no
write lands under a queued read, and that every engine finishes its group,
the builder its tile and every half is released. It leaves out the entry
contents, the lanes and the evaluator.

The design rules it confirms are that a group is done only after its reads
have drained, and that the builder takes only a row group that no engine was
granted, unless its buffer is full. The model also fixed that the engine's
credit counter takes the returned pulse directly, with no second register in
the partition.

8 Verification
==============

The self-checking testbench of the top is written from this specification
and the Interface specification and compares the design with the
SystemVerilog reference model. Its workload run streams reference tiles with
pixels flowing and prints ``FIGURE lane_features_per_kcycle``,
``FIGURE bank_conflict_permille`` and ``FIGURE pixel_latency_cycles``, the
first two from the performance counters. The partition has a bench of its
own for mutants and coverage. The runs of both benches, what each checks and
what they leave out are given in the Testbench datasheet.
