.. ----------------------------------------------------------------------
.. engine.rst    Cascade engine partition
.. ----------------------------------------------------------------------

=========================================================
luneville-stp Skin-Tone Protection Block: Cascade Engine
=========================================================

1 Design
========

The cascade engine ``stp_engine`` runs the Haar cascade over a group of
LANES windows on adjacent columns of one window row. The lanes share every
corner read, since one read returns the entries of LANES adjacent columns,
and they advance in lock step through the features. The block is hardened
once and placed four times at the top.

The engine holds two group contexts. Each context owns one group from the
dispatcher and four slots for its units of work in flight. A unit is either
the window read of a new group (four corners, for the variance) or one
feature (six or eight corners). The contexts take units in turn, so the
reads of one context fill the cycles in which the other waits for a stage
decision. Corner reads leave with a tag, return out of order and are
weighted and added into the slot that the tag names. A single evaluator then
takes each finished slot lane by lane, computes the window variance or the
feature test, adds the leaf to the lane's stage sum and decides the stage.

The functions are split over the modules listed below.

==============================  ============================================================
Module                          Function
==============================  ============================================================
``stp_engine``                  ports and wiring, ``scan_out`` tied low
``stp_engine_control``          group handshake, context state, done report, feature steps
``stp_engine_feature_store``    four 256 x 64 macros, classifier writes, prefetch and decode
``stp_engine_issue``            unit selection, corner addresses, credits, request flops
``stp_engine_corner_map``       corner order and coefficient sign of every shape
``stp_engine_response``         return flop, coefficient and term registers
``stp_engine_slots``            eight slots with parameters, per-lane sums and counts
``stp_engine_evaluator``        variance, feature test, stage sums and stage decision
``stp_engine_product``          two-stage multiplier used twice in the evaluator
==============================  ============================================================

2 Ports
=======

The ports are listed below. All are synchronous to ``clk_core``. Lane k of
``bank_rsp_data`` occupies bits 44k+43 to 44k, with the integral in bits 17:0
of the entry and the squared integral in bits 43:18.

========================  =====  ==========  ===============================================
Port                      Dir    Width       Function
========================  =====  ==========  ===============================================
``clk_core``              in     1           core clock, 952 ps
``rst_n``                 in     1           synchronous reset, active low
``scan_en``               in     1           scan shift enable, test enable of the clock gates
``scan_in``               in     4           scan chain inputs, stitched in the flow
``scan_out``              out    4           scan chain outputs, tied low in the RTL
``grp_valid``             in     1           the dispatcher offers a group
``grp_ready``             out    1           the engine takes it (transfer when both are high)
``grp_half``              in     1           buffer half of the tile
``grp_row``               in     4           window row in the tile
``grp_col``               in     4           window column of lane 0
``grp_mask``              in     LANES       lane k holds a valid window
``done_valid``            out    1           one-cycle pulse, a group has finished
``done_half``             out    1           half of the finished group
``done_row``              out    4           row of the finished group
``done_col``              out    4           column of the finished group
``hit_mask``              out    LANES       lanes that passed every stage, with ``done_valid``
``bank_req_valid``        out    1           corner read request, from a flop
``bank_req_half``         out    1           half
``bank_req_x``            out    6           entry column of lane 0, lane k reads x + k
``bank_req_y``            out    6           entry row
``bank_req_tag``          out    6           tag, returned with the data
``bank_credit``           in     1           one credit back per pulse
``bank_rsp_valid``        in     1           read data returns
``bank_rsp_tag``          in     6           tag of the request
``bank_rsp_data``         in     44 LANES    entries of lanes 0 to LANES-1
``feat_wr_valid``         in     1           write one feature word
``feat_wr_addr``          in     9           feature index, 0 to 511
``feat_wr_data``          in     128         feature word
``perf_feature_step``     out    1           pulse, a group advanced all its lanes by one feature
========================  =====  ==========  ===============================================

