.. ----------------------------------------------------------------------
.. registers.rst    Register port, crossing, register file and counters
.. ----------------------------------------------------------------------

=====================================================
luneville-stp Skin-Tone Protection Block: Registers
=====================================================

1 Design
========

The register port is a four-phase request/acknowledge handshake on
``clk_reg``. The register file lives in ``clk_core``. Three modules implement
the path:

- ``stp_register_cdc`` holds each access in ``clk_reg`` flops, passes a
  request level to ``clk_core`` and an acknowledge level back, each through
  ``stp_sync``, and takes the read data into ``clk_reg`` only after the
  synchronized acknowledge has risen.
- ``stp_register_block`` decodes the access, holds the register map,
  assembles classifier words into features for the engines, keeps the status
  bits and reads every register through a two-stage read path.
- ``stp_perf_counters``, inside the register block, counts pass cycles,
  conflict cycles, lane-features, completed passes and AXI errors.

The top passes ``rst_reg_n`` and ``rst_core_n`` through their own
``stp_reset_sync`` and gives the modules the synchronized resets
(``reg_rst_n``, ``core_rst_n``). Every register uses synchronous reset, apart
from the flops named in section 4.3, which keep their value through a reset on
purpose. Register groups that load together sit behind ``stp_clock_gate``,
whose enable is the group's load condition or an asserted reset, with
``scan_en`` as test enable.

2 Ports
=======

2.1 stp_register_cdc
--------------------

The crossing has the ports listed below. The access ports connect to the
register block.

====================  ===  =====  =========  ==================================================
Port                  Dir  Width  Clock      Meaning
====================  ===  =====  =========  ==================================================
``clk_reg``           in   1                 register port clock
``reg_rst_n``         in   1      clk_reg    synchronized ``rst_reg_n``
``clk_core``          in   1                 core clock
``core_rst_n``        in   1      clk_core   synchronized ``rst_core_n``
``scan_en``           in   1                 test enable of the clock gates
``reg_req``           in   1      clk_reg    request, held by the host until ``reg_ack``
``reg_wr``            in   1      clk_reg    1 for a write
``reg_addr``          in   12     clk_reg    byte address, bits 1:0 not decoded
``reg_wdata``         in   32     clk_reg    write data
``reg_ack``           out  1      clk_reg    acknowledge, from a flop
``reg_rdata``         out  32     clk_reg    read data, from flops, valid while ``reg_ack``
``access_valid``      out  1      clk_core   one-cycle pulse per access
``access_write``      out  1      clk_core   1 for a write
``access_address``    out  10     clk_core   word address (``reg_addr[11:2]``)
``access_wdata``      out  32     clk_core   write data
``access_done``       in   1      clk_core   one-cycle pulse, the access is performed
``access_rdata``      in   32     clk_core   read data, valid with ``access_done``
====================  ===  =====  =========  ==================================================

2.2 stp_register_block
----------------------

The register block runs on ``clk_core`` with ``rst_n`` = ``core_rst_n``. Its
outputs are flops unless noted. The packed arrays over engines and boxes use
the layouts given in the table.

