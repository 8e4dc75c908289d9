signoff-10: the kit-update ECO on route-9 by threshold swaps alone
==================================================================

The ECO starts, as in signoff-9, from route-9's finished database copied to ``build/eco/6_final.odb`` (sha256 ``3daf9618808e2479``), with the loss of ``runs/signoff-9.rst``: at the raised capacitance and with the updated Liberty, setup -33.3 ps at SS (43 endpoints) and hold -0.6 ps at FF (5 endpoints), no pin over a slew or capacitance limit, and no banned instance.
With nothing to insert and nothing to replace, the misses are timing alone, so the ECO now changes masters only, each within its footprint, and routes nothing: the swap chain of ``eco/README.rst`` (00840ac).
``make eco`` ran it on the build folder that signoff-9 left, with 12 threads a session, beside no other run. Its first pass ended at -1.3 ps of shift hold, since the hold step then took combinational cells only; the run below followed once flip-flops became the second choice.

Why the earlier chain did not close
-----------------------------------

The reroute chain (signoff-9) added cells, and every round of it routed every net again, since the route of the changed nets alone had stopped on DRT-1231 in every ECO so far.
Each route of every net lengthened other nets, so each repair found new slow nets and new setup misses (-115.0 ps at the last sign-off).
In the log of signoff-9's first attempt the router had completed pin access for its 545 unique instance patterns before the stop, which came in its 2nd optimization iteration; the router raises DRT-1231 when a worker finds no access point of a pin inside its route box.
Which of the router's steps left the pin so was not traced, since the swap chain needs no route for this update.

The stages
----------

