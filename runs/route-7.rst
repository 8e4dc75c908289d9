route-7: the frozen design rebuilt with the request tap hold
============================================================

Run route-7 is ``make gds`` on a checkout of cbcab77, the commit that adds the request tap hold of design review 27 to the RTL, with an empty build folder (not the one of route-6, which keeps release 1.0's databases).
The flow's scripts, settings and constraints are those of route-6, and the stages ran with the threads that ``flow/flow.mk`` pins (8 up to placement, 12 after it).
CI ran beside it for 16 minutes during global routing, which is slower here than in route-6.
The stages took 16,890 s (4.7 hours), from 07:40 to 12:24.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - figures (flow's reports, SS setup, FF hold)
     - route-6
   * - synth, floorplan, pdn, place
     - 150.9, 10.6, 71.4, 441.5
     - 72,692 cells at synthesis; placed setup +4.5 ps, 71,305 cells, 56.87%
     - 72,191 cells; placed setup -2.8 ps, 70,939 cells, 56.80%
   * - cts, grt
     - 407.9, 1,499.1
     - global route setup -11.6 ps on 2 endpoints, hold +4.7 ps
     - -12.4 ps on 2 endpoints, hold +4.4 ps
   * - route
     - 3,535.5
     - 0 violations
     - 0 violations
   * - repair_shift, repair
     - 214.7, 313.8
     - shift hold -54.0 ps on 128 endpoints to +5.0 ps (518 cells, 1,030 nets to route); functional setup -31.9 ps on 17 endpoints to +22.5 ps (187 cells, 487 nets)
     - shift hold -28.8 ps on 58 endpoints; setup -5.9 ps to +40.1 ps
   * - repair_route
     - 3,435.5
     - every net routed, 0 violations; setup -78.2 ps on 16 endpoints, hold +1.8 ps
     - setup -15.1 ps on 3 endpoints, hold +0.6 ps
   * - repair_slew, slew_route
     - 199.7, 3,181.5
     - 211 buffers split slow loads off 136 nets, setup -2.8 ps on its estimate; every net routed, 0 violations
     - 123 buffers on 93 nets
   * - repair_slew_2, slew_route_2
     - 232.4, 2,915.4
     - 72 buffers on 64 nets, 12 drivers sized, setup -61.8 ps on 24 endpoints on its estimate; every net routed, 0 violations
     - 24 buffers on 21 nets, 3 drivers sized
   * - swap, finish
     - 174.1, 105.7
     - setup from -108.4 ps on 39 endpoints to +10.9 ps with 65 threshold swaps (SLVT 4,661 to 4,724 of 82,280 cells), hold +0.4 ps; finished setup +11.6 ps, hold -0.3 ps on 1 endpoint
     - setup -91.5 ps on 17 endpoints to +10.7 ps; finished setup +10.7 ps, hold +2.5 ps

The swap and finishing stages printed (``build/flow/reports/swap`` and ``finish``, ``summary_before.txt`` and ``summary.txt``):

::

    swap before  setup WNS -108.4 ps, TNS -1222.3 ps, 39 violating endpoints
    swap         SWAP 0 slower flavours for hold, 0 hold paths left
    swap         SWAP 65 threshold swaps on the routed wires
    swap after   setup WNS 10.9 ps, TNS 0.0 ps, 0 violating endpoints
    swap after   hold WNS 0.4 ps, 0 violating endpoints (propagated clocks)
    finish       setup WNS 11.6 ps, TNS 0.0 ps, 0 violating endpoints
    finish       hold WNS -0.3 ps, 1 violating endpoints (propagated clocks)

The new path from the response ages into the request tap's ``tready`` register (``u_req_checker.rq_tready``) missed setup by 19.2 ps before the post-route repair and is not among the failing endpoints after it.
The worst paths after the reroute are those of route-6, from ``u_rec_store.rq_held`` into the write data of bank 2, where a buffer of 24 loads gives 403 ps of slew at a far pin; the slow-load rounds and the swaps close them.
The finishing stage's own extraction leaves one hold miss of 0.3 ps at FF, from ``u_rec_store.rq_hold_data[155]`` into bank 1, after the swap stage had seen +0.4 ps; that stage needed no slower flavour for hold.
Routed ``clk`` skew at SS is 125.2 ps (mean 369.8 ps), against 140.7 ps in route-6's sign-off.

Not run
-------

The sign-off run, the project's layout and scan checks, the hand-off views and the kit-update ECO were not run on this database in the session that built it, so nothing in this record is signed off.
The one hold miss above is a figure of the flow's extraction, and the sign-off run's own figure is not known yet. It stands in ``signoff/pending`` with that figure.
