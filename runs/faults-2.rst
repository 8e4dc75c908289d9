Faults-2: the order waits between the taps
==========================================

A review of faults-1's mends (design review, findings 54 to 56) found three faults in the waits that order the two taps.
One is in the RTL and two are in the interface's figures.
Each now has a bench case inside the ``review`` run (``+case=skid_race``, ``race_latency`` or ``setup_hold`` picks one of them).

Causes and mends
----------------

- **Skid entry.** A response waited in stage 0 for the requests of its QP in request stages 0 to 3, but not for one in the request skid entry, so a response accepted after such a request could come first.
  The outcome was still that of one order, but the request's wait in the skid entry depends on the responses ahead, so the ordering window was not proven for it.
  The skid entry now joins the requests that a response waits for (2a8a61a), and the interface states that a response sees every request of its QP accepted at its own edge or before.
- **Latency.** The interface gave 9 cycles without contention, while a request one edge behind a completing Only of its QP takes 12.
  The interface then counted a descriptor of the same QP on the other tap within 16 cycles as contention, and bounded the latency under the order waits alone at 12 cycles for a request and 28 for a response (derived in the plan, latency).
  Since then the plan's targets list that latency as missed against 9 cycles, only record bank accesses count as contention, and the response bound is 33 cycles (``faults-3.rst``).
- **QP setup hold.** The interface gave at most 16 cycles, while order waits ahead of the setup hold the taps for up to 18 in the bench.
  The interface now gives 9 cycles, one more for each bank wait of an older descriptor and up to 10 more for the order waits, so at most 19 without bank contention (derived in the plan, QP setup).

Bench
-----

``signoff run signoff/rac.toml --only lock,design,bench`` with the bench of 6ee2aa9:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of f937c6f
     - RTL of 2a8a61a
   * - ``skid_race``: read of QP 100 0 to 2 edges behind its completing Only, compare and swap of QP 102 one edge later, its Atomic Acknowledge 0 to 4 edges after it (15 trials, 10 with the compare and swap in the skid entry)
     - UNEXPECTED in all 10 skid trials, 22 bench errors
     - OK in the compare and swap's slot in all 15
   * - ``race_latency``: reads and Onlys of one QP 0 to 5 edges apart, and an Only among reads offered at every edge, no bank shared
     - not run
     - request at most 12 cycles, response at most 26 (bounds 12 and 28)
   * - ``setup_hold``: setups with both taps idle, and 20 behind races of one QP
     - not run
     - 9 cycles idle, at most 18 behind the races (bound 19)

On the old RTL the review run fails with lines such as:

.. code-block:: text

   BENCH FAIL review: ... skid race, R0 at Only+1, R at R0+1, S at R+0: R OK slot 0 from the skid entry, S UNEXPECTED slot 0, expected S OK in R's slot

Each bound was seen to fail once on a lowered limit: 11 cycles for a request and 25 for a response each failed on the measured latencies, and a setup hold limit of 17 failed on 8 trials; an idle hold of 8 failed on all three idle setups.

``make function`` passes on 6ee2aa9: bench 16 of 16, coverage 3 of 3, mutants 2 of 2.
The workload run's lowest rate is 0.6835 G/s (0.6747 on ef845cf), peak 1.1001 G/s and latency 8 cycles.

Not checked
-----------

- No input was found that gives the response bound of 28 cycles: the bench's stream of reads reaches 26, because its last read does not record and so does not wait in request stage 3.
- The bench checks every QP setup of every run against the hold of 19 cycles, which the interface gives only without bank contention. No run comes near it.
- The one-bank rates in the interface (0.45 and 0.96 G/s) were measured on ef845cf and not again.