::

    eco_vt (flow/swap.tcl, SWAP_HOLD=0)                                    221 s
      setup WNS -33.3 ps, TNS -511.1 ps, 43 violating endpoints (before)
      SWAP banned instances replaced: flip-flop 0, latch 0, clock gate 0, XOR 0, XNOR 0, majority 0
      setup WNS -16.2 ps, TNS -61.6 ps, 6 violating endpoints     (after three rounds of vt_swap; 8 up-sizes set back and held)
      SWAP 99 threshold swaps on the routed wires

    eco_hold (eco/swap_hold.tcl, HOLD_MODE=func)                           137 s
      func setup before: WNS -16.2 ps, 6 violating endpoints at SS  (the same figure from a fresh session)
      clock clock_macro_1 BUFx12 L to R (bank 0's clock):        setup WNS -16.2 to -14.7 ps, TNS -61.6 to -42.5 ps
      clock clkbuf_leaf_503_clk_regs BUFx12 L to SL (rq_held[0]'s leaf): TNS -42.5 to -36.9 ps
      clock clock_macro_2 BUFx12 L to R (bank 1's clock):        setup WNS -14.7 to -4.5 ps
      clock clkbuf_leaf_511_clk_regs BUFx12 L to SL (rq_held[1]'s leaf): setup WNS -4.5 to +0.1 ps
      12 slower flavours for hold (input buffers of rs_tdata and rq_tdata, BUFx2 L to R)
      func hold after: WNS 1.1 ps at FF; func setup after: WNS 0.1 ps at SS

    eco_hold_shift (eco/swap_hold.tcl, HOLD_MODE=shift)                     92 s
      shift hold before: WNS -1.3 ps, 5 violating endpoints at FF
      14 slower flavours for hold: 13 ring FIFO storage registers and one rd_gray register, SDFHx1 L to R
      shift hold after: WNS 1.3 ps, 0 violating endpoints at FF

    eco_finish                                                             128 s
      cells added 0, removed 0, resized 129, moved 0
      nets rerouted 0
      setup SS WNS 0.1 ps, hold FF WNS 1.1 ps; slew 0 and capacitance 0 pins over their limits at SS and FF

The six misses left by the threshold swaps were bank 0's and bank 1's write data (``wd_in``) from ``u_rec_store.rq_held[0]`` and ``rq_held[1]``, on paths whose every cell was already SLVT; the launching flip-flop is an LVT ``SDFHx2``, whose SLVT twin the update bans, and the resizer's up-sizes there would have needed new wires.
The clock step moved the difference into the clock: each bank macro has a clock buffer of its own (fanout 1), and its RVT flavour made the macro's clock 10.5 ps later at SS, while the macro's read paths keep about 480 ps and its input hold at FF fell from 9.0 to 4.6 ps (bank 0) and from 7.9 to 3.8 ps (bank 1), from a probe before the stage was written (``report_checks`` on the swapped database).
The five shift-mode misses ran from ring FIFO storage registers through RVT cells alone into ``u_regs.op_data``; with no combinational cell left to slow, the launching registers took RVT, which the functional guard allowed.

Two faults of the first trials were mended before the run: the hold step stopped in OpenSTA (``sta::Path::prevArc`` under ``PathExpanded``, signal 6) on the first hold path that it expanded, in the swap stage and in a fresh session alike, so hold paths are now walked back from their endpoints; and instance names with brackets did not resolve in odb from OpenSTA's names, so the procedures convert with ``sta::sta_to_db_inst``.

The flow's own swap stage ran three times on route-9's database with the shared procedures (``flow/swap_common.tcl``), the last on the landed scripts, and wrote ``5_9_swap.odb`` bit for bit as before each time (sha256 ``748dbe4f5427e891``), so the frozen design did not change; a last ``make eco`` then found every ECO stage up to date.

Sign-off
--------

``signoff run signoff/rac_eco.toml -j 8 --out build/signoff/rac_eco --record``, with ``signoff/pending`` emptied of the three rows that signoff-9 had left (beside it ran ``make check-layout``, ``scan-shift`` and ``check-banned`` on the ECO database, then ``make views-eco`` and ``pin-order``):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... cell_area_um2=11648 wire_length_um=5.7496e+05 power_mw=90.703 period_ns=0.909 setup_slack_ns=0.000122 hold_slack_ns=0.001102 ...
    SIGNOFF PASS rac_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - route-9 (signoff-8, installed kit)
     - ECO (signoff-10, updated kit)
   * - setup at SS, TT, FF (func)
     - +10.2, +135.7, +192.7 ps
     - +0.1, +126.8, +185.2 ps
   * - hold at SS, TT, FF (func and shift)
     - +8.7, +4.7, +0.3 ps
     - +10.6, +6.5, +1.1 ps
   * - worst slew at SS
     - 266.1 ps (``slew_split_6420064/A``)
     - 284.2 ps (the same pin)
   * - port registers from the mean at SS (clk)
     - 26.5 ps
     - 30.5 ps
   * - ``clk`` skew at SS (finishing stage)
     - 127.8 ps
     - 138.7 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 129, 0; 0
   * - power at TT (workload)
     - 90.2 mW
     - 90.7 mW

``record`` wrote the ECO's 16 figures to ``runs/signoff.csv`` in place of release 1.0's, so it was not compared in this run.
The project's own checks on the ECO database passed: ``make check-layout`` (69 passed, SLVT share 5.85%, 4,818 of 82,359 cells), ``make scan-shift`` (8 chains over 1,758 cycles), ``make check-banned`` (none found) and ``make pin-order`` (815 pins, 0 differ from the frozen design's).
The ``clk`` skew grew by 10.9 ps because the bank 0 and bank 1 macros now take their clock later on purpose, 44.7 and 42.7 ps after the mean at SS.

Both configurations then ran ``signoff run --release`` side by side at 7 jobs each (``runs/release-1.1.rst``): SIGNOFF PASS rac, 29 passed, and SIGNOFF PASS rac_eco, 30 passed, with ``record`` passing 18 of 18 items in each.

Margins
-------

Setup at SS is +0.1 ps on bank 0's write data: the ECO leaves nothing to spare there, and its only further levers are up-sizes with new wires on the bank write-data tree, or a change of the frozen design.
Hold at FF is +1.1 ps in functional mode and +1.3 ps in shift mode, the hold stages' target being 1 ps.
