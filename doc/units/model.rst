.. ----------------------------------------------------------------------
.. model.rst    Reference model, classifier compiler and reference content
.. ----------------------------------------------------------------------

==========================================================
luneville-stp Skin-Tone Protection Block: Reference Model
==========================================================

1 Design
========

The reference model is the SystemVerilog package ``stp_model_pkg``
(model/stp_model_pkg.sv). It computes what the detection path must produce
from the pyramid bytes up to the hit map of a tile: the tiles of a pass, the
AXI bursts of a tile, the tile integrals, the bank image, the corners of a
feature, the cascade of a window and of a group, and the hit map. It holds no
state, writes no file and uses no DPI. The testbench loads the committed
inputs with ``$readmemh`` and passes the arrays to the functions, the large
ones by ``const ref``. The box merge, the skin model and the mask are modelled
in ``stp_skin_model_pkg`` (Skin Model and Mask datasheet). Cycle timing,
arbitration and handshakes are not modelled.

scripts/reference_model.py is the Python twin of the same arithmetic. The
classifier generator and the pass figures use it, so that the Reference Pass
datasheet and the testbench rest on one definition.

The package is compiled after rtl/stp_pkg.sv and is written for Verilator 5,
which builds the testbench. It uses queues, unpacked structs and ``ref``
arguments, which Icarus 13 does not accept. The larger functions carry the
``no_inline_task`` metacomment, because Verilator would otherwise inline them
at every call inside unrolled loops and the bench would grow to tens of
megabytes of C++.

2 Types
=======

The package declares the types listed below.

=====================  ================================================================
Type                   Content
=====================  ================================================================
``pyramid_t``          21,057 words of 128 bits, byte b of a word at bits 8b+7:8b
``classifier_t``       512 feature words of 128 bits
``tile_entries_t``     40 x 40 entries of 44 bits, indexed [y][x], integral in 17:0
``bank_image_t``       16 banks x 256 words of 64 bits
``tile_t``             level, tile_x, tile_y (packed, 14 bits)
``burst_t``            address (40 bits), beats (1 to 3)
``corner_t``           x, y, coefficient (int), relative to the window origin
``window_result_t``    hit, stages passed, depth (features evaluated)
``group_result_t``     hit mask of LANES bits, depth (features until the group ended)
=====================  ================================================================

3 Functions
===========

3.1 Geometry and tiles
----------------------

The level sizes are typed into the package, and the strides, offsets and tile
counts are derived from them. ``geometry_mismatches`` compares all six tables
with those of ``stp_pkg`` and returns the number of differences, which must
be 0. ``pass_tiles`` returns an empty list for a range with first > last or
last > 21.

.. code-block:: systemverilog

   function int  level_width   (int level);
   function int  level_height  (int level);
   function int  level_stride  (int level);
   function int  level_offset  (int level);
   function int  level_tiles_x (int level);
   function int  level_tiles_y (int level);
   function int  level_windows (int level);
   function int  geometry_mismatches ();
   function void pass_tiles    (int level_first, int level_last, output tile_t tiles [$]);
   function int  tile_origin_x (tile_t tile);
   function int  tile_origin_y (tile_t tile);

3.2 Fetch and integral builder
------------------------------

``tile_bursts`` lists the bursts of a tile in row order. A row below the
level gives no burst, a row gives ceil((W - X0) / 16) beats up to 3, and a
burst that would cross a 4 KB boundary is split at it. ``tile_pixel`` reads
zero beyond the level, including the stride padding, and ``tile_entries``
builds the 40 x 40 integrals from it modulo 2^18 and 2^26.

.. code-block:: systemverilog

   function void         add_burst    (ref burst_t bursts [$], logic [39:0] address, int beats);
   function int          row_beats    (tile_t tile);
   function logic [39:0] row_address  (logic [39:0] base, tile_t tile, int row);
   function void         tile_bursts  (logic [39:0] base, tile_t tile, output burst_t bursts [$]);
   function logic [7:0]  pyramid_byte (const ref pyramid_t pyramid, int offset);
   function logic [7:0]  tile_pixel   (const ref pyramid_t pyramid, tile_t tile, int i, int j);
   function void         tile_entries (const ref pyramid_t pyramid, tile_t tile,
                                       output tile_entries_t entries);
   function logic [17:0] entry_integral (logic [43:0] entry);
   function logic [25:0] entry_squared  (logic [43:0] entry);

3.3 Bank map
------------

``bank_write_tile`` places a tile in one half of a bank image, and
``bank_corner_read`` returns what a corner read of LANES columns returns, lane
k at bits 44k+43:44k. A read with x + k above 39 returns the word that the
address map gives for that column, which belongs to the next row of quads.

.. code-block:: systemverilog

   function int          entry_bank       (int x, int y);
   function int          entry_word       (int half, int x, int y);
   function logic [63:0] entry_bank_data  (logic [43:0] entry);
   function void         bank_write_tile  (ref bank_image_t banks, int half,
                                           const ref tile_entries_t entries);
   function logic [175:0] bank_corner_read (const ref bank_image_t banks, int half, int x, int y);

