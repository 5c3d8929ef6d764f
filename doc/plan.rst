.. ==========================================================================
.. plan.rst : fcvt specification, floorplan and clocking
.. ==========================================================================

============================
fcvt specification and plan
============================

1 Design
========

fcvt converts the device-to-host traffic of one CXL switch downstream
port. A CXL 2 device sends 68-byte flits on the west edge. The block checks
them, splits them into messages of five classes, queues the messages by
class and packs them greedily into latency-optimized 256-byte flits, which
leave on the east edge toward the switch fabric. When the device trains to
256-byte flits, the block checks the received flits, re-sequences them
and forwards them, and the conversion logic is powered
down outside the block.

The block is one flat level in ASAP7 at 1.125 GHz. Its synthesized
netlist holds 104,645 standard cells and 12 SRAM macros in two supply
domains (size check of the whole sign-off run s5, section 12.1). Its
ports, formats, registers and the outcome of requests that meet are given
in fcvt ports, formats and registers, and the signals between its units
in fcvt unit boundaries. This document refers to them
rather than repeating them. The faults found in the review of this plan
are named DR-01 to DR-17 and RC-1 to RC-5, and fcvt design review keeps
them with their fixes and tests.

The RTL was frozen on 2026-12-24 at commit 000d8fa (section 12.1).
The layout of the whole sign-off run s5 (commit 5fc2e11) is signed off.
Release 1.0 is made from commit 35a209c: its release run r2 rebuilt the
s5 layout byte for byte from a clean clone and ended SIGNOFF PASS under
the release bars, with the project's own checks and the hand-off views'
check passing after it (run record signoff_fcvt, section 10). The first
release run r1 (commit fbc765c) had failed only the record's missing
outline figure ``die_aspect``. ECO 1.1 (section 15) is made on release
1.0's routed database. The ECO configuration's whole sign-off E1 of commit
4356da3 ended SIGNOFF PASS and its own checks passed (run record
eco_fcvt, section 5). Release 1.1 is made from commit c055254: its release
run r3 rebuilt release 1.0 and the ECO byte for byte from a clean clone,
ended SIGNOFF PASS under the release bars with the ECO configuration, and
the project's own checks and the hand-off views' checks passed after it
(run record eco_fcvt, section 8). The design after release 1.1 (section
16) mends CRD_LOAD and the APB port at a reset of ``clk`` and is laid out
anew as layout v14; its whole sign-off run s10 of commit 7398fed ended
SIGNOFF PASS with nothing pending, the project's own checks passed after
it (run record v14_fcvt, sections 5 and 6), and no release run was made
of it. Section 14 gives the figures measured
in the runs, each with the run that made it. Figures that rest on the macros' typical-only models are marked
as estimates.

1.1 Units
---------

Table 1 lists the units in data-flow order. AO is the always-on domain and
SW the switched domain. For each unit it gives the first estimate, made
before the first synthesis at ``LANES`` = 4, and the planned size, which is
the synthesis of the frozen RTL at ``LANES`` = 3. The planned counts are
taken by instance path from the synthesized netlist of the clean rebuild
of commit 4d01a83, whose layout is that of s5 byte for byte (run record
signoff_fcvt, section 6), and whose totals are those of run record
synth_counts, section 6. The BIST engines are counted in their own row,
and each unit's count holds its macro wrappers. Section 12.1 gives the
reason for each unit's growth.

.. list-table:: Table 1. Units
   :header-rows: 1
   :widths: 14 7 29 14 9 9 9 9

   * - Unit
     - Domain
     - Function
     - Macros
     - Cells, estimate
     - Cells, planned
     - Flip-flops, estimate
     - Flip-flops, planned
   * - ``fcvt_ingress``
     - AO
     - port registers of ``rx_*``, steering by mode, west outputs
     -
     - 1,500
     - 721
     - 350
     - 327
   * - ``fcvt_crc68``
     - SW
     - flit assembly, CRC-16 check in two stages, flit counts, retry
       state machine
     -
     - 4,000
     - 4,405
     - 1,100
     - 941
   * - ``fcvt_flitbuf``
     - SW
     - four checked flits, passed straight on when empty
     -
     - 3,500
     - 8,449
     - 2,150
     - 2,085
   * - ``fcvt_unpack``
     - SW
     - slot decode, data lines owed, ``LANES`` message lanes
     -
     - 9,500
     - 10,127
     - 1,200
     - 1,752
   * - ``fcvt_hdrq`` (5)
     - SW
     - head FIFO of 8 and tail FIFO of 16 words in flip-flops, macro between
     - 5 x ``fakeregfile_64x64``
     - 16,500
     - 35,542
     - 5,300
     - 4,870
   * - ``fcvt_dataq``
     - SW
     - two parts of 32 lines, chunk window
     - 4 x ``fakeregfile_128x64``
     - 1,500
     - 2,674
     - 700
     - 380
   * - ``fcvt_pack``
     - SW
     - close-or-wait loop, local credit copy, fill timer, slot crossbar,
       pending image
     - 2 x ``fakeram7_64x256``
     - 7,500
     - 10,339
     - 1,400
     - 1,546
   * - ``fcvt_bypass``
     - AO
     - half checks at the west, corridor, 20-beat east buffer, message
       counts
     -
     - 11,000
     - 19,455
     - 5,900
     - 6,725
   * - ``fcvt_credit``
     - AO
     - fabric credit counters of record, device credit grants
     -
     - 800
     - 726
     - 150
     - 126
   * - ``fcvt_egress``
     - AO
     - source select, sequence numbers, CRC per half, replay buffer,
       output skid buffer
     - 1 x ``fakeram7_256x256``
     - 6,000
     - 6,637
     - 1,300
     - 1,417
   * - ``fcvt_apb``
     - AO
     - APB slave on ``pclk``, registers on ``clk``
     -
     - 2,000
     - 928
     - 350
     - 207
   * - ``fcvt_power``
     - AO
     - power sequencer, isolation and ``pd_req`` registers, switched clock
       and reset, mode control
     -
     - 300
     - 80
     - 40
     - 18
   * - ``fcvt_iso``
     - AO
     - one clamp for each switched output
     -
     - 600
     - 342
     - 0
     - 0
   * - ``fcvt_mbist`` (12)
     - as its macro
     - March C- at speed, one engine a macro (11 SW, 1 AO)
     -
     - 3,000
     - 4,055
     - 760
     - 1,578
   * - ``fcvt_mbist_ctl``
     - AO
     - BIST start, done and fail
     -
     - 300
     - 119
     - 50
     - 30
   * - top level
     - AO
     - reset synchronizers, switched clock gate, scan-out clamps
     -
     -
     - 46
     -
     - 6
   * - total
     -
     -
     - 12 macros
     - 68,000
     - 104,645
     - 20,750
     - 22,008

The first estimates give the switched domain about 45,250 cells and
12,550 flip-flops and the always-on domain about 22,750 and 8,200, 68,000
cells in all, against the 50,000 of the requirements' estimate. The
planned size is 104,645 cells, 74,959 of them in the switched units and
29,686 in the always-on units, with 12,875 and 9,133 flip-flops, and
section 12.1 gives the reasons for the growth. The first synthesis of the
whole design gave 91,592 instances at ``LANES`` = 3 and 95,479 at
``LANES`` = 4, the macros included (run record synth_counts). ``LANES`` is
therefore 3, the smaller value tried and the RTL's default, and the
throughput of section 10 holds only at that value.

Each SRAM, clock gate, synchronizer and isolation clamp stands behind a
wrapper (fcvt unit boundaries, section 2.12). The clamp wrapper uses a kit
AND cell marked dont_touch, so that synthesis cannot merge a clamp into the
logic behind it. The project provides behavioural models of the four macro
types.

2 Conversion
============

2.1 Data flow
-------------

The ingress registers each beat at the pin and passes it to the CRC check
in convert mode with the switched domain on. The CRC check assembles the
two beats of a 68-byte flit into one 528-bit flit, checks its CRC in two
stages and decides acceptance (section 4.1). An accepted flit enters the
flit buffer, which passes it to the unpacker in the same cycle when the
buffer is empty and otherwise holds up to four flits. The unpacker splits
the head flit into messages and data chunks. Messages go to the header
queue of their class and chunks to the data queue. The packer builds
256-byte flits from the queues, two 16-byte positions a cycle, and streams
each sealed beat to the egress, which adds the sequence number and the CRC
of each half and sends the flit.

2.2 Unpacker
------------

The unpacker decodes the four slot formats of the head flit and takes the
slots in order of position, and the units of a header slot in order. A
message is one non-empty unit, or one D2H Req, which takes two units of a
slot and is stored as one 64-bit word. A D2H Req whose first unit is the
last of its slot is dropped as malformed.

Each S2M DRS and D2H Data header owes one 64-byte line. The unpacker keeps
the owed lines in header order across both classes, up to 64, and gives
each data chunk to the oldest owed line. A chunk that arrives when no line
is owed is dropped. Header slots may stand between the chunks of a line.

The unpacker writes up to ``LANES`` messages a cycle into the header
queues, lane 0 first, and up to two chunks a cycle into the data queue. A
flit with at most 2 x ``LANES`` messages and four chunks therefore takes
two cycles, and a denser flit takes one cycle for every ``LANES`` messages.
The unpacker stalls while a queue reports too little space for the cycle's
words. Each queue's space report is registered and bounds the words
written in the cycle in which it is seen and the next one together.

2.3 Header queues
-----------------

Each class has one header queue. A queue holds a head FIFO of eight words
in flip-flops, a tail FIFO of 16 words in flip-flops and the 64x64
register file between them. The packer reads the eight head entries
directly, up to two slots' worth a cycle. Table 2 gives the path of a word.

