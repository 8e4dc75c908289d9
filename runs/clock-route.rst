clock-route: clock nets detoured at global routing
===================================================

The first pass through the new clock tree and global routing stages (``flow/cts.tcl``, ``flow/grt.tcl``) ran on the placed database of place-5 (RTL d3926dc).
The tree looked sound on placement estimates, and fell apart once the nets were routed.

::

    after the tree and hold repair (placement estimates)
    setup WNS 8.4 ps, TNS 0.0 ps, 0 violating endpoints
    hold WNS -7.5 ps, 100 violating endpoints (propagated clocks)
    clk  ss  13366 sinks  min 303.7  mean 342.4  max 404.9  skew 101.2 ps

    global route, before repair (routed estimates)
    setup WNS -475.4 ps, TNS -121532.9 ps, 2642 violating endpoints
    hold WNS -100.8 ps, 829 violating endpoints

    after repair, hold repair and rerouting of the changed nets
    setup WNS -196.0 ps, TNS -4365.5 ps, 88 violating endpoints
    hold WNS -79.2 ps, 50 violating endpoints
    clk  ss  13366 sinks  min 326.5  mean 387.8  max 556.6  skew 230.1 ps

Cause
-----

The worst hold paths were scan links from flops behind a clock gate into free-running flops, 150 ps apart in clock arrival at FF.
We routed the tree of ``4_cts.odb`` globally in a scratch session and compared each register's clock arrival with the placement estimate.
The arrival grew by 117 ps at the median and by up to 246 ps, most in the bank channels.
The routed clock nets were two to five times longer than their pins' spread:

.. list-table::
   :header-rows: 1

   * - net
     - pins' bounding box
     - routed, 0.3 on M4 to M7
     - routed, 0.1 on M4 to M7
   * - ``clknet_0_clk_regs`` (trunk)
     - 70 um
     - 193 um
     - 81 um
   * - ``clknet_7_73__leaf_clk_regs``
     - 36 um
     - 202 um
     - 70 um
   * - ``clknet_1_1_0_clk_regs``
     - 48 um
     - 68 um
     - 52 um

Clock nets are held to M4 to M7 and their trunks carry a double-spacing rule, so the 30% of those layers that the global router held back, on top of the power straps, left them too few tracks near the tree's buffers, and the router went around.
Routing the clock on M2 to M7 instead shortened the trunk but not the leaf net (196 um).

Fix
---

- Global-route adjustments of 0.1 on M4 to M7 (0.5 and 0.4 stay on M2 and M3), in ``flow/settings.tcl``.
- Smaller sink clusters (10 sinks within 20 um, from 20 within 50 um), after a leaf net of 20 sinks in a bank channel reached 41 fF and 270 ps of slew on routed wires.
- Repairs after global routing run on fixed routes, and only the changed nets are rerouted after legalisation. Run inside an incremental routing session, the hold repair had shown no progress after seven minutes.

The same stages on the frozen RTL (cf8f068, run route-1) then gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - violating endpoints
     - hold WNS
     - clk skew at SS
   * - tree, placement estimates
     - +17.2 ps
     - 0
     - 0
     - +2.0 ps
     - 58.4 ps
   * - global route, before repair
     - -175.1 ps
     - -11,284 ps
     - 434
     - -34.3 ps
     -
   * - global route, after repair
     - -21.2 ps
     - -61.3 ps
     - 3
     - +4.9 ps
     - 150.1 ps

Global routing used 23.3% of the resources with no overflow (M2 45.9%, M3 41.0%, M4 26.4%), for 689,563 um of wire.

Still open
----------

The routed tree's skew (150 ps at SS, 110 ps at FF) is still two to three times the estimate after the tree, so hold buffers placed on placement estimates partly miss their target, and the three setup misses left at global routing (an ICG enable in the verdict lanes and two stage 5 head views) are partly skew.
We have not yet tried building the tree against routed estimates.
