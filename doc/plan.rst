Kenyaite-RAC plan
=================

Kenyaite-RAC checks the RoCEv2 reads and atomics of one 400G port.
It watches the request and response descriptor taps of the header parser, follows up to four outstanding reads or atomics on each of 256 monitored queue pairs (QPs), and emits one 64-bit verdict for every descriptor.
It is one flat block on ASAP7, closed at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C), and the analyzer places eight copies of it, one per port.
What is seen at the ports and registers is specified in the interface document (Kenyaite-RAC interface), and this plan gives the structure behind it, its sizes and its budgets.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 0.909 ns (1.1 GHz), setup at SS with 5% OCV, hold at SS and FF
   * - ring clock ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
   * - scan shift (mode ``shift``)
     - both clocks at 10 ns from the tester, eight chains balanced within 5%
   * - clock uncertainty
     - 27 ps setup, 10 ps hold
   * - tap input delay
     - 364 ps (40%); ``rq_tready`` and ``rs_tready`` output delay 364 ps
   * - verdict output delay
     - 455 ps (50%); ``vd_tready`` input delay 455 ps
   * - ring input and output delay
     - 2.25 ns (45%)
   * - throughput
     - one descriptor per cycle on each tap (1.1 G/s) without bank contention; at least 0.6 G/s on each tap under the sustained mixed workload (below), missed on the response tap by atomics alone
   * - latency
     - at most 9 cycles from acceptance to verdict without contention, a record bank access that meets another being the only contention; missed by descriptors of one QP that race across the taps, 12 cycles for a request and 33 for a response without bank contention, and 63 for a request under bank contention (below)
   * - starting utilization
     - 56%, outline 3:2 wide to tall, fixed at RTL freeze
   * - SLVT share
     - at most 25% of instances
   * - static IR drop
     - at most 2% on each rail
   * - routing layers
     - signals on M1 to M7, M8 and M9 for power only

The sustained mixed workload is the bench's ``workload`` run, which offers both taps a descriptor every cycle.
All 256 QPs are set up with random MTUs, and each QP runs rounds of one to four requests.
A request is a read of at most one MTU (35%), a read of two to four segments (25%), a compare and swap (20%) or a fetch and add (20%).
A round's responses come in request order and fall due 20 cycles after the round's last request is accepted, and the next round falls due 20 cycles after the last response.
Each tap takes the QPs that are due in turn by QP number, and stays on the same QP for its next descriptor 30% of the time on the request tap and 75% on the response tap.
A tap with no QP due is offered a descriptor that changes no state (a retried or unknown request, or a positive acknowledge or RNR NAK).
The run measures 4,000 cycles of the mix after 300 cycles.
It then offers single-segment reads only, and after them atomics only, and measures 4,000 cycles of each.
Each of these windows starts 200 cycles after the last response to a request of the previous mix has been accepted, because the response tap runs several hundred responses behind the request tap, and the run fails if a window takes a response of another kind.
It also measures eight rounds of atomics and of reads of all 256 QPs in step, and the target holds for the lowest rate of either tap in any of these windows.

The target is missed by atomics alone, whose window runs at 0.572 G/s on the response tap (0.577 to 0.588 with seeds 2 to 5), while its request tap runs at 0.99 G/s.
Every other window gives at least 0.82 G/s on each tap.
Each Atomic Acknowledge reads its record and later writes the acked value, and each atomic request writes a record, so the record banks' reads and the writes held behind them take turns (pipelines, record-bank arbitration).
Meeting the target for atomics needs another arbitration of the record banks, which has not been designed.

The rates also depend on the order in which a tap takes the QPs that are due.
The bench's ``rates`` run (run rates-1) takes them in the order in which they fell due, at random among those due in the same cycle, with gaps of 20 to 27 cycles and windows of 8,000 cycles after 2,000 of one mix.
Its response tap runs at 0.788 G/s in the mix and 0.823 G/s with single-segment reads only, and at 0.535 G/s with atomics only, while its request tap runs at 1.03 to 1.09 G/s.

