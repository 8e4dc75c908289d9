signoff-8: the sign-off runs on the frozen design with the request tap hold
==========================================================================

The frozen design with the request tap hold (RTL of cbcab77) went through three databases in this record: route-7 (``runs/route-7.rst``), route-8 (``runs/route-8.rst``) and route-9 (``runs/route-9.rst``).
Each sign-off run is ``signoff run signoff/rac.toml -j 8 --out build/signoff/rac --record`` on the database that the build folder held, with the limits of the lock.

Route-7
-------

A run of the slack check alone (``--only slack``, 174 s) gave hold +0.37 ps at FF and setup +11.6 ps at SS, where the flow's own extraction had read hold -0.3 ps, and it failed the pending row that stood for that miss (``nothing fails under the pending row rac:slack: remove the row``).
The row was taken out (4bbcda4) and the whole run followed (14:58 to 15:21):

::

    FAIL  clocks       14 of 16 items passed, 1078 s
            fail slew/func/TT: 128.44 ps (at most 60), u_rec_store.rq_hold_data[313]$_DFFE_PP_/CLK; 1 of 13559 pins over
            fail slew/shift/TT: 128.44 ps (at most 60), u_rec_store.rq_hold_data[313]$_DFFE_PP_/CLK; 1 of 13559 pins over
    figures: ... setup_slack_ns=0.011555 hold_slack_ns=0.000372 ...
    SIGNOFF FAIL rac (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``electrical`` among them.
The cause, a register that the tree builder hung on an upper net of the tree, and the stage that moves such registers are in ``runs/route-8.rst``.
The project's own checks ran on route-7 too: ``make check-layout`` 0 failed, 69 passed (chains of 1,693 to 1,694 flops); ``make scan-shift`` passed (8 chains over 1,758 cycles); ``make views`` wrote the hand-off views (855 pin shapes).
Those views are route-7's and were not kept.

Route-8
-------

The run (16:40 to 17:01) passed ``clocks`` and failed ``electrical`` on three pins of one net over the slew limit at SS (``runs/route-8.rst``), with setup +11.1 ps and hold +0.24 ps.

Route-9
-------

The run (18:40 to 18:58, beside the ECO's first three stages on route-9 and, from 18:53, the project's checks) signed the frozen design off:

::

    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        42 of 42 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 731 s
    figures: ... cell_area_um2=11648 wire_length_um=5.7496e+05 power_mw=90.234 period_ns=0.909 setup_slack_ns=0.010213 hold_slack_ns=0.000304 ...
    SIGNOFF PASS rac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` renewed the frozen design's rows of ``runs/signoff.csv``; the ECO's rows are still release 1.0's.
Its report's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +10.2 ps
     - +135.7 ps
     - +192.7 ps
   * - worst item in shift (recovery of ``ring_rst_n`` or ``rst_n``)
     - +730.7 ps
     - +782.3 ps
     - +809.2 ps
   * - hold, func and shift
     - +8.7 ps
     - +4.7 ps
     - +0.3 ps
   * - worst slew (320 ps allowed), pins over
     - 266.1 ps, 0
     - 264.4 ps, 0
     - 277.4 ps, 0
   * - ``clk`` mean arrival at the registers
     - 370.1 ps
     - 280.8 ps
     - 231.9 ps
   * - port registers, furthest from the mean (45.5 ps allowed)
     - 26.5 ps
     - 23.7 ps
     - 21.4 ps

Further: ``clk`` skew 127.8 ps at SS; clock pin slew 20.1 ps at TT; static IR drop 1.71% on VDD and 1.07% on VSS; 90.2 mW at TT in the workload run; 82,359 placed cells, 11,648 um2 of cells, 60.25%; 574,962 um of wire, 0 router violations, 0 opens and shorts; ``drc`` and ``lvs`` pass.
The hold margin at FF is thin: +0.3 ps from the port ``rs_tdata[130]`` into ``u_rsp_checker.skid_desc[130]``, a path that the port budget's input delay sets; it passes, and no stage adds margin to it.

The project's own checks on route-9's database: ``make check-layout DB=build/flow/6_final.odb`` 0 failed, 69 passed (SLVT 5.74%, 4,724 of 82,359 cells; chains of 1,693 to 1,694 flops); ``make scan-shift DB=build/flow/6_final.odb`` passed (8 chains over 1,758 cycles).
``make views`` (19:00 to 19:05) wrote route-9's hand-off views into ``build/views``, and ``scripts/model_figures.py build/views`` read from its models (ps, larger of rise and fall):

::

    corner  clk->vd_tvalid@5.76fF  rq_tdata setup  rq_tdata hold  ring_clk->ring_out_valid@5.76fF
    SS                      595.4           -66.6          239.3                           461.0
    TT                      447.2           -86.0          200.1                           338.6
    FF                      364.5           -90.7          178.5                           267.3

Against route-6's models (release 1.0, ``runs/signoff-7.rst``) the verdict output comes 55.6 ps later at SS and the request tap's hold is 16.8 ps longer; the sign-off run's output setup on the verdict ports still passes with +93.3 ps at SS.
``doc/integration.rst`` keeps release 1.0's figures, since main has no release.

Release run of route-9
----------------------

``signoff run signoff/rac.toml -j 8 --out build/signoff/release_rac --release`` (19:03 to 19:24, beside ``make views`` and CI):

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen design of route-9 passes the release bars, and ``record`` compared the measured figures with the rows that the sign-off run had just renewed.
This is not a release of main: the ECO on route-9 has not been routed or signed off.

Not run on route-9
------------------

The ECO's loss, repair and shift-hold stages ran (18:40 to 18:57); its route was not started, because with its two attempts it takes about 75 minutes alone on the machine, and its finishing stages, sign-off run, ``make views-eco``, ``make check-banned`` and ``make pin-order`` would not have ended before this session's landing time.