.. list-table:: Table 2. Header queue paths
   :header-rows: 1
   :widths: 40 60

   * - Queue state
     - Where a written word goes
   * - macro empty, head not full
     - straight to the head, visible to the packer in the next cycle
   * - macro empty, head full
     - to the tail, and on to the head as the head drains; a word follows
       a tail that drains whole in the same cycle straight into the head
   * - macro not empty, or macro empty with a stalled head (below)
     - to the tail, which writes its oldest word into the macro, one a
       cycle, while the macro refills the head one word a cycle

A short stall is one whose backlog fits in the two FIFOs. It never uses
the macro. At 2 x ``LANES`` messages of one class a flit, which is three
words a cycle at ``LANES`` = 3, the head holds six words in steady traffic,
because the pop is registered and two cycles of writes stand in it. A
credit gap of up to four cycles then passes without stalling the
unpacker, and one of up to six cycles without using the macro (DR-02).
The tail spills into an empty macro only when it can no longer take a
lane group and the head has stood full without a pop for seven cycles,
so that a stalled class still fills its queue to within ``LANES`` - 1
words of its 88. Other classes wait seven cycles behind it, and then only
for the flits that carry its messages, at one word of it a cycle. The
link credits of a class (64 words, or 32 lines for classes 1 and 4) stay
below the queue's capacity, so a class that the fabric stops cannot stop
the unpacker for good (DR-04). After a longer stall the macro holds words, and the class then passes one word a
cycle, the rate of the macro's one read and one write port, until the
macro is empty. While such a class still receives more than one word a
cycle, its tail fills, its space report falls, the unpacker stalls and the
flit buffer fills. The flits that then find the flit buffer full are
discarded and replayed by the device (section 4.1), so no message is lost.

The packer drives the pop from a register, in the cycle in which its
crossbar reads the popped entries. The queue applies the pop in that cycle
and gives the freed entries to the same cycle's moves. Each popped word of
classes 0, 2 and 3 returns one link credit.

2.4 Data queue
--------------

The data queue has two fixed parts of 32 lines, S2M DRS at line addresses
0 to 31 and D2H Data at 32 to 63, so that one data class does not wait
behind the other (DR-04). Chunk j of line l is held in macro pair j mod 2
at address 2l + j/2, which lets two chunks be written or read in one cycle.
For each part the queue counts the complete lines that the packer has not
yet claimed. The packer claims one or two lines of one part at a time, and
the queue keeps a window of the next two chunks owed to the packer, in the
order of its claims. Each line that leaves returns one link credit of its
class, which also covers the line's header.

2.5 Packer
----------

The packer is a three-stage pipeline. Stage 1 makes the close-or-wait
decision and picks the contents of the open beat's two positions. Stage 2
drives the slot crossbar into the beat. Stage 3 hands the sealed beat to
the egress, or writes it into the pending image when the egress cannot
take it.

The positions of a beat are filled in order. Position 0 carries the flit
header, which the packer leaves zero for the egress. Positions 7 and 15
take only header slots of three units, and the packer writes the format
fields of each half there. Owed chunks go first into the data-capable
positions (1 to 6 and 8 to 14). Any other position takes one header slot
of one class, with up to four messages (three at positions 7 and 15, and
for D2H Req two, or one at positions 7 and 15), limited by the class's
head entries and credits. A data class gets a header slot only for lines
that are complete in the data queue and not yet claimed, with at most two
lines a slot and one data slot a cycle. Classes are served in round-robin
order.

A flit opens only when a message or an owed chunk is eligible, and it
closes with beat 7. A beat is sealed when both its positions are full, when
FILL_TIMER cycles have passed since it became the open beat, or when
FILL_TIMER is 0 and nothing eligible remains.

The close-or-wait loop compares credits, picks the classes and updates the
counts and the fill state in one cycle. Credit eligibility comes from a
registered table that gives, for each class and each possible take of the
previous cycle, whether the local count less that take covers each possible
take of this cycle. The previous take selects the row, so the loop holds
only a multiplexer on the credit side and no pick can take a count below
zero (DR-07). The local count is a copy of the counter of record (section
8.2) and, like it, nine bits with a sign. A count at zero or below allows
no pick of its class. While ``sw_rst`` is high the copy loads the record
plus that cycle's returns, so that after the release it equals the
record. While the active mode is bypass, in which the record also counts
the bypass's messages, and in the cycle of a CRD_LOAD, the copy holds no
credit, and in the next cycle it loads from the record in the same way.
A load can lower the record by the change of a limit (section 8.2), which
the copy cannot see in the load's cycle, so the copy never allows a pick
that the record does not.

2.6 Hand-off to the egress
--------------------------

The packer streams the open flit to the egress (DR-01). The egress starts
a flit as soon as it is free and the flit's beat 0 is sealed, and it takes
each later beat once the packer seals it. A message that arrives while a
flit is being sent goes into that flit's next unsealed beat. ``tx_valid``
therefore falls between beats whenever the next beat is not yet sealed.

A sealed beat waits in the pending image only while the egress cannot take
it (``tx_ready`` low, a replay, or 32 flits unacknowledged). The pending
image is one FIFO of 128 beats in the two 64x256 macros, with even beats in
one macro and odd beats in the other. Once the image holds a beat, the
later beats go through it, so the beats stay in order. The image can be
written and read in one cycle. When a write meets a read of the same macro,
the write waits one cycle in a one-beat register and is written in the next
cycle, when the read has moved to the other macro (RC-1). In a steady
stream each write then waits one cycle, and no throughput is lost. The
packer stops sealing while the image cannot take a whole flit.

2.7 Egress and replay
---------------------

The egress takes packer beats in convert mode and bypass beats in bypass
mode. It writes the next 10-bit sequence number into position 0 of each new
flit. The number continues across mode changes. For packer beats the egress
computes the CRC of each half one beat a cycle and writes it into position
7 or 15. Each new beat is also written into the replay buffer at address
{seq[4:0], beat}, which holds the last 32 flits.

The fabric acknowledges on ``tx_ack_*``, cumulatively. No new flit starts
while 32 flits are unacknowledged. On a replay request the egress finishes
the flit that it is sending, sends the held flits from the one requested to
the last one sent, and then goes on with new flits. The replay buffer is a
single-port macro, which is enough because no new beat is written during a
replay. The outcomes of an acknowledgement and a replay request in one
cycle, and of a request during a replay, are given in fcvt ports, formats
and registers, section 9.

``tx_valid``, ``tx_sof`` and ``tx_data`` come from an output register with
a two-entry skid buffer behind it. ``tx_ready`` drives only the enables of
these registers.

3 Bypass
========

In bypass mode the device sends 256-byte flits as eight beats on
``rx_data[255:0]``. The four beats of a half arrive back to back, and
``rx_valid`` may fall only between halves (DR-08). The bypass unit checks
each half at the west while its beats travel east through a fixed pipeline
in the corridor. The one-bit result of each check crosses the die in one
cycle on its own registered net and gates only the load of the beats into
the egress. The egress writes its sequence number into position 0 and
updates the CRC of half 0 for the new number, instead of computing it
again. Because the CRC is linear, the update depends only on the old and
the new sequence number, and it is prepared before the check arrives.

The beats pass through a 20-beat east buffer, where they wait for their
half's check and for the egress. A flit is
admitted at its first beat only when the buffer keeps room for all eight of
its beats after every beat already admitted (RC-4). The west counts the
admitted beats and subtracts the beats that the east reports taken. The
report arrives late, so the count can only understate the room. Twenty
beats cover the flit being admitted, the whole previous flit, which the east
has not yet reported taken when the next first beat arrives at full rate,
and the last four beats of the flit before that, which are still in the
report's delay. A flit that finds no room is discarded at the west and a
retry is requested (section 4.2). This happens during a fabric replay, while
32 flits are unacknowledged, and while ``tx_ready`` is low (DR-10).

A good first half is forwarded before the second half is checked. If the
second half fails, the forwarded flit is completed with an empty second
half that carries a valid CRC, and the first half is recorded as delivered
(DR-09). When the device replays that flit, its first half is forwarded as
an empty half. A message whose header is in the first half and whose
chunks are in the second reaches the fabric as stated in fcvt ports,
formats and registers, section 6.2.

The bypass unit counts the messages of each forwarded half by class from
its format fields, for the counters of record. At bypass entry the device
is granted the fabric credits of record on ``rx_crd_*``, and each fabric
return on ``crd_*`` is then passed to ``rx_crd_*`` two cycles later.
Accepted flits are acknowledged to the device with their sequence number.

4 Errors and retry
==================

4.1 Device link in convert mode
-------------------------------

Both ends count protocol flits, since 68-byte flits carry no sequence
number (DR-06). The block keeps an incoming count, advanced by each
protocol flit with a good CRC, and an expected count, advanced by each
accepted flit. A protocol flit is accepted when its CRC is good, its
incoming count equals the expected count and the flit buffer has room.
Each accepted flit is acknowledged on ``rx_ack_*`` with its count (DR-05).

A flit with a bad CRC or bad framing, or a flit that finds the flit buffer
full, is discarded, and the block requests a retry from the expected count
on ``rx_retry_*``. It then discards all flits until a replay-start flit
with a good CRC arrives. The retry state machine repeats the request after
RETRY_CFG.TIMEOUT cycles without a replay start and fails the link TIMEOUT
cycles after the RETRY_CFG.TRIES-th request (DR-11). The try count starts
again at each replay start. A failed link discards all flits until
CTRL.LINK_CLEAR is written.

A re-issued request can be served twice by the device, which would deliver
the same flits twice (RC-2). Each replay-start flit therefore carries the
count of the first flit that it replays. At each replay start with a good
CRC, in every state, the block sets its incoming count to that count and
discards the flits that lie behind the expected count (by less than 512)
as duplicates, until the incoming count reaches the expected count. A
replay start ahead of the expected count is ignored.

