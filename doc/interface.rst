.. ----------------------------------------------------------------------
.. interface.rst    Ports and registers of the skin-tone protection block
.. ----------------------------------------------------------------------

===================================================
luneville-stp Skin-Tone Protection Block: Interface
===================================================

1 Design
========

``stp_top`` is seen through four interfaces. The pixel port takes one YCbCr
pixel a clock from the color pipeline and returns its protection weight and
limits a fixed number of cycles later. The AXI4 read port fetches the tiles of
the luma pyramid for the detection passes. The register port carries the
configuration, the classifier load, the software boxes and the status. The
scan port serves manufacturing test only.

This document gives what is seen at these ports, as built. Clock periods and
the derivation of sizes are given in the Specification, and the timing budgets
of the ports in the Integration Notes.

2 Ports
=======

The ports of ``stp_top`` are listed below. Every functional output leaves
from a flop.

=====================  ===  =====  ========  ===============================================
Port                   Dir  Width  Clock     Function
=====================  ===  =====  ========  ===============================================
``clk_core``           in   1                core clock
``clk_reg``            in   1                register port clock, asynchronous to clk_core
``rst_core_n``         in   1      async     reset of the clk_core domain, active low
``rst_reg_n``          in   1      async     reset of the clk_reg domain, active low
``pix_in_valid``       in   1      clk_core  a pixel is presented
``pix_in_sof``         in   1      clk_core  first pixel of a frame
``pix_in_eol``         in   1      clk_core  last pixel of a line
``pix_in_eof``         in   1      clk_core  last pixel of a frame
``pix_in_y``           in   10     clk_core  luma
``pix_in_cb``          in   10     clk_core  blue-difference chroma
``pix_in_cr``          in   10     clk_core  red-difference chroma
``pix_out_valid``      out  1      clk_core  ``pix_in_valid`` delayed
``pix_out_sof``        out  1      clk_core  ``pix_in_sof`` delayed
``pix_out_eol``        out  1      clk_core  ``pix_in_eol`` delayed
``pix_out_eof``        out  1      clk_core  ``pix_in_eof`` delayed
``pix_out_weight``     out  8      clk_core  protection weight, 0 (none) to 255
``pix_out_hue_limit``  out  8      clk_core  hue-shift limit
``pix_out_sat_cap``    out  8      clk_core  saturation-gain cap
``axi_arvalid``        out  1      clk_core  read address valid
``axi_arready``        in   1      clk_core  read address ready
``axi_araddr``         out  40     clk_core  byte address, bits 3:0 always 0
``axi_arlen``          out  8      clk_core  beats minus one, 0 to 2
``axi_arid``           out  4      clk_core  read ID
``axi_rvalid``         in   1      clk_core  read data valid
``axi_rready``         out  1      clk_core  read data ready
``axi_rdata``          in   128    clk_core  read data
``axi_rresp``          in   2      clk_core  read response
``axi_rlast``          in   1      clk_core  last beat of a burst
``axi_rid``            in   4      clk_core  read ID
``reg_req``            in   1      clk_reg   access request
``reg_wr``             in   1      clk_reg   1 for a write
``reg_addr``           in   12     clk_reg   byte address, bits 1:0 ignored
``reg_wdata``          in   32     clk_reg   write data
``reg_ack``            out  1      clk_reg   access acknowledge
``reg_rdata``          out  32     clk_reg   read data
``scan_en``            in   1                scan shift enable, clock-gate test enable
``scan_in``            in   16               scan chain inputs
``scan_out``           out  16               scan chain outputs
=====================  ===  =====  ========  ===============================================

The AXI4 signals not listed take their defaults (ARSIZE of 16 bytes, ARBURST
INCR, no lock, cache, protection, QoS or user signals). ``scan_en`` must be 0
in functional operation.

3 Clocks and Resets
===================

3.1 Reset timing
----------------

Each reset pin is sampled by two flops of its own clock, for assertion as well
as release, and every register of the domain uses synchronous reset. The one
exception is the flop that drives ``axi_arvalid``, which ``rst_core_n`` clears
as soon as the pin falls, without a clock edge (section 5.2). The clock must
run while the pin is asserted. Counting the rising edges of the domain's
clock that sample the pin at its new level:

