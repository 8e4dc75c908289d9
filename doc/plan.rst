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
     - one descriptor per cycle on each tap (1.1 G/s) without bank contention; at least 0.6 G/s on each tap under a sustained mixed workload
   * - latency
     - at most 9 cycles from acceptance to verdict without contention
   * - starting utilization
     - 56%, outline 3:2 wide to tall, fixed at RTL freeze
   * - SLVT share
     - at most 25% of instances
   * - static IR drop
     - at most 2% on each rail
   * - routing layers
     - signals on M1 to M7, M8 and M9 for power only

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
   * - clock pin slew
     - 
     - 
     - the specification's 60 ps at TT, with the flow aiming at 50

The tree builder balances each clock alone and a clock gate's branch only by its number of levels.
Three steps after it bring the tree to this budget:

- Each macro clock pin gets a leaf buffer of its own, beside the pin, driven from the net above the nearest register leaf. The macro sees the same number of stages as the registers, and its pin stays off the registers' leaf nets.
- Each clock gate whose registers come more than 8 ps before the free registers gets buffers ahead of its clock pin, measured on placement estimates after the tree.
- A chain of buffers at ``ring_clk``'s root brings its mean arrival to ``clk``'s, measured the same way.

The tree builder also leaves a few registers on an upper net of the tree, beside the leaf buffers that the net drives: three in each of route-6 and route-7.
Most stand beside the net's driver, but in route-7 one (``u_rec_store.rq_hold_data[313]``) stood 24 um from it across a bank channel, with 128.4 ps of clock slew at TT in its sign-off run.
A stage after the first slow-load round (``flow/clock_sinks.tcl``, below) moves every such register onto the leaf net of the nearest leaf buffer of its net, so that it takes the same stages as its neighbours.
It runs on the routed design, where the slew is known, ahead of a round that repairs hold and routes every net again.

The placement estimate is the one to balance on: on route-1 the extracted arrivals lay within 6 ps of it for half of the registers, while global-route estimates put the free registers 38 ps later.
Every routed run reports these figures (``report_clock_tree``) after the tree, after global routing, after the post-route repair and after extraction in the finishing stage.

Post-route repair
~~~~~~~~~~~~~~~~~

Routing adds delay and slew that the estimates before it do not see, and shift mode is timed in no stage before it, so eleven stages follow the detailed route:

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
     - on a new extraction and the functional constraints: slew and capacitance 10% inside their limits, setup at SS with 40 ps of margin (the kit update's measured loss, ``runs/kit-update.rst``), hold at FF with 5 ps beyond the uncertainty
   * - ``flow/repair_route.tcl``
     - ``5_4_reroute.odb``
     - every net routed again in detail on its guides
   * - ``flow/repair_slew.tcl``
     - ``5_5_slew.odb``
     - on the extraction of the rerouted design: every load whose slew at SS lies within 20% of the 320 ps limit, or over it, split off its net behind a buffer (``flow/slew_split.tcl``), then hold at FF repaired again
   * - ``flow/route_changed.tcl``
     - ``5_6_slew_route.odb``
     - every net routed again in detail on its guides: in route-5 the route of the changed nets beside the old wires stopped on a pin without access in both rounds, and the route of every net was its second attempt (the kit-update ECO still routes its changed nets first, with that second attempt behind it)
   * - ``flow/clock_sinks.tcl``
     - ``5_6_sinks.odb``
     - every register that the tree builder hung on a net that drives leaf buffers moved onto the leaf net of the nearest of those buffers; the two nets lose their wires and get new guides
   * - ``flow/repair_slew.tcl``, second round
     - ``5_7_slew.odb``
     - the same split on the routed result of the first round, where a driver whose own output is that slow also takes the next drive of its cell
   * - ``flow/route_changed.tcl``
     - ``5_8_slew_route.odb``
     - as after the first round
   * - ``flow/repair_slew.tcl``, third round
     - ``5_8_slew_3.odb``
     - the second round again, for nets that the route after it made slow: in route-8 one flop's net came out of that route with three pins over the limit at SS, on a net that a buffer of the second round had lengthened
   * - ``flow/route_changed.tcl``
     - ``5_8_slew_3_route.odb``
     - the changed nets routed beside the old wires, and every net only if that route stops on a pin without access
   * - ``flow/swap.tcl``
     - ``5_9_swap.odb``
     - threshold swaps only, timed on the extraction of the routed design with 10 ps of setup margin, applied to a fresh copy of the routed database so that every wire stays; the finishing stage takes it

Each repair stage places only the cells that it added or changed, with the rest locked, takes the wires off every net that reaches them and gives those nets new guides by incremental global routing.
A session holds the constraints of one mode, so the two modes have a stage each.
In the shift stage the case analysis holds the scan flops' SE pins rather than the ``scan_en`` port, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 and would leave the gated registers untimed.
The third stage routes every net again rather than only the changed ones, because the detailed route of the changed nets beside the old wires stopped twice in route-3 on pins without access points (DRT-1231), on nets that the repair had not touched.
That reroute took some nets round the macros on the lower metals, and route-4 ended with 53 pins over the slew limit at SS.
``repair_design`` finds such a net on the extraction but rebuffers it on its Steiner estimate, which lies under the limit, and so leaves it as it was (36 nets found, 4 buffers, none on those pins).
The slow-load stage therefore works on the extracted slews themselves: it sorts a net's slow loads along the longer side of their spread, cuts them into groups no wider than 20 um and of at most 12 loads, and puts a buffer at each group's centre, or halfway from the driver to it when the group lies further than 20 um from the driver.
Its 20% margin covers the kit update's added wire capacitance (up to 12%) and the change that routing the new nets brings.

Known risks
-----------

- The tracker loop: entry select, two 24-bit equalities, the update of the entry, in one cycle of 909 ps.
- The convergence of 512 bits of record data from four banks on the response checker, with the 256-bit taps fanning out from the west edge at 56% utilization.
- The kit update after sign-off (12% and 8% more wire capacitance, no SLVT flip-flops, latches or clock gates, no sub-x1 XOR, XNOR and majority cells), taken by ECO with the outline, pins and macro placement kept. The frozen design must leave setup margin and free placement room for it.
