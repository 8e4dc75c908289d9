Route-16: clock leaves kept off the macros, signed off
======================================================

Run route-16 is ``make gds`` from the clock tree on route-15's placement (same RTL, 2a8a61a), with the flow of 2621d0f, in a build folder of its own beside route-15's sign-off, and then ``make eco``.
Its one change against route-15 is in the leaf level: a cluster of registers whose outline overlaps a macro is always halved (``flow/clock_leaves.tcl``), because every clock pin over 60 ps at TT on route-15 lay on a gated leaf with registers on both sides of bank 3 (``runs/route-15.rst``).
After the run the new comment in ``flow/clock_leaves.tcl`` was reworded (6bac978); the clock tree stage's stamp in this build folder was given the new file's hash by hand, since only a comment changed.
The rule added 116 gate copies (974 against 858) and 80 test enable buffers (475 against 395), since the test enable clusters are cut the same way.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - cts
     - 328
     - 974 gate copies, 155 leaf buffers, 475 test enable buffers
   * - grt
     - 371
     - setup +19.7 ps, hold +5.0 ps on global-route estimates, ``clk`` skew 90.2 ps at SS and 72.7 ps at FF (route-15: 59.1 and 37.5)
   * - route
     - 1,822
     - 0 violations; on its extraction setup -8.0 ps (3 endpoints) and no clock pin over 60 ps at TT (worst 43.4 ps; route-15: 5 pins, worst 78.8 ps)
   * - repair_shift, repair
     - 146, 193
     - shift hold from -18.1 to +5.0 ps; 89 split buffers on 47 nets
   * - repair_route
     - 1,202
     - 2,757 nets off their access points and the changed nets, 0 violations; worst clock pin 43.5 ps at TT
   * - repair_2
     - 183
     - setup +22.9 ps and hold +0.6 ps on the extraction of that route, 11 split buffers on 6 nets
   * - repair_route_2, swap, finish
     - 1,143, 100, 84
     - setup +20.7 ps with no threshold swap, hold +0.6 ps; 0 pins over a slew limit; ``clk`` skew 83.1 ps at SS and 63.0 ps at FF
   * - eco (swap chain, updated kit)
     - about 700
     - the update costs 20.8 ps of setup at SS (to -0.1 ps, 1 endpoint); 4 cells resized within their footprints, none added, removed or moved, no net rerouted; setup +12.7 ps at SS, hold +2.3 ps at FF
   * - eco again, with the port-register step of afb1058 (below)
     - about 480
     - the stages from the functional hold session on: one more leaf driver in another flavour, 5 cells resized in all; setup and hold as before

The routed layout is ``doc/images/route-16.png`` (``flow/image.tcl`` on this build folder, reduced as ``make final-image`` does).

Sign-off
--------

