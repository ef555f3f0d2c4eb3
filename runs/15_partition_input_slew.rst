=============================================================
Run 15: Partition Input Slew Limit, Slew Repair on the Routed Top
=============================================================

Run 14's top passed sign-off but for slew, which was over 0.32 ns on 61
pins at SS and on 8 pins at TT and FF, and the project's flat timing
missed func setup at SS by 3.7 ps on five clock-gate enables in
u_engine3. Both were traced on run 14's databases before anything was
rebuilt. The second cause also showed a fault that neither level's
sign-off could see: the top drove many partition inputs with slews far
over the library's limit.

1 Causes
========

1.1 Slew misses that the ECO left
---------------------------------

The 61 pins of sign-off's slew report were looked up in the ECO's
database with its own SPEF (``build/scratch``, not committed). The flow's
timer gives the same slews to the picosecond. Of the 61 nets, 58 had the
wires of the route as routed, and none had a hold buffer. They were over
the limit before the ECO as well. The resizer's design repair, run alone
on the ECO's database with the same parasitics, reported them and
changed nothing:

.. code-block:: text

   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   after place10947/Y 363.461761

The repair judges each net by its own wire estimate from the pin
positions, which reads these long routed nets under 320 ps. The drivers
are placement buffers (BUFx2 and BUFx3) and register-block inverters on
nets 150 to 400 um long, most of them to partition inputs.

1.2 Flat timing into u_engine3
------------------------------

The failing path runs from ``u_pass_control.state[0]`` through the
dispatcher and two placement buffers to ``u_engine3/grp_valid``, and on
to the enable of a stage clock gate. The top's timing with the partition's
view gives it +31.2 ps, flat timing -3.7 ps. At the pin the top's wire
gives 180.5 ps of slew. The view's setup check is a scalar taken with a
BUFx2 driving the input, 9.6 ps of slew, and the partition's own input
buffer ``input1978`` takes 32.1 ps there and 55.7 ps with 180.5 ps at its
input. That accounts for 23.6 ps of the 34.8 ps. The rest lies in the
clock-gate check, whose clock arrives 12.9 ps earlier in the flat
netlist than the scalar check assumes. It was not traced further.

1.3 Partition inputs over the limit
-----------------------------------

Every partition input was then read at SS in the same way. 899 of the
1,376 data inputs were over 80 ps and 350 over 320 ps, the worst at
0.9 ns (``feat_wr_data`` of u_engine3). Inside, each of them meets a
BUFx2, whose own limit is 320 ps. Neither sign-off saw them: the
partition's run drives its inputs with a BUFx2, and the top's run checks
only pins that carry a limit, which the views' pins did not.

2 Fixes
=======

2.1 Input slew limit in the views
---------------------------------

``flow/views.tcl`` now gives every data input of the partition's Liberty
views ``max_transition`` of 80 ps. At 80 ps the input buffer is about
10 ps slower than the view assumes (0.14 ps per ps of slew, from
section 1.2), within the top's 15 ps setup margin at the global route.
The top's design repair at placement, clock tree and global route and its
sign-off now read the limit. The partition's own stages and sign-off are
unchanged.

2.2 Slew repair on the extracted route
--------------------------------------

