.. ----------------------------------------------------------------------
.. reference_pass.rst    Figures of the reference pass from the model
.. ----------------------------------------------------------------------

=========================================================
luneville-stp Skin-Tone Protection Block: Reference Pass
=========================================================

1 Workload
==========

The reference pass runs the reference classifier over every level of the
reference pyramid (levels 0 to 21) with LANES = 4. Both inputs are
generated and committed in tests/cases, and the Reference Model datasheet
describes them. The figures follow from the model arithmetic alone. Groups
are formed and ordered as the dispatcher forms them, and every group runs in
lock step until all its valid lanes have exited or the cascade has ended.

The figures were produced by the following command::

    python3 scripts/pass_figures.py --rate 1.45 --doc doc/units/reference_pass.rst

2 Levels
========

The table below gives the tiles, windows, groups and hits of each level, the
mean group depth in features and the lane-features (LANES times the depth of
every group).

=====  =========  =====  =======  ======  ====  ==========  =============
Level  Size       Tiles  Windows  Groups  Hits  Mean depth  Lane-features
=====  =========  =====  =======  ======  ====  ==========  =============
0      320 x 180  190    46,629   11,775  34    11.97       563,776
1      290 x 163  153    37,380   9,380   34    12.41       465,748
2      264 x 148  128    30,125   7,625   18    12.80       390,316
3      240 x 135  98     24,304   6,160   34    13.43       330,940
4      218 x 122  91     19,305   4,851   34    14.48       280,928
5      198 x 111  66     15,400   3,872   9     14.17       219,456
6      180 x 101  50     12,246   3,120   9     14.42       179,920
7      164 x 92   45     9,729    2,484   25    16.40       162,936
8      149 x 83   32     7,560    1,920   9     16.24       124,696
9      135 x 76   28     5,936    1,484   9     17.54       104,144
10     123 x 69   21     4,600    1,150   25    21.15       97,312
11     112 x 63   18     3,560    920     9     21.96       80,824
12     101 x 57   15     2,652    680     9     22.09       60,072
13     92 x 52    10     2,001    522     9     22.73       47,456
14     84 x 47    8      1,464    384     1     17.73       27,236
15     76 x 43    8      1,060    280     0     16.04       17,964
16     69 x 39    3      736      192     0     14.60       11,212
17     63 x 35    3      480      120     0     13.91       6,676
18     57 x 32    3      306      81      0     13.90       4,504
19     52 x 29    2      174      48      0     14.31       2,748
20     47 x 26    2      72       18      0     17.28       1,244
21     43 x 24    2      20       5       0     18.40       368
all               976    225,739  57,071  268   13.93       3,180,476
=====  =========  =====  =======  ======  ====  ==========  =============

3 Early exit
============

The table below gives the stage at which the windows of the pass leave the
cascade. A hit is a window that passes all 20 stages.

=====  ===============  ======  ==========
Stage  Windows leaving  Share   Cumulative
=====  ===============  ======  ==========
1      139,848          61.95%  61.95%
2      44,115           19.54%  81.49%
3      20,890           9.25%   90.75%
4      10,314           4.57%   95.32%
5      5,056            2.24%   97.56%
6      2,757            1.22%   98.78%
7      1,382            0.61%   99.39%
8      689              0.31%   99.70%
9      310              0.14%   99.83%
10     59               0.03%   99.86%
11     16               0.01%   99.87%
12     19               0.01%   99.87%
13     5                0.00%   99.88%
14     5                0.00%   99.88%
15     1                0.00%   99.88%
16     0                0.00%   99.88%
17     2                0.00%   99.88%
18     3                0.00%   99.88%
19     0                0.00%   99.88%
20     0                0.00%   99.88%
hit    268              0.12%
=====  ===============  ======  ==========

4 Pass time
===========

The pass time is the lane-feature count divided by the rate of the four
engines in lane-features per cycle. The rate is an input of the calculation
(``--rate``). Its default of 1.45 is the design estimate for LANES = 4 with
the allocator, and the rate measured by the workload run of the testbench
takes its place when the command is repeated with it. The budget is one
frame at 120 fps (8.75 million cycles). The table below gives the result.

==============================  =========
Figure                          Value
==============================  =========
tiles                           976
windows                         225,739
groups (LANES = 4)              57,071
hits                            268
mean group depth (features)     13.93
lane-features                   3,180,476
rate (lane-features per cycle)  1.45
pass time (cycles)              2,193,432
budget (cycles)                 8,750,000
share of budget                 25.1%
==============================  =========