- after assertion, registers take their reset values at the third such edge
  and keep them while the pin stays low. Until then the domain works
  normally, so a pixel, register request or read beat sampled by the first
  two edges is still taken, but ``axi_arvalid`` is already low.
- after release, the third edge is the first at which the domain works
  normally. A pixel sampled at that edge is taken, ``axi_rready`` rises at
  it, and a register request waiting in the core is captured at it. After a
  ``clk_reg`` reset the register port first completes a flush handshake
  (section 3.2).

An assertion must be sampled by at least one edge to take effect. A pulse on
``rst_core_n`` that no edge samples low is not allowed, because it clears
``axi_arvalid`` while the domain goes on, and the burst presented there is
then never issued. A reset of one domain leaves the other domain running. At power-on both pins must be held
low together, with both clocks running, for at least 20 ns (four ``clk_reg``
cycles), so that the crossing of the register port also starts from known
values.

3.2 Reset of one domain
-----------------------

The table below gives what each reset does alone. A reset of both domains
together is the power-on case, after which every register holds its reset
value and ``reg_ack`` is low.

=======================  =================================================================
Reset and interface      Outcome
=======================  =================================================================
``rst_core_n``,          no access is performed and ``reg_ack`` does not rise while the
register port            domain is in reset, so a raised request waits and is performed
                         after the release on the reset register file, again if it had
                         been performed before the reset. An access whose
                         acknowledge had already risen in the core completes with the
                         data read before the reset, and a write performed before the
                         reset is lost to it.
``rst_core_n``,          every register of section 6.2 returns to its reset value. The
registers                classifier is marked not loaded, since the feature memories are
                         not trusted. Both box sets are empty, and the counters are 0.
``rst_core_n``,          pixels are not taken and ``pix_out_valid`` is low. Pixels inside
pixel port               the block are lost. Accumulation restarts at the next
                         ``pix_in_sof``, and until that frame start the active model is all
                         zero with STATUS.model_active and STATUS.model_fallback low.
``rst_core_n``,          ``axi_arvalid`` falls with the pin and stays low until the domain
AXI port                 works again, and ``axi_rready`` is low while the domain is in reset.
                         Outstanding bursts are forgotten, and a late beat would be taken as
                         data of a later tile, so the NoC side of the port must be reset with
                         ``rst_core_n`` (section 5.2).
``rst_core_n``,          a running pass ends without a commit and is not counted.
passes
``rst_reg_n``,           ``reg_ack`` falls and no access starts. An access whose request
register port            the core has seen is performed there and its acknowledge is
                         discarded. An access not yet seen is dropped. After the release
                         the port first completes a flush handshake with the core, and
                         ``reg_rdata`` reads 0 until the next access completes.
``rst_reg_n``,           nothing. Register values, passes, pixels and AXI traffic go on.
everything else
=======================  =================================================================

With the rated clocks, a request that the host raises in the first
``clk_reg`` cycle after a ``clk_reg`` reset, or holds through it, starts at
the sixth edge after the synchronized release. The edge-by-edge sequence and
the cases of a reset meeting an access in flight are given in the Registers
datasheet, sections 5.1 and 5.3.

4 Pixel Port
============

4.1 Input
---------

A pixel is taken in every cycle in which ``pix_in_valid`` is high, in YCbCr
4:4:4 with 10 bits a component. ``pix_in_sof`` marks the first pixel of a
frame, ``pix_in_eol`` the last pixel of a line and ``pix_in_eof`` the last
pixel of a frame. The markers are read only with ``pix_in_valid``. Idle cycles
may stand anywhere, and the port has no ready signal and never stalls.

The block counts coordinates itself. The column x of a pixel is the number of
valid pixels since the last ``pix_in_sof`` or ``pix_in_eol``, and the row y is
the number of ``pix_in_eol`` markers since the last ``pix_in_sof``. Both
count from 0 and stop at 4095, which lies outside every box.

