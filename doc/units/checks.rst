.. ----------------------------------------------------------------------
.. checks.rst    Scan, reset, flat timing, clock and cell mix checks
.. ----------------------------------------------------------------------

==================================================================
luneville-stp Skin-Tone Protection Block: Check Scripts
==================================================================

1 Design
========

The sign-off command judges each level on its own, with the partition at the
top seen only through its Liberty view, and it neither shifts the scan chains
nor simulates the reset in four states. The project's own check scripts cover
those gaps. Each one prints a ``PASS`` or ``FAIL`` line for every item it
judges, ends with a verdict line and exits with 1 on a failure. A tool that is
missing, an input file that cannot be read, a report line that cannot be
parsed, a crash or a time-out also gives ``FAIL``. Each check has a test
script that runs it on the current design and on inputs made bad on purpose,
and passes only if every bad input fails on the item that it breaks.

The checks are listed below. Build products go to ``build/checks/``.

================  ================================================  ================================
Check             Script                                            Bad-input test
================  ================================================  ================================
scan shift        ``scripts/scan_shift.py LEVEL``                   ``scripts/test_scan_shift.sh``
four-state reset  ``scripts/reset_xcheck.sh``                       ``scripts/test_reset_xcheck.sh``
flat timing       ``scripts/flat_timing.sh SOURCE``                 ``scripts/test_flat_timing.sh``
clock report      ``scripts/clock_report.sh SOURCE``                ``scripts/test_clock_report.sh``
cell mix          ``scripts/cell_mix.tcl`` (``LEVEL``, ``DB``)      ``scripts/test_cell_mix.sh``
================  ================================================  ================================

The flat timing and the clock report read the same netlists and parasitics,
which ``scripts/flat_timing_views.sh`` prepares from one of the three sources
listed below.

===========  ========================================================================  ==========
Source       Netlists and parasitics                                                   Clocks
===========  ========================================================================  ==========
``signoff``  ``build/signoff/LEVEL/layout/final.v`` and ``parasitics/CORNER.spef``     propagated
``routed``   written from ``build/flow/LEVEL/final.odb``, extracted by OpenRCX         propagated
``placed``   written from ``build/flow/LEVEL/place.odb``, wires estimated from         ideal
             placement with the platform's layer values
===========  ========================================================================  ==========

In a sign-off folder, ``slow.spef`` (or ``SS.spef``) is read for SS and
``fast.spef`` (or ``FF.spef``) for FF. Figures from the ``placed`` source are
estimates. They rest on estimated wires, ideal clocks and the typical-only
SRAM view.

2 Scan Shift Simulation
=======================

2.1 Run
-------

``scripts/scan_shift.py`` writes the level's netlist from its database with
OpenROAD (the placed database unless ``--db`` names another, or a netlist
given by ``--netlist``). At the top it also writes the partition's netlist,
which fills the four ``stp_engine`` instances. The chains are traced through
the netlist from ``scan_in[k]`` along SI pins, buffers, inverters and the
partition's own chains to ``scan_out[k]``, which gives each chain's length
and inversion parity. Every SDFH flop inverts, and so does every inverter on
the path.

The netlists are simulated in Icarus with the kit's cell models, the
project's SRAM model and the project's clock-gate model. The cell models are
copied to ``build/checks/`` with their timing sections removed, and every
flop gets a clock-to-output delay of 50 ps, so that flops behind clock gates
or buffers of different depth cannot race in a zero-delay simulation. The
generated testbench holds ``scan_en`` at 1, runs both clocks in phase at
10 ns and drives every other input to 0. A random pattern is shifted into
all chains at once for as many cycles as the longest chain has flops plus
65, so that at least 64 known bits leave every chain. Every flop starts
unknown.

2.2 Pass rule
-------------

The check passes when all of the following hold:

- every scan flop of the level lies on one of its chains (4 in
  ``stp_engine``, 16 in ``stp_top``), and at the top chain k passes through
  chain k mod 4 of ``u_engine``\ *k/4*
- where the flow's placed database is used, each chain's own flop count
  equals the count that the flow's place stage logged when it stitched it
- the first known bit of ``scan_out[k]`` appears after exactly as many
  cycles as chain k has flops
- from then on every bit of ``scan_out[k]`` equals the bit shifted in that
  many cycles earlier, inverted when the chain's parity is odd, and no bit is
  unknown

2.3 Bad-input test
------------------

``scripts/test_scan_shift.sh`` runs the check on the placed partition and on
two copies of its netlist. In the first, the SI pin of one flop is cut open,
which the trace already reports. In the second, the SE pin of one flop is
tied low, which only the simulation sees: that flop takes its functional
input, and its chain shows wrong bits and a wrong length. A missing database
must also fail.

