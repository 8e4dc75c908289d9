Kenyaite-RAC interface
======================

Kenyaite-RAC watches the read and atomic traffic of one RoCEv2 port through two descriptor taps and emits one 64-bit verdict for every descriptor that it accepts.
This document gives what is seen at the ports and registers, fully enough to build a testbench from.
Numbers that the implementation derives (pipeline depths, bank waits) are in the plan, and only their observable bounds are repeated here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 0.909 ns (1.1 GHz); every tap and the verdict stream are on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously and released through a synchronizer
   * - ``ring_clk``
     - in
     - ring clock, 5.0 ns (200 MHz), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously and released through a synchronizer
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs; ignored in functional mode
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs; 0 in functional mode before the chains are stitched

Descriptor taps
---------------

Both taps are AXI4-Stream slaves with one 256-bit beat per descriptor and no ``tlast``.
A descriptor is accepted on a rising edge of ``clk`` at which ``tvalid`` and ``tready`` are both high.
``tready`` comes from a register and may fall in any cycle, whatever ``tvalid`` is.
Each tap can accept one descriptor every cycle.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rq_tvalid``, ``rq_tdata[255:0]``
     - in
     - request descriptor
   * - ``rq_tready``
     - out
     - request tap ready
   * - ``rs_tvalid``, ``rs_tdata[255:0]``
     - in
     - response descriptor
   * - ``rs_tready``
     - out
     - response tap ready

Request descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - opcode
     - BTH opcode: 0x0C RDMA Read Request, 0x13 Compare and Swap, 0x14 Fetch and Add
   * - 15:8
     - qp
     - monitor index of the queue pair, 0 to 255
   * - 39:16
     - psn
     - packet sequence number
   * - 40
     - fence
     - the request was posted with the fence attribute
   * - 63:41
     - reserved
     - ignored
   * - 95:64
     - length
     - DMA length in bytes (RETH); ignored for atomics
   * - 159:96
     - operand
     - swap or add data (AtomicETH); ignored for reads
   * - 223:160
     - compare
     - compare data (AtomicETH); ignored for reads
   * - 255:224
     - reserved
     - ignored

Response descriptor
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - opcode
     - BTH opcode: 0x0D Read Response First, 0x0E Middle, 0x0F Last, 0x10 Only, 0x11 Acknowledge, 0x12 Atomic Acknowledge
   * - 15:8
     - qp
     - monitor index of the queue pair
   * - 39:16
     - psn
     - packet sequence number
   * - 47:40
     - syndrome
     - AETH syndrome; read only for opcode 0x11
   * - 63:48
     - payload
     - payload length in bytes; read only for 0x0D to 0x10
   * - 127:64
     - original
     - original remote data (AtomicAckETH); read only for 0x12
   * - 255:128
     - reserved
     - ignored

The syndrome of an Acknowledge is decoded as follows.
Bits 7:5 equal to 000 is a positive ACK and 001 an RNR NAK.
Bits 7:5 equal to 011 is a NAK, whose code in bits 4:0 is 0 for a PSN sequence error and 1, 2 or 3 for the fatal NAKs (invalid request, remote access error, remote operational error).
Every other syndrome is treated as a positive ACK.

Verdict stream
--------------

The verdict stream is an AXI4-Stream master with two 64-bit lanes.
Lane 0 (``vd_tdata[63:0]``, ``vd_tkeep[7:0]``) carries request verdicts and lane 1 (``vd_tdata[127:64]``, ``vd_tkeep[15:8]``) carries response verdicts.
Each half of ``vd_tkeep`` is all ones or all zeros and marks whether its lane holds a verdict in that beat.
A beat is sent when either lane has a verdict, and a beat that is presented stays unchanged until it is taken.
Each lane keeps the order of its own tap, and the two lanes are independent, so a beat may pair verdicts of descriptors that were accepted in different cycles.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``vd_tvalid``, ``vd_tdata[127:0]``, ``vd_tkeep[15:0]``
     - out
     - verdict beat, driven from registers
   * - ``vd_tready``
     - in
     - the aggregator takes the beat