A pixel is accumulated into the skin statistics when it lies between a
``pix_in_sof`` and the next ``pix_in_eof`` (both included), its luma lies
within MASK_LUMA (bounds included) and its coordinates lie inside a box of the
set in use (section 4.3). A second ``pix_in_eof`` without a ``pix_in_sof``
between is ignored.

4.2 Output and latency
----------------------

Every output belongs to the input of exactly 12 ``clk_core`` cycles earlier:
a pixel presented in cycle n has its result presented in cycle n + 12. The
four markers are copied through unchanged, also in cycles without
``pix_in_valid``. The result fields are 0 in every cycle without
``pix_out_valid``.

The result fields are computed as listed below, where i is the distance index
of the pixel's chroma to the active model.

=======================  =================================================================
Output                   Value
=======================  =================================================================
``pix_out_weight``       WEIGHT[i], or 0 when CTRL.mask_enable is 0 or the luma lies
                         outside MASK_LUMA
``pix_out_hue_limit``    255 - ((weight x hue_scale) >> 8)
``pix_out_sat_cap``      255 - ((weight x sat_scale) >> 8)
=======================  =================================================================

The index is min(63, d >> dist_shift), where d is the Mahalanobis form of the
chroma difference to the active mean with the active inverse covariance, and
a negative form gives index 0. The fixed-point formats of d, the mean and the
inverse are given in the Skin Model and Mask datasheet, sections 7.1 and 9.1,
and the stage at which each configuration field is read in section 9.2. The
active model changes only at a frame start, so every pixel of a frame, the
``pix_in_sof`` pixel included, is masked with the model made active at that
frame start.

4.3 Frames, box sets and the skin model
---------------------------------------

Frame N is masked with the model gathered in frame N - 1. At every frame
start (a ``pix_in_sof`` with ``pix_in_valid``) the block takes three things
at once:

1. the box set of frame N: the committed software set when CTRL.sw_box_select
   is 1, otherwise the committed detected set, each with its count of boxes;
2. the active model: the result of the inversion of frame N - 1 if it has
   finished, with STATUS.model_active set and STATUS.model_fallback cleared,
   or otherwise the default model (DEF_MEAN, DEF_INV_BB, DEF_INV_BR,
   DEF_INV_RR) with STATUS.model_active cleared and STATUS.model_fallback set;
3. ACTIVE_MEAN to ACTIVE_INV_RR, which then read the active model.

A box holds x0 <= x < x1 and y0 <= y < y1. The inversion of frame N starts
after its ``pix_in_eof`` and falls back when no pixel was accumulated, when
the determinant is below the floor set by DET_FLOOR and the pixel count, or
when an inverse entry is out of range (Skin Model and Mask datasheet,
section 7.2). A frame start cancels an inversion in progress, so a frame runs
on the default model unless its ``pix_in_sof`` comes late enough after the
previous ``pix_in_eof`` for the inversion to finish. That distance is given
in the Skin Model and Mask datasheet, section 7.3.

5 AXI4 Read Port
================

5.1 Tiles and bursts
--------------------

A pass reads the tiles of the levels from LEVEL_RANGE first to last, in
increasing level order and row-major order within a level (tile row ty, then
tile column tx). The level sizes, strides and offsets are those of the
Specification, section 3.1. With W, H, S and O the width, height, stride and
offset of level l, and base the shadowed pyramid base, tile (tx, ty) starts
at pixel X0 = 16 tx, Y0 = 16 ty and is read as follows:

- rows j = 0 to min(39, H - Y0) - 1 are read, one burst a row, in increasing
  j. Rows with Y0 + j >= H are not read.
- the burst of row j starts at base + O + (Y0 + j) S + X0 and has 3 beats
  when W - X0 > 32, otherwise 2 beats.
- a burst that would cross a 4 KB boundary is issued as two bursts split at
  the boundary, the lower one first.
- every burst of a tile carries ``axi_arid`` equal to the tile's sequence
  number in the pass modulo 16, counting from 0 at the pass start.
- the bursts of a tile are issued only after every beat of the previous tile
  has been received, so bursts of two tiles are never outstanding together.