2.4 Not covered
---------------

The simulation has no timing, so shift hold is left to the flat timing of
the shift mode. Capture, the SRAMs and the clock gates' functional enables
are not exercised, and nothing is said about the test coverage of the
patterns that a tester would apply.

3 Four-State Reset Simulation
=============================

3.1 Run
-------

``scripts/reset_xcheck.sh`` elaborates ``stp_top`` with Yosys (read_slang,
proc, multiplexer cells mapped to gates), because Icarus cannot read the
package's unpacked array parameters, and simulates the result in Icarus with
the SRAM and clock-gate models. Every flop starts unknown, and the inputs
other than clocks and resets are held at idle values. The testbench
``tb/stp_top_xcheck_tb.sv`` runs three scenarios, which are listed below.

==============  ===================================================================
Scenario        Resets
==============  ===================================================================
``power_on``    both pins low for 200 ns and released, then ``rst_core_n`` alone
                for 100 ns, then ``rst_reg_n`` alone for 100 ns, each followed
                by 400 ns of running
``core_alone``  ``rst_core_n`` low for 200 ns, ``rst_reg_n`` never asserted
``reg_alone``   ``rst_reg_n`` low for 200 ns, ``rst_core_n`` never asserted
==============  ===================================================================

A file given as argument replaces the RTL file of the same name.

3.2 Pass rule
-------------

The outputs of each domain are sampled on every rising edge of its clock
from 170 ns into the first reset. In ``power_on`` sampling goes on to the
end, and in the two other scenarios it covers only the domain whose pin is
held, because the other domain is never reset. The check passes when no
sample of the outputs listed below is unknown, and when the outputs named
for a reset read 0 from 25 ns after their pin falls until it rises.

=================================================================  ============  =======================
Outputs                                                            Clock         0 during the reset of
=================================================================  ============  =======================
``pix_out_valid``                                                  ``clk_core``  ``rst_core_n``
``pix_out_sof``, ``pix_out_eol``, ``pix_out_eof``                  ``clk_core``
``pix_out_weight``, ``pix_out_hue_limit``, ``pix_out_sat_cap``     ``clk_core``
``axi_arvalid``, ``axi_rready``                                    ``clk_core``  ``rst_core_n``
``reg_ack``                                                        ``clk_reg``   ``rst_reg_n``
``reg_rdata``                                                      ``clk_reg``
=================================================================  ============  =======================

3.3 Bad-input test
------------------

``scripts/test_reset_xcheck.sh`` runs the check on the RTL as written and on
two copies, one with the reset of ``pix_out_valid`` removed from
``stp_mask_datapath.sv`` and one with the reset of ``reg_ack`` removed from
``stp_register_cdc.sv``. Each copy must fail, and its failure must name the
output whose reset was removed.

3.4 Not covered
---------------

The simulation is of the elaborated RTL, not of a netlist, and the inputs
stay idle, so registers that are loaded only by traffic are not seen. The
AXI address, length and ID outputs and ``scan_out`` are not sampled, since
they are qualified by ``axi_arvalid`` or by ``scan_en``.

4 Flat Timing
=============

4.1 Run
-------

``scripts/flat_timing.sh`` links ``stp_top`` in OpenSTA with the partition's
netlist in all four instances, reads the top's SPEF and the partition's SPEF
once for each instance (``read_spef -path``), and reads the SDC of the mode
(``constraints/stp_top_MODE.sdc``, then ``constraints/stp_top.sdc``) with
its derates. The functional and the shift mode are timed at the SS and at
the FF corner, each pair in an sta session of its own
(``scripts/flat_timing.tcl``). With a built tree, ``clock_tree_built`` is
set before the SDC is read and every clock is propagated. Every SPEF is
read once, before the SDC, because the SDC picks the reference register of
the port budgets from the clock arrivals when it is read. Read after it, the
SPEF left that choice to unannotated wires, and in run 15 the reference
arrived 34 ps before the top's mean at FF (runs/16). The SDC's
``set_load`` lines are applied ahead of the SPEF, since OpenSTA uses a port
load only in parasitics read after it. A second reading is avoided, since
OpenSTA adds the capacitance of a second reading with ``-path`` to that of
the first, and a second reading of the top drops the partitions' part of the
nets that cross. The report names the reference register of each clock. Reports of the worst paths and of the clock skew are written to
``build/checks/flat_timing/SOURCE/reports/``.

In shift mode OpenSTA passes no clock edge through an ICG whose SE is held
at 1, so the shift constraints hold the SE pins of the clock gates at 0. The
gate is open either way, so the clock path is the same. The check does not
count the resulting Warning 1521 on these pins as a finding.

4.2 Pass rule
-------------

Each session passes when every item listed below passes.