Verdict layout
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 3:0
     - class
     - class code of the lane (tables below)
   * - 4
     - violation
     - 1 when the class is a violation (codes 8 to 15)
   * - 5
     - tap
     - 0 for a request, 1 for a response
   * - 7:6
     - slot
     - record slot that the descriptor allocated or matched, else 0
   * - 15:8
     - qp
     - the descriptor's qp field
   * - 39:16
     - psn
     - the descriptor's psn field
   * - 63:40
     - sequence
     - number of descriptors accepted on this tap since the core reset, before this one, modulo 2^24 (0 for the first)

Request classes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - OK
     - a new read or atomic, recorded in a slot
   * - 1
     - RETRY
     - a PSN inside the retry window; no slot is allocated
   * - 2
     - IGNORED
     - an opcode other than 0x0C, 0x13 or 0x14
   * - 3
     - UNMONITORED
     - the QP is not set up for monitoring
   * - 8
     - FENCE
     - a fenced request while reads or atomics are outstanding; it is recorded
   * - 9
     - OVERFLOW
     - a fifth outstanding request; it is not recorded

Response classes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - OK
     - the response matches its record
   * - 1
     - REPLAY
     - a response behind ``E``, for a completed record or one no longer held; a replayed atomic returned its cached value
   * - 2
     - NAK_SEQUENCE
     - a PSN sequence error NAK
   * - 3
     - NAK_FATAL
     - a fatal NAK (codes 1 to 3)
   * - 4
     - TRACKER_FULL
     - a First found no free tracker entry; the read is followed untracked
   * - 5
     - UNTRACKED
     - a Middle or Last of an untracked read
   * - 6
     - IGNORED
     - any other opcode, a positive ACK or an RNR NAK
   * - 7
     - UNMONITORED
     - the QP is not set up for monitoring
   * - 8
     - OPCODE
     - the opcode is out of order or does not fit the record type
   * - 9
     - LENGTH
     - a segment's payload or the read's total length is wrong
   * - 10
     - PSN
     - the PSN is not the one expected
   * - 11
     - REPLAY_VALUE
     - a replayed atomic returned a value other than the cached one
   * - 12
     - UNEXPECTED
     - nothing is outstanding and the PSN is not behind ``E``
   * - 13
     - INCOMPLETE
     - the response ended a read whose segments had not all arrived

Checking rules
--------------

The checker follows each QP with a request side and a response side.
Descriptors of one tap take effect in the order in which they were accepted, and each one is checked against the state that every earlier descriptor of that tap has left.
PSN arithmetic is modulo 2^24.
A PSN ``p`` is behind ``x`` when ``(x - p) mod 2^24`` lies between 1 and 2^23 - 1.

QP state
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - side
     - description
   * - monitored, MTU
     - both
     - set by a QP setup (registers); MTU codes 1 to 5 are 256, 512, 1024, 2048 and 4096 bytes
   * - next PSN
     - request
     - one past the last PSN of the newest recorded request; 0 after setup
   * - retained
     - request
     - at least one request has been recorded since setup
   * - issue pointer ``i``
     - request
     - number of recorded requests, modulo 8
   * - completion pointer ``c``
     - response
     - number of completed records, modulo 8
   * - expected PSN ``E``
     - response
     - the PSN after the last response matched; 0 after setup
   * - segment state
     - response
     - idle, tracked (a tracker entry), untracked or replayed read in progress
   * - records 0 to 3
     - both
     - slot ``k`` holds the request recorded when ``i mod 4`` was ``k``

