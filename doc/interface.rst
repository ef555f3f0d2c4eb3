.. ----------------------------------------------------------------------
.. interface.rst    Ports and registers of the skin-tone protection block
.. ----------------------------------------------------------------------

==================================================
luneville-stp Skin-Tone Protection Block: Interface
==================================================

1 Ports
=======

The top level ``stp_top`` has the ports listed below. Budgets are against the
mean clock arrival at the port registers.

=====================  ===========================================  =====  ======  ===========
Interface              Ports                                        Dir    Clock   Budget
=====================  ===========================================  =====  ======  ===========
clocks                 ``clk_core``, ``clk_reg``                    in
resets                 ``rst_core_n``, ``rst_reg_n``                in     async
pixel in               ``pix_in_valid``, ``pix_in_sof``,            in     core    620 ps
                       ``pix_in_eol``, ``pix_in_eof``,
                       ``pix_in_y[9:0]``, ``pix_in_cb[9:0]``,
                       ``pix_in_cr[9:0]``
pixel out              ``pix_out_valid``, ``pix_out_sof``,          out    core    620 ps
                       ``pix_out_eol``, ``pix_out_eof``,
                       ``pix_out_weight[7:0]``,
                       ``pix_out_hue_limit[7:0]``,
                       ``pix_out_sat_cap[7:0]``
AXI4 read address      ``axi_arvalid``, ``axi_araddr[39:0]``,       out    core    430 ps
                       ``axi_arlen[7:0]``, ``axi_arid[3:0]``
                       ``axi_arready``                              in     core    430 ps
AXI4 read data         ``axi_rvalid``, ``axi_rdata[127:0]``,        in     core    430 ps
                       ``axi_rresp[1:0]``, ``axi_rlast``,
                       ``axi_rid[3:0]``
                       ``axi_rready``                               out    core    430 ps
register               ``reg_req``, ``reg_wr``,                     in     reg     2.5 ns
                       ``reg_addr[11:0]``, ``reg_wdata[31:0]``
                       ``reg_ack``, ``reg_rdata[31:0]``             out    reg     2.5 ns
scan                   ``scan_en``, ``scan_in[15:0]``               in
                       ``scan_out[15:0]``                           out
=====================  ===========================================  =====  ======  ===========

2 Pixel port
============

2.1 Input
---------

A pixel is presented in a cycle with ``pix_in_valid`` asserted, in YCbCr 4:4:4
with 10 bits a component. ``pix_in_sof`` marks the first pixel of a frame,
``pix_in_eol`` the last pixel of a line and ``pix_in_eof`` the last pixel of a
frame. The markers are read only with ``pix_in_valid``. Pixels of a line are
consecutive in raster order, and idle cycles may stand anywhere. The port has
no ready signal and never stalls.

The block counts coordinates itself: x is the number of valid pixels since the
last ``pix_in_sof`` or ``pix_in_eol``, and y is the number of ``pix_in_eol``
since the last ``pix_in_sof``.

2.2 Output
----------

Every valid input pixel gives exactly one valid output pixel after a fixed
latency, given in the Skin Model and Mask datasheet and at most 12 cycles at
the pins. The markers are delayed alike. The outputs are listed below.

==========================  ===========================================================
Output                      Value
==========================  ===========================================================
``pix_out_weight``          protection weight, 0 (none) to 255 (full)
``pix_out_hue_limit``       255 - ((weight x hue_scale) >> 8)
``pix_out_sat_cap``         255 - ((weight x sat_scale) >> 8)
==========================  ===========================================================

The weight is ``WEIGHT[i]`` for the quantized Mahalanobis distance i of the
pixel's chroma to the active skin model. It is 0 when ``CTRL.mask_enable`` is
0 or the pixel's luma lies outside ``MASK_LUMA``.

3 AXI4 read port
================

