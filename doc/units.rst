.. ==========================================================================
.. units.rst : unit boundaries inside fcvt
.. ==========================================================================

=====================
fcvt unit boundaries
=====================

This document fixes the signals between the units of fcvt, so that each
unit can be written and tested on its own. The ports and formats are in
the interface document (fcvt ports, formats and registers). Every unit is a
Verilog module in its own file ``rtl/NAME.v``.

1 Conventions
=============

Every register resets synchronously. ``rst`` is the always-on reset on
``clk`` and ``sw_rst`` the switched domain's reset on ``sw_clk``; ``prst``
is the reset on ``pclk``. All three are active high and come from
``fcvt_reset_sync`` or ``fcvt_power``. Switched units run on ``sw_clk``,
the output of ``fcvt_clock_gate``, and always-on units on ``clk``.

Per-class buses are flattened, class c at ``[W*c +: W]``; per-lane buses at
``[W*(c*LANES+k) +: W]``. Counts are four bits a class. A 68-byte flit
inside the block is the 528-bit vector ``{H[15:0], slot3, slot2, slot1,
slot0}``. A beat index runs from 0 to 7 within a 256-byte flit.

Every signal from a switched unit into an always-on unit passes through
``fcvt_iso`` and reads 0 while ``iso`` is high. Signals in the other
direction need no clamp.

2 Units and their boundaries
============================

2.1 fcvt_ingress (AO)
---------------------

Holds the port registers of ``rx_valid``, ``rx_sof`` and ``rx_data`` and
of every west output.

====================  ===  =====  ==================================================
Signal                Dir  Width  Meaning
====================  ===  =====  ==================================================
``in_valid``          out  1      registered ``rx_valid``
``in_sof``            out  1      registered ``rx_sof``
``in_data``           out  272    registered ``rx_data``
``conv_valid``        out  1      ``in_valid`` in convert mode with the domain on
``byp_valid``         out  1      ``in_valid`` in bypass mode
``cv_ack_*``,         in          from ``fcvt_crc68``, clamped
``cv_retry_*``
``bp_ack_*``,         in          from ``fcvt_bypass``
``bp_retry_*``
``dev_crd_valid``     in   5      from ``fcvt_credit``
``dev_crd_count``     in   20
``mode_bypass``       in   1      active mode
``power_on``          in   1      isolation released
``rx_quiet``          out  1      no beat on ``rx_valid`` for 16 cycles (to the
                                  mode controller)
====================  ===  =====  ==================================================

2.2 fcvt_crc68 (SW)
-------------------

Assembles a flit from its two beats, checks the CRC in two stages, keeps
the incoming and expected counts and runs the retry state machine.

====================  ===  =====  ==================================================
Signal                Dir  Width  Meaning
====================  ===  =====  ==================================================
``in_valid``          in   1      ``conv_valid``
``in_sof``            in   1
``in_data``           in   272
``fb_space``          in   1      the flit buffer can take a flit this cycle
``cfg_timeout``       in   12     RETRY_CFG.TIMEOUT
``cfg_tries``         in   4      RETRY_CFG.TRIES
``link_clear``        in   1      pulse from CTRL.LINK_CLEAR
``mode_bypass``       in   1      active mode; holds the counts and retry state at reset
``ck_valid``          out  1      an accepted protocol flit
``ck_flit``           out  528
``cv_ack_valid``      out  1
``cv_ack_seq``        out  10
``cv_retry_valid``    out  1
``cv_retry_seq``      out  10
``cv_link_failed``    out  1
``cv_crc_error``      out  1      pulse for each flit with a bad CRC or broken
                                  framing
``cv_retry_sent``     out  1      pulse for each retry request
====================  ===  =====  ==================================================

2.3 fcvt_flitbuf (SW)
---------------------

Four accepted flits in flip-flops. An empty buffer passes a flit on in the
cycle in which ``ck_valid`` is high, from the CRC check's flit register
(``ck_flit``), so that the unpacker's first stage starts at a flip-flop.

====================  ===  =====  ==================================================
``ck_valid``          in   1
``ck_flit``           in   528
``fb_space``          out  1      registered; a flit can be taken in this cycle or
                                  the next (the CRC check accepts at most one
                                  every two cycles)
