Design review
=============

Findings 1 to 12 come from the review of the plan that preceded design work, made from the requirements and the plan alone.
Each finding below was worked through as a concrete failing case, and the plan now carries the fix.
Findings 13 to 16 were found later in this project, while the specification and the RTL were written, and were handled the same way.
Findings 17 to 27 are counterexamples of the Murphi models (``murphi/README.rst``), found after the RTL had been written. The specification, the reference model and the RTL now follow the rules that the models proposed for 17 to 20, and each counterexample is a case of the ``review`` run.
Findings 28 to 33 are cases from a second reading of the plan, each written as a directed case and run on the RTL before any change. Cases 28, 31, 32 and 33 passed on that RTL and the design was left alone. Cases 29 and 30 failed and were fixed.
Findings 34 to 43 come from a review of the release-1.2 change to clock gates and the clock tree (``doc/plan.rst``, clock gates and clock tree), and 44 to 48 from a second review of the SRAM clock gates in the RTL; each review was made apart from the change, from the requirements and the changed plan and code, on placement-level trials, before any routed run of the change.
Findings 49 to 53 are five faults of the checker and the ring node found on the RTL of 76e22b5, each with an input and its wrong verdict, and each now a bench case (``runs/faults-1.rst``). Findings 54 to 61 come from a review of their mends (ef845cf) made apart from the change, from the requirements, the specification, the plan and the code, with directed cases and RTL mutants in a scratch copy.
Findings 62 and 63 come from a review of the latency bounds of racing descriptors, made apart from their derivation, with a directed chain in a scratch copy of the bench and a random search of contended races.
Finding 64 is a fault of the plan's sustained workload, found by measuring atomics alone once the previous mix's responses had been taken.
Bench runs are named by their ``+test`` argument, and the Murphi models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - 1
     - Every First, Only or atomic acknowledge read all four banks and every request wrote one, so five accesses a cycle met four single ports. With both taps flat out each tap fell to 0.5 a cycle (0.55 G/s).
     - serious
     - A start response reads only the bank of the slot at the completion pointer, and only a possible replay (PSN behind the expected PSN) reads all four.
     - ``workload`` (``line_gdps``), ``burst`` (``peak_gdps``), pipeline model (no starvation)
   * - 2
     - With the tracker loop ahead of record select, a back-to-back Middle decremented a count that was not yet loaded, and the later tracker write-back overwrote the loop's updates, leaking entries until every First reported overflow.
     - serious
     - The loop follows record select, entry select is a stage earlier with a bypass, records of reads carry their last PSN, and each tracker field has one write stage.
     - ``tracker`` (back-to-back First-Middle-Last and First-Last at MTU 256 and 4096, 33-QP overlap then idle), pipeline model, placed timing of the loop
   * - 3
     - A context write-back landed 3 to 4 cycles after a younger read of the same QP, so a second request two cycles after the first reallocated slot 0, and a Last three cycles after its First saw the segment state idle.
     - serious
     - A write history in each pipeline, as deep as its write-to-read distance, merged at the context-data stage, and the same for the pointers.
     - ``requests`` and ``responses`` (same-QP pairs at distances 1 to 5 with other QPs between), pipeline model
   * - 4
     - A QP setup cleared the two pointers in different stages, so a request one or two cycles later read 3 or 4 outstanding and was flagged, and setting issue to completion instead left 7 outstanding.
     - serious
     - Both taps are held from the setup until it has written back in both pipelines, each side clears its own pointer, and the setup frees the tracker entry and invalidates the four records.
     - ``requests`` (setup with two reads outstanding and traffic around it), pipeline model invariant 0 <= issue - completion <= 4
   * - 5
     - A sequence-error NAK ended the outstanding set, so the go-back-N retransmissions found stale records and were called replays or unexpected.
     - serious
     - A sequence-error NAK keeps the records and the completion pointer and sets the expected PSN to its PSN. Only a fatal NAK ends the set.
     - ``responses`` (NAK at each slot position, then go-back-N; wrong length in a retransmission), message model
   * - 6
     - A ring QP setup in the first slot after a core reset raced the init sweep for the single write port, and one of the two writes was lost.
     - serious
     - The ring node answers NOT_READY until a synchronized ready flag rises after the last sweep cycle.
     - ``core_reset`` (setup in the first ring slot after release, then a 4-segment read)
   * - 7
     - A lost Last left its tracker entry and record open, the partial retry was unexpected, and the QP's later reads overflowed. 32 such losses filled the tracker for good.
     - serious
     - A start response on a QP that holds an entry ends it as an incomplete read, and a PSN inside the head record's range resumes that record.
     - ``responses`` (lost Last and partial retry, then a clean read), ``tracker`` (40 losses on 40 QPs, then a tracked read), message model with loss
   * - 8
     - With a window of 2^23 behind next PSN, a read after 0x800001 unseen PSNs was called a retry, and its response was unexpected.
     - serious
     - A base PSN in the request context, and a retry is a PSN in [base PSN, next PSN).
     - ``requests`` (two reads 0x800001 apart, the same across the 2^24 wrap, a genuine retry)
   * - 9
     - A 2 ns core reset cleared one side of the ring FIFO while the other kept its pointer, and the core executed 8 spurious register operations.
     - serious
     - Ordered release of the two FIFO sides through synchronizers.
     - ``core_reset`` and ``ring_reset`` (pulses of 1, 3 and 40 ns at several phases, an access in the first slot after)
   * - 10
     - A bank row in the middle third of the south edge left 0.85 um channels for about 325 um2 of registers and buffers per pair.
     - serious
     - The row width follows from the channel contents, about 8.5 um a channel and 84 um a row, and the response context macros move further west.
     - floorplan check in CI (channel width), global placement density, ``check_placement``
   * - 11
     - One log write a cycle against two violations a cycle: entries were dropped uncounted, and a ring read of the log never got the port.
     - serious
     - One violation an entry, a drop counter for each lane, and a log read that has waited one cycle takes the next macro cycle.
     - ``storm`` (violations on both taps every cycle, logged plus dropped equals counted, log and counter reads answered during the storm)
   * - 12
     - A read, an acked-value write and a request write on one bank in one cycle found a single holding register, so a write was lost or waited longer than stated.
     - serious
     - One holding entry per bank for each write source, drained in issue order ahead of reads. The worst-case waits are in the plan.
     - pipeline model of the bank, ``backpressure`` and ``workload``
   * - 13
     - With the issue pointer only in the request context macro, the response checker could not tell whether the record at the completion pointer was still outstanding, and a fatal NAK could not complete the outstanding set.
     - serious
     - The issue pointer lives in a second pointer table in flops, written by the request checker and read by the response checker.
     - ``responses`` (fatal NAK, responses with nothing outstanding)
   * - 14
     - A 64-bit request context cannot hold the PSNs of the four retained records, so the base PSN cannot follow the oldest retained record exactly.
     - moderate
     - Base PSN is set when a request is recorded with nothing outstanding and never trails next PSN by 2^23 or more. The limit is stated in the plan.
     - ``requests`` (retry window cases)
   * - 15
     - The kit's simulation model of the 256x128 macro ORs a write into the old word, so a rewritten record (an acked value, a reused slot) read back corrupted in simulation.
     - serious
     - The project keeps its own models of the three macros with their pins.
     - ``workload`` (slots reused on every QP)
   * - 16
     - A response and a request of the same QP on different taps a few cycles apart see each other's effects depending on pipeline depth.
     - minor
     - The specification leaves the order free within 16 cycles, far below any real round trip.
     - ``workload`` keeps dependent traffic 16 cycles or more apart
   * - 17
     - M1: read 100 fenced, its Only, read 101, then read 100 again after a time-out whose Only was lost behind the tap. Base PSN was reset by read 101 while nothing was outstanding, so the retry is FENCE, is recorded, and the QP later wedges.
     - serious
     - Base PSN is gone. Once a QP has recorded a request, a PSN 1 to 2^23 - 1 behind next PSN is a RETRY. The specification states the cost: a new request more than 2^23 PSNs ahead of next PSN is taken as a retry (finding 8).
     - ``review`` (``murphi_m1``); message model (rule switch at 0 fails)
   * - 18
     - M2 and M3: a replayed First or Only that starts inside a completed read, or whose record has been reused, is UNEXPECTED (and its Last OPCODE) where a replay is legal.
     - serious
     - A start behind E that fits no retained record is an unchecked REPLAY with slot 0, and a First puts the segment state into replay.
     - ``review`` (``murphi_m2``, ``murphi_m3``); message model
   * - 19
     - M4 and M6: a read whose First was lost before the tap leaves its later Last as OPCODE and the read outstanding, so the QP wedges.
     - serious
     - A Middle or Last with no read in progress, or ending a replay, that lies inside the head read after its first PSN is INCOMPLETE. A Last completes the head record and a Middle continues the read untracked. Segments therefore read the head bank when they can find no read in progress.
     - ``review`` (``murphi_m4``, ``murphi_m6``, segments behind a start or Last of their QP); message model with loss before the tap
   * - 20
     - M5: read 500 lost before the tap, read 501, a sequence NAK at 500, then go-back-N resends 500 and 501; 500 is recorded behind 501 and 501 twice, and the QP wedges.
     - serious
     - Fixed with finding 17: both resent requests are RETRY, the response to the request that the tap never saw is PSN, the evidence of the loss, and the next response is OK.
     - ``review`` (``murphi_m5``); message model with loss before the tap
   * - 21
     - P1: two reads of one QP in consecutive cycles both recorded in slot 0 when the merge is only at stage 2.
     - serious
     - The RTL merges up to its check stage with a bypass from the stage ahead (plan, pipelines); the bench checks same-QP pairs at distances 1 to 5. The model's rule as the plan first stated it fails.
     - ``requests``; pipeline model
   * - 22
     - P2: two atomic acknowledges of one QP in consecutive cycles; the second reads the bank of the wrong record.
     - serious
     - The RTL reads all four banks while a descriptor of the same QP is in stages 2 to 5 (plan, pipelines).
     - ``responses`` (acknowledges back to back); pipeline model
   * - 23
     - P3: a duplicate atomic acknowledge 1 to 4 cycles after the first reads the record before the acked-value write and reports REPLAY instead of REPLAY_VALUE.
     - serious
     - The RTL takes in-flight and held acked-value writes of the same QP into the record data.
     - ``responses`` and ``backpressure`` (cached values replayed at every distance); pipeline model
   * - 24
     - P4: Firsts of two QPs in consecutive cycles with the tracker empty both take entry 0.
     - serious
     - The RTL's select bypass covers every allocation and free.
     - ``review`` (``murphi_p4``); pipeline model
   * - 25
     - P5: an atomic acknowledge accepted one cycle before a setup of its QP writes its acked value after the setup has invalidated the record.
     - serious
     - The RTL's setup invalidates the records as request writes, after every older acked-value write (plan, pipelines). The bench times the ring write to land the acknowledge in the cycle before the hold in 4 or 5 of 10 trials, and no record of the QP is valid afterwards.
     - ``review`` (``murphi_p5``); pipeline model
   * - 26
     - The pipeline model's worst waits: a losing record write is performed 2 cycles after issue, a record read waits at most 1 cycle, each tap is not ready at most 1 cycle in a row, and a setup holds the taps at most 14 cycles. The plan gives longer waits for the RTL (request write up to 4 cycles, read up to 10).
     - note
     - No conflict. The model keeps slot k in bank k and runs one or two QPs, so it never has acknowledges of four or more QPs completing records in one bank, which the longer waits need, and a run with that many QPs is far past its time limit. The Murphi notes now give the model's bounds as those of its runs, next to the plan's figures for the design and the bench case that covers each. The five model runs were repeated and pass with the stated bounds.
     - pipeline model (five runs), ``burst``, ``review`` (``order_after_waits`` on each of the four banks)
   * - 27
     - The response direction of the 16-cycle ordering window between the taps holds only while a descriptor's stall cycles add up to 9 or fewer, which the 10-cycle read-wait pattern does not guarantee. Run on the RTL: five acknowledges complete records in bank 0 just ahead of an Only whose QP has four requests outstanding, with request writes to bank 0 between them. The Only stalls 10 cycles (14 behind seven acknowledges), and a request of its QP accepted 16 cycles after the Only reads the completion pointer in the cycle in which the Only writes it, so it is OVERFLOW where the interface requires OK. With four acknowledges ahead the stall stays at 9 or fewer and the request is OK.
     - moderate
     - Fixed in the RTL. Every stage of the response pipeline keeps its descriptor's age, and a response of age 14 or more holds the request tap not ready in the next cycle, so no request is accepted until every response accepted 16 or more cycles before it has written its completion pointer (plan, request tap hold). The interface states the hold at the ports. The requests of ``order_after_long_waits``, OVERFLOW before, are OK and follow their Only by 19 and 23 cycles.
     - ``review`` (``order_after_waits`` on each of the four banks, ``order_after_long_waits``, ``order_after_random_waits``)
   * - 28
     - One QP with atomics in slots 0 and 1 whose acknowledges arrive back to back: the second issues its record read before the first has decided whether it completes slot 0, so it could read the wrong record. The same two cycles apart, after a read's Last, and for a replay decision right behind.
     - serious
     - Already handled: a start response reads all four banks while a descriptor of its QP is in stages 2 to 5, and stage 5 picks between the two head views (finding 22). Passed on the RTL before any change.
     - ``review`` (``ack_pairs``)
   * - 29
     - QPs in step: after setup every QP starts at slot 0, so round-robin atomics over all QPs put every request write, record read and acked-value write on bank 0. The taps fell to 0.41 G/s, below the 0.6 G/s line rate, while the other banks idled.
     - serious
     - Slot ``k`` of QP ``q`` is stored in bank ``(k + h(q)) mod 4``, where ``h(q)`` is the sum of the QP's four 2-bit fields (plan, memories). In-step traffic now runs at 1.10 G/s on both taps.
     - ``workload`` (in-step phase, inside ``line_gdps``)
   * - 30
     - A request lost before the tap: read 20 recorded, read 10 lost, a NAK at 10, then 10 and 20 resent. With base PSN at 5, 10 was a retry and its response met record 20. With 20 the first request after setup, 10 counted as new, moved next PSN back to 11 and opened a window over almost every PSN, so later requests were never recorded.
     - serious
     - Fixed with finding 17: every PSN up to 2^23 - 1 behind next PSN is a RETRY, so 10 is a retry in both orders and the QP never wedges. The response to 10 is PSN, stated in the specification as the evidence of the loss. Recording the lost request at its resend would need the records' PSNs in the request pipeline, which has no bank read, so it is not done.
     - ``review`` (``lost_requests``)
   * - 31
     - Base PSN was not moved when a request reused a slot, so after the PSN space wrapped a new read could fall into a stale window and be taken as a retry.
     - moderate
     - Already handled by the 2^23 clamp of the first specification, and now by finding 17's rule, which needs no base PSN. Passed on the RTL before any change.
     - ``review`` (``psn_wrap``)
   * - 32
     - A read whose First found no free tracker entry had no stated rule that completes its record, so the QP could stay blocked.
     - serious
     - Already handled: the specification has the untracked Last complete the head record, and the RTL does so. Passed on the RTL before any change.
     - ``review`` (``tracker_full_read``)
   * - 33
     - A replayed atomic acknowledge one to six cycles behind its original could read the record before the cached value was written, missing a wrong value or flagging a right one.
     - serious
     - Already handled: the acked-value history, the stage 6 bypass and the holding entries reach the replay check, and a record read waits for a held write of its bank (finding 23). Passed on the RTL before any change, also with request writes held on the same bank.
     - ``review`` (``replay_gaps``)
   * - 34
     - With the shift constraints' case on the ``scan_en`` port, OpenSTA passes no clock through a clock gate, so in a plain OpenSTA session the 11,394 gated flops are untimed in shift mode, against 3,975 before the change; a scan link between two copies of one gate missed hold at FF by 3.4 ps on placement estimates.
     - serious
     - The flow's shift stage holds the scan flops' SE pins instead of the port, so the gated flops are timed and repaired there. The sign-off command times the registers behind gates whose test enable is held (its documentation, ``signoff help closing``); its shift-mode checks decide it.
     - the flow's ``repair_shift`` report (unconstrained endpoint lines, hold before and after); sign-off ``constrained`` and ``slack`` in mode ``shift``, both passed in route-11 (``runs/route-11.rst``)
   * - 35
     - A gate's enable sets up against the gate's own clock pin, one leaf stage before its registers, with a 42 to 59 ps setup time against 14 ps for a flop, so enables lose 65 to 95 ps; 90 of the 142 endpoints under 40 ps of slack after the tree were enables. With every leaf gate LVT the kit-update ECO would have lost its one remedy for a late gate, its LVT twin.
     - serious
     - Leaf gates are RVT (``ICGx5_ASAP7_75t_R``), so the ECO keeps the twin. Enables are held to the repair stages' 40 ps setup margin like every endpoint. The plan's known risks name the enables and the ``vd_tready`` gate.
     - setup endpoints of the ``repair`` stage and of sign-off on ``rac`` and ``rac_eco``; the ECO's ``ECO clock gate`` lines
   * - 36
     - The leaf split halved scattered groups down to clusters of one to three registers, whose leaves come about 15 ps early; 13 of 124 gates lay 10 to 12.4 ps off the free registers after the tree, and nothing reported it.
     - moderate
     - A group of under twelve registers stays whole up to 90 um. ``report_clock_tree`` gives the earliest and latest gate against the free registers at each corner.
     - ``report_clock_tree`` after the tree, after global routing and in the finishing stage
   * - 37
     - Three inferred gates (3,225 flops of the two checkers' descriptor pipelines) take the absence of a stall as their enable and are open in almost every cycle, so they save nothing, and the plan's change rates measured data, not enables.
     - moderate
     - Not mended: the gates stay and the power run measures each gate's enable duty. A gate that saves nothing can be left out of ``clockgate`` or qualified by the stage's valid bit in the RTL.
     - not yet measured gate by gate; route-11's power run gives the register clock pins 4.9 mW against 7.7 mW
   * - 38
     - A gate leaf for one to three flops costs more than it saves (a 2.2 fF clock pin against 0.49 fF for a flop).
     - minor
     - As 36.
     - the leaf count of the ``LEAVES`` line and the power run
   * - 39
     - The macro clock pins came 10 to 26 ps after the register mean, and the log macro 38 ps before it, with no budget line for them.
     - moderate
     - A budget line of 15 ps; macro leaves sized for their 25 fF pin, and a macro pin that comes early gets delay ahead of its leaf.
     - the macro lines of ``report_clock_tree`` in every routed run
   * - 40
     - The tree's last level took clusters of 50 um, whose nets of ten gate clock pins gave 46 ps of slew at the gates at TT before routing.
     - moderate
     - Eight leaf drivers within 30 um.
     - clock-pin slew at TT from sign-off (``clocks``): route-11 has 11 of 13,559 register clock pins over 60 ps, on small gated leaves kept whole over a long span, so the split rule is still open
   * - 41
     - The 66 tie cells that held the inferred gates' test enables low drove nothing once the enables were joined to ``scan_en``.
     - minor
     - Scan stitching removes each tie cell whose net loses its last load.
     - sign-off ``structure`` on the routed design, passed in route-11
   * - 42
     - No four-state simulation sees the inferred gates: ``make xcheck`` runs the RTL, and an enable unknown during reset would give its flops an unknown clock in the netlist while the RTL's ``if`` holds.
     - minor
     - The four-state reset check also runs on the synthesized netlist, with the kit's cell models.
     - ``make xcheck-netlist`` (in CI): passes on the synthesized netlist of 15858e4
   * - 43
     - The plan's gate counts included the RTL's gates, the pointer tables' reason was wrong, and the post-route table still named a stage that the leaf level removes.
     - minor
     - Plan text corrected.
     - read of ``doc/plan.rst``
   * - 44
     - An ``ICGx5`` leaf driving a macro's 25 fF clock pin takes 63 ps at SS against 47 ps for the ``BUFx12`` that it replaced, so the macro clocks came 15 to 28 ps late, and 27 paths from the context macros' read data fell under 40 ps of slack.
     - serious
     - The macro gates become ``ICGx6p67DC_ASAP7_75t_R`` leaves (49 ps at 25 fF), which bring the macros a little before the registers.
     - the macro lines of ``report_clock_tree``: in route-11's finishing stage the macros lie from -1.0 to +12.4 ps of the mean at SS; setup at SS in sign-off
   * - 45
     - A bank's enable includes the late read grant and the request stall and now sets up at the gate's clock pin, one leaf stage before the macro's, with a longer setup time; banks 2 and 3 come to about 37 to 50 ps of slack.
     - moderate
     - Held to the 40 ps repair margin like every enable; an enable built from registers alone for the gate would be an RTL change if the routed design misses it.
     - setup endpoints of the repair stage and of sign-off
   * - 46
     - A mutant that holds a macro gate's enable at 1 passes every bench run, because the macro still obeys its own enable.
     - minor
     - Not mended: the gate cannot change a result, so no run can see it. The sign-off mutant draws of this release did not take such a mutant.
     - not covered by a test
   * - 47
     - Hold at FF on the bank write-data pins gets 2 to 4 ps worse with a later macro clock.
     - minor
     - As 44, and repaired by the post-route hold repair.
     - hold at FF in sign-off
   * - 48
     - The macro gates tie their test enable low in the RTL while the verdict unit's gates take ``scan_en``, and the gate module's opening line no longer fits its use.
     - minor
     - Scan stitching joins every gate's test enable to ``scan_en``, so the netlists agree. The gate module's comment is left as it is until the RTL next changes, because any RTL edit reruns synthesis and every stage after it.
     - ``SCAN test enable of ... clock gates joined`` in the placement log
   * - 49
     - An Acknowledge that is not a NAK, on an unmonitored QP, was IGNORED for 252 of the 256 syndromes, because stage 5 tested the ignored flag before monitored.
     - moderate
     - Stage 5 tests an unknown opcode, then monitored, then the ignored acknowledges.
     - ``responses`` (``run_unmonitored``: every syndrome on a QP never set up and on one set up with monitor 0, and unknown opcodes)
   * - 50
     - An Atomic Acknowledge two or three cycles behind a request of its own PSN named that request's slot, since the response saw the request's record before its issue pointer.
     - serious
     - Descriptors of one QP on the two taps are ordered by the cycle in which each leaves stage 0 (plan, ordering between the taps).
     - ``review`` (``replay_race``, -8 to +8 cycles)
   * - 51
     - A fatal NAK racing a fenced request of its QP left the request's record outstanding for good, since neither side saw the other.
     - serious
     - As 50.
     - ``review`` (``fatal_nak_race``, -10 to +10 cycles)
   * - 52
     - Three racing descriptors of one QP gave outcomes of no order (R FENCE with S2 UNEXPECTED).
     - serious
     - As 50.
     - ``review`` (``three_way_race``, 102 pairs of spacings each with Onlys, Atomic Acknowledges and Lasts)
   * - 53
     - A core reset pulse shorter than a ``clk`` period let a ring request through to the register block during the sweep, since the ring copy of core ready had no reset.
     - serious
     - The copy is cleared from the fall of ``rst_n`` by a reset synchronizer of its own; a ring reset alone leaves it.
     - ``core_reset`` (``run_short_reset``: pulses of 50, 150 and 300 ps, and a ring reset alone)
   * - 54
     - A QP setup can hold the taps for 18 cycles against the interface's 16: a request waits in stage 0 for a response of its QP, a later response of the QP waits for that request, and only then can the setup operation enter stage 0. A directed case gave 18 cycles and random same-QP traffic 17.
     - serious
     - The interface states the hold as 9 cycles, one more for each bank wait of an older descriptor and up to 10 more for order waits, at most 19 without bank contention (derived in the plan, QP setup).
     - ``review`` (``setup_hold``: idle, and setups behind races of one QP)
   * - 55
     - A request in the request skid entry is not seen by the response wait, so a response accepted after it can leave stage 0 first. The outcome is still that of one order, but the request's wait behind a response of another QP is bounded only by that response's bank stalls, so the 16-cycle window between the taps is not proven for it (the widest reorder in 10,000 random trials was 10 cycles).
     - moderate
     - The skid entry joins the requests that a response waits for, which closes no loop since the responses that such a request waits for are ahead of the response. The interface now states that a response sees every request of its QP accepted at its own edge or before.
     - ``review`` (``skid_race``)
   * - 56
     - With the order waits a request one edge behind a completing Only of its QP takes 12 cycles to its verdict, and an Only one edge behind a request 11, with no bank contended; the interface gives 9 without contention.
     - moderate
     - Not mended: the waits stay, and the plan's targets and the README list the latency of such races as missed against 9 cycles (12 for a request, 33 for a response without bank contention). The interface states those figures as the latency of racing descriptors and counts only record bank accesses as contention.
     - ``review`` (``race_latency``)
   * - 57
     - The order wait puts a new path into the request tap register's clock-gate enable: the stage 0 QP compared with six response stage QPs from across the die. It has +40.6 ps at SS on route-13, which the kit update's loss can take.
     - moderate
     - Watched in the ECO's setup at SS.
     - setup at SS on both databases in sign-off
   * - 58
     - Requests that do not wait for Atomic Acknowledges or for Lasts in response stages 1 to 6 passed the bench, since the three-way race used Onlys alone.
     - moderate
     - Bench case added.
     - ``review`` (``three_way_race`` with Atomic Acknowledges and with Lasts): both copies now fail
   * - 59
     - A response stage 5 that tests monitored before the unknown opcode passed the bench.
     - minor
     - Bench case added.
     - ``responses`` (unknown opcodes on QP 200): the copy now fails
   * - 60
     - A Middle need not wait for a racing request: no verdict was found that depends on it, so a copy without that wait passes the bench and the wait costs throughput only.
     - minor
     - Not mended; the wait stays, and the copy without it is taken as equivalent in outcome, which is reasoned, not proven.
     - not covered by a test
   * - 61
     - The Murphi pipeline model does not hold the order between the taps, so the argument for one order rests on the plan's reasoning and the bench's sweeps.
     - minor
     - Not mended.
     - ``review`` (the three race cases), ``make function``
   * - 62
     - The interface bounded a racing response at 28 cycles without bank contention, but the last request of its QP can wait in the request skid entry behind a read of another QP that waits for its own Only: such a response took 32 cycles with no bank contended.
     - moderate
     - The bound is derived again with the last request's own wait (33 cycles), and the bench's limit follows it.
     - ``review`` (``race_latency``, a response behind a waiting request: 32, 31, 30 and 29 cycles)
   * - 63
     - A request's first bound under bank contention (59 cycles) counted its own record write among the stalls and left out the writes of the cycle before its acceptance.
     - minor
     - The stalls are counted for each request that reaches stage 3 while the request is in the pipeline, and the writes from the cycle before acceptance, which gives 63 cycles.
     - ``rates`` (the latency search: 19 cycles at most for a request under bank contention)
   * - 64
     - The workload run's atomics window began 200 cycles after the change of mix, while about 500 responses of the mix were still due, so 388 of the 932 responses it took (42%) were read responses, and the plan gave the throughput target as met (0.6835 G/s). Atomics alone run at 0.5723 G/s on the response tap.
     - serious
     - Not mended in the RTL, since it needs another arbitration of the record banks. Each single-kind window now starts after the last response of the previous mix and holds its own kind alone, and the miss is listed.
     - ``workload`` (window composition check; ``FIGURE line_gdps`` 0.5723), ``make stall-probe``
