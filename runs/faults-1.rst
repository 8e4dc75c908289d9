Faults-1: five faults of the checker and the ring node
=====================================================

Five faults were found on the RTL of 76e22b5, each with an input and the verdict that it gave.
The bench has a case for each, written from the interface before the mend and run on both RTLs, and the RTL of ef845cf mends them.
The cases run inside three of the bench's twelve runs, since the sign-off command allows no more runs: the unmonitored acknowledges after ``responses``, the short core resets after ``core_reset`` and the races after ``review`` (``+case=replay_race``, ``fatal_nak_race`` or ``three_way_race`` picks one of them).

Causes and mends
----------------

- **Acknowledge on an unmonitored QP.** Response stage 5 tested the decoded ignored flag, which an Acknowledge carries for every syndrome but the four NAK codes, before it tested monitored, so rule 3 of the response rules came before rule 2.
  The decode now keeps the unknown opcode apart, and stage 5 tests it, then monitored, then the ignored acknowledges.
- **Races of one QP across the taps.** A response read the issue pointer in stage 0 and the record banks in stage 3, and wrote ``c`` in stage 6, while a request read ``c`` as it left stage 0 and wrote ``i`` and its record in stage 3.
  Inside that window each side could miss the other, or a response could see a request's record without its pointer (the replay race), so some races gave an outcome of no order.
  Descriptors of one QP on the two taps are now ordered by the cycle in which each leaves stage 0: a request waits there for the responses of its QP that can move ``c`` in response stages 1 to 6, and a response that reads ``i`` or moves ``c`` waits for the requests of its QP in request stages 0 to 3 (plan, ordering between the taps).
- **Short core reset.** The ring node refused requests on a ``ring_clk`` copy of core ready that had no reset, and core ready falls only at the first ``clk`` edge after ``rst_n`` falls.
  When that edge came after the first ring edge of the release, the copy still showed 1 when the node's FIFOs left reset, and a request went through to the register block during the sweep.
  The copy is now cleared from the fall of ``rst_n`` by a reset synchronizer of its own in the ring domain, and a ring reset alone leaves it.

Bench
-----

``signoff run signoff/rac.toml --only lock,design,bench`` with the bench of cb4e703:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of 76e22b5
     - RTL of ef845cf
   * - Acknowledge, every syndrome, on a QP never set up and on one set up with monitor 0
     - 252 of 256 IGNORED, RSP_COUNT[6] +252 and RSP_COUNT[7] +4
     - 256 UNMONITORED
   * - Atomic Acknowledge of the PSN of a request accepted at t, from t-8 to t+8
     - REPLAY in slot 1 at t+2 and t+3
     - REPLAY in slot 0 at every spacing
   * - fatal NAK against a fenced request at t, from t-10 to t+10
     - FENCE and then OK from t-6 to t+3, which fits neither order
     - OK and OK up to t-1, FENCE and REPLAY from t
   * - request R at t, responses S1 and S2 on their own tap, 102 pairs of spacings
     - 45 pairs R FENCE with S2 UNEXPECTED (``+error_limit=200``)
     - 18 R FENCE with S2 PSN, 56 R OK with S2 PSN, 28 R OK with S2 UNEXPECTED
   * - core reset of 50, 150 and 300 ps, QP_SETUP write at the third ring edge
     - status OK, and QP_SETUP reads back the write made during the sweep
     - NOT_READY, not executed
   * - ring reset alone, QP_SETUP write at the third ring edge
     - OK, executed
     - OK, executed

On the old RTL the three runs fail with the bench's own lines, for example:

.. code-block:: text

   BENCH FAIL responses: QP 200 never set up: 252 of 256 syndromes not UNMONITORED: 0x00-0x5f IGNORED, 0x64-0xff IGNORED
   BENCH FAIL core_reset: QP_SETUP of QP 5 at R3 after a core reset of 50 ps: status 0, expected NOT_READY (2)
   BENCH FAIL review: replay race, acknowledge at t+2: fetch and add OK slot 1, acknowledge REPLAY slot 1, expected OK slot 1 and REPLAY slot 0
   BENCH FAIL review: fatal NAK race, NAK at t-6: fetch and add FENCE slot 1, NAK NAK_FATAL slot 0, later acknowledge OK slot 1, which fits neither order

With the mend, ``make function`` passes: bench 16 of 16, coverage, and mutants.
The bench's figures are latency 8 cycles and peak 1.1001 G/s as before, and the lowest rate of the workload run falls from 0.6901 to 0.6747 G/s (the all-atomic window's response tap), since its filler requests and acknowledges of QPs with descriptors in flight now wait for each other.
A copy of the bench with one more task, not kept in the repository, ran the in-step stream on the 64 QPs of offset 0: 0.4483 G/s for atomics and 0.9571 for single-segment reads on the response tap (0.4543 and 1.0253 on 76e22b5).

What was not run
----------------

- The Murphi pipeline model does not hold the order between the taps, so the waits are covered by the bench's sweeps alone.
- The short-reset case puts the next ``clk`` edge 151 to 253 ps after the first ring edge; other clock phases are not swept.