``fb_valid``          out  1      head flit present
``fb_flit``           out  528
``up_done``           in   1      the unpacker has finished the head flit
====================  ===  =====  ==================================================

2.4 fcvt_unpack (SW, parameter LANES)
-------------------------------------

Decodes the head flit's slots, extracts up to ``LANES`` messages a cycle
in order, steers them to the header queues, tracks the data lines owed
(oldest first, up to 64) and passes data chunks to the data queue, at
most two a cycle. A flit with at most 2 x LANES messages and four chunks
takes two cycles. LANES is 3 at the top level, and the block's throughput
figure holds only at that value (fcvt specification and plan, section 10).
It stalls when a queue reports too little space.

====================  ===  ===============  ========================================
``fb_valid``          in   1
``fb_flit``           in   528
``up_done``           out  1
``hq_space``          in   20               words each header queue can take this
                                            cycle (registered)
``uq_count``          out  20               words written to each queue
``uq_word``           out  5*LANES*64       in order, lane 0 first
``ud_valid``          out  2                chunk k valid
``ud_class``          out  2                chunk k's line: 0 S2M DRS, 1 D2H Data
``ud_chunk``          out  256              chunk k at [128k +: 128], chunk 0 first
====================  ===  ===============  ========================================

2.5 fcvt_hdrq (SW, parameters CLASS and LANES, five instances)
--------------------------------------------------------------

A head FIFO of eight words in flip-flops, a tail FIFO of 16 words in
flip-flops, and the 64x64 macro between them. Words pass tail to macro to
head; while the macro is empty, words go straight to the head (or to the
tail when the head is full), so that a short stall never uses the macro. A
word written into an empty queue is visible at the head in the next cycle.
New words follow a tail that drains whole into the head in the same cycle.
While the macro holds words, the tail writes its oldest word into it every
cycle. With the macro empty the tail spills into it only when it cannot take a
lane group and the head has stood full without a pop for seven cycles.
``space`` is the tail's free room, at most 15.

====================  ===  =====  ==================================================
``wr_count``          in   4      words written (0 to LANES)
``wr_word``           in   L*64   words, oldest first
``space``             out  4      words that can be written next cycle (registered)
``hd_count``          out  4      valid head entries (0 to 8), registered
``hd_rdptr``          out  3      physical index of the oldest head entry
``hd_mem``            out  512    the eight physical head entries
``pop``               in   4      entries taken this cycle (0 to hd_count)
``ret_count``         out  4      link credits freed (classes 0, 2 and 3: pop)
====================  ===  =====  ==================================================

The packer drives ``pop`` from a register: a pop decided in the pick cycle
appears on ``pop`` in the next cycle, when the packer's crossbar reads the
popped entries. The queue applies ``pop`` in the cycle in which it sees it,
so the entries are still in place then, and ``hd_count`` still counts them.
The packer subtracts its registered ``pop`` from ``hd_count`` when it
judges eligibility.

2.6 fcvt_dataq (SW)
-------------------

Two fixed parts of 32 lines (S2M DRS at line addresses 0 to 31, D2H Data at
32 to 63) in four 128x64 macros. Chunk j of line l is in macro pair j mod 2
(macros 0 and 1, or 2 and 3) at address 2l + j/2. It keeps for each part the
number of complete lines not yet claimed, and a window of the next two
chunks owed to the packer, in the order of its claims.

====================  ===  =====  ==================================================
``ud_*``              in          from the unpacker
``dq_lines``          out  12     complete unclaimed lines, six bits a part
``pk_claim_valid``    in   1      the packer claims lines of one part
``pk_claim_class``    in   1      0 S2M DRS, 1 D2H Data
``pk_claim_count``    in   2      1 or 2 lines
``dq_win_count``      out  2      chunks in the window (0 to 2), registered
``dq_win_chunk``      out  256    next chunk at [127:0]
``pk_take``           in   2      chunks taken this cycle
``ret_line``          out  2      a line of the part left the queue (link credit)
====================  ===  =====  ==================================================