========================  ===  =====  ==========================================================
Port                      Dir  Width  Meaning
========================  ===  =====  ==========================================================
``clk_core``, ``rst_n``   in   1      clock and synchronous reset
``scan_en``               in   1      test enable of the clock gates
``access_valid``          in   1      from the crossing
``access_write``          in   1
``access_address``        in   10
``access_wdata``          in   32
``access_done``           out  1      one cycle after ``access_valid``
``access_rdata``          out  32     AND-OR select of the read stage flops
``ctrl_pass_enable``      out  1      CTRL bit 0
``ctrl_mask_enable``      out  1      CTRL bit 1
``ctrl_sw_box_select``    out  1      CTRL bit 2
``ctrl_stop``             out  1      one-cycle pulse per CTRL write with bit 3 set
``pyramid_base``          out  36     bits 39:4 of the pyramid base
``level_first``           out  5      LEVEL_RANGE 4:0
``level_last``            out  5      LEVEL_RANGE 12:8
``dist_shift``            out  5      MASK_CFG 4:0
``hue_scale``             out  8      MASK_CFG 15:8
``sat_scale``             out  8      MASK_CFG 23:16
``det_floor``             out  32     DET_FLOOR
``default_mean_cb``       out  10     DEF_MEAN 9:0
``default_mean_cr``       out  10     DEF_MEAN 25:16
``default_inv_bb``        out  16     DEF_INV_BB 15:0
``default_inv_br``        out  16     DEF_INV_BR 15:0
``default_inv_rr``        out  16     DEF_INV_RR 15:0
``luma_min``              out  10     MASK_LUMA 9:0
``luma_max``              out  10     MASK_LUMA 25:16
``weight_table``          out  512    WEIGHT[i] at bits 8i+7:8i
``sw_box_commit``         out  1      one-cycle pulse per SW_BOX_COMMIT write
``sw_box_count``          out  5      count of the last SW_BOX_COMMIT write (0 to 16)
``sw_boxes``              out  768    staging box i at bits 48i+47:48i as {y1, x1, y0, x0}
``feat_wr_valid``         out  1      one-cycle pulse, one feature word for all engines
``feat_wr_addr``          out  9      feature index
``feat_wr_data``          out  128    feature word
``classifier_loaded``     out  1      STATUS bit 1
``pass_running``          in   1      from the pass control, high from the pass_start cycle
``pass_start``            in   1      pulse, restarts the pass counters
``pass_commit``           in   1      pulse, counts a completed pass
``axi_error``             in   1      pulse per tile marked by an AXI error
``box_overflow``          in   1      pulse, sets STATUS bit 5
``model_fallback``        in   1      level, STATUS bit 4
``model_active``          in   1      level, STATUS bit 6
``detected_count``        in   5      BOX_COUNT
``detected_boxes``        in   768    committed detected box i at bits 48i+47:48i
``active_mean_cb``        in   10     ACTIVE_MEAN 9:0
``active_mean_cr``        in   10     ACTIVE_MEAN 25:16
``active_inv_bb``         in   16     ACTIVE_INV_BB 15:0
``active_inv_br``         in   16     ACTIVE_INV_BR 15:0
``active_inv_rr``         in   16     ACTIVE_INV_RR 15:0
``conflict``              in   4      engine e had a queued request and no grant (bit e)
``feature_step``          in   4      engine e advanced its lanes by one feature (bit e)
========================  ===  =====  ==========================================================

2.3 stp_perf_counters
---------------------

The counter module has the ports listed below. It is instantiated by the
register block.

=====================  ===  =====  =============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  =============================================
``clk_core``           in   1      core clock
``rst_n``              in   1      synchronous reset
``scan_en``            in   1      test enable of the clock gates
``pass_start``         in   1      pulse, restarts the pass counters
``pass_running``       in   1      level
``pass_commit``        in   1      pulse
``axi_error``          in   1      pulse
``conflict``           in   4      per engine
``feature_step``       in   4      per engine
``pass_cycles``        out  32     PERF_PASS_CYCLES
``conflict_cycles``    out  32     PERF_CONFLICT_CYCLES
``lane_features``      out  32     PERF_LANE_FEATURES
``pass_count``         out  32     PASS_COUNT
``axi_error_count``    out  32     AXI_ERRORS
=====================  ===  =====  =============================================

3 Handshake
===========

3.1 Sequence
------------

The host raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata``
and keeps all four stable until ``reg_ack`` rises. The block raises
``reg_ack``, with ``reg_rdata`` loaded for a read, and holds it until the first
edge that samples ``reg_req`` low. The host must not raise ``reg_req`` again
before it has seen ``reg_ack`` low. ``reg_rdata`` keeps its value until the
next access completes and is 0 after a write.

An access starts at the first ``clk_reg`` edge that samples ``reg_req`` high
while both return levels of the crossing are low (section 4). At that edge the
request level rises and the access fields are loaded into the held flops. The
request level falls at the edge that raises ``reg_ack``, so the return to zero
inside the crossing overlaps the host's own.