Table 3 gives the block's action for each event on the device link in
convert mode.

.. list-table:: Table 3. Device link events in convert mode
   :header-rows: 1
   :widths: 44 40 16

   * - Event
     - Action
     - Counted in
   * - protocol flit, good CRC, expected count, room
     - accepted and acknowledged
     -
   * - idle flit or reserved kind, good CRC
     - dropped, not counted
     -
   * - bad CRC, two first beats, second beat without a first
     - discarded, retry requested
     - CRC_ERRORS, RETRIES
   * - flit buffer full
     - discarded, retry requested
     - RETRIES
   * - any flit while waiting for a replay start
     - discarded, no new request
     - CRC_ERRORS if bad
   * - replay start, good CRC, at or behind the expected count
     - incoming count set, duplicates discarded, try count cleared
     -
   * - replay start ahead of the expected count
     - ignored
     -
   * - TIMEOUT cycles without a replay start
     - request repeated
     - RETRIES
   * - TIMEOUT cycles after the TRIES-th request
     - link failed (STATUS.LINK_FAILED)
     -

4.2 Device link in bypass mode
------------------------------

In bypass mode the flits carry the device's sequence number. A flit is
accepted when both halves have a good CRC, its protocol bit is set, its
sequence number is the one expected and the east buffer had room at its
first beat. A bad half, or no room, makes the block request a retry from
the expected number and discard flits until that number arrives again.
The time-out, the tries and the link failure work as in convert mode, and
the try count starts again whenever the expected number arrives with a
good CRC. A fabric replay can therefore refuse several device replays in
a row without failing the link. CRC_ERRORS counts every half with a bad
CRC or a gap in ``rx_valid``, every first beat inside a flit and every beat
outside one. A first half cut short by a first beat counts once, as that
first beat. The outcome for a device that breaks the framing of a half is
given in fcvt ports, formats and registers, section 6.2.

4.3 Overload
------------

The device holds the retry buffer, and the block keeps no copy. Overload
at the ingress is handled by retry. When the packer cannot drain a class,
the queues and then the flit buffer fill, and the flits that find it full
are replayed by the device. No message is lost, and the throughput figure
of section 10 is taken without a retry.

5 Resets
========

``rst_n`` resets everything on ``clk`` and ``prst_n`` everything on
``pclk``. Both are asynchronous inputs. Each passes through a reset
synchronizer with asynchronous assertion and release after two edges, and
each register behind it resets synchronously. The switched domain has a
separate reset, ``sw_rst``, from the power sequencer. Table 4 gives each
reset's minimum length and its effect when it is asserted alone.

.. list-table:: Table 4. Resets
   :header-rows: 1
   :widths: 12 14 44 30

   * - Reset
     - Minimum
     - Resets
     - Leaves as it is
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the always-on datapaths, the registers (which are on ``clk``), the
       credit counters (to CRD_LIMIT), the egress pointers, and the power
       sequencer, which goes to WAIT_OFF with isolation set and ``pd_req``
       low. The switched domain is isolated with its clock stopped and
       ``sw_rst`` held, and it is reset in full by the next power-up.
     - the ``pd_pgood`` synchronizer, the macro contents, the ``pclk``
       side of APB
   * - ``prst_n``
     - 4 ``pclk`` cycles
     - the ``pclk`` side of APB only
     - everything on ``clk``
   * - ``sw_rst``
     - 16 ``clk`` cycles (state RESET)
     - all switched registers, with the switched clock running
     - the macro contents

The minimum of ``rst_n`` comes from the reset synchronizer and the APB
crossing. One edge of ``clk`` may be lost to the synchronizer's removal
window. The ``clk`` side of the APB crossing samples the request through a
two-flop synchronizer that has no reset, and two more edges flush it, so
that a request that the ``pclk`` side withdrew before the reset is not
served after it. One further edge covers a request that changes level
during the reset. The minimum of ``prst_n`` follows in the same way. One
``pclk`` edge may be lost to the synchronizer, one drops the request, in
which time the ``clk`` side sees it fall and lowers its acknowledgement,
and two edges flush the acknowledgement synchronizer on ``pclk``. After
its reset the ``pclk`` side waits for the synchronized acknowledgement to
fall before it issues a new request, so that a reset of either side alone
leaves no access half done.

An APB access whose transfer ends after ``rst_n`` falls, alone, takes
effect after the reset, once. A copy of ``rst_n`` is synchronized onto
``pclk`` with asynchronous assertion, and the ``pclk`` side reads it
through a two-flop synchronizer. ``apb_pready`` comes from a register, so
it can still rise at the first two ``pclk`` edges after ``rst_n`` falls
(three when ``rst_n`` falls within a setup time of an edge), on the
acknowledgement of an access carried out before the reset. The ``pclk``
side then carries that access out again once the ``clk`` side has left
reset, without a transfer on the port, and holds the next access with
``apb_pready`` low until it is done. A request still waiting when the
reset shows is withdrawn and made again. The ``clk`` side takes a request
only after it has seen it low since its reset, and serves a request made
again without carrying it out a second time, so each access takes effect
once. A read whose transfer ends after ``rst_n`` falls may return the
value from before the reset. An access is complete when its transfer
ends, or, when the block carries it out again, when the ``pclk`` side
takes the acknowledgement of that repeat. A fall of ``rst_n`` before an
access is complete makes the block carry it out again after that reset,
and a fall after it clears what it wrote. Within a setup time of the edge
that ends a transfer or a repeat, either outcome can occur. A fall of
``prst_n`` before a repeat is complete ends the repeat as it ends any
access in flight, so the access takes effect if the ``clk`` side took the
repeat's request before the reset of ``pclk`` dropped it, and stays
cleared by the reset of ``clk`` otherwise.
From the third ``pclk`` edge after ``rst_n`` falls until the ``clk`` side
has left reset, ``apb_pready`` stays low. An access in flight at a reset of
``pclk`` alone gets no completion. It has been carried out on ``clk`` if
the ``clk`` side took the request before the reset dropped it, at the first
``pclk`` edge after ``prst_n`` falls, and the ``clk`` side then lowers its
acknowledgement without a second access.

No port accepts a transfer while the logic behind it is in reset. Table 5
gives each interface in reset.

.. list-table:: Table 5. Ports while the logic behind them is in reset
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - In reset
   * - device link (``rst_n``, or in convert mode the switched domain
       not on)
     - beats ignored, no acknowledgement, retry or credit sent
   * - egress and fabric credits (``rst_n``)
     - ``tx_valid`` low, ``tx_ready``, ``tx_ack_*``, ``tx_replay_*`` and
       ``crd_*`` ignored
   * - APB (``prst_n``, or ``rst_n`` until the ``clk`` side leaves reset)
     - ``apb_pready`` low, under ``rst_n`` from the third ``pclk`` edge
       after its fall
   * - power control (``rst_n``)
     - ``pd_req`` low, isolation set

After a reset of ``clk`` the block is in convert mode with the switched
domain off and no link credits granted, so the device can send no message.
A beat in the first cycle after the reset is ignored, since the switched
domain is off. An APB access in the first cycle after either reset is
carried out normally. The sequencer keeps isolation set and ``pd_req`` low
until the synchronized ``pd_pgood`` is low, whatever the pin showed before
the reset (RC-5). The ``pd_pgood`` synchronizer is not reset, and
CTRL.POWER_REQ is a ``clk`` register that the reset clears, so no false
rise of power-good can start a power-up or release isolation.

6 Modes and power
=================

6.1 Timing modes
----------------

Table 6 lists the four timing modes. Each is timed at SS (0.63 V, 100 C)
for setup and hold and at FF for hold, with 5% OCV, 27 ps setup and 8 ps
hold uncertainty.

.. list-table:: Table 6. Timing modes
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Function
     - Constraints
   * - convert
     - 68-byte to 256-byte conversion, switched domain on
     - ``clk`` 0.888 ns, ``pclk`` 5 ns
   * - bypass
     - 256-byte flits forwarded, switched domain off
     - as convert, switched outputs clamped by case analysis on the
       isolation register
   * - shift
     - scan shift, ``scan_en`` and ``test_mode`` high
     - ``clk`` and ``pclk`` 10 ns, 3.0 ns port budgets
   * - bist
     - BIST engines drive all macros at speed
     - as convert

6.2 Mode changes
----------------

The active mode (STATUS.MODE) follows CTRL.MODE_REQ once the conditions of
fcvt ports, formats and registers, section 8, hold. They include that all
counters of record equal their limits (DR-12) and that every queue is
empty, so that no received message is left in the conversion path. While
the switched domain is isolated, the mode controller takes the packer as
idle, since the packer's idle signal reads 0 through its clamp.

The queue condition reads each header queue's whole occupancy (head,
tail FIFO, macro and a macro read on its way) and the data queue's
(complete and partial lines, claims not yet read, reads on their way and
the window). Each queue forms its own ``occupied`` flag in the switched
domain, and the packer's idle flag takes their NOR ahead of its clamp
(section 15). ``+test=modes`` and ``+test=drains`` request the change to
bypass while a head is empty over a loaded tail, macro or data line, in
every class, and lose no message.

Release 1.0 read only the head counts and the complete lines, so a head
that the packer had just emptied counted as empty while the macro's next
word was on its way. There the picked words' fabric credits and open flit
held the change until the head had its next word (design review, MC-1).

Convert mode starts with the domain on when the mode changes to convert,
and when the domain reaches ON in convert mode. The device is then granted
64 link credits for classes 0, 2 and 3 and 32 for classes 1 and 4, at
most 15 a class in a cycle. When bypass mode starts, the bypass sequence
number restarts at 0 and the device is granted the fabric credits of
record.