At most two tile rows are requested ahead of the integral builder, so at most
four bursts are outstanding. ``axi_arvalid`` stays high with a stable address,
length and ID until ``axi_arready`` is sampled high or ``rst_core_n`` falls.

5.2 Read data and errors
------------------------

``rst_core_n`` is the port's ARESETn. ``axi_arvalid`` falls within 522 ps of
the fall of the pin, without a clock edge, and is low at every ``clk_core``
edge that comes one period or more after the fall while the pin is low. It
stays low until the domain works again at the third edge that samples the
pin high, so no burst is presented in the two edges after the fall in which
the rest of the domain still works (section 3.1). The NoC side of the port
must be reset by a reset that asserts when ``rst_core_n`` falls and is
released at the latest at the second ``clk_core`` edge that samples
``rst_core_n`` high. A release together with the pin at the next edge, as
AXI4 allows, meets this.

``axi_rready`` is high in every cycle outside reset, and low while the
``clk_core`` domain is in reset (section 3.1). Byte b of a beat is
``axi_rdata[8b+7:8b]``. The bytes of a beat at or beyond the level width do
not affect any result, so the stride padding may hold any value. The slave
must return the beats of every burst with ``axi_rlast`` on the last one.
Bursts outstanding at a reset of the ``clk_core`` domain are forgotten
(section 3.2).

A beat whose ``axi_rresp`` is not OKAY (00), or whose ``axi_rid`` differs
from the tile's ID, marks its tile. The tile is still read to its end, its
windows are not evaluated and give no hits, and the pass goes on with the next
tile. STATUS.axi_error is set and AXI_ERRORS counts the tile once when the
integral builder has finished its build. Counted from the edge that samples
the tile's last beat, the flag is set at the 25th to 303rd ``clk_core`` edge
and the count at the edge after it. The upper end applies to tiles cut off by
the bottom of their level, whose missing rows are built after the last beat.
Engine reads that hold up the builder's writes (section 8) delay both
further, but never past the edge at which STATUS.pass_running falls. A tile
whose build ends after a stop has taken effect changes neither
STATUS.axi_error nor AXI_ERRORS.

6 Register Port
===============

6.1 Handshake
-------------

The port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and holds all four
stable until ``reg_ack`` is high. The block raises ``reg_ack`` when the access
has been performed in ``clk_core``, with ``reg_rdata`` loaded for a read. The
host then lowers ``reg_req``, and ``reg_ack`` falls at the first edge that
samples ``reg_req`` low. The host must not raise ``reg_req`` again before it
has seen ``reg_ack`` low. ``reg_rdata`` holds its value until the next access
completes and reads 0 after a write.

An access starts at the first ``clk_reg`` edge that samples ``reg_req`` high
while the port is idle. With the rated clocks ``reg_ack`` rises 3 or 4
``clk_reg`` cycles after that edge, and with a host that lowers ``reg_req``
one cycle after it sees ``reg_ack``, the next access can start 6 cycles after
the previous one. The access is performed in ``clk_core`` between the start
and the rise of ``reg_ack``.

6.2 Register map
----------------

The registers are listed below. Offsets are byte addresses. Bits not named
read 0 and ignore writes. An address not listed reads 0, ignores writes and
is acknowledged (0x05C, 0x070 to 0x0FC, 0x180 to 0x1FC, 0x300 to 0x3FC and
0x480 to 0xFFC). A write to a read-only register is ignored, and write-only
registers read 0.

========  ====================  ======  ==========  =====================================================
Offset    Name                  Access  Reset       Fields
========  ====================  ======  ==========  =====================================================
0x000     ID                    RO      0x53545001  31:0 block identity
0x004     CTRL                  RW      0x00000000  0 pass_enable, 1 mask_enable, 2 sw_box_select,
                                                    3 stop (WO, reads 0)
