route-8: route-7 with the registers on upper clock nets moved to leaf nets
=========================================================================

Run route-8 is ``make gds`` at abbe77f on the build folder of route-7 (``runs/route-7.rst``).
The sign-off run of route-7 (``runs/signoff-8.rst``) failed ``clocks`` on one clock pin, ``u_rec_store.rq_hold_data[313]``, with 128.4 ps of slew at TT (60 allowed).

Cause
-----

The tree builder had hung that register on ``clknet_7_72__leaf_clk_regs``, a net of the tree's seventh level that drives three leaf buffers and a dummy load, rather than on a leaf net.
The net's driver (``clkbuf_7_72__f_clk_regs``) stands at x 155.4 um and the register at x 131.4 um, across the bank channel, so the register's clock came down 24 um of wire shared with three BUFx12 inputs.
The register was on that net from the tree stage on (``4_cts.odb``); no repair stage put it there.
A scan of the clock nets found three such registers in route-7 and three, other ones, in route-6, where each stood beside its net's driver and its slew passed.

Change
------

A new stage, ``flow/clock_sinks.tcl`` (``5_6_sinks.odb``), runs between the first slow-load round's route and the second round.
It moves every register that sits on a clock net driving leaf buffers onto the leaf net of the nearest of those buffers, and gives the changed nets new guides.
The second round then repairs hold on the moved clocks and the route after it takes every net again, as it did before.
The stages before it are route-7's, unchanged: their stamps were checked against their inputs before the run.

::

    SINKS u_ring_node.u_ready_sync.stage$_DFF_P_/CLK from clknet_2_0__leaf_ring_clk to clknet_leaf_1_ring_clk (leaf buffer clkbuf_leaf_1_ring_clk, 6.5 um away)
    SINKS u_rec_store.rq_hold_data\[313\]$_DFFE_PP_/CLK from clknet_7_72__leaf_clk_regs to clknet_leaf_726_clk_regs (leaf buffer clkbuf_leaf_726_clk_regs, 4.0 um away)
    SINKS u_req_checker.rq_vd_desc\[189\]$_DFFE_PP_/CLK from clknet_7_58__leaf_clk_regs to clknet_leaf_420_clk_regs (leaf buffer clkbuf_leaf_420_clk_regs, 2.3 um away)
    SINKS 3 registers moved from upper clock nets to leaf nets
    REPAIR 0 cells new, resized or moved, 6 nets to route again

Stages
------

Every stage ran with the threads that ``flow/flow.mk`` pins (12), from 15:28 to 16:40, with nothing beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - figures (flow's reports, SS setup, FF hold)
     - route-7
   * - clock_sinks
     - 102.6
     - 3 registers moved, 6 nets to route
     - (no such stage)
   * - repair_slew_2, slew_route_2
     - 249.5, 3,532.9
     - 72 buffers on 64 nets, 12 drivers sized, setup -61.7 ps on 24 endpoints on its estimate; every net routed, 0 violations
     - 72 buffers on 64 nets, 12 drivers sized, -61.8 ps on 24 endpoints; 0 violations
   * - swap, finish
     - 171.7, 113.2
     - setup from -121.9 ps on 35 endpoints to +11.1 ps with 63 threshold swaps, hold +0.1 ps; finished setup +11.1 ps, hold -0.1 ps on 1 endpoint
     - -108.4 ps on 39 endpoints to +10.9 ps with 65 swaps; finished +11.6 ps, hold -0.3 ps on 1 endpoint

The swap and finishing stages printed:

::

    swap before  setup WNS -121.9 ps, TNS -1326.0 ps, 35 violating endpoints
    swap         SWAP 0 slower flavours for hold, 0 hold paths left
    swap         SWAP 63 threshold swaps on the routed wires
    swap after   setup WNS 11.1 ps, TNS 0.0 ps, 0 violating endpoints
    finish       setup WNS 11.1 ps, TNS 0.0 ps, 0 violating endpoints
    finish       hold WNS -0.1 ps, 1 violating endpoints (propagated clocks)

The finishing stage's one hold miss is the endpoint of route-7's, from ``u_rec_store.rq_hold_data[155]`` into bank 1, where the macro's Liberty asks 50 ps of hold at FF.
Routed ``clk`` skew at SS is 128.3 ps (mean 370.3 ps), against 125.2 ps in route-7.
The swap stage counts 82,325 cells without fillers, 11,645 um2 and 60.24%.

Sign-off
--------

``signoff run signoff/rac.toml -j 8 --out build/signoff/rac --record`` on this database (16:40 to 17:01) passed ``clocks`` (16 of 16) and failed ``electrical``:

::

    FAIL  electrical   11 of 13 items passed, 240 s
            fail slew/func/SS: 3 pins over; worst slew_split_5420314/A 0.3923 ns (at most 0.32), _111526_/B 0.3586 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst slew_split_5420314/A 0.3923 ns (at most 0.32), _111526_/B 0.3586 ns (at most 0.32)
    figures: ... setup_slack_ns=0.011057 hold_slack_ns=0.000244 ...
    SIGNOFF FAIL rac (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three pins are one net, ``_004663_``: the QN output of ``u_rec_store.ak_hold_data[442]`` (an SDFHx1) with 25.7 fF of wire to a NAND2 beside it and to a buffer of the second slow-load round 20 um away (``slew_split_5420314``).
That buffer was placed on the second round's estimate, and the route of every net after it is the first to give the net its wires, so no stage after the route had read the net's slew.
The finishing stage prints no slew figure, so the flow's own reports did not show it.
Route-9 (``runs/route-9.rst``) adds a third round for such nets.
The ECO on route-8 was started and stopped in its route, as route-8 was to change.