=================  ==================================================================
Item               Rule
=================  ==================================================================
annotation         every driver whose net has a load has full parasitics
constrained        ``check_setup -verbose`` reports nothing
setup              worst setup slack of the session at least 0
hold               worst hold slack of the session at least 0
=================  ==================================================================

A netlist, SPEF or SDC that cannot be read, a cell without a view other than
the tap cells, a partition missing from ``u_engine0`` to ``u_engine3``, or an
SDC line that names nothing fails the session. The check passes only when all
four sessions pass.

4.3 Bad-input test
------------------

``scripts/test_flat_timing.sh`` prepares the placed views and runs one
functional and one shift session at SS on them, which must pass the
annotation and constrained items. Three bad inputs follow: a copy of the
partition's SPEF without the section of one flop's output net must fail the
annotation item, a copy with 1 pF on one node of that net must lower the
worst setup slack by more than 500 ps and fail the setup item, and a missing
SPEF must stop the session.

4.4 Not covered
---------------

The top's own SPEF and the partition's are read as they are, so coupling
between wires of the top and wires inside a partition is not seen. The
reference register of the port budgets is the one nearest the mean of every
register in the flat netlist, partitions included, which lies 8 to 11 ps
before the top's own mean that sign-off uses (run 15), so port paths are
timed here against a slightly earlier reference. Recovery,
removal, pulse width, slew, capacitance and port budgets are judged by
sign-off per level and are not repeated here.

5 Clock Report
==============

5.1 Run
-------

``scripts/clock_report.sh`` prepares the same views as the flat timing and
runs ``scripts/clock_report.tcl`` in sta for each level at the SS and at the
FF corner, in the functional mode with propagated clocks. ``LEVELS`` limits
it to one level, and ``PARTITION_DB`` or ``TOP_DB`` names another database
than the stage's own, for example the partition's database after clock tree
synthesis. The top is linked
flat, so the partitions' registers are sinks of its tree. The latency of each
sink is taken at its rising clock edge, midway between the early and late
arrival, with the function that the SDC sources for its port budgets. Sinks
are grouped as the level's own registers, the SRAM clock pins and, at the
top, the registers of each partition. For each clock and group the report
gives the number of sinks and the least, mean and greatest latency, and the
skew between least and greatest.

5.2 Pass rule
-------------

The report passes when every register clock pin and every SRAM clock pin has
a clock arrival, when at least one buffer or inverter drives a clock net
(the tree is built), and when the mean latency of the SRAM clock pins and of
each partition's registers lies within 5% of the ``clk_core`` period
(47.6 ps) of the mean of the level's own registers. That bound is the one
that sign-off applies to the registers on port paths.

5.3 Bad-input test
------------------

``scripts/test_clock_report.sh`` reports the partition from its routed
database, or from its placed one until the flow has built a tree, in which
case only the sinks item is expected to pass. A copy of the netlist with one
SRAM's clock pin cut and a copy with one flop's clock pin cut must each fail
the sinks item, naming that pin, and a missing SPEF must stop the report.

5.4 Not covered
---------------

The report judges mean latencies, not the skew between launching and
capturing registers of a path, which the flat timing covers through its
slack. Clock slew and the clock gates' own pins are not reported.

6 Cell Mix
==========

6.1 Run
-------

``scripts/cell_mix.tcl`` runs in OpenROAD on one level's database (``LEVEL``
and, for another than the placed database, ``DB``). Well taps, end caps,
fillers and decaps are left out, since they carry no logic and fillers would
take a routed core to 100%. Utilization is the area of the remaining cells
plus the area of every macro (SRAMs, and the partitions at the top) over the
core area. The share of each threshold flavour is counted in cells, and the
SLVT share of the cell area is printed too.

6.2 Pass rule
-------------

The check passes when SLVT cells are at most 35% of the level's cells. The
utilization is reported and not judged, since the floorplan check holds the
placed utilization to its target. Both levels within 35% keep the whole
block within 35%.

6.3 Bad-input test
------------------

``scripts/test_cell_mix.sh`` checks the placed partition, then a copy in
which four cells in ten of the LVT and RVT flavours are swapped to their
SLVT twins, which keeps every footprint and must fail, and a missing
database.

6.4 Not covered
---------------

The share is counted per level. Leakage and the drive strength mix are not
judged.

7 Results
=========

The figures below come from the routed partition and from the top after
one detailed-route pass, both built at commit 75b1e16 and timed with the
parasitics of their sign-off runs, and from the RTL of commit 2ba38b6
(run 08).

7.1 Scan shift and reset
------------------------

The simulations gave the results listed below.