3.4 Features and cascade
------------------------

``feature_corners`` returns the distinct corners of a feature with their
summed coefficients: 6 for the edge types and 8 for the line and
centre-surround types. They are listed in the order in which the rectangles
add them, each rectangle as (x0, y0), (x1, y0), (x0, y1), (x1, y1), and a
shared corner keeps its first place even when its coefficients cancel. A
feature type of 5 to 7 has no corner and a value of 0.

``group_cascade`` runs LANES windows of one row in lock step. Every lane takes
every feature until all valid lanes have exited or the cascade has ended, so
the group depth equals the deepest single-window depth of its valid lanes.
``tile_hit_map`` takes the groups in dispatch order (rows 0 to 15, columns 0,
LANES, 2 LANES and so on, groups without a valid lane left out), sets the hit
of window (i, j) at bit 16j + i and returns the number of groups and the sum
of their depths. The cascade also ends after feature 511 when no word has
``cascade_last`` set, which the compiler never allows.

.. code-block:: systemverilog

   function int     feature_rectangles (feature_t feature);
   function void    feature_rectangle  (feature_t feature, int k, output int x0, y0, x1, y1, weight);
   function int     feature_corners    (logic [127:0] word, output corner_list_t corners);
   function logic signed [17:0] feature_value (const ref tile_entries_t entries,
                                               int window_x, int window_y, logic [127:0] word);
   function longint window_variance    (const ref tile_entries_t entries, int window_x, int window_y);
   function bit     feature_left       (logic signed [17:0] value, logic signed [11:0] threshold,
                                        longint variance);
   function logic signed [15:0] feature_leaf (logic [127:0] word, logic signed [17:0] value,
                                              longint variance);
   function window_result_t window_cascade (const ref classifier_t classifier,
                                            const ref tile_entries_t entries,
                                            int window_x, int window_y);
   function bit     window_valid       (tile_t tile, int i, int j);
   function logic [LANES-1:0] group_mask (tile_t tile, int row, int column);
   function group_result_t group_cascade (const ref classifier_t classifier,
                                          const ref tile_entries_t entries,
                                          int row, int column, logic [LANES-1:0] mask);
   function int     tile_group_count   (tile_t tile);
   function logic [255:0] tile_hit_map (const ref classifier_t classifier,
                                        const ref tile_entries_t entries, tile_t tile,
                                        output int groups, output int group_features);

4 Classifier text
=================

4.1 Format
----------

A classifier is written as text and compiled by scripts/classifier_compiler.py
into the 512 feature words of the Cascade Engine datasheet. Text after ``#``
is a comment, and blank lines are ignored. A stage opens with a line
``stage N threshold T``, where N counts from 1 without gaps and T is the
signed stage threshold. Each following line is one feature of that stage:

.. code-block:: text

   stage 1 threshold -524
     line-x  x 6  y 7  w 4  h 5   weights -1 2 -1    t 2      left -520  right 72
     edge-y  x 4  y 7  w 16 h 4   weights -1 1       t -4     left -494  right 38

The line starts with the type, by name (``edge-x``, ``edge-y``, ``line-x``,
``line-y``, ``centre``) or by number (0 to 4). The keys that follow may come in
any order, and every key must be given once. The compiler sets
``stage_last`` and ``stage_threshold`` on the last feature of each stage and
``cascade_last`` on the last feature of the last stage, and fills the words
after the last feature with zero. The keys and their ranges are listed below.

==============  ============================  ===================================
Key             Range                         Field
==============  ============================  ===================================
``x``, ``y``    0 to 23                       rectangle origin in the window
``w``, ``h``    1 to 24                       unit width and height
``weights``     -8 to 7 each, 2 values        w0 and w1, with w2 for the line
                (3 for the line types)        types
``t``           -2048 to 2047                 threshold in 1/256 of sqrt(V)
``left``        -2048 to 2047                 leaf added when f < (t/256) sqrt(V)
``right``       -2048 to 2047                 leaf added otherwise
==============  ============================  ===================================

4.2 Checks
----------

The compiler refuses a classifier that fails any of the checks below. It
prints every failure with its file and line, writes nothing and exits with
status 1.

====================  ================================================================
Check                 Rule
====================  ================================================================
type                  0 to 4
window                rectangles inside the 24 x 24 window (x + 2w for edge-x, x + 3w
                      for line-x and centre-surround, likewise in y)
fields                within the ranges of section 4.1
wrap                  255 x weighted area in disjoint form below 2^17 (centre-surround:
                      ring weight w0 over 8wh, centre weight w0 + w1 over wh)
stage sum             sum of the smaller leaves >= -32768 and sum of the larger leaves
                      <= 32767 in every stage, so the 16-bit stage sum never wraps
stage threshold       -32768 to 32767
size                  at least one stage, no empty stage, at most 512 features
====================  ================================================================

The outputs are the feature words, one 128-bit word per line in 32 hex digits
(``--hex``), and the 2048 CLS_DATA writes, one 32-bit word per line, where
write 4n+k carries bits 32k+31:32k of feature n (``--words``). Both files open
with two ``//`` comment lines, which ``$readmemh`` skips.
scripts/test_classifier_compiler.py shows a feature at 255 x 520 refused and
one at 255 x 513 accepted, and compiles the reference text to the committed
words.

