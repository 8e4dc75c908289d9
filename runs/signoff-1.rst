signoff-1: the first whole sign-off run of the routed design
=============================================================

``signoff run signoff/rac.toml -j 12 --out build/signoff/rac --record`` ran on run route-1: the RTL frozen at cf8f068, the flow of 3211540 up to detailed routing, and the finishing stage of the commit that records this run.
Its figures are in ``runs/signoff.csv``.
It took about 13 minutes, with DRC on 74 of the die's 368 windows.

The verdict is SIGNOFF OPEN: 25 checks pass and three are open, each with a row in ``signoff/pending``.

::

    fail setup/func/SS: -0.027488 ns, u_rsp_checker.rec_ak_mask[3]/QN to u_rec_store.g_bank[3].u_bank.u_macro/wd_in[110];
         14 of 28049 endpoints miss, by 0.1291 ns in all
    fail hold/func/FF: -0.001157 ns, u_verdict.g_slot[3].word[250]/QN to u_verdict.g_slot[2].word[234]/SI; 4 endpoints
    fail hold/shift/SS: -0.13687 ns, u_ring_node.u_response_fifo.rd_gray[0]/QN to ...u_rd_pointer_sync.stage[0]/D; 64 endpoints
    fail output_hold/shift/SS: -0.067964 ns, u_ring_node.ring_out_data[51]/QN to ring_out_data[51]; 65 of 217 endpoints
    fail slew/func/SS: 104 pins over; worst _083200_/A 0.4431 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ... scan_out[7]
    fail port_skew/func/SS/clk: 0.067864 ns (at most 0.04545), u_verdict.g_lane[1].data[51]/CLK at 0.2917, mean 0.3596;
         62 of 940 port registers over
    fail slew/func/TT: 128.78 ps (at most 60), u_rec_store.rq_hold_data[431]/CLK; 3 of 13511 pins over

What the misses come from
-------------------------

- Setup: the acked-value write mask leaves the response checker from one register and selects the write data of all four banks, whose pins lie along their 84 um edges. Global routing after repair had left it at -21 ps, and extraction took it to -27.5 ps.
- Shift hold: in shift mode the two clocks are timed together, and ring_clk's tree (195 ps at SS) arrives about 165 ps before clk's mean (360 ps). The ring FIFO's synchronizers and the ``ring_out_data`` outputs then miss hold against clk. The tree builder balances each clock alone.
- Slew: repair after global routing met the slew limit on routed estimates, and some nets came out longer in detailed routing.
- ``scan_out``: each scan output is an AND with ``scan_en``, and the port buffers were inserted before scan stitching placed those gates.
- Port skew and clock slew: the routed clock skew is 139 ps at SS (``build/flow/reports/finish/clock_tree.txt``), and the verdict lane registers near the east edge are clocked 68 ps early.

Global routing had used 23.3% of the resources (M2 45.9%, M3 41.0%) with no overflow, and detailed routing ended with no violation.
The static IR drop check passes with the supplies on the 21 M9 pin shapes of each rail, and power at TT from the workload run is 89.7 mW.

Before this run
---------------

A first whole run on the same routed design failed two more checks, both from the finishing stage, and the finishing stage was changed:

- ``equiv``, ``rtl`` and ``structure`` found a loop and two drivers on ``vd_tkeep[8]``. The database was sound, but ``buffer_ports`` had left the port's old net name on the driver side of the eight ``vd_tkeep[15:8]`` ports, so a Verilog netlist shorted that net to the port. The stage now renames such a net.
- ``routing`` found 23,539 minimum-area and 4,833 corner-spacing markers on M3 and more, because the database was written after parasitic extraction, which drops the router's patches. The stage now writes the database first.

Not checked here
----------------

The ECO that closes these misses on the routed database has not been written.
DRC ran on a sample of windows, as the command does by default, and the fakeram and fakeregfile macros are black boxes with their LEF pins only.
