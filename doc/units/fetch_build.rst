.. ----------------------------------------------------------------------
.. fetch_build.rst    Tile fetch, integral builder, halves and dispatch
.. ----------------------------------------------------------------------

==============================================================
luneville-stp Skin-Tone Protection Block: Tile Fetch and Build
==============================================================

1 Design
========

The unit reads the luma pyramid tile by tile over AXI4, builds each tile's
integral and squared integral into a free half of the bank array, hands the
window groups of finished tiles to the four engines, collects their hits and
passes one hit map a tile to the box merge. Five modules make up the unit:

- ``stp_pass_control`` starts a pass at a frame start, shadows the pyramid
  base and level range, stops and drains a pass, and commits a pass whose
  last hit map has been taken.
- ``stp_tile_fetch`` walks the tiles of the pass, issues the row bursts and
  passes the read beats to the builder.
- ``stp_integral_builder`` sweeps each tile row four entries at a time and
  writes 400 row-group words a tile through the builder port of the bank
  array.
- ``stp_half_control`` keeps the state, tile information, outstanding group
  count and 256-bit hit map of each of the two buffer halves.
- ``stp_dispatcher`` offers the window groups of the oldest READY or ACTIVE
  half to the engines and collects their done and hit reports.

Every module runs on ``clk_core`` with the synchronous reset ``rst_n``.
Register banks that load together (read data, row slots, pipeline stages,
the row buffer and the hit maps) sit behind ``stp_clock_gate`` with
``enable | ~rst_n`` as enable and ``scan_en`` as test enable. The datapath
registers behind the gates carry no reset, because each is written before
it is read. Every control register and every output register is reset.

A tile, its windows and the bank layout are defined in the specification,
section 3. Level l has width W, height H, stride S and byte offset O from
the pyramid base (table in ``stp_pkg``). Tile (tx, ty) has its origin at
X0 = 16 tx, Y0 = 16 ty.

2 Ports
=======

2.1 stp_pass_control
--------------------

The pass control has the ports listed below. Pulses last one cycle.

=======================  ===  =====  ============================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ============================================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``frame_start``          in   1      registered ``pix_in_valid && pix_in_sof``
``pass_enable``          in   1      CTRL.pass_enable
``classifier_loaded``    in   1      STATUS.classifier_loaded
``stop``                 in   1      pulse, CTRL.stop written
``pyramid_base``         in   36     PYR_BASE bits 39:4
``level_first``          in   5      LEVEL_RANGE first level
``level_last``           in   5      LEVEL_RANGE last level
``fetch_idle``           in   1      from the fetch
``halves_free``          in   1      from the half control
``tile_built``           in   1      from the builder
``tile_error``           in   1      from the fetch
``last_hitmap_taken``    in   1      from the half control
``pass_running``         out  1      a pass runs or drains (STATUS.pass_running)
``pass_start``           out  1      pulse, clears the working box table and the PERF counters
``pass_stopping``        out  1      level, the pass is being stopped and drained
``pass_commit``          out  1      pulse, a pass ended normally
``walk_start``           out  1      pulse to the fetch, a pass with a valid level range started
``axi_error``            out  1      pulse, one marked tile was built
``pass_base``            out  36     shadowed base, bits 39:4
``pass_level_first``     out  5      shadowed first level
``pass_level_last``      out  5      shadowed last level
=======================  ===  =====  ============================================================

2.2 stp_tile_fetch
------------------

The fetch has the ports listed below. The AXI4 ports are the top ports of
the same name.

