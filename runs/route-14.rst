Route-14: the mended RTL with the repairs' changed nets routed on open global routes
====================================================================================

Run route-14 is ``make gds`` on route-13's build folder with the flow of 19cbc00, where the repair stages route their changed nets globally with no resources held back (``repair_routing_adjustments``, ``runs/route-13.rst``), and then ``make eco``.
The RTL is ef845cf's, as in route-13, so every stage up to the first detailed route is route-13's; the stages after it ran again at 12 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - repair_shift, repair
     - 142, 199
     - as route-13: shift hold to +5.0 ps, 194 split buffers on 93 nets, setup +38.6 ps on placement estimates
   * - repair_route
     - 1,416
     - 879 changed nets and 2,567 off their access points, 0 violations
   * - repair_2
     - 204
     - on the extraction of that route: setup -86.7 ps (8 endpoints) and 17 slow pins, against -251.8 ps and 129 in route-13; 42 split buffers on 28 nets
   * - repair_route_2
     - 1,288
     - 378 changed nets and 2,635 off their access points, 0 violations
   * - swap, finish
     - 107, 90
     - setup +14.3 ps at SS with no threshold swap needed, hold +1.7 ps at FF, 24 pins over a slew limit
   * - eco (swap chain, updated kit)
     - 690
     - 8 cells resized within their footprints, none added, removed or moved, no net rerouted; setup +10.9 ps at SS, hold +1.4 ps at FF

After route-14 the repair stages stopped reading the global route's settings, which they no longer use; the shift repair repeated with that flow on route-14's ``5_route.odb`` at 8 threads gave the same figures (651 cells new, resized or moved, 1,299 nets, shift hold +5.0 ps).

The routed layout is ``doc/images/route-14.png`` (``flow/image.tcl`` on this build folder, reduced as ``make final-image`` does).

Sign-off
--------

``signoff run signoff/rac.toml -j 8`` (18 minutes beside the ECO) passed every check but these:

.. code-block:: text

   OPEN  electrical  fail slew/func/SS: 24 pins over; worst _99217__leaf_14/SE 0.413 ns (at most 0.32)
   FAIL  slack       fail pending/*: nothing fails under the pending row rac:slack: remove the row
   OPEN  clocks      fail slew/func/TT: 115.8 ps (at most 60), u_rsp_checker.s6_class[0]$_SDFFCE_PP0N_/CLK; 20 of 13566 pins over
   OPEN  record      power_mw: 52.799, recorded as 90.234 (release 1.1's figures)
   SIGNOFF FAIL rac (not signed off): 25 passed; failed: slack; open: clocks, electrical, record

Setup passes in every mode and corner, so the pending row of route-12's setup miss was taken out of ``signoff/pending`` and the other rows were given route-14's figures, with rows of the same three items for ``rac_eco``.
Run again with that list, ``signoff run signoff/rac.toml -j 6`` gave SIGNOFF OPEN rac with 26 checks passed (open: clocks, electrical, record), every figure as in the first run.

``signoff run signoff/rac_eco.toml -j 8`` on the ECO (18 minutes):

.. code-block:: text

   OPEN  electrical  fail slew/func/SS: 24 pins over; worst _99217__leaf_14/SE 0.4365 ns (at most 0.32)
   PASS  slack       42 of 42 items passed
   PASS  frozen      4 of 4 items passed
   OPEN  clocks      fail slew/func/TT: 126.93 ps (at most 60), u_rsp_checker.s6_class[0]$_SDFFCE_PP0N_/CLK; 22 of 13566 pins over
   OPEN  record      power_mw and others against release 1.1's ECO figures
   SIGNOFF OPEN rac_eco (not signed off): 27 passed; open: clocks, electrical, record

The ECO's power at TT is 53.20 mW, ``clk`` skew 150.9 ps at SS, static IR drop 0.98%.

``python3 scripts/power_split.py build/signoff/rac fakeram_256x128=2.5,fakeram7_64x256=2.5,fakeregfile_128x64=1.0`` on the frozen design's run gives 52.80 mW: macros 14.08 (Liberty) and 16.50 (fixed), clock network 7.48, register clock pins 4.91, other sequential 4.88, combinational 4.95, with 970 clock gates and copies and 423 clock buffers; the mends moved no group by more than 0.1 mW against route-11.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
     - route-14 ECO (updated kit)
   * - setup at SS (func)
     - -61.0 ps, 5 endpoints
     - +14.3 ps
     - +10.9 ps (the ECO's own timing)
   * - setup at TT and FF
     - +135.3, +203.4 ps
     - +149.2, +203.1 ps
     -
   * - hold at FF, SS (func and shift)
     - +1.8, +11.8 ps
     - +1.9, +11.8 ps
     - +1.4 ps at FF
   * - pins over the slew limit at SS
     - 63
     - 24
     - 24
   * - clock pins over 60 ps at TT
     - 13 (worst 112.7 ps)
     - 20 (worst 115.8 ps)
     - as the frozen design
   * - ``clk`` skew at SS
     - 139.4 ps
     - 140.4 ps
     -
   * - power at TT
     - 52.87 mW
     - 52.80 mW
     -
   * - static IR drop
     - 0.93%
     - 0.96%
     -
   * - cells placed (no fillers)
     - 66,733
     - 66,665
     - 66,665

Open
----

- 23 of the 24 slow pins are the scan-enable pins of clock-gate copies on one distribution net of 76 loads, which the repairs split and whose route of the changed nets lengthened (203 um of wire after the first route, 262 um after a changed-net route in route-13). The net needs its own buffer tree before the first detailed route, so that no repair has to split it.
- The slow clock pins lie on leaves that the first detailed route already took round long detours (``u_rsp_checker.s6_class[0]``: six registers within 24 by 7 um on 97.6 um of wire, whose global route spans 25 by 36 um). On an extraction of the first route (``5_route.odb``) 12 clock pins are over 60 ps at TT (worst 110.9 ps, the same pin), and the routes of the repairs' changed nets, which also take the clock nets that meet a pin away from its access point, bring them to 20.
  The clock nets are routed on M4 to M7 only, so each leaf climbs to M4 at every pin.
  A trial in a folder of its own allowed every clock net M2 to M7 from the global route on (``set_routing_layers -clock`` in ``flow/grt.tcl`` and ``flow/route.tcl``): on global-route estimates ``clk`` skew rose to 267.1 ps at SS (latest register 629.9 ps) and the stage's repair left hold at -104.8 ps on 52 endpoints, against 137.2 ps (latest 469.9 ps) and +3.9 ps in route-13's global route, because the upper nets took the lower metals too. It was stopped before its detailed route. Only the leaf nets may take the lower layers, and they need a rule of their own.
- ``clk`` skew stays over the plan's 60 ps (``signoff/pending``, clk_skew).