The number of outstanding requests is ``(i - c) mod 8``, from 0 to 4.
The head record is the record in slot ``c mod 4`` while at least one request is outstanding.
A record holds valid, PSN, length, type (read, compare and swap, fetch and add), fence, acked and, for an atomic, the first acknowledged original value.
A read of length ``L`` spans ``n = max(1, ceil(L / MTU))`` PSNs, from its PSN to its last PSN ``PSN + n - 1``.
An atomic spans one PSN.

Requests
~~~~~~~~

A request descriptor is classed by the first rule that applies.

#. An opcode other than 0x0C, 0x13 or 0x14 is IGNORED.
#. A QP that is not monitored gives UNMONITORED.
#. When the QP has retained records and ``psn`` is behind next PSN, the request is a RETRY. No state changes.
#. With 4 requests outstanding, the request is an OVERFLOW. It is not recorded, and next PSN moves to one past its last PSN.
#. A fenced request with 1 or more requests outstanding is a FENCE violation. It is recorded as below.
#. Otherwise it is OK and recorded.

A recorded request writes its record into slot ``i mod 4`` (replacing the oldest record), increments ``i``, and sets next PSN to one past its last PSN.
The verdict's slot field is that slot.
The retry window is thus the 2^23 - 1 PSNs behind next PSN, and every other PSN is a new request.

The tap does not see the PSNs of writes, so the window has a limit.
A new request that lies more than 2^23 PSNs ahead of next PSN (for example after that many PSNs of writes) is taken as a RETRY and is not recorded.

A request lost before the tap is a RETRY when it is resent, because its PSN is behind next PSN by then, so it is never recorded.
Its response matches no record and gives PSN, which is the evidence of the loss, and the QP goes on in step with the requests that were seen.
For example, read 500 is lost before the tap and read 501 is recorded. After a sequence-error NAK at 500 the resent reads 500 and 501 are both RETRY, Only 500 gives PSN and Only 501 is OK.

Responses
~~~~~~~~~

Opcodes 0x0D (First), 0x10 (Only) and 0x12 (Atomic Acknowledge) start a response to a record.
Opcodes 0x0E (Middle) and 0x0F (Last) continue a read.
A response descriptor is handled by the first rule that applies.

#. An opcode other than 0x0D to 0x12 is IGNORED.
#. A QP that is not monitored gives UNMONITORED.
#. An Acknowledge with a positive ACK or an RNR NAK is IGNORED.
#. An Acknowledge with a PSN sequence error NAK is NAK_SEQUENCE. It sets ``E`` to its PSN, ends any read in progress (its tracker entry is freed, and the segment state becomes idle) and leaves the records and ``c`` in place, so the go-back-N retransmissions match the original records.
#. An Acknowledge with a fatal NAK is NAK_FATAL. It completes every outstanding record (``c`` becomes ``i``), ends any read in progress and sets ``E`` to its PSN.
#. A Middle or Last is checked against the read in progress (below).
#. A First, Only or Atomic Acknowledge is checked against the records (below).

Start of a response
~~~~~~~~~~~~~~~~~~~

A First, Only or Atomic Acknowledge first ends any read in progress on its QP.
When the segment state was tracked or untracked, the tracker entry is freed and the response reports INCOMPLETE, unless its own case below gives a violation, which is reported instead.
When it was a replayed read, the state simply returns to idle.
The response is then matched by the first case that applies.

#. **Head.** At least one request is outstanding and ``psn`` equals the head record's PSN.
   An Atomic Acknowledge needs an atomic record, and a First or Only a read record; otherwise the verdict is OPCODE and nothing else changes.
   An Atomic Acknowledge completes the record: its acked flag is set and ``original`` is stored as the cached value, ``c`` is incremented, and ``E`` becomes ``psn + 1``.
   An Only completes the read. Its payload must be at most the MTU and equal the read's length, else LENGTH. ``c`` is incremented and ``E`` becomes the read's last PSN + 1.
   A First of a read that spans a single PSN gives LENGTH and completes the read as an Only would.
   Any other First starts the read. Its payload must equal the MTU, else LENGTH, and the read starts all the same. It takes a free tracker entry (segment state tracked), or reports TRACKER_FULL when none is free (segment state untracked), and ``E`` becomes ``psn + 1``.
   A First that finds no free entry and has a wrong payload reports LENGTH, and the read goes on untracked.
