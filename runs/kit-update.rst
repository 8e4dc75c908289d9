kit-update: the frozen design under the updated kit, and the first ECO trial
=============================================================================

The kit owners banned every SLVT flip-flop, latch and clock gate and the sub-x1 XOR, XNOR and majority cells, and raised wire capacitance by 12% on M1 to M5 and by 8% on M6 and M7.
``make kit`` wrote the updated kit under ``build/kit``. Its query of the Liberty found 42 banned cells: the 33 SLVT sequential cells (flip-flops, latches, clock gates) and XOR2xp5, XNOR2xp5 and MAJIxp5 in LVT, RVT and SLVT.
Every table of the extraction rules for M1 to M5 took 1.12 on its coupling and fringe columns, and M6 and M7 took 1.08.

All figures below are from the routed database of run route-1 (RTL cf8f068, flow 3211540, finishing b5507b4), copied from ``build/flow/6_final.odb`` before the flow was run again (sha256 ``db0b180a8444c213``).

Loss
----

``make kit-loss`` timed the database twice in func mode with ``rac_func.sdc`` and ``::clock_tree_built`` set, one corner a session: with the installed kit and its rules, and with the updated Liberty and the scaled rules.
The installed kit reproduces sign-off's figures of signoff-1 exactly, so the comparison is sign-off's own.

.. list-table::
   :header-rows: 1

   * - figure
     - installed kit
     - updated kit
   * - setup WNS at SS
     - -27.5 ps
     - -63.6 ps
   * - setup TNS at SS
     - -129.1 ps
     - -2,060.6 ps
   * - setup endpoints missing at SS
     - 14
     - 126
   * - hold WNS at FF
     - -1.2 ps
     - -1.9 ps
   * - hold endpoints missing at FF
     - 4
     - 5
   * - pins over their slew limit at SS
     - 104
     - 225
   * - banned instances
     - 
     - 0 of each kind

76 of the 126 setup misses are the record banks' write data, 37 are response-checker registers (acknowledged values, compare views, verdict descriptor) and 5 are clock-gate enables in the verdict unit.
The 20 ps of setup margin that the flow kept for the update was not enough, because route-1 itself missed by 27.5 ps.
The flow keeps SLVT sequential cells and every ``xp`` cell out, so the database holds no banned instance, and the ECO's replacement step had nothing to do.

::

    updated: setup SS WNS -63.6 ps, TNS -2060.6 ps, 126 violating endpoints
    u_rec_store.g_bank[3].u_bank.u_macro/wd_in[119] (fakeram_256x128) 1227.1 1290.6  -63.6 (VIOLATED)
    u_verdict.g_counter[23].g_used.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1039.1 1082.6  -43.5 (VIOLATED)

The first FF session read the SDC before the parasitics and gave -24.8 ps of hold on 682 endpoints, all tap input registers.
The SDC takes the mean clock arrival when it is read, so the timing script now reads it after the SPEF, and the ECO's repair stage reads it again after its parasitics.

The replacement step was tried on the same database with six banned cells put in by hand (an SLVT scan flop, lockup latch and clock gate, XOR2xp5, XNOR2xp5 and MAJIxp5), without timing: all six were replaced (SDFHx1, DLLx1 and ICGx1 in LVT, XOR2x1, XNOR2x1, MAJx2 with an INVx1 on a new net ahead of the old output net), and none was left.

ECO trial
---------

The ECO ran on a copy of the same database in ``build/eco-probe/trial``.
The repair stage (4.5 minutes) read the extraction with the raised capacitance, and its figures before repair equal the loss above, which shows that the extracted parasitics replaced the placement estimate.
Repair on those parasitics, with the estimates of the nets that it changed:

::

    [INFO RSZ-0034] Found 114 slew violations.
    [INFO RSZ-0038] Inserted 86 buffers in 113 nets.
    [INFO RSZ-0051] Resized 58 instances: 15 up, 0 up match, 0 down, 43 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO 311 cells placed, 81597 locked
    ECO 673 nets to route again
    setup WNS -13.6 ps, TNS -13.6 ps, 1 violating endpoints
    hold WNS 5.0 ps, 0 violating endpoints (propagated clocks)

The one miss left is the enable of ``u_verdict.g_lane[1].u_data_gate.u_icg`` (ICGx1, RVT) behind ``vd_tready``, whose setup time is 71 ps.
Timing repair does not size cells on the clock tree, so the repair stage now gives every clock gate whose enable lacks the setup margin on the extracted parasitics its LVT twin, which has the same footprint and wires. That change has not been run yet.

Not run
-------