=======================  ===  =====  ============================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ============================================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``ar_rst_n``             in   1      clear of the ``axi_arvalid`` flop, falls with ``rst_core_n``
``scan_en``              in   1      test enable of the clock gate
``walk_start``           in   1      from the pass control
``pass_stopping``        in   1      from the pass control
``pass_base``            in   36     from the pass control
``pass_level_first``     in   5      from the pass control
``pass_level_last``      in   5      from the pass control
``fill_free``            in   1      the half to be filled next is FREE
``tile_claim``           out  1      pulse, the tile below is claimed for that half
``claim_level``          out  5      level of the claimed tile
``claim_tile_x``         out  5      tile column
``claim_tile_y``         out  4      tile row
``claim_last``           out  1      last tile of the pass
``tile_built``           in   1      from the builder
``tile_error``           out  1      the current tile is marked, valid with ``tile_built``
``fetch_idle``           out  1      no tile in progress, no burst presented or outstanding
``tile_rows``            out  6      rows read from memory, min(39, H - Y0)
``tile_bytes``           out  6      valid bytes of a row, min(40, W - X0)
``beat_valid``           out  1      a read beat for the builder
``beat_slice``           out  2      position of the beat in its row (0 to 2)
``beat_row_end``         out  1      last beat of its row
``beat_data``            out  128    the beat as read
``row_free``             in   1      pulse, the builder released a row slot
``axi_ar*``, ``axi_r*``  io          AXI4 read address and data channels
=======================  ===  =====  ============================================================

2.3 stp_integral_builder
------------------------

The builder has the ports listed below. ``write_*`` and ``write_accept`` are
the builder port of the bank array.

=======================  ===  =====  ============================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ============================================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``scan_en``              in   1      test enable of the clock gates
``pass_stopping``        in   1      from the pass control
``tile_claim``           in   1      from the fetch, starts a tile
``fill_half``            in   1      half of the claimed tile
``tile_rows``            in   6      from the fetch
``tile_bytes``           in   6      from the fetch
``beat_valid``           in   1      from the fetch, never back-pressured
``beat_slice``           in   2
``beat_row_end``         in   1
``beat_data``            in   128
``row_free``             out  1      pulse, one row slot swept and free
``write_valid``          out  1      a row-group write is offered
``write_half``           out  1      half
``write_y``              out  6      entry row (0 to 39)
``write_quad``           out  4      floor(x/4) (0 to 9)
``write_data``           out  176    entry 4q + k at bits [44k+43:44k], integral in 17:0
``write_urgent``         out  1      the write buffer is full
``write_accept``         in   1      combinational, the write is taken this cycle
``tile_built``           out  1      pulse, one cycle after the 400th write was taken
=======================  ===  =====  ============================================================

2.4 stp_half_control
--------------------

The half control has the ports listed below. ``finish_count`` holds three
bits a half and ``hit_set`` 256 bits a half, half h at the higher index.

=======================  ===  =====  ============================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ============================================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``scan_en``              in   1      test enable of the clock gates
``pass_start``           in   1      from the pass control
``pass_stopping``        in   1      from the pass control
``fill_half``            out  1      half to be filled next
``fill_free``            out  1      that half is FREE
``tile_claim``           in   1      from the fetch, with ``claim_*``
``claim_level``          in   5
``claim_tile_x``         in   5
``claim_tile_y``         in   4
``claim_last``           in   1
``tile_built``           in   1      from the builder
``tile_error``           in   1      from the fetch
``dispatch_valid``       out  1      the dispatch half is READY or ACTIVE and not closed
``dispatch_half``        out  1      half next in tile order for dispatch
``dispatch_level``       out  5      its tile
``dispatch_tile_x``      out  5
``dispatch_tile_y``      out  4
``dispatch_error``       out  1      its tile is marked
``group_sent``           in   1      from the dispatcher, a group was taken by an engine
``group_sent_half``      in   1      its half
``tile_closed``          in   1      from the dispatcher, no group of the dispatch half is left
``finish_count``         in   6      groups reported done this cycle, per half
``hit_set``              in   512    hit bits reported this cycle, per half
``hitmap_valid``         out  1      a hit map is offered, from a flop
``hitmap_ready``         in   1      the box merge takes it
``hitmap_level``         out  5      tile of the map
``hitmap_tile_x``        out  5
``hitmap_tile_y``        out  4
``hitmap_bits``          out  256    window (i, j) at bit 16 j + i
``halves_free``          out  1      both halves FREE
``last_hitmap_taken``    out  1      the map of the last tile is taken this cycle
=======================  ===  =====  ============================================================