#. **Resume.** At least one request is outstanding, the head record is a read, the opcode is First or Only, and ``psn`` lies after the head's PSN and at or before its last PSN.
   The read resumes from that PSN with the remaining length ``L - (psn - PSN) * MTU``, as after a partial retry, and is then handled as a First or an Only of a read with that length and PSN range.
#. **Replay.** ``psn`` is behind ``E``, and a valid record that is not outstanding has this PSN and a type that fits the opcode.
   When more than one record fits, the one in the lowest slot is matched.
   A First or Only of a read gives REPLAY, and a First sets the segment state to replayed.
   An Atomic Acknowledge gives REPLAY when the record is not acked or ``original`` equals the cached value, and REPLAY_VALUE otherwise.
   Nothing else changes.
#. **Behind.** ``psn`` is behind ``E`` and no record fits (its record has been reused, for example, or the replay starts inside a completed read): REPLAY, unchecked.
   A First sets the segment state to replayed. Nothing else changes.
#. **Other.** With a request outstanding the verdict is PSN, and with none it is UNEXPECTED. Nothing changes.

The verdict's slot field is the slot of the matched record in the head, resume and replay cases, else 0.
The verdicts of Middle and Last responses, and of every Acknowledge, carry slot 0.

Read in progress
~~~~~~~~~~~~~~~~

While a read is tracked, its tracker entry holds the next PSN ``N`` expected within the read, the read's last PSN and the payload that the Last must carry.
A replayed read ends at a Middle or Last whose ``psn`` is not behind ``E``, and the segment state returns to idle before the cases below are applied.
A Middle or Last is then handled by the first case that applies.

#. Segment state idle, at least one request outstanding, the head record a read, and ``psn`` after the head's PSN and at or before its last PSN: INCOMPLETE, because the start of the read was lost.
   A Last completes the head record (``c`` is incremented, ``E`` becomes ``psn + 1``).
   A Middle sets the segment state to untracked and ``E`` to ``psn + 1``, and the read goes on untracked.
#. Segment state idle otherwise: OPCODE.
#. Segment state untracked: UNTRACKED. A Last completes the head record (``c`` is incremented, ``E`` becomes ``psn + 1``) and returns the state to idle.
#. Segment state replayed: REPLAY. A Last returns the state to idle.
#. Tracked, and ``psn`` is not ``N``: PSN. Nothing changes.
#. Tracked Middle at the read's last PSN: OPCODE. Nothing changes.
#. Tracked Middle: the payload must equal the MTU, else LENGTH. In both cases ``N`` and ``E`` become ``psn + 1``.
#. Tracked Last before the read's last PSN: LENGTH, and the read ends as below.
#. Tracked Last: the payload must equal the length that remains, else LENGTH.

A Last in the last two cases ends the read: the entry is freed, the record is completed (``c`` is incremented) and ``E`` becomes ``psn + 1``.

A packet lost before the tap shows only as PSN, UNEXPECTED, OPCODE or INCOMPLETE verdicts, and only until the QP next falls quiet (nothing in flight and nothing outstanding).
These verdicts are the evidence of the loss, and no loss leaves a QP unable to complete its later requests.
For example, reads 400 (512 bytes at MTU 256) and 402 are outstanding, First 400 is seen and Last 401 is lost.
Only 402 then gives PSN and ends read 400, the resent requests are RETRY, the resent First 400 is lost as well, Last 401 gives INCOMPLETE and completes read 400, and Only 402 is OK.

Tracker
~~~~~~~

The tracker has ``TRACKER_ENTRIES`` entries (PARAMS gives the number), one for each tracked read in progress, and a QP holds at most one.
An entry is freed by the read's Last, by a start response, a NAK or a QP setup on its QP.
Back-to-back segments of one QP in consecutive cycles are checked at full rate.

