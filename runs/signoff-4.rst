signoff-4: the frozen design after its threshold swaps, and the ECO
===================================================================

Two whole sign-off runs, side by side at 6 and 8 jobs, with ``--record``:

- ``signoff run signoff/rac.toml`` on the frozen design of 1ac3728: route-4 with the three threshold swaps of ``flow/swap.tcl`` (``runs/route-4.rst``). 18 minutes.
- ``signoff run signoff/rac_eco.toml`` on the kit-update ECO of 1ac3728, which started from route-4 before those swaps (``runs/kit-update.rst``). 16 minutes.

Both verdicts are SIGNOFF OPEN, and both have only electrical open: the frozen design with 27 checks passed, the ECO with 28 (``frozen`` among them).

::

    rac      pass setup/func/SS: 0.010268 ns (at least 0)
    rac      pass hold/func/FF and hold/shift/FF: 0.002692 ns (at least 0)
    rac      fail slew/func/SS: 53 pins over; worst _082511_/B 0.3871 ns (at most 0.32)
    rac_eco  pass setup/func/SS: 0.010074 ns (at least 0)
    rac_eco  pass hold/func/FF and hold/shift/FF: 0.002493 ns (at least 0)
    rac_eco  fail slew/func/SS: 51 pins over; worst _084699_/C 0.4697 ns (at most 0.32)
    rac_eco  pass frozen: logic, pins, pin_order and outline with 0 changes

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design
     - ECO, updated kit
   * - setup, func SS, TT, FF
     - +10.3, +153.9, +210.0 ps
     - +10.1, +141.4, +192.6 ps
   * - hold, func and shift, SS, TT, FF
     - +16.2, +8.5, +2.7 ps
     - +15.8, +8.2, +2.5 ps
   * - pins over the slew limit, SS, TT, FF
     - 53, 32, 32 (worst 387.1 ps)
     - 51, 38, 37 (worst 469.7 ps)
   * - port registers from the mean, SS
     - 27.5 ps
     - 27.4 ps
   * - ``clk`` mean arrival, SS
     - 357.2 ps
     - 370.0 ps
   * - ``clk`` register skew, SS
     - 141.9 ps
     - 152.2 ps
   * - clock pin slew, TT
     - 23.2 ps
     - 23.6 ps
   * - static IR drop, VDD
     - 1.71%
     - 1.71%
   * - power at TT, workload
     - 89.9 mW
     - 90.4 mW
   * - cells, routed
     - 80,847
     - 80,929

The slews are on long nets that came out of route-4's reroute of every net; the threshold swaps cannot shorten them and the ECO's raised capacitance makes them worse.
Each needs buffers and so a placement and a route of the changed nets, which the ECO's stages do and which was not run again in this session.
