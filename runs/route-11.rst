Route-11: first full run of the release-1.2 flow
=================================================

Run route-11 is the flow of b388f14 with the RTL of 15858e4 (the SRAM clock gates) on a build folder of its own, from synthesis to GDS.
It is a trial, not a release build: placement ran at 3 threads and every later stage at 8 (``ROUTE_THREADS=8``), where the flow pins 8 and 12, because release 1.1's rebuild (power-1) held 12 threads until it was stopped.
Its figures show what the change does; the release-1.2 database must be rebuilt at the pinned counts.

What changed against release 1.1
--------------------------------

- Synthesis infers a clock gate for every group of eight or more flops with one enable, and each SRAM macro's clock is gated by its enable in the RTL (``doc/plan.rst``, clock gates).
- The flow builds the tree's leaf level itself, with gate copies and buffers of matched delay, and the tree builder builds only the levels above (``doc/plan.rst``, clock tree).
- After the first detailed route, one shift-mode repair, one functional repair that also splits slow loads on the first route's extraction, and a route of the changed nets; no slow-load rounds, no clock-sink stage (``doc/plan.rst``, post-route repair).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth
     - 82
     - 58,897 cells, 141 clock gates (62 of the RTL's verdict unit, 13 of the SRAM wrappers, 66 inferred); 16,247 um2 against 17,604 for release 1.1
   * - floorplan, pdn, place
     - 7, 49, 342
     - 58,784 cells; setup -12.7 ps on ideal clocks; starting utilization of the frozen outline 52.20%
   * - cts
     - 301
     - 13,572 sinks behind 145 leaf buffers, 141 gates and 792 gate copies; ``clk`` at SS 318.7 to 377.4 ps (mean 352.4, skew 58.7), at FF skew 33.0; gates from -11.9 to +15.7 ps of the free registers; 5,067 hold buffers; setup +17.9 ps, hold -4.6 ps
   * - grt
     - 426
     - setup -157.8 ps before repair, +12.7 ps after; hold +4.9 ps; 65,594 cells; on global-route estimates ``clk`` skew 120.8 ps at SS (max 446.0 ps), latest gate +32.1 ps
   * - route
     - 2,117
     - 0 violations
   * - repair_shift
     - 150
     - shift hold at FF from -13.4 ps (33 endpoints) to +5.0 ps; ``ring_clk`` at 339.7 ps against ``clk``'s 332.4 ps on the extraction, no trim; 755 cells new, resized or moved, 1,510 nets to route
   * - repair
     - 232
     - on the extraction: setup -9.3 ps (3 endpoints), hold -28.1 ps, 780 slow pins at the split's margin; after: 177 buffers split slow loads off 73 nets, 18 drivers sized, setup +31.4 ps, hold +5.0 ps, 66,598 cells; 513 cells new, resized or moved, 986 nets to route
   * - repair_route
     - 
     - attempt 1 stopped in the 0th iteration, 3.4 minutes into the detailed route: ``[ERROR DRT-1231] Pin u_ring_node.ring_out_data\[59\]$_SDFF_PP0_/SE does not have access point``; attempt 2 routed every net (``ROUTE every net: 65358 nets lost their wires``)

DRT-1231
--------

The stop is the one that release 1.1 met in every route of changed nets, now on a scan enable pin.
Its cause was found on release 1.1's rebuild (``5_3_repair.odb``).
The first detailed route can end a net's wire on a pin's M2 strap short of the pin's access point.
A later route takes the pins that an old wire touches inside a route worker's box as the worker's terminals and keeps only the access points inside the same box, so a worker whose edge, a gcell line, falls between the wire's contact and the access point holds the pin without any access point, and the router stops.
In the stop above the wire meets the SE strap at x = 119.700 um, on gcell line 210, while the pin's access point lies at the strap's west end (118.701 um).
Release 1.1's pin in route-9 and route-10 (``u_verdict.g_lane\[1\].g_entry\[13\].word\[44\]$_DFF_P_/D``) is the same case on line 359.
Nothing needs to change near the pin, which is why the cause was not found by looking at the repair's changes.
A scan of the first route's wires finds 2,478 nets that meet a pin away from its access point across a gcell line; the fix is to take their wires off with the changed nets' before the route.

Finishing stage and sign-off
----------------------------

The route of every net in attempt 2 took the flow's repairs off their mark: the finishing stage's extraction has setup at -90.9 ps at SS on one endpoint and 179 pins over a slew or capacitance limit (``FINISH 179 pins over a slew or capacitance limit``), on nets whose routes changed after the functional repair had split and buffered them on the first route's wires.
``clk`` on the routed and extracted design runs 298.9 to 425.4 ps at SS (mean 332.4, skew 126.5) and 175.6 to 262.1 ps at FF (skew 86.5); ``ring_clk``'s mean is 339.9 ps at SS.
The latest gate with its copies comes 38.6 ps after the free registers at SS and the earliest 19.2 ps before them.

``signoff run signoff/rac.toml -j 8`` on that database (about 20 minutes):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 196 s
           fail slew/func/SS: 179 pins over; worst _96111_/A 0.6793 ns (at most 0.32), _95526_/A 0.6792 ns (at most 0.32)
   PASS  equiv        6 of 6 items passed, 200 s
   FAIL  slack        41 of 42 items passed, 202 s
           fail setup/func/SS: -0.090866 ns (at least 0), u_rsp_checker.s4_same_s6$_DFFE_PN_/QN to u_rsp_checker.s5_value_equal[0]$_DFFE_PN_/D; 1 of 29016 endpoints miss, by 0.09087 ns in all
   FAIL  clocks       14 of 16 items passed, 767 s
           fail slew/func/TT: 107.57 ps (at most 60), u_rec_store.rq_hold_data[384]$_DFFE_PP_/CLK; 11 of 13559 pins over
   PASS  power        4 of 4 items passed, 772 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       12 of 18 items passed, 0 s
           fail power_mw: 52.779, recorded as 90.234 (within 1.8)
   SIGNOFF FAIL rac (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, placement, size, structure, design, coverage, grid, crossings, parasitics, corners, lvs, macros, bench, constrained (both modes, so the gated registers are timed in shift mode), exceptions, sdc, routing, gatesim, ir (0.81%), drc, mutants, rtl and goals (die area 33,755 um2).
Hold passes in every mode and corner (worst +3.5 ps).
The port registers lie at most 19.0 ps from ``clk``'s mean at SS (45.5 allowed).
The record check compares with release 1.1's figures and fails as it must on a changed design.
The 11 slow clock pins hang on small gated leaves kept whole over a long span (``_99172__leaf_9`` drives seven registers of ``u_rec_store.rq_hold_data``).

Power
-----

``python3 scripts/power_split.py build/signoff/rac fakeram_256x128=2.5,fakeram7_64x256=2.5,fakeregfile_128x64=1.0``, against release 1.1 (power-1):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - route-11 (mW)
   * - macros, Liberty
     - 39.71
     - 14.13
   * - macros, fixed
     - 16.50
     - 16.50
   * - clock network
     - 13.71
     - 7.31
   * - register clock pins
     - 7.65
     - 4.91
   * - other sequential
     - 6.51
     - 4.87
   * - combinational
     - 6.07
     - 5.06
   * - total
     - 90.16
     - 52.78

Leakage is 1.24 mW (cells: LVT 0.045, RVT 0.005, SLVT 0.033 mW).
The clock network holds 933 gates and copies and 410 buffers, against 62 gates and 2,346 buffers.
The block has 58,888 cells at synthesis against 72,683, and a cell area of 10,109 um2 against 11,648 at sign-off.

What follows
------------

- The route of the changed nets, with the nets that meet a pin away from its access point taken off as well (``flow/route_changed.tcl``), in place of the route of every net: route-12.
- Small gated leaves must not span so far that their clock pins exceed the slew limit.
- Channel 1's registers still trail the mean on the routed tree (latest gate +38.6 ps); a trial that fed each bank channel's leaf drivers from the channel's north end, hung on the tree by arrival, did not lower the skew on global-route estimates (135.4 ps against 120.8 ps), and was left out.
- Not run on route-11: the kit-update ECO and ``rac_eco``, the views, ``make check-layout`` and ``make scan-shift`` on the routed database.