Ordering between the taps
~~~~~~~~~~~~~~~~~~~~~~~~~

The two sides share the records and the pointers.
A response sees every request of its QP accepted at the same edge as the response or at an earlier one, and a request sees the completions of every response of its QP accepted 16 or more cycles before it.
A request accepted less than 16 cycles after a response of its QP may come before or after it: the outcome is that of one order of all the descriptors concerned, each tap keeping its own order.
A response follows its own request by far more than 16 cycles on a real link, but a new request of a QP with reads or atomics outstanding can come within 16 cycles of the response to an older one.
Such racing descriptors wait for each other, which lengthens their latency (below).

A response's record read can wait behind writes to its bank for many cycles (five or more acknowledges that complete records in that bank just ahead of it, with request writes between them, make it wait 10 cycles or more).
So that the request direction holds through such waits, the request tap is held not ready while an old response is still being checked.
Take a response accepted at the edge that ends cycle ``a``, which writes its completion in cycle ``w``, the cycle in which its verdict enters the lane.
Without waits ``w`` is ``a + 7``, and a response that waited ``L`` cycles in all has ``w = a + 7 + L``.
When ``w`` is ``a + 15`` or later (``L`` of 8 or more), ``rq_tready`` is low in cycles ``a + 16`` to ``w + 1``, which is ``L - 7`` cycles.
A request accepted 16 or more cycles after the response therefore always sees its completion, and a request of any QP may be held.

QP setup
~~~~~~~~

A write to ``QP_SETUP`` sets a QP up afresh.
It sets monitored and MTU on both sides, clears next PSN, retained, ``i``, ``c``, ``E`` and the segment state, frees the QP's tracker entry and invalidates its four records.
While the setup is applied both taps are held not ready for 9 cycles, one more for each cycle in which an older descriptor still in either pipeline waits for a record bank, and up to 10 more while older descriptors of one QP on the two taps wait for each other (ordering between the taps).
Without bank contention the hold is therefore at most 19 cycles.
Every descriptor accepted before the hold is checked against the old state, and every descriptor accepted after it against the new one.
A setup with monitor 0 stops checking of the QP: its later descriptors are UNMONITORED.

Throughput, latency and back-pressure
-------------------------------------

Each tap accepts one descriptor per cycle while its lane has room and no record bank is contended.
A request's record write or a response's record read that meets another access to the same bank waits one cycle, and the tap concerned may then drop ``tready`` for a cycle.
Such waits add up when several accesses queue on one bank, so a tap can stay not ready for several cycles in a row (the plan bounds each wait, and the waits of one response add up), and every younger descriptor of that tap is delayed as long.
Traffic whose accesses all fall on one bank runs slower.
With the 64 QPs of one offset moving in step, single-segment reads whose Onlys follow them by 24 cycles run at about 0.69 G/s on the request tap and 0.68 G/s on the response tap, because the head reads of the Onlys meet the record writes of the same round on their bank.
The same traffic of atomics runs at about 0.44 G/s on the response tap.
Onlys on one bank that meet no record write run at the full 1.1 G/s, and Atomic Acknowledges at about 0.47 G/s, since each of them both reads its record and writes the acked value on that bank.

The latency is counted from the edge that accepts a descriptor to the edge at which the aggregator can take its verdict with ``vd_tready`` high.
It is 6 cycles for every request class and 8 for every response class, replays included, while no record bank is contended and no descriptor of the tap waits for the other tap (below).
Contention is a record bank access that meets another, and it delays every younger descriptor of the tap as well.

Descriptors of one QP on the two taps that come less than 16 cycles apart wait for each other (ordering between the taps), and every younger descriptor of the waiting tap waits with them.
Without bank contention such a race takes a request up to 12 cycles and a response up to 33, which is more than the 9 cycles that the specification allows without contention.
A request one edge behind an Only of its QP that completes a record takes 12 cycles.
A response that requests of its QP keep waiting is let through because the request tap is held once the response is 14 cycles old.