6.3 Power sequence
------------------

The switched domain is powered by ``VDD_SW`` outside the block, on request
by ``pd_req``. The sequencer's states are listed in fcvt ports, formats and
registers, Table 11. A power-up starts when POWER_REQ is 1 and the domain
is off. The sequencer raises ``pd_req`` and waits for a rise of the
synchronized ``pd_pgood``. It then runs the switched clock with ``sw_rst``
held for 16 cycles, releases the reset and clears the isolation register
one cycle later (DR-15). A power-down starts when POWER_REQ is 0, the
domain is on and the block is in bypass mode. The sequencer sets the
isolation register, stops the switched clock and asserts ``sw_rst`` one
cycle later, drops ``pd_req`` and counts the domain off only once the
synchronized ``pd_pgood`` has fallen. The request and power-good form a
four-phase handshake, so a quick off and on cannot see a stale power-good.

The clamps are enabled only by the isolation register (DR-16). The
isolation register and the ``pd_req`` register are on no scan chain and
hold their values while ``test_mode`` is high (RC-3). Scan of the switched
chains therefore needs the domain powered up and released by the normal
sequence.

6.4 Scan and BIST
-----------------

Scan uses eight chains, and no chain crosses a domain or a clock. Chains 0
to 3 are switched, chains 4 to 6 are always-on on ``clk``, and chain 7 is
always-on on ``pclk``. ``scan_en`` forces the switched clock gate on
through its test enable, so that the switched chains shift whatever the
functional enable holds (RC-3). The reset synchronizers have no test
bypass, and their flops are on no scan chain. A test holds ``rst_n`` and
``prst_n`` high through shift and capture, so the synchronized resets stay
released (``rtl/fcvt_reset_sync.v``).

CTRL.BIST_START starts all twelve BIST engines. Each runs March C- on its
macro at one read or write a cycle, which takes ten operations a word, so
the replay buffer's 256 words take 2,560 cycles (2.3 us). BIST owns the
macros while it runs, so it is run only with the link idle. A switched
macro whose domain is off is reported as failing, since it was not tested.

7 Formats
=========

The bit layouts are given in fcvt ports, formats and registers, sections 3
to 5. The block uses them as follows:

* A 68-byte flit is handled inside the block as the 528-bit vector
  {H[15:0], slot 3, slot 2, slot 1, slot 0}. Only protocol flits are
  counted and acknowledged, and a replay-start flit carries its count in
  slot 0 bits [9:0].
* The CRC-16 of a 68-byte flit and of each 128-byte half use the same
  polynomial and bit order.
* A 256-byte flit has sixteen positions. Positions 1 to 6 and 8 to 14 take
  a header slot or a data chunk. Positions 7 and 15 take only a header slot
  of three units, with the half's formats and CRC.
* A header slot holds four 32-bit units. Each class takes one unit a
  message except D2H Req, which takes two and is stored as one word.
* An empty half, with all formats empty and every bit zero but its CRC,
  completes a flit whose second half failed in bypass mode.

8 Flow control
==============

8.1 Summary
-----------

Table 7 lists the flow-control mechanisms of the block.

.. list-table:: Table 7. Flow control
   :header-rows: 1
   :widths: 22 18 60

   * - Mechanism
     - Ports
     - Rule
   * - link credits, convert
     - ``rx_crd_*``
     - 64 words for classes 0, 2 and 3 and 32 lines for classes 1 and 4,
       granted when convert mode starts with the domain on. One credit
       returns for each word or line that leaves its queue.
   * - link credits, bypass
     - ``rx_crd_*``
     - the fabric credits of record, granted at bypass entry, then each
       fabric return two cycles later
   * - fabric credits
     - ``crd_*``
     - counters of record start at CRD_LIMIT, count down for each message
       sent (with its line for classes 1 and 4) and up for each return
   * - link acknowledgement
     - ``rx_ack_*``
     - one for each accepted flit, with its count or sequence number
   * - link retry
     - ``rx_retry_*``
     - from the expected count or number, repeated after TIMEOUT, link
       failed after TRIES
   * - fabric acknowledgement
     - ``tx_ack_*``
     - cumulative, frees the replay buffer
   * - fabric replay
     - ``tx_replay_*``
     - from a held flit, window of 32 flits

8.2 Fabric credits
------------------

The counters of record are in ``fcvt_credit`` in the always-on domain,
next to the ``crd_*`` port registers (DR-12). They count the returns in
both modes, the packer's picks in convert mode and the forwarded messages
by class in bypass mode. The packer runs its one-cycle loop on a local
copy (section 2.5), which loads from the record while the switched domain
is in reset and after bypass mode or a CRD_LOAD. A return and a pick of
one class in one cycle both count, and the pick uses only the credits held
before that cycle. The counters start at CRD_LIMIT after reset. A
CRD_LOAD, taken only in convert mode, moves each counter by the change of
its CRD_LIMIT since the last reset or load, on top of that cycle's picks
and returns, so the credits in use stay counted. Each class therefore
keeps the limit in force. Each counter is nine bits with a sign, so a load
may lower a limit below the credits in use at any time in convert mode.
The counter then stands below zero, at no less than the new limit less
255, until returns raise it again, and CRD_COUNTn reads 0 while it is
below zero (fcvt ports, formats and registers, section 6.3 and Table 9).

9 Latency
=========

9.1 Conversion
--------------

The conversion latency of a message is counted from the cycle in which the
beat that completes it is on ``rx_data`` (cycle 0) to the cycle in which
the first beat of its flit is on ``tx_data``, with the timer at zero,
credits available and ``tx_ready`` high. Table 8 gives the path, 12 cycles
for a message completed by beat 0 and 11 for one completed by beat 1,
against the specification's 17. Each unit's share is fixed in fcvt unit
boundaries, section 3.

