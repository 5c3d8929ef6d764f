.. ==========================================================================
.. interface.rst : ports, formats and registers of fcvt
.. ==========================================================================

===================================
fcvt ports, formats and registers
===================================

fcvt has one clock for its datapaths (``clk``), one for its register
interface (``pclk``) and four interfaces: the device link at the west edge,
the switch fabric at the east edge, APB and power control at the south edge,
and the scan ports. This document gives every port and register, the two
flit formats as the block uses them, and the outcome wherever two requests
can meet on one resource. Behaviour that is not listed here is not part of
the interface.

1 Conventions
=============

Every signal is active high unless its name ends in ``_n``. Every port
except ``pd_pgood``, ``rst_n`` and ``prst_n`` is synchronous to the clock
given in its table. A transfer on a valid-only interface takes place in
each cycle in which the valid bit is sampled high at a rising edge of
``clk``. A transfer on the egress takes place in each cycle in which both
``tx_valid`` and ``tx_ready`` are high.

The five message classes are numbered as in Table 1. Every per-class bus
is indexed by this number, with four bits a class in the count buses
(class c in bits ``[4c+3:4c]``).

Table 1 lists the classes.

=====  ===========  =============  ========  ===================
Class  Name         Direction      Tag       Carries a data line
=====  ===========  =============  ========  ===================
0      S2M NDR      memory         1         no
1      S2M DRS      memory         2         yes
2      D2H Req      cache          3         no (two units)
3      D2H Rsp      cache          4         no
4      D2H Data     cache          5         yes
=====  ===========  =============  ========  ===================

2 Ports
=======

2.1 West edge: device link
--------------------------

The device link is synchronous to ``clk``. The inputs carry 68-byte flits
in convert mode and 256-byte flits in bypass mode.

Table 2 lists the west ports.

=====================  ===  =====  ===============================================
Port                   Dir  Width  Function
=====================  ===  =====  ===============================================
``rx_valid``           in   1      beat valid; the device can't be stalled
``rx_sof``             in   1      first beat of a flit
``rx_data``            in   272    beat; bits [271:256] unused in bypass mode
``rx_ack_valid``       out  1      one accepted flit is acknowledged
``rx_ack_seq``         out  10     count (convert) or sequence number (bypass)
                                   of the acknowledged flit
``rx_retry_valid``     out  1      retry request, one cycle
``rx_retry_seq``       out  10     first flit to be replayed
``rx_crd_valid``       out  5      link credits returned, one bit a class
``rx_crd_count``       out  20     credits returned this cycle, four bits a class
=====================  ===  =====  ===============================================

2.2 East edge: switch fabric
----------------------------

The egress is synchronous to ``clk``. A beat on ``tx_data`` stays unchanged,
with ``tx_valid`` high, until a cycle in which ``tx_ready`` is high.
``tx_valid`` can fall between beats of a flit.

Table 3 lists the east ports.

=====================  ===  =====  ===============================================
Port                   Dir  Width  Function
=====================  ===  =====  ===============================================
``tx_valid``           out  1      beat valid
``tx_sof``             out  1      first beat of a 256-byte flit
``tx_data``            out  256    beat
``tx_ready``           in   1      the fabric takes the beat
``tx_ack_valid``       in   1      acknowledgement
``tx_ack_seq``         in   10     every flit up to and including this one is
                                   acknowledged
``tx_replay_valid``    in   1      replay request
``tx_replay_seq``      in   10     first flit to be sent again
``crd_valid``          in   5      fabric credits returned, one bit a class
``crd_count``          in   20     credits returned, four bits a class
=====================  ===  =====  ===============================================

2.3 South edge
--------------

Table 4 lists the APB, power, test, clock and reset ports.

