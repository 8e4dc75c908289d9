signoff-3: the whole sign-off run of route-4
============================================

``signoff run signoff/rac.toml -j 8 --out build/signoff/rac --record`` ran on run route-4 (route-3's routed database through the post-route repair stages of 9c11303, ``runs/route-4.rst``).
Its figures are in ``runs/signoff.csv``.
It took 15 minutes, beside the kit-update ECO's repair stages.

The verdict was SIGNOFF OPEN, with slack and electrical open and 26 checks passed.
Every hold check passes, shift mode included, where signoff-2 had 38 shift-mode misses at FF.
The one slack item still failing is setup at SS, on three of bank 0's write-data pins.

::

    fail setup/func/SS: -0.015059 ns (at least 0), u_rsp_checker.rec_ak_select[0]$_DFF_P_/QN to u_rec_store.g_bank[0].u_bank.u_macro/wd_in[9]; 3 of 28081 endpoints miss, by 0.02965 ns in all
    pass hold/func/FF: 0.002692 ns (at least 0), u_verdict.g_slot[1].word[134]$_DFF_P_/QN to u_verdict.g_slot[2].word[133]$_DFF_P_/SI
    pass hold/shift/FF: 0.002692 ns (at least 0), u_verdict.g_slot[1].word[134]$_DFF_P_/QN to u_verdict.g_slot[2].word[133]$_DFF_P_/SI
    pass port_skew/func/SS/clk: 0.027528 ns (at most 0.04545), u_req_checker.skid_desc[188]$_DFFE_PP_/CLK at 0.3297, mean 0.3572; 0 of 940 port registers over
    pass port_skew/shift/SS/clk: 0.06743 ns (at most 0.5), u_rec_store.rd_data[498]$_DFFE_PP_/CLK at 0.4247, mean 0.3572; 0 of 955 port registers over
    fail slew/func/SS: 53 pins over; worst _082511_/B 0.3871 ns (at most 0.32)
    pass drop/VDD: 1.711 % (at most 2), 12 mV at clock_macro_6 (34.884, 147.69)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-3)
     - signoff-3 (route-4)
   * - setup, func SS
     - -5.9 ps, 2 endpoints
     - -15.1 ps, 3 endpoints
   * - setup, func TT and FF
     - +140.5 ps, +199.1 ps
     - +153.9 ps, +210.0 ps
   * - hold, func SS, TT, FF
     - +8.7, +2.5, -2.8 ps (30 endpoints)
     - +16.2, +8.5, +2.7 ps
   * - hold, shift SS, TT, FF
     - -15.4 (1), -21.7 (5), -29.0 ps (38)
     - +16.2, +8.5, +2.7 ps
   * - pins over the slew limit, SS, TT, FF
     - 132, 52, 61 (worst 425.6 ps)
     - 53, 32, 32 (worst 387.1 ps)
   * - port registers from the mean, SS
     - 27.4 ps
     - 27.5 ps
   * - clock pin slew, TT
     - 23.1 ps
     - 23.2 ps
   * - ``clk`` mean arrival, SS, TT, FF
     - 357.0, 269.6, 216.2 ps
     - 357.2, 269.7, 221.5 ps
   * - ``ring_clk`` mean arrival, SS, TT, FF
     - 347.5, 256.3, 199.7 ps
     - 365.6, 269.3, 214.2 ps
   * - ``clk`` register skew, SS
     - 142.3 ps
     - 141.9 ps
   * - static IR drop, VDD and VSS
     - 1.71%, 1.07%
     - 1.71%, 1.07%
   * - power at TT, workload
     - 89.9 mW
     - 89.9 mW
   * - cells, routed
     - 80,401
     - 80,847

The setup miss and the slews come from the last repair stage's detailed route of every net (``runs/route-4.rst``): the nets that the repair buffered on placement estimates came out longer.
``signoff/pending`` holds both rows with these figures.
The kit-update ECO starts from this database, with setup, slew and hold repaired on its own extraction and only the changed nets routed again.