.. list-table:: Table 8. Conversion latency
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Unit
     - Cycles
   * - port register
     - ingress
     - 1
   * - second beat, when the message ends in the first
     - crc68
     - 1
   * - CRC check, two stages
     - crc68
     - 2
   * - flit buffer, when empty (the flit passes on in the cycle of
       ``ck_valid``, from the check's flit register)
     - flitbuf
     - 0
   * - slot decode, lane extract, class steering
     - unpack
     - 2
   * - head FIFO register
     - hdrq
     - 1
   * - close-or-wait and slot pick
     - pack
     - 1
   * - slot crossbar into the open beat
     - pack
     - 1
   * - beat handed to the egress
     - pack
     - 1
   * - clamp, egress register, sequence number and CRC
     - egress
     - 1
   * - output register
     - egress
     - 1
   * - total
     -
     - 12

The margin of this path is 5 cycles. A message that joins a flit already
being sent takes the same path into a later beat, so the streaming of
section 2.6 keeps the figure for back-to-back single-message flits, where
closing whole flits would have passed 100 cycles (DR-01).

The bench's ``+test=latency`` measures 16 cycles (section 14.3), a margin
of one cycle, because its single-message flits also carry the data lines
of classes 1 and 4. Owed chunks go first (section 2.5), so a message that
finds the open flit's remaining positions taken by them waits for the next
flit, which accounts for the four cycles above Table 8.

9.2 Bypass
----------

The bypass latency is fixed at 8 cycles against the specification's 9,
counted from beat 0 on ``rx_data`` to beat 0 on ``tx_data`` with the egress
free and ``tx_ready`` high. Table 9 follows beat 0 and the check of half 0.

.. list-table:: Table 9. Bypass latency
   :header-rows: 1
   :widths: 12 50 38

   * - Cycle
     - Beat 0
     - Half 0
   * - 0
     - on ``rx_data``
     -
   * - 1
     - port register
     -
   * - 2, 3
     - corridor
     -
   * - 4
     - east buffer
     - beat 3 in the port register
   * - 5
     - east buffer
     - check registered at the west
   * - 6
     - load into the egress enabled
     - check at the east
   * - 7
     - egress register, sequence number written
     -
   * - 8
     - output register, on ``tx_data``
     -

The margin is one cycle. A gap in ``rx_valid`` inside a half would delay
the check and is excluded by the rule of section 3. A gap inside half 0
makes the half bad (fcvt ports, formats and registers, section 6.2).

10 Throughput
=============

The ingress takes a 68-byte flit in two beats, so it delivers at most one
flit every two cycles. The CRC check is pipelined at one beat a cycle. The
unpacker takes ``LANES`` messages and two chunks a cycle, so a flit with at
most 2 x ``LANES`` messages (6 at ``LANES`` = 3) and four chunks is taken in
two cycles. The packer fills two positions a cycle with up to four
messages each, and gathers messages of one class from several ingress
slots, so mixed-class slots cost no egress positions once the queues hold
a few messages of each class. The throughput figure is one 68-byte flit
every two cycles for flits with at most 2 x ``LANES`` messages, with
credits available, ``tx_ready`` high and no retry. ``LANES`` is 3, and the
figure holds only at that value, for which the head and tail FIFOs and the
link credits are sized.

The egress sets the ceiling (DR-03). A 256-byte flit takes 8 cycles and
carries 15 positions besides its header, while the ingress can deliver 16
slots in 8 cycles. Traffic that needs at most 15 positions every 8 cycles
is carried at the ingress rate indefinitely. Denser traffic is carried at
the ingress rate for bursts that the queues absorb, and at the egress rate
beyond them.

The sustained workload is S2M DRS read data. Table 10 derives its rates.
The device's link (x8 at 32 GT/s) delivers one 68-byte flit per 2.39
cycles.

.. list-table:: Table 10. DRS workload rates
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Ingress
     - Egress
   * - positions a line (four chunks and a share of a header slot)
     - 4.25 (four headers a slot)
     - 4.5 (two lines a slot)
   * - lines a flit, by positions (4 / 4.25 and 15 / 4.5)
     - 0.94
     - 3.33
   * - lines a flit, by data-capable positions (13 / 4)
     -
     - 3.25
   * - lines in 8 cycles at the link rate (8 / 2.39 x 0.94)
     - 3.15
     -
   * - lines in 8 cycles at one flit every two cycles
     - 3.76
     -

Positions 7 and 15 take no chunks, so the egress carries 3.25 lines a flit,
not the 3.33 that a count of positions alone gives. This is 3% above the
3.15 lines that the link rate needs, so the link rate is carried
indefinitely. A burst of 64 flits at one every two cycles brings 60.2 lines
in 128 cycles, while the egress sends 52, so the DRS part of the data queue
gains about 8 of its 32 lines. The queue drains again at about 0.1 line
every 8 cycles whenever the average falls back to the link rate. At the
burst rate the 32 line credits cover the 8 queued lines and a credit loop
of about 50 cycles through the device. The 32 fabric credits of a class
cover a fabric credit loop of about 80 cycles at the egress rate.

11 Clocks and timing budgets
============================

11.1 Clocks
-----------

Table 11 lists the clocks. The constraints name each clock after its port,
in all modes.

.. list-table:: Table 11. Clocks
   :header-rows: 1
   :widths: 12 34 16 38

   * - Clock
     - Period
     - Domain
     - Use
   * - ``clk``
     - 0.888 ns (1.125 GHz)
     - AO and SW
     - datapaths, registers, BIST at speed
   * - ``pclk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - AO
     - APB ``pclk`` side
   * - ``clk``, ``pclk``
     - 10.0 ns (100 MHz) in shift
     - all
     - scan shift

Both clocks may run slower than in Table 11, for bring-up or test. Away
from a reset of ``clk`` the APB handshake works at any ratio of the two
periods. An access that meets a reset of ``clk`` completes while the
``clk`` period is at most four ``pclk`` periods. The reset minimums of
section 5 hold while the ``pclk`` period is at least three ``clk`` periods
(5 ns against 2.66 ns at the rated periods), because the minimum of
``prst_n`` leaves the ``clk`` side one ``pclk`` cycle to see the request
fall and lower its acknowledgement, which takes three ``clk`` edges. With a
slower ``clk``, ``prst_n`` must last 4 ``pclk`` cycles plus 3 ``clk``
cycles. These bounds follow from the RTL, and the bench of record runs at
the periods of Table 11 only.

The switched clock ``sw_clk`` is ``clk`` behind one clock gate in the
always-on region next to the switched boundary, enabled by the power
sequencer and forced on by ``scan_en``. The tree of ``clk`` starts at its
south pin and feeds the always-on registers and the clock gate, behind
which the switched tree is built from switched cells. ``pclk`` has a small
tree in the corridor. The clock slew at each register clock
pin is held to the specification's 60 ps at the typical corner, and the
tree is built to meet it at the slow corner.

Table 12 lists the crossings between clocks. Each has its constraint and
its reason in the constraints of its mode.

.. list-table:: Table 12. Clock crossings
   :header-rows: 1
   :widths: 30 35 35

   * - Signal
     - Crossing
     - Constraint
   * - APB request and acknowledgement
     - two-flop synchronizers, four-phase handshake
     - asynchronous clock groups
   * - APB address, write data, read data
     - held stable by the handshake
     - maximum delay of one ``clk`` period
   * - ``pd_pgood``
     - two-flop synchronizer on ``clk``, not reset
     - maximum delay of one ``clk`` period (888 ps) into the first flop,
       no hold check, because the pin changes at any time and only the
       synchronizer reads it
   * - ``rst_n``, ``prst_n``
     - reset synchronizers, and a copy of ``rst_n`` on ``pclk``
     - asynchronous assertion, release timed
   * - ``test_mode``
     - static during functional modes
     - case analysis per mode

11.2 Logic budgets
------------------

Table 13 derives the logic budget of each path type at the slow corner.
It takes the period, the 27 ps setup uncertainty, a clock-to-output of
78 ps and a setup of 22 ps for the kit's flip-flops at SS, and the 5%
derate on the path. The macros' access (218 ps) and setup (50 ps) come
from typical-only models and carry the specification's 10% derate, so the
macro figures are estimates.

.. list-table:: Table 13. Logic budgets
   :header-rows: 1
   :widths: 26 54 20

   * - Path
     - Derivation (ps)
     - Budget
   * - flip-flop to flip-flop
     - (888 - 27 - 78 - 22) / 1.05
     - 725 ps
   * - macro to flip-flop
     - (888 - 27 - 240 - 22) / 1.05
     - 570 ps
   * - flip-flop to macro
     - (888 - 27 - 78 - 55 - 158) / 1.05
     - 540 ps

The macros need 50 ps of hold at all corners, since their model has no
other corner. About 2,100 macro input pins exist, of which about 1,440 are
driven (the register files' write masks are tied by the wrappers). With
five hold buffers each, they would add about 7,000 cells to the crowded
middle. The macros' clock pins are therefore taken from the register tree
at a point ahead of the registers that drive them, about 150 ps ahead at
SS (158 ps with its derate) and about 60 ps at FF. At FF a direct register
to macro path then has the flip-flop's clock-to-output of about 20 ps and
the 60 ps offset against the 55 ps hold and 8 ps uncertainty, with no delay
cells. The offset costs the paths into a macro, as in Table 13, and is
returned to the macros' read paths, which the 570 ps budget does not
count.

The close-or-wait loop holds a multiplexer, a round-robin pick and the
count and fill updates, inside the 725 ps budget. The CRC-16 check takes
two stages. The egress CRC of a half is accumulated one beat a cycle.

11.3 Port budgets
-----------------

Table 14 gives the logic left inside the block at each port, from the
specification's port budgets, with the flip-flop figures of section 11.2.
Each input except ``tx_ready`` is registered at its pin, and each output
comes from a register next to its pin.

.. list-table:: Table 14. Port budgets
   :header-rows: 1
   :widths: 34 16 34 16

   * - Port
     - External
     - Derivation (ps)
     - Inside
   * - ``rx_*`` inputs
     - 400 ps
     - (888 - 400 - 27 - 22) / 1.05
     - 418 ps
   * - ``rx_*`` outputs
     - 400 ps
     - (888 - 400 - 27) / 1.05 - 78
     - 361 ps
   * - ``tx_ready`` to the skid enables
     - 445 ps
     - (888 - 445 - 27 - 22) / 1.05
     - 375 ps
   * - ``tx_*`` and ``crd_*`` inputs
     - 445 ps
     - as ``tx_ready``
     - 375 ps
   * - ``tx_*`` outputs
     - 445 ps
     - (888 - 445 - 27) / 1.05 - 78
     - 318 ps
   * - ``apb_*`` outputs
     - 2.0 ns
     - (5000 - 2000 - 27) / 1.05 - 78
     - 2.75 ns

``tx_ready`` fans out to about 770 enables of the output register and the
skid buffer, which the 375 ps hold with a buffer tree of four levels.

12 Floorplan
============

12.1 Size
---------

The outline is a rectangle twice as wide as it is tall at 54% starting
utilization, counted as standard cells after synthesis plus macros over
the core. Table 15 derives the contents of each domain from the first
estimates of Table 1, with 0.36 um2 for each scan flip-flop (``SDFHx1``)
and 0.08 um2 for each other cell on average. The counts are estimates,
and the outline was fixed at RTL freeze from the synthesized area.

.. list-table:: Table 15. Contents by domain
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - SW (um2)
     - AO (um2)
     - Total (um2)
   * - flip-flops (12,550 and 8,200)
     - 4,520
     - 2,950
     - 7,470
   * - other cells (32,700 and 14,550)
     - 2,620
     - 1,160
     - 3,780
   * - macros (11 and 1)
     - 5,410
     - 2,790
     - 8,200
   * - contents
     - 12,550
     - 6,900
     - 19,450
   * - area at 54%
     - 23,240
     - 12,780
     - 36,020

The estimate gives a die of about 268 by 134 um (35,910 um2). The first
synthesis gave 21,847 um2 with the macros, so the first outline was 287.8
by 143.9 um (run record place_fcvt).

The RTL was frozen on 2026-12-24 at commit 000d8fa (README, section 1).
Synthesis of the frozen RTL gives 104,645 standard cells, 22,008 of them
flip-flops, and the 12 macros, 104,657 instances in all, with 23,519.4 um2
including the macros. The cell count is that of the size check of the
whole sign-off run s5, and the instance count and area are synthesis's own
report of the netlist that s5 read (run record synth_counts, section 6).
At 54% the core needs 43,554 um2. With rows of 0.27 um, sites of 0.054 um
and 1.08 um between core and die, a 2:1 core of 545 rows is 296.46 by
147.15 um (43,624 um2, 53.9%), and the die is 298.62 by 149.31 um. Later
RTL changes need a failing test, a report or a review behind them. Commit
acab079 changed one line of the RTL after the freeze and left the netlist
unchanged (run record signoff_fcvt, section 2).

These 104,645 cells are the planned size, about twice the requirements'
estimate of 50,000 and 36,645 cells above the 68,000 of the first
estimates in Table 1. The flip-flops are 6% above their estimate, while
the other cells grew from 47,250 to 82,637, in the selects ahead of the
registers and in the multi-word datapaths between them. The kit has no
flip-flop with a load enable, and 17,827 of the 22,008 flip-flops load
under an enable (by the register names that synthesis gives), so each of
them holds its value through a select cell ahead of it. Table 15a gives
the growth of each unit and its reason, largest first.

.. list-table:: Table 15a. Growth of the planned size over the first estimate
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Cells
     - Reason
   * - ``fcvt_hdrq`` (5)
     - +19,042
     - The fix of DR-02 keeps a head FIFO of 8 words and a tail FIFO of
       16 words in flip-flops for each class. Each head entry is written
       from the macro, from the tail through a four-stage rotation of all
       16 tail words, or from any of the ``LANES`` words of the cycle,
       and each tail entry from any of those words. The D2H Req queue has
       64-bit words and 11,239 cells, against 5,931 to 6,284 for each of
       the others. Commit 63beab4, which deepened the tail from 8 to 16
       words, took synthesis from 92,080 to 104,657 cells.
   * - ``fcvt_bypass``
     - +8,455
     - The 20-beat east buffer of RC-4 holds 5,120 flip-flops, and the
       corridor five stages of 256 bits. The estimate's 5,900 flip-flops
       covered most of these, but not the buffer's read select, which
       takes any of 20 beats of 257 bits, or the write select of every
       buffer bit.
   * - ``fcvt_flitbuf``
     - +4,949
     - The oldest flit stands in entry 0, and entries move up on a pull,
       so each of the 2,112 entry bits selects the new flit, the entry
       above or its own value, and the output selects between entry 0 and
       the incoming flit.
   * - ``fcvt_pack``
     - +2,839
     - The two slots of each cycle read any of the eight head words of
       each of the five classes (2,560 bits) at the queues' read
       pointers. The two pending-image wrappers add a BIST select on 256
       bits each (532 cells).
   * - ``fcvt_dataq``
     - +1,174
     - The two chunks of a cycle are steered to the even and odd macro
       pairs, and the two 128-bit window registers load from either
       pair's read data or from each other, so 256 bits have selects on
       both sides of the macros. The four macro wrappers add their BIST
       selects (324 cells). The unit has 380 flip-flops against the 700
       estimated.
   * - ``fcvt_mbist`` (12)
     - +1,055
     - The engines of the three 256-bit macros (pending image and replay
       buffer) generate and compare 256-bit words, with 601 to 632 cells
       and 275 to 277 flip-flops each, against 240 to 251 cells and 83 or
       84 flip-flops for a 64-bit macro.
   * - ``fcvt_egress``
     - +637
     - The replay wrapper's BIST select on 256 bits (267 cells). The unit
       itself is 6% above its estimate.
   * - ``fcvt_unpack``
     - +627
     - 7% above the estimate, with 1,752 flip-flops against 1,200. No
       single structure accounts for it.
   * - ``fcvt_crc68``
     - +405
     - 10% above the estimate, with fewer flip-flops than estimated. No
       single structure accounts for it.
   * - top level
     - +46
     - Three reset synchronizers, the switched clock gate, the four
       scan-out clamps of commit 63beab4 and 29 cells that synthesis left
       at the top level, none of them in the first estimates.
   * - ``fcvt_ingress``, ``fcvt_apb``, ``fcvt_iso``, ``fcvt_power``,
       ``fcvt_mbist_ctl``, ``fcvt_credit``
     - -2,584
     - Smaller than estimated (Table 1).

The sign-off limits give 100,000 cells, twice the requirements' estimate,
as the planned figure, and the size check allows 1.5 times that, 150,000
cells. The check counts the netlist without buffers and ties, 104,281
cells in s5 (run record synth_counts, section 6).

12.2 Regions
------------

Data flows west to east. The switched region lies at the north between a
west always-on column and an east always-on column, over a south corridor
that carries the bypass path and the credit forwarding on always-on cells.
Table 16 gives the regions of the first floorplan.

.. list-table:: Table 16. Regions
   :header-rows: 1
   :widths: 22 22 14 42

   * - Region
     - Size (um)
     - Utilization
     - Contents
   * - west column (AO)
     - 20 x 134
     - 18%
     - ingress, bypass half checks, west clamps
   * - corridor (AO)
     - 198 x 24
     - 55%
     - bypass pipeline, east buffer, APB, power, BIST control, south
       clamps
   * - east column (AO)
     - 50 x 134
     - 57%
     - replay macro, egress, credit, east port registers, east clamps
   * - switched region
     - 198 x 110
     - 58%
     - the SW units and their 11 macros

The always-on region as a whole is at 49% and the switched region at 58%,
within ten points of each other (DR-13). Each width is set by a bound. The
west column needs a whole bump pad over it (section 13), so it cannot be
narrower than 20 um, although its logic would fill 7 um. The corridor
carries about 330 signals west to east, which take about 18 um on half the
tracks of M4 and M6. It also holds a row of pads that reach 18 um from the
south edge, so it is 24 um tall. The east buffer lies in the corridor's
east half and spreads west as far as the density needs. This east end is
the densest part of the always-on region. The east boundary must run
between pad columns, from 198 to 227 um, and lies at 218 um. The switched
region's contents ask for 23,240 um2 at 54%. It gets 21,780 um2, since a
narrower east column could not hold the replay macro with the egress. The
boundary is moved at the first placement from the region report, keeping
the two domains within ten points.

Some always-on nets still run straight from the west column to the east
column over the switched region (such as an input of the bypass pipeline, 230
um). No always-on buffer may stand in the switched region, so each keeps
one driver over its whole length, and the layout gives every buffer
weaker than BUFx12f on a net whose pins span more than 200 um a BUFx12f
(``flow/long_nets.tcl``). With it the worst slew at SS is 294 ps against
the 320 ps limit.

12.3 Macros and pins
--------------------

The macros' pins are on one vertical edge (M4). Macros are placed R0 or MY
only, with their pins toward the logic that uses them. The nine queue
macros stand flush with the north edge of the switched region, in pairs
whose pin edges face each other across one shared channel. The two
pending-image macros stand one above the other at the east end of the
switched region (33.25 by 93.6 um), with their pins facing the packer to
the west. The packer's beat bus passes south of them to the clamps at the
east boundary. The replay macro stands flush with the north and east edges
of the core (its origin at x 264.29 um, y 64.22 um in the layout of
record), with its pins facing the egress logic, and the east port registers stand below it. The clamps stand
in the always-on region next to the boundary that their signal crosses.

The west edge carries 321 pins (``rx_*``), the east edge 306 (``tx_*`` and
``crd_*``) and the south edge 105 (APB, power, test, clocks and resets),
as ``fcvt.pins`` of the s5 hand-off lists them. Every west and east pin is
on M4 and every south pin on M5, at a least pitch of 0.096 um. The replay
macro blocks the upper 84 um of the east edge, so the east pins are placed
below it, from y 8.556 to 62.892 um (``flow/pins.tcl``).

Signals use M1 to M7. M8 and M9 carry only power.

13 Power grid and IR drop
=========================

13.1 Grid and bumps
-------------------

The grid has M1 and M2 rails, M5 straps over the macros' M4 power pins, M6
and M7 straps and a dense M8 and M9 mesh. The switched grid's M5 straps
stand at half the always-on pitch, so that the M4 rails of each queue
macro meet three straps of each net. They are narrow, because each
strap's via stacks to the M2 rails close the M3 tracks under it. The M8
and M9 straps are the widest that keep the 1 um spacing of wide wires on
those layers at a 5.4 um pitch. The supply nets are ``VDD`` (always-on),
``VDD_SW`` (switched) and a shared ``VSS``, joined in metal across the
domain boundary. The ``VDD_SW`` grid covers only the switched region.

Bumps are on the chip's 45 um grid, with pads of about 16 um. The block
stands on the grid with its first bump column 14.0 um and its first row
12.4 um from its west and south edges, the offset that centres the pads
on the frozen outline and keeps a whole pad over the corridor. That
gives seven columns (14 to 284 um) and three rows (12.4 to 102.4 um), 21
bumps in all. Each pad lies wholly inside one region (DR-14). Ten bumps
fall over the switched region, five carrying ``VDD_SW`` and five
``VSS``. The other eleven fall over the always-on region, three in the
west column, five in the corridor and three in the east column, and five
of them carry ``VDD`` and six ``VSS``. Pads alternate between supply and
ground, and each always-on column keeps a ``VDD`` pad. The share of the
switched region's pads given to ``VDD_SW`` is set from each rail's
computed drop, since ``VSS`` is also fed from the always-on bumps. Each bump is given to
sign-off as source points on the M9 straps under its pad.

Table 16a lists the straps of both grids. Each pitch holds one strap of
the supply and one of ``VSS``. The dense straps carry the current from
the north row of pads to the macros of the north row. Further south they
take the signals' tracks: M6 and M7 directly, and M3 under each M5
strap's via stacks to the M2 rails. There only every third pair of M6 and
M7 straps and every second pair of switched M5 straps runs on
(``flow/pdn_trim.tcl``), and straps over a macro that reaches south of
the band's edge stay whole. The edges are 80.1 um for M7, 90.9 um for M6
(just south of the north row's pads) and 112.5 um for M5 (just south of
the macro row). In the layout of the untrimmed grid, global routing left
194 gcell edges over capacity, and with the trim 9 (run s5,
runs/route_fcvt.rst, section 10).

.. list-table:: Table 16a. Power straps
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - Layer
     - Grid
     - Width
     - Pitch
     - Direction
   * - M5
     - always-on
     - 0.120 um
     - 5.4 um
     - vertical
   * - M5
     - switched
     - 0.216 um
     - 2.7 um north of 112.5 um and over the pending image, 5.4 um
       elsewhere
     - vertical
   * - M6
     - both
     - 0.288 um
     - 1.8 um north of 90.9 um, 5.4 um south of it
     - horizontal
   * - M7
     - both
     - 0.608 um
     - 1.8 um north of 80.1 um and over the east macros, 5.4 um elsewhere
     - vertical
   * - M8
     - both
     - 1.600 um
     - 5.4 um
     - horizontal
   * - M9
     - both
     - 1.600 um
     - 5.4 um
     - vertical

13.2 IR budget
--------------

The specification's IR limit is 3% per rail at 1.25 times the power of
the full-rate DRS workload in convert mode. Static drop scales with
current, so each net is held to 3% / 1.25 = 2.4% at the workload's
power. The plan aims at 2.0% on each net, shared as 0.8% in the bumps and
the M8 and M9 mesh, 0.6% in the M5 to M7 straps and vias and 0.6% in the
rails. The always-on rail must also meet the limit in full-rate bypass.

Table 17 gives the power estimates. The SRAM figures are the
specification's estimates (3 mW for each 1R1W register file, 4 mW for each
64x256 and 6 mW for the 256x256). The cell figures are estimates from the
flip-flop counts. Sign-off's power check takes the activity of the
workload instead (section 14.3).

.. list-table:: Table 17. Power estimates at the workload
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - SW
     - AO, convert
     - AO, bypass
   * - SRAM (estimate)
     - 35 mW
     - 6 mW
     - 6 mW
   * - cells (estimate)
     - 15 mW
     - 7 mW
     - 10 mW
   * - total
     - 50 mW
     - 13 mW
     - 16 mW
   * - current at 1.25 times, 0.7 V
     - 89 mA
     - 23 mA
     - 29 mA
   * - current a supply bump
     - 18 mA (5 bumps)
     - 5 mA (5 bumps)
     - 6 mA (5 bumps)

A ``VDD_SW`` bump carries about three times the current of a ``VDD`` bump.
The grid was therefore checked by an early IR analysis at the first
placement, with the SRAM estimates and the placed cells' estimated power
(run record place_fcvt, section 4), and sign-off repeats the analysis in
both workloads.

13.3 Vt
-------

LVT is the primary flavor, for flip-flops, clock buffers, fill and taps.
SLVT is used on critical paths, on at most 32% of instances.

14 Verification and targets
===========================

14.1 Testbench runs
-------------------

The self-checking top-level testbench is written from this specification
independently of the RTL, and checks the block against a reference model. Table
18 lists its runs. The figures ``convert_latency_cycles``,
``bypass_latency_cycles`` and ``flit_cycles`` are printed only by runs that
meet the conditions of their definitions.

.. list-table:: Table 18. Testbench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - ``+test=workload``
     - DRS read data at the link rate with bursts of 64 flits at one every
       two cycles, including all-data flits. It prints ``flit_cycles`` for
       the bursts and gives the activity for power.
   * - ``+test=latency``
     - back-to-back single-message flits at timer zero, printing
       ``convert_latency_cycles`` over all messages, and FILL_TIMER at 255
       with one message and with full beats
   * - ``+test=dense``
     - flits of 2 x ``LANES`` messages of mixed classes in bursts of 64 at
       one every two cycles, printing ``flit_cycles``, flits of sixteen
       header messages, data-dense flits, egress-limited, and reserved
       kinds, formats and tags, malformed D2H Req and idle flits, all with
       no message lost
   * - ``+test=credits``
     - credit gaps mid-stream on classes 0, 2 and 3 at 2 x ``LANES``
       messages a flit, a long stall and recovery, each class run down to
       zero credits, one data class stalled while the other spends its
       credits
   * - ``+test=retry``
     - CRC errors, errors on replayed flits, error bursts, time-outs, a
       device that serves a re-issued request twice, link failure and
       CTRL.LINK_CLEAR, TRIES and TIMEOUT at 0, a time-out shorter than the
       round trip, framing errors, a replay start ahead of the expected
       count, a device with a small retry buffer, and saturating counters
   * - ``+test=replay``
     - fabric acknowledgements and replays in convert mode, an
       acknowledgement that meets a replay, flits dropped by the fabric, a
       replay request during a replay, requests for flits not held, and
       short and long ``tx_ready`` stalls
   * - ``+test=bypass``
     - bypass traffic at full rate with gaps between halves, printing
       ``bypass_latency_cycles``, a fabric replay of 32 flits,
       ``tx_ready`` low for 20 cycles mid-flit, and a change back to
       convert mode with fabric credits outstanding
   * - ``+test=bypass_errors``
     - a bad first half, a bad second half, both, and bad halves in the
       replayed flit, sequence numbers behind and ahead of the expected
       one, a device that breaks the half framing (``rx_valid`` low inside
       half 0, and ``rx_sof`` in place of beats 2, 4, 5, 6 and 7, for the
       next flit and for the same flit restarted) with the latency held at
       8 cycles, link failure, and time-outs with a device that serves both
       requests
   * - ``+test=modes``
     - mode changes both ways with fabric credits outstanding, power
       sequences with a power controller that lags both ways, a quick off
       and on, POWER_REQ changed during a power-up and held low in convert
       mode, ``test_mode`` with ``scan_en`` in bypass mode with the
       domain off and on, and a change to bypass while one class drains
       its header macro after withheld fabric credits, for each class, with
       the request landing from three cycles before to three cycles after
       the head first empties
   * - ``+test=resets``
     - each reset alone and both together in mid-traffic, at their minimum
       lengths, from a random start state and in each cycle of an APB
       crossing, with an access in the first cycle after each reset, the
       first of which reads BIST_RESULT and STATUS
   * - ``+test=registers``
     - all registers, unmapped addresses and the outcomes of requests
       that meet
   * - ``+test=bist``
     - memory BIST on all macros, with the switched domain on and off

Other runs cover what the testbench cannot. The gate-level checks of the
final netlist (``make gl``) are a four-state simulation with the switched
domain forced unknown under isolation and ``test_mode`` raised in bypass
mode, in which no always-on flip-flop or output may be unknown
(``gl-iso``), a scan shift through each chain (``gl-scan``), a reset from
an unknown state, after which no control output may be unknown
(``gl-reset``), and memory BIST on every macro (``gl-bist``). Each of them
fails on a bad input of its own (``make gl-cases``). The early IR
analysis, the region report of the first placement and the first placed
timing report complete the list.

14.2 Protocol models
--------------------

The link retry and the fabric replay rules were model-checked with two
small Murphi models, which ``make model`` runs outside CI (fcvt protocol
models). The first, ``link.m``, covers the messages of both links with
counts modulo 8 and a replay window of three flits, and treats an
unexpected message as an error. The second, ``pipeline.m``, follows the
packer's credit loop cycle by cycle, with its eligibility table, returns
and CRD_LOAD, together with the mode controller and the power sequencer.
Both check order, loss, duplication and deadlock.

Table 18a gives the run of ``make -C model`` on the models of commit
5d19df2, on four threads with a time-out of 600 s for each model and case.
The whole target, builds and cases included, took 6 min 5 s.

.. list-table:: Table 18a. Protocol model runs (commit 5d19df2)
   :header-rows: 1
   :widths: 16 18 18 12 36

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``link.m``
     - 3,756,188
     - 20,120,439
     - 86 s
     - no error, 10 covers hit
   * - ``pipeline.m``
     - 225,534
     - 9,371,140
     - 213 s
     - no error, 18 covers hit

In the same run each of the thirteen cases, a model with one of its rules
undone or with one fault more, failed with the message expected, each in
about a second.

The models pass only with five rules that the documents did not state
when the models were written (fcvt protocol models, sections 5.1 to 5.5).
Table 18b gives where each rule stands now.

.. list-table:: Table 18b. Rules found by the protocol models
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Rule
     - Where it stands
   * - 5.1
     - An acknowledgement that frees the next flit of a replay moves the
       replay to the oldest held flit, or ends it when none is left.
     - fcvt ports, formats and registers, section 6.3, tested by
       ``+test=replay``
   * - 5.2
     - The packer's local credit copy loads from the record in bypass
       mode.
     - section 2.5, and fcvt unit boundaries, section 2.7
   * - 5.3
     - The mode controller takes the packer as idle while the switched
       domain is isolated.
     - section 6.2, and fcvt unit boundaries, section 2.11
   * - 5.4
     - A change to bypass mode waits until no message is held in the
       conversion path.
     - fcvt ports, formats and registers, section 8, which requires every
       queue empty and 16 cycles without a beat on the link
   * - 5.5
     - A CRD_LOAD moves each counter by the change of its limit, and the
       local copy holds no credit in the load's cycle and loads from the
       record in the next, also after a load in the last cycle of
       ``sw_rst``. A counter lowered below the credits in use stands
       below zero and allows no pick.
     - fcvt ports, formats and registers, section 6.3 and Table 12,
       sections 2.5 and 8.2, and fcvt unit boundaries, sections 2.7 and
       2.8

The link model also showed that a retry time-out shorter than the device's
retry round trip fails the link on a single error (case 5.7). fcvt ports,
formats and registers, section 6.1, now states that TIMEOUT must exceed
the round trip. The bench runs ``+test=replay``, ``+test=retry`` and
``+test=credits`` hold the tests that fcvt protocol models gives for
cases 5.1, 5.6, 5.7 and 5.8.

The models are small, and fcvt protocol models, sections 2.5 and 3.3,
lists what they leave out. ``link.m`` leaves out the contents of flits,
the link credits, framing errors, CTRL.LINK_CLEAR, the error counters,
bypass mode, beats, ``tx_ready`` and the single port of the replay
buffer. ``pipeline.m`` leaves out the data chunks, the header queue's tail
and macro, the unpacker and the units before it, classes 2 to 4, the link
credits, the slot crossbar, the egress's replay and window, fill timer
values above 1 and the timing of APB accesses. Neither model covers the
device link in bypass mode, with its framing rules. In ``pipeline.m`` the
device stops before each write of MODE_REQ, so the 16 quiet cycles before
a mode change are not exercised, and only the limits 2 and 1 are
loaded.

14.3 Targets
------------

Table 19 lists the targets with their measured figures, each with the run
that made it. s5 is the whole sign-off run of commit 5fc2e11 (run record
signoff_fcvt, section 5). Its bench passed the twelve runs of Table 18,
with ``+test=bypass_errors`` as it stood before the framing cases were
added. The bench of commit 97919ce, which has those cases, passed all
twelve runs with the same figures (fcvt runs). The figures of the routed layout are marked
(s5). The release runs r1 of commit fbc765c and r2 of commit 35a209c
(release 1.0), on the same layout rebuilt from a clean clone, gave the
same figures (run record signoff_fcvt, sections 9 and 10).

.. list-table:: Table 19. Targets
   :header-rows: 1
   :widths: 28 20 20 32

   * - Target
     - Limit
     - From
     - Measured
   * - conversion latency
     - at most 17 cycles
     - ``+test=latency``
     - 16 cycles (s5 bench), from owed data chunks ahead of a message
       (section 9.1)
   * - bypass latency
     - at most 9 cycles, fixed
     - ``+test=bypass``
     - 8 cycles over 248 flits, constant (s5 bench)
   * - flit rate, at most 2 x ``LANES`` messages
     - at most 2.0 cycles a flit
     - ``+test=workload``
     - 2.0 cycles (s5 bench, eight bursts of 64 flits)
   * - setup, all modes, SS
     - no negative slack
     - sign-off timing
     - +42.2 ps (s5)
   * - hold, all modes, SS and FF
     - no negative slack
     - sign-off timing
     - +24.4 ps at SS and +6.8 ps at FF (s5)
   * - static IR drop, each net
     - 2.4% at workload power
     - sign-off IR, both workloads
     - ``VDD`` 1.31%, ``VDD_SW`` 2.22% and ``VSS`` 2.31% at 176.2 mW in
       the DRS workload, and ``VDD`` 1.30%, ``VDD_SW`` 2.17% and ``VSS``
       2.27% at 165.4 mW in the bypass workload (s5)
   * - SLVT share
     - at most 32% of instances
     - final-layout check
     - 7.5%, 9,093 of 121,211 cells (s5)
   * - starting utilization
     - 54%
     - synthesized area over the core
     - 53.9% (section 12.1), and 60.5% after routing (s5)
   * - synthesized cells
     - at most 150,000
     - sign-off
     - 104,645 (s5 size check)
   * - memory BIST on the final netlist
     - all macros pass
     - ``+test=bist``, ``gl-bist``
     - ``+test=bist`` passes (s5 bench), and ``gl-bist`` passes on the s5
       netlist with all 12 macros
   * - four-state run under isolation
     - no unknown at AO flip-flops or outputs
     - ``gl-iso``
     - no unknown in 2,000 cycles after the power-down, with
       ``test_mode`` low and high (s5 netlist)

15 ECO 1.1
==========

Release 1.1 is release 1.0 with one functional ECO made on its routed
database. The RTL and bench of release 1.0 stay as they are, and the ECO's
changes to them are patches in ``eco/`` that the build applies to a copy
(``make eco-src``). Release 1.0's database still rebuilds byte for byte
(``make release-1.0``, against ``runs/release_1.0.sha256``).

15.1 Changes
------------

The ECO makes two changes, which Table 20 lists.

.. list-table:: Table 20. Changes of ECO 1.1
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Release 1.0
     - Release 1.1
   * - Queue condition of the mode change (section 6.2)
     - head counts and complete lines only
     - every queue's whole occupancy, combinational in PD_SW, into
       ``pk_idle`` ahead of its clamp (``eco/01_queue_occupancy.patch``)
   * - Supply of ``scan_in[3:0]``
     - first cells in PD_SW, so the ports relate to ``VDD_SW``
     - a port buffer on ``VDD`` in the always-on corridor beside each
       south pin, so all 732 signal pins relate to ``VDD``

No register is added, so the clock trees keep their sinks and the scan
chains their lengths and order. A port buffer is no scan cell, and its
output enters PD_SW as the other always-on signals into the switched units
do, without a clamp. The bench gains the run ``+test=drains``
(``eco/02_mode_drain_classes.patch``), which requests a change to bypass
during a drain of each class in turn. The sign-off takes at most 12 bench
runs, so this run stands in the ECO's own tests (``tests/eco.mk``) on the
patched RTL and on both of its netlists.

15.2 How the ECO is made
------------------------

``make eco`` works on release 1.0's routed database. It synthesizes the
patched copy with the same script, copies the fan-in cone of the
``pk_idle`` clamp's input from the new netlist into the database (the cone
ends at registers, whose names match, and the clamp is a kept cell of the
same name in both), removes the gates of the old cone that then drive
nothing, and inserts the four port buffers. Only new and resized cells
are legalized, with every other cell locked. The changed nets are routed
again by incremental global and detailed routing, and fill, supply
connections and the final reports follow. The clock trees are not
rebuilt.

