place-2: tap registers and sequence counters miss setup
=======================================================

The first placement with the scan chains stitched (commit 44e7297, ``make place``) missed setup by 115 ps at SS, with 513 violating endpoints.

::

    setup WNS -115.4 ps, TNS -18606.9 ps, 513 violating endpoints
    hold WNS 29.8 ps, 0 violating endpoints (ideal clocks)
    cells 72936 (10723.1 um2), taps 5107 (148.9 um2), macros 9 (8297.6 um2), core 33544.7 um2
    utilization 57.15% with taps and macros

We grouped the violating endpoints by register:

::

    192 u_rsp_checker.skid_desc      192 u_rsp_checker.s0_desc     46 u_req_checker.s0_desc
     19 u_rsp_checker.s0_sequence     17 u_rsp_checker.s6_expected  11 u_rsp_checker.sequence_count
      7 u_req_checker.sequence_count   4 u_rsp_checker.s5_view_b     4 u_rsp_checker.rec_rd_mask

Cause
-----

The worst path started at ``rs_tvalid``, which arrives 364 ps into the cycle, and ran through the accept term into a 24-bit increment of the response sequence counter, which synthesis had built as a chain of 13 OR gates:

::

    364.0  input external delay
    402.0  input12978/Y (BUFx12f_ASAP7_75t_R)
    489.5  place10224/Y (BUFx12f_ASAP7_75t_L)
    ...    13 x OR2/OR3 in series
    969.0  u_rsp_checker.sequence_count[22]/D       slack -115.4

The 384 endpoints of the two tap registers were the same fault in a wider form: their D pins sat behind multiplexers whose selects were computed from ``tvalid``, with a fanout of 256 each.
Most of the remaining endpoints were compares in stages 2, 4 and 5 of the response pipeline, whose inputs crossed the die from the context macros.

Fix
---

We changed the RTL (commit 796dfb3), not the flow.
The tap registers load ``tdata`` straight into their D pins under enables that come from registered state only.
The sequence counters advance from a registered accept, so the port no longer reaches them.
The "behind E" test and the retry window are formed next to each context macro, the stage-4 QP compares move a stage earlier, and stage 6 selects its expected PSN from registered candidates.
Latency, throughput and every bench run stayed as they were.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - violating endpoints
   * - place-2 (44e7297)
     - -115.4
     - -18,607
     - 513
   * - place-3 (796dfb3, flow of 44e7297)
     - -8.9
     - -35.5
     - 5
   * - place-4 (796dfb3 RTL, flow of aafb500)
     - -25.7
     - -132.7
     - 9
   * - place-5 (RTL of d3926dc, flow of b2e4821)
     - -6.6
     - -23.0
     - 8

place-4 differs from place-3 by the flow change of aafb500 (scan inputs gated by ``scan_en``, M7 strap pitch halved for IR margin).
Its worst endpoints are the record read mask and the read flag of response stage 2 (-25.7 ps) and the credit counters of the verdict lanes (-3.8 ps).
Two more RTL rounds (6ff5fad, d3926dc) wrote the "behind E" test and the request window as prefix trees, because synthesis had built both subtractions as serial chains, and the flow now repairs only the worst path at placement.
place-5 misses by 6.6 ps on the bank 3 address (response stall into the address select and the macro's 50 ps setup), the verdict credit counter fed by ``rs_tvalid``, and the tracker update.
Paths whose RTL did not change moved by up to 40 ps between runs, so the last few picoseconds are within the placer's noise.
The clock tree and routing have not been run.
