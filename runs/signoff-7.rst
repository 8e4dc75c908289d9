signoff-7: the ECO on route-6 routed and signed off, both release runs, and ``make signoff`` as one command
===========================================================================================================

The build folder of route-6 (``runs/route-6.rst``) was still on this machine when these runs began, with ``build/flow/6_final.odb`` and the ECO's ``build/eco/7_1_shift.odb``.
Every run below ran on those databases, with the scripts of 59332cf; no stage of the frozen design ran again (their input stamps were unchanged).

The ECO's route
---------------

``make eco THREADS=8`` ran alone on the machine from 03:30, so that its router's memory (about 29 GB, ``runs/signoff-6.rst``) met no other run.
It started at the detailed route, since the loss, repair and shift stages of route-6 were up to date.

- Attempt 1 routed the changed nets and stopped after about 28 minutes on ``[ERROR DRT-1231] Pin u_verdict.g_slot\[1\].word\[207\]$_DFF_P_/D does not have access point``, as the slow-load rounds of route-5 had on another pin. None of the flop's five nets (D, QN, SE, SI and its clock leaf) is among the 248 that the repair stage gave to the route (``build/eco/reports/eco_repair/rerouted_nets.txt``); whether a changed cell stands next to it was not looked at.
- Attempt 2 took the wires off every net and routed them all again (``ROUTE every net: 81659 nets lost their wires and are routed on their guides``): 45 minutes, peak 30.4 GB, ``ROUTE 0 violations after detailed routing``.
- The threshold swaps on the routed wires read the extraction with the raised capacitance. They started from setup -36.5 ps at SS on 6 endpoints (bank write data behind ``u_rec_store.rq_held``), where the repair stage's estimate had been +21.2 ps, and ended at +10.4 ps after 39 swaps, with hold +2.6 ps at FF and no slower flavour needed for hold.
- The finishing stage added fillers, wrote the GDS, netlist and SPEF, and printed:

::

    ECO outline, 815 pins and the macros unchanged
    cells added 103, removed 0, resized 71, moved 5
    nets rerouted 23636
    banned instances replaced: flip-flop 0, latch 0, clock gate 0, XOR 0, XNOR 0, majority 0
    setup SS WNS 10.4 ps, TNS 0.0 ps, 0 violating endpoints
    slew 0 and capacitance 0 pins over their limits at SS
    hold FF WNS 2.6 ps, TNS 0.0 ps, 0 violating endpoints
    slew 0 and capacitance 0 pins over their limits at FF

The whole ``make eco`` took 82 minutes (03:30 to 04:52).

Sign-off of the ECO
-------------------

``signoff/pending`` held one row, the ECO's slews of signoff-4.
The finishing stage had printed no slew over the limit, so the row was taken out before the run (a row with nothing under it fails the run), and ``signoff run signoff/rac_eco.toml -j 8 --out build/signoff/rac_eco --record`` ran from 04:52, beside the frozen design's release run at 6 jobs:

::

    SIGNOFF PASS rac_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pass setup/func/SS: 0.010389 ns, u_rec_store.rq_held[2]$_SDFF_PP0_/QN to u_rec_store.g_bank[2].u_bank.u_macro/wd_in[95]
    pass hold/func/FF: 0.002645 ns
    pass slew/func/SS: 0 pins over; worst wire17439/A 0.2733 ns (at most 0.32)
    pass frozen: logic, pins, pin_order and outline with 0 changes
    pass port_skew/func/SS/clk: 0.026738 ns (at most 0.04545), mean 0.3701; 0 of 940 port registers over

Its report's figures on the updated kit:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +10.4 ps
     - +146.0 ps
     - +199.1 ps
   * - worst item in shift (recovery of ``rst_n``)
     - +687.9 ps
     - +755.7 ps
     - +793.8 ps
   * - hold, func and shift
     - +16.0 ps
     - +8.6 ps
     - +2.6 ps
   * - worst slew (320 ps allowed), pins over
     - 273.3 ps, 0
     - 261.9 ps, 0
     - 275.9 ps, 0
   * - ``clk`` mean arrival at the registers
     - 370.1 ps
     - 279.4 ps
     - 229.4 ps
   * - port registers, furthest from the mean (45.5 ps allowed)
     - 26.7 ps
     - 21.3 ps
     - 18.7 ps