The sign-off configuration ``signoff/fcvt_eco.toml`` includes the same
limits and names the patched RTL, its netlist and the ECO's layout. Its
frozen table starts from release 1.0's routed database and keeps the
ports, pins, pin order, outline, clock trees and placement, with the
removed gates listed. The gates that the stage only resizes keep their places,
so the frozen check needs no entry for them. Its own goals are at most 200
cells added and none moved.

15.3 Timing budget
------------------

The new terms take the route of the head counts, from the queue rows along
the north edge to the packer, then through the clamp to the mode
controller in the south corridor. With ideal wires at SS, the worst path
through the clamp is 433.2 ps in release 1.0's netlist and 513.8 ps in the
patched one. Release 1.0's layout has 103.5 ps of slack on that path at SS
in the flow's extraction, which leaves room for the added levels.


16 CRD_LOAD and APB reset mends (layout v14)
============================================

The design after release 1.1 mends three faults of the always-on domain,
and is laid out by a whole run of the flow (variant v14) instead of a
second ECO. The RTL and bench of release 1.0 stay as they are. The mends are
patches in ``eco/``, applied after ECO 1.1's, and their tests are the
bench patches ``eco/05_load_reset_cases.patch`` and
``eco/07_credit_owed_cases.patch`` and the unit benches in
``tests/eco/unit`` (fcvt design review, Table 3).