``signoff run signoff/rac.toml -j 6 --record`` beside the ECO, with the pending rows of the clock pins and of the record taken out of ``signoff/pending`` (19 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        42 of 42 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 776 s
   PASS  drc          3 of 3 items passed, 1112 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-15
     - route-16
   * - setup at SS, TT, FF (func)
     - +0.7, +164.2, +215.1 ps
     - +20.7, +149.4, +200.9 ps
   * - hold at FF, TT, SS (func; shift the same or better)
     - +2.4, +8.7, +18.8 ps
     - +2.4, +8.9, +16.9 ps
   * - pins over the slew limit at SS
     - 0 (worst 263.8 ps)
     - 0 (worst 260.7 ps)
   * - clock pins over 60 ps at TT
     - 6 (worst 76.4 ps)
     - 0 (worst 43.7 ps)
   * - port registers of ``clk`` from the mean at SS
     - 17.3 ps
     - 43.6 ps (at most 45.5)
   * - ``clk`` skew at SS and FF (finishing stage)
     - 75.3, 47.3 ps
     - 83.1, 63.0 ps
   * - power at TT
     - 52.65 mW
     - 53.22 mW
   * - static IR drop, VDD and VSS
     - 0.98%, 0.74%
     - 0.84%, 0.98%
   * - cells placed (no fillers)
     - 66,899
     - 67,990

``make check-layout DB=build/flow/6_final.odb`` passed (69 checks: outline, pins, layers, SLVT share 4.40%, eight chains of 1,694 to 1,695 flops) and ``make scan-shift`` on the same database passed (8 chains over 1,759 cycles).

ECO
---

The first ``signoff run signoff/rac_eco.toml -j 6 --record`` on the ECO failed one item and was stopped before its last checks, so it recorded nothing:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 708 s
           fail port_skew/func/SS/clk: 0.046754 ns (at most 0.04545), u_rsp_checker.s0_valid$_SDFFE_PP0P_/CLK at 0.3988, mean 0.352; 1 of 940 port registers over

On the frozen design that register lies 43.6 ps after the mean, and the raised wire capacitance takes it 1.3 ps over the limit.
Its leaf driver is ``clock_leaf_77``, a ``BUFx5_ASAP7_75t_R`` for 16 registers of the response pipeline's stage valids and ages.
The swap chain's functional hold session now gives the leaf driver of each of ``clk``'s port registers within 3 ps of the limit the next flavour towards the mean, where setup, hold and the count of hold misses do not suffer (afb1058, ``eco/README.rst``).
It found the same 940 port registers as sign-off and the same offset, and the driver's LVT twin brought the register to +36.0 ps with setup and hold unchanged:

.. code-block:: text

   SWAP 940 port registers of clk, 940 with an arrival, worst +46.8 ps from the mean at SS
   SWAP port register u_rsp_checker.s0_valid$_SDFFE_PP0P_ from +46.8 to +36.0 ps of the mean: clock_leaf_77 from BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L, setup WNS 12.7 to 12.7 ps, hold WNS 2.3 to 2.3 ps

``signoff run signoff/rac_eco.toml -j 8 --record`` on the mended ECO (15 minutes):

.. code-block:: text

   PASS  slack        setup +12.7 ps at SS (TT +139.9, FF +193.8), hold +2.3 ps at FF
   PASS  clocks       16 of 16 items passed; clk port registers within 42.3 ps of the mean (u_rsp_checker.skid_valid), worst clock pin 46.4 ps at TT
   PASS  frozen       logic, pins, pin order and outline: 0 changes
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rac_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its power at TT is 53.60 mW and its static IR drop 0.86% on VDD and 1.00% on VSS.

``make check-banned``, ``make check-layout DB=build/eco/7_eco.odb`` (SLVT share 4.40%, 2,994 of 67,990 cells) and ``make scan-shift`` on the ECO database passed.

Sign-off repeated
-----------------

The bench gained its ``rates`` run (f908c7d) and a ``race_latency`` case (7f27365), so both sign-off runs were repeated on this run's databases without ``--record``, each ``-j 6``, the two side by side (about 23 minutes each).
The record check now passes against the recorded figures, which accounts for the one more check passed.

.. code-block:: text

   f908c7d:  SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
             SIGNOFF PASS rac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   b2b474f:  PASS  bench        16 of 16 items passed, 544 s
             SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
             PASS  bench        16 of 16 items passed, 576 s
             SIGNOFF PASS rac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those above (setup +20.7 and +12.7 ps, hold +2.4 and +2.3 ps, power 53.223 and 53.601 mW).

From d648dfe the bench's atomics window holds atomics alone, and on these same databases both runs end open on the line rate (0.5723 G/s against 0.6), with the layout figures unchanged (``runs/atomic-rate-1.rst``):

.. code-block:: text

   c717ee8:  SIGNOFF OPEN rac (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
             SIGNOFF OPEN rac_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Open
----

- The port registers of ``clk`` lie up to 43.6 ps from the mean at SS on the frozen design and 42.3 ps on the ECO, against the limit of 45.5 ps and 17.3 ps on route-15, so the leaf level of route-16 leaves little room there. The flow itself does not measure the port registers' spread before sign-off.
- ``clk`` skew stays over the plan's 60 and 45 ps (``signoff/pending``, clk_skew).