LANES is a parameter of ``stp_engine`` with the default 4 and the range 2 to
4. Every width above follows from it, and the top never overrides it.

3 Feature word and arithmetic
=============================

3.1 Feature word
----------------

A feature is one 128-bit word with the fields listed below. Signed fields are
two's complement.

=========  ===================  ===========================================================
Bits       Field                Meaning
=========  ===================  ===========================================================
2:0        ``type``             0 edge-x, 1 edge-y, 2 line-x, 3 line-y, 4 centre-surround
7:3        ``x0``               rectangle origin in the window, 0 to 23
12:8       ``y0``               rectangle origin in the window, 0 to 23
17:13      ``w``                unit width, 1 to 24
22:18      ``h``                unit height, 1 to 24
26:23      ``w0``               signed weight of rectangle 0
30:27      ``w1``               signed weight of rectangle 1
34:31      ``w2``               signed weight of rectangle 2, line types only
46:35      ``t``                signed threshold, in 1/256 of sqrt(V)
58:47      ``leaf_left``        signed leaf, added when the lane goes left
70:59      ``leaf_right``       signed leaf, added otherwise
71         ``stage_last``       last feature of a stage
87:72      ``stage_threshold``  signed, read on ``stage_last``
88         ``cascade_last``     last feature of the cascade, read on ``stage_last``
127:89     zero                 neither stored nor read
=========  ===================  ===========================================================

3.2 Rectangles and corners
--------------------------

With X_k = x0 + k w and Y_k = y0 + k h, the rectangles of each type are
listed below. Sum(R) over [a, b) x [c, d) is I(b, d) - I(a, d) - I(b, c) +
I(a, c), where I is the integral entry relative to the window origin.

================  =================================================================
Type              Rectangles
================  =================================================================
edge-x            [X0, X1) x [Y0, Y1) with w0, [X1, X2) x [Y0, Y1) with w1
edge-y            [X0, X1) x [Y0, Y1) with w0, [X0, X1) x [Y1, Y2) with w1
line-x            [Xk, Xk+1) x [Y0, Y1) with wk, for k = 0, 1, 2
line-y            [X0, X1) x [Yk, Yk+1) with wk, for k = 0, 1, 2
centre-surround   [X0, X3) x [Y0, Y3) with w0, [X1, X2) x [Y1, Y2) with w1
================  =================================================================

The decode merges shared corners, so a feature reads each distinct corner
once with a summed integer coefficient. The corners are read in the order
given below, where a = (w0, w1 - w0, w2 - w1, -w2) and w2 counts as 0 for the
edge types. The window unit of a group uses the same mechanism with
X = (0, 24) and Y = (0, 24).

===============  =======  =====================================================================
Type             Reads    Corner n, entry and coefficient
===============  =======  =====================================================================
edge-x           6        0 (X0, Y0) (+a0), 1 (X0, Y1) (-a0), 2 (X1, Y0) (+a1),
                          3 (X1, Y1) (-a1), 4 (X2, Y0) (+a2), 5 (X2, Y1) (-a2)
line-x           8        2k (Xk, Y0) (+ak) and 2k+1 (Xk, Y1) (-ak), for k = 0 to 3
edge-y           6        0 (X0, Y0) (+a0), 1 (X0, Y1) (+a1), 2 (X0, Y2) (+a2),
                          3 (X1, Y0) (-a0), 4 (X1, Y1) (-a1), 5 (X1, Y2) (-a2)
line-y           8        k (X0, Yk) (+ak) and 4+k (X1, Yk) (-ak), for k = 0 to 3
centre-surround  8        0 (X0, Y0) (+w0), 1 (X1, Y1) (+w1), 2 (X1, Y2) (-w1),
                          3 (X0, Y3) (-w0), 4 (X3, Y0) (-w0), 5 (X2, Y1) (-w1),
                          6 (X2, Y2) (+w1), 7 (X3, Y3) (+w0)
