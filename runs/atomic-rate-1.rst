Atomic-rate-1: the workload run's windows, and atomics alone below the line rate
================================================================================

The ``workload`` run took the plan's single-kind windows 200 cycles after each change of mix.
The response tap runs several hundred responses behind the request tap, so those windows still took the previous mix's responses, and the atomics window that set ``FIGURE line_gdps`` (0.6835) was 42% read responses.
Commit d648dfe starts each single-kind window 200 cycles after the last response to a request of the previous mix, makes it 4,000 cycles long, prints the responses it took by kind and fails on a scripted response of another kind.
The RTL did not change.

Windows before and after
------------------------

Both are the ``workload`` run of ``tb/run_bench.sh`` (Verilator 5.046, 4 threads, default seed) on the RTL of main, before (12d15a8) and after (d648dfe) the change:

.. code-block:: text

   before  window all Only: 1500 cycles, requests 1.0436/ns, responses 0.8603/ns, fillers 2014/154
           window all atomic: 1500 cycles, requests 1.0268/ns, responses 0.6835/ns, fillers 2502/154
           FIGURE line_gdps 0.6835
   after   single-segment reads: last response of the previous mix taken after 2488 cycles
           window single-segment reads: 4000 cycles, requests 1.0369/ns, responses 0.8523/ns, fillers 2823/154
           window single-segment reads: responses taken 3099 Only, 0 First/Middle/Last, 0 Atomic Acknowledge, 0 fillers
           atomics: last response of the previous mix taken after 2273 cycles
           window atomics: 4000 cycles, requests 0.9915/ns, responses 0.5723/ns, fillers 5158/154
           window atomics: responses taken 0 Only, 0 First/Middle/Last, 2081 Atomic Acknowledge, 0 fillers
           FIGURE line_gdps 0.5723

The mixed window (0.8232 G/s on the response tap) and the two in-step windows are unchanged, and the other eleven runs and the ``rates`` run print the same lines as before.
The window lines' filler counts are totals since the generator started, not counts of the window.

.. list-table::
   :header-rows: 1

   * - window
     - response tap before (G/s)
     - response tap after (G/s)
   * - mixed, 4,000 cycles
     - 0.8232
     - 0.8232
   * - single-segment reads
     - 0.8603 (1,500 cycles)
     - 0.8523 (4,000 cycles)
   * - atomics
     - 0.6835 (1,500 cycles)
     - 0.5723 (4,000 cycles)

With seeds 2 to 5 (``+seed=N`` on the same build) the atomics window gives 0.5773 to 0.5883 G/s, and every seed passes.
A scratch copy of the new bench with the old windows (1,500 cycles, 200 cycles after the change of mix) prints the old rates to the digit and counts what the old windows took.
The atomics window took 544 Atomic Acknowledges, 378 Onlys and 10 segments, and the single-segment window 696 Onlys, 318 segments and 159 Atomic Acknowledges:

.. code-block:: text

   window single-segment reads: 1500 cycles, requests 1.0436/ns, responses 0.8603/ns, fillers 2014/154
   window single-segment reads: responses taken 696 Only, 318 First/Middle/Last, 159 Atomic Acknowledge, 0 fillers
   BENCH FAIL workload: cycle 14560 (13234.585 ns): single-segment reads: the window took 477 scripted responses of another kind
   window atomics: 1500 cycles, requests 1.0268/ns, responses 0.6835/ns, fillers 2502/154
   window atomics: responses taken 378 Only, 10 First/Middle/Last, 544 Atomic Acknowledge, 0 fillers
   BENCH FAIL workload: cycle 16261 (14780.794 ns): atomics: the window took 388 scripted responses of another kind

A second scratch copy that starts 4,000-cycle windows 200 cycles after the change of mix fails the new check as well:

.. code-block:: text

   window single-segment reads: responses taken 2572 Only, 357 First/Middle/Last, 169 Atomic Acknowledge, 0 fillers
   BENCH FAIL workload: cycle 17060 (15507.085 ns): single-segment reads: the window took 526 scripted responses of another kind
   window atomics: responses taken 428 Only, 0 First/Middle/Last, 1804 Atomic Acknowledge, 0 fillers
   BENCH FAIL workload: cycle 21261 (19325.794 ns): atomics: the window took 428 scripted responses of another kind

Cause of the low atomic rate
----------------------------

``make stall-probe`` (commit 7de381b) copies the bench, adds counters on the response checker's stall signals and runs 6,000 cycles of atomics alone after 3,000, from a fresh setup of all 256 QPs, once in the workload run's order of QPs and once in the order in which they fell due.
It inserts its task and counters at four anchors of the bench and stops when one is missing (a copy with the watchdog's label changed stopped with ``stall probe: anchor '// WATCHDOG' found 0 times in the bench``).
Each cycle in which the response tap is offered a descriptor and not ready is counted once, by the first cause that applies:

.. list-table::
   :header-rows: 1

   * - count over 6,000 cycles
     - workload order
     - order of falling due
   * - responses accepted (G/s)
     - 3,162 (0.5798)
     - 2,913 (0.5341)
   * - offered, not ready
     - 2,838
     - 3,087
   * - back stages held, acked-value entry stays full
     - 839
     - 933
   * - read held by a held write in one of its banks
     - 1,334
     - 1,438
   * - read held for a predicted back stall
     - 630
     - 717
   * - reads of four banks, of all reads
     - 1,409 of 3,163
     - 1,746 of 2,912

Each atomic takes a bank three times (record write, record read, acked-value write).
A write that meets a read is held one cycle and is then served ahead of the next read of its bank, so reads and held writes take turns, and a four-bank read waits for every bank's entry.
A start response reads all four banks whenever a descriptor of its QP is in response stages 2 to 5, which the workload's 75% chance of staying on a QP makes common.

Trial, not kept: with ``s1_mask_ahead`` taking the two-bank mask that a segment uses behind one start of the QP ahead (``s1_mask_continue``), the probe gave 0.6195 G/s in the workload order and 0.5717 in the order of falling due, with 491 and 857 four-bank reads.
That mask leaves out the four-bank read that a replay behind the start ahead needs, so it is not a mend, and only the probe was run on it.

Cost of the order waits
-----------------------

The plan gives the cost of the waits that order the taps on the atomics window.
The bench of d648dfe on the RTL of 76e22b5, before those waits, gives 0.5809 G/s in the atomics window against 0.5723 (``workload`` run alone, default seed); its other windows are 0.8300 (mixed) and 0.8589 (single-segment reads).

Sign-off
--------

Both sign-off runs were repeated on route-16's databases at 4e81f99, with ``--record``, each ``-j 6`` and the two side by side (22 and 23 minutes).
The figures that moved are the line rate and the power, whose activity comes from the ``workload`` run and now holds 4,000 cycles of atomics alone.
The pending list carries the line rate (``rac*:goals:bench_line_gdps``), so both runs end open rather than failed.

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_line_gdps: 0.5723 (at least 0.6) [open: main's RTL, bench run workload: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rac (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rac_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - rac before (b2b474f)
     - rac after (4e81f99)
     - rac_eco before
     - rac_eco after
   * - ``bench_line_gdps``
     - 0.6835
     - 0.5723
     - 0.6835
     - 0.5723
   * - power at TT (mW)
     - 53.22
     - 55.47
     - 53.60
     - 55.87
   * - setup slack at SS (ps)
     - +20.7
     - +20.7
     - +12.7
     - +12.7
   * - hold slack at FF (ps)
     - +2.4
     - +2.4
     - +2.3
     - +2.3

Every other check passed as before, the bench's 16 items, 100% line and branch coverage (1,289 lines, 444 branches) and 30 of 30 and 20 of 20 mutants among them.

Both runs were then repeated at c717ee8 without ``--record`` (the commits between change a run record and the documents), with the same figures, and the record check passes against the new figures:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN rac (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rac_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

- The stall counts come from one seed of each order, on RTL only.
- No mend of the arbitration was designed or tried.