=====================  ===  =====  ======  =========================================
Port                   Dir  Width  Clock   Function
=====================  ===  =====  ======  =========================================
``apb_psel``           in   1      pclk    APB select
``apb_penable``        in   1      pclk    APB access phase
``apb_pwrite``         in   1      pclk    write
``apb_paddr``          in   12     pclk    byte address, bits [1:0] ignored
``apb_pwdata``         in   32     pclk    write data
``apb_prdata``         out  32     pclk    read data
``apb_pready``         out  1      pclk    transfer complete
``apb_pslverr``        out  1      pclk    unmapped address
``pd_req``             out  1      clk     switched supply requested on
``pd_pgood``           in   1      async   switched supply is good
``scan_en``            in   1      clk     scan shift
``test_mode``          in   1      async   test; held high through scan
``scan_in[6:0]``       in   7      clk     scan inputs of chains 0 to 6
``scan_in[7]``         in   1      pclk    scan input of chain 7
``scan_out[6:0]``      out  7      clk     scan outputs of chains 0 to 6
``scan_out[7]``        out  1      pclk    scan output of chain 7
``clk``                in   1              1.125 GHz datapath clock
``pclk``               in   1              200 MHz register clock
``rst_n``              in   1      async   reset of everything on ``clk``
``prst_n``             in   1      async   reset of everything on ``pclk``
=====================  ===  =====  ======  =========================================

The scan chains are stitched in the layout. In the RTL ``scan_out`` is
driven low and ``scan_in`` is unread. While ``test_mode`` is high, only the
scan pins and the power registers (section 8) are defined.

3 68-byte flits (west, convert mode)
====================================

A 68-byte flit is two beats. The first beat has ``rx_sof`` high. The second
is the next beat with ``rx_valid`` high, which can follow after any gap.

Table 5 gives the layout.

====  ==============  ==============================================
Beat  Bits            Field
====  ==============  ==============================================
0     [127:0]         slot 0
0     [255:128]       slot 1
0     [271:256]       flit header H
1     [127:0]         slot 2
1     [255:128]       slot 3
1     [271:256]       CRC-16
====  ==============  ==============================================

Table 6 gives the flit header.

============  =========  =====================================================
Bits          Field      Values
============  =========  =====================================================
H[1:0]        kind       0 idle, 1 protocol, 2 replay start, 3 reserved
H[2s+3:2s+2]  format s   for slot s = 0 to 3: 0 empty, 1 header slot,
                         2 data chunk, 3 reserved (read as empty)
H[15:10]      reserved   ignored
============  =========  =====================================================

Only protocol flits are counted and acknowledged. An idle flit or a
reserved kind with a good CRC is dropped. A replay-start flit carries in
slot 0 bits [9:0] the count of the first flit that the device replays.

The CRC-16 has the polynomial 0x1F053 (x^16 + x^15 + x^14 + x^13 + x^12 +
x^6 + x^4 + x + 1). It covers the 528 bits m = {beat 1 [255:0], beat 0
[271:0]}, taken from bit 0 upward, with the register set to 0xFFFF, no
reflection and no final inversion. For each bit i in turn the feedback is
crc[15] xor m[i], the register shifts left by one, and 0xF053 is added
(exclusive or) when the feedback is 1.

4 256-byte flits (east, and west in bypass mode)
================================================

A 256-byte flit is eight 256-bit beats, with ``tx_sof`` (``rx_sof``) high on
beat 0. It is split into sixteen positions of 16 bytes: position p is bits
[128(p mod 2)+127 : 128(p mod 2)] of beat p/2. Beats 0 to 3 form half 0 and
beats 4 to 7 half 1.

Table 7 gives the positions.

============  ======================================================
Position      Contents
============  ======================================================
0             flit header
1 to 6        header slot, data chunk or empty
8 to 14       header slot, data chunk or empty
7 and 15      header slot of three units or empty, in bits [95:0];
              the formats of the half in bits [111:96];
              the CRC-16 of the half in bits [127:112]
============  ======================================================

Table 8 gives the flit header and the two format fields.

===================  ===============  ===================================================
Field                Bits             Values
===================  ===============  ===================================================
sequence number      pos 0 [9:0]      0 to 1023, 0 after ``rst_n``, then one more
                                      than the last new flit