The top's ECO (``flow/stp_top/eco_edits.tcl``) starts with a slew step
judged on the route's SPEF, before any net changes. The driver of each
net with a pin over 288 ps (90% of 320 ps) is resized to the smallest
cell of its kind and threshold flavour that brings every pin of the net
under 288 ps, or else to the one that comes closest, provided that its
input net stays under 288 ps. A partition input still over 72 ps (90% of
the view's limit) then gets a BUFx2 at the pin, where its net is under
288 ps. The other 10% is left for the wires that the ECO routes again.

Tried alone on run 14's route, with the new views, the step took 17 s:

.. code-block:: text

   eco_slew: 207 nets over target, 191 drivers resized, 120 still over
   eco_slew: 987 partition inputs buffered, 159 left over target

On run 14's placement this is too much for an ECO, since those nets were
never repaired against the pin limit. The top is therefore built again
from placement with the new views, where design repair sees the limit
from the start, and the ECO step is left to catch what the route adds.

3 Release Run
=============

3.1 How it was run
------------------

``make signoff`` ran in a second checkout whose build folder started
empty. The kit and the partition's stages up to its routed views were
built there first at commit 78e21b4 (``make kit``, then
``make -C flow THREADS=8 stp_engine_final stp_engine_views``, 34 minutes).
The checkout was then moved to c22fe9d, whose changes reach only the
partition's views and the top's ECO, and ``make signoff`` was started
from it at 04:30 UTC. Make rebuilt the views and every top stage from the
floorplan on, and kept the partition's stages and the top's synthesis and
scan stitching, whose inputs are the same at both commits. The first
part had gone on to synthesize the top and stitch its chains before it
was stopped. The databases are therefore those that a clean run at
c22fe9d gives, but the run did not start from that commit.

3.2 Partition
-------------

The partition's sign-off in this run gave the figures of runs/14 to the
last digit:

.. code-block:: text

   figures: synth_cells=24747 die_area_um2=12034 ... power_mw=29.057 period_ns=0.952
            setup_slack_ns=0.004065 hold_slack_ns=0.005408 timed_endpoints=13394 ...
   SIGNOFF PASS stp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3.3 Top through the route
-------------------------

With the views' input limit, the placement's first design repair found
854 slew misses against 621 in run 14, and put in 3,825 buffers in 1,023
nets against 3,041 in 807. Every partition input was then under 80 ps by
the placement estimate (worst 79.1 ps). The detailed route ended clean
after seven passes (25,530, 4,099, 2,645, 100, 13, 13 and 0 violations)
in 67 minutes on 14 threads.

The table compares the stages with run 14 (SS setup and hold, FF hold,
in ps, from the flow's own lines).

=====================  ======================  ======================
Stage                  Run 14                  Run 15
=====================  ======================  ======================
placement              +1.5, 80,087 cells      +4.1, 81,096 cells
clock tree             +4.3 / 9.6 FF hold      +5.2 / 18.1 / 8.6
global route           +8.9 / 10.2 / 6.0       +14.3 / 18.7 / 7.0
route, extracted       +6.2 / -4.6             +20.3 / -7.2 / -5.6
=====================  ======================  ======================

3.4 First ECO and its fault
---------------------------

On the extracted route the ECO started from +20.3 ps setup and -9.0 ps
hold at SS, -5.6 ps hold at FF. Its lines:

.. code-block:: text

   clock_slew: 1 sinks over 55.0 ps at SS; 1 drivers copied, 0 moved
   eco_slew: 12 nets over target, 9 drivers resized, 5 still over
   eco_slew: 257 partition inputs buffered, 0 left over target
   [INFO RSZ-0032] Inserted 553 hold buffers.
   eco: 2821 nets touched (1635 on changed cells, 1186 on their neighbours)

Its route stopped once on DRT-1231 (the SI pin of
``u_skin_model/active_boxes[187]``) at the start of the third pass, as in
run 14, and the second session moved that flop by 108 DBU and ended clean
from the saved second pass (1,188, 111, 73, 1, 1 and 0 violations, 70
minutes in all). The ECO's own extraction then read:

.. code-block:: text

   eco: SS setup -44.3 ps (tns -266.1), hold 13.2 ps
   eco: FF setup 170.0 ps (tns 0.0), hold 6.5 ps

The worst path ends at ``addr_in[7]`` of a bank SRAM through
``eco_pin_buffer_...`` (116.9 ps). The slew step had taken every block
for a partition, and the bank SRAMs are blocks too: 246 of its 257 pin
buffers sat on SRAM inputs, judged against the partition's 72 ps target,
and the setup repair after it saw their new nets as bare pins. The flow's
own report listed no slew violator, so apart from this fault the step did
what it was meant to. The top's sign-off of this database was stopped,
since it could only fail setup.

3.5 Fix and second ECO
----------------------

Commit 21802ee limits the step to instances of ``stp_engine`` and leaves
an input with less than 40 ps of setup slack, since a BUFx2 costs about
25 ps at SS. Run alone on the same route it buffers 11 partition inputs,
four of them over 80 ps (worst ``u_engine2/bank_rsp_data[97]`` at
91.5 ps). The ECO, the final stage, the top's sign-off and the own checks
were started again from the same route at 21802ee. The ECO's lines:

.. code-block:: text

   eco_slew: 12 nets over target, 9 drivers resized, 5 still over
   eco_slew: 11 partition inputs buffered, 0 left over target
   [INFO RSZ-0032] Inserted 550 hold buffers.
   eco: 2240 nets touched (1136 on changed cells, 1104 on their neighbours)

Its route stopped on the same SI pin at the start of the third pass
(5,253 and 897 violations before it), and the second session ended clean
(871, 13 and 0 violations), 59 minutes in all, with 1,870 nets routed
again and 563 new. The flow's report of the ECO's extraction lists no
slew violator.

.. code-block:: text

   eco: SS setup 18.5 ps (tns 0.0), hold 13.2 ps
   eco: FF setup 170.9 ps (tns 0.0), hold 6.9 ps
   final: SS setup 18.5 ps (tns 0.0), hold 16.9 ps
   final: FF setup 172.4 ps (tns 0.0), hold 7.1 ps

The top's sign-off of this final stage was started at 08:57 UTC on 13
cores, followed by the own checks. Neither had finished when this record
was last written, so the top has no verdict here.

3.6 Flat timing of the route before the ECO
-------------------------------------------

The project's flat timing was run on the route of section 3.3 with the
partition's final database (``scripts/flat_timing.sh routed`` with
``TOP_DB`` set to the route, OpenRCX extraction of both):

.. code-block:: text

   mode   corner   setup (ps)    hold (ps)  result
   func   SS              4.1          6.0  PASS
   func   FF            160.0         -7.1  FAIL
   shift  SS           4631.6        -14.7  FAIL
   shift  FF           4710.2         -7.1  FAIL

Func setup at SS is +4.1 ps, where run 14's routed ECO read -3.7 ps. The
worst paths end at variance clock-gate enables inside the partitions,
4.07 ps in all four, which is the partition's own worst setup path in its
sign-off (4.065 ps), so no path from the top into a partition is the
limit any more. The hold misses are those of a route before its hold
repair (the flow read -7.2 ps at SS and -5.6 ps at FF on the same route),
which the ECO is for; flat timing of the ECO's database has not been run.

3.7 Top sign-off
----------------

``signoff run signoff/stp_top.toml -j 13`` on the final stage of 21802ee
ended at 09:21 UTC:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 266 s
           fail pending/*: nothing fails under the pending row stp_top:electrical: remove the row
   FAIL  clocks       15 of 16 items passed, 594 s
           fail port_skew/func/SS/clk_core: 0.052489 ns (at most 0.0476), u_tile_fetch/beat_data[39]$_DFF_P_/CLK
                at 0.3247, mean 0.3772; 128 of 305 port registers over
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... power_mw=231.72 period_ns=0.952 setup_slack_ns=0.018454 hold_slack_ns=0.007085 ...
   SIGNOFF FAIL stp_top (not signed off): 27 passed; failed: clocks, electrical; open: record; ...

Slew now passes at every corner, the partition inputs with it, so the
electrical row was removed from pending. Setup is +18.5 ps (func SS) and
hold +7.1 ps (FF) in both modes, DRC has 0 violations, LVS and IR
(1.171%, 8.2 mV) pass, and the scan shift runs through all 16 chains
(1,670 to 1,672 flops). One check is new: the skew of the clk_core port
registers at SS, 52.5 ps against 47.6 ps, with 128 of the 305 registers
over, the earliest the AXI read-data registers of the tile fetch at
324.7 ps against a mean of 377.2 ps. Run 14's tree gave 30.1 ps. The
tree is built by the same scripts, so the difference comes from where
the rebuilt placement put those registers; the cause was not traced in
this run, and stays in pending as ``stp_top:clocks``.

3.8 Own checks
--------------

``make own_checks`` ran after the sign-off and ended at 09:30 UTC. Scan
shift passes at both levels (16 chains of 1,670 to 1,672 flops at the
top), the reset check, the clock report (alignment within 47.6 ps of the
own registers' mean at every corner) and the cell mix (SLVT 17.5% and
19.1%, utilization 56.7% and 55.4%) pass. Flat timing fails on hold at FF:

.. code-block:: text

   func   SS              4.1         17.1  PASS
   func   FF            157.9         -6.2  FAIL
   shift  SS           4628.9         11.1  PASS
   shift  FF           4709.7         -3.7  FAIL

Func setup at SS, run 14's miss, now passes. The 11 hold misses at FF end
at top registers fed from ports (``u_pixel_input.pin_cr[6]`` at -6.2 ps,
``u_tile_fetch/beat_data[116]``) and at dispatcher registers, where the
top's sign-off reads hold +7.1 ps or better. Why the two differ on these
paths was not traced in this run.

4 Not done
==========

- The top is not signed off: the port skew above is open, and the record
  row waits for a clean run.
- The release run was not one run from one commit (section 3.1), and its
  top part was started twice (sections 3.4 and 3.5).
- Flat hold at FF (section 3.8) is open and untraced, and
  ``make handoff`` was not run.
