# Kenyaite-RAC

Kenyaite-RAC is the RoCEv2 read and atomic response checker of a 400G fabric analyzer.
It watches the request and response descriptor taps of one port's header parser, follows up to four outstanding reads or atomics on each of 256 monitored queue pairs with nine SRAM macros, and emits a 64-bit verdict for every descriptor, with violation counters, a violation log and a register ring.
It is one flat block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).

![routed layout](doc/images/route.png)

The picture is run route-9's finished database (`make final-image` at 4663cbe): the nine macros with their names, the cells in grey and the clock nets on M4 to M7. The four record banks stand on the south edge with their two channels between the pairs, the two response context macros west of them, the two request context macros on the north edge and the log macro in the north-east corner.
The placement density of run place-5 is in `doc/images/place.png`.

## Status

**Release 1.0 (tag `v1.0`) is signed off on both databases. The RTL on main has changed since (design review 27). Its frozen design, route-9, is signed off (SIGNOFF PASS rac, signoff-8); its kit-update ECO was routed in three attempts and does not close (signoff-9), so main has no release.**

- The RTL now holds the request tap not ready behind a response that waited 8 or more cycles, so that a request accepted 16 or more cycles after a response always sees its completion (design review 27, `doc/interface.rst`, ordering between the taps). The bench runs `order_after_long_waits` and a random search of 256 long-wait trials (`order_after_random_waits`) in its review run, with a port check of the hold; both pass, and `make function` gives lines and branches 100%, mutants 30 of 30 and 20 of 20 on this RTL.
- Route-7 rebuilt the frozen design from this RTL (cbcab77). Its sign-off run failed `clocks` on one register that the tree builder had hung on an upper clock net, 24 um from its driver (128.4 ps of clock slew at TT, 60 allowed). A new stage, `flow/clock_sinks.tcl`, moves such registers onto a leaf net (route-8, abbe77f). Route-8's sign-off run then failed `electrical` on one flop's net over the slew limit at SS after the second slow-load round's route; a third round (route-9, da41c1b) mended it (`runs/route-7.rst`, `runs/route-8.rst`, `runs/route-9.rst`, `runs/signoff-8.rst`).
- Route-9: `signoff run signoff/rac.toml` gives **SIGNOFF PASS rac**, 28 passed (signoff-8): setup +10.2 ps at SS, hold +0.3 ps at FF, no pin over the slew limit, clock pin slew 20.1 ps, port registers at most 26.5 ps from the mean, `clk` skew 127.8 ps, 90.2 mW, 82,359 cells. `make check-layout` (69 of 69) and `make scan-shift` pass on it. `signoff run --release` on it gives SIGNOFF PASS rac, 29 passed (signoff-8).
- The kit-update ECO on route-9 (signoff-9, `runs/signoff-9.rst`) costs 43.5 ps of setup at SS before repair. Its first attempt split the `clk` root net and then took 2,746 hold buffers in shift mode; the repair now leaves the clock network alone (c789de4). Its second attempt routed at -29.9 ps after the threshold swaps, with 24 pins over the slew limit; a repair on the routed ECO's own extraction and a second route followed (8121910), and the finished ECO gives **SIGNOFF FAIL rac_eco** (`signoff run signoff/rac_eco.toml`, signoff-9): setup -115.0 ps at SS (6 endpoints, `u_rsp_checker.s4_desc[20]` into `s5_view_a[2]`), hold -1.4 ps in shift at FF (`scan_in[1]` into `u_rec_store.rd_data[494]`), 19 pins over the slew limit (worst 506.4 ps at SS); the other checks pass, `frozen` and `clocks` among them. Each route of every net lengthens a few other nets, so the rounds were not converging and were stopped. The table below therefore still gives release 1.0's figures for both databases (RTL b99b736).

Release 1.0:

