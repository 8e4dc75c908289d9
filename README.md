# Kenyaite-RAC

Kenyaite-RAC is the RoCEv2 read and atomic response checker of a 400G fabric analyzer.
It watches the request and response descriptor taps of one port's header parser, follows up to four outstanding reads or atomics on each of 256 monitored queue pairs with nine SRAM macros, and emits a 64-bit verdict for every descriptor, with violation counters, a violation log and a register ring.
It is one flat block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).

![routed layout](doc/images/route.png)

The picture is run route-5 after routing (`make final-image`): the nine macros with their names, the cells in grey and the clock nets on M4 to M7. The four record banks stand on the south edge with their two channels between the pairs, the two response context macros west of them, the two request context macros on the north edge and the log macro in the north-east corner.
The placement density of run place-5 is in `doc/images/place.png`.

## Status

**The frozen design is signed off: `signoff run signoff/rac.toml` gives SIGNOFF PASS** (run signoff-6, 28 checks passed) on route-6, which is route-5's flow rebuilt by `make signoff` from a clean checkout on a machine with an empty build folder: every stage figure equals route-5's, and the project's layout and scan shift checks pass on it (`runs/route-6.rst`, `runs/signoff-6.rst`). signoff-5 had signed off route-5 before it.
**The kit-update ECO is not signed off.** On route-6 its loss, repair and shift stages ran (the same figures as on route-5), and its detailed route was stopped twice: by a watcher meant to keep it from meeting the sign-off run, and then by the machine's out-of-memory killer, beside that run, three minutes in. Its figures below are still those of signoff-4 on route-4.
`make signoff` as one command has not run to its end: from the clean checkout it rebuilt the frozen design in 4.6 hours and the ECO's first three stages, and its sign-off runs and checks were then run one by one.
Release 1.0 (`runs/release-1.0.rst`, figures of route-4 and signoff-4 on the scripts of 1ac3728) was made with both databases SIGNOFF OPEN; the checkout here came without its `v1.0` tag, and no tag was made anew.
The RTL is frozen at cf8f068, with two changes since, each with its reason in its commit: the banks' write-data selects take copies of the acked-value mask (signoff-1's setup miss), and that select is written so that Icarus reads it (8c74552).
The outline is the frozen one (`doc/plan.rst`, RTL freeze).

