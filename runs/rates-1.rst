Rates-1: tap rates of the random-order and one-bank workloads
=============================================================

Run rates-1 is ``make rates`` on commit 7cecd34, which adds the bench's ``rates`` run.
The target builds the bench with Verilator 5.046 (``--assert``, 4 threads) and runs ``+test=rates +period_ns=0.909`` alone, since the run is not one of the sign-off runs.
It took 15 s, of which 14 s was the build, for 49 us of simulated time.
Every descriptor is judged by the bench's reference model as in the other runs, and the run ended with the counters and the log checked against the model and ``BENCH PASS``.

Workloads
---------

We count a rate in descriptors accepted per ns (G/s) over a window, fillers included, and the share of offered cycles in which the tap accepted, which is the rate divided by 1.1 G/s when the tap is offered a descriptor in every cycle.
``vd_tready`` stays high throughout.

- **Random order.** All 256 QPs are set up afresh with random MTU codes 1 to 5 before each mix.
  Each QP runs rounds of one to four requests, and the round's responses can be accepted from 20 to 27 cycles (uniform) after its last request, in request order.
  The next round can start 20 to 27 cycles after the last response.
  Each tap offers the descriptor of the QP that fell due first, QPs due in the same cycle in random order, and a filler only when no QP is due (an unknown request opcode, or a positive acknowledge or RNR NAK).
  The mixes are the plan's mix (read of at most one MTU 35%, read of two to four segments 25%, compare and swap 20%, fetch and add 20%), single-segment reads only and atomics only.
  As in the ``workload`` run, the first request of a round is fenced one time in ten, which gives no violation because nothing is outstanding then.
  The window is 8,000 cycles after 2,000 cycles of the mix.
- **One bank in step.** The 64 QPs whose offset h(q) is 0 are set up with MTU code 1, so slot k of every one of them is in bank k and each round falls on one bank.
  Six rounds of reads of 100 bytes, one from each QP in turn, are offered back to back, and each read's Only can be accepted from the 24th edge after the read, in request order.
  The window runs from the start of round 1 to the end of round 4, 256 requests, while both taps are loaded.
  The atomic version sends compare and swap in even rounds and fetch and add in odd rounds, each answered by an Atomic Acknowledge in the same way.
- **One bank, requests apart.** The same QPs and requests, but each round's 64 requests are accepted and judged, and the taps rest for 20 cycles, before the round's 64 responses are offered back to back with the request tap idle.
  The rate is taken over the 384 responses of the six rounds, from the first edge at which each round is offered to its last acceptance.

Results
-------

.. list-table::
   :header-rows: 1

   * - workload
     - request tap (G/s)
     - request tap, per offered cycle
     - response tap (G/s)
     - response tap, per offered cycle
   * - random order, mixed
     - 1.0879
     - 0.9889
     - 0.7878
     - 0.7161
   * - random order, single-segment reads
     - 1.0685
     - 0.9712
     - 0.8226
     - 0.7478
   * - random order, atomics
     - 1.0331
     - 0.9391
     - 0.5353
     - 0.4866
   * - one bank in step, reads
     - 0.6937
     - 0.6305
     - 0.6828
     - 0.6207
   * - one bank in step, atomics
     - 0.5121
     - 0.4655
     - 0.4380
     - 0.3982
   * - one bank, requests apart, reads
     - 
     - 
     - 1.1001
     - 1.0000
   * - one bank, requests apart, atomics
     - 
     - 
     - 0.4725
     - 0.4295

The window lines of the random-order mixes show that the response tap sets the pace.
It had a QP due at every edge, while the request tap spent the cycles that it had left on fillers:

.. code-block:: text

   window random order, mixed: 8000 cycles, requests 1.0879/ns, responses 0.7878/ns, accepted per offered cycle 0.9889/0.7161, fillers 4139/0
   window random order, atomics: 8000 cycles, requests 1.0331/ns, responses 0.5353/ns, accepted per offered cycle 0.9391/0.4866, fillers 3610/0
   verdicts: 30392 requests, 22668 responses, largest latency 22 cycles, ring answers 1062, forwarded 0
   BENCH PASS

The all-atomic random-order rate (0.5353 G/s) lies below the 0.6 G/s of the plan's throughput target (Kenyaite-RAC plan, Targets).
That target is taken on the ``workload`` run, whose lowest rate is still 0.6835 G/s.
Its generator takes the QPs in turn rather than in the order in which they fell due, and we have not split the difference between the two runs into its causes.

The interface gives about 0.96 G/s for single-segment reads on one bank and about 0.45 G/s for atomics (Kenyaite-RAC interface, Throughput, latency and back-pressure).
Neither condition measured here gives 0.96 G/s for the reads.
Onlys run at the full 1.1 G/s when no record write meets their head reads, and at 0.68 G/s when the requests of the same bank are written beside them.
Atomics stay between 0.44 and 0.47 G/s in both cases, because every Atomic Acknowledge takes the head bank twice (head read and acked-value write).

Not measured
------------