- The frozen design: `signoff run signoff/rac.toml` gives **SIGNOFF PASS rac** on route-6 (signoff-6, and again in signoff-7 as the first step of `make signoff`), and `signoff run --release` gives SIGNOFF PASS rac, 29 passed (signoff-7). Route-6 is route-5's flow rebuilt by `make signoff` from a clean checkout on a machine with an empty build folder; every stage figure equals route-5's (`runs/route-6.rst`).
- The kit-update ECO on route-6: `signoff run signoff/rac_eco.toml` gives **SIGNOFF PASS rac_eco**, 29 passed, at the raised capacitance with the banned cells out of the Liberty, and `--release` gives SIGNOFF PASS rac_eco, 30 passed (signoff-7, `runs/signoff-7.rst`). `signoff/pending` was empty for release 1.0.
- `make signoff` ran as one command to its end on this machine's build folder (signoff-7): it found every stage of both databases up to date, ran both sign-off runs and the project's own checks (SIGNOFF PASS on both, 69 of 69 layout checks on each database, scan shift passing on both, no banned instance, the two pin orders equal, the four-state reset check passing; 60 minutes). The build folder itself was made by `make signoff` from a clean checkout (route-6), whose ECO route was stopped there and finished later by `make eco` (signoff-7), so no single command has yet run from a clean checkout to both verdicts.
- Release 1.0 is the commit named in `runs/release-1.0.rst`, tagged `v1.0`; its figures are those of route-6, its ECO and signoff-7. An earlier release attempt on route-4 failed the release bars on slews and is kept in the same record.

The RTL is frozen at cf8f068, with three changes since, each with its reason in its commit: the banks' write-data selects take copies of the acked-value mask (signoff-1's setup miss), that select is written so that Icarus reads it (8c74552), and the request tap hold of design review 27 (cbcab77, after release 1.0).
The outline is the frozen one (`doc/plan.rst`, RTL freeze).

