Route-13: first layout of the mended RTL
========================================

Run route-13 is ``make gds`` on main's build folder at the pinned thread counts (placement 8, later stages 12), with the RTL of ef845cf (the five faults of ``runs/faults-1.rst`` mended) and the flow of e61eccf.
Against route-12 the flow has two changes: small gated leaves stay whole up to 45 um instead of 90 (``flow/settings/cts.tcl``), and a second functional repair with a route of its changed nets follows the first (``flow/flow.mk``, post-route repair).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth, floorplan, pdn, place
     - 77, 8, 52, 239
     - 58,531 cells placed
   * - cts
     - 278
     - 13,579 sinks behind 154 leaf buffers, 141 gates and 829 gate copies; setup +18.1 ps, hold -0.8 ps
   * - grt
     - 498
     - setup +20.1 ps, hold +3.9 ps after repair; gates from -18.9 to +31.9 ps of the free registers at SS
   * - route
     - 1,724
     - 0 violations
   * - repair_shift, repair
     - 143, 212
     - shift hold to +5.0 ps; functional repair on the extraction: setup -8.7 ps and 1,137 pins within the split's margin before, 194 split buffers on 93 nets, setup +38.6 ps on placement estimates after
   * - repair_route
     - 1,348
     - 879 changed nets and 2,567 nets off their access points routed, 0 violations
   * - repair_2
     - 189
     - on the extraction of that route: setup -251.8 ps (39 endpoints) and 129 slow pins; 89 split buffers on 66 nets, setup +40.1 ps after
   * - repair_route_2
     - 1,281
     - 470 changed nets and 2,623 off their access points, 0 violations
   * - swap, finish
     - 144, 80
     - 433 threshold swaps: setup from -162.4 to -61.0 ps (5 endpoints); hold +1.6 ps; 63 pins over a slew limit

Sign-off
--------

``signoff run signoff/rac.toml -j 4`` on the finished database (30 minutes beside a route of 12 threads):

.. code-block:: text

   OPEN  electrical  fail slew/func/SS: 63 pins over; worst _95316_/B 0.6186 ns (at most 0.32)
   OPEN  slack       fail setup/func/SS: -0.061038 ns, u_rsp_checker.s4_desc[25]$_DFFE_PN_/QN to u_rsp_checker.s5_view_a[2]$_DFFE_PN_/D; 5 of 29064 endpoints miss
   OPEN  clocks      fail slew/func/TT: 112.68 ps (at most 60), u_rsp_checker.s6_class[0]$_SDFFCE_PP0N_/CLK; 13 of 13566 pins over
   OPEN  record      power_mw 52.87, recorded as 90.234 (release 1.1's figures)
   SIGNOFF OPEN rac (not signed off): 25 passed; open: slack, clocks, electrical, record

Every other check passed, the crossings with the core-ready synchronizer's new reset among them, and equivalence, gate-level simulation, the bench on the netlist's RTL, mutants, DRC and LVS.
Hold is +1.8 ps at FF, power at TT 52.87 mW (macros 30.58, clock network 7.49, register clock pins 4.91, other sequential 4.88, combinational 5.02), static IR drop 0.93%, ``clk`` skew 139.4 ps at SS.

Cause of the slow pins
----------------------

The slow pins of the finishing stage were not slow on the extraction that the second repair read: they lie on nets that the second repair touched, and their route of the changed nets took them round long detours.
Net ``net6257`` (30 loads, a BUFx10 driver, a box of 69 by 10 um) had 107 um of wire after the first route and 341 um after the second changed-net route, and its far loads reach 618 ps; the scan-enable net of the gate copies ``net9053`` (76 loads) went from 203 to 262 um.
The incremental global route of a repair sees every other net's route as used and, with the global route's held-back resources on top (0.5 on M2, 0.4 on M3, 0.1 above), finds little room for the changed nets.
With nothing held back, the second repair and its route repeated on route-13's ``5_4_route.odb`` (same scripts otherwise, in a folder of their own) ended at setup +11.8 ps with 13 slow pins, against -61.0 ps and 63.
The flow now sets the repair stages' adjustments to zero (``repair_routing_adjustments`` in ``flow/settings/repair.tcl``), and route-14 runs both repairs so.

The 13 slow clock pins are not the small leaves of route-11: ``u_rsp_checker.s6_class[0]`` sits on a leaf of six registers within 24 by 7 um whose first route already took 97.6 um of wire.

Not run on route-13: the kit-update ECO and ``rac_eco``, the views, ``make check-layout`` and ``make scan-shift``.