3.2 Timing
----------

The table below gives the edges of one access with ``clk_reg`` at 5 ns and
``clk_core`` at 952 ps. R0 is the ``clk_reg`` edge that starts the access and
C1 the first ``clk_core`` edge after R0.

=======  =========  ====================================================================
Edge     Clock      Event
=======  =========  ====================================================================
R0       clk_reg    request level raised, access fields held
C1, C2   clk_core   request level through the two synchronizer stages
C3       clk_core   fields captured, ``access_valid`` high for one cycle
C4       clk_core   write performed, or read value taken into the first read stage,
                    ``access_done`` high for one cycle
C5       clk_core   acknowledge level raised, read data held in ``clk_core`` flops
R1, R2   clk_reg    acknowledge level through the two synchronizer stages
R3       clk_reg    ``reg_ack`` and ``reg_rdata`` loaded, request level lowered
R4       clk_reg    ``reg_ack`` falls, with a host that lowers ``reg_req`` one cycle after
                    it sees ``reg_ack``
R6       clk_reg    earliest start of the next access
=======  =========  ====================================================================

C5 comes at most five ``clk_core`` periods (4.76 ns) after R0, before R1. When
the acknowledge level reaches the first synchronizer stage too late for R1,
every ``clk_reg`` edge from R1 on moves by one cycle. An access therefore takes
3 or 4 ``clk_reg`` cycles from R0 to ``reg_ack``, and back-to-back accesses
start every 6 cycles (30 ns). A full classifier load of 2,050 writes takes
about 62 us.

4 Clock-Domain Crossing
=======================

4.1 Levels
----------

Four single-bit levels cross between the domains, each through its own
``stp_sync`` (two flops in the receiving domain). They are listed below.

===================  ==========  ==========  ============  ==================================
Level                From        To          Reset of the  Meaning
                                             synchronizer
===================  ==========  ==========  ============  ==================================
request              clk_reg     clk_core    none          an access is held for the core
flush                clk_reg     clk_core    core_rst_n    the clk_reg side asks for a quiet
                                                           core after its own reset
acknowledge          clk_core    clk_reg     reg_rst_n     the access is performed
flush acknowledge    clk_core    clk_reg     reg_rst_n     the core is idle and sees the
                                                           request level low
===================  ==========  ==========  ============  ==================================

4.2 Data
--------

The access fields (write flag, word address and write data, 43 bits) cross
as held data. They load only at an access start, which requires both return
levels low, and they stay unchanged until the next start. The core captures
them at the edge after its synchronized request level rises, at least two
``clk_core`` periods after they were loaded. The read data (32 bits) crosses
back the same way: it loads together with the acknowledge level and changes
only when a later access completes, while ``clk_reg`` takes it at least two
``clk_reg`` periods after it was loaded.

Every path between the domains therefore ends on the first stage of a
synchronizer or on a flop that loads only after a synchronized level has
risen. The top-level constraints bound these paths with a maximum delay of one
``clk_core`` period (datapath only) and check no hold between the domains.

4.3 Flops kept through a reset
------------------------------

The flops listed below keep their value through the reset of their own domain,
because the other domain may still be reading them.

==========================  ========  ==================================================
Flops                       Domain    Reason
==========================  ========  ==================================================
held access fields          clk_reg   a request seen just before a ``clk_reg`` reset is
                                      captured with the fields it was raised with
request synchronizer        clk_core  a request raised before or during a core reset is
                                      seen in the first cycle after the reset
acknowledge level           clk_core  falls only with the request level, so that an access
                                      acknowledged before a core reset is not performed
                                      again
held read data              clk_core  the read data of such an access stays stable until
                                      ``clk_reg`` has taken it
==========================  ========  ==================================================

The acknowledge level reaches its reset value 0 through the request level,
which the ``clk_reg`` reset clears, so both resets together bring every
crossing flop to a known value.

5 Resets
========

5.1 Reset of clk_reg
--------------------

