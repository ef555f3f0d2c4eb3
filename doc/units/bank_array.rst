.. ----------------------------------------------------------------------
.. bank_array.rst    Bank array, allocator, queues and crossbar
.. ----------------------------------------------------------------------

======================================================
luneville-stp Skin-Tone Protection Block: Bank Array
======================================================

1 Design
========

The bank array ``stp_bank_array`` holds the integral entries of two tiles in
sixteen 256 x 64 macros and serves the corner reads of the four engines and
the writes of the integral builder. Each engine has a queue of six requests
at the top. Every cycle an allocator matches queued requests to the four row
groups, at most one request per engine and one per row group, and the
builder takes a row group that no engine was granted. A granted read returns
its LANES entries, rotated into lane order, to the engine three cycles after
the grant, with the tag the engine gave it.

The functions are split over the modules listed below.

=======================  ===================================================================
Module                   Function
=======================  ===================================================================
``stp_bank_array``       ports, bank address and enable select, builder word, credit and
                         conflict registers
``stp_request_queue``    six slots of one engine, word address at enqueue, age order,
                         row-group heads and request vector
``stp_allocator``        wavefront with rotating priority diagonal, builder yield and
                         urgent write
``stp_bank_group``       the four ``stp_sram_256x64`` of one row group and their read
                         registers
``stp_crossbar``         grant context of one engine, row group select, lane rotation,
                         response register
=======================  ===================================================================

2 Ports
=======

The ports are listed below. All are synchronous to ``clk_core``, which the
top connects to ``clk``. Arrays over engines hold engine e at bits
[e*W +: W], with W the width of one engine's field, and lane k of an
engine's ``rsp_data`` occupies bits 44k+43 to 44k.

==================  ===  =====  ==================================================================
Port                Dir  Width  Function
==================  ===  =====  ==================================================================
``clk``             in   1      ``clk_core``, 952 ps
``rst_n``           in   1      synchronous reset, active low
``scan_en``         in   1      test enable of the clock gates
``req_valid``       in   4      request of engine e, from its request flop
``req_half``        in   4      buffer half of the request
``req_x``           in   24     entry column of lane 0 (0 to 39)
``req_y``           in   24     entry row (0 to 39)
``req_tag``         in   24     tag of the request, returned with the data
``credit``          out  4      one-cycle pulse in the cycle after engine e was granted
``rsp_valid``       out  4      response of engine e, from the crossbar register
``rsp_tag``         out  24     tag of the response
``rsp_data``        out  704    LANES entries of the response, 176 bits per engine
``conflict``        out  4      engine e had a queued request and no grant in the cycle before
``write_valid``     in   1      the builder offers one row-group write
``write_half``      in   1      buffer half of the write
``write_y``         in   6      entry row (0 to 39)
``write_quad``      in   4      floor(x / 4) of the four entries (0 to 9)
``write_data``      in   176    entry 4q+k at bits 44k+43 to 44k
``write_urgent``    in   1      the builder's buffer is full
``write_accept``    out  1      combinational, the write offered in this cycle is taken
==================  ===  =====  ==================================================================

3 Mapping
=========

Entry (x, y) of half h is held in bank 4 (y mod 4) + (x mod 4) at word
128 h + 10 floor(y / 4) + floor(x / 4). Bits 17:0 of the word hold the
integral, bits 43:18 the squared integral, and bits 63:44 are written as
zero and never read. Row group g is banks 4g to 4g+3, the entries with
y mod 4 = g.

A read (h, x, y) gives lane k the entry (x + k, y). With r = x mod 4, lane k
lies in bank column (r + k) mod 4 of row group y mod 4. Column c reads word
b + 1 when c < r and word b otherwise, with b = 128 h + 10 floor(y / 4) +
floor(x / 4), because its entry column has crossed into the next quad. The
example below is the read (h = 0, x = 6, y = 9), for which b = 21.

======  ===========  ====  ========  ==========
Lane k  Entry        Bank  Word      Column c
======  ===========  ====  ========  ==========
0       (6, 9)       6     21        2
1       (7, 9)       7     21        3
2       (8, 9)       4     22        0
3       (9, 9)       5     22        1
======  ===========  ====  ========  ==========

