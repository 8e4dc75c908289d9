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
