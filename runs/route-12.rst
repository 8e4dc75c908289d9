Route-12: the route of the changed nets without DRT-1231
=========================================================

Run route-12 repeats route-11's route of the changed nets on route-11's repaired database (``5_3_repair.odb``) in a folder of its own, with ``flow/route_changed.tcl`` of 68f26b0, and then runs the threshold swaps and the finishing stage, at 8 and 12 threads.
Before the detailed route the stage takes the wires off every net whose wire meets a pin away from the pin's access point across a gcell line (``runs/route-11.rst``, DRT-1231) and lists those pins in ``reports/repair_route/off_access_pins.txt``:

.. code-block:: text

   ROUTE 2537 nets meet a pin away from its access point and lost their wires
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 10484 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 553 violations.
       Completing 100% with 0 violations.
   ROUTE 0 violations after detailed routing
   STAGE repair_route done in 1958.5 s

The route of the changed nets and of those 2,537 ran to 0 violations in its first attempt, and every other net kept the wire of the first route.
It took 33 minutes at 8 threads, of which 6 were pin access: the router's first iteration still visits the whole die, so the route of a few thousand nets costs about as much as a route of every net (35 minutes in route-11).
Its peak memory was 26 GB.

The finishing stage's figures are close to route-11's, so the slow pins and the setup miss of route-11 do not come from its route of every net:

.. list-table::
   :header-rows: 1

   * - figure (finishing stage, extraction, SS)
     - route-11 (every net routed again)
     - route-12 (changed nets routed)
   * - setup WNS
     - -90.9 ps, 1 endpoint
     - -114.7 ps, 1 endpoint (-156.2 ps on 17 endpoints before the swaps)
   * - hold WNS (FF)
     - +2.4 ps
     - +1.0 ps
   * - pins over a slew or capacitance limit
     - 179
     - 186
   * - ``clk`` skew, SS and FF
     - 126.5 and 86.5 ps
     - 124.5 and 85.6 ps

The worst path in both runs passes a net of the functional repair (``place6229``, 26 loads, 59 fF) whose far load, a split buffer of the same repair, sees 570 ps of slew at SS.
The repair judged its new nets on placement estimates, which give such nets half of their routed capacitance (``runs/route-11.rst`` and the estimate study there), so the repair itself leaves slow nets that only the extraction after the route shows.
The next step is to judge a repair's changed nets on global-route estimates after its incremental global route, with the layer capacitances fitted to the routed design, and to run a second repair of the same kind after the route of the changed nets, which DRT-1231 no longer stops.

Sign-off ran with a copy of ``signoff/rac.toml`` whose ``odb`` and ``gds`` name route-12's files (GDS streamed by the flow's KLayout step), so its configuration is named ``rac_route12``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 139 s
           fail slew/func/SS: 186 pins over; worst _96111_/A 0.6511 ns (at most 0.32), _95526_/A 0.651 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 144 s
           fail setup/func/SS: -0.11473 ns (at least 0), u_rsp_checker.s4_same_s6$_DFFE_PN_/QN to u_rsp_checker.s5_value_equal[0]$_DFFE_PN_/D; 1 of 29016 endpoints miss, by 0.1147 ns in all
   FAIL  clocks       14 of 16 items passed, 597 s
           fail slew/func/TT: 108.69 ps (at most 60), u_rec_store.rq_hold_data[384]$_DFFE_PP_/CLK; 11 of 13559 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rac_route12: run once with --record, and commit it
   SIGNOFF FAIL rac_route12 (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Power at TT is 52.77 mW, hold +2.3 ps at worst, static IR drop 0.81%; the same 25 checks pass as on route-11.

The swap chain of the kit-update ECO (``make eco`` with ``ECO_START`` on a copy of route-12's database, 6 threads) stopped in its first stage: on the updated kit the database has setup at -162.1 ps at SS on 33 endpoints, and

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   Error: swap.tcl, 85 threshold swaps still resize 1 cells after three rounds

so the update needs more than threshold swaps on this database, which already misses setup on the installed kit.
The finished database is drawn in ``doc/images/route-12.png`` (``flow/image.tcl`` on the run's folder, reduced as ``make final-image`` does).

Not run on route-12: ``rac_eco``, the reroute chain, the views and the project's checks of the routed database.