The runs that the table names: signoff-6 is the frozen design of route-6 (built from a clean checkout of 4eb168c with 02dbadd's route change, `runs/route-6.rst`); signoff-7 is the same database and its ECO, finished and signed off with the scripts of 59332cf, which are those of release 1.0 (`v1.0`, `runs/signoff-7.rst`). Figures from older runs name their commit in the cell.

| target | specification | frozen design | ECO, updated kit | from |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 after routing | +10.7 ps | +10.4 ps | signoff-6 and signoff-7; ECO signoff-7 |
| setup at TT and FF, shift setup | slack >= 0 | TT +154.1 ps, FF +210.0 ps; shift at SS: worst item +697.5 ps | TT +146.0 ps, FF +199.1 ps; shift at SS: worst item +687.9 ps | signoff-6 and signoff-7; ECO signoff-7 |
| hold | slack >= 0 in func and shift | SS +16.3 ps, TT +8.2 ps, FF +2.4 ps in both modes | SS +16.0 ps, TT +8.6 ps, FF +2.6 ps in both modes | signoff-6 and signoff-7; ECO signoff-7 |
| slew and capacitance | 320 ps, the Liberty's capacitance | 0 pins over at SS, TT and FF (worst 291.4 ps at SS); pass | 0 pins over at SS, TT and FF (worst 275.9 ps at FF); pass | signoff-6 and signoff-7; ECO signoff-7 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period of the mean | slew 22.6 ps; port registers at most 28.1 ps from the mean at SS; `clk` mean 356.4 ps, skew 140.7 ps | slew 23.6 ps; port registers at most 26.7 ps from the mean at SS; `clk` mean 370.1 ps, skew 152.5 ps | signoff-6 and signoff-7; ECO signoff-7 |
| clock uncertainty, derates, port budgets | 27 ps setup, 10 ps hold, 5% OCV; taps 364 ps, verdict 455 ps, ring 2.25 ns | in the SDCs through `at_mean_arrival`; `sdc`, `constrained` and `exceptions` pass | the same SDCs; pass | signoff-6 and signoff-7; ECO signoff-7 |
| scan shift | 100 MHz, 8 chains within 5% | 8 chains of 1,689 to 1,690 flops, one lockup latch; shift simulation passes (1,754 cycles) | 8 chains of 1,689 to 1,690 flops, one lockup latch; shift simulation passes (1,754 cycles) | `make scan-shift` and `make check-layout` on route-6 and its ECO, in `make signoff` (signoff-7) |
| latency | at most 9 cycles | 8 cycles (requests 6) | the same RTL | bench run `latency`, signoff-6 and signoff-7 |
| peak throughput | at least 1.1 G descriptors/s per tap | 1.1001 | the same RTL | bench run `burst`, signoff-6 and signoff-7 |
| sustained throughput | at least 0.6 G/s per tap | 0.6901 | the same RTL | bench run `workload`, signoff-6 and signoff-7 |
| starting utilization | 56% at 3:2 | 56.14%; core 223.776 x 149.040 um, die 224.856 x 150.120 um | the same outline (`frozen` passes) | `make check-layout` on route-6 (signoff-7); ECO signoff-7 |
| die area (goal) | at most 33,755.4 um2 | 33,755.4 um2 | 33,755.4 um2 | signoff-6 and signoff-7 (`goals`); ECO signoff-7 |
| SLVT share | at most 25% of instances | 5.52% (4,474 of 81,089 cells) | 5.57% (4,525 of 81,192 cells) | `make check-layout` on route-6 and its ECO (signoff-7) |
| banned cells of the kit update | none in the ECO | none in the frozen design (0 of each kind, the ECO's repair stage on route-6) | none: 0 of each kind replaced, and `make check-banned` finds 0 in the ECO database | signoff-7 |
| static IR drop | at most 2% per rail | VDD 1.71% (M9 pin shapes as ideal sources) | VDD 1.71% | signoff-6 and signoff-7; ECO signoff-7 |
| routing layers | signals M1 to M7 | M2 to M7 for signals, M8 and M9 power only; 0 router violations | the same; 0 router violations | signoff-6 and signoff-7 (`routing`); ECO signoff-7 |
| DRC, LVS | no class of error beyond a stock block's | pass (`drc` on the command's default sample of windows, `lvs` traced to the cells' pins) | pass | signoff-6 and signoff-7; ECO signoff-7 |
| power | reported | 89.9 mW at TT from the workload run | 90.4 mW | signoff-6 and signoff-7; ECO signoff-7 |
| instances | about 50,000 (estimate) | 72,182 at synthesis, 81,089 routed without fillers | 81,192 routed without fillers | signoff-6 and signoff-7; ECO signoff-7 |
| ECO changes | reported |  | 103 cells added, 0 removed, 71 resized, 5 moved; 31,645 nets rerouted (the route took every net's wires off after a stop, `runs/signoff-7.rst`) | signoff-7 (`frozen`) |
| bench mutants | at least 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 (seed 2: 29 of 30, 19 of 20, the two survivors change no port, `tests/cases/README.rst`) | the same RTL | signoff-7 (30 of 30, 20 of 20), `make function` at 728b410 (seed 2) |
| coverage | 90% of lines and branches | 100% and 100% (1,237 lines, 432 branches) | the same RTL | signoff-7, and in CI |
| no control output unknown after reset | four-state simulation | passes (`make xcheck`) | the same RTL | `make xcheck` in CI and in `make signoff` (signoff-7) |

`signoff/pending` was empty for release 1.0: nothing that the command checks was open on either of its databases. On main it holds the three misses of the ECO on route-9 (`rac_eco:slack`, `rac_eco:electrical`, `rac_eco:record`, each with its figure, signoff-9); the ECO's early run in CI still passes with them (SIGNOFF PARTIAL, those checks not run). Route-7's hold miss of the flow's extraction (-0.3 ps) read +0.37 ps in the sign-off command's own slack check and its row was taken out (signoff-8).

Open, and not a pending row:

- Under the bank channels the upper clock nets detour, and those registers arrive up to about 95 ps after the mean (`clk` skew 140.7 ps at SS on release 1.0's frozen design, 152.5 ps on its ECO and 127.8 ps on route-9, against the plan's 60 ps). The specification's port-register limit passes with 28.1 ps (ECO 26.7 ps, route-9 26.5 ps) against 45.5.
- The detailed route of only the changed nets stops on a pin without an access point (DRT-1231) beside which nothing had changed: in both slow-load rounds of route-5, in the ECO's route on route-5, route-6 and route-9, and in route-9's third round. Why was not found. The flow routes every net at once in its first two rounds and the ECO from its first attempt (c789de4); the third round still tries the changed nets first. A route of every net costs about 50 minutes and makes new long nets elsewhere (next item), so this stop is what keeps the ECO from closing: a route of the changed nets alone would keep every other wire.
- Design review 27 is fixed in the RTL and its frozen design (route-9) is signed off, but its kit-update ECO does not close (signoff-9; its three misses are the pending rows above): after three attempts its sign-off run fails slack (setup -115.0 ps at SS, hold -1.4 ps in shift at FF) and electrical (19 pins over the slew limit). Each ECO route of every net lengthened a few nets by 15 to 40 fF (in the first attempt many nets doubled, between x 88 and 180 um and y 14 and 33 um); the repair on the routed ECO mends what it sees, and the next route makes new ones. The second swap stage's own timing read -16.8 ps where a separate extraction of the database that it wrote read -115.0 ps: the stage copies only master changes to the routed database, and its repair also swapped one instance's pins (likely the cause, not shown). `flow/swap.tcl` now keeps pin swaps out (`-skip_pin_swap`); on route-9's own database its swap stage wrote a bit-identical database with that flag, and the ECO's swap stages have not run with it. Not run on the ECO: its views, `make pin-order`, `make check-layout`, `make scan-shift`, `make check-banned` and the release runs.
- The hold margin of route-9 at FF is +0.3 ps (port `rs_tdata[130]` into `u_rsp_checker.skid_desc[130]`); it passes, with nothing to spare.
- The slow-load rounds find slow nets on the routed wires, but each round's route can make new ones: route-8's sign-off found one after the second round's route, and route-9 added a third. Nothing after the third round's route reads the slews but the sign-off run (the finishing stage prints none).
- Repeated code left in place: `eco/repair_route.tcl` repeats the repair steps of `flow/repair.tcl` (a shared procedure in `flow/repair_common.tcl` would rerun the frozen design's post-route stages).
- No single command has run from a clean checkout to both verdicts: the rebuild from a clean checkout (route-6, 4.6 hours) and the ECO's route and both sign-offs (signoff-7, on the build folder that route-6 left) were separate runs, some hours apart.

CI took 14.2 minutes (15 steps passed) from a clean checkout of a11c2c1, beside no other run, 16.1 minutes (15 steps passed) from a clean checkout of 4663cbe, beside no other run, 17.9 minutes (15 passed) from a clean checkout of 5618a04, beside route-9's release run (signoff-8), 18.4 minutes (15 steps passed) from a clean checkout of ac0234d, beside no other run (signoff-7), 16.1 minutes (15 passed) from a clean checkout of a428ec0, beside route-7's global route, and 12.7 minutes (15 passed) from a clean checkout of 43d243f, beside no other run.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | in lanes side by side (about 16 to 19 minutes from a clean checkout): lock, design, bench, coverage and mutants through `signoff`, the bench with assertions, the four-state reset check; synthesis and the flow through placement, the early sign-off runs of the frozen design and of the ECO (updated kit) on the placed database, the layout, banned-cell and scan shift checks; each check with its failing inputs |
| `make bench`, `bench-assert` | the testbench through `signoff`, and the same runs built with Verilator `--assert` |
| `make model` | the two Murphi models, five runs (outside CI, about 10 minutes; `make model-mutants` shows each check failing on a rule as first written) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `finish`, `gds` | the flow stages of the frozen design (`repair` is the three post-route repair stages; `finish` first runs the three slow-load rounds with their routes, the clock-sink stage after the first, and the threshold swaps on the routed wires, `doc/plan.rst`); each saves a database under `build/flow/` and runs again only when the content of its inputs changes (8 threads up to placement, 12 after it, pinned) |
| `make kit`, `eco` | the updated kit under `build/kit/`, and the kit-update ECO on a copy of the frozen routed database under `build/eco/` (`eco/README.rst`) |
| `make signoff` | rebuilds both databases to GDS, runs the whole sign-off on `rac` and `rac_eco` and the project's own checks on both (outside CI; the frozen design alone took 4.6 hours on 12 threads from a clean checkout in route-6 and the ECO about 1.5 hours more in signoff-7 and, with its repair on the routed ECO and second route, about 2.2 hours in signoff-9; the ECO's detailed route needs about 30 GB, so nothing heavy may run beside it) |
| `make views`, `views-eco`, `pin-order` | the hand-off views of each database under `build/views/` (GDS, abstract LEF, Liberty at SS, TT and FF in a session each, netlist, SPEF, SDC of each mode, pin order), and the comparison of the two pin orders; `scripts/model_figures.py build/views` (or `build/views/eco`) prints the timing-model figures that `doc/integration.rst` quotes |
| `make xcheck`, `check-floorplan`, `check-layout DB=...`, `check-banned`, `scan-shift DB=...`, `ir-estimate` | the project's own checks (each has a `-bad` target that must see its failing inputs fail) |
| `make place-image`, `final-image` | the layout pictures |

`build/` is made by the build and never committed.

## Documents

- `doc/plan.rst`: the plan, with units, memories, pipelines, floorplan, clocking, the clock tree's budget and the timing budgets.
- `doc/interface.rst`: ports, descriptors, verdicts, checking rules, registers, ring and resets.
- `doc/integration.rst`: what chip integration needs to place eight copies of the block.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `eco/README.rst`: the kit update and its ECO.
- `runs/`: the table of runs and a record of each run that decided something.
