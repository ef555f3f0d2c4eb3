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
fakeram_256x64 macro (256 words of 64 bits, one read/write port). The kit
set-up script builds the run-time platform without any fakeram_256x128 view,
so an instance of the withdrawn macro fails to link.

The block has two levels. The top (``stp_top``) holds the bank array and its
crossbar, the tile fetch and integral builder, the dispatcher, the skin model,
the mask datapath and the register block. The partition (``stp_engine``) is
one cascade engine, hardened once and placed four times (``u_engine0`` to
``u_engine3``).

The detection method follows *A fast face detection architecture for
auto-focus in smart-phones and digital cameras* (Ouyang et al., Sci China Inf
Sci 59, 2016), section 2 (integral image, squared integral image and lighting
compensation) and section 4.1 (block-based integral image computation).

2 Clocks, resets and modes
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

The setup uncertainty is 30 ps on ``clk_core`` and 150 ps on ``clk_reg``. The
hold uncertainty is 8 ps on both. Timing is signed off at the SS corner
(0.63 V, 100 C) with 5% on-chip variation, and hold also at the FF corner.

2.2 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and
released at any time. Each passes through two ordinary flops of its own clock
domain, for assertion as well as release, before it reaches any register or
clock-gate enable. All registers use synchronous reset. A reset therefore
takes effect on the second rising clock edge after the pin falls and ends on
the second edge after the pin rises. The partition receives ``rst_n`` already
synchronous to ``clk_core``.

Every clock gate is open while its domain is in reset, so that gated
registers see the reset.

The effect of each reset alone is given in the Interface Specification,
section 5.

2.3 Modes
---------

The block has two modes. In the functional mode (``func``) both clocks run at
their rated frequency. In the scan-shift mode (``shift``) ``scan_en`` is
asserted and both clocks run at 100 MHz (10 ns). Full scan covers both levels,
with 16 chains at the top, each passing through one partition chain (four
chains in each partition).

3 Data flow
===========

3.1 Pyramid and tiles
---------------------

The ISP scaler writes a luma pyramid of 22 levels, from 320 x 180 down to
43 x 24, a factor of 1.1 apart. Level l is floor(320 / 1.1^l) pixels wide and
floor(180 / 1.1^l) pixels high, with one byte per pixel. The levels are packed
in order from one base address (``PYR_BASE``, 16-byte aligned), each with a
stride of its width rounded up to 16 bytes, so the whole pyramid takes
336,912 bytes and only its base is a register.

A tile is 40 x 40 integral entries whose first row and column are the zero
border, so it covers 39 x 39 pixels and 16 x 16 window positions of 24 x 24
pixels. Tiles step 16 pixels. A level has ceil((W-23)/16) x ceil((H-23)/16)
tiles, which gives 976 tiles and 225,739 windows for the whole pyramid.
Pixels beyond the level enter the integral as zero, and windows that do not
fit inside the level are not evaluated.

A pass visits the levels from ``LEVEL_FIRST`` to ``LEVEL_LAST`` in increasing
order, and the tiles of a level in row-major order.

3.2 Tile fetch and integral builder
-----------------------------------

A tile row is one 3-beat AXI4 burst of 16-byte beats (39 bytes used), split in
two where it would cross a 4 KB boundary. Rows and beats beyond the level are
not fetched. All bursts of a tile use one AXI ID, the tile's sequence number
modulo 16, and the fetch never has bursts of two tiles outstanding. A read
with an error response, or a response whose ID does not match, marks the
tile: its windows give no hits, and a status bit and a counter are set.

The integral builder computes the integral of 8-bit luma modulo 2^18 and the
squared integral modulo 2^26, which is exact for any rectangle inside a
24 x 24 window (at most 146,880 and 37,454,400). A tile takes 400 writes of
four entries into the idle half of the bank array.

3.3 Bank array
--------------

Sixteen banks of 256 x 64 bits hold entry (x, y) of a tile in bank
4(y mod 4) + (x mod 4) at word 128h + 10 floor(y/4) + floor(x/4), where h is
the buffer half. Bits 17:0 hold the integral and bits 43:18 the squared
integral. A tile uses 100 words of each bank, and the two halves make the
array double-buffered. The four banks of one value of y mod 4 form a row
group. A corner read of LANES adjacent columns touches LANES banks of one row
group, so four engines reading four different row groups proceed in the same
cycle.

Each cycle an allocator grants at most one request per engine and one per row
group, choosing among all queued requests with rotating priority, so a
request behind a blocked one can still go. The builder takes a row group that
no engine was granted, and takes priority when its write buffer is full. Each
engine has six request credits, and its queue at the top has six entries.

3.4 Round trip
--------------

A corner read takes five cycles from the engine's request flop to its return
flop without contention, against a limit of six. The registers of the round
trip are listed below.

====  ==========================================  ==========================================
Edge  Register                                    Work in the cycle before it
====  ==========================================  ==========================================
0     engine request flop                         corner address from feature and window
1     request queue at the top, one per engine    partition-to-top wire
2     SRAM address and enable                     allocation per row group, address select
3     bank read register beside each macro        SRAM clock-to-output
4     crossbar register per engine                row-group select, rotation to lane order
5     engine return flop                          top-to-partition wire
====  ==========================================  ==========================================

The credit loop is five cycles long (grant, registered credit at the top,
registered credit in the partition, request flop, queue register), so six
credits let an engine issue one request every cycle.

3.5 Buffer halves and dispatch
------------------------------