2.5 stp_dispatcher
------------------

The dispatcher has the ports listed below. Engine e uses bit e of the
one-bit arrays and bits [4e+3:4e] or [LANES e + LANES - 1 : LANES e] of the
others. The ``grp_*`` and ``done_*`` ports connect straight to the engine
ports of the same name.

=======================  ===  =====  ============================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ============================================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``pass_stopping``        in   1      from the pass control
``dispatch_*``           in          from the half control
``group_sent``           out  1      combinational, a group is taken this cycle
``group_sent_half``      out  1      its half
``tile_closed``          out  1      combinational, the dispatch half has no group left
``finish_count``         out  6      to the half control
``hit_set``              out  512    to the half control
``grp_valid``            out  4      at most one bit set
``grp_ready``            in   4
``grp_half``             out  4      same value for every engine
``grp_row``              out  16
``grp_col``              out  16
``grp_mask``             out  16
``done_valid``           in   4
``done_half``            in   4
``done_row``             in   16
``done_col``             in   16
``hit_mask``             in   16
=======================  ===  =====  ============================================================

3 Tile Walk and Fetch
=====================

3.1 Tile order
--------------

A pass visits the levels from the shadowed first level to the last, and the
tiles of a level row by row (ty, then tx). The tile sequence number starts
at 0 with the pass and counts every claimed tile. The fetch claims a tile
when the half it is to fill is FREE and the previous tile has been built
(``tile_built``), so a tile is claimed only after every beat of the previous
tile has been received. The halves are filled alternately, starting with
half 0 at every pass start.

The level tables are read through registers. After ``walk_start`` and after
each change of level the walk waits four cycles before it claims the level's
first tile, to let the level's base address settle. The tile and row
addresses are kept in 16-byte units.

3.2 Bursts
----------

Tile row j is read when Y0 + j < H, for j = 0 to ``tile_rows`` - 1, in
increasing j. Its burst starts at PYR_BASE + O + (Y0 + j) S + X0 and has 3
beats when W - X0 > 32, otherwise 2 (a tile always has W - X0 >= 24). The
beats of a row that lie at or beyond W are not read. A row whose burst would
cross a 4 KB boundary is issued as two bursts, the lower one first, as listed
below.

============================  ==============  ==========================
Row start, address bits 11:0  Beats of row    Bursts (arlen)
============================  ==============  ==========================
0xFE0                         3               2 beats (1), then 1 beat (0)
0xFF0                         3               1 beat (0), then 2 beats (1)
0xFF0                         2               1 beat (0), then 1 beat (0)
any other                     2 or 3          one burst (1 or 2)
============================  ==============  ==========================

Every burst of a tile carries ``axi_arid`` = tile sequence number mod 16.
``axi_arvalid`` stays high with a stable address, length and ID until
``axi_arready`` is sampled high. After a tile is claimed, and after each
completed row, the issue waits one cycle for the next address, which is
computed in a register, so rows go out at most every second cycle.

The builder holds two row slots of 40 bytes. A row is issued only when a
slot is free, and the slot stays reserved until the builder has swept the
row. At most two rows, and so at most four bursts, are outstanding, and
every beat that can arrive has a place. ``axi_rready`` is therefore high in
every cycle outside reset.

3.3 Read data
-------------

The read channel is registered at the port. A registered beat goes to the
builder as it is, with its position in the row, while a tile is in progress
and no stop is under way. Bytes at X >= W of a read beat are not cleared by
the fetch. The builder masks them (section 4.2).

