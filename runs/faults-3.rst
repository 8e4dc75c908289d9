Faults-3: latency bounds of racing descriptors
==============================================

A review of the latency bounds of descriptors of one QP racing across the taps (design review, findings 62 and 63) found one bound too low and one derivation with wrong steps.
Neither changes the RTL.
The interface now gives 33 cycles for a racing response without bank contention, in place of 28, and 63 cycles for a request under bank contention, in place of the 59 first derived.

Causes
------

- **Racing response.** The derivation took the last request of the response's QP, accepted just before the response holds the request tap, as leaving request stage 0 within two edges.
  That request can itself sit in the skid entry behind a read of another QP, which waits in stage 0 for its own Only, and then leaves stage 0 up to seven edges after its acceptance.
  The response then leaves its own stage 0 five edges later than the old derivation allowed.
  Chain, with edges counted from the acceptance ``a`` of the long response P: an Only of QP 104 at ``a - 1`` held in response stage 0 by retries of QP 104 until ``a + 12``, P (an Only of QP 107) in the response skid entry at ``a``, a read of QP 104 at ``a + 13`` waiting for that Only, and a read of QP 107 at ``a + 14`` in the request skid entry behind it.
  P leaves response stage 0 at ``a + 25`` and its verdict is taken at ``a + 32``.
- **Request under bank contention.** The first derivation counted a request's own record write among the writes that stall it, though a request stalls only on an entry that an earlier write holds, and it did not count the writes of the cycle before the acceptance edge, to which a back stall in the first cycle can belong.
  The stalls are now counted per request that reaches stage 3 while the request is in the pipeline, and the writes from the cycle before acceptance (20 in all), which gives 63 cycles (Kenyaite-RAC plan, latency under bank contention).

Bench
-----

``race_latency`` in the ``review`` run now places that chain at four offsets of the Onlys (7f27365), with no record bank contended, and the bench's limit for a racing response is 33 cycles.

.. code-block:: text

   race latency behind a waiting request, Onlys at r+0: Only of QP 107 32 cycles, read of QP 107 12, read of QP 104 12, Only of QP 104 21
   race latency behind a waiting request, Onlys at r+3: Only of QP 107 29 cycles, read of QP 107 12, read of QP 104 12, Only of QP 104 18
   race_latency: request max 12, response max 32, behind a waiting request 32

The case was seen to fail with the limit lowered to 31:

.. code-block:: text

   BENCH FAIL review: ... Only of QP 107 32 cycles, ...: response op 0x10 qp 107 psn 0x000050 ... took 32 cycles, more than 31

The same chain fails the old limit of 28.
The ``rates`` run's search of 1,024 contended races (``runs/rates-1.rst``, latency search) finds at most 19 cycles for a request and 29 for a response, against 63 and 99.

.. list-table::
   :header-rows: 1

   * - bound
     - before
     - after
     - longest measured
   * - racing request, no bank contended
     - 12
     - 12
     - 12 (``race_latency``)
   * - racing response, no bank contended
     - 28
     - 33
     - 32 (``race_latency``)
   * - request under bank contention
     - 59
     - 63
     - 19 (``rates`` search)
   * - response under bank contention
     - 99
     - 99
     - 29 (``rates`` search)

Not checked
-----------

- No input was found that reaches 33 cycles for a racing response. A separate copy of the bench with counters on the RTL's stall and held-write signals counted no bank contention in the four trials of the chain; that copy is not kept.
- The 63- and 99-cycle bounds are coarse, and the search stays far below them.
- The response bound under bank contention (99 cycles) was read again for the same flaw: its allowance of 6 cycles of stage-0 waits of the requests ahead covers the chain, but it was not derived afresh.
