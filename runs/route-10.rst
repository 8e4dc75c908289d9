route-10: release 1.1 rebuilt from a clean checkout by one command
==================================================================

Run route-10 is ``make signoff THREADS=8`` on a clean clone of bf4a4f3 (release 1.1, whose code equals main's at the time of this record) in a folder of its own, whose ``build/`` folder was empty when it started, beside no other heavy run.
It ran in two parts, since a session's stop ended the first:

- started at 05:18 with an empty build folder; it finished synthesis to the first slow-load repair (``repair_slew``, 5_5_slew.odb) at 07:58 and was stopped in that round's route (``slew_route``);
- the same command in the same folder, started again at 08:23 the next session, found every finished stage up to date by the content of its inputs and went on from ``slew_route`` to both sign-off verdicts and the project's checks.

The flow ran its stages at its pinned thread counts (8 up to placement, 12 after), and the sign-off runs and checks at 8.

Databases
---------

Every database that it wrote equals route-9's and the swap chain's ECO of signoff-10 bit for bit (sha256, first 16 digits; ``python3`` over both build folders).
The times are each stage's own, from its ``.time`` file.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - sha256
     - time (s)
   * - synth
     - ``1_synth.odb``
     - ``50dd9c0178545d9a``
     - 121
   * - floorplan
     - ``2_floorplan.odb``
     - ``429a771990cb3031``
     - 10
   * - pdn
     - ``2_pdn.odb``
     - ``1b7858d2c9b799d3``
     - 62
   * - place
     - ``3_place.odb``
     - ``fcfd4efc293b3aa1``
     - 444
   * - cts
     - ``4_cts.odb``
     - ``db28fe636431e30b``
     - 449
   * - grt
     - ``5_1_grt.odb``
     - ``dc4085aecf836416``
     - 1329
   * - route
     - ``5_route.odb``
     - ``37f8dfb77f059354``
     - 3369
   * - repair_shift
     - ``5_2_shift.odb``
     - ``50d03aec83442a89``
     - 182
   * - repair
     - ``5_3_repair.odb``
     - ``1226aca6bc7ea807``
     - 288
   * - repair_route
     - ``5_4_reroute.odb``
     - ``6f7ed66b50504fba``
     - 3102
   * - repair_slew
     - ``5_5_slew.odb``
     - ``bfdd6731bac2348c``
     - 196
   * - slew_route
     - ``5_6_slew_route.odb``
     - ``1e345d19f2d7649d``
     - 2825
   * - clock_sinks
     - ``5_6_sinks.odb``
     - ``e917d8037a63fbbf``
     - 81
   * - repair_slew_2
     - ``5_7_slew.odb``
     - ``4d21f197571b6420``
     - 190
   * - slew_route_2
     - ``5_8_slew_route.odb``
     - ``38a23c15a291f461``
     - 2950
   * - repair_slew_3
     - ``5_8_slew_3.odb``
     - ``bafd289ba1ab5f75``
     - 221
   * - slew_route_3
     - ``5_8_slew_3_route.odb``
     - ``d875b308ca361292``
     - 3832
   * - swap
     - ``5_9_swap.odb``
     - ``748dbe4f5427e891``
     - 196
   * - finish
     - ``6_final.odb``
     - ``3daf9618808e2479``
     - 164
   * - eco_vt
     - ``7_1_vt.odb``
     - ``9cbbff45dda1ad8e``
     - 273
   * - eco_hold
     - ``7_2_hold.odb``
     - ``a01d002b61aac36e``
     - 147
   * - eco_hold_shift
     - ``7_3_hold_shift.odb``
     - ``3610442d6c3159b8``
     - 121
   * - eco_finish
     - ``7_eco.odb``
     - ``fa98bf41d8db1cf7``
     - 158

As in route-9, the third slow-load round's route stopped in its first attempt on a pin without an access point (DRT-1231, ``u_verdict.g_lane[1].g_entry[13].word[44]$_DFF_P_/D``) and its second attempt routed every net; the database is still route-9's.
The two GDS files differ from route-9's and its ECO's only in the dates of their library and structure headers: with the dates of their 213 and 215 ``BGNLIB`` and ``BGNSTR`` records zeroed, the streams are equal (sha256 ``1065d5b230e36b1c`` and ``cd99d1797ecb51c4``).
The finishing stage's reports (``reports/finish/``) equal route-9's: setup WNS +10.2 ps at SS, TNS 0.0, hold +2.0 ps at FF; ``clk`` at SS from 319.8 to 447.6 ps (mean 370.1, skew 127.8), at FF from 197.2 to 290.3 ps (mean 226.6, skew 93.1); ``ring_clk`` at SS from 360.5 to 366.8 ps.
The flow's stages, synthesis to the finishing stage, took 5.6 hours of stage time, and the swap chain's ECO 11.7 minutes.

Sign-off
--------

``signoff run signoff/rac.toml -j 8 --out build/signoff/rac`` (the target runs without ``--record``, so the command compares each recorded figure with ``runs/signoff.csv``):

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die-area goal is one of the four ``goals`` items in ``report.json``: ``33755 (at most 33755)``.

Every figure of its ``report.json`` equals signoff-8's but the RTL simulation's time (5.2 s against 3.3 s).

``signoff run signoff/rac_eco.toml -j 8 --out build/signoff/rac_eco``, on the ECO database with the updated kit:

::

    PASS  frozen       4 of 4 items passed, 315 s
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_added = 0, with no bound
            note: cells_removed = 0, with no bound
            note: cells_resized = 129, with no bound
            note: cells_moved = 0, with no bound
            note: nets_rerouted = 0, with no bound
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four ``frozen`` items (logic, pins, pin_order, outline) each read ``0 changes``. Every figure equals signoff-10's but the RTL simulation's time; it counts 30 passed where signoff-10 counted 29, since that run wrote the record (``--record``) and this one compared it.
The sign-off runs took about 23 and 19 minutes.

.. list-table:: the two verdicts' timing (sign-off figures, ps; every slack is positive, so TNS is 0 in each mode and corner)
   :header-rows: 1

   * - mode, corner
     - rac setup
     - rac hold
     - rac_eco setup
     - rac_eco hold
   * - func SS
     - +10.2
     - +8.7
     - +0.1
     - +10.6
   * - func TT
     - +135.7
     - +4.7
     - +126.8
     - +6.5
   * - func FF
     - +192.7
     - +0.3
     - +185.2
     - +1.1
   * - shift SS
     - +730.7
     - +8.7
     - +720.0
     - +10.6
   * - shift TT
     - +782.3
     - +4.7
     - +774.6
     - +6.5
   * - shift FF
     - +809.2
     - +0.3
     - +803.2
     - +1.1

The worst setup item of shift mode is the reset path from ``ring_rst_n`` into the ring FIFO's reset synchroniser (``set_max_delay``); the scan paths start at +4,588.7 ps (rac) and +4,573.0 ps (rac_eco).
Clock figures, from sign-off and the finishing stages' ``clock_tree.txt``: ``clk`` at SS from 319.8 to 447.6 ps (mean 370.1, skew 127.8) on rac and from 331.4 to 470.1 ps (mean 385.8, skew 138.7) on rac_eco; at FF from 197.2 to 290.3 ps and from 210.7 to 312.7 ps; port registers at most 26.5 and 30.5 ps from the mean (45.5 allowed); clock-pin slew at most 20.1 and 21.1 ps.
Worst slew 277.4 ps (rac, at FF) and 284.2 ps (rac_eco, at SS) against 320, with no pin over a slew or capacitance limit at any corner.

Project checks
--------------

The target then ran the project's checks, about 6.5 minutes in all; each passed:

::

    make check-layout DB=build/flow/6_final.odb        0 failed, 69 passed; SLVT share 5.74% (4724 of 82359 cells)
    make check-layout DB=build/eco/7_eco.odb           0 failed, 69 passed; SLVT share 5.85% (4818 of 82359 cells)
    make scan-shift DB=build/flow/6_final.odb          SCAN SHIFT PASS: 8 chains over 1758 cycles
    make scan-shift DB=build/eco/7_eco.odb             SCAN SHIFT PASS: 8 chains over 1758 cycles
    make check-banned BANNED_DB=build/eco/7_eco.odb    0 failed, 2 passed (0 banned instances of 42 banned cells)
    make pin-order                                     815 pins in build/views/rac_pins.csv, 0 differ in build/views/eco/rac_pins.csv
    make xcheck                                        XCHECK PASS: no unknown control output from 430.411 to 936.724 ns

The layout check covers the starting utilization (56.27%), the pin sides, each macro's orientation and place, the halos, the SLVT share and the chains (8 of 1,693 to 1,694 flops, one lockup latch).
The target's exit status was 0. The first part took 2.7 hours of wall time (05:18 to 07:58, then stopped), the second 4.6 hours (08:23 to 13:02); the stage times above leave out the extractions between rounds, the kit's build, the loss stage and the GDS writes.

Not run here: ``make views`` and ``views-eco`` beyond the pin order, and the ``-bad`` targets. CI runs those of the layout, banned-cell and scan shift checks on the placed database and ``xcheck-bad`` on the RTL; ``pin-order-bad`` needs the finished database and is not in CI.
