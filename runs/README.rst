Runs
====

Each row is one run of the flow on the full design, at the slow corner (SS) with 5% OCV, the macros' 10% derate and 27 ps of setup uncertainty, with ideal clocks before the clock tree.
Hold is read with ideal clocks until the tree is built, and at FF after it.
Figures after global routing use its parasitic estimates, and the routed figures the platform's extraction.
A record (``.rst``) beside this table tells what each decisive run showed and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - violating endpoints
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
   * - synth-sizing
     - 5350ccd
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 70,303 to 76,395
     - 9,010 to 9,893
     - 
   * - place-2
     - 44e7297
     - detailed placement, scan stitched
     - -115.4
     - -18,607
     - 513
     - 29.8
     - 
     - 
     - 72,936
     - 10,723
     - 57.15%
   * - place-3
     - 796dfb3
     - detailed placement, scan stitched
     - -8.9
     - -35.5
     - 5
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-4
     - aafb500
     - detailed placement, scan stitched
     - -25.7
     - -132.7
     - 9
     - 30.0
     - 
     - 
     - 72,348
     - 10,648
     - 57.03%
   * - place-5
     - b2e4821
     - detailed placement, scan stitched
     - -6.6
     - -23.0
     - 8
     - 27.0
     - 
     - 
     - 72,599
     - 10,701
     - 56.16%
   * - clock-route
     - d3926dc (RTL), flow before 2c09e71
     - global route after repair
     - -196.0
     - -4,366
     - 88
     - -79.2
     - 0
     - 
     - 83,290
     - 11,762
     - 59.27%
   * - route-1, tree
     - cf8f068 (RTL), 3211540
     - clock tree, repaired
     - +17.2
     - 0
     - 0
     - +2.0
     - 
     - 
     - 79,056
     - 11,341
     - 59.33%
   * - route-1, global route
     - cf8f068, 3211540
     - global route after repair
     - -21.2
     - -61.3
     - 3
     - +4.9
     - 0
     - 
     - 81,628
     - 11,548
     - 59.95%
   * - route-1, routed
     - cf8f068, 3211540 (finishing b5507b4)
     - detailed route, fillers, GDS
     - -27.5
     - -129.1
     - 14
     - -2.5
     - 0
     - 0 (router)
     - 81,628
     - 11,548
     - 59.95% (97.70% with fillers)
   * - place-6
     - 8226888 (RTL), f52c397
     - detailed placement, scan stitched
     - +2.4
     - 0
     - 0
     - 28.1
     - 
     - 
     - 71,245
     - 10,528
     - 56.89%
   * - route-2, tree
     - 8226888, f52c397
     - clock tree, balanced and repaired
     - +20.6
     - 0
     - 0
     - +0.1
     - 
     - 
     - 78,883
     - 11,370
     - 59.41%
   * - route-2, global route
     - 8226888, dfdcff2
     - global route after repair
     - -5.7
     - -5.7
     - 1
     - +5.0
     - 0
     - 
     - 80,289
     - 11,483
     - 59.75%
   * - route-2, routed
     - 8226888, dfdcff2
     - detailed route, extracted before post-route repair
     - -29.7
     - -85.6
     - 8
     - -3.6
     - 0
     - 0 (router)
     - 80,289
     - 11,483
     - 59.75%
   * - route-3, tree
     - 8c74552 (RTL), dfdcff2
     - clock tree, balanced and repaired
     - +19.6
     - 0
     - 0
     - +2.6
     - 
     - 
     - 78,475
     - 11,332
     - 59.30%
   * - route-3, global route
     - 8c74552, dfdcff2
     - global route after repair
     - -12.4
     - -21.3
     - 2
     - +4.4
     - 0
     - 
     - 80,401
     - 11,489
     - 59.77%
   * - route-3, routed (signoff-2)
     - 8c74552, dfdcff2 (finishing of the commit that records signoff-2)
     - detailed route, fillers, GDS; post-route repair stopped in its detailed route (DRT-1231)
     - -5.9
     - -6.3
     - 2
     - -2.8 (FF), -29.0 (shift FF)
     - 0
     - 0 (router)
     - 80,401
     - 11,489
     - 59.77% (97.70% with fillers)
   * - route-4, first trial
     - route-3's routed database, 3664ff0
     - post-route repair without estimates for the repaired nets, every net routed again
     - -110.8
     - -528.4
     - 17
     - -1.1
     - 0
     - 0 (router)
     - 80,938
     - 11,530
     - 59.89%
   * - route-4, routed
     - route-3's routed database, 9c11303
     - shift and functional post-route repair, every net routed again, fillers, GDS
     - -15.1
     - -29.6
     - 3
     - +0.6
     - 0
     - 0 (router)
     - 80,847
     - 11,529
     - 59.89% (97.70% with fillers)
   * - route-4, swapped (signoff-4)
     - route-3's routed database, 1ac3728
     - threshold swaps on the routed wires, fillers, GDS
     - +10.3
     - 0
     - 0
     - +2.7 (FF, both modes)
     - 0
     - 0 (router)
     - 80,847
     - 11,529
     - 59.89% (97.70% with fillers)
   * - ECO on route-4 (signoff-4), updated kit
     - route-4 before its swaps, 1ac3728
     - repair, shift hold, route of the changed nets, threshold swaps, fillers, GDS
     - +10.1
     - 0
     - 0
     - +2.5 (FF, both modes)
     - 0
     - 0 (router)
     - 80,929
     - 11,542
     - 59.93% (97.70% with fillers)
   * - route-5, first slow-load round
     - route-4's rerouted database, 5808c34
     - 123 split buffers and 60 hold buffers; changed nets routed, stopped on a pin without access, every net routed again; swaps, fillers
     - +10.1
     - 0
     - 0
     - +3.0 (FF, func)
     - 0
     - 0 (router)
     - 
     - 
     - 5 pins over the slew limit at SS
   * - route-5, second round (signoff-5)
     - route-5's first round, e63eb17
     - 24 split buffers, 3 drivers sized, 27 hold buffers; every net routed again after the same stop; 37 swaps, 2 slower flavours for hold, fillers, GDS
     - +10.7
     - 0
     - 0
     - +2.4 (FF, both modes)
     - 0
     - 0 (router)
     - 81,089
     - 11,553
     - 59.96% (97.70% with fillers); no pin over the slew limit
   * - route-6 (signoff-6)
     - route-5's flow from a clean checkout, 02dbadd
     - every stage from the RTL to the GDS, 4.6 hours; each stage's figures those of route-4 and route-5; the slow-load rounds routed every net at once
     - +10.7
     - 0
     - 0
     - +2.4 (FF, both modes)
     - 0
     - 0 (router)
     - 81,089
     - 11,553
     - 59.96% (97.70% with fillers); no pin over the slew limit
   * - ECO on route-6 (signoff-7), updated kit
     - route-6's finished database, 59332cf
     - repair, shift hold, route (the changed nets stopped on DRT-1231, then every net), 39 threshold swaps, fillers, GDS; SIGNOFF PASS rac_eco and both release runs pass
     - +10.4
     - 0
     - 0
     - +2.6 (FF, both modes)
     - 0
     - 0 (router)
     - 81,192
     - 11,564
     - 60.00% (97.70% with fillers); no pin over the slew limit
   * - route-7
     - cbcab77
     - finished database and GDS (request tap hold in the RTL), not signed off
     - +11.6
     - 0.0
     - 0
     - -0.3 (1 endpoint, FF)
     - 
     - 0
     - 82,280 (without fillers, swap stage)
     - 11,642 (swap stage)
     - 60.23% (swap stage)
   * - route-8
     - abbe77f
     - route-7 with registers moved off upper clock nets (new clock-sink stage), finished and GDS; sign-off failed ``electrical`` (3 pins over the slew limit at SS)
     - +11.1
     - 0.0
     - 0
     - -0.1 (1 endpoint, FF)
     - 
     - 0
     - 82,325 (without fillers, swap stage)
     - 11,645 (swap stage)
     - 60.24% (swap stage)
   * - route-9
     - da41c1b
     - route-8 with a third slow-load round, finished and GDS; SIGNOFF PASS rac (signoff-8)
     - +10.2
     - 0.0
     - 0
     - +2.0 (finishing stage, FF)
     - 
     - 0
     - 82,359 (without fillers, swap stage)
     - 11,648 (swap stage)
     - 60.2% (swap stage)
   * - ECO on route-9, first attempt (signoff-9), updated kit
     - route-9's finished database, 77660fd
     - repair (a split buffer on the ``clk`` root), shift hold (2,746 hold buffers), route (the changed nets stopped on DRT-1231, then every net); the swap stage stopped in OpenSTA
     - -377.0 (routed)
     - -18,161
     - 204
     - -48.2 (FF)
     - 
     - 0 (router)
     - 85,210
     - 11,860
     - 60.88%; 134 pins over the slew limit at SS
   * - ECO on route-9, second attempt (signoff-9), updated kit
     - c789de4
     - repair with the clock root left alone, shift hold (5 buffers), route of every net, 165 threshold swaps
     - -29.9 (after swaps; -69.3 before)
     - -52.3
     - 4
     - +1.0 (FF)
     - 
     - 0 (router)
     - 82,560
     - 11,666
     - 60.30%; 24 pins over the slew limit at SS
   * - ECO on route-9, third attempt (signoff-9), updated kit
     - 8121910
     - the second attempt's database extracted and repaired (25 split buffers, one on ``clk`` taken out), route of every net, 251 threshold swaps, fillers, GDS; SIGNOFF FAIL rac_eco (slack, electrical)
     - -115.0 (sign-off; the swap stage's own figure -16.8)
     - -451.7
     - 6
     - -1.4 (sign-off, shift at FF)
     - 
     - 0 (router)
     - 82,624 (swap stage)
     - 11,674 (swap stage)
     - 60.33% (swap stage); 19 pins over the slew limit (sign-off)
   * - ECO on route-9 by threshold swaps (signoff-10), updated kit
     - 00840ac
     - threshold swaps for setup (99), clock-buffer flavours for setup (4), slower flavours for hold in functional (12) and shift mode (14), fillers, GDS; no cell added or moved, no net rerouted; SIGNOFF PASS rac_eco
     - +0.1 (sign-off; -16.2 after the setup swaps)
     - 0.0
     - 0
     - +1.1 (sign-off, FF, both modes)
     - 
     - 0 (the frozen wires)
     - 82,359
     - 11,648
     - 60.25%; no pin over the slew limit (worst 284.2 ps at SS)
   * - route-10 (clean checkout of bf4a4f3, ``make signoff THREADS=8``)
     - bf4a4f3
     - synthesis to GDS, the swap chain's ECO to GDS, both sign-off runs and the project's checks, from an empty build folder (in two parts: a session's stop came in the first slow-load route). Every database equals route-9's and its ECO's bit for bit; SIGNOFF PASS rac (29 passed) and SIGNOFF PASS rac_eco (30 passed)
     - +10.2 (rac), +0.1 (rac_eco)
     - 0.0
     - 0
     - +0.3 (rac), +1.1 (rac_eco), FF, both modes
     - 
     - 0 (router)
     - 82,359
     - 11,648
     - 60.25%; no pin over the slew limit
   * - power-1 (tag ``v1.1`` rebuilt at the pinned thread counts)
     - bf4a4f3
     - synthesis to the full route after the post-route repair (``5_4_reroute.odb``, equal to route-10's), then the sign-off power check alone; stopped ahead of the slow-load rounds. Power at TT 90.16 mW (release 1.1 finished: 90.23)
     - 
     - 
     - 
     - 
     - 
     - 0 (router)
     - 81,930
     - 
     - 
   * - route-11 (release-1.2 flow, trial: placement at 3 threads, later stages at 8)
     - b388f14, RTL of 15858e4
     - synthesis to GDS and ``signoff run signoff/rac.toml``: SIGNOFF FAIL rac (25 passed; slack, clocks, electrical and record failed). Power at TT 52.78 mW. The route of the changed nets stopped on DRT-1231 and its second attempt routed every net
     - -90.9
     - -90.9
     - 1
     - +3.5, every mode and corner
     - 
     - 0 (router)
     - 66,598
     - 10,109
     - 52.20% starting; 179 pins over the slew limit at SS, 11 clock pins over 60 ps at TT
   * - route-12 (route-11's repaired database, the route of the changed nets with the DRT-1231 fix)
     - 68f26b0
     - the route of the changed nets and of 2,537 nets that met a pin away from its access point, 0 violations in the first attempt; threshold swaps, the finishing stage and sign-off: SIGNOFF FAIL (25 passed; slack, clocks, electrical failed), power 52.77 mW; the ECO's swap chain stopped in its first stage
     - -114.7
     - -114.7
     - 1
     - +1.0 (FF)
     - 
     - 0 (router)
     - 66,598
     - 
     - 186 pins over the slew or capacitance limit at SS

   * - route-13 (the RTL with five faults mended, two functional repairs)
     - e61eccf, RTL of ef845cf
     - synthesis to GDS at the pinned thread counts, and ``signoff run signoff/rac.toml``: SIGNOFF OPEN (25 passed; slack, clocks, electrical, record open). Power at TT 52.87 mW. The changed-net routes took repaired nets round detours
     - -61.0
     - -171.5
     - 5
     - +1.8 (FF)
     - 
     - 0 (router)
     - 66,733
     - 10,158
     - 63 pins over the slew limit at SS, 13 clock pins over 60 ps at TT
   * - route-14 (route-13 from its first route, repairs' global routes with nothing held back)
     - 19cbc00, RTL of ef845cf
     - the post-route stages again, ``make eco`` and ``signoff run`` on both: SIGNOFF OPEN rac (26 passed; clocks, electrical, record open), power 52.80 mW; the ECO resized 8 cells and gave SIGNOFF OPEN rac_eco (27 passed, the same three open)
     - +14.3
     - 0
     - 0
     - +1.9 (FF)
     - 
     - 0 (router)
     - 66,665
     - 10,151
     - 24 pins over the slew limit at SS, 20 clock pins over 60 ps at TT
   * - route-15 (from synthesis: the skid-entry wait, test enable buffers, nothing held back on M4 to M7)
     - 1c5edff, RTL of 2a8a61a
     - ``make gds`` and ``signoff run`` on the frozen design: SIGNOFF OPEN rac (27 passed; clocks and record open), power 52.65 mW
     - +0.7
     - 0
     - 0
     - +2.4 (FF)
     - 
     - 0 (router)
     - 66,899
     - 10,166
     - 0 slow pins, 6 clock pins over 60 ps at TT on leaves across bank 3
   * - route-16 (route-15's placement, no clock leaf across a macro)
     - 2621d0f, RTL of 2a8a61a
     - ``make gds``, ``make eco`` and ``signoff run --record`` on both: SIGNOFF PASS rac (28 passed), power 53.22 mW; the ECO resized 5 cells (one leaf driver for a port register's skew) and gave SIGNOFF PASS rac_eco (29 passed)
     - +20.7
     - 0
     - 0
     - +2.4 (FF)
     - 
     - 0 (router)
     - 67,990
     - 10,289
     - 0 slow pins, worst clock pin 43.7 ps at TT

Records: ``atomic-rate-1.rst`` (the workload run's windows hold one kind each, atomics alone at 0.5723 G/s, the stall causes and the sign-off runs that leave the line rate open), ``faults-3.rst`` (the latency bounds of racing descriptors derived again, the 32-cycle chain), ``rates-1.rst`` (the bench's tap rates with the QPs in random order and on one bank, and a search of contended races), ``route-16.rst`` (clock leaves kept off the macros, both databases signed off until the atomics window held atomics alone), ``route-15.rst`` (test enable buffers and the global route's settings at M4 to M7, the leaves across bank 3), ``faults-2.rst`` (the skid-entry wait and the order-wait bounds, their bench cases), ``route-14.rst`` (the repairs' changed nets routed on open global routes, setup met, the ECO), ``route-13.rst`` (the first layout of the mended RTL and the cause of its detours), ``faults-1.rst`` (five faults of the checker and the ring node, their bench cases before and after the mend), ``route-12.rst`` (the route of the changed nets without DRT-1231), ``route-11.rst`` (the first full run of the release-1.2 flow: clock gates, the leaf-level tree, the single detailed route, DRT-1231's cause, power 52.8 mW), ``power-1.rst`` (release 1.1's power by group), ``route-10.rst`` (release 1.1 rebuilt from a clean checkout by ``make signoff``: every database bit for bit, both verdicts SIGNOFF PASS, the project's checks passed), ``release-1.1.rst`` (release 1.1, the release runs of route-9 and its ECO), ``signoff-10.rst`` (the kit-update ECO on route-9 by threshold swaps alone, signed off), ``signoff-9.rst`` (the kit-update ECO on route-9 by repair and reroute: the split on the clock root, the repair on the routed ECO and its sign-off), ``route-9.rst`` (the third slow-load round; the frozen design signed off again), ``route-8.rst`` (registers moved off upper clock nets, and the slow net that its sign-off found), ``signoff-8.rst`` (the sign-off runs of route-7, route-8 and route-9), ``route-7.rst`` (the frozen design rebuilt with the request tap hold, not signed off), ``signoff-7.rst`` (the ECO on route-6 routed and signed off, both release runs, and ``make signoff`` as one command), ``release-1.0.rst`` (release 1.0 and the earlier release attempt), ``route-6.rst`` and ``signoff-6.rst`` (the frozen design rebuilt from a clean checkout and signed off again; the ECO's route stopped by lack of memory), ``signoff-5.rst`` (the frozen design signed off, and the ECO stopped on it), ``route-5.rst`` (the two slow-load rounds), ``signoff-4.rst`` (the whole sign-off runs of the frozen design and the ECO), ``route-4.rst`` (the post-route repair stages, shift mode among them, and the threshold swaps), ``route-2.rst`` and ``route-3.rst`` (the balanced tree, the post-route repair and the closure run), ``signoff-2.rst`` (the whole sign-off run on route-3), ``clock-tree.rst`` (why route-1's routed tree missed its estimate), ``kit-update.rst`` (the kit update's loss and the ECO), ``synth-sizing.rst`` (the choice of ``TRACKER_ENTRIES``), ``clock-route.rst`` (clock nets detoured at global routing, and the route-1 stages), ``signoff-1.rst`` (the whole sign-off run on route-1), ``place-2.rst`` (the tap and counter paths and the RTL fixes that followed, which place-3 to place-5 measure).
place-3 ran on the flow of 44e7297 in a separate build folder. place-5 is the flow and RTL of commit b2e4821 from a fresh clone, and a repeat of its placement stage gave a bit-identical database.
A trial global route of place-5 (not a committed stage) had no overflow (24.6% usage, M7 at 6.5%), and with its parasitics WNS fell to -370 ps on the bank write data and the response checker's compares, where long nets reach 300 to 600 ps of slew. Repair after global routing belongs to the next stages.