protocol             pos 0 [10]       1 for a protocol flit; 0 idle
reserved             pos 0 [127:11]   zero
formats of half 0    pos 7 [111:96]   2 bits for each of positions 1 to 7 from bit 96
                                      up (0 empty, 1 header slot, 2 data chunk);
                                      bits [111:110] zero
formats of half 1    pos 15 [111:96]  2 bits for each of positions 8 to 15 from bit 96
===================  ===============  ===================================================

Positions 7 and 15 hold no data chunk. The CRC of a half uses the
polynomial and rules of section 3 over the half's 1008 bits other than its
CRC field, bit 0 of its first beat first. A half whose formats are all
empty, with every bit zero but its CRC, is an empty half.

5 Messages
==========

A header slot holds four 32-bit units (three in positions 7 and 15), unit u
in bits [32u+31:32u]. Bits [2:0] of a unit give its tag as in Table 1; tag 0
is an empty unit, and tags 6 and 7 are read as empty. A D2H Req takes two
units of one slot (the tag in the first) and is stored as one 64-bit word.
A D2H Req whose first unit is the last of its slot is malformed and dropped.
Every other class takes one unit. A message is one non-empty unit, or one
D2H Req.

S2M DRS and D2H Data headers each owe one 64-byte data line, which follows
as four data chunks in later slots, in the same flit or later flits. Data
chunks are given to the owed lines in the order of their headers, across
both classes: the first chunk after a header slot goes to the oldest line
owed. A chunk that arrives when no line is owed is dropped. Header slots can
stand between the chunks of a line. Within a flit, slots are taken in order
of their position, and units in order within a slot.

The block keeps the order of messages within each class, and of data lines
with their headers. Messages of different classes can leave in another order
than they arrived.

6 Flow control
==============

6.1 Device link, convert mode
-----------------------------

Both ends count protocol flits modulo 1024, from 0 when convert mode
starts. The block accepts a protocol flit when its CRC is good, its count
is the one expected, and the flit buffer has room. It then acknowledges the
flit on ``rx_ack_*`` with its count, 4 cycles after the flit's second beat
was on ``rx_data``.

A flit with a bad CRC, a second beat without a first, or a flit that finds
the flit buffer full is discarded, and the block requests a retry from the
expected count on ``rx_retry_*``, 4 cycles after the flit's second beat (or
the stray beat) was on ``rx_data``. Two first beats in a row make a bad flit
in the same way, with the request 4 cycles after the second of them, and
the second first beat begins a new flit. The block then discards every
flit until a replay-start flit with a good CRC arrives. The request is
repeated every RETRY_CFG.TIMEOUT cycles, exactly, until one arrives, and
the link is failed (STATUS.LINK_FAILED) TIMEOUT cycles after the TRIES-th
request. TIMEOUT must exceed the device's retry round trip, or a single bad
flit can fail the link. A failed link discards every flit until
CTRL.LINK_CLEAR is written, which returns the link to its normal state with
the expected count kept. LINK_CLEAR has no effect on a link that has not
failed.

A replay-start flit with a good CRC sets the incoming count to the count
that it carries, in every state, unless that count lies ahead of the
expected count, in which case the flit is ignored. Each replay start that
is taken also restarts the try count. Protocol flits whose incoming count
lies behind the expected count (by less than 512) are discarded as
duplicates, and the incoming count advances past them. Acknowledgements
and retry requests are independent in both modes, and each port keeps its
own order.

Link credits are counted per class. When convert mode and the switched
domain's ON state begin together (a power-up that reaches ON in convert
mode, or a change to convert mode with the domain on), the block grants 64 credits for classes 0, 2 and 3 and
32 for classes 1 and 4 on ``rx_crd_*``, at most 15 a class in a cycle. It
then returns one credit for each header word of classes 0, 2 and 3 that
leaves its queue, and one for each data line of classes 1 and 4 (which
covers its header). The device must send no message without a credit.

6.2 Device link, bypass mode
----------------------------