Further: ``clk`` skew 152.5 ps at SS; clock pin slew 23.6 ps at TT; static IR drop 1.71% on VDD and 1.07% on VSS; 90.4 mW at TT in the workload run; 81,192 placed cells, 11,564 um2 of cells, 60.00%; 564,664 um of wire, 0 router violations, 0 opens and shorts; ``drc`` and ``lvs`` pass.
The ``[frozen]`` figures against the frozen database: 103 cells added, 0 removed, 71 resized, 5 moved, 31,645 nets rerouted.
The finishing stage's own count of rerouted nets (23,636) is lower than the command's; the two count differently, and the command's figure is the one reported.
Either way, 38% of the 82,236 signal nets have new wires: that comes from attempt 2, which routed every net again, not from the 248 nets that the repair stage changed.
``--record`` renewed the ECO's rows of ``runs/signoff.csv`` (setup 0.010389 ns, hold 0.002645 ns, 90.402 mW, 11,564.3 um2, 564,664 um).

Release runs
------------

``signoff run --release`` ran on each configuration with its own output folder:

::

    signoff run signoff/rac.toml -j 6 --out build/signoff/release_rac --release          (04:52 to 05:19)
    SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rac_eco.toml -j 6 --out build/signoff/release_rac_eco --release  (05:19 to 05:54)
    SIGNOFF PASS rac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars let nothing stay open, and ``signoff/pending`` is now empty.
In both runs ``record`` passed 18 of 18 items, the command's comparison of its measured figures with ``runs/signoff.csv``; the ECO's release run compared them with the rows that its sign-off run had just renewed.
The ECO's release run ran beside ``make signoff`` below, at 8 jobs.

``make signoff`` as one command
-------------------------------

``make signoff THREADS=8`` ran from 05:19 to 06:19, after the ECO's sign-off run and without ``RECORD``, so that its ``record`` checks compared the figures with ``runs/signoff.csv``.
Every stage stamp of both databases was up to date, so it rebuilt nothing, and it ran its whole recipe to the end with exit status 0:

::

    SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make check-layout DB=build/flow/6_final.odb                           0 failed, 69 passed (SLVT 5.52%, 4474 of 81089 cells)
    make check-layout DB=build/eco/7_eco.odb CHECK_BUILD=build/checks/eco  0 failed, 69 passed (SLVT 5.57%, 4525 of 81192 cells)
    make scan-shift DB=build/flow/6_final.odb                             SCAN SHIFT PASS: 8 chains over 1754 cycles
    make scan-shift DB=build/eco/7_eco.odb                                SCAN SHIFT PASS: 8 chains over 1754 cycles
    make check-banned BANNED_DB=build/eco/7_eco.odb                       no banned instance: 0 found (flip-flop 0, latch 0, clock gate 0, XOR 0, XNOR 0, majority 0)
    make pin-order                                                        815 pins in build/views/rac_pins.csv, 0 differ in build/views/eco/rac_pins.csv
    make xcheck                                                           XCHECK PASS: no unknown control output from 430.411 to 936.724 ns

Both layout checks find chains of 1,689 to 1,690 flops and a starting utilization of 56.14%.
The figures of the two sign-off runs equal those above and those of signoff-6 for the frozen design (setup +10.7, +154.1 and +210.0 ps; hold +16.3, +8.2 and +2.4 ps; ``clk`` skew 140.7 ps; 89.9 mW; 81,089 cells), read from the four reports side by side.

This was not a run from a clean checkout: the frozen stages and the ECO's first three were built by ``make signoff`` from a clean checkout in route-6, and the ECO's route and last stages by ``make eco`` above.

Hand-off views of the ECO
-------------------------

``make views-eco`` (05:55 to 06:00, beside ``make signoff``) wrote the ECO's GDS, abstract LEF, Liberty at SS, TT and FF from the updated kit in a session each, netlist, SPEF, the SDC of each mode and the pin order into ``build/views/eco``.
``scripts/model_figures.py`` read from its models and from the frozen design's of route-6 (ps, larger of rise and fall):

::

    timing model figures of build/views (ps, larger of rise and fall)
    corner  clk->vd_tvalid@5.76fF  rq_tdata setup  rq_tdata hold  ring_clk->ring_out_valid@5.76fF
    SS                      539.8           -39.1          222.5                           455.5
    TT                      403.3           -58.9          183.7                           334.9
    FF                      325.9           -65.7          163.2                           264.7
    timing model figures of build/views/eco (ps, larger of rise and fall)
    SS                      554.1           -37.8          232.8                           461.9
    TT                      414.6           -59.0          192.4                           340.1
    FF                      335.2           -66.4          170.9                           269.0

The script was seen to fail (exit 1) on a copy of the SS model cut short after 20,000 characters.

CI
--

``.ci/run`` from a clean clone of ac0234d, with an empty ``HOME`` and beside no other run: ``ci: 15 passed, 0 failed in 1106 s`` (18.4 minutes).