0x008     STATUS                RO/W1C  0x00000000  see section 6.3
0x00C     PYR_BASE_LO           RW      0x00000000  31:4 pyramid base bits 31:4
0x010     PYR_BASE_HI           RW      0x00000000  7:0 pyramid base bits 39:32
0x014     LEVEL_RANGE           RW      0x00001500  4:0 first level, 12:8 last level
0x018     CLS_START             WO                  any write starts a classifier load
0x01C     CLS_DATA              WO                  31:0 next classifier word
0x020     CLS_COMMIT            WO                  any write ends a classifier load
0x024     MASK_CFG              RW      0x00000000  4:0 dist_shift, 15:8 hue_scale, 23:16 sat_scale
0x028     DET_FLOOR             RW      0x00000000  31:0 determinant floor
0x02C     DEF_MEAN              RW      0x00000000  9:0 mean Cb, 25:16 mean Cr
0x030     DEF_INV_BB            RW      0x00000000  15:0 inverse covariance, Cb-Cb
0x034     DEF_INV_BR            RW      0x00000000  15:0 inverse covariance, Cb-Cr (signed)
0x038     DEF_INV_RR            RW      0x00000000  15:0 inverse covariance, Cr-Cr
0x03C     SW_BOX_COMMIT         WO                  4:0 number of software boxes, 17 to 31 taken as 16
0x040     PERF_PASS_CYCLES      RO      0x00000000  31:0, see section 6.6
0x044     PERF_CONFLICT_CYCLES  RO      0x00000000  31:0
0x048     PERF_LANE_FEATURES    RO      0x00000000  31:0
0x04C     PASS_COUNT            RO      0x00000000  31:0
0x050     AXI_ERRORS            RO      0x00000000  31:0
0x054     BOX_COUNT             RO      0x00000000  4:0 boxes in the committed detected set (0 to 16)
0x058     MASK_LUMA             RW      0x03AC0040  9:0 luma minimum (64), 25:16 luma maximum (940)
0x060     ACTIVE_MEAN           RO      0x00000000  layout of DEF_MEAN
0x064     ACTIVE_INV_BB         RO      0x00000000  layout of DEF_INV_BB
0x068     ACTIVE_INV_BR         RO      0x00000000  layout of DEF_INV_BR
0x06C     ACTIVE_INV_RR         RO      0x00000000  layout of DEF_INV_RR
0x100+8i  SW_BOX[i] word 0      RW      0x00000000  11:0 x0, 27:16 y0 of staged software box i (0 to 15)
0x104+8i  SW_BOX[i] word 1      RW      0x00000000  11:0 x1, 27:16 y1 (both exclusive)
0x200+4i  WEIGHT[i]             RW      0x00000000  7:0 weight for distance index i (0 to 63)
0x400+8i  BOX[i] word 0         RO      0x00000000  11:0 x0, 27:16 y0 of committed detected box i
0x404+8i  BOX[i] word 1         RO      0x00000000  11:0 x1, 27:16 y1 (both exclusive)
========  ====================  ======  ==========  =====================================================

A write to CTRL sets bits 2:0 to the written value, so a stop must be
written together with the bits to keep. The means are chroma codes, the
inverse covariance entries are in units of 2^-20 per code^2 and DET_FLOOR is
in code^4, as the Skin Model and Mask datasheet, section 7, defines them. The software boxes are in
full-resolution pixel coordinates, as are the detected boxes. BOX[i] reads 0
for i at or above BOX_COUNT.

A write takes effect in ``clk_core`` between the start of its access and the
rise of ``reg_ack``. Against an event at the pixel port, a write whose
``reg_ack`` rose before the ``clk_core`` edge that samples the event is in
effect for it, a write whose ``reg_req`` rose after that edge is not, and
between the two either outcome is allowed.

6.3 STATUS
----------

The STATUS bits are listed below. A W1C bit is cleared by writing 1 to it,
and an event in the same cycle as the clearing write keeps it set.

===  ===================  ======  ====================================================================
Bit  Name                 Access  Meaning
===  ===================  ======  ====================================================================
0    pass_running         RO      a pass runs, from its start to its end or the end of its stop
1    classifier_loaded    RO      set by an accepted CLS_COMMIT, cleared by an accepted CLS_START
2    load_refused         W1C     a CLS_START, CLS_DATA or CLS_COMMIT write was refused
3    axi_error            W1C     a tile was marked by an AXI error
4    model_fallback       RO      the last frame start took the default model
5    box_overflow         W1C     a hit was dropped because the working box table was full
6    model_active         RO      the last frame start took a computed model
7    load_open            RO      a classifier load is open
===  ===================  ======  ====================================================================