Under bank contention, with ``vd_tready`` high, the verdict of a request can be taken at most 63 cycles after the edge that accepted it, and the verdict of a response at most 99 cycles after.
These are coarse bounds, derived in the plan (Kenyaite-RAC plan, latency under bank contention) from the bank arbitration, the request tap hold and the waits that order the taps.

A tap is ready only while its lane has room for every descriptor in flight, so ``vd_tready`` low never loses a verdict and never stalls a descriptor inside the pipeline.
Each lane holds 16 verdicts.
A descriptor is outstanding from its acceptance until the aggregator takes its verdict, and a tap never has more than 16 outstanding.
Its ``tready`` falls at the edge after the one that brings its outstanding count to 15, and a descriptor offered at that edge is still accepted.
With ``vd_tready`` low, each tap therefore takes at most 16 more descriptors, less those it already has outstanding.
A tap offered a descriptor every cycle from an empty lane accepts one at each of the first 16 edges at which ``vd_tready`` is low, and is not ready from the 17th.

Register ring
-------------

The ring runs on ``ring_clk`` and passes through the eight copies of the block.
A beat is 64 bits with a valid bit.
The node registers every beat that it forwards, so a beat leaves one cycle after it arrives.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - beat from the previous node
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - beat to the next node, driven from registers

Ring beat
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:60
     - hop
     - nodes still to pass; a request is for the node that receives it with hop 0
   * - 59:58
     - command
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 57:56
     - status
     - responses: 0 OK, 1 BUSY, 2 NOT_READY, 3 BAD_ADDRESS; 0 in requests
   * - 55:48
     - tag
     - chosen by the ring master and copied into the response
   * - 47:32
     - address
     - register byte address
   * - 31:0
     - data
     - write data, or read data in a read response

A node forwards every response unchanged, and every request whose hop is not 0 with its hop decremented.
It takes a request whose hop is 0 and answers it with a response beat whose hop is 0 and whose tag and address are the request's.
Its answer goes out in the next free slot, which is a cycle in which the node forwards no beat, counting the slot of the request that it took.
A request that finds the node's request FIFO full is answered at once with BUSY and not executed.
While the core is in reset or sweeping its memories, a request is answered at once with NOT_READY and not executed.
An access to an address that is not in the map is answered with BAD_ADDRESS, and a write to a read-only register is ignored and answered OK.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ID
     - R
     - 0x52414301
   * - 0x0004
     - CONTROL
     - W
     - bit 0 clears every REQ_COUNT and RSP_COUNT and both drop counters, bit 1 clears the log (LOG_COUNT to 0); reads 0
   * - 0x0008
     - STATUS
     - R
     - bit 0 is 1 once the memories have been swept
   * - 0x000C
     - PARAMS
     - R
     - bits 7:0 are ``TRACKER_ENTRIES``
   * - 0x0010
     - QP_SETUP
     - RW
     - bits 7:0 QP, bits 10:8 MTU code, bit 16 monitor; a write sets the QP up; reads the last value written
   * - 0x0100 + 4 * code
     - REQ_COUNT
     - R
     - request lane counter of class ``code`` (0 to 15; unused codes read 0)
   * - 0x0140 + 4 * code
     - RSP_COUNT
     - R
     - response lane counter of class ``code``
   * - 0x0180
     - REQ_LOG_DROP
     - R
     - request violations that the log dropped
   * - 0x0184
     - RSP_LOG_DROP
     - R
     - response violations that the log dropped
   * - 0x0200
     - LOG_COUNT
     - R
     - violations written to the log since the core reset or the last clear
   * - 0x0204
     - LOG_INDEX
     - RW
     - bits 5:0 select the log entry that LOG_DATA reads
   * - 0x0220 + 4 * w
     - LOG_DATA
     - R
     - bits ``32w + 31`` to ``32w`` of the selected log entry, ``w`` from 0 to 7