A beat with ``axi_rresp`` other than 00, or with ``axi_rid`` other than the
tile's ID, marks the tile. A marked tile is still read to its end and
written into its half. When it has been built, ``tile_error`` is taken into
the half's tile information and the pass control pulses ``axi_error`` once.

4 Integral Builder
==================

4.1 Write order
---------------

The builder writes a tile as 400 row-group words, in the order
y = 0 to 39 and within a row q = 0 to 9. Word (y, q) holds entries
x = 4q to 4q + 3 of entry row y, entry 4q + k at bits [44k+43:44k] with the
integral in bits 17:0 and the squared integral in bits 43:18. Row 0 is the
zero border and is written as zeros. Entry row y >= 1 is built from pixel row
j = y - 1. The write order does not depend on the bank array's grants.

4.2 Pipeline
------------

Each cycle the sweep may issue one quad (y, q) into the pipeline below. The
sweep of entry row y waits for the row slot of pixel row y - 1 when that row
is read from memory. Pixel rows at j >= ``tile_rows``, and the pixels of row
0, enter as zeros without a slot. Byte x of a row enters as zero when
x >= ``tile_bytes``.

=====  ===============================  ===================================================
Stage  Register                         Work in the cycle before it
=====  ===============================  ===================================================
1      four pixels of the quad          row slot and byte select, level masks
2      squares, pixel prefix sums       four 8 x 8 squares, sums of the first 1 to 4 pixels
3      square pair sums                 p0^2 + p1^2 and p2^2 + p3^2
4      square prefix sums               sums of the first 1 to 4 squares
5      left sums of the four entries    row carry plus prefix sums, carry update
6      row buffer head                  entry above plus left sum, zero on row 0
=====  ===============================  ===================================================

The row carry holds the sum and the squared sum of the pixels left of the
quad and is cleared after the last quad of each row. Within a row it stays
below 39 x 255 and 39 x 255^2, so it is kept in 14 and 22 bits without
wrapping. The sums of the entry words wrap modulo 2^18 and 2^26.

4.3 Row buffer and write buffer
-------------------------------

The row buffer is a shift register of the last ten quads built. Its oldest
quad is the same quad of the entry row above, which stage 6 adds. The
newest quads that are not yet written form the write buffer, which holds at
most four. A quad is issued only while the quads in the buffer plus those
in stages 1 to 5 number fewer than four, so the buffer never overflows and
no stall reaches the pipeline. ``write_valid`` is high while the buffer
holds a quad, ``write_data`` is the oldest of them, and ``write_urgent`` is
high while the buffer holds four. ``write_valid`` is low while a stop is
under way.

In the smoke testbench (section 11), with up to 12 cycles of AXI latency, a
tile is built in about 710 cycles from its claim when every write is granted
at once, and in about 1,070 cycles when a write is granted with a chance of
40% a cycle and always under ``write_urgent``.

5 Buffer Halves
===============

5.1 States
----------

Each half is FREE, FILLING, READY or ACTIVE. The transitions are listed
below. They are taken at the clock edge, and a stop takes effect from the
first cycle in which ``pass_stopping`` is high.

=======  ====================================================  ========
State    Condition                                             Next
=======  ====================================================  ========
FREE     claimed by the fetch (the half is the fill half)      FILLING
FILLING  stop                                                  FREE
FILLING  the builder's 400th write taken (``tile_built``)      READY
READY    a group of the half taken, or the tile closed         ACTIVE
READY    stop, with no group taken in that cycle               FREE
ACTIVE   its hit map taken by the box merge                    FREE
ACTIVE   stop, complete, and its map not on offer              FREE
=======  ====================================================  ========

A half is complete when the dispatcher has closed its tile and every group
handed out for it has reported done. A claim clears the half's hit map and
outstanding count and loads its tile information. At ``tile_built`` the
half takes ``tile_error``. A stop closes every ACTIVE half.