A builder write (h, y, q) writes entries 4q to 4q+3 of row y into the four
banks of row group y mod 4, entry 4q+k into bank column k, all at word
128 h + 10 floor(y / 4) + q. Lanes beyond column 39 read words of the next
quad row and carry no valid entry. The engine masks them.

4 Pipeline
==========

The registers of a read are listed below, counted from the edge at which the
engine loads its request flop. Without contention a request is granted in
the cycle after it enters the queue, and ``rsp_valid`` rises exactly four
cycles after ``req_valid``. Each cycle that the request waits in its queue
adds one cycle.

====  ==================================  ==================================================
Edge  Register                            Work in the cycle before it
====  ==================================  ==================================================
0     engine request flop                 corner address (engine)
1     queue slot, row-group heads,        word address b and b + 1, one-hot row group,
      request vector                      slot choice
2     SRAM address and enable (macro),    allocation, bank address and enable select,
      credit, conflict, grant context     queue update
3     bank read register                  SRAM clock to output
4     crossbar register (``rsp_*``)       row group select, rotation to lane order
5     engine return flop                  top-to-partition wire (engine)
====  ==================================  ==================================================

``credit[e]`` is high in the cycle after the grant cycle. The engine's
counter takes the pulse at the next edge, so a credit can carry a new
request four cycles after the request that returned it, and six credits
keep one request per cycle in flight. ``conflict[e]`` is registered and
marks the cycle after the conflict cycle, to keep the grant from driving the
performance counters. The count over a pass is the same except at its first
and last cycle.

A bank read register loads only in the cycle after a read of its row group,
because the macro drives X after a cycle without a read. At most one engine
reads a row group in a cycle and every engine receives at most one grant, so
each read register serves one engine and each engine gets at most one
response per cycle.

5 Request Queue
===============

Each engine has six slots, as many as its credits, so a free slot exists for
every request that arrives, even before the slot granted in the same cycle
is released. A request is written into the lowest free slot together with
its tag, one-hot row group, b, b + 1 and r, behind one clock gate per slot.
A 15-bit age matrix records which of two slots entered first.

For every row group the queue keeps a registered one-hot head that marks its
oldest slot of that row group, and a registered request bit that says
whether the row group has any slot. Only the head of a row group can be
granted, so the requests of one engine for one row group leave in their
order of arrival, while requests for different row groups pass each other.
The next head is prepared from registers in both forms, the head kept and
the slot that follows it, and the grant only selects between them.

6 Allocation
============

6.1 Rule
--------

Cell (e, g) stands for engine e reading row group g and lies on diagonal
(e + g) mod 4. The cells of one diagonal share no engine and no row group. A
2-bit priority register, cleared by reset, advances by one every cycle and
names the first diagonal. The four diagonals are taken in turn from it, and
a cell is granted when its engine requests the row group and neither its
engine nor its row group was granted on an earlier diagonal. Without an
urgent write the grant is maximal, and an engine is left without a grant
only when every row group that it requests is taken. A cell on the first
diagonal is granted whenever its engine requests that row group and no
urgent write takes it, so the head of any engine and row group waits at
most three cycles while the builder is not urgent.

Engine e is in conflict in a cycle when its queue holds at least one request
and it receives no grant. An engine whose grant is taken by an urgent write
is in conflict in that cycle.

6.2 Builder
-----------

The builder's write goes to row group ``write_y`` mod 4. It is accepted in
the same cycle when no engine was granted that row group, and
``write_accept`` then rises combinationally. Otherwise the builder keeps
offering the same write.

An urgent write (``write_urgent`` high) is always accepted in the cycle it is
offered. The allocation runs as without it, and the grant of the engine that
won the builder's row group is then removed. That engine receives no grant
in this cycle, even when another of its row groups is free, because the
builder inputs arrive late and enter one gate before the bank select instead
of at the front of the wavefront.

6.3 Requests that meet
----------------------

