signoff-6: the rebuilt frozen design, and the ECO stopped again
===============================================================

``signoff run signoff/rac.toml -j 4 --out build/signoff/rac --record`` on the finished database of route-6 (``runs/route-6.rst``: route-5's flow rebuilt from a clean checkout, scripts of 02dbadd), started at 02:13 beside the ECO's detailed route:

::

    SIGNOFF PASS rac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass slew/func/SS: 0 pins over; worst slew_split_1719931/A 0.2914 ns (at most 0.32)
    pass setup/func/SS: 0.0107 ns        pass hold/func/FF: 0.002358 ns
    pass port_skew/func/SS/clk: 0.028132 ns (at most 0.04545), 0 of 940 port registers over

The run took about 35 minutes, its first 3 beside the ECO's router and the rest beside the hand-off views of ``make views`` and the project's checks.

These figures of its report equal signoff-5's: setup at SS, TT and FF +10.7, +154.1 and +210.0 ps; shift setup at SS +697.5 ps; hold +16.3, +8.2 and +2.4 ps in both modes; no pin over the slew limit (worst 291.4 ps at SS); port registers at most 28.1 ps from the mean at SS; ``clk`` skew 140.7 ps and mean arrival 356.4 ps at SS; clock pin slew 22.6 ps at TT; IR drop 1.71% on VDD; 89.9 mW at TT; 81,089 placed cells, 11,553 um2 of cells, 59.96%.
``--record`` left ``runs/signoff.csv`` unchanged, which is the command's own comparison of the recorded figures with these.

The project's own checks on the same database, each run on its own: ``make check-layout DB=build/flow/6_final.odb`` passed 69 of 69 (starting utilization 56.14%, SLVT share 5.52%, 4,474 of 81,089 cells, chains of 1,689 to 1,690 flops), and ``make scan-shift DB=build/flow/6_final.odb`` passed (8 chains, netlist of 81,098 instances, 240 s of simulation).
``make xcheck``, ``make check-banned`` on the frozen design and ``make pin-order`` were not run in this session; CI runs the first two on the placed database.

The ECO on route-6
------------------

``make signoff`` went on from the frozen design into the ECO, whose first three stages gave route-5's figures again:

::

    updated: setup SS WNS -31.9 ps, TNS -279.8 ps, 23 violating endpoints     (loss stage; stock kit +10.7 ps)
    updated: hold FF WNS 0.6 ps, TNS 0.0 ps, 0 violating endpoints
    ECO banned instances replaced: flip-flop 0, latch 0, clock gate 0, XOR 0, XNOR 0, majority 0
    ECO 64 buffers split slow loads off 56 nets, 8 drivers sized
    ECO 119 cells placed, 81070 locked
    ECO 248 nets to route again
    setup WNS 21.2 ps, TNS 0.0 ps, 0 violating endpoints                      (repair stage, estimates)
    ECO shift hold after: WNS 5.0 ps, 0 violating endpoints

Its detailed route did not finish:

- A watcher stopped ``make signoff`` four minutes into the route (``runs/route-6.rst``).
- ``make eco`` started it again at 02:13, beside this sign-off run at 4 jobs. Three minutes in, in the router's data preparation, the kernel's out-of-memory killer ended it: ``Out of memory: Killed process 13669 (openroad.bin) total-vm:30115680kB, anon-rss:29296288kB``, with the sign-off command's own process at 7.5 GB and its three OpenROAD sessions at 9.2 GB beside it.

The ECO's router takes about 29 GB from its start, where the flow's full route grows to that only in its first iteration; no run of four or more sign-off jobs fits beside it in 48 GB.
The session's time did not leave room to start it again alone, route it (about 35 minutes), finish it and sign it off before the session's landing time, so the ECO stays where signoff-4 left it, and ``build/eco/7_1_shift.odb`` waits for its route on this machine.
