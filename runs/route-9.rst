route-9: route-8 with a third slow-load round
=============================================

Run route-9 is ``make gds`` at da41c1b on the build folder of route-8 (``runs/route-8.rst``), whose sign-off run had found one flop's net over the slew limit at SS.
The flow gained a third slow-load round after the second round's route: ``flow/repair_slew.tcl`` again as in the second round (drivers sized as well), and then ``flow/route_changed.tcl``, which routes the changed nets beside the old wires first and every net only after a stop on a pin without access.
No script changed; ``flow/flow.mk`` gained the two rules, and the swap stage now reads the third round's route.
The stages before the third round are route-8's, unchanged, and ran again only from ``repair_slew_3`` on, with 12 threads, from 17:03 to 18:40, with nothing beside them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - figures (flow's reports, SS setup, FF hold)
     - route-8
   * - repair_slew_3
     - 201.2
     - 15 buffers split slow loads off 12 nets, 2 drivers sized (``u_rec_store.ak_hold_data[442]`` from SDFHx1 to SDFHx2, the flop of route-8's slow net, and an AND2 from x2 to x4), 36 cells and 72 nets to route; before it, the three pins of route-8's sign-off were the only ones over the limit
     - (no such stage)
   * - slew_route_3
     - 3,422.6 (both attempts)
     - attempt 1, the changed nets beside the old wires, stopped after about 30 minutes on ``[ERROR DRT-1231] Pin u_verdict.g_lane\[1\].g_entry\[13\].word\[44\]$_DFF_P_/D does not have access point``, a pin of a flop that the round had not touched; attempt 2 routed every net (83,097) on its guides, 0 violations
     - 
   * - swap, finish
     - 154.0, 89.9
     - setup from -133.7 ps on 32 endpoints to +10.2 ps with 64 threshold swaps, hold +0.3 ps; finished setup +10.2 ps, hold +2.0 ps, 0 violating endpoints
     - -121.9 ps on 35 endpoints to +11.1 ps with 63 swaps; finished +11.1 ps, hold -0.1 ps on 1 endpoint

The stages printed (``build/flow/logs`` and ``build/flow/reports/swap`` and ``finish``):

::

    repair_slew_3  SLEW 15 buffers split slow loads off 12 nets, 2 drivers sized
    repair_slew_3  REPAIR 36 cells new, resized or moved, 72 nets to route again
    slew_route_3   [ERROR DRT-1231] Pin u_verdict.g_lane\[1\].g_entry\[13\].word\[44\]$_DFF_P_/D does not have access point   (attempt 1)
    slew_route_3   ROUTE every net: 83097 nets lost their wires and are routed on their guides                                   (attempt 2)
    slew_route_3   ROUTE 0 violations after detailed routing
    swap before    setup WNS -133.7 ps, TNS -1235.3 ps, 32 violating endpoints
    swap           SWAP 0 slower flavours for hold, 0 hold paths left
    swap           SWAP 64 threshold swaps on the routed wires
    swap after     setup WNS 10.2 ps, TNS 0.0 ps, 0 violating endpoints
    finish         setup WNS 10.2 ps, TNS 0.0 ps, 0 violating endpoints
    finish         hold WNS 2.0 ps, 0 violating endpoints (propagated clocks)

Routed ``clk`` skew at SS is 127.8 ps (mean 370.1 ps).
The swap stage counts 82,359 cells without fillers, 11,648 um2 and 60.2%, with 4,724 SLVT cells (5.74%).

As in route-3, route-5 and the ECOs, the route of the changed nets stopped on a pin that no repair had touched, and its first attempt cost about 30 minutes before the route of every net.
In attempt 1 the router's track assignment ran over the guides of the whole design (381,965 vertical and 282,246 horizontal wires), not those of the 72 changed nets; why the pin then had no access point was not found.