6.4 Classifier load
-------------------

A classifier is 512 features of 128 bits in the format of the Cascade Engine
datasheet, section 3.1. It is loaded while no pass runs by one write to
CLS_START, 2,048 writes to CLS_DATA, in which word 4n + k holds bits 32k + 31
to 32k of feature n, and one write to CLS_COMMIT. Every fourth accepted word
writes one feature into all four engines. The rules are listed below, where
"a pass runs" means STATUS.pass_running is 1 when the write is performed.

===============  ==================================  ===================================================
Write            Condition                           Outcome
===============  ==================================  ===================================================
CLS_START        no pass runs                        word pointer 0, classifier_loaded cleared,
                                                     load_open set
CLS_START        a pass runs                         refused: load_refused set, nothing else changes
CLS_DATA         load_open set, no pass runs,        word taken, pointer advances
                 fewer than 2,048 words taken
CLS_DATA         otherwise                           refused: load_refused set, load_open cleared
CLS_COMMIT       load_open set, no pass runs,        classifier_loaded set, load_open cleared
                 2,048 words taken
CLS_COMMIT       otherwise                           refused: load_refused set, load_open cleared
===============  ==================================  ===================================================

A refused data or commit write closes the load, so every later data or commit
write of it is refused, also after the pass has ended, until a CLS_START is
accepted. No refused word reaches the engines, which keep the last classifier
loaded in full. A pass starts only with classifier_loaded set, so it never
runs on a half-loaded or mixed classifier.

6.5 Software boxes
------------------

The sixteen SW_BOX entries are a staging set, which reads back as written
and is not used by the block. A write to SW_BOX_COMMIT copies the whole
staging set and the written count into the committed software set in one
cycle. The committed set is taken at the next frame start at which
CTRL.sw_box_select is 1 (section 4.3), and boxes at or above the count are
ignored. Moving a box therefore takes its staging writes followed by one
commit, and no frame sees half of the change.

6.6 Counters
------------

The counters are 32 bits wide and wrap. They are listed below.

======================  =====================================================  ===============
Counter                 Adds in every ``clk_core`` cycle                       Cleared
======================  =====================================================  ===============
PERF_PASS_CYCLES        1 while a pass runs                                    at pass start
PERF_CONFLICT_CYCLES    1 for each engine that has a request queued at the     at pass start
                        top and is granted none, while a pass runs
PERF_LANE_FEATURES      4 (LANES) for each engine that advances its lanes by   at pass start
                        one feature, while a pass runs
PASS_COUNT              1 for each pass that commits (section 7.2)             by reset only
AXI_ERRORS              1 for each tile marked by an AXI error                 by reset only
======================  =====================================================  ===============

The first cycle of a pass is counted, so after a pass PERF_PASS_CYCLES holds
its length in cycles, including the drain of a stopped pass. The pass
counters keep their values from the end of a pass to the start of the next.
A read returns the count up to two cycles before it is performed.

7 Passes
========

7.1 Start
---------

A pass starts at a frame start while no pass runs, if CTRL.pass_enable and
STATUS.classifier_loaded are both 1 at that frame start. It takes PYR_BASE
and LEVEL_RANGE at that moment and keeps them to its end. STATUS.pass_running
is set at the ``clk_core`` edge after the one that samples the
``pix_in_sof``. A frame start while a pass runs, including one in the cycle in
which it ends, starts nothing.

A pass with a first level above the last, or a last level above 21, reads
nothing. It runs for one cycle, commits an empty detected set and is counted
in PASS_COUNT.

7.2 End and commit
------------------