2.7 fcvt_pack (SW)
------------------

The close-or-wait loop, the local credit copy, the fill timer, the slot
crossbar and the pending image. Stage 1 picks, stage 2 builds the beat,
stage 3 passes it to the egress or to the pending image.

Each cycle it fills the open beat's two positions, in order. Position 0 is
the flit header (left zero; the egress writes the sequence number).
Positions 7 and 15 take only header slots of three units, and the packer
writes their format fields. Owed chunks go first into data-capable
positions. Otherwise a position takes one header slot of one class: up to
four messages (three at positions 7 and 15; D2H Req two, one at 7 and 15),
limited by the head entries and the credits; a data class only for lines
that are complete and unclaimed, at most two lines a slot and one data
slot a cycle. Classes are served in round-robin order.

A beat is sealed when its positions are full, when FILL_TIMER cycles have
passed since it became the open beat, or when FILL_TIMER is 0 and nothing
eligible remains. A flit opens only when a message or an owed chunk is
eligible, and closes with beat 7. Beats held back (egress busy) go to the
pending image, two 64x256 macros used by beat parity as one FIFO of 128
beats; a write that meets a read on the same macro waits one cycle in a
one-beat register. The packer stops sealing while the pending image
cannot take a whole flit.

Credit eligibility is a registered table: for each class and each possible
take of the previous cycle, whether the local count less that take covers
each possible take of this cycle. The previous take selects the row, so the
loop holds a mux and no pick can take a count below zero. The counts are
signed, as in the record, and a count at zero or below allows no pick.

====================  ===  =====  ==================================================
``hd_*``              in          from the five header queues (flattened)
``pop``               out  20     to the header queues
``dq_lines``,         in          from the data queue
``dq_win_*``
``pk_claim_*``,       out         to the data queue
``pk_take``
``cr_record``         in   45     counters of record, nine signed bits a class
``cr_load``           in   1      high in bypass mode and for a CRD_LOAD in
                                  convert mode
``cr_ret_valid``      in   5      fabric returns, in the cycle they reach the record
``cr_ret_count``      in   20
``cfg_fill_timer``    in   8
``pk_valid``          out  1      a sealed beat for the egress
``pk_sof``            out  1      beat 0
``pk_beat``           out  256
``eg_take``           in   1      the egress takes the beat this cycle
``pk_take_count``     out  20     messages sent a class this cycle (to the record)
``pk_idle``           out  1      no open flit or owed chunk, no head entry in a
                                  header queue, no line waiting in the data
                                  queue, and the pending image empty
====================  ===  =====  ==================================================

While ``sw_rst`` is high the local copy loads ``cr_record`` plus that
cycle's returns, so that after the release it equals the record. While
``cr_load`` is high the copy holds no credit, and in the cycle after it
loads in the same way, so that it follows the record in bypass mode and
after a CRD_LOAD and never allows a pick that the record does not while a
load lowers the record.

2.8 fcvt_credit (AO)
--------------------

Holds the ``crd_*`` port registers, the counters of record and the device
credit merge.

====================  ===  =====  ==================================================
``crd_valid``,        in          ports
``crd_count``
``pk_take_count``     in   20     clamped
``bp_take_count``     in   20     bypass messages forwarded, by class
``cfg_limit``         in   40
``crd_load``          in   1      pulse, in convert mode only
``sw_ret_count``      in   20     link credits freed by the queues, clamped
``mode_bypass``       in   1
``grant_conv``        in   1      pulse: convert mode starts with the domain on
``grant_byp``         in   1      pulse: bypass mode starts
``cr_record``         out  45     counters of record, to the packer
``cr_count``          out  40     each counter as CRD_COUNTn reads it, 0 below
                                  zero, to ``fcvt_apb``
``cr_ret_valid``,     out         returns, to the packer
``cr_ret_count``
``at_limit``          out  1      every counter equals its limit
``dev_crd_valid``,    out         to ``fcvt_ingress``
``dev_crd_count``
====================  ===  =====  ==================================================

