.. ----------------------------------------------------------------------
.. skin_mask.rst    Skin model, box merge and mask datapath
.. ----------------------------------------------------------------------

=================================================================
luneville-stp Skin-Tone Protection Block: Skin Model and Mask
=================================================================

1 Design
========

The skin unit turns face hits into boxes, gathers the chroma statistics of
the pixels inside the boxes during a frame, inverts their covariance at the
end of the frame and masks every pixel of the next frame with the resulting
model. Five modules make up the unit:

- ``stp_pixel_input`` registers the pixel pins, raises ``frame_start`` and
  adds the column and row of each pixel in a second register stage.
- ``stp_box_merge`` converts the hit maps of a pass into full-resolution
  boxes, merges them into a working table of 16 entries and copies the table
  to the committed detected set when the pass ends.
- ``stp_skin_model`` selects the box set of each frame, accumulates the
  chroma sums, starts the inversion at the end of the frame and loads the
  active model at the next frame start.
- ``stp_skin_inverter`` computes the mean and the inverse covariance with
  one shared adder, as a restoring divider and a shift-and-add multiplier.
- ``stp_mask_datapath`` computes the distance of each pixel from the active
  model, looks up its weight and derives the two limits.

Every module runs on ``clk_core`` with the synchronous reset ``rst_n``.
Register banks that load together (software box set, active box set and
model, sums, inverter datapath, hit map, working entries, committed set)
sit behind ``stp_clock_gate`` with ``scan_en`` as test enable. Control
registers, output registers and every register that software can read are
reset, and their gates open while ``rst_n`` is low. Data registers that are
always written before they are read carry no reset.

All arithmetic below is exact integer arithmetic. The package
``stp_skin_model_pkg`` (``model/stp_skin_model_pkg.sv``) computes the same
integers and is the reference for the testbenches (section 11).

2 Ports
=======

2.1 stp_pixel_input
-------------------

The pixel input has the ports listed below. The ``pix_in_*`` ports are the
top ports and go straight into the pin registers. The ``pixel_*`` outputs
are the second register stage.

=======================  ===  =====  ==========================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ==========================================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``pix_in_valid``         in   1      pixel valid
``pix_in_sof``           in   1      first pixel of a frame
``pix_in_eol``           in   1      last pixel of a line
``pix_in_eof``           in   1      last pixel of a frame
``pix_in_y``             in   10     luma
``pix_in_cb``            in   10     blue chroma
``pix_in_cr``            in   10     red chroma
``frame_start``          out  1      pin registers hold a valid pixel with sof
``pixel_valid``          out  1      valid, one cycle after the pin registers
``pixel_sof``            out  1      sof
``pixel_eol``            out  1      eol
``pixel_eof``            out  1      eof
``pixel_luma``           out  10     luma
``pixel_cb``             out  10     blue chroma
``pixel_cr``             out  10     red chroma
``pixel_x``              out  12     column of the pixel (section 3)
``pixel_y``              out  12     row of the pixel
=======================  ===  =====  ==========================================================

2.2 stp_box_merge
-----------------

The box merge has the ports listed below. Boxes use the 48-bit layout of
section 4.

=======================  ===  =====  ==========================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ==========================================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``scan_en``              in   1      test enable of the clock gates
``hitmap_valid``         in   1      a hit map is offered
``hitmap_ready``         out  1      the map is taken (transfer when both are high)
``hitmap_level``         in   5      pyramid level of the tile
``hitmap_tile_x``        in   5      tile column in the level
``hitmap_tile_y``        in   4      tile row in the level
``hitmap_bits``          in   256    window (i, j) of the tile at bit 16 j + i
``pass_start``           in   1      pulse, clear the working table
``pass_commit``          in   1      pulse, copy the table after the last map
``box_overflow``         out  1      pulse, one hit dropped with a full table
``detected_count``       out  5      boxes in the committed detected set (0 to 16)
``detected_boxes``       out  768    committed box i at bits 48i+47:48i
=======================  ===  =====  ==========================================================

2.3 stp_skin_model
------------------