Flits carry the device's sequence number. The four beats of a half arrive
back to back, and ``rx_valid`` can fall only between halves. The block
accepts a flit when
both halves have a good CRC, its protocol bit is set, its sequence number is
the one expected (from 0 when bypass mode starts) and the east buffer had
room at its first beat. It acknowledges it with its sequence number, 3
cycles after the flit's last beat was on ``rx_data``.

A bad half, or no room in the east buffer, makes the block request a retry
from the expected sequence number and discard flits until that number
arrives again. A flit with a good CRC whose sequence number lies behind the
expected one is a duplicate and is discarded without a request. One that
lies ahead, while no retry is pending, shows a lost flit and is handled as
a bad flit, an idle flit (protocol bit 0) included. Any other idle flit is
dropped. A retry request leaves 3 cycles after the beat that shows the
fault was on ``rx_data``: the last beat of a bad half, beat 3 of a flit that
finds no room or shows a lost flit, or a beat that breaks the framing
rules below. The time-out, tries and link failure are as in convert mode,
and the try count restarts when the expected sequence number arrives.
CTRL.LINK_CLEAR returns the link to its normal state with the expected
sequence number kept, and also ends a pending retry. A flit is admitted at
its first beat only when the east buffer keeps room for all eight beats
after every beat already admitted.

A good first half is forwarded before the second half is checked. If the
second half then fails, the forwarded flit is completed with an empty second
half, and the first half is recorded as delivered. When that flit is
replayed, its first half is forwarded as an empty half, at the same fixed
latency. A message whose header is in the first half and whose data chunks
are in the second therefore reaches the fabric as its header in the first
forwarding and its chunks in the replay, with nothing forwarded between the
two. If the second half of that replay fails again, it is emptied as well,
and the first half stays recorded as delivered. A forwarded flit keeps its
protocol bit.

A device that breaks the framing rules above loses the broken flit, and the
block keeps its sequence and its fixed latency for every flit that it
forwards:

- ``rx_valid`` low inside half 0 makes half 0 bad, whatever its CRC, so
  the flit is discarded and a retry requested as for any bad half;
- a beat with ``rx_sof`` high inside half 0 of a flit ends that flit as a
  bad flit (discarded, with a retry request), and begins a new flit that
  is judged by the rules above;
- a beat with ``rx_sof`` high inside half 1 of a flit whose first half was
  forwarded ends that flit as if its second half had failed: it is
  completed with an empty second half, its first half is recorded as
  delivered, and a retry is requested. The flit that the new first beat
  begins is discarded;
- a beat with ``rx_sof`` high inside half 1 of a flit whose first half was
  not forwarded (a duplicate, an idle flit, or a flit met while a retry is
  pending) begins a new flit that is judged by the rules above.

``rx_valid`` low inside half 1 is not handled: the output is then not
defined.

At bypass entry the block grants the device the fabric credits of record
(CRD_COUNT) on ``rx_crd_*``. Each fabric return on ``crd_*`` is then passed
to ``rx_crd_*`` two cycles later.

6.3 Fabric
----------

Each new 256-byte flit gets the next sequence number, which continues
across mode changes, and is kept in a replay buffer of 32 flits. The fabric
acknowledges cumulatively on ``tx_ack_*`` and requests a replay from an
unacknowledged flit on ``tx_replay_*``. A request for a flit that is not
held is ignored. The block finishes the flit that it is sending, then sends
the held flits from the one requested to the last one sent, and then goes
on with new flits. A request stops new flits from the third cycle after its
cycle on ``tx_replay_*``. A flit begun before then, which can reach
``tx_data`` up to four cycles after the request (later after a
``tx_ready`` stall), is finished and is the last one sent, so the replay
sends it again. An acknowledgement that frees the next flit of a pending or
running replay moves the replay to the oldest flit still held, or ends it
when none is left. An acknowledgement counts in that choice at most three
cycles after its cycle on ``tx_ack_*``, and a replay flit begun before then
is sent whole. No new flit starts while 32 are unacknowledged.