- Detailed routing of the trial did not finish. The first attempt was stopped after 30 minutes, in its track assignment, together with the make that ran it, and a second start was stopped while it waited for the lock. The router takes every net's guides from the flow through track assignment again, as the flow's own post-route repair does, so a full detailed-routing pass (about 45 minutes) must be expected.
- The finishing stage, its extraction with the raised capacitance, the counts against the frozen database, the GDS and ``signoff run signoff/rac_eco.toml`` have therefore not run, and the ECO's routed WNS and hold are not known.
- The loss and the trial are on route-1. The flow has changed since (post-route repair, clock balance), and the final ECO runs on the database that it makes.

The closure database
--------------------

``make eco`` started on route-3's finished database (``build/eco``), beside signoff-2.
Its loss stage gave, in the same way:

::

    stock: setup SS WNS -5.9 ps, TNS -6.3 ps, 2 violating endpoints
    stock: hold FF WNS -2.8 ps, TNS -29.6 ps, 30 violating endpoints
    updated: setup SS WNS -36.3 ps, TNS -616.4 ps, 49 violating endpoints
    updated: hold FF WNS -4.3 ps, TNS -87.4 ps, 48 violating endpoints
    updated: no banned instance: 0 found (flip-flop 0, latch 0, clock gate 0, XOR 0, XNOR 0, majority 0)

The update costs 30.4 ps of setup on route-3 (36.1 ps on route-1), which the post-route repair's setup margin of 40 ps covers.
The ECO's repair stage ended at setup +20.0 ps and hold +5.0 ps on its estimates (80,752 cells).
Its first detailed route attempt was killed while the sign-off run loaded the machine, and the second had not finished when this session ended, so the ECO has no routed database and ``rac_eco`` has not been signed off.

The ECO on route-4
------------------

``make eco`` ran on route-4's finished database before its threshold swaps (``5_4_reroute.odb`` with fillers, 9c11303), with the stages of 1ac3728.
The frozen database that ``make`` now builds carries three more threshold swaps (``runs/route-4.rst``), so a rebuild from a clean checkout starts the ECO from that one; this run's ``[frozen]`` reference is the copy in ``build/eco/6_final.odb``.

Loss on this database:

::

    stock:   setup SS WNS -15.1 ps, TNS -29.6 ps, 3 violating endpoints
    stock:   hold FF WNS 2.7 ps, 0 violating endpoints
    updated: setup SS WNS -56.4 ps, TNS -368.9 ps, 21 violating endpoints
    updated: hold FF WNS 2.0 ps, 0 violating endpoints
    updated: slew 95 pins over the limit at SS
    updated: no banned instance: 0 found (flip-flop 0, latch 0, clock gate 0, XOR 0, XNOR 0, majority 0)

The update costs 41.3 ps of setup here.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - repair
     - 78 slew violations, 33 buffers; setup +20.4 ps on its estimates (39 resized, 34 of them a threshold swap); 39 hold buffers; 89 cells placed, 196 nets to route again
     - 275 s
   * - shift hold
     - +2.8 ps before, +5.1 ps after, no cell added
     - 149 s
   * - route
     - the changed nets only, 0 violations in the first attempt (no DRT-1231)
     - 1,622 s
   * - swap
     - setup -36.0 ps (7 endpoints, bank 0's write data behind ``rec_ak_select[0]``) to +10.1 ps with 22 threshold swaps
     - 143 s
   * - finish
     - fillers, counts, views; setup SS +10.1 ps, hold FF +2.5 ps, 51 slews over the limit at SS
     - 110 s

The first finishing attempt stopped on ``invalid command name "_..._p_std__optionalT_odb__Rect_t"``: this OpenROAD returns a wire's bounding box as an optional, which Tcl cannot read, so the net signature that counts rerouted nets now uses the wire's length and its number of shapes and vias.

Its sign-off run (``signoff run signoff/rac_eco.toml -j 8 --record``) gave SIGNOFF OPEN, with only electrical open and 28 checks passed, ``frozen`` among them:

::

    pass frozen: logic 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    figures: cells_added 82, cells_removed 0, cells_resized 64, cells_moved 3, nets_rerouted 531
    setup slack, func: SS +10.1 ps, TT +141.4 ps, FF +192.6 ps
    hold slack, func and shift: SS +15.8 ps, TT +8.2 ps, FF +2.5 ps
    pass port_skew/func/SS/clk: 0.027404 ns (at most 0.04545)
    fail slew/func/SS: 51 pins over; worst _084699_/C 0.4697 ns (at most 0.32)
    pass drop/VDD: 1.71 %

The ECO's own count of rerouted nets is 478, the command's 531; the command's is the one recorded.
No banned instance was in the frozen design, so none was replaced.
``make pin-order`` found the 815 pins of the two databases equal.