The latency target is missed where descriptors of one QP on the two taps come less than 16 cycles apart, because the waits that give such a race the outcome of one order (ordering between the taps) delay both taps.
The bounds are derived under latency and latency under bank contention below.

Clocks and resets
-----------------

The core runs on ``clk`` and the register ring on ``ring_clk``.
The two clocks have no phase relation, so every signal that passes between them goes through a two-flop synchronizer or a four-entry asynchronous FIFO with Gray pointers, following the synchronizer stages of Horváth, Modelling and Synthesis of Digital Systems: Practical RTL Design, section 2.1, and its Gray encoder and decoder, section 5.5.

Each domain has its own reset synchronizer, asserted asynchronously and released on the domain's clock.
Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The two FIFOs between the ring node and the register block are reset in order.
Their ring side is held in reset while either reset is asserted, and their core side leaves reset only after it has seen, through its own synchronizer, the ring side enter and leave reset.
No side therefore samples a pointer that the other side has not cleared, however short the reset pulse.

In mode ``shift`` both clocks come from the tester at 100 MHz and are timed as one group, and ``scan_en`` is 1.
``scan_en`` also drives the test enable of every clock gate.
A lockup latch is placed where a chain passes from ``clk`` flops to ``ring_clk`` flops, and no chain ends on the first stage of a synchronizer.

Clock gates
~~~~~~~~~~~

Most registers hold most of the time.
In the sustained workload of release 1.1 (the sign-off run's activity on route-9's netlist), the descriptor pipelines change on 7 to 15% of cycles, the holding entries and read-data registers of the record store on about 2%, and the verdict entries, segment tracker and ring FIFO words on well under 1%.
Every clock edge that such a register takes while it holds costs its clock pin's power and its share of the tree.

Synthesis therefore puts an integrated clock gate (``ICGx1_ASAP7_75t_R``) on every group of eight or more flops that share a clock and an enable, in place of the hold multiplexer on each bit, ahead of the flip-flop mapping (``flow/synth.tcl``).
It infers 66 gates for 7,419 flops, and with the RTL's own 62 gates in the verdict unit (3,975 flops) 11,394 of the 13,558 flops are gated.
The netlist has 58,506 cells against 72,683 without inferred gates.
The rest run free: registers without an enable, registers whose synchronous reset overrides their enable, and groups of under eight flops, such as the entries of the two pointer tables (three flops each, 1,536 in all).
Three inferred gates (3,225 flops) take the descriptor pipelines of the two checkers, whose enable is the absence of a stall, so they are open in almost every cycle and save little; the power run measures each gate's enable duty in the workload.

Each SRAM macro's clock is gated by the macro's own enable in the RTL (the wrappers ``rac_sram_sp_256x128``, ``rac_sram_1r1w_128x64`` with a gate for each port, and ``rac_sram_sp_64x256``).
The macros' Liberty views charge their clock-pin energy on every edge whether the macro is enabled or not (1.345 pJ a transition for each clock pin), and at TT in release 1.1's workload run that was 39.7 of its 90.1 mW: 3.0 mW a bank, 6.0 mW a context macro with its two clocks and 3.0 mW for the log.
In that workload a bank is enabled on 46% of cycles, a context macro's read and write ports on 27 to 37%, and the log on none.
A macro does nothing on an edge without its enable, so a gated clock changes no result.
These 13 gates are new clock gates in the RTL; their test enables are tied low there and joined to ``scan_en`` by scan stitching like the inferred gates'.