The outcome when requests meet on a row group or a bank is listed below.
A row group serves one access in a cycle, even when LANES below 4 leaves
some of its banks idle, so two accesses never meet on a bank without
meeting on its row group.

=========================================  ======================================================
Case                                       Outcome
=========================================  ======================================================
two engines, one row group                 the cell on the earlier diagonal wins, and the other
                                           engine can still be granted another of its row groups
one engine, several row groups             one grant, on the earliest diagonal with a free row
                                           group, and the rest wait
one engine, two requests of one row group  the older one goes first
reads of both halves on one row group      handled like any two reads, since the halves share
                                           every bank
engine read and builder write, one row     the engine wins and ``write_accept`` stays low
group
engine read and urgent write, one row      the builder wins, and the engine gets no grant in
group                                      this cycle
builder and engines on different row       all proceed in the same cycle
groups
=========================================  ======================================================

The bank array does not check which half a read or write addresses. The half
states of the tile fetch and build unit keep the builder away from a half
that engines read.

7 Timing Structure
==================

The allocation, the address select and the drive to the 16 macros share one
cycle. The wavefront starts only from registers: the request vectors and the
priority register. Its four copies, one per starting diagonal, work in
parallel and the priority register picks one at the end, about six gate
levels in all. The urgent write removes a grant one gate later. The word of
every row-group head is selected from the slot registers while the
wavefront runs, with b + 1 stored at enqueue, so after the grant each bank
address is an AND-OR of four engine words and the builder word. The grant
also feeds only a two-way select in the queue update.

The figures below are an estimate for ``stp_bank_array`` alone: Yosys
mapping to the ASAP7 RVT cells at SS, then OpenROAD placement with the 16
macros in one row of about 400 um, resizing and buffering, with an ideal
clock, 40 ps uncertainty, 300 ps input delay on ``req_*`` and 250 ps on the
builder inputs. They rest on the typical-only SRAM view and are not a
sign-off figure.

=======================================  ===================================
Item                                     Estimate
=======================================  ===================================
cells after synthesis                    10,501, with 2,434 flops and 32
                                         clock gates
register to macro ``addr_in``            0 ps
of which wavefront and grant select      about 280 ps
of which grant fan-out, AND-OR, wire     about 460 ps
``write_y`` to macro ``addr_in``         -2 ps
``req_*`` to queue                       +188 ps
to ``write_accept``                      +17 ps with 200 ps output delay
=======================================  ===================================

The path fits the cycle in this estimate with no margin, and the wire to the
farthest macros takes about a quarter of it. The placed top must hold the
address select of each row group beside its four macros. If the top still
misses this path, the grant is registered and the spare sixth cycle of the
round trip is used. The response then rises five cycles after the request,
``credit`` moves one cycle later, and the credit loop of five cycles is still
covered by six credits.

8 Clock Gates and Reset
=======================

The 32 clock gates are listed below. Each enable is ORed with ``!rst_n`` and
the test enable is ``scan_en``.

================================  =====  ========================================
Register bank                     Gates  Enable
================================  =====  ========================================
queue slot entries (28 bits)      24     the slot takes a request
bank read registers (176 bits)    4      a read of the row group in the cycle
                                         before
crossbar registers (182 bits)     4      a read of the engine two cycles before
================================  =====  ========================================

Reset clears the slot valid flags, heads, request vectors, the priority
register, the read flags, the valid flags of the grant context,
``rsp_valid``, ``rsp_tag``, ``credit`` and ``conflict``. Slot entries, the
age matrix, the read registers and ``rsp_data`` are not reset, because they
are read only behind a valid flag. ``rsp_data`` is X after reset until the first response.

9 Protocol Model
================

9.1 Model
---------

model/murphi/allocator.m is the cycle model of this pipeline (the
specification, section 7.3, gives its scope). One rule firing is one clock
edge. It holds the engines' request flops, credit counters and tags, the
queues with oldest-first heads, the rotating allocator, the urgent write, the
SRAM and read register stages, the crossbar register, the builder and the
half states, with two engines, two row groups, two halves, two credits and
three tags. The tag space is a scalarset, and the fields of an idle register
are undefined, so a read of one is reported as an X. The engine's return
flop is left out and a response frees its tag at the crossbar register.