The block is an AXI4 read master with 128-bit data on ``clk_core``. Every burst
is INCR with 16-byte beats (the AXI4 defaults for the omitted ARSIZE and
ARBURST). ``axi_arlen`` is at most 2. A burst never crosses a 4 KB boundary.
All bursts of a tile carry the same ``axi_arid`` (the tile's sequence number
modulo 16), and bursts of two tiles are never outstanding together. Byte b of
a beat is ``axi_rdata[8b+7:8b]``. A response with ``axi_rresp`` other than
OKAY, or with an ``axi_rid`` other than the outstanding one, marks the tile,
whose windows then give no hits. ``axi_rready`` is asserted whenever a burst
is outstanding.

The NoC side of the port must be reset with ``rst_core_n``.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase request/acknowledge handshake on
``clk_reg``. The host asserts ``reg_req`` with ``reg_wr``, ``reg_addr`` and
``reg_wdata`` stable. The block asserts ``reg_ack`` when the access is done;
for a read, ``reg_rdata`` is valid while ``reg_ack`` is asserted. The host
then deasserts ``reg_req``, and the block deasserts ``reg_ack``. The host must
keep ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable from the rise of
``reg_req`` to the rise of ``reg_ack``. The register file is in ``clk_core``.
``reg_addr`` is a byte address, and bits 1:0 are ignored. An unmapped address
reads 0 and ignores writes, and is acknowledged.

4.2 Register map
----------------

The registers are listed below. Reset values are 0 where none is given.

======  ====================  ======  ===================================================================
Offset  Name                  Access  Fields
======  ====================  ======  ===================================================================
0x000   ID                    RO      0x53545001
0x004   CTRL                  RW      0 pass_enable, 1 mask_enable, 2 sw_box_select, 3 stop (write 1
                                      stops the running pass, reads 0)
0x008   STATUS                RO/W1C  0 pass_running, 1 classifier_loaded, 2 load_refused (W1C),
                                      3 axi_error (W1C), 4 model_fallback, 5 box_overflow (W1C),
                                      6 model_active, 7 load_open
0x00C   PYR_BASE_LO           RW      31:4 pyramid base address bits 31:4
0x010   PYR_BASE_HI           RW      7:0 pyramid base address bits 39:32
0x014   LEVEL_RANGE           RW      4:0 first level (reset 0), 12:8 last level (reset 21)
0x018   CLS_START             WO      starts a classifier load
0x01C   CLS_DATA              WO      next 32-bit word of the classifier
0x020   CLS_COMMIT            WO      ends a classifier load
0x024   MASK_CFG              RW      4:0 dist_shift, 15:8 hue_scale, 23:16 sat_scale
0x028   DET_FLOOR             RW      determinant floor
0x02C   DEF_MEAN              RW      9:0 default mean Cb, 25:16 default mean Cr
0x030   DEF_INV_BB            RW      15:0 default inverse covariance, Cb-Cb entry
0x034   DEF_INV_BR            RW      15:0 default inverse covariance, Cb-Cr entry (signed)
0x038   DEF_INV_RR            RW      15:0 default inverse covariance, Cr-Cr entry
0x03C   SW_BOX_COMMIT         WO      4:0 number of software boxes (0 to 16)
0x040   PERF_PASS_CYCLES      RO      cycles of the current or last pass
0x044   PERF_CONFLICT_CYCLES  RO      engine cycles with a queued request and no grant
0x048   PERF_LANE_FEATURES    RO      lane-features evaluated
0x04C   PASS_COUNT            RO      passes completed
0x050   AXI_ERRORS            RO      tiles marked by an AXI error
0x054   BOX_COUNT             RO      4:0 boxes in the committed detected set
0x058   MASK_LUMA             RW      9:0 luma minimum (reset 64), 25:16 luma maximum (reset 940)
0x060   ACTIVE_MEAN           RO      active model, layout of DEF_MEAN
0x064   ACTIVE_INV_BB         RO      active model, layout of DEF_INV_BB
0x068   ACTIVE_INV_BR         RO      active model, layout of DEF_INV_BR
0x06C   ACTIVE_INV_RR         RO      active model, layout of DEF_INV_RR
0x100   SW_BOX[i] word 0      RW      11:0 x0, 27:16 y0 of software box i (staging), at 0x100 + 8i
0x104   SW_BOX[i] word 1      RW      11:0 x1, 27:16 y1 (exclusive), at 0x104 + 8i
0x200   WEIGHT[i]             RW      7:0 weight for distance index i, at 0x200 + 4i, i = 0 to 63
0x400   BOX[i] word 0/1       RO      committed detected box i, layout of SW_BOX, at 0x400 + 8i
======  ====================  ======  ===================================================================

