signoff-9: the kit-update ECO on route-9
========================================

The ECO starts from route-9's finished database (``runs/route-9.rst``, signed off in ``runs/signoff-8.rst``), copied to ``build/eco/6_final.odb`` (sha256 ``3daf9618808e2479``).
Each attempt below is ``make eco THREADS=8`` on the build folder that route-9 left, alone on the machine but for ``make model`` during the first attempt's route (``murphi/README.rst``) and short timing probes of 2 to 4 threads.

Loss
----

``make kit-loss`` timed route-9's database with the installed kit and with the updated one, one corner a session (``build/eco/loss/loss.txt``):

::

    stock: setup SS WNS 10.2 ps, TNS 0.0 ps, 0 violating endpoints
    stock: hold FF WNS 0.3 ps, TNS 0.0 ps, 0 violating endpoints
    updated: setup SS WNS -33.3 ps, TNS -511.1 ps, 43 violating endpoints
    updated: hold FF WNS -0.6 ps, TNS -2.0 ps, 5 violating endpoints
    updated: no banned instance: 0 found (flip-flop 0, latch 0, clock gate 0, XOR 0, XNOR 0, majority 0)

The update costs route-9 43.5 ps of setup at SS and 0.9 ps of hold at FF; the frozen design holds no banned cell.
Release 1.0's frozen design (route-6) lost 42.6 ps of setup under the same update (signoff-7).

First attempt: a split on the clock root (77660fd)
--------------------------------------------------

The loss, repair and shift-hold stages had run in the previous session (18:40 to 18:57), and this session's ``make eco`` began with the route. The repair stage had split 61 buffers off 54 nets and sized 6 drivers.
One split, ``slew_split_41``, took the register tree's root buffer ``clkbuf_regs_0_clk`` off the port net of ``clk``: at the raised capacitance that pin read 261.6 ps at SS, over the split's 256 ps (the 320 ps limit less its 20% margin), though under the sign-off limit.
The buffer stood ahead of the register tree and not ahead of the gated tree (``clkbuf_0_clk``), and the repair reads the frozen database's extraction, which still held the port net as it was before the split.
The shift-hold stage had read, at FF:

::

    ECO shift hold before: WNS -55.6 ps, 1535 violating endpoints
    [INFO RSZ-0032] Inserted 405 hold buffers.
    ECO shift hold after: WNS 5.0 ps, 0 violating endpoints
    REPAIR 2746 cells new, resized or moved, 4384 nets to route again

Its worst path was ``u_rsp_checker.rs_vd_desc[175]`` into ``u_verdict.g_slot[3].word[239]``, with ``clk (in)`` at 6.8 ps towards the split buffer and at 58.1 ps towards the gated tree.
A comparison of the stage's database with the repair's found 2,746 new instances, every one a ``hold`` buffer (BUFx2, RVT), though RSZ-0032 gave 405.

The route of the changed nets stopped after about 45 minutes on DRT-1231 (``u_rsp_checker.s5_desc[132]/SI`` and ``u_verdict.g_counter[28].g_used.value[20]/SE``), and the route of every net that followed ended with 0 violations at 22:18.
The swap stage read the routed database at setup -377.0 ps at SS (204 endpoints) and hold -48.2 ps at FF (941 endpoints), and stopped in OpenSTA with signal 6 (``sta::Path::prevArc`` under ``PathExpanded``) after its setup swaps.
The extraction of the routed database (a probe with ``eco/timing.tcl``) gave 134 pins over the slew limit at SS, and a comparison of its SPEF with the frozen one found nets with twice their capacitance, the worst ``net8086`` at 76.7 fF against 33.2 fF, most of them between x 88 and 180 um and y 14 and 33 um; why the router lengthened those nets was not found.
The worst setup path ran from ``u_rec_store.rd_data[194]`` through ``place10665`` (BUFx3 with 67.2 fF, 1,072.6 ps of slew at its far load).

