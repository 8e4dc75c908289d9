signoff-5: the frozen design of route-5
=======================================

``signoff run signoff/rac.toml -j 6`` on the finished database of route-5 (``runs/route-5.rst``, scripts of e63eb17), twice:

- The first run, 24 minutes, ended ``SIGNOFF FAIL rac (not signed off): 28 passed; failed: electrical``. Its only failed item was the pending row itself: ``fail pending/*: nothing fails under the pending row rac:electrical: remove the row``. Every slew and capacitance item passed.
- The row was taken out of ``signoff/pending``, and the second run, with ``--record``, ended ``SIGNOFF PASS rac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It renewed the frozen design's rows of ``runs/signoff.csv``.

::

    pass slew/func/SS: 0 pins over; worst slew_split_1719931/A 0.2914 ns (at most 0.32)
    pass setup/func/SS: 0.0107 ns        pass hold/func/FF: 0.002358 ns
    pass port_skew/func/SS/clk: 0.028132 ns (at most 0.04545), 0 of 940 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (route-4)
     - signoff-5 (route-5)
   * - setup, func SS, TT, FF
     - +10.3, +153.9, +210.0 ps
     - +10.7, +154.1, +210.0 ps
   * - setup, shift SS (worst item)
     - 
     - +697.5 ps
   * - hold, func and shift, SS, TT, FF
     - +16.2, +8.5, +2.7 ps
     - +16.3, +8.2, +2.4 ps
   * - pins over the slew limit, SS, TT, FF
     - 53, 32, 32 (worst 387.1 ps)
     - 0, 0, 0 (worst 291.4 ps at SS)
   * - port registers from the mean, func SS, ``clk``
     - 27.5 ps
     - 28.1 ps
   * - ``clk`` register skew, SS
     - 141.9 ps
     - 140.7 ps
   * - clock pin slew, TT
     - 23.2 ps
     - 22.6 ps
   * - static IR drop, VDD
     - 1.71%
     - 1.71%
   * - power at TT, workload
     - 89.9 mW
     - 89.9 mW
   * - placed cells (fillers aside)
     - 80,847
     - 81,089

The project's own checks on the same database: ``make check-layout`` 69 of 69 and ``make scan-shift`` passed (``runs/route-5.rst``).
``make signoff`` as a whole was not run: the ECO's stages on route-5 were stopped (next section), so ``rac_eco`` has no run on this frozen design.

The ECO on route-5
------------------

``make eco`` started from this frozen design beside the first sign-off run.
The loss stage measured it on the updated kit: setup at SS from +10.7 to -31.9 ps (23 endpoints), hold at FF from +2.4 to +0.6 ps, and no pin over the slew limit at either kit.
The repair stage found 1 slew violation, split 64 slow loads on 56 nets and sized 8 drivers, and the shift stage held hold at +5.0 ps.
The detailed route was then killed by the kernel's out-of-memory killer (``Out of memory: Killed process 2864 (openroad.bin) ... anon-rss:29615160kB``), with the sign-off run beside it; the router at 12 threads and a sign-off run at 6 jobs do not fit in 48 GB together.
The ECO's figures in the README are therefore still those of signoff-4, on route-4.
