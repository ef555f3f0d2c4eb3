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