window           4        0 (0, 0) (+1), 1 (0, 24) (-1), 2 (24, 0) (-1), 3 (24, 24) (+1)
===============  =======  =====================================================================

The row group of an entry is its row modulo 4. The orders step the row on
every read, so consecutive reads of an edge-x or line-x feature go to
different row groups unless h is a multiple of 4. The edge-y order steps
Y0, Y1, Y2, Y0, Y1, Y2, and the line-y and centre-surround orders step Y0 to
Y3 twice. The four window corners share one row group, since 24 is a
multiple of 4.

A type of 5 to 7 reads the window origin six times with zero coefficients,
so its value f is 0, as in the reference model. The compiler never writes
such a word.

3.3 Window variance
-------------------

For each lane the window unit gives S (the pixel sum, modulo 2^18) and Q (the
squared sum, modulo 2^26) from the four window corners, and the evaluator
computes V = 576 Q - S^2 as an unsigned 35-bit value. V is at least 0 and
below 2^35 for every window of 8-bit pixels.

3.4 Feature value and test
--------------------------

The feature value f is the sum of the coefficients times the integral
entries, modulo 2^18, read as a signed 18-bit number. The lane goes left
exactly when the following comparison of signed integers holds::

    (f |f|) 2^16 < (t |t|) V

The engine compares A = f^2 2^16 with B = t^2 V and applies the signs. With f >= 0 and t >= 0 the lane goes left
when A < B, with f < 0 and t < 0 when A > B, with f < 0 and t >= 0 always,
and with f >= 0 and t < 0 never.

3.5 Stages and group end
------------------------

Each lane keeps a 16-bit stage sum, which starts at 0 with the group and
after every ``stage_last`` feature. The leaf of every feature is added
modulo 2^16. On a ``stage_last`` feature a lane stays alive when its sum,
read as signed, is at least ``stage_threshold``, and exits otherwise. Lanes
whose ``grp_mask`` bit is 0 are never alive. Exited lanes keep advancing with
the group and still count in the feature steps.

A group ends after the stage decision at which no lane is alive, after the
``stage_last`` feature that also has ``cascade_last``, or after feature 511,
whichever comes first. ``cascade_last`` on a feature without ``stage_last``
has no effect. The lanes still alive when the group ends are its hits, so an
early exit reports an all-zero ``hit_mask``. After feature 511 without a
``stage_last`` the alive lanes are hits without a final check.

4 Feature store
===============

The 512 features are stored in four ``stp_sram_256x64`` macros, two wide for
the 128 bits (only bits 88:0 are kept) and two deep for the index. Feature n
is in the pair n / 256 at word n mod 256.

A classifier write takes one whole word. ``feat_wr_*`` is registered, and the
macro pair is written in the next cycle. Back-to-back writes are allowed.
Writes must come only while no group is in the engine, because a write takes
the macro port and the holding register from any fetch in progress.

Each context has a next-feature buffer. When the buffer is empty, or is
emptied in the same cycle, the context fetches its next index. A fetch
registers the address, reads the macro pair in the next cycle and captures
the read data in the cycle after that, which is the only cycle in which the
macro output is valid. The decode then takes two more cycles. The first forms
the magnitude of t, and the second forms X0 to X3 and Y0 to Y3 (5 bits each),
the axis weights in sign and magnitude, t^2 (23 bits) and the flag that the
group ends after this feature, and loads the buffer. Fetches start at most
every other cycle. The index restarts at 0 with every group.

5 Group contexts
================

A context is idle or active. ``grp_ready`` is high when at least one context
is idle and has no fetch in progress. It is low in every cycle that follows
an edge that samples ``rst_n`` low. A group is taken by context 0 when
context 0 can take it, otherwise by context 1. Taking a group clears the
context's variance registers and stage sums, sets its alive lanes to
``grp_mask`` and starts the fetch of feature 0.