- One seed only (``+verilator+seed+1`` and the bench's default seed).
  By hand, ``build/rates/obj/bench +verilator+seed+1 +test=rates +period_ns=0.909 +seed=N`` with N from 2 to 4 gave response-tap rates of 0.7789 to 0.7968 G/s in the mixed random-order workload, 0.8190 to 0.8226 with single-segment reads and 0.5330 to 0.5386 with atomics. The one-bank figures did not change.
- RTL only, with no netlist and no ``vd_tready`` back-pressure.
- No multi-segment reads and no mix of reads and atomics on one bank, and no one-bank traffic at offsets other than 0.
- The request tap in the requests-apart workload, which is idle while the responses are measured.

Latency search
--------------

We then added a random search for long latencies under bank contention to the run, with races of one QP across the taps.
It was first run on commit 69c5573 with the change to the bench not yet committed (committed as b561433), and again on 9ca62de, after the request limit became 63, with the same lines.
The search comes after the seven workloads and draws its random numbers only after them, so their window and ``RATE`` lines above did not change.
``make rates`` took 20 s, of which 17 s was the build, and the run 2 s for 182 us of simulated time.

All 256 QPs are set up afresh with MTU code 1, and 1,024 trials follow with ``vd_tready`` high.
Each trial takes the record bank on which the most idle QPs write their next record, and offers:

- 3 to 8 atomics and 1 or 2 closing requests (an atomic, a read of one segment, or a read of two or three segments), all recorded on that bank before the trial.
  Their Atomic Acknowledges, Onlys, or First, Middle and Last are offered one or two edges apart, the atomics in random order and the closing ones last.
- New requests of the same QPs, one or two for each closing QP and one for one atomic in four.
  Each is planned up to six edges ahead of its QP's last response, or offered 1 to 5 edges after that response was accepted, ahead of the requests still queued.
- For one in three of those requests, its Only or Atomic Acknowledge, offered 1 to 5 edges after both the request and the QP's previous response were accepted.
- For one closing QP in four, 4 to 16 retries of its head PSN, one or two edges apart, which keep its response waiting in stage 0 until the request tap hold.
- 4 to 14 reads of other QPs that write the same bank, 1 to 3 edges apart, from 13 edges before to 4 edges after the first response.

No QP has more than three records outstanding in either order of a race, and no request is fenced, so each verdict is the same in both orders.
The reference model therefore judges every verdict as in the other runs, and the run ends with the counters and the log checked.
The records left open are completed after each trial, so that its QPs are idle again.
The spacing comes from a seed of the search's own, so the trials do not depend on the bench seed.
The search accepted about 23,800 requests and 20,700 responses, including those recorded ahead of the trials and the completions after them.

The latency is counted from the edge that accepted a descriptor to the edge at which its verdict was taken.
Only the descriptors offered in a trial's race are counted.

.. list-table::
   :header-rows: 1

   * - tap
     - longest latency (cycles)
     - bound (cycles)
     - descriptor
   * - request
     - 19
     - 63
     - read of QP 8 at PSN 0x00000f, trial 85, bank 3
   * - response
     - 29
     - 99
     - Atomic Acknowledge of QP 170 at PSN 0x000068, trial 1001, bank 3

.. code-block:: text

   [199420] latency search: 1024 trials, 252/259/257/256 on banks 0 to 3
   RATE longest_request_latency 19
   RATE longest_response_latency 29
   verdicts: 54172 requests, 43354 responses, largest latency 29 cycles, ring answers 1318, forwarded 0
   BENCH PASS

The bounds are those of the interface (Kenyaite-RAC interface, Throughput, latency and back-pressure), derived in the plan (Kenyaite-RAC plan, Latency under bank contention).
The bench holds them as ``REQUEST_CONTENDED_LIMIT`` and ``RESPONSE_CONTENDED_LIMIT`` and calls ``fail()`` for any descriptor of the search above them.
Both longest latencies lie far below the bounds, which add waits that overlap.
A request offered right after its QP's response is accepted mostly finds that response still in stage 0, held by the bank waits of the acknowledges ahead of it, and the response then waits for the request instead.
The request waits long only when it arrives just after the response has left stage 0.

To see each check fail, we lowered one limit at a time below the longest latency found, rebuilt and ran ``make rates``, and then restored the limit.

.. list-table::
   :header-rows: 1

   * - limit lowered
     - result
   * - ``REQUEST_CONTENDED_LIMIT`` to 18
     - FAIL, four requests of 19 cycles
   * - ``RESPONSE_CONTENDED_LIMIT`` to 28
     - FAIL, the response of 29 cycles

.. code-block:: text

   BENCH FAIL rates: cycle 69487 (63163.228 ns): latency search, trial 85 on bank 3, request op 0x0c qp 8 psn 0x00000f fence 0 length 162: 19 cycles, more than 18
   BENCH FAIL rates: 4 errors

   BENCH FAIL rates: cycle 196303 (178438.972 ns): latency search, trial 1001 on bank 3, response op 0x12 qp 170 psn 0x000068 syndrome 0x2c payload 40753 original 0x2db4455946b5d0b5: 29 cycles, more than 28
   BENCH FAIL rates: 1 errors

We built the bench with the sign-off runs before and after the change.
All 12 runs pass both times, and the ``workload``, ``burst`` and ``latency`` runs print the same lines (``FIGURE line_gdps 0.6835``, ``FIGURE peak_gdps 1.1001``, ``FIGURE latency_cycles 8`` and their window lines).
The logs of the 12 runs differ only in the source line of ``$finish`` and in wall time.

Not checked by the search:

- One seed of the search and one bench seed.
- Races without contention, since every trial contends on its bank on purpose, so the bounds of 12 and 33 cycles for such races are left to the ``race_latency`` case of the ``review`` run.
- Fences, overflows, NAKs, replays and QP setups, and ``vd_tready`` low.
- RTL only, with no netlist.