A gate's enable is timed against the gate's own clock pin, which the clock reaches one leaf stage (about 40 ps at SS) before the registers behind it, and a gate's enable setup time is 42 to 59 ps against about 14 ps for a flop's data pin.
An enable therefore has 65 to 95 ps less of the cycle than the data path into a flop, less the hold multiplexer that it replaces.
The repair stages hold the gates' enables to the same setup margin as every other endpoint, and the leaf gates are RVT, so that the kit-update ECO can give a late gate its LVT twin.
Synthesis ties each inferred gate's test enable low, and scan stitching joins it to ``scan_en`` as the RTL's gates are, so that shift clocks every flop, and removes the tie cells.
The sign-off checks prove a gate as the enable it replaces.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``rac``
     - top, wiring only
   * - ``rac_req_checker``
     - request tap register, request context read and write-back, retry, fence and overflow checks, slot allocation, record write
   * - ``rac_rec_store``
     - four record banks, per-bank arbitration with holding entries, tagged read port
   * - ``rac_rsp_checker``
     - response tap register, response context, record select, opcode, MTU, length, PSN and replay checks
   * - ``rac_seg_tracker``
     - ``TRACKER_ENTRIES`` flop entries for multi-segment reads in flight
   * - ``rac_cpl_table``
     - 256 three-bit pointers in flops; one instance holds the completion pointers (written by the response checker) and one the issue pointers (written by the request checker)
   * - ``rac_verdict``
     - verdict lanes and FIFOs, credits, violation counters, log queue and the log memory
   * - ``rac_regs``
     - register block in the core domain: QP setup, control, counter and log readout
   * - ``rac_ring_node``
     - ring node in the ring domain, with the asynchronous FIFOs to and from ``rac_regs``
   * - wrappers
     - ``rac_sram_1r1w_128x64``, ``rac_sram_sp_256x128``, ``rac_sram_sp_64x256``, ``rac_clock_gate``, ``rac_sync``, ``rac_reset_sync``, ``rac_async_fifo``