The fill, dispatch and merge pointers select a half each. They are 0 at
every pass start and toggle at a claim, at the closing of a tile and at the
taking of a hit map. Because hit maps are taken in tile order, halves
return to FREE in tile order in a pass that is not stopped.

5.2 Hit maps
------------

Each cycle the dispatcher reports, per half, the number of groups done and
the hit bits to set. The half adds the groups sent, subtracts the groups
done, and ORs the hit bits into its map. When the half at the merge pointer
is complete and no stop is under way, ``hitmap_valid`` rises in the next
cycle, and it stays high with a stable map until ``hitmap_ready`` is sampled
high. The half returns to FREE at that edge. ``last_hitmap_taken`` is high in
the cycle in which the map of the pass's last tile is taken.

6 Dispatch
==========

6.1 Group order
---------------

The dispatcher opens the half at the dispatch pointer once it is READY or
ACTIVE and not closed. It computes the last valid window origin across,
min(15, W - 24 - X0), and down, min(15, H - 24 - Y0), and offers the groups
of the tile row by row, j = 0 up to the last valid row, and in each row at
columns 0, LANES, 2 LANES and so on up to the last valid origin. Lane k of
the group at column i is valid when i + k is at most the last valid origin
across. Every offered group has lane 0 valid, so groups without a valid lane
are never offered. After the last group of the tile has been taken, the
dispatcher closes the tile (``tile_closed``) and opens the next half in tile
order.

The groups of a marked tile are not offered. Its tile is closed as soon as
it is opened, and its hit map, cleared at the claim, is handed over as
zeros.

6.2 Offers
----------

One group at a time is offered, to one engine (``grp_valid`` has at most one
bit set). The group fields come from registers and are the same for every
engine. A group is taken when ``grp_valid`` and ``grp_ready`` of the same
engine are high in one cycle. Each cycle the offer moves to the next engine
after the current one, in rotating order, whose ``grp_ready`` is high, so an
engine that drops ``grp_ready`` does not hold the offer. The next group is
loaded at the edge where the previous one is taken. No offer is made while a
stop is under way.

6.3 Done collection
-------------------

The ``done_*`` and ``hit_mask`` inputs are registered, decoded into one group
slot per engine, and reported to the half control in the next cycle. The
group counts and hit maps are therefore updated two edges after
``done_valid``. A done report is expected only after the group's last bank
read has returned, because the half may be refilled as soon as its last group
is done.

7 Passes
========

7.1 Start and end
-----------------

A pass starts at ``frame_start`` while no pass runs, when ``pass_enable`` and
``classifier_loaded`` are both 1. At that edge the pass control takes the
base and level range. ``pass_start`` and ``pass_running`` follow in the next
cycle, and with a valid range (first <= last <= 21) ``walk_start`` as well.
A pass with an invalid range reads nothing, runs for one cycle and commits.

A pass ends in the cycle in which the hit map of its last tile is taken.
``pass_running`` falls and ``pass_commit`` pulses in the next cycle, and a
``frame_start`` in the ending cycle starts nothing.

7.2 Stop
--------

A ``stop`` pulse during a pass that is running and not ending sets
``pass_stopping`` from the next cycle. From that cycle on:

- the walk claims no tile and no new burst is loaded. A burst already on
  ``axi_arvalid`` stays there until it is accepted.
- outstanding bursts are read to their end and their beats are discarded
  (``axi_rready`` stays high).
- the builder drops its pipeline and write buffer and writes nothing.
- no group is offered, and groups in the engines run to their end.
- FILLING and READY halves return to FREE, and each ACTIVE half returns to
  FREE once it is complete. A hit map already offered stays offered until it
  is taken, and no further map is offered.

The pass ends when no burst is presented or outstanding and both halves are
FREE, at the earliest in the second cycle of the stop. ``pass_running`` falls
in the next cycle. A stopped pass issues no ``pass_commit``, and no
``axi_error`` follows a tile whose build ends after the stop pulse, even
when the tile is marked.