16.1 Changes
------------

Table 21 lists the changes against release 1.1.

.. list-table:: Table 21. Changes after release 1.1
   :header-rows: 1
   :widths: 22 38 40

   * - Change
     - Release 1.1
     - Layout v14
   * - CRD_LOAD (section 8.2, ``eco/03_credit_load.patch``,
       ``eco/06_credit_owed.patch``)
     - the counters of record load CRD_LIMIT, dropping the credits in
       use and that cycle's take and return; the packer's copy loads the
       record in the load's cycle; each count is eight bits
     - each counter moves by the change of its limit, with the limit in
       force held per class in ``fcvt_credit``; the copy holds no credit
       in the load's cycle and loads in the next, also after a load in
       the last cycle of ``sw_rst``; each count is nine bits with a sign,
       so a limit lowered below the credits in use leaves the counter
       below zero
   * - APB at a reset of ``clk`` (section 5, ``eco/04_apb_reset.patch``)
     - the ``pclk`` side reads the reset's copy ``rst_pclk`` as data,
       ``apb_pready`` is withdrawn when ``rst_n`` falls, and an access
       whose ready was withdrawn is repeated with a second ready
     - ``rst_pclk`` reaches the decisions through an ``fcvt_sync``,
       ``apb_pready`` is a register, a waiting request is withdrawn and
       made again, and an access ended on an acknowledgement from before
       the reset is repeated without a transfer; the ``clk`` side takes a
       request only after seeing it low since its reset, and answers a
       request made again without a second access when it has served it
   * - Supply of ``scan_in[3:0]``
     - a port buffer on ``VDD`` inserted by the ECO stage
     - the flow keeps every cell with an input on a port's net out of
       PD_SW (``flow/domains.tcl``), so the port buffers stand on ``VDD``
   * - Scan chain ends (``flow/scan_stitch.tcl``)
     - each chain ends on the last flop of its walk by location that is no
       synchronizer's first stage, with or without a reset
     - each chain ends on the flop nearest the end of its walk that its
       domain's reset sets: ``sw_rst`` for chains 0 to 3, the
       synchronized ``rst_n`` for chains 4 to 6 and the synchronized
       ``prst_n`` for chain 7. The last flop drives ``scan_out`` in
       function too, so the switched chains' ``scan_out[3:0]`` are known
       from the power-up on
   * - Layout
     - release 1.0's routed database with the ECO's cells
     - a whole run of the same floorplan, grid, placement, clock tree,
       routing and repair scripts on the patched netlist, with the
       chain-end rule above

16.2 Build and sign-off
-----------------------

``make layout`` synthesizes the patched copy (``make eco-synth``) and runs
the flow to the repaired final layout of variant v14. The sign-off
configuration ``signoff/fcvt.toml`` names the patched copy, its netlist
and that layout, with the same limits. ``make signoff`` runs the sign-off
command, the project's own checks on the final netlist and the patched
copy's tests (``tests/eco.mk``); among the own checks, the floorplan and
scan check misses any chain whose last flop its domain's reset does not
set. The whole sign-off run s10 of commit 7398fed on layout v14 ended
SIGNOFF PASS with nothing pending, and every own check passed, the
four-state isolation check ``gl-iso`` among them (run record v14_fcvt,
sections 5 and 6). Release 1.0 and ECO 1.1 (``tools/eco.mk``,
``flow/eco_*``, ``signoff/fcvt_eco.toml``) are rebuilt and signed off by
``make signoff`` at commit c055254.