An active context first issues its window unit and then its features in
order. A feature that carries a stage decision (``stage_last``, or the end of
the cascade) blocks the context after it has been started, so that no
feature beyond a stage is read before the stage is decided. The decision
either unblocks the context or ends the group. At the end ``done_valid``
pulses for one cycle with ``done_half``, ``done_row``, ``done_col`` and
``hit_mask``, and the context becomes idle. Every accepted group gives exactly
one ``done_valid``, and groups of the two contexts may finish in either order.

``perf_feature_step`` pulses once for every feature that the evaluator
finishes, in the cycle in which that feature's decision would be reported.
The window unit gives no step. The count of a group equals its depth in the
reference model.

6 Corner reads
==============

6.1 Unit issue
--------------

A context may start a unit when it is active, the next slot of its ring is
free, and it has either its window unit pending or a buffered feature and no
stage decision outstanding. When the unit in progress sends its last corner,
or when none is in progress, the next unit starts in the same cycle, so the
reads of two units follow without a gap. If both contexts can start, the one
that did not start the previous unit goes first.

The unit register holds the context, slot, shape, the last corner index, X0
to X3, Y0 to Y3 and the group's half, row and column. Each cycle with a
credit the engine sends corner n of the unit, with x = column + X and
y = row + Y of that corner (section 3.2), and steps to n + 1.

6.2 Tag
-------

The tag identifies the slot and the corner, as listed below.

=====  ===========================================
Bits   Field
=====  ===========================================
5      context, 0 or 1
4:3    slot in the context's ring, 0 to 3
2:0    corner index n of the unit, 0 to 7
=====  ===========================================

No two requests in flight carry the same tag, because a slot is freed only
after all its corners have returned and the evaluator has decided it.

6.3 Credits and request flops
-----------------------------

The credit counter starts at 6 after reset. A request is sent only when the
counter is above 0, and each one takes a credit. Each ``bank_credit`` pulse
returns one, and a pulse in the cycle of a request leaves the counter
unchanged. The counter, not the ``bank_credit`` input, decides a request, so
a credit returned by a pulse in cycle n is first used by a request decided in
cycle n + 1, which appears on ``bank_req_*`` in cycle n + 2.
All ``bank_req_*`` outputs leave from flops, and ``bank_req_valid`` is high
for exactly one cycle per request.

7 Responses and slots
=====================

``bank_rsp_*`` is registered in the return flop. In the next cycle the tag
selects the slot, its shape and axis weights give the corner's coefficient,
and the coefficient register takes the coefficient's sign, its magnitude (0
to 15) and the LANES integrals. The term register then holds the integral
times the magnitude, modulo 2^18, for every lane, and the cycle after that
adds or subtracts the terms into the slot's lane sums and counts the corner.
One response is taken per cycle, in any order.

For a window unit the squared integrals are added into the context's
variance registers directly from the return flop, with the sign of the
window corner (corners 1 and 2 subtract), modulo 2^26. The integrals go the
feature way and give S in the slot sums.

Each context owns four slots, used in ring order. A slot holds its shape,
axis weights, t^2, the sign of t, both leaves, the stage flags, the stage
threshold, LANES sums of 18 bits and the count of corners still to come. It is
allocated when its unit starts and freed when the evaluator has decided the
last lane of its item.

8 Evaluator
===========

The evaluator takes one item at a time: the oldest slot of a context whose
corners have all returned. A feature item also waits until the context's
variance has been written. If both contexts have an item ready, the one not
served last goes first. An item takes LANES cycles, one lane a cycle, and the
next item may start in the cycle after its last lane. The pipeline is listed
below.

=====  ================================================================================
Stage  Work
=====  ================================================================================
E0     read the slot sum and the variance register of the lane, and choose the
       operands: the ones' complement c of a negative f (else f itself, or S), with
       t^2 and V for a test or 576 and Q for a variance
E1     operand register
E2     partial products of 18 x 6 bits for the square and of 35 x 6 bits for the
       product, and 2c + 1 for a negative f, because (c + 1)^2 = c^2 + 2c + 1
