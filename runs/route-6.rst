route-6: the frozen design rebuilt from a clean checkout
=======================================================

Run route-6 is ``make signoff THREADS=8 RECORD=--record`` started at 21:18 on a checkout of 4eb168c whose ``build/`` folder was empty: this machine had none of the earlier sessions' databases.
It rebuilt the frozen design from the RTL to the GDS with the stages and threads that ``flow/flow.mk`` pins (8 threads up to placement, 12 after it).
The two slow-load rounds ran with 02dbadd, committed before the first of them started; it sends their detailed route to the full route at once (below).
CI ran beside the first 15 minutes (placement and the tree).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - what it repeated of route-4 and route-5
   * - synth, floorplan, pdn, place
     - 108.6, 8.3, 56.7, 381.4
     - 
   * - cts, grt
     - 409.4, 1,150.9
     - 
   * - route
     - 3,548.3
     - 0 violations
   * - repair_shift, repair
     - 228.8, 320.7
     - the figures of route-4, line for line: shift hold -28.8 ps on 58 endpoints, 238 hold buffers, 382 cells and 762 nets to route; functional setup -5.9 ps, 9 resized and 37 buffers in 67 nets, 105 resized for setup, 23 hold buffers, setup +40.1 ps
   * - repair_route
     - 3,353.6
     - 0 violations
   * - repair_slew, slew_route
     - 259.6, 3,346.8
     - route-5's first round: 123 buffers split slow loads off 93 nets, 60 hold buffers, 191 cells and 350 nets to route; every net routed, 0 violations
   * - repair_slew_2, slew_route_2
     - 191.8, 2,870.4
     - route-5's second round: 24 buffers on 21 nets, 3 drivers sized, 27 hold buffers; every net routed, 0 violations
   * - swap, finish
     - 147.9, 104.5
     - setup at SS from -91.5 ps (17 endpoints) to +10.7 ps, hold at FF from -1.0 to +2.4 ps, 2 slower flavours for hold; finished setup +10.7 ps, hold +2.5 ps (flow's extraction)

The stages took 16,488 s (4.6 hours) from the RTL to the finished database, and the GDS was written at 01:56.
Every figure that the stage logs print equals the one that route-4 and route-5 recorded for the same stage, so the rebuilt database is taken as route-5's.
Its sha256 begins ``27531749675b57d9`` (``build/flow/6_final.odb``), which the ECO's loss stage prints as well; route-5's database was not hashed, so the two files were not compared byte for byte.

Route of the changed nets
-------------------------

In route-5 the detailed route of each slow-load round first tried the changed nets alone and stopped after about 25 minutes on a scan-enable pin without an access point (``DRT-1231``), and its second attempt took the wires off every net and routed them all again from the same input database.
02dbadd sends the two rounds to that second attempt at once (``ROUTE every net: 81452 nets lost their wires and are routed on their guides``).
The rounds' split, hold and swap figures above are route-5's, which shows that the full route reads what it read before; against route-5's two stops of about 25 minutes each, it saved about 50 minutes.
The ECO's route still tries its changed nets first, since in signoff-4 it routed so without a stop.

Make and the ECO
----------------

``make signoff`` went on into the ECO (loss, repair and shift stages, 01:56 to 02:08).
A watcher, set to stop make before the ECO's detailed route so that the route's memory peak would not meet a sign-off run, stopped it four minutes into that route; ``make eco`` then started the route again beside the frozen design's sign-off run at 4 jobs.
The sign-off runs and the project's checks that the ``signoff`` target runs were therefore run as separate commands (``runs/signoff-6.rst``), and ``make signoff`` as one command has still not run to its end.