A ``clk_reg`` reset lowers the request level and ``reg_ack`` and raises the
flush level. The core answers the flush only when no access is in progress,
its acknowledge level is low and it sees the request level low. The flush
level rises no earlier than the request level falls, and a request seen in the
same cycle as the flush is served first, so when the flush acknowledge arrives
no late access can still start or complete. The ``clk_reg`` side then lowers
the flush level and starts the next access only when both return levels are
low. Any acknowledge that arrives meanwhile is discarded, and ``reg_rdata``
reads 0 until the next access completes.

With the core running, an access that the host raises in the first ``clk_reg``
cycle after the reset, or holds through the reset, starts at the sixth
``clk_reg`` edge after ``reg_rst_n`` rises and then completes as in section 3.

5.2 Reset of clk_core
---------------------

While ``core_rst_n`` is asserted no access is performed and no acknowledge is
raised, so a request waits. After the release the core sees a waiting request
level at once, performs the access on the reset register file and acknowledges
it. The classifier is marked not loaded after every core reset, since the
feature stores are not trusted.

5.3 Outcomes
------------

The table below gives the outcome of a reset of one domain against traffic in
the other.

=========================================================  ==================================================
Case                                                       Outcome
=========================================================  ==================================================
both resets together (power-on)                            registers at their reset values and ``reg_ack``
                                                           low, and a request raised during the reset
                                                           completes after the flush handshake
``clk_reg`` reset before the core saw the request level    the access is dropped and never performed
``clk_reg`` reset after the core saw the request level     the access is performed in the core with the fields
                                                           the host raised, and its acknowledge is discarded
``clk_reg`` reset during ``reg_ack``                       ``reg_ack`` falls, the access has been performed
``clk_core`` reset before the access was acknowledged      the access waits and is performed after the
                                                           release, on the reset register file (a read returns
                                                           reset values), even if the core had performed it
                                                           before the reset
``clk_core`` reset after the acknowledge level rose        the access completes with the data read before the
                                                           reset, and a write made before the reset is lost
                                                           to it
``clk_core`` reset during a pass                           register traffic waits for the release, and the
                                                           classifier is marked not loaded
=========================================================  ==================================================

Whether the core saw a request level that was raised shortly before a
``clk_reg`` reset depends on the synchronizer. With ``clk_reg`` at 5 ns and
``clk_core`` at 952 ps, a request level that has risen stays high for at least
one ``clk_reg`` cycle before the synchronized reset lowers it. That is longer
than two ``clk_core`` periods, so the core always sees it and the access is
performed. The dropped case then covers only an access that had not started
when the reset took effect.

6 Register Map
==============

6.1 Map
-------

The registers are listed below. Addresses are byte offsets. An address not
listed reads 0, ignores writes and is acknowledged. A write to a read-only
register is ignored, and write-only registers read 0.

========  ======================  ======  ============  =============================================
Offset    Name                    Access  Reset         Fields
========  ======================  ======  ============  =============================================
0x000     ID                      RO      0x53545001
0x004     CTRL                    RW      0x00000000    0 pass_enable, 1 mask_enable, 2 sw_box_select,
                                                        3 stop (a write of 1 pulses ``ctrl_stop``,
                                                        reads 0)