| target | specification | frozen design | ECO, updated kit | from |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 after routing | +10.7 ps | +10.1 ps | signoff-5 and signoff-6; ECO signoff-4 |
| setup at TT and FF, shift setup | slack >= 0 | TT +154.1 ps, FF +210.0 ps; shift at SS: worst item +697.5 ps | TT +141.4 ps, FF +192.6 ps; shift at SS: +4.83 ns, +4.61 ns, +696.1 ps | signoff-5 and signoff-6; ECO signoff-4 |
| hold | slack >= 0 in func and shift | SS +16.3 ps, TT +8.2 ps, FF +2.4 ps in both modes | SS +15.8 ps, TT +8.2 ps, FF +2.5 ps in both modes | signoff-5 and signoff-6; ECO signoff-4 |
| slew and capacitance | 320 ps, the Liberty's capacitance | 0 pins over at SS, TT and FF (worst 291.4 ps at SS); pass | 51 at SS (worst 469.7 ps), 38 at TT, 37 at FF; open | signoff-5 and signoff-6; ECO signoff-4 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period of the mean | slew 22.6 ps; port registers at most 28.1 ps from the mean at SS; `clk` mean 356.4 ps, skew 140.7 ps | slew 23.6 ps; 27.4 ps; mean 370.0 ps, skew 152.2 ps | signoff-5 and signoff-6; ECO signoff-4 |
| clock uncertainty, derates, port budgets | 27 ps setup, 10 ps hold, 5% OCV; taps 364 ps, verdict 455 ps, ring 2.25 ns | in the SDCs through `at_mean_arrival`; `sdc`, `constrained` and `exceptions` pass | the same SDCs; pass | signoff-5 and signoff-6; ECO signoff-4 |
| scan shift | 100 MHz, 8 chains within 5% | 8 chains of 1,689 to 1,690 flops, one lockup latch; shift simulation passes (1,754 cycles) | not run on the ECO | `make scan-shift` and `make check-layout` on route-5 and route-6 |
| latency | at most 9 cycles | 8 cycles (requests 6) | the same RTL | bench run `latency`, signoff-5 and signoff-6 |
| peak throughput | at least 1.1 G descriptors/s per tap | 1.1001 | the same RTL | bench run `burst`, signoff-5 and signoff-6 |
| sustained throughput | at least 0.6 G/s per tap | 0.6901 | the same RTL | bench run `workload`, signoff-5 and signoff-6 |
| starting utilization | 56% at 3:2 | 56.14%; core 223.776 x 149.040 um, die 224.856 x 150.120 um | the same outline (`frozen` passes) | `make check-layout` on route-5 and route-6; ECO signoff-4 |
| die area (goal) | at most 33,755.4 um2 | 33,755.4 um2 | 33,755.4 um2 | signoff-5 and signoff-6 (`goals`); ECO signoff-4 |
| SLVT share | at most 25% of instances | 5.52% (4,474 of 81,089 cells) | 5.6% (4,494 of 80,929, the ECO's report) | `make check-layout` on route-5 and route-6; ECO `build/eco/reports/eco_swap` of signoff-4 |
| banned cells of the kit update | none in the ECO | none in the frozen design (0 of each kind) | none; none to replace | `runs/kit-update.rst` |
| static IR drop | at most 2% per rail | VDD 1.71% (M9 pin shapes as ideal sources) | VDD 1.71% | signoff-5 and signoff-6; ECO signoff-4 |
| routing layers | signals M1 to M7 | M2 to M7 for signals, M8 and M9 power only; 0 router violations | the same; 0 router violations | route-5, signoff-5 (`routing`); ECO signoff-4 |
| DRC, LVS | no class of error beyond a stock block's | pass (`drc` on the command's default sample of windows, `lvs` traced to the cells' pins) | pass | signoff-5 and signoff-6; ECO signoff-4 |
| power | reported | 89.9 mW at TT from the workload run | 90.4 mW | signoff-5 and signoff-6; ECO signoff-4 |
| instances | about 50,000 (estimate) | 72,182 at synthesis, 81,089 routed without fillers | 80,929 | signoff-5 and signoff-6; ECO signoff-4 |
| ECO changes | reported | | 82 cells added, 0 removed, 64 resized, 3 moved, 531 nets rerouted | signoff-4 (`frozen`) |
| bench mutants | at least 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 (seed 2: 29 of 30, 19 of 20, the two survivors change no port, `tests/cases/README.rst`) | the same RTL | signoff-4, `make function` at 728b410 |
| coverage | 90% of lines and branches | 100% and 100% | the same RTL | signoff-4, and in CI |
| no control output unknown after reset | four-state simulation | passes (`make xcheck`) | the same RTL | CI |

What is still open, in `signoff/pending`:

- The ECO on route-6 (route-5 rebuilt): its loss, repair and shift stages ran with route-5's figures (64 slow loads split, setup loss at SS 42.6 ps measured), and its detailed route was killed for lack of memory three minutes in, beside the frozen design's sign-off run (`runs/signoff-6.rst`). Until it is routed and signed off, its figures are those of signoff-4 on route-4.

Open but not a pending row:

- Under the bank channels the upper clock nets detour, and those registers arrive up to about 95 ps after the mean (`clk` skew 140.7 ps at SS, against the plan's 60 ps). The specification's port-register limit passes with 28.1 ps against 45.5.
- Each slow-load round's route of the changed nets stopped on a scan-enable pin without an access point, beside which nothing had changed, and had to route every net again; why was not found (`runs/route-5.rst`). The flow now routes every net in those rounds at once (`runs/route-6.rst`).
- Design review 27 (the 16-cycle ordering window behind long bank waits) fails on the RTL in the bench case `order_after_long_waits`, which runs only when named, and has no fix yet. `doc/interface.rst` says what the ports show.

CI took 14.0 minutes (15 steps passed) from a clean checkout of e743b05, beside no other run.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | in lanes side by side (about 14 minutes from a clean checkout): lock, design, bench, coverage and mutants through `signoff`, the bench with assertions, the four-state reset check; synthesis and the flow through placement, the early sign-off runs of the frozen design and of the ECO (updated kit) on the placed database, the layout, banned-cell and scan shift checks; each check with its failing inputs |
| `make bench`, `bench-assert` | the testbench through `signoff`, and the same runs built with Verilator `--assert` |
| `make model` | the two Murphi models, five runs (outside CI, about 10 minutes; `make model-mutants` shows each check failing on a rule as first written) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `finish`, `gds` | the flow stages of the frozen design (`repair` is the three post-route repair stages; `finish` first runs the two slow-load rounds with their routes of the changed nets and the threshold swaps on the routed wires, `doc/plan.rst`); each saves a database under `build/flow/` and runs again only when the content of its inputs changes (8 threads up to placement, 12 after it, pinned) |
| `make kit`, `eco` | the updated kit under `build/kit/`, and the kit-update ECO on a copy of the frozen routed database under `build/eco/` (`eco/README.rst`) |
| `make signoff` | rebuilds both databases to GDS, runs the whole sign-off on `rac` and `rac_eco` and the project's own checks on both (outside CI; the frozen design alone took 4.6 hours on 12 threads from a clean checkout in route-6, and the ECO's detailed route needs about 29 GB, so nothing heavy may run beside it) |
| `make views`, `views-eco`, `pin-order` | the hand-off views of each database under `build/views/` (GDS, abstract LEF, Liberty at SS, TT and FF in a session each, netlist, SPEF, SDC of each mode, pin order), and the comparison of the two pin orders |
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
