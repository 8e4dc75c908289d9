route-10: route-9 rebuilt from a clean checkout, first part
==========================================================

Run route-10 is ``make signoff THREADS=8`` on a clean clone of bf4a4f3 (release 1.1) in a folder of its own, whose ``build/`` folder was empty, started at 05:18 beside no other heavy run.
It is the single command from a clean checkout to both verdicts that no earlier run has finished for this RTL.
The session's stop ended it in the first slow-load route (``slew_route``), after the first slow-load repair (``repair_slew``, 5_5_slew.odb) at 07:58; each finished stage is saved, so the same command in that folder goes on from there.

Every database that it finished equals route-9's bit for bit (sha256, first 16 digits):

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

The frozen flow is therefore deterministic at these thread counts up to that stage, and the flow scripts changed since route-9 (the threshold-swap procedures of 00840ac) have not yet been reached.
Not yet run: the first slow-load round's route and the second and third rounds, the threshold swaps, the finishing stage and GDS, the ECO, both sign-off runs and the project's checks.