The performance counters are 32 bits wide and are cleared when a pass starts.

4.3 Classifier load
-------------------

A classifier is 512 features of 128 bits, or 2,048 words. Word 4n + k holds
bits 32k + 31 to 32k of feature n. A load is a write to ``CLS_START``, 2,048
writes to ``CLS_DATA`` and a write to ``CLS_COMMIT``. The rules are listed
below.

=========================  ======================  ==============================================================
Write                      Condition               Outcome
=========================  ======================  ==============================================================
``CLS_START``              no pass runs            pointer to 0, classifier_loaded cleared, load_open set
``CLS_START``              a pass runs             refused: load_refused set, nothing else changes
``CLS_DATA``               load open, no pass,     word stored, pointer advances, every fourth word writes one
                           pointer below 2,048     feature to all four engines
``CLS_DATA``               otherwise               refused: load_refused set, load_open cleared
``CLS_COMMIT``             load open, no pass,     classifier_loaded set, load_open cleared
                           pointer at 2,048
``CLS_COMMIT``             otherwise               refused: load_refused set, load_open cleared
=========================  ======================  ==============================================================

A refused data write closes the load, so the remaining writes of that load
are refused too, even after the pass ends, until a new start write is
accepted. A pass never starts on a half-loaded or mixed classifier.

5 Requests that meet
====================

The outcomes where two requests can meet on one address or resource are
listed below.

===============================================  ===================================================================
Case                                             Outcome
===============================================  ===================================================================
builder and engines on one row group             engines first, the builder takes a row group that no engine was
                                                 granted, except with its buffer full, when it goes first
two engines on one row group                     one is granted by rotating priority, the other waits in its queue
                                                 while its other queued requests may go
register write to PYR_BASE or LEVEL_RANGE        takes effect at the next pass, since a pass shadows both at start
during a pass
register write to CTRL.pass_enable = 0           the running pass continues, no further pass starts
during a pass
CTRL.stop during a pass                          fetch stops, outstanding bursts and bank reads drain, the halves
                                                 return to FREE, and the committed box set is not updated
classifier load against a pass start             a pass starts only with classifier_loaded set, which a load clears
                                                 at its start write, so the two never overlap; a load write during a
                                                 pass is refused
software box commit against a frame start        the committed set becomes active at the next ``pix_in_sof``;
                                                 a commit in the cycle of a ``pix_in_sof`` applies from the frame
                                                 after
pass end against a frame start                   the detected set committed by the pass is used from the next
                                                 ``pix_in_sof`` after the commit
frame end while the inversion runs               the unit's result is taken at the next ``pix_in_sof`` only if it
                                                 finished, otherwise the default model is used and model_fallback is
                                                 set
``rst_core_n`` alone during register traffic     no request is acknowledged while the core is in reset; a waiting
                                                 request completes after the core leaves reset
``rst_reg_n`` alone during register traffic      an access whose request already reached the core completes there;
                                                 any other is dropped; ``reg_ack`` is low after the reset; passes and
                                                 pixels continue
``rst_core_n`` alone during a pass               the pass is abandoned, the pixel outputs are invalid and the AXI port
                                                 is idle while in reset; after release the classifier is marked not
                                                 loaded and no box set or model survives
===============================================  ===================================================================