The fix (c789de4): the repair stage takes a split buffer whose input lies on the clock network out again (``remove_buffers`` on that buffer alone), and gives a clock network driver that the split sized its master back.
The same commit makes the ECO route every net from its first attempt, since the route of the changed nets alone had stopped on DRT-1231 in the ECOs on route-5, route-6 and route-9.

Second attempt: the clock root left alone (c789de4)
---------------------------------------------------

::

    ECO 61 buffers split slow loads off 54 nets, 6 drivers sized
    ECO split undone: slew_split_4120481 taken out again: its input is on clock net clk
    ECO 1 split buffers taken off clock nets, 0 clock network drivers restored
    setup WNS 20.2 ps, TNS 0.0 ps, 0 violating endpoints        (estimates for the changed nets)
    hold WNS 5.0 ps, 0 violating endpoints (propagated clocks)
    ECO shift hold before: WNS -1.3 ps, 5 violating endpoints
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ROUTE every net: 82867 nets lost their wires and are routed on their guides
    ROUTE 0 violations after detailed routing                   (3,069 s, first attempt)

The swap stage read setup -69.3 ps at SS (22 endpoints) and hold -0.3 ps at FF before its swaps, and -29.9 ps (4 endpoints) and +1.0 ps after 165 swaps.
The worst path ran from ``u_rec_store.rq_held[0]`` into bank 0's ``wd_in[6]`` through two split buffers, one of the flow's third round and one of this repair, with 65 to 81 ps of wire on each of four nets.
An extraction of the swapped database found 24 pins over the slew limit at SS, the worst 576.2 ps on ``_093560_/A2`` and ``place9017/A``, on nets that this repair's split buffers drive.
The first repair times the nets that it changes on placement estimates, and the routed wires of those nets came out longer.

The fix (8121910): a repair on the routed ECO's own extraction, as the flow's post-route repair, with the slow-load split and its clock-network guard (``eco/repair_route.tcl``, ``eco/clock_guard.tcl``), then a second route of every net and a second swap.

Third attempt: a repair on the routed ECO (8121910)
---------------------------------------------------

The new stages ran from the second attempt's swapped database (23:46 to 00:51):

::

    swap_timing (its own extraction):  setup SS WNS -29.9 ps, TNS -52.3 ps, 4 violating endpoints
                                       slew 24 and capacitance 0 pins over their limits at SS
    ECO 25 buffers split slow loads off 20 nets, 4 drivers sized
    ECO split undone: slew_split_1520662 taken out again: its input is on clock net clk
    setup WNS 36.5 ps, TNS 0.0 ps, 0 violating endpoints        (estimates for the changed nets)
    hold WNS 5.0 ps, 0 violating endpoints (propagated clocks)
    REPAIR 159 cells new, resized or moved, 401 nets to route again      (277 s)
    ROUTE 0 violations after detailed routing                   (every net, 3,187 s)

The second swap stage read setup -200.7 ps at SS (23 endpoints) before its swaps and -16.8 ps (2 endpoints) after 251 swaps, with hold +1.2 ps at FF.
The finishing stage's own extraction of the result read more:

::

    setup SS WNS -115.0 ps, TNS -451.7 ps, 6 violating endpoints
    slew 19 and capacitance 0 pins over their limits at SS
    hold FF WNS 1.4 ps, TNS 0.0 ps, 0 violating endpoints
    cells added 265, removed 0, resized 527, moved 26; nets rerouted 24323