8 Reset
=======

A reset of ``clk_core`` returns every module to its idle state: no pass, both
halves FREE, pointers at half 0, no offer, no burst presented,
``axi_rready`` low while the reset is asserted and high from the first cycle
after it. The row slots, pipeline registers and row buffer keep stale data,
which is never read, because each tile starts with an empty pipeline and
row 0 is forced to zero. Outstanding bursts are not tracked through a reset,
so the NoC side of the port must be reset with ``rst_core_n`` (Interface
specification, section 5.2).

The flop that drives ``axi_arvalid`` is the fetch's only register with an
asynchronous clear. Its clear ``ar_rst_n`` comes from ``u_axi_reset`` at the
top, a two-flop synchronizer that ``rst_core_n`` clears at once and that
releases at the same edge as the synchronizer of ``rst_n``. ``axi_arvalid``
is therefore low from the fall of the pin until the domain works again,
including the two edges after the fall in which the rest of the fetch
still works. A burst loaded in those edges is never presented, and the
domain's reset then forgets it. If the two synchronizers resolve a release
near an edge differently, ``ar_rst_n`` rises one edge before or after
``rst_n``. Either order is safe, because a reset marks the classifier not
loaded, so no burst is loaded until the classifier has been loaded again.

9 Requests That Meet
====================

The outcomes where two requests meet in the unit are listed below.

===============================================  ==========================================================
Case                                             Outcome
===============================================  ==========================================================
builder write and engine reads on one row        the bank array grants the engines first and gives the
group                                            builder a row group no engine was granted, unless
                                                 ``write_urgent`` is high, when the builder goes first.
                                                 They never meet on one half, because the builder writes
                                                 only a FILLING half and engines read only READY or ACTIVE
                                                 halves.
stop while a tile is being fetched               the tile is abandoned and its half returns to FREE,
                                                 its outstanding bursts drain, and it is not counted even
                                                 when marked
stop while groups of a tile are in the engines   the groups finish, no further group is offered, and the
                                                 half returns to FREE once its last group is done
stop while a hit map is offered                  the map is still taken and merged into the working table,
                                                 but the pass does not commit
stop in the cycle in which the last map is       the pass ends normally and commits
taken
stop while no pass runs, or during a pass with   no effect
an invalid range
frame start during a stop                        starts nothing
last group done against the next tile's first    either order, and the half of the next tile is opened only
offer                                            after the previous tile was closed
marked tile completes before the tile before it  its map waits for the merge pointer and is taken in tile
                                                 order
two engines report done in the same cycle        both are counted in that cycle, and their hits are ORed
===============================================  ==========================================================

10 Protocol Model
=================

10.1 Model
----------

model/murphi/halves.m is the message model of the buffer halves (the
specification, section 7.2, gives its scope and rules). It was written before
the RTL. Every receiving rule takes its message in any state and reports an
error when the state does not expect it: an AXI response with no burst
outstanding or while no pass runs, a builder write to a half that is not
FILLING or with a row of another tile, a bank read of a half that is not
READY or ACTIVE, a done for a half that is not ACTIVE, and a hit map out of
tile order. Invariants require that nothing is left between passes, that only
one tile's bursts are outstanding, and that engines work only on ACTIVE halves
while a pass runs. Tile tags (pass and tile number) are ghost fields carried
with the data, and idle fields are undefined.

The following choices were made in the model and carried into the RTL:

- the fetch claims the next tile only after the previous one is built.
- the halves are used alternately in tile order.
- a marked tile has no groups.
- a stop frees FILLING and READY halves at once and ACTIVE halves when their
  groups are done.
- the tile sequence number restarts at every pass, so the IDs of two passes
  alias.

Cycle timing, bank addresses, data values, row slots and burst splitting are
left out.

10.2 Results
------------

The model is run with ``rumur --threads 2`` and compiled with
``gcc -O2 -mcx16``. With the design's rules it finds no error, as listed
below.