The counters of record start at ``cfg_limit`` at reset. A ``crd_load``
moves each counter by the change of its limit since the last reset or
load, which the unit keeps per class, on top of that cycle's take and
return. Each counter is nine bits with a sign, so a load that lowers a
limit below the credits in use leaves it below zero until returns raise
it. ``at_limit`` compares all nine bits, and the grant at bypass entry
takes ``cr_count``.

2.9 fcvt_bypass (AO)
--------------------

Checks each half at the west, keeps the device's expected sequence number
and its own retry state machine, carries beats east in a fixed pipeline,
and holds them in an east buffer of 20 beats when the egress is busy. The
one-bit result of each half's check crosses to the east in one cycle on its
own registered net. It counts the messages of each forwarded half by class
for the counters of record.

====================  ===  =====  ==================================================
``byp_valid``,        in          from ``fcvt_ingress``
``in_sof``,
``in_data``
``bp_valid``          out  1      a beat for the egress
``bp_sof``            out  1
``bp_beat``           out  256    as received, or an empty half with its CRC
``eg_take_bp``        in   1
``bp_ack_*``,         out         to ``fcvt_ingress``
``bp_retry_*``
``bp_take_count``     out  20
``bp_link_failed``,   out
``bp_crc_error``,
``bp_retry_sent``
``bp_idle``           out  1
``mode_start``        in   1      pulse: bypass mode starts (sequence number to 0)
``mode_bypass``       in   1      active mode; stops the time-out outside bypass
``cfg_timeout``,      in          RETRY_CFG, as for ``fcvt_crc68``
``cfg_tries``
``link_clear``        in   1
====================  ===  =====  ==================================================

2.10 fcvt_egress (AO)
---------------------

Selects the packer or the bypass by ``mode_bypass``, writes the sequence
number into position 0, computes each half's CRC for packer beats (one beat
a cycle) and updates half 0's CRC of bypass beats for the new sequence
number, writes every new beat into the replay buffer (256x256, address
{seq[4:0], beat}), serves acknowledgements and replays, and holds the
output register with a two-entry skid buffer, so that ``tx_ready`` drives
only the skid's enables.

====================  ===  =====  ==================================================
``pk_*``              in          clamped
``bp_*``              in
``eg_take``           out  1      to the packer
``eg_take_bp``        out  1      to the bypass
``eg_idle``           out  1      no flit being sent or replayed
``tx_*``                           the block's tx ports
====================  ===  =====  ==================================================

2.11 fcvt_apb, fcvt_power, fcvt_iso, fcvt_mbist, fcvt_mbist_ctl (AO)
--------------------------------------------------------------------

``fcvt_apb`` keeps the registers on ``clk``. A four-phase request and
acknowledgement between ``pclk`` and ``clk`` carries each access; the
``pclk`` side waits for the acknowledgement to fall before it starts the
next request, so that a reset of either side alone leaves no access half
done. A copy of ``rst_n``, synchronized onto ``pclk`` by a third
``fcvt_reset_sync``, reaches the ``pclk`` side's decisions through an
``fcvt_sync``. A request waiting when it shows is withdrawn and made
again, and an access that ended on an acknowledgement from before the
reset is carried out again without a transfer. The ``clk`` side takes a
request only after it has seen it low since its reset, and answers a
request made again without a second access when it has served it since
that reset (fcvt specification and plan, section 5).

``fcvt_power`` holds the power sequencer, the isolation register, the
``pd_req`` register, the switched clock enable and reset, and the mode
controller, which switches the active mode and pulses ``grant_conv``,
``grant_byp`` and ``mode_start``. The mode controller changes the mode only
when every counter of record is at its limit, the packer, the bypass and
the egress are idle and ``rx_quiet`` is high. It takes the packer as idle
while ``iso`` is high, since ``pk_idle`` then reads 0 through its clamp.

``fcvt_iso`` clamps every switched output with ``fcvt_iso_clamp``. Its
ports are ``iso``, ``sw_in`` and ``ao_out`` (parameter WIDTH); the clamp's
are ``data_in``, ``enable`` and ``data_out``.

Each ``fcvt_mbist`` runs March C- on one macro through its wrapper's BIST
port and reports done and fail. ``fcvt_mbist_ctl`` starts all twelve from
CTRL.BIST_START and collects the results.

