route-4: the post-route repair stages on route-3
================================================

Run route-4 takes the routed database of route-3 (RTL 8c74552, flow of dfdcff2 up to detailed routing) through the three post-route repair stages of 9c11303 and the finishing stage.
Route-3's repair had stopped twice in detailed routing on pins without access points (DRT-1231), so the finished route-3 database had no post-route repair, and shift mode had been timed in no stage of the flow at all.
Threads were 12 from the clock tree on, as ``flow/flow.mk`` pins them.

Stages
------

- ``repair_shift`` loads the routed design with the shift constraints. OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with the SDC's case on ``scan_en`` 4,100 endpoints behind the clock gates were unconstrained. The stage holds the scan flops' SE pins at 1 instead, which leaves 62 unconstrained endpoints, all of them the clock gates' own SE pins.
- ``repair`` is the functional repair of route-3, on a new extraction.
- ``repair_route`` takes the wires off every net and routes them all again on their guides, in place of routing only the changed nets beside the old wires.

First trial
-----------

The first trial ran the repairs on the extraction alone, so the nets that a repair made or changed had no parasitics (``EST-0027``, wire load models).
It routed clean, but setup came out at -110.8 ps on 17 endpoints, and 70 pins were over the slew limit (worst 515 ps):

::

    wire19760/Y (BUFx3)   fanout 12   50.2 fF   slew 220.4 -> 512.8 ps at the far pin, 167.3 ps of wire
    wire19754/Y (BUFx2)   fanout 1    39.0 fF   slew 258.4 -> 411.9 ps, 118.1 ps of wire

``repair_design`` had split long nets with buffers that it sized for no wire at all.
Every net now takes a placement estimate before the extraction is read, so the SPEF holds the nets it describes and the repair's own nets are estimated (9c11303).

Second trial
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - shift hold on the extraction of route-3 (SS and FF)
     - WNS -28.8 ps, 58 endpoints, first ``scan_in[1]`` into ``u_rec_store.rd_data[501]``
   * - ``ring_clk`` trim
     - ``ring_clk`` at 347.5 ps and ``clk`` at 357.0 ps at SS, one buffer at its root
   * - shift hold repair
     - 238 hold buffers, WNS +5.0 ps; 382 cells new, resized or moved, 762 nets to route again
   * - functional timing on the new extraction
     - setup -5.9 ps (2 endpoints), hold -12.4 ps (12 endpoints)
   * - ``repair_design``
     - 68 slew violations, 9 resized, 37 buffers in 67 nets
   * - setup repair (40 ps margin)
     - WNS +40.1 ps, 105 resized (85 of them a threshold swap), 4 buffers
   * - hold repair
     - 23 hold buffers, WNS +5.0 ps; 171 cells new, resized or moved, 414 nets to route again
   * - detailed route of every net
     - 0 violations, 2,544 s
   * - finished, extracted (flow's own report)
     - setup -15.1 ps, TNS -29.6 ps, 3 endpoints; hold +0.6 ps; 53 pins over the slew limit at SS (worst 387.1 ps)

The 40 ps that the repair kept were not enough for the routing that followed.
The three failing endpoints are bank 0's write data behind ``u_rsp_checker.rec_ak_select[0]``:

::

    clkbuf_7_74__f_clk_regs/Y -> clkbuf_leaf_723_clk_regs/A   slew 163.9 ps, 53.6 ps of wire (launch clock)
    rec_ak_select[0]/QN       fanout 5    45.0 fF   slew 198.9 -> 345.4 ps, 101.9 ps of wire
    place7718/Y (BUFx5)       fanout 1    38.6 fF   slew 104.4 -> 266.4 ps, 87.2 ps of wire

Routed again from its guides, each of these nets came out much slower than its placement estimate, and the launching flop's leaf clock net took 53.6 ps on its own.
Route-3's own wires for the same nets met timing, so the cost is in routing everything again, not in the repair.

Clock tree after the second trial, extracted:

::

    clock      corner    sinks   min_ps  mean_ps   max_ps  skew_ps
    clk        ff        13206    192.1    216.4    292.8    100.8
    clk        ss        13206    310.9    357.2    452.8    141.9
    ring_clk   ff          321    192.3    209.5    211.7     19.4
    ring_clk   ss          321    335.1    365.6    368.7     33.6

Threshold swaps on the routed wires
-----------------------------------

A last stage (``flow/swap.tcl``, 1ac3728) extracts the rerouted design, lets ``repair_timing -sequence vt_swap`` change only threshold flavours with 10 ps of setup margin, and applies the swaps by ``swapMaster`` to a fresh copy of the routed database, so every wire stays.
Three swaps were enough:

::

    setup WNS -15.1 ps, TNS -29.6 ps, 3 violating endpoints     (before)
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    setup WNS 10.3 ps, TNS 0.0 ps, 0 violating endpoints        (after)
    hold WNS 0.6 ps, 0 violating endpoints                      (finished, FF)

The sign-off run of the swapped database is signoff-4.

What is left open:

- The slews over the limit are on long nets that a swap of the driver's flavour does not bring under 320 ps. They need buffers, and so a placement and a route of the changed nets.
- The bank-channel registers still arrive up to 95 ps after the mean, against the plan's 60 ps of skew.