A pass ends when the hit map of its last tile has been handed to the box
merge, and STATUS.pass_running falls. It then commits: PASS_COUNT counts it,
and once the box merge has taken in that last map, the working box table
becomes the committed detected set (BOX_COUNT and BOX[i]). A frame that
starts before the commit still uses the previous detected set. The time the
box merge takes for a map is given in the Skin Model and Mask datasheet,
section 5.3.

The working table is cleared at the start of every pass. The hits of a pass
are merged tile by tile in tile order and within a tile in window order, so
the boxes do not depend on the order in which the engines finish. A hit that
finds the table full is dropped and sets STATUS.box_overflow. The box of a
hit window and the merge rule are given in the Skin Model and Mask
datasheet, sections 5.1 and 5.2.

7.3 Stop
--------

A write of CTRL with bit 3 set stops a running pass. No burst is issued after
the write's ``reg_ack`` has risen, except that a burst already presented
stays on ``axi_arvalid`` until it is accepted. Outstanding bursts are read to
their end and their data is discarded, no further group is dispatched, and
groups already in the engines finish. STATUS.pass_running falls when the last
burst and the last group have finished. A stopped pass commits nothing and is
not counted in PASS_COUNT. A hit map already offered to the box merge is still
merged into the working table, so STATUS.box_overflow can still be set. A stop
written together with pass_enable = 1 lets the next pass start at the first
frame start after the drain. A stop while no pass runs, or during a pass that
reads nothing, has no effect.

8 Requests That Meet
====================

The outcomes where two requests can meet on one address or resource are
listed below. "Either" means that the order is free and both outcomes are
correct.

=================================================  ===================================================
Case                                               Outcome
=================================================  ===================================================
corner reads of two engines on one row group       one is granted by rotating priority, and the
                                                   other waits in its queue while its other queued
                                                   requests may go
integral builder and engines on one row group      the builder takes a row group that no engine was
                                                   granted, except when its write buffer is full, when
                                                   it goes first
write to PYR_BASE or LEVEL_RANGE during a pass     read back at once, used from the next pass
write of CTRL.pass_enable = 0 during a pass        the pass goes on, and no further pass starts
write to MASK_CFG, MASK_LUMA, WEIGHT or            in effect for the pixels that pass the stage
CTRL.mask_enable during a frame                    using it afterwards, so pixels in flight may
                                                   combine old and new fields. The accumulation
                                                   reads MASK_LUMA in the same stage as the mask,
                                                   so a pixel is accumulated and masked with the
                                                   same bounds.
write to DEF_* or DET_FLOOR during a frame         DEF_* is used from the next frame start that falls
                                                   back, DET_FLOOR by the next inversion that reaches
                                                   its determinant check
write to SW_BOX words during a frame               changes the staging set only
SW_BOX_COMMIT against a frame start                by the rule of section 6.2: in effect for that
                                                   frame, for the next, or either
CTRL.sw_box_select against a frame start           as above
classifier load write while a pass runs            refused (section 6.4)
CLS_START against a pass start                     either: the start write is refused, or it is
                                                   accepted and the pass runs on the previous,
                                                   complete classifier. In the second case every
                                                   data or commit write performed while the pass
                                                   runs is refused and closes the load.
pass end against a frame start                     a frame start in the cycle in which the pass ends
                                                   starts nothing, and the next pass starts at the
                                                   following frame start. The detected set of the
                                                   ended pass is used from the first frame that
                                                   starts after its commit (section 7.2).
pass commit against the next pass start            the commit completes first, and the next pass then
                                                   clears the working table
frame start while the inversion runs               the inversion is cancelled and the frame takes the
                                                   default model with STATUS.model_fallback set
second ``pix_in_eof`` without a frame start        ignored
stop against the end of a pass                     either: the pass stops without a commit, or the
                                                   stop comes after the last hit map and the pass
                                                   ends and commits
stop against a tile in flight                      the tile's outstanding bursts are read and
                                                   discarded, a tile being built or waiting is
                                                   dropped, and groups in the engines finish
                                                   without effect
W1C write and a setting event in one cycle         the bit stays set
read of a counter during a pass                    the count up to two cycles before the read
reset of one domain against traffic in the other   section 3.2
=================================================  ===================================================