The skin model has the ports listed below. The configuration inputs are
register fields of the register block.

============================  ===  =====  ======================================================
Port                          Dir  Width  Meaning
============================  ===  =====  ======================================================
``clk``, ``rst_n``            in   1      clock and synchronous reset
``scan_en``                   in   1      test enable of the clock gates
``frame_start``               in   1      from ``stp_pixel_input``
``pixel_valid``               in   1      pixel stage of ``stp_pixel_input``
``pixel_sof``                 in   1
``pixel_eof``                 in   1
``pixel_luma``                in   10
``pixel_cb``                  in   10
``pixel_cr``                  in   10
``pixel_x``                   in   12
``pixel_y``                   in   12
``ctrl_sw_box_select``        in   1      CTRL.sw_box_select, sampled at frame start
``sw_box_commit``             in   1      pulse, SW_BOX_COMMIT written
``sw_box_count``              in   5      count written with the commit
``sw_boxes``                  in   768    staging boxes, taken with the commit
``detected_count``            in   5      from ``stp_box_merge``
``detected_boxes``            in   768    from ``stp_box_merge``
``luma_min``, ``luma_max``    in   10     MASK_LUMA
``det_floor``                 in   32     DET_FLOOR
``default_mean_cb``           in   10     DEF_MEAN 9:0
``default_mean_cr``           in   10     DEF_MEAN 25:16
``default_inv_bb``            in   16     DEF_INV_BB
``default_inv_br``            in   16     DEF_INV_BR (two's complement)
``default_inv_rr``            in   16     DEF_INV_RR
``model_active``              out  1      a computed model is in use (STATUS.model_active)
``model_fallback``            out  1      the default model is in use (STATUS.model_fallback)
``active_mean_cb``            out  10     active model, layout of the defaults
``active_mean_cr``            out  10
``active_inv_bb``             out  16
``active_inv_br``             out  16
``active_inv_rr``             out  16
============================  ===  =====  ======================================================

2.4 stp_skin_inverter
---------------------

The inverter has the ports listed below. It reads the sums directly from
the accumulators of the skin model, which do not change between the end of
a frame and the next frame start.

============================  ===  =====  ======================================================
Port                          Dir  Width  Meaning
============================  ===  =====  ======================================================
``clk``, ``rst_n``            in   1      clock and synchronous reset
``scan_en``                   in   1      test enable of the clock gate
``start``                     in   1      pulse, invert the current sums
``cancel``                    in   1      pulse, abandon the run and drop the result
``pixel_count``               in   24     N
``sum_cb``, ``sum_cr``        in   34     sums of Cb and Cr
``sum_cb2``                   in   44     sum of Cb squared
``sum_cr2``                   in   44     sum of Cr squared
``sum_cbcr``                  in   44     sum of Cb times Cr
``det_floor``                 in   32     DET_FLOOR
``result_ready``              out  1      a run finished without fallback, cleared by start or
                                          cancel
``mean_cb``, ``mean_cr``      out  10     result, valid with ``result_ready``
``inv_bb``, ``inv_rr``        out  16
``inv_br``                    out  16     two's complement
============================  ===  =====  ======================================================

2.5 stp_mask_datapath
---------------------

The mask datapath has the ports listed below. The ``pix_out_*`` ports are
the top ports and leave from the output registers.

============================  ===  =====  ======================================================
Port                          Dir  Width  Meaning
============================  ===  =====  ======================================================
``clk``, ``rst_n``            in   1      clock and synchronous reset
``pixel_valid``               in   1      pixel stage of ``stp_pixel_input``
``pixel_sof``                 in   1
``pixel_eol``                 in   1
``pixel_eof``                 in   1
``pixel_luma``                in   10
``pixel_cb``                  in   10
``pixel_cr``                  in   10
``active_mean_cb``            in   10     from ``stp_skin_model``
``active_mean_cr``            in   10
``active_inv_bb``             in   16
``active_inv_br``             in   16
``active_inv_rr``             in   16
``ctrl_mask_enable``          in   1      CTRL.mask_enable
``dist_shift``                in   5      MASK_CFG 4:0
``hue_scale``                 in   8      MASK_CFG 15:8
``sat_scale``                 in   8      MASK_CFG 23:16
``luma_min``                  in   10     MASK_LUMA 9:0
``luma_max``                  in   10     MASK_LUMA 25:16
``weight_table``              in   512    WEIGHT[i] at bits 8i+7:8i
``pix_out_valid``             out  1      valid, 12 cycles after ``pix_in_valid``
``pix_out_sof``               out  1      sof, delayed alike
``pix_out_eol``               out  1      eol, delayed alike
``pix_out_eof``               out  1      eof, delayed alike
``pix_out_weight``            out  8      protection weight, 0 without a valid pixel
``pix_out_hue_limit``         out  8      hue-shift limit, 0 without a valid pixel
``pix_out_sat_cap``           out  8      saturation-gain cap, 0 without a valid pixel
============================  ===  =====  ======================================================

3 Frames and Coordinates
========================

A frame opens with a valid pixel that carries sof and closes after the
valid pixel that carries eof. A pixel with both markers is a frame of one
pixel. Valid pixels between an eof and the next sof lie outside every
frame. They are masked but never accumulated.

The column of a pixel is the number of valid pixels since the last sof or
eol, and its row is the number of valid eol markers since the last sof. The
sof pixel is at column 0, row 0, and the pixel after an eol is at column 0
of the next row. Both counts stop at 4095. Since a box ends at 4095 at the
most (exclusive), pixels at column or row 4095 are never inside a box, and
one frame can place at most 4095 x 4095 pixels inside boxes.

``frame_start`` is the AND of the valid and sof pin registers, so it is high
in the cycle after sof is presented at the pins. A frame start in cycle s+1
(sof at the pins in cycle s) loads the active box set and the active model
at the end of that cycle. The sof pixel is the first pixel that uses them.

4 Box Sets
==========

A box covers columns x0 to x1 - 1 and rows y0 to y1 - 1 at full resolution.
A box set is a count and 16 boxes, with box i at bits 48i+47:48i in the
layout below.

========  ====  ==========================================
Bits      Name  Meaning
========  ====  ==========================================
11:0      x0    first column
23:12     y0    first row
35:24     x1    column after the last
47:36     y1    row after the last
========  ====  ==========================================

The unit holds four box sets: the working table and the committed detected
set in the box merge, and the software set and the active set in the skin
model. A ``sw_box_commit`` pulse copies ``sw_box_count`` and ``sw_boxes``
into the software set. At every frame start the active set is loaded from
the software set when ``ctrl_sw_box_select`` is 1, else from the committed
detected set. A frame therefore sees one box set from its first pixel to
its last, whatever is committed meanwhile. A count from 17 to 31 uses all
16 boxes, and boxes at and above the count are ignored.

5 Box Merge
===========

5.1 Box of a hit
----------------

Window (i, j) of tile (tx, ty) on level l has its origin at level
coordinates PX = 16 tx + i, PY = 16 ty + j and covers 24 x 24 level pixels.
Its full-resolution box is

- x0 = (PX * SCALE_l) >> 4, y0 = (PY * SCALE_l) >> 4
- x1 = ((PX + 24) * SCALE_l) >> 4, y1 = ((PY + 24) * SCALE_l) >> 4

with SCALE_l = round(192 * 1.1^l) from ``stp_pkg::LEVEL_SCALE`` (192 at
level 0, 1421 at level 21) and a scale of 0 for a level above 21. Each
coordinate keeps its low 12 bits. Every valid window fits, since the
largest x1 of a valid window is 3840 and the largest y1 is 2160.

5.2 Merge rule
--------------

The hits of a map are taken in window order, row j from 0 to 15 and, in a
row, column i from 0 to 15. A box b overlaps a table entry a when
a.x0 < b.x1, b.x0 < a.x1, a.y0 < b.y1 and b.y0 < a.y1. The entry with the
lowest index among the first ``count`` entries that overlaps the box grows
to the union of both (smallest x0 and y0, largest x1 and y1). Without an
overlap the box is written to entry ``count`` and the count grows by one.
With 16 entries in use the hit is dropped and ``box_overflow`` pulses once
for it. Entries never merge with each other after they are written.

5.3 Sequence and events
-----------------------

A map is taken only while the unit is idle and no pass event waits. It is
then scanned one window row per cycle, and each hit takes five cycles
(find, product, box, match, update). A map with h hits therefore keeps the
unit busy for 16 + 5h cycles after the handshake, at most 1296 cycles.

``pass_start`` and ``pass_commit`` are never lost. Each is held until the
unit is idle, so the map in progress is always finished first, and the
events then take effect one per cycle in the order in which they arrived.
A commit copies the working table, count and all 16 entries, to the
committed detected set. A clear sets the count to 0 and every entry to 0.
With the unit idle, a ``pass_commit`` in cycle c changes
``detected_count`` and ``detected_boxes`` from cycle c+2. No map is taken
while an event waits. A stopped pass gets no ``pass_commit``, so its table
is never committed.

6 Accumulation
==============

A pixel is accumulated when it is valid, lies inside a frame, has a luma
within ``luma_min`` to ``luma_max`` (both included) and lies inside at least
one box of the active set. The sof pixel restarts the sums whether or not
it is accumulated itself. The sums have the formats below, which hold any
frame without overflow (section 3).

===========================  ======  =============================================
Sum                          Bits    Largest value
===========================  ======  =============================================
N (pixels accumulated)       24      4095 x 4095
sum of Cb, sum of Cr         34      1023 N
sum of Cb^2, Cr^2, Cb Cr     44      1023^2 N
===========================  ======  =============================================

The pipeline takes three cycles after the pixel stage (box tests and
partial products, squares and decision, sums). A pixel presented at the
pins in cycle t is in the sums from cycle t+5. The luma test reads
``luma_min`` and ``luma_max`` in cycle t+2, with the box tests and mask
stage 1 (section 9.2). The valid eof pixel of a frame raises the inverter's
``start`` in cycle t+5 unless a frame start comes first (section 10).

7 Inversion
===========

7.1 Arithmetic
--------------

The inverter computes the quantities below in this order, all as exact
integers. Division truncates, and the off-diagonal terms are divided as
magnitudes with the sign applied afterwards. The mean is rounded, and the
covariance is taken about that rounded mean, which is the mean the mask
uses.

================  ==========================================================  ===================================
Quantity          Definition                                                  Format
================  ==========================================================  ===================================
mean_cb           (2 sum_cb + N) / (2 N)                                      10 bits unsigned, code
dev_cb            sum_cb - N mean_cb                                          25 bits signed
m_bb              sum_cb2 - mean_cb sum_cb - mean_cb dev_cb                   below 2^42, sum of (Cb - mean_cb)^2
m_br              sum_cbcr - mean_cb sum_cr - mean_cr dev_cb                  signed
v_bb              16 m_bb / N                                                 22 bits unsigned, 1/16 code^2
v_br              sign(m_br) (16 abs(m_br) / N)                               sign and 22 bits, 1/16 code^2
det               v_bb v_rr - v_br^2                                          45 bits signed, 1/256 code^4
inv_bb            2^24 v_rr / det                                             16 bits unsigned, 2^-20 per code^2
inv_rr            2^24 v_bb / det                                             16 bits unsigned, 2^-20 per code^2
inv_br            -sign(v_br) (2^24 abs(v_br) / det)                          16 bits two's complement, 2^-20
================  ==========================================================  ===================================

mean_cr, dev_cr, m_rr and v_rr follow from the Cb forms by exchanging Cb and
Cr. The result is the integer form of the inverse covariance: a pixel at
Mahalanobis distance D from the model gives a quadratic form of about
D^2 x 2^20 in the mask. The default registers DEF_INV_BB, DEF_INV_BR and
DEF_INV_RR use the same unit.

7.2 Fallbacks
-------------

A run ends without a result in the cases listed below. The frame start that
follows then selects the default model (section 8).

=============================================================  ============================  ===================================
Condition                                                      Checked                       Typical cause
=============================================================  ============================  ===================================
N = 0                                                          at start                      no box, or no pixel in the boxes
det <= 0 or det < 256 DET_FLOOR                                after the determinant         constant chroma, one-pixel box
inv_bb > 65535, inv_rr > 65535 or abs(inv_br) > 32767          before each division          chroma deviation below about 4 codes
``cancel`` (a frame start) before the end                      any cycle                     blanking shorter than the run
=============================================================  ============================  ===================================

DET_FLOOR is the smallest accepted determinant of the chroma covariance, in
code^4. Because v is the matrix of centred sums divided by N, the test
det < 256 DET_FLOOR is the test of the centred-sum determinant against
DET_FLOOR N^2, computed without that wide product. A DET_FLOOR of 0 still
rejects a singular covariance.

7.3 Sequence and timing
-----------------------

The run consists of the phases below. Each phase spends its first cycle
loading operands and storing the result of the previous phase. A division
step shifts one dividend bit into the partial remainder and subtracts the
divisor when it fits, and a multiplication step adds or subtracts the
shifted multiplicand for one multiplier bit.

================================  ============  ==================================================
Phase                             Cycles        Work
================================  ============  ==================================================
mean of Cb, mean of Cr            11 + 11       10 division steps each
deviation of Cb                   11            10 multiplication steps
m_bb                              22            two passes of 10 steps
v_bb                              23            22 division steps
m_br, v_br                        22 + 23
deviation of Cr, m_rr, v_rr       11 + 22 + 23
determinant                       46            two passes of 22 steps
floor test                        1
inv_bb, inv_rr                    18 + 18       range check and 16 division steps each
inv_br and its sign               17 + 1        range check and 15 division steps, negation
================================  ============  ==================================================

A run takes 280 cycles. For a valid eof pixel presented at the pins in
cycle e, ``start`` is high in cycle e+5, the run occupies cycles e+6 to
e+285 and ``result_ready`` is high from cycle e+286. DET_FLOOR is read in
cycle e+231. The next frame uses the computed model when its sof is
presented at the pins 285 or more cycles after the eof, and the default
model when it comes earlier.

8 Active Model
==============

At every frame start the skin model loads the active model and the two
status bits as listed below, and drops any result or run in progress
(``cancel``). The outputs change at the end of the frame-start cycle.

====================================================  ====================  ==============  ================
Situation at the frame start                          Active model          model_active    model_fallback
====================================================  ====================  ==============  ================
``result_ready`` (previous frame inverted in time)    result                1               0
any other case                                        default registers     0               1
after reset, before the first frame start             all fields 0          0               0
====================================================  ====================  ==============  ================

The first frame after reset always uses the default model, and so does a
frame that follows a frame without eof.

9 Mask
======

9.1 Arithmetic
--------------

The mask computes the quantities below for every pixel. All arithmetic is
exact in the widths given.

================  ============================================================  ============================
Quantity          Definition                                                    Format
================  ============================================================  ============================
delta_cb          Cb - mean_cb                                                  11 bits signed
term_cb           inv_bb delta_cb + inv_br delta_cr                             28 bits signed
term_cr           inv_br delta_cb + inv_rr delta_cr                             28 bits signed
d2                delta_cb term_cb + delta_cr term_cr                           39 bits signed, 2^-20
index             0 if d2 < 0, else the smaller of 63 and d2 >> dist_shift      6 bits
weight            WEIGHT[index] with mask_enable and luma in range, else 0      8 bits
hue_limit         255 - ((weight hue_scale) >> 8)                               8 bits
sat_cap           255 - ((weight sat_scale) >> 8)                               8 bits
================  ============================================================  ============================

d2 equals inv_bb delta_cb^2 + 2 inv_br delta_cb delta_cr + inv_rr
delta_cr^2. A negative d2 is possible only with a default model that is not
positive definite. With ``dist_shift`` = 18 the index steps by 0.25 in D^2,
and index 63 starts at D^2 = 15.75.

9.2 Pipeline and latency
------------------------

The latency is 12 cycles at the pins. A pixel presented on ``pix_in_*`` in
cycle t is presented on ``pix_out_*`` in cycle t+12, with its markers, and
the port never stalls. The register stages and the cycle in which each
reads its inputs are listed below.

=====  ======================  ===========  =====================================================
Edge   Register stage          Computed in  Work and inputs read
=====  ======================  ===========  =====================================================
1      pin registers           t            none, pins straight into flops
2      pixel stage             t+1          column and row selection
3      mask stage 1            t+2          deltas, luma test, snapshot of the active model
4      mask stage 2            t+3          inverse times delta, delta split at bit 6
5      mask stage 3            t+4          term_cb, term_cr
6      mask stage 4            t+5          delta times term, delta split 4 + 4 + 3 bits
7      mask stage 5            t+6          d2, the partial products of both axes summed
8      mask stage 6            t+7          index of d2, reads ``dist_shift``
9      mask stage 7            t+8          weight, reads ``ctrl_mask_enable`` and
                                            ``weight_table``
10     mask stage 8            t+9          weight times scales, reads ``hue_scale`` and
                                            ``sat_scale``
11     mask stage 9            t+10         limits
12     output registers        t+11         copy, zero without a valid pixel
=====  ======================  ===========  =====================================================

The inverse entries travel with the pixel from mask stage 1, so mean and
inverse always come from the same frame start. The other configuration
fields take effect in the cycle given above. A pixel in flight during a
register write can therefore see the old value in one stage and the new
value in a later one.

10 Requests that Meet
=====================

The outcome of every case in which two requests act on the same state is
listed below.

==============================================================  ==============================================================
Case                                                            Outcome
==============================================================  ==============================================================
``sw_box_commit`` in a frame-start cycle                        the frame uses the software set committed before, and the new
                                                                set is used from the next frame start
``sw_box_commit`` in the middle of a frame                      the frame keeps its set to its end, and the new set is used
                                                                from the next frame start
two commits before a frame start                                the later one is used
commit while ``ctrl_sw_box_select`` is 0                        the set waits, and is used at the first frame start with the
                                                                bit set
detected set copied in a frame-start cycle                      the frame uses the set committed before
frame start while the inversion runs or before it starts        run and result dropped, default model with model_fallback set,
                                                                and the eof of the new frame starts a new run
frame that ends while the inversion runs                        cannot occur, because the frame start of that frame has
                                                                dropped the run, and its own eof starts a fresh one
frame start without an eof before it                            no run took place, default model
eof outside a frame                                             ignored, no run
``pass_start`` or ``pass_commit`` during a map                  the map is finished, then the events in arrival order
``pass_commit``, ``pass_start``, ``pass_commit`` during a map   old table committed, table cleared, empty table committed
``pass_start`` in the cycle of a map handshake                  the map is taken and merged, then the table is cleared
``pass_commit`` and ``pass_start`` in the same cycle            commit first, then clear
DET_FLOOR written during a run                                  the value in cycle e+231 applies
default registers written                                       sampled at the next frame start that falls back
==============================================================  ==============================================================

11 Reference Model
==================

The package ``stp_skin_model_pkg`` contains the functions below. They use
the port layouts of this document and run in Icarus and Verilator.

========================  ======================================================================
Function                  Result
========================  ======================================================================
``pixel_in_boxes``        pixel (x, y) lies in one of the first ``count`` boxes of a set
``luma_in_range``         luma test of section 6
``accumulate``            sums after one pixel, restarted by a sof pixel
``invert``                model and status (ok, no pixels, singular, range) of section 7
``distance``              d2 of section 9
``mask``                  weight, hue_limit and sat_cap of one pixel
``hit_box``               box of one hit (section 5.1)
``merge_step``            working table after one box, with the number of dropped hits
``merge_map``             working table after a whole hit map in window order
========================  ======================================================================