Each half is FREE, FILLING, READY or ACTIVE. The builder fills a FREE half.
The dispatcher hands out the groups of READY halves in tile order. A group is
LANES windows on adjacent columns of one window row. A half returns to FREE
when every group of its tile has reported done and its hit map has been
handed to the box merge. An engine that finishes tile t may start tile t+1
while another engine still works on tile t.

3.6 Cascade engine
------------------

A feature is an upright Haar prototype with at most eight distinct corners
(two-rectangle edge, three-rectangle line, centre-surround), coded in 128
bits. An engine holds 512 features in four macros (two wide, two deep). Each
group first reads its four window corners for S (sum) and Q (squared sum) of
every lane, giving V = 576Q - S^2. The feature test compares f|f| with
t|t|V, so no square root is taken. Lanes run in lock step, and a group ends
when every lane has exited or passed stage 20. Two group contexts per engine,
issued feature by feature in turn, hide the stage-decision latency. The
feature format and the arithmetic are given in the Cascade Engine datasheet.

3.7 Skin model and mask
-----------------------

Hits are converted to full-resolution boxes and merged into a table of 16
boxes, tile by tile in tile order and window by window in window order, so
the boxes do not depend on the order in which engines finish. The box set is
committed when its pass ends. The chroma accumulation of a frame uses the set
committed before that frame's ``pix_in_sof``, or the software set when it is
selected. At ``pix_in_eof`` a sequential unit computes the mean and the
inverse covariance, which become active at the next ``pix_in_sof``. The mask
datapath computes the Mahalanobis distance of each pixel to the active model,
looks up the weight in a 64-entry table and scales the two limits from it,
with a fixed latency at the pins. The formats and fallbacks are given in the
Skin Model and Mask datasheet.

4 Throughput and latency
========================

4.1 Detection throughput
------------------------

An engine advances all its lanes by one feature in at most eight granted
cycles. At LANES = 4 the four engines evaluate 4 x 4 / 8 = 2 lane-features per
cycle without contention. A lane-feature is one lane advanced by one feature.
Lanes left idle by early exit still count, because the lanes of a group run in
lock step. The floor is 1.0 lane-feature per cycle on the reference-tile
workload, so conflicts, variance reads, builder writes and pipeline bubbles
may cost at most half of the peak. LANES = 3 peaks at 1.5 and LANES = 2 at
1.0, which leaves little or no margin, so LANES = 4 is the design point.

The pass time follows from the group depths of the reference content. The
Reference Pass datasheet gives the figures from the reference model, and the
workload run of the testbench gives the measured rate.

4.2 Pixel latency
-----------------

The mask path has a fixed latency of at most 12 cycles at the pins, counted
from the cycle in which a pixel is presented on ``pix_in_*`` to the cycle in
which its result is presented on ``pix_out_*``. This allows at most 11
register stages from the input register to the output register. The color
pipeline drives and samples the pixel port through unregistered matrix and
blend logic (620 ps of the 952 ps period), which leaves about 330 ps inside
the block at each end, so pixel inputs are registered at the pin and pixel
outputs leave from flops.

5 Floorplan
===========

5.1 Partition
-------------

The partition is a 2:3 rectangle at 54% utilization, routed on M1 to M5, with
its supply pins on M5 so that the top can route over it on M6 and M7. At
24,000 cells of 0.12 um^2 and four macros of 16.72 x 42.0 um the cell and
macro area is 2,880 + 2,809 = 5,689 um^2, so the core is about
5,689 / 0.54 = 10,535 um^2, or 84 x 126 um. The outline is set from the
cell area of the first synthesis.

The four macros form two mirrored pairs, each pair sharing one pin channel of
8 to 9 um for their pin edges and their hold buffers. The pairs stand in a
north corner, and the lanes sit at the south edge, where the bank, group, hit
and load pins are.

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
skin model and mask datapath        south-west, pixel pins on the west       about 330 ps at each end of the mask path
register block                      centre of the band, register pins north  200 MHz wires can cross the partition row
==================================  =======================================  ==========================================

The channels between partitions are at most 12 um wide. Sixteen banks in
eight mirrored pairs with a 9 um pin channel each take
8 x (2 x 16.72 + 9) = 340 um, and four partitions of about 84 um with three
channels of 12 um take about 372 um, which sets the die width at about 390 um
and the height at about 260 um.

6 Power and test
================

Static IR drop is shared as 2.0% of the supply for the top and 1.0% for a
partition, since the drops of the two levels add, with 3 mW for every SRAM
macro. The top's M8 straps cross each partition at a pitch of at most 20 um,
and the partition's own IR run is fed only at those crossing points, so the
drop along its M5 straps falls inside its share. The top's IR run loads each
partition at its M5 supply pins with the partition's total power from its own
sign-off run, its four macros included.

Clock gates (the kit's ICG cell behind a wrapper, test enable on ``scan_en``)
cover every register bank with an enable. SLVT cells are at most 35% of all
cells.

7 Verification
==============

The buffer-half ownership and the allocator pipeline are model-checked with
Murphi (``make model``). The self-checking testbench of the top is written
from this specification and the interface specification and compares the
design with the SystemVerilog reference model. Its workload run streams the
reference tiles for about 40,000 cycles with pixels flowing and reports the
lane-feature rate, the share of engine cycles lost to bank conflicts and the
pixel latency. The partition has a bench of its own. The test plan is given in
the Testbench datasheet.