The read port of the record store carries a tag (the descriptor's sequence number and QP) that returns with the data, as in the tagged memory interface of Raska, Parameterisable Memory Controller Subsystem on FPGA, section 1.2.4, and its read DMA, section 3.2.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - count
     - size (um)
     - address
   * - request context
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.6
     - QP[6:0], macro by QP[7]
   * - response context
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.6
     - QP[6:0], macro by QP[7]
   * - record banks
     - ``fakeram_256x128`` (single port)
     - 4
     - 16.72 x 84.0
     - QP; bank by slot and QP (below)
   * - violation log
     - ``fakeram7_64x256`` (single port)
     - 1
     - 33.25 x 46.8
     - log entry

The nine macros cover 8,298 um2.
The kit ships no usable simulation model for ``fakeregfile_128x64`` (its model has other pins) or ``fakeram7_64x256`` (an empty stub), and the model of ``fakeram_256x128`` ORs a write into the old word, so the project keeps its own models of all three, with the macros' pins, under ``tb/models``.
The macros have a single Liberty view, which is used at every corner with a 10% derate on their delays.

Words
~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - fields (bits)
   * - request context (64)
     - monitored (1), MTU code (3), next PSN (24), retained (1), 35 bits unused
   * - response context (64)
     - monitored (1), MTU code (3), expected PSN (24), segment state (2)
   * - record (128)
     - valid (1), PSN (24), length (32, 0 for an atomic), type (2: read 0, compare and swap 1, fetch and add 2), fence (1), acked (1), value (64: the cached atomic value, or for a read its last PSN in bits 23:0 and its span less one in bits 47:24)
   * - log entry (256)
     - verdict (64), descriptor bits 191:0 (192)
   * - tracker entry (flops)
     - valid, QP (8), next PSN (24), last PSN (24), payload of the Last (13)

The architecture placed the issue pointer in the request context word.
The response checker must know whether the head record is outstanding, and a fatal NAK sets the completion pointer to the issue pointer, so the issue pointer moved into a second pointer table in flops that the response checker can read.
Each table has exactly one writer.

Slot-to-bank mapping
~~~~~~~~~~~~~~~~~~~~

Slot ``k`` of QP ``q`` is kept at address ``q`` of bank ``(k + h(q)) mod 4``, where ``h(q)`` is the sum of the four 2-bit fields of ``q``, modulo 4.
With the bank equal to the slot, QPs that move in step put all their accesses on one bank.
After a setup of many QPs every QP starts at slot 0, and when they then issue atomics or reads in turn, every request write, head read and acked-value write of a round lands on the same bank.
The per-bank arbitration then serves one access a cycle for both taps together, and each tap falls to about half rate or less.

The offset ``h(q)`` takes each of its four values for 64 of the 256 QPs, and QPs with neighbouring numbers mostly differ in it, so such a round is spread over the four banks.
Traffic that meets on one bank is still possible, but it needs QPs whose slots and offsets add up to the same bank, which in-step traffic no longer gives.
The bank budget is unchanged: a request writes one bank, a head read and an acked-value write use one bank, a possible replay reads all four, and the arbitration, its holding entries and its worst waits stay as derived in the pipeline section.

Every access that picks a bank applies the mapping: the request write and its holding entry, the head read, the acked-value write and its holding entry, and the slot-to-bank rotation of a four-bank read.
A setup's invalidation and the init sweep write all four banks, so they need no mapping.
The offset is a small adder on the QP, formed a stage before its first use and carried along each pipeline in registers.

Retry window
~~~~~~~~~~~~

Once a QP has recorded a request since its setup (the retained flag), a request whose PSN is 1 to 2^23 - 1 behind next PSN is a retry, and every other PSN is a new request.
The window is fixed relative to next PSN, so the context keeps no base PSN and the test is one compare of the PSN against next PSN.
A retry of a completed record is still seen as a retry after the QP has drained, and a request lost before the tap is a retry when it is resent, so it takes no slot and its response gives PSN, which shows the loss.
The cost is the limit that the specification states: the tap does not see writes, so a new request more than 2^23 PSNs ahead of next PSN is taken for a retry.

Pipelines
---------

.. include:: plan_pipeline.rst

Latency under bank contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst waits above are for one access each, and the waits of one response and of the responses ahead of it add up, so they give no latency bound by themselves.
The request tap hold gives one, because it cuts off the request writes that keep a record read waiting.
We count with ``vd_tready`` high, so that no verdict waits in its lane.

- A response's verdict can be taken 8 cycles after its acceptance edge, one more if it was accepted into the skid entry, and one more for each cycle in which it does not advance.
- It stands still only in a back stall, or while the front stages wait for the record read in stage 2, which finds a held write in one of its banks or meets a predicted back stall.
  A held write drains in that same cycle, or the acked-value write presented in it is performed while the read is held back, and a back stall always follows a cycle in which a bank performed a write.
  Each cycle in which a bank performs a write therefore accounts for at most two cycles of standing still.
- A response still in the pipeline at age 14 holds the request tap from the next cycle until it leaves.
  From the cycle before, at most 23 record writes are left: 8 in the holding entries, 7 of requests (the skid entry and the four request stages up to the record write, and two accepted at the next two edges), and 8 acked-value writes (its own and those of the responses ahead of it).
- It also stands still in stage 0 while a request of its QP is in the request skid entry or request stages 0 to 3 (ordering between the taps).
  Once the request tap is held, at most the 7 requests above are left, and they have all passed stage 3 after at most 10 cycles in which the request pipeline advances, 14 in which it stalls on its write entries (two for each record write) and 6 in which its stage 0 waits for responses ahead of this one, which by then advance, so this adds at most 30 cycles.
- Such a response has spent 14 cycles, needs at most 9 more to pass its stages and the lane's output register, and stands still for at most 46 more for the banks (two for each of the 23 writes) and 30 for the requests of its QP, so its verdict can be taken at most 99 cycles after its acceptance edge.

The bound is coarse, since it adds waits that overlap. The longest Only latency behind acknowledges on one bank in the bench's ``review`` run is 23 cycles.

A request stands still only while its pipeline stalls on a record write entry or while the request in stage 0, itself or the one ahead of it when it was accepted into the skid entry, waits for responses of its QP.
Let the request be accepted at edge ``e``.

- A response of its QP cannot leave response stage 0 while the request is in the skid entry or stage 0, so both requests wait only for responses that are in response stages 1 to 6 in the cycle after edge ``e``.
  At most six responses are there, and they have left stage 6 by edge ``e + 6`` plus the cycles in which they stand still.
- Each cycle in which they stand still has a write performed in the same cycle or the cycle before (above), from the cycle before edge ``e`` on.
  From that cycle until they have all left stage 6, and while the request is still in stage 0 or the skid entry, at most 20 writes are performed: 8 held in the entries at its start, the acked-value writes of the six responses and of the one in stage 6 in that cycle (no response behind them writes first), and the record writes of the request in stage 3 in that cycle, of the three in stages 1 to 3 after edge ``e`` and of the request ahead in stage 0.
  At two cycles of standing still for each write, the six responses have left stage 6 by edge ``e + 46``.
- The request then leaves stage 0 within two more edges, one for the request ahead of it, and its verdict can be taken 5 edges after that.
- The pipeline stalls only while the request in stage 3 finds its bank's request entry full, for at most 2 cycles for each request (the table above), and at most five requests reach stage 3 while the request is in the pipeline (itself and the four ahead of it), which adds at most 10 cycles.

A request's verdict can therefore be taken at most 63 cycles after its acceptance edge.
This bound is coarse as well, since the stalls and the waits overlap.

Model checking
--------------

Two Murphi models, ``murphi/rac_messages.m`` (requester, responder and checker of one QP, with loss, NAK, retry and replay) and ``murphi/rac_pipeline.m`` (both pipelines cycle by cycle with their tables, holding entries and bypasses), are run by ``make model`` outside CI.
They were written from this plan and the interface while the RTL was written, not from the RTL.
Their notes (``murphi/README.rst``) give the sizes, what each run leaves out and the rules that their writer had to choose.
The message model finds six cases in which the checking rules as first specified report a violation on a legal exchange or let a QP wedge after a packet lost before the tap (design review, findings 17 to 20).
The specification and the RTL now follow the rules proposed in the model's notes: a retry is a PSN behind next PSN, a start response behind E that fits no record is an unchecked replay, and a Middle or Last inside the head read with no read in progress is INCOMPLETE.
The pipeline model's cases (findings 21 to 25) are bypasses that the RTL has, and each is a case of the bench's ``review`` run.

Floorplan
---------

The outline is a 3:2 rectangle whose area is the standard-cell area at synthesis plus the macro area, divided by the starting utilization of 0.56.
With about 7,500 um2 of cells and 8,298 um2 of macros the die was first estimated near 205 x 137 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit cf8f068, after the second reading of the plan (design review, findings 28 to 33) and the protocol rules of findings 17 to 20.
Later RTL changes need a reason from a report, a review or a failing test.
Its synthesis gives 10,428.2 um2 of cells, and with the macros the outline is fixed at these figures (``frozen_core`` in ``flow/settings.tcl``):

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 223.776
     - 149.040
     - 33,351.6
   * - die (core plus a margin of 0.54 um)
     - 224.856
     - 150.120
     - 33,755.4

The starting utilization is 56.15% and the aspect ratio 1.50.
The outline has stayed since, and the checks hold the core to it.
Release 1.2's clock gates took the hold multiplexers out of the netlist, which fills the same outline to 52.2%; the freed room is the placer's and the kit-update ECO's.

Data flows from west to east.
Both taps enter on the west edge, requests on the north half and responses on the south half, and only decoded fields travel east from the tap registers.
The verdict stream leaves on the east edge, the ring enters and leaves near the middle of the north edge, and clocks, resets and scan are on the south edge clear of the banks.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - reason
   * - record banks
     - a row on the south edge near the middle, flush with the core edge, mirrored in pairs so that each pair's pin edges face a shared channel
     - the response checker reads all four and sits directly north of them
   * - bank channels
     - about 8.5 um between the two banks of a pair
     - each channel holds the read-data registers, holding entries and hold buffers of its pair, about 325 um2 over the 84 um bank height
   * - response context macros
     - south edge, west of the bank row
     - next to the response tap
   * - request context macros
     - north edge, west third
     - next to the request tap, with the request checker between them and the banks' write side
   * - log macro
     - north-east corner, flush with the north edge, pins facing west
     - beside the verdict unit
   * - verdict unit
     - along the east edge
     - next to the verdict pins
   * - ring node
     - middle of the north edge
     - next to the ring pins

The bank row is 4 x 16.72 um of macros and two channels of 8.5 um, about 84 um wide.
The channel width follows from its contents: 325 um2 over an 84 um bank height is 3.9 um of cells, which at a local utilization of about 0.5 and with room for the hold buffers of the bank inputs gives 8.5 um.

Power
-----

The grid has M1 rails under the rows, M5 and M6 straps, rings on the macros' M4 pins, and an M8 and M9 mesh whose M9 stripes are the block's supply pins.
Static IR drop must stay within 2% on each rail.
The analysis assumes 2.5 mW for each 256x128 and 64x256 macro and 1.0 mW for each 128x64 macro at full rate, 16.5 mW in all, on top of the cells' own power from the sustained workload.
The drop of this block adds to that of the level above it, so the 2% is the block's share and leaves the chip's grid its own.

Power budget
~~~~~~~~~~~~

The analyzer carries eight copies of the block, so the block's power is budgeted by group.
The figures are at TT from the sign-off command's sustained workload run; ``scripts/power_split.py`` splits its per-instance report.
The clock network holds every buffer, inverter and clock gate reached from ``clk`` and ``ring_clk``, with the switching of the nets that they drive, the registers' clock pins included.
A register's clock-pin share is its clock pin's internal energy from the TT Liberty (at 30 ps of slew, the states of its other pins taken alike) at that pin's toggle rate, and the rest of the register's power is counted as other sequential.
Release 1.1's split was measured on route-9's flow rebuilt to its first detailed route (90.1 mW against the finished database's 90.2 mW, ``runs/power-1.rst``).
Leakage is 1.26 mW at TT, of which the macros take 1.16 mW and the cells 0.10 mW (LVT 0.052, SLVT 0.045, RVT 0.006 mW), too little to budget by flavour.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 1.2 budget (mW)
     - what takes it there
   * - macros, Liberty (clock-pin energy on every edge)
     - 39.7
     - 16.0
     - each macro clock gated by the macro's enable (on 0 to 46% of cycles)
   * - macros, the configuration's fixed share
     - 16.5
     - 16.5
     - fixed
   * - clock network
     - 13.7
     - 10.0
     - one leaf stage of ``BUFx5``-sized drivers for 20 registers in place of a ``BUFx12`` for 10, and gated leaves that stop while their group holds
   * - register clock pins
     - 7.7
     - 4.0
     - 84% of the flops behind clock gates
   * - other sequential
     - 6.5
     - 6.5
     - 
   * - combinational
     - 6.0
     - 5.5
     - 14,000 fewer cells without the hold multiplexers
   * - total
     - 90.1
     - 58.5
     - release 1.2 must stay at or under 81.2 mW, 10% below release 1.1

Timing budgets
--------------

A cycle of 909 ps at SS leaves about 760 ps of logic and wire after the 27 ps of setup uncertainty, the flops' clock-to-output and setup, and 5% OCV.
Every tap input is registered in the cycle that it arrives, since 364 ps of the cycle is spent outside.
Tap ready and the verdict outputs come straight from registers placed near their pins, since 364 ps and 455 ps of the cycle are spent outside.
The macros' clock-to-output of 218 ps (before derate) and setup of 50 ps leave about 550 ps around each macro access, so every macro output is registered before it is used.

Clock tree
~~~~~~~~~~

The specification holds every port register within 5% of the period (45.5 ps) of its clock's mean arrival at SS, and the tree is budgeted well inside that, on routed and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - reason
   * - ``clk`` register skew (latest minus earliest)
     - 60 ps
     - 45 ps
     - a spread of plus or minus 30 ps about the mean leaves 15 ps of the port-register limit for the registers' own placement
   * - ``clk`` mean insertion
     - 420 ps
     - 260 ps
     - 5% OCV on the launch and capture branches below their common point costs about a tenth of this in setup and hold
   * - mean of each gated group against the free registers
     - 10 ps
     - 10 ps
     - scan and functional paths run between gated and free registers with 10 ps of hold uncertainty
   * - ``ring_clk`` mean against ``clk`` mean
     - 15 ps
     - 15 ps
     - shift mode times the two clocks in phase, and the ring FIFO and ring ports see the difference as skew
   * - macro clock pins against the ``clk`` mean
     - 15 ps
     - 15 ps
     - a macro's read data leaves 218 ps after its clock, and its read paths start later by as much as the pin is late
   * - clock pin slew
     - 
     - 
     - the specification's 60 ps at TT, with the flow aiming at 50

The tree is built in two parts.
The flow builds its leaf level itself (``flow/clock_leaves.tcl``): the registers behind each clock gate, and the free registers of each clock, are cut into clusters of at most 20 within 30 um of half-perimeter, halving along the longer side of their spread.
A group of under twelve registers stays whole up to 45 um, since a leaf of one or two registers comes about 15 ps early and its gate costs more than it saves.
A cluster whose outline overlaps a macro is always halved, because its wire would have to climb over the macro's obstructions. That costs about 120 gate copies (974 in all) and keeps every clock pin under 45 ps at TT (``runs/route-16.rst``).
Each cluster gets a leaf driver at its centre: a copy of its clock gate (``ICGx5_ASAP7_75t_R``) or, for free registers, a buffer (``BUFx5_ASAP7_75t_R``).
Each macro clock pin is the only load of its clock gate, which becomes the macro's leaf driver as ``ICGx6p67DC_ASAP7_75t_R``: with the pin's 25 fF it takes 49 ps at SS against 56 ps for a register leaf, so the macro comes a little before the registers, which its read paths want, since the context macros' read data passes through logic before a register.
A macro clock pin without a gate would get a ``BUFx12_ASAP7_75t_R`` leaf.
The tree builder then works on ``clk`` and ``ring_clk`` alone, with the leaf drivers as its sinks, and builds the levels above them from ``BUFx12_ASAP7_75t_L`` in clusters of eight within 30 um.

Each gate copy also joins its gate's test enable net, which the placement stage's repair buffered for the loads that it saw then.
The placement estimate of a net spread that way lies far under its routed slew (180 against 413 ps at SS for 103 loads over 79 by 43 um), so after the leaves are built every test enable net of more than 16 loads gets a ``BUFx4f_ASAP7_75t_R`` for each cluster of at most 16 within 40 um, cut as the registers are (475 buffers on 39 nets).

The clock nets are routed on M4 to M7 only, and the global route holds nothing back on those layers, since any share held back there sends the leaves round detours (a six-register leaf spanning 24 by 7 um took 104 um of global route with 0.1 held back and 58 um with none).

The gate and the buffer have the same delay and slew within 1 ps from 8 to 24 fF (42 and 38 ps at 18 fF and TT), so every register sits one leaf stage below the same tree, gated or not, and the tree builder's own balance covers gated and free registers alike.
A leaf of 20 registers loads its driver with about 16 fF (0.49 fF a clock pin and its wire), which keeps the clock-pin slew near 35 ps at TT, under the 50 ps that the flow aims at.
Release 1.1's tree drove ten registers from each ``BUFx12`` leaf.
A register can no longer hang on an upper net of the tree, and the macros leave the tree builder's separate macro tree, which clocked them well before the registers around them.
``report_clock_tree`` gives, for each corner, the free registers' mean and the earliest and latest gate, with its copies, against it.

A chain of buffers at ``ring_clk``'s root then brings its mean arrival to ``clk``'s, measured on placement estimates after the tree.

The placement estimate is the one to balance on: on route-1 the extracted arrivals lay within 6 ps of it for half of the registers, while global-route estimates put the free registers 38 ps later.
Every routed run reports these figures (``report_clock_tree``) after the tree, after global routing, after the post-route repair and after extraction in the finishing stage.

Post-route repair
~~~~~~~~~~~~~~~~~

Every net is routed in detail once, after the repair on global-route estimates.
Routing then adds delay and slew that the estimates do not see, and shift mode is timed in no stage before it, so these stages follow the detailed route:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - ``flow/repair_shift.tcl``
     - ``5_2_shift.odb``
     - on the extracted routed design and the shift constraints: ``ring_clk``'s root trimmed to ``clk``'s mean arrival, then hold at SS and FF repaired in shift mode, where the scan inputs, the scan links and ``clk``'s registers into the first stage of ``ring_clk``'s synchronizers are timed in phase
   * - ``flow/repair.tcl``
     - ``5_3_repair.odb``
     - on a new extraction and the functional constraints: slew and capacitance 10% inside their limits, every load whose extracted slew at SS lies within 20% of the 320 ps limit split off its net behind a buffer (``flow/slew_split.tcl``), setup at SS with 40 ps of margin (the kit update's measured loss, ``runs/kit-update.rst``), hold at FF with 5 ps beyond the uncertainty
   * - ``flow/route_changed.tcl``
     - ``5_4_route.odb``
     - the nets that the two repairs changed, and those whose wire meets a pin away from its access point, routed in detail beside the wires of the rest, and every net only after a stop on a pin without an access point (DRT-1231)
   * - ``flow/repair.tcl`` and ``flow/route_changed.tcl`` again
     - ``5_5_repair.odb``, ``5_6_route.odb``
     - the same functional repair on the extraction of that route, for the nets that the first repair judged on placement estimates, and the route of the nets that it changed
   * - ``flow/swap.tcl``
     - ``5_7_swap.odb``
     - threshold swaps only, timed on the extraction of the routed design with 10 ps of setup margin, applied to a fresh copy of the routed database so that every wire stays; the finishing stage takes it and reports every pin over a slew or capacitance limit

Each repair stage places only the cells that it added or changed, with the rest locked, takes the wires off every net that reaches them and gives those nets new guides by incremental global routing.
That global route holds back no resources on any layer, because it sees every other net's route as used already, and with the full route's adjustments it took changed nets round detours of up to three times their length (route-13).
A session holds the constraints of one mode, so the two modes have a stage each.
In the shift stage the case analysis holds the scan flops' SE pins rather than the ``scan_en`` port, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 and would leave the gated registers untimed.
``repair_design`` finds a net that the router took round the macros on the extraction but rebuffers it on its Steiner estimate, which lies under the limit, and so leaves it as it was (route-4: 36 nets found, 4 buffers, none on the 53 slow pins).
The slow-load split therefore works on the extracted slews themselves: it sorts a net's slow loads along the longer side of their spread, cuts them into groups no wider than 20 um and of at most 12 loads, and puts a buffer at each group's centre, or halfway from the driver to it when the group lies further than 20 um from the driver.
Its 20% margin covers the kit update's added wire capacitance (up to 12%) and the change that routing the new nets brings.
It leaves the clock network alone.

Release 1.1 routed every net again after this repair, because the route of the changed nets beside the old wires had stopped on pins without access points, and that route lengthened other nets, so three more rounds of slow-load splits, each with a route of every net, followed it, and a stage moved registers that the tree builder had left on upper clock nets.
The leaf level now leaves no register on an upper net, and the routes of the changed nets are the flow's only later routes.

That route used to stop on a pin without an access point (DRT-1231) and fall back to a route of every net.
The first route can end a net's wire on a pin's M2 strap short of the pin's access point, and a later route keeps, for each pin that an old wire touches inside a route worker's box, only the access points inside the same box; a worker whose edge falls between the contact and the access point holds the pin without one and stops the router (``runs/route-11.rst``).
The stage therefore takes the wires off every net that meets a pin so, as well as the changed nets', and route-12 routed them in its first attempt with 0 violations (2,537 such nets).

Known risks
-----------

- The tracker loop: entry select, two 24-bit equalities, the update of the entry, in one cycle of 909 ps.
- The convergence of 512 bits of record data from four banks on the response checker, with the 256-bit taps fanning out from the west edge at 56% utilization.
- The clock gates' enables, timed at the leaf gates' clock pins with 65 to 95 ps less of the cycle than a flop's data, and the ``vd_tready`` gate of verdict lane 1, which the kit-update ECO of release 1.1 mended only with the gate's LVT twin.
- The kit update after sign-off (12% and 8% more wire capacitance, no SLVT flip-flops, latches or clock gates, no sub-x1 XOR, XNOR and majority cells), taken by ECO with the outline, pins and macro placement kept. The frozen design must leave setup margin and free placement room for it.