========================================  ===========================================
Item                                      Result
========================================  ===========================================
size                                      2 halves, 2 engines, 4 tiles a pass, 3 groups
                                          and 2 rows a tile, 4 bursts in flight
states, rules fired                       7,054 states, 26,496 rules
run time                                  below 0.1 s
deadlock                                  none
========================================  ===========================================

Each of the five rules, set back to the simpler choice, gives the
counterexample listed below, with the test case that covers it. Each case was
run in the smoke testbench of section 11, which fails when the rule is
removed from the RTL.

===========================  ================================================  ================================================
Rule set back                Counterexample (trace length)                     Test case
===========================  ================================================  ================================================
release after last dispatch  group 0 of tile 1 finishes before group 1 is      engines refuse groups at random and engine 0
                             handed out, the half is freed and refilled with   finishes in one cycle, so a tile's first group
                             tile 3, and the dispatcher then offers tile 3 as  can finish before the next is offered, and the
                             tile 1 (36 rules)                                 half must still be ACTIVE at every offer
merge in tile order          tile 1 is marked, has no groups and completes     a marked tile behind a tile kept busy by slow
                             while tile 0 still has groups out, and its map    engines, with tile order and the zero map
                             is handed over first (27 rules)                   checked at the box merge model
stop waits for groups        a stop frees an ACTIVE half while an engine has   a stop with groups in three engines, where every
                             a read in flight, which then reads a FREE half    done must find its half ACTIVE and no group may
                             (11 rules)                                        be left when the pass ends
stop flushes builder         a row taken before the stop is written after it   a stop with writes pending in the builder, where
                             into a half that is no longer FILLING (6 rules)   no write may be offered during the stop
end waits for AXI drain      a pass stopped with a burst outstanding ends,     a stop with bursts outstanding at up to 300
                             and the response would reach the next pass,       cycles of AXI latency, where the slave queue
                             whose tile 0 has the same ID (5 rules)            must be empty when the pass ends and the next
                                                                               pass must read correct integrals
===========================  ================================================  ================================================

11 Verification
===============

The modules were checked with a smoke testbench that is not part of the
repository. It connects the five modules, the project's AXI slave with its
4 KB, fetch-set and ID checks over a random pyramid whose stride padding is
0xA5, a bank array model on the builder port that grants at random, four
engine models with random group times and hits, and a box merge model with a
random ready. It compares every built tile entry by entry with a behavioural
integral, checks every lane mask against the window limits, and checks every
hit map against the hits the engines reported. The passes it runs are listed
below.

====================================  ==================================================
Pass                                  Checks
====================================  ==================================================
level 21 (two tiles)                  integrals, clipped rows and beats, masks
level 0 at base 0x3A_1234_0FE0        190 tiles, 33 rows split at 0xFE0 and 34 at 0xFF0
levels 0 to 3, stopped at tile 7      drain of bursts, groups and writes, no commit
levels 20 and 21, SLVERR on tile 1    marked tile skipped, zero map, one ``axi_error``,
                                      merge order behind a busy tile
levels 20 and 21, wrong rid, tile 2   one ``axi_error``, zero map
levels 0 to 21                        976 tiles and 225,739 windows
first level above last                commit in the next cycle, nothing read
====================================  ==================================================

The modules are lint clean with ``verilator --lint-only -Wall``. A synthesis
of each module with Yosys onto the RVT cells at the SS corner, resized by
OpenROAD without placement or wires, reaches a period of about 825 ps (fetch),
845 ps (builder, a 26-bit add in stage 6), 815 ps (half control) and below
780 ps (dispatcher, pass control). These figures are estimates. Paths
between the modules and to the engines and the bank array were not timed.

Not tested here: the unit inside ``stp_top`` with the real bank array and
engines, a reset in mid-pass, scan, and the unit's behaviour under
``write_urgent`` against real engine traffic.