0x008     STATUS                  RO/W1C  0x00000000    see 6.2
0x00C     PYR_BASE_LO             RW      0x00000000    31:4 base bits 31:4, 3:0 read 0
0x010     PYR_BASE_HI             RW      0x00000000    7:0 base bits 39:32
0x014     LEVEL_RANGE             RW      0x00001500    4:0 first level, 12:8 last level
0x018     CLS_START               WO                    any write, see section 7
0x01C     CLS_DATA                WO                    31:0 next classifier word
0x020     CLS_COMMIT              WO                    any write
0x024     MASK_CFG                RW      0x00000000    4:0 dist_shift, 15:8 hue_scale, 23:16 sat_scale
0x028     DET_FLOOR               RW      0x00000000    31:0 determinant floor
0x02C     DEF_MEAN                RW      0x00000000    9:0 mean Cb, 25:16 mean Cr
0x030     DEF_INV_BB              RW      0x00000000    15:0
0x034     DEF_INV_BR              RW      0x00000000    15:0 (signed)
0x038     DEF_INV_RR              RW      0x00000000    15:0
0x03C     SW_BOX_COMMIT           WO                    4:0 box count, 17 to 31 taken as 16
0x040     PERF_PASS_CYCLES        RO      0x00000000    31:0, see section 8
0x044     PERF_CONFLICT_CYCLES    RO      0x00000000    31:0
0x048     PERF_LANE_FEATURES      RO      0x00000000    31:0
0x04C     PASS_COUNT              RO      0x00000000    31:0
0x050     AXI_ERRORS              RO      0x00000000    31:0
0x054     BOX_COUNT               RO      input         4:0 ``detected_count``
0x058     MASK_LUMA               RW      0x03AC0040    9:0 luma minimum (64), 25:16 luma maximum (940)
0x060     ACTIVE_MEAN             RO      input         layout of DEF_MEAN
0x064     ACTIVE_INV_BB           RO      input         layout of DEF_INV_BB
0x068     ACTIVE_INV_BR           RO      input         layout of DEF_INV_BR
0x06C     ACTIVE_INV_RR           RO      input         layout of DEF_INV_RR
0x100+8i  SW_BOX[i] word 0        RW      0x00000000    11:0 x0, 27:16 y0 (i = 0 to 15)
0x104+8i  SW_BOX[i] word 1        RW      0x00000000    11:0 x1, 27:16 y1 (exclusive)
0x200+4i  WEIGHT[i]               RW      0x00000000    7:0 weight for distance index i (i = 0 to 63)
0x400+8i  BOX[i] word 0           RO      input         11:0 x0, 27:16 y0 of committed box i
0x404+8i  BOX[i] word 1           RO      input         11:0 x1, 27:16 y1
========  ======================  ======  ============  =============================================

The unmapped ranges are 0x05C, 0x070 to 0x0FC, 0x180 to 0x1FC, 0x300 to
0x3FC and 0x480 to 0xFFC. Bits not named in a field read 0.

6.2 STATUS
----------

The STATUS bits are listed below. A W1C bit is cleared by writing 1 to it. An
event in the same cycle as the clearing write keeps the bit set.

===  ===================  ======  ===========================================================
Bit  Name                 Access  Set by
===  ===================  ======  ===========================================================
0    pass_running         RO      ``pass_running`` input
1    classifier_loaded    RO      an accepted CLS_COMMIT; cleared by an accepted CLS_START and
                                  by core reset
2    load_refused         W1C     any refused CLS_START, CLS_DATA or CLS_COMMIT write
3    axi_error            W1C     an ``axi_error`` pulse
4    model_fallback       RO      ``model_fallback`` input
5    box_overflow         W1C     a ``box_overflow`` pulse
6    model_active         RO      ``model_active`` input
7    load_open            RO      an accepted CLS_START; cleared as given in section 7
===  ===================  ======  ===========================================================

6.3 Access inside the core
--------------------------

A write takes effect at C4 (section 3.2), and the register outputs change in
the cycle after it. ``ctrl_stop`` and ``sw_box_commit`` are high for exactly
that one cycle. A read samples the register, counter or input in the cycle
before C4. The first read stage holds one value per region (first 128 bytes,
software boxes, weights, committed boxes), each from a multiplexer of at most
64 inputs, and the second stage selects the region into the held read data of
the crossing.

7 Classifier Load
=================

7.1 Sequence
------------

A classifier is 512 features of 128 bits. Software loads it with the sequence
below while no pass runs.

1. Write CLS_START. The word pointer goes to 0, classifier_loaded is cleared
   and load_open is set.
2. Write CLS_DATA 2,048 times. Word 4n + k is bits 32k + 31 to 32k of feature
   n. Each accepted word advances the pointer. When word 4n + 3 is accepted,
   ``feat_wr_valid`` is high for one cycle with ``feat_wr_addr`` = n and the
   four words of feature n on ``feat_wr_data``, and all four engines store it.
