route-5: slow loads split off on the routed wires
=================================================

Run route-5 takes route-4's rerouted database (``5_4_reroute.odb``, stages of 9c11303) through two rounds of the slow-load stage and its detailed route, then the threshold swaps and the finishing stage.
Threads were 12, as ``flow/flow.mk`` pins them.
The scripts are those of 5808c34 and the commit after it; the first round's stamp was rewritten by hand when its script took the round's name, database and driver sizing from the make rule, which leaves the first round's result as it was run (driver sizing off); the stamps of both rounds and of the swap stage were rewritten by hand once more after edits to comments alone.

Why a stage of its own
----------------------

Route-4 and its sign-off (signoff-4) ended with 53 pins over the 320 ps slew limit at SS, 32 at TT and at FF.
The flow's extraction gives the same figures as the sign-off command's, pin for pin, so the router's wires, not the extraction, make them:

::

    net19650  BUFx16f  25 loads   34.1 fF, 8.46 kOhm of wire segments   385.9 ps at the far OA211 C pins
    _034763_  OA21x2    1 load    37.0 fF over 66.5 um                   387.1 ps
    scan_out_gated_1  AND2x2  1 load  41.3 fF over 111 x 52 um            381.5 ps

``repair_design`` on that extraction, with the flow's 10% slew margin, reported ``Found 36 slew violations`` and ``Inserted 4 buffers in 36 nets``, none on those pins: it finds a net on the extraction but rebuffers it on its Steiner estimate, which lies under the limit.
The ECO's own ``repair_design`` (signoff-4) had done the same at the raised capacitance, and left 51 pins over the limit.

The stage (``flow/slew_split.tcl``) lists every pin whose slew at SS is within 20% of the limit, or over it, sorts each net's slow loads along the longer side of their spread, cuts them into groups no wider than 20 um and of at most 12 loads, and puts a ``BUFx4f`` LVT buffer at each group's centre, or halfway from the driver when the group lies further than 20 um from it.
Hold is then repaired again, because a buffer ahead of a slow load takes the long wire's delay off short paths: in the first trial, without that step, two scan links went from +0.6 to -2.2 ps at FF on estimates.

First round
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - pins within 20% of the limit at SS, extraction of ``5_4_reroute.odb``
     - 404, of them 53 over the limit
   * - split
     - 123 buffers on 93 nets (61 groups of one load, 12 of twelve)
   * - hold repair (FF, 5 ps beyond the uncertainty)
     - 70 endpoints, 60 hold buffers; 191 cells new, resized or moved, 350 nets to route again
   * - detailed route of the changed nets
     - stopped after 25 minutes in its third iteration: ``[ERROR DRT-1231] Pin u_rec_store.ak_hold_data\[465\]$_DFFE_PP_/SE does not have access point``
   * - second attempt, every net on its guides
     - 0 violations, 43 minutes (29.5 GB)
   * - threshold swaps
     - setup at SS from -87.3 ps (19 endpoints) to +10.1 ps, 47 swaps; one buffer that the repair's last pass sized up (BUFx3 to BUFx4f) was set back to its size in the new flavour and held, since a new size needs new wires
   * - finished, flow's extraction
     - setup +10.1 ps at SS, hold +3.0 ps at FF; 5 pins over the slew limit at SS (worst 400.0 ps), 7 within 10% of it

The five were new: two split buffers fed by a ``NOR2x1`` whose own output reached 393 ps, the split buffer of ``scan_out_gated_1`` halfway along its 160 um, and two loads of another split buffer at 338 ps.
The second attempt's reroute of every net had moved wires that the split had been timed on.

Second round
------------

The second round runs the same split on the first round's routed database and also gives a driver whose own output is that slow the next drive of its cell and flavour.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - pins within 20% of the limit at SS, extraction of ``5_6_slew_route.odb``
     - 46
   * - split and sizing
     - 24 buffers on 21 nets; ``NOR2x1`` to ``NOR2x2``, ``SDFHx2`` to ``SDFHx3``, ``AND2x2`` to ``AND2x4``
   * - hold repair
     - 30 endpoints, 27 hold buffers; 54 cells new, resized or moved, 108 nets to route again
   * - detailed route of the changed nets
     - stopped again in its third iteration, after about 25 minutes: ``[ERROR DRT-1231] Pin u_verdict.g_counter\[25\].g_used.value\[17\]$_SDFF_PP0_/SE does not have access point``; no new cell stands beside that flop
   * - second attempt, every net on its guides
     - 0 violations, 46 minutes (29.4 GB peak)
   * - threshold swaps
     - setup at SS from -91.5 ps (17 endpoints) to +10.7 ps, 37 swaps; hold at FF -1.2 ps on two paths from ``u_req_checker.s3_span_length[14]`` through the sized ``NOR2x2`` and two split buffers into bank-channel registers, whose clock arrives about 100 ps after the launch
   * - slower flavours for hold (new step of ``flow/swap.tcl``)
     - the two split buffers from LVT to RVT: hold +2.5 ps at FF, no hold path left, setup still +10.7 ps
   * - finished, flow's extraction (``6_final.spef``)
     - no pin over the slew limit at SS, one within 10% of it; setup +10.7 ps at SS, hold +2.5 ps at FF

Clock tree after the second round, extracted (finishing stage):

::

    clock      corner    sinks   min_ps  mean_ps   max_ps  skew_ps
    clk        ff        13206    192.0    215.6    292.3    100.3
    clk        ss        13206    311.4    356.4    452.1    140.7
    ring_clk   ff          321    191.8    208.9    211.7     19.9
    ring_clk   ss          321    334.2    364.5    368.4     34.2

The project's own checks on the finished database: ``make check-layout`` 69 of 69 (SLVT share 5.52%, 4,474 of 81,089 cells; chains of 1,689 to 1,690 flops), and ``make scan-shift`` passes (8 chains over 1,754 cycles).

What this run leaves:

- Each round's route of the changed nets stopped on a scan-enable pin without access and had to route every net again; each full reroute moved wires that the round had been timed on, and took setup at SS from about +10 ps to about -90 ps before the swaps brought it back. Why the router loses access to a pin beside which nothing changed was not found.
- The bank-channel registers still arrive up to about 95 ps after the mean (skew 140.7 ps at SS against the plan's 60 ps).