Fabric credits are counted per class, one for each message of the class
(with its data line for classes 1 and 4). The counters of record start at
CRD_LIMIT after reset. They count down for every message sent and up for
every return on ``crd_*`` (``crd_count`` is read only where ``crd_valid``
is high). The block sends no message without a credit.

A write of CTRL.CRD_LOAD, taken only in convert mode, moves each counter
by the change of its CRD_LIMIT since the last reset or load, on top of
that cycle's messages and returns, so that the credits in use stay
counted. CRD_LIMITn and CTRL.CRD_LOAD may be written at any time in
convert mode, and a load may lower a limit below the credits of its class
in use. The counter then stands below zero, at no less than the new limit
less 255, and returns raise it again. No message of a class is sent while
its counter is at zero or below. STATUS.CRD_AT_LIMIT is 1 only when every
counter equals its limit.

7 Registers
===========

The registers are 32 bits wide at word addresses. An access to an address
not in Table 9 reads zero, writes nothing and ends with ``apb_pslverr``
high. Writes to read-only fields are ignored. Bits outside the fields read
0 and ignore writes. Every access takes at least four wait states
(access-phase cycles with ``apb_pready`` low), since it is carried out on
``clk``. ``apb_pready`` comes from a register. After ``rst_n`` falls it can
still rise at the first two ``pclk`` edges (three when ``rst_n`` falls
within a setup time of an edge), and it then stays low until the clk side
has left reset. An access whose transfer ends after ``rst_n`` falls takes
effect after the reset, once (fcvt specification and plan, section 5),
at the clock periods that section 11.1 of that document allows.

Table 9 lists the registers.

=======  ================  ====  ==========  ===============================================
Address  Name              Type  Reset       Fields
=======  ================  ====  ==========  ===============================================
0x000    CTRL              RW    0x0         [0] MODE_REQ (0 convert, 1 bypass);
                                             [1] POWER_REQ; [2] CRD_LOAD (reads 0);
                                             [3] LINK_CLEAR (reads 0); [8] BIST_START (reads 0)
0x004    STATUS            RO    --          [0] MODE (active); [1] POWER_ON;
                                             [2] PGOOD (synchronized); [3] CRD_AT_LIMIT;
                                             [4] LINK_FAILED; [5] BIST_BUSY; [6] BIST_DONE;
                                             [7] BIST_FAIL; [11:8] power state
0x008    FILL_TIMER        RW    0x0         [7:0] cycles a beat may wait for more messages
0x00C    RETRY_CFG         RW    0x40200     [11:0] TIMEOUT cycles (0: none);
                                             [19:16] TRIES (0 is taken as 1)
0x010    CRD_LIMIT0        RW    0x20        [7:0] fabric credit limit of class 0
0x014    CRD_LIMIT1        RW    0x20        class 1
0x018    CRD_LIMIT2        RW    0x20        class 2
0x01C    CRD_LIMIT3        RW    0x20        class 3
0x020    CRD_LIMIT4        RW    0x20        class 4
0x030    CRD_COUNT0        RO    --          [7:0] counter of record of class 0,
                                             0 while it is below zero
0x034    CRD_COUNT1        RO    --          class 1
0x038    CRD_COUNT2        RO    --          class 2
0x03C    CRD_COUNT3        RO    --          class 3
0x040    CRD_COUNT4        RO    --          class 4
0x050    CRC_ERRORS        RW    0x0         [15:0] flits (convert) or halves (bypass)
                                             with a bad CRC or broken framing, and
                                             in bypass each first beat inside a
                                             flit and each beat outside one (a
                                             first half cut short by a first beat
                                             counts once, as that first beat),
                                             saturating
0x054    RETRIES           RW    0x0         [15:0] retry requests sent, saturating
0x060    BIST_RESULT       RO    0x0         [11:0] failing macros (Table 10)
0x07C    ID                RO    0x46435654  block identifier
=======  ================  ====  ==========  ===============================================

Table 10 numbers the macros for BIST.