A separate extraction of the second swap stage's database (``eco/timing.tcl`` at SS on ``7_6_swap.odb``) read the same -115.0 ps and 19 slow pins, so the swap stage's own figure after its swaps does not describe the database that it wrote.
The stage applies to a fresh copy of the routed database only the masters that changed; ``repair_timing -sequence vt_swap`` also swapped the pins of one instance (RSZ-0043), which the copy does not get, and after a pin swap the session's parasitics no longer match the nets.
That is the likely cause; it was not shown. The first swap stage swapped pins on 4 instances and its figure (-29.9 ps) equalled the separate extraction's, and the flow's own swap stage on route-9 swapped none.
``flow/swap.tcl`` now passes ``-skip_pin_swap``. The flow's swap stage with it, run on a copy of route-9's third-round database at 12 threads, wrote a database whose sha256 (``748dbe4f5427e891``) equals route-9's ``5_9_swap.odb``, with the same 64 swaps and setup +10.2 ps, so the frozen design does not change; the ECO's swap stages have not run with it.

The worst paths run from ``u_rsp_checker.s4_desc[20]`` into ``s5_view_a[2]`` and ``s5_view_b[2]`` through ``place9865`` and ``place9864`` (BUFx6f), whose nets came out of this route at 50.3 and 38.9 fF against 34.7 and 17.5 fF in the frozen database, with 398 to 495 ps of slew at their far loads.
Each route of every net made a few nets much longer than before, and each repair mended those it could see and not the next route's: the routed ECO's worst setup at SS went -69.3, then -200.7 ps before the swaps, and its slow pins 24, then 19.
The attempts were not converging, so no fourth round was started.

The sign-off run of the third attempt
-------------------------------------

``signoff run signoff/rac_eco.toml -j 8 --out build/signoff/rac_eco`` (00:54 to 01:12, without ``--record``, so ``runs/signoff.csv`` keeps release 1.0's ECO rows):

::

    FAIL  electrical   7 of 13 items passed, 212 s
            fail slew/func/SS: 19 pins over; worst _102336_/A 0.5064 ns (at most 0.32), place9860/A 0.4658 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 228 s
            fail setup/func/SS: -0.115 ns (at least 0), u_rsp_checker.s4_desc[20]$_DFFE_PN_/QN to u_rsp_checker.s5_view_a[2]$_DFFE_PN_/D; 6 of 28145 endpoints miss, by 0.4517 ns in all
            fail hold/shift/FF: -0.001428 ns (at least 0), scan_in[1] to u_rec_store.rd_data[494]$_DFFE_PP_/SI; 1 of 28153 endpoints miss, by 0.001428 ns in all
    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: -0.115, recorded as 0.010389 (within 0.0182)
            fail wire_length_um: 5.779e+05, recorded as 5.6466e+05 (within 1.13e+04)
    SIGNOFF FAIL rac_eco (not signed off): 27 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, ``frozen``, ``clocks``, ``equiv``, ``lvs``, ``drc`` and ``routing`` among them.
``record`` compares with release 1.0's ECO rows, which this run did not renew.
``signoff/pending`` holds the three misses, ``rac_eco:slack``, ``rac_eco:electrical`` and ``rac_eco:record``, each with its figure.
``make eco-early`` with those rows gave SIGNOFF PARTIAL rac_eco, 5 passed, the three checks not run, so the ECO's early run in CI is not changed by them.

The clock-network guard, first written inline in ``eco/repair.tcl``, is now one procedure in ``eco/clock_guard.tcl`` that both repair stages call; the repair stage run with it wrote a ``7_1_repair.odb`` whose sha256 (``0e2190dc33c7f3cf``) equals the second attempt's, with the same summary.

Not run on this ECO: ``make check-layout``, ``make scan-shift``, ``make check-banned``, ``make views-eco``, ``make pin-order`` and the release runs.

Where the route of the changed nets stops
-----------------------------------------

In the first attempt's route of the changed nets (``eco_route_1.log``), pin access, track assignment and the first two optimization iterations ended, and the two DRT-1231 errors came in the 2nd optimization iteration, on the scan pins ``SI`` and ``SE`` of two flops that the ECO had not touched.
That fits a net that keeps its wires from the frozen route, is ripped up to clear a violation beside it, and then finds no access point for a pin whose access was computed with the other nets' wires in place; it was not confirmed.