3. Write CLS_COMMIT. classifier_loaded is set and load_open is cleared.

A pass starts only while classifier_loaded is set, so no pass can start
between steps 1 and 3.

7.2 Rules
---------

The outcome of each load write is listed below. "A pass runs" means that
``pass_running`` is high in the cycle in which the write is performed.

===============  =====================================  ==================================================
Write            Condition                              Outcome
===============  =====================================  ==================================================
CLS_START        no pass runs                           pointer 0, classifier_loaded cleared, load_open set
CLS_START        a pass runs                            refused: load_refused set, nothing else changes
CLS_DATA         load_open set, no pass runs,           word stored, pointer advances, every fourth word
                 pointer below 2,048                    is broadcast to the engines
CLS_DATA         otherwise                              refused: load_refused set, load_open cleared
CLS_COMMIT       load_open set, no pass runs,           classifier_loaded set, load_open cleared
                 pointer at 2,048
CLS_COMMIT       otherwise                              refused: load_refused set, load_open cleared
===============  =====================================  ==================================================

A refused data write closes the load. Every later data or commit write of that
load is refused too, including those written after the pass has ended, until
a CLS_START is accepted. No refused write reaches the engines, so a pass never
runs on a mix of two classifiers, and the engines keep the last classifier
loaded in full.

8 Counters
==========

The counters are 32 bits wide and wrap. They are listed below.

======================  ==========================================================  ==============
Counter                 Adds, per ``clk_core`` cycle                                Cleared
======================  ==========================================================  ==============
PERF_PASS_CYCLES        1 while ``pass_running`` is high                            at pass_start
PERF_CONFLICT_CYCLES    the number of ``conflict`` bits set, while                  at pass_start
                        ``pass_running`` is high
PERF_LANE_FEATURES      LANES times the number of ``feature_step`` bits set, while  at pass_start
                        ``pass_running`` is high
PASS_COUNT              1 per ``pass_commit`` pulse                                 by reset only
AXI_ERRORS              1 per ``axi_error`` pulse                                   by reset only
======================  ==========================================================  ==============

The pass_start cycle is the first cycle of the pass, so the pass counters
restart with that cycle's events rather than from zero. A stopped pass issues
no ``pass_commit`` and is not counted in PASS_COUNT. Each event is first
summed into a registered addend and then added, so a counter shows an event
two cycles after it. The pass counters keep their values after the pass ends
until the next pass starts.

9 Requests That Meet
====================

The outcomes where two requests meet on one register or resource are listed
below.

================================================  ====================================================
Case                                              Outcome
================================================  ====================================================
write to PYR_BASE or LEVEL_RANGE during a pass    accepted and read back at once, while the running
                                                  pass keeps the values it shadowed at its start and
                                                  the next pass uses the new ones
write to CTRL.pass_enable = 0 during a pass       the running pass continues, no further pass starts
write to CTRL with stop during a pass             one ``ctrl_stop`` pulse, with which the pass
                                                  control stops the pass
write to MASK_CFG, MASK_LUMA, DET_FLOOR,          the output changes one cycle after the write, in
DEF_*, WEIGHT during a frame                      the middle of the frame if written then
write to SW_BOX words during a frame              changes only the staging registers, which the skin
                                                  unit takes at a SW_BOX_COMMIT
classifier load write while a pass runs           refused, see section 7.2
CLS_START performed in the cycle in which the     accepted, since ``pass_running`` is still low. The
pass control decides to start                     pass starts on the previous classifier, which is
                                                  complete, and every data write of the new load is
                                                  refused while the pass runs and after it
pass start while a load is open                   impossible, since an open load has cleared
                                                  classifier_loaded
W1C write and a setting event in one cycle        the bit stays set
read of a counter during a pass                   the count up to two cycles before the read
reset of one domain against traffic in the other  see section 5.3
================================================  ====================================================