2.12 Wrappers
-------------

====================  ==========================================================
Wrapper               Contents
====================  ==========================================================
fcvt_sram_rf64x64     fakeregfile_64x64 with a BIST port
fcvt_sram_rf128x64    fakeregfile_128x64 with a BIST port
fcvt_sram_sp64x256    fakeram7_64x256 with a BIST port
fcvt_sram_sp256x256   fakeram7_256x256 with a BIST port
fcvt_clock_gate       the kit's integrated clock gate (ICGx2_ASAP7_75t_L);
                      ports clk, enable, test_enable, gated_clk
fcvt_sync             two-flop synchronizer, no reset; ports clk, d, q
fcvt_reset_sync       reset synchronizer, asynchronous assertion; ports clk,
                      rst_n, rst (active high)
fcvt_iso_clamp        the kit's AND2x2_ASAP7_75t_L, dont_touch
====================  ==========================================================

The project's behavioural models of the four macros are in ``rtl/models``.

3 Latency budget
================

The conversion latency is counted from the cycle in which the beat that
completes a message is on ``rx_data`` (cycle 0) to the cycle in which the
first beat of its flit is on ``tx_data``. Table 1 gives each unit's share,
12 cycles in all for a message completed by the first beat and 11 for one
completed by the second, against the limit of 17. A unit may not take more
than its share without a new budget.

================================================  =======  ======
Step                                              Unit     Cycles
================================================  =======  ======
port register (``in_*`` valid)                    ingress  1
second beat, when the message ends in the first   crc68    1
CRC check, two stages (``ck_valid``)              crc68    2
flit buffer when empty                            flitbuf  0
slot decode, lane extract, class steering         unpack   2
head FIFO register (``hd_count`` seen)            hdrq     1
close-or-wait and slot pick                       pack     1
slot crossbar into the open beat                  pack     1
beat forwarded to the egress (``pk_valid``)       pack     1
clamp, egress register, sequence and CRC          egress   1
output register (``tx_data``)                     egress   1
================================================  =======  ======

The bypass latency is fixed at 8 cycles: beat 0 is on ``rx_data`` in cycle
0 and on ``tx_data`` in cycle 8 when the egress is free and ``tx_ready`` is
high. The check of half 0 (beat 3 in the port register in cycle 4) is
registered in cycle 5 and reaches the east in cycle 6.

4 Macro wrappers and BIST
=========================

Each wrapper passes its macro to the BIST engine while ``bist_sel`` is
high. Reads return data in the cycle after the read enable. A read of the
word written in the same cycle returns the old word.

===================  ==========================================================
Wrapper              Ports
===================  ==========================================================
fcvt_sram_rf64x64    clk; wr_en, wr_addr[5:0], wr_data[63:0], rd_en,
                     rd_addr[5:0], rd_data[63:0]; bist_sel, bist_wr_en,
                     bist_rd_en, bist_addr[5:0], bist_wdata[63:0]
fcvt_sram_rf128x64   as above with seven address bits
fcvt_sram_sp64x256   clk; en, we, addr[5:0], wdata[255:0], rdata[255:0];
                     bist_sel, bist_wr_en, bist_rd_en, bist_addr[5:0],
                     bist_wdata[255:0]
fcvt_sram_sp256x256  as above with eight address bits
===================  ==========================================================

``fcvt_mbist`` has the parameters ADDR_BITS and DATA_BITS and the ports
clk, rst, start (pulse), busy, done (held until the next start), fail
(held), mb_sel, mb_wr_en, mb_rd_en, mb_addr, mb_wdata and mb_rdata. It
issues at most one read or write a cycle, so that it serves both kinds of
macro. Each unit that holds macros instantiates one engine for each, next
to its wrapper, and has the ports ``bist_start`` (in) and ``bist_done`` and
``bist_fail`` (out, one bit a macro, in the order of the BIST table of the
interface document). ``fcvt_mbist_ctl`` drives every ``bist_start`` and
collects the results; a switched macro whose domain is off when BIST
starts is reported as failing, since it was not tested.