A QP_SETUP write with an MTU code outside 1 to 5 is answered with BAD_ADDRESS and not executed.
Counters are 32 bits and saturate.
A counter read returns the value at the cycle in which the core performs the read, and a verdict is counted one cycle after it is presented to the verdict unit.
A clear wins over an increment in the same cycle.
Unaligned addresses and addresses that the table does not list answer BAD_ADDRESS.
A write answer, and every BUSY, NOT_READY and BAD_ADDRESS answer, carries data 0.
Bits that the table does not name read 0, except in QP_SETUP, whose reads return all 32 bits of the last write that was executed.
QP_SETUP and LOG_INDEX read 0 after a core reset.

Violation log
~~~~~~~~~~~~~

Every violation (a verdict with the violation bit set) is written to the log, one violation an entry, unless the log queue is full.
The ``n``-th violation written to the log memory since the reset or clear, counting from 1, goes to entry ``n mod 64``, so LOG_COUNT tells where the newest entry is.
LOG_COUNT counts writes into the log memory, so violations still in the queue are not yet counted, and it saturates while the entry number keeps wrapping.
A log clear does not empty the queue, whose violations then go to entries 1 onward.
An entry holds the verdict in bits 63:0 and bits 191:0 of the descriptor in bits 255:64.
When both lanes give a violation in one cycle, the request lane's is logged first.
The log queue holds 4 violations ahead of the log memory, which takes one a cycle.
A violation that finds the queue full is dropped and counted in its lane's drop counter, so for each lane the violations counted equal those logged plus those dropped.
A LOG_DATA read waits at most one cycle for the log memory, so register access is never blocked by a storm of violations.

Resets
------

No port accepts a transfer while the logic behind it is in reset, apart from the first edge of its clock after the reset pin falls (below).

Core reset
~~~~~~~~~~

From the first rising edge of ``clk`` after ``rst_n`` falls, and after its release until the memories have been swept (260 cycles of ``clk`` after the release, 261 if the release meets a ``clk`` edge), ``rq_tready``, ``rs_tready`` and ``vd_tvalid`` are 0.
These ports come from registers with synchronous resets, and the pin may take up to 909 ps to reach its synchronizer, so a transfer can still take place at that first edge.
The reset empties the verdict lanes and the tracker, clears every counter, LOG_COUNT and the sequence numbers, and the sweep clears every context and record, so every QP is unmonitored afterwards.
Descriptors and verdicts in flight are lost, and a descriptor accepted at that first edge is lost with them.
A register access that has reached the core is lost without an answer.
The ring goes on forwarding beats, and the node answers requests for itself with NOT_READY until the end of the sweep has reached the ring domain.
In the first cycle in which ``tready`` is high again a descriptor is accepted and checked as usual (UNMONITORED until its QP is set up), and a ring request taken from the third rising edge of ``ring_clk`` after ``tready`` rises (the fourth if the synchronizer resolves late) is executed.

Ring reset
~~~~~~~~~~

From the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, the node forwards nothing and drives ``ring_out_valid`` low, and beats that arrive are lost.
The reset is released through a two-flop synchronizer, so the node is still in reset at the first two rising edges of ``ring_clk`` after ``ring_rst_n`` rises, and beats that arrive at those edges are lost too.
The first beat that the node takes is the one at the third rising edge, and a request there is handled as usual.
The core goes on checking traffic.
A register access in flight is dropped without an answer; a write in flight may or may not have taken effect.
The two FIFOs between the ring node and the register block are reset on either reset, so a ring reset also holds off register accesses for a few core cycles after its release.
Both FIFOs' ring sides leave reset at the same edge as the node (unless the release meets a ``ring_clk`` edge), so a request taken before the register block can be reached waits in the FIFO, and none is refused with NOT_READY.