======  ===================================
Bit     Macro
======  ===================================
0 - 4   header queue of class 0 to 4
5 - 8   data queue, bits [63:0] to [255:192]
9, 10   pending image, even and odd beats
11      replay buffer
======  ===================================

8 Modes and power
=================

The active mode (STATUS.MODE) follows CTRL.MODE_REQ once every counter of
record equals its limit, no beat has arrived on ``rx_valid`` for 16 cycles,
every queue is empty, no flit is open or being sent, and, for convert mode,
the switched domain is on. Until then the block stays in its mode. A
header queue is empty when its head, its tail FIFO and its macro hold no
word and no macro read is on its way. The data queue is empty when it
holds no complete or partial line, no claim that is not yet read, no read
on its way and no chunk in its window. STATUS.MODE shows the new mode at
most 2 cycles after the last of these conditions holds.

A mode change may be requested only once every flit of the device has been
acknowledged and no retry is pending, and the device sends nothing from the
MODE_REQ write until STATUS.MODE shows the new mode. At a mode change the
device's link credits restart from the block's grant (sections 6.1 and
6.2). After reset the block is in convert mode with the switched domain off
and no link credits granted, so the device can send no message.

A power-up starts when POWER_REQ is 1 and the domain is off. A power-down
starts when POWER_REQ is 0, the domain is on and the block is in bypass
mode. Table 11 gives the power sequencer's states (STATUS bits [11:8]).

=====  ==========  =========================================================
State  Name        Action
=====  ==========  =========================================================
0      WAIT_OFF    ``pd_req`` low, isolated, clock stopped, reset held;
                   waits for PGOOD low
1      OFF         ``pd_req`` low, isolated, clock stopped, reset held
2      WAIT_ON     ``pd_req`` high; waits for PGOOD high
3      RESET       clock running, reset held for 16 cycles
4      RELEASE     reset released; isolation released one cycle later
5      ON          switched domain in use
6      ISOLATE     isolation set; clock stopped and reset asserted a cycle
                   later
7      WAIT_DOWN   ``pd_req`` low; waits for PGOOD low, then OFF
=====  ==========  =========================================================

The block leaves every reset of ``clk`` in WAIT_OFF, with isolation set,
whatever ``pd_pgood`` shows, and reaches OFF only once PGOOD has been seen
low. The synchronizer of ``pd_pgood`` is not reset. The isolation register
and the ``pd_req`` register hold their values while ``test_mode`` is high.

9 Requests that meet
====================

Table 12 gives the outcome where two requests meet on one resource.

===============================================  ===========================================
Requests                                         Outcome
===============================================  ===========================================
fabric credit return and a pick of that class    both count in that cycle; the pick uses
in one cycle                                     only credits held before the cycle
CRD_LOAD and a return or a pick in one cycle     both count, and the counter moves by the
                                                 change of its limit as well; the packer
                                                 picks nothing in the next cycle
``tx_ack`` and ``tx_replay`` in one cycle        the acknowledgement first; a replay of a
                                                 flit it acknowledged is ignored
a replay request while a replay is being sent    the flit being sent is finished; the replay
                                                 restarts from the new request
APB write and a hardware increment of            the write wins; that cycle's increment is lost
CRC_ERRORS or RETRIES
APB write of CTRL.MODE_REQ with traffic          the mode changes only when the conditions of
in flight                                        section 8 hold
POWER_REQ low in convert mode                    no power-down until the block is in bypass
POWER_REQ toggled during a power sequence        the sequence finishes its current step
                                                 (ON or OFF) before the new request is taken
BIST and traffic on one macro                    BIST owns the macro; functional accesses in
                                                 that time are lost, so BIST is run only with
                                                 the link idle
a retry request while a replay is arriving       a replay start sets the incoming count; the
(convert)                                        flits behind the expected count are dropped
a device flit while the logic behind the port    the flit is ignored; no acknowledgement,
is in reset or powered off                       retry or credit is sent
===============================================  ===========================================