E3     the square (36 bits), and the product (t^2 V or 576 Q) as two carry-save
       vectors of 58 bits
E4     one subtraction: a variance item writes V = 576 Q - S^2 into the lane's
       variance register, and a test item takes its direction from the sign of
       f^2 2^16 - t^2 V or of its negation (section 3.4) and registers the chosen
       leaf
E5     the leaf is added to the lane's stage sum, which restarts at 0 after a
       ``stage_last`` feature, and the stage threshold is looked up
E6     on ``stage_last`` the lane exits when its sum is below the threshold, and after
       the last lane the item is decided and its slot freed
=====  ================================================================================

The window variance and the feature test share the two multipliers, so the
engine has one squarer and one 35 x 23 multiplier for all lanes and both
contexts.

9 Latencies
===========

The latencies without contention and with the evaluator free are listed
below, as clock edges from the first event to the second. L is LANES.

===================================================  ================================  =========
From                                                 To                                Edges
===================================================  ================================  =========
group taken (``grp_valid`` and ``grp_ready``)        first window request flop         2
fetch started                                        next-feature buffer loaded        5
unit register loaded                                 its first request flop            1
request flop                                         return flop (the top's round      5
                                                     trip)
return flop of the last corner                       slot sum complete                 3
slot sum complete                                    ``done_valid``,                   6 + L
                                                     ``perf_feature_step``
last request flop of a feature                       ``done_valid`` of its decision    14 + L
last request flop of a stage's last feature          next request flop of the same     16 + L
                                                     context, if the group goes on
return flop of the last window corner                variance ready for feature tests  7 + L
===================================================  ================================  =========

At LANES = 4 a context therefore leaves 19 cycles without a request at each
stage end, and the other context fills them. A feature takes 6 or 8 request
cycles, so the engine advances all its lanes by one feature in at most 8
granted cycles. With both contexts active and one grant and one credit every
cycle, a request leaves every cycle.

10 Requests that meet
=====================

The outcomes where two requests meet on one resource are listed below.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
both contexts can start a unit                     the context that did not start the previous unit goes first
both contexts need a feature fetch                 the context not served last goes first, the other fetches two
                                                   cycles later
both contexts have an item for the evaluator       the context not served last goes first
group offered while no context can take it         ``grp_ready`` stays low, the group waits
group offered while both contexts are idle with    context 0 takes it
no fetch in progress
classifier write during a fetch                    the write takes the macro and the holding register, and the
                                                   fetched feature is corrupt, so writes must come only while no
                                                   group is in the engine
``bank_credit`` in the cycle of a request          the counter keeps its value
two stage decisions                                one evaluator, so at most one decision and one ``done_valid``
                                                   a cycle
response with a tag not in flight                  it is added to the slot it names, so every response must
                                                   answer exactly one request
=================================================  ==============================================================

11 Reset, clock gates and scan
==============================

``rst_n`` is synchronous. Reset makes both contexts idle, empties the
buffers, slots and pipelines by clearing their valid flags, sets the credit
counter to 6 and clears every output register. The bank array must be reset
with the engine, since responses to requests from before the reset are not
expected. Data registers whose contents are qualified by a valid flag (slot
parameters and sums, the next-feature buffers, the raw feature word and the
pipeline operands) carry no reset. The classifier in the macros survives
``rst_n`` but is not trusted after it, and the register block marks it not
loaded.

Every register bank with a common enable is clocked through
``stp_clock_gate``, 44 gates at LANES = 4: the slot parameters and sums
(two a slot), the variance registers and stage sums (one a lane and
context), the next-feature buffers, the raw word, the unit register, the
return, coefficient and term registers, the evaluator's operand register and
the two stages of each multiplier. Each gate is enabled by its load
condition or by ``~rst_n``, so gated registers see the reset, and its test
enable is ``scan_en``. ``scan_out`` is tied low and ``scan_in`` is unused in
the RTL, as the chains are stitched after synthesis.