It checks credit conservation, that every tag is in flight exactly once, no
queue overflow, one response per engine and cycle, that every response
carries the word of its own request, row group and half and is never X, that
no read and write meet on a row group, that no read reaches a half that is
not ACTIVE or a row group not yet written, that no write lands under a
queued read, and as liveness
that every engine can finish its group, the builder its tile and every half
can be released.

9.2 Results
-----------

The model is run with ``rumur --threads 2`` and compiled with
``gcc -O2 -mcx16``. It finds no error with the design's rules.

=====================  ==========================================
Item                   Result
=====================  ==========================================
states, rules fired    566,434 states, 2,629,256 rules
run time               177 s to check, 188 s with the compilation
deadlock               none
=====================  ==========================================

The run found the following and fixed these choices:

- reads in flight per engine, counted until the engine's return flop takes
  the response, reach CREDITS + 1, because a returned credit is spent before
  the response of its request has arrived. An engine therefore needs more
  tags than credits. The engine's tags (context, slot, corner) are freed
  only after evaluation and cover this.
- the engine's counter takes the credit pulse directly, which makes the
  credit loop four cycles.
- an urgent write removes the grant of its row group after the allocation
  instead of masking the request vector before it.

Each rule below, set back to the simpler choice, gives the counterexample
listed, and each counterexample is a test case of the top's testbench.

==========================  ===============================================  =================================================
Rule set back               Counterexample (trace length)                    Test case
==========================  ===============================================  =================================================
group done after its reads  an engine sends its last read and reports done   a group whose last reads wait behind conflicts
drain                       at once, and its half is freed while the read    when its corners are all sent, where the half
                            still waits in the queue (5 rules)               must stay ACTIVE until the last response, as
                                                                             checked at every SRAM read
builder takes only an       the builder writes the row group that an engine  a builder write offered on a row group granted to
ungranted row group         reads in the same cycle (6 rules)                an engine, every cycle with contention
tags above the credits      an engine holding a credit finds every tag in    a contention-free run at one request per cycle
                            flight with three tags for two credits           per engine, counting tags in flight
                            (11 rules)
==========================  ===============================================  =================================================

10 Verification
===============

The unit was checked with a smoke testbench that is not part of the
repository. It elaborates the RTL with Yosys and simulates it in Icarus with
the project's SRAM and clock-gate models. Four engine models keep six
credits each, use a returned credit from the cycle after the pulse and pick
free tags at random. The builder model fills whole halves with random
entries. The bench checks every lane of every response against a model of
the bank contents, every tag, the latency and the order of the responses of
one engine and row group. It also checks every cycle that no row group is
granted twice, that no engine gets two grants, that a cell on the first
diagonal is granted unless an urgent write takes its row group, that no read
and write share a row group, that an urgent write is never refused,
``write_accept``, ``conflict`` and that no request finds its queue full. Its phases are listed below.

=====================================  ====================================================
Phase                                  Result
=====================================  ====================================================
fill of both halves, no reads          800 writes
four engines, one row group each, at   8,000 responses, all at exactly four cycles, one
full rate                              request per cycle per engine
random reads at 70% on half 0,         13,678 responses, 400 writes, longest wait of a
builder refilling half 1, 20% urgent   row-group head 18 cycles
random reads at full rate on half 1,   26,238 responses, 400 writes, longest wait of a
builder on half 0, never urgent        row-group head 3 cycles
one engine, random row groups          1,000 responses, all at exactly four cycles
all phases                             48,916 requests and responses, 10,273 conflict
                                       cycles, at most 7 tags in flight per engine, no
                                       error
=====================================  ====================================================

The bench fails when the lane rotation, the b + 1 choice, the age order or
the choice of the second head is broken in the RTL. It leaves out LANES
below 4, scan shift, reset in the middle of traffic, the half states and the
stop of a pass, X after reset at the top, netlist simulation and placed
timing of the whole top.