5 Reference content
===================

5.1 Pyramid
-----------

Level 0 is a 320 x 180 scene: a textured background of smooth value noise
with a brightness gradient, a bookshelf at the left edge, a lamp, a
checkerboard, a table edge with a shadow, pixel noise, and seven faces drawn
with 4 x 4 samples a pixel. Level l + 1 is resampled from level l by a step of
exactly 1.1. Output pixel (X, Y) reads level l at ((22X + 1) / 20,
(22Y + 1) / 20) by bilinear interpolation with weights in twentieths,
neighbours clamped to the level, and the sum is rounded half up. Pixel edges
therefore scale by exactly 1.1 a level, and a face drawn over the level-0 span
[X 1.1^l, (X + 24) 1.1^l) fills the window at (X, Y) of level l. The stride
padding holds 0xA5, so that a fetch or builder that does not zero bytes beyond
the level gives wrong integrals. A face sample is 128 + gain (t - 128) +
offset, where t is the luma of the canonical face (skin 168, eyes 48, bridge
200, mouth 70). The faces are listed below, with their window on the
detection level.

====  =====  ========  ====  ======  =========================================
Face  Level  Window    Gain  Offset  Note
====  =====  ========  ====  ======  =========================================
0     1      27, 27    1.00  0
1     4      41, 75    0.95  -6
2     7      87, 5     1.05  8
3     10     58, 39    1.00  -10
4     13     68, 28    0.90  4       last window of the level (tile 4, 1)
5     3      188, 11   0.55  -38     dim and flat
6     0      100, 60   1.00  6
====  =====  ========  ====  ======  =========================================

tests/cases/reference_faces.txt gives the same list with the full-resolution
box of each window and a skin chroma (Cb 430, Cr 610, elsewhere 512) for
frames of the skin tests.

5.2 Classifier
--------------

The reference classifier has 20 stages of 3, 5, 8, 11, 14, 17, 20, 22, 24, 26,
28, 30, 32, 34, 36, 38, 40, 41, 41 and 42 features (512 in all). Its features
come from 14 face-part prototypes (the dark eye band over the cheeks, the
bright bridge between the eyes, the forehead over the brows, each eye in its
socket, the mouth between lip and chin and others), shifted by up to two
pixels with the unit size changed by up to one, and from plain Haar
prototypes of random size and place. Each feature is the best of 10
candidates by the Real AdaBoost criterion on the face windows and up to 1200
surviving windows (topped up with the latest rejected windows when fewer
than 400 survive), and its leaves are the boosting scores times 128.

The positives are the 268 face windows: each face at its detection level
shifted by up to two pixels, and centred on the two neighbouring levels
shifted by up to one. A stage threshold keeps the share of the surviving
windows nearest to 45% in stages 1 and 2 and to 50% after that, but is never
above the lowest stage sum of a face window, so every face window passes all 20 stages. The generator
writes the text with the prototype of each feature as a comment. The
resulting exits and group depths are given in the Reference Pass datasheet.

The generator uses a fixed seed and only the ``random()`` sequence, which
Python keeps across versions. Its floating-point steps may round differently
on another platform, so the committed text, not the generator, is the
reference.

6 Generated files
=================

The files below are generated and committed in tests/cases. Each says in its
first line that it is generated and by what.

==============================  ==========  ====================================
File                            Bytes       Generator
==============================  ==========  ====================================
reference_pyramid.hex           695,031     scripts/make_reference_pyramid.py
reference_faces.txt             817         scripts/make_reference_pyramid.py
reference_classifier.txt        52,262      scripts/make_reference_classifier.py
reference_classifier.hex        17,034      scripts/classifier_compiler.py
reference_classifier_words.hex  18,603      scripts/classifier_compiler.py
==============================  ==========  ====================================

They are rebuilt from the project root in this order (about a minute):

.. code-block:: sh

   python3 scripts/make_reference_pyramid.py
   python3 scripts/make_reference_classifier.py
   python3 scripts/classifier_compiler.py tests/cases/reference_classifier.txt
   python3 scripts/pass_figures.py --rate 1.45 --doc doc/units/reference_pass.rst

7 Checks
========

The package gives no warning under ``verilator --lint-only -Wall``. It was run
under Verilator over the whole reference pass and agreed with the Python twin
on every figure: 976 tiles, 57,071 groups, 795,119 group features and 268
hits. On 14 tiles, among them face tiles, the last tiles of levels 0, 2 and 5
and the last tile of level 21, the fetch bursts at base addresses 0 and
0xA_BCDE_0FE0 (page splits), the tile integrals, the hit maps, the group
counts and depths and single windows agreed line for line. For every group
of the pass the lock-step depth equalled the deepest single-window depth of
its valid lanes, and the bank image returned the written entries on corner
reads. The comparison program is not kept in the repository. The model was
not compared with the RTL, and Icarus was not used.
