Power-1: release 1.1's power by group
=====================================

Run power-1 splits release 1.1's power at TT into the groups of the power budget (``doc/plan.rst``, power budget).
The sign-off command's power check gives one figure for each of OpenSTA's groups and a table of every instance (``power/instances.tsv``).
``scripts/power_split.py`` splits that table further: the clock network by tracing buffers, inverters and clock gates from ``clk`` and ``ring_clk`` through the run's netlist, and each register's clock-pin share from its clock pin's internal energy in the TT Liberty at that pin's toggle rate in the run's activity.

The database
------------

Release 1.1's flow (tag ``v1.1``) was rebuilt in a folder of its own at the flow's pinned thread counts, and every database up to the full route after the post-route repair (``5_4_reroute.odb``, sha256 ``6f7ed66b50504fba``) equals route-10's, so it is route-9's.
The rebuild was stopped there, ahead of the three slow-load rounds and the finishing stage's threshold swaps, to free the machine for release 1.2's runs.
The power check ran alone (``signoff run --only power``) on a copy of ``signoff/rac.toml`` whose ``odb`` names that database, and on the first detailed route (``5_route.odb``, ``37f8dfb77f059354``) as well.

.. list-table::
   :header-rows: 1

   * - database
     - instances with taps and macros
     - power at TT (mW)
   * - ``5_route.odb``
     - 86,428
     - 90.135
   * - ``5_4_reroute.odb``
     - 87,015
     - 90.161
   * - release 1.1, finished (signoff-8)
     - 
     - 90.234

The finished database differs by the slow-load buffers and the threshold swaps, 0.07 mW.

The split
---------

``python3 scripts/power_split.py build/signoff/probe_5_4_reroute fakeram_256x128=2.5,fakeram7_64x256=2.5,fakeregfile_128x64=1.0``:

.. code-block:: text

   total 90.16 mW, sign-off power_mw 90.16
   clock network	13.71	15.2%
   register clock pins	7.65	8.5%
   other sequential	6.51	7.2%
   combinational	6.07	6.7%
   macros, Liberty	39.71	44.0%
   macros, fixed	16.50	18.3%
   leakage LVT	0.052
   leakage RVT	0.006
   leakage SLVT	0.046
   counts	clock ICG 62, clock buffer 2346, clock network 2408, combinational 71039, macros 9, registers 13559
   sign-off groups	clock_power_mw 13.71, sequential_power_mw 14.16, combinational_power_mw 6.07, macro_power_mw 56.21, leakage_power_mw 1.26

The traced clock network equals OpenSTA's clock group (13.71 mW), and the register clock pins and other sequential add up to its sequential group.
The counts hold fillers, decaps and taps under combinational.

The macros take 62% of the block, and two thirds of that is the Liberty views' clock-pin energy, which they charge on every edge whether the macro is enabled or not (1.345 pJ a transition for each clock pin):

.. list-table::
   :header-rows: 1

   * - macro
     - Liberty power (mW)
     - enable high (share of time)
   * - a bank (``fakeram_256x128``), each of four
     - 3.10
     - 46% (``ce_in``)
   * - a context macro (``fakeregfile_128x64``), two clocks, each of four
     - 6.05
     - 27 to 37% (``ren_in``, ``wen_in``)
   * - the log (``fakeram7_64x256``)
     - 3.09
     - 0%

The configuration adds 16.5 mW for the nine macros on top (``[power] macro_mw``).
The clock network and the register clock pins together take 21.4 mW, and most registers hold in most cycles: the descriptor pipelines change on 7 to 15% of cycles and the tables and verdict entries on well under 1%, from the same run's activity.
Leakage is 1.26 mW, of which 1.16 mW is the macros'.

What it decides
---------------

The budget of release 1.2 aims at the macros' clock pins first (each macro clock gated by its enable), then at the register clock and the clock network (clock gates inferred for register groups, and a leaf level of smaller drivers).
Not measured: the split of the finished database itself, and each register's clock-pin share beyond the Liberty estimate at 30 ps of slew with every state of its other pins taken alike.