======================  =====================================================  ======
Check                   Figures                                                Result
======================  =====================================================  ======
scan shift stp_engine   4 chains of 801, 800, 801 and 800 flops, 3,202 scan    PASS
                        flops, at least 64 bits compared on each chain
scan shift stp_top      16 chains of 1,672 to 1,674 flops (the top's own and   PASS
                        one partition chain each), 13,961 scan flops of the
                        top
reset, ``power_on``     1,506 ``clk_core`` and 286 ``clk_reg`` samples         PASS
reset, ``core_alone``   31 ``clk_core`` samples                                PASS
reset, ``reg_alone``    6 ``clk_reg`` samples                                  PASS
======================  =====================================================  ======

The top's simulation takes about 13 minutes on one core, and the
partition's about 2 minutes. The reset figures are those of the RTL of
commit 2ba38b6 and were not run again in run 08, which changed no RTL.

7.2 Flat timing
---------------

The flat timing of the routed levels gave the worst slacks listed below,
in ps. The top's route is unfinished (42,672 router violations), so these
figures include its detours and shorts.

=======  ======  =============  ============  ======
Mode     Corner  Setup          Hold          Result
=======  ======  =============  ============  ======
func     SS      -81.5          -56.2         FAIL
func     FF      185.3          -39.3         FAIL
shift    SS      4,678.3        -345.2        FAIL
shift    FF      4,822.1        -225.1        FAIL
=======  ======  =============  ============  ======

The worst setup path runs from ``u_register_cdc`` (``access_address``) into
the register block. The worst functional hold misses are top scan inputs
fed from a partition's scan output, such as the bank queue slot
``g_queue[3]/g_slot[4]``. The worst shift-mode hold miss is the path from
``request_level`` into the first stage of the register-port synchronizer,
which the top's scan stitching put on a chain.

7.3 Clock report
----------------

The clock latencies at SS are listed below, in ps.

==========  ============================  ======  ======  ======  ======
Level       Sinks                         Min     Mean    Max     Result
==========  ============================  ======  ======  ======  ======
stp_engine  3,202 registers               203.8   224.3   244.9   PASS
stp_engine  4 SRAM clock pins             252.2   252.7   253.1
stp_top     13,877 own registers          436.9   496.0   643.8   FAIL
stp_top     32 SRAM clock pins            436.1   482.1   511.3
stp_top     u_engine0 registers           387.6   408.1   428.8
stp_top     u_engine1 registers           432.6   453.1   473.8
stp_top     u_engine2 registers           396.4   416.9   437.5
stp_top     u_engine3 registers           462.0   482.5   503.1
==========  ============================  ======  ======  ======  ======

The partition passes at SS and FF. The top fails its alignment item: the
registers of ``u_engine0`` and ``u_engine2`` arrive 87.9 and 79.1 ps before
the mean of the top's own registers at SS (53.7 ps for ``u_engine2`` at
FF), against the bound of 47.6 ps. The top's tree was balanced against
early views of the partition with a mean insertion of 214 ps at SS, and the
routed partition has 193 ps.

7.4 Cell mix
------------

The cell mix of the routed levels is listed below.

============  ==========  ======  ===========  ======
Level         Cells       SLVT    Utilization  Result
============  ==========  ======  ===========  ======
stp_engine    28,152      17.5%   56.7%        PASS
stp_top       97,622      17.5%   71.1%        PASS
============  ==========  ======  ===========  ======

8 Hand-Off Views
================

``make handoff`` runs ``flow/handoff.sh`` for each level, which writes the
hand-off views of the Integration Notes, section 2, from the level's final
stage. It is not a check of the design, but it refuses inputs that would
give views other than those signed off. The conditions under which it stops
a level, before anything is written, are listed below.

================================================  ==============================================
Condition                                         Reason
================================================  ==============================================
``final.odb``, ``final.gds``, ``final.spef``, an  a view would be missing
SDC file, /opt/signoff/sdc.tcl or the kit's
technology LEF or extraction rules missing
``final.gds`` or ``final.spef`` older than        they would belong to an earlier database
``final.odb``
at the top, partition views older than the        the top's models would rest on another
partition's ``final.odb``, or newer than the      partition than the one it was built with
top's ``final.odb``
extraction rules with more than one corner        one SPEF would no longer serve every corner
a corner's session without its report line or     OpenROAD can end a failed script with status 0
its timing model, or the SS session without the
LEF and both netlists
================================================  ==============================================

The views are written to ``build/handoff/LEVEL.part`` and moved to
``build/handoff/LEVEL`` only when the level is complete, and the sessions'
logs are kept in ``build/handoff/logs``. ``listing.txt`` gives the SHA-256 of
the source database and the verdict of ``build/signoff/LEVEL/report.json``
when that report was made on the same database, so a view of a database
that was not signed off is recognised as such.
