# Kenyaite-RAC

Kenyaite-RAC is the RoCEv2 read and atomic response checker of a 400G fabric analyzer.
It watches the request and response descriptor taps of one port's header parser, follows up to four outstanding reads or atomics on each of 256 monitored queue pairs with nine SRAM macros, and emits a 64-bit verdict for every descriptor, with violation counters, a violation log and a register ring.
It is one flat block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).

![routed layout](doc/images/route.png)

The picture is run route-4 after routing (`make final-image`): the nine macros with their names, the cells in grey and the clock nets on M4 to M7. The four record banks stand on the south edge with their two channels between the pairs, the two response context macros west of them, the two request context macros on the north edge and the log macro in the north-east corner.
The placement density of run place-5 is in `doc/images/place.png`.

## Status

The design is **not signed off**. The whole sign-off run of the frozen design (signoff-3, on run route-4) leaves slack and electrical open: setup at SS misses by 15.1 ps on three endpoints and 53 pins are over the slew limit. Every other check passes, every hold check in both modes included. The kit-update ECO on route-4 is recorded in `runs/kit-update.rst` as far as it has gone, and release 1.0 has not been made.
The RTL is frozen at cf8f068, with two changes since, each with its reason in its commit: the banks' write-data selects take copies of the acked-value mask (signoff-1's setup miss), and that select is written so that Icarus reads it (8c74552).
The outline is the frozen one (`doc/plan.rst`, RTL freeze).

| target | specification | measured (frozen design) | from |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 after routing | WNS -15.1 ps, TNS -29.7 ps, 3 endpoints (bank 0's write data); open | signoff-3 on route-4 |
| setup at TT and FF, shift setup | slack >= 0 | func TT +153.9 ps, FF +210.0 ps; shift +4.8 ns at every corner | signoff-3 |
| hold | slack >= 0 in func and shift | func and shift alike: SS +16.2 ps, TT +8.5 ps, FF +2.7 ps | signoff-3 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period of the mean | slew 23.2 ps; port registers at most 27.5 ps from the mean at SS (19.4 TT, 16.7 FF), none over; `clk` registers 310.9 to 452.8 ps at SS (mean 357.2), `ring_clk` mean 365.6 ps | signoff-3, `runs/route-4.rst` |
| slew and capacitance | 320 ps, the Liberty's capacitance | 53 pins over the slew limit at SS (worst 387.1 ps), 32 at TT, 32 at FF; capacitance passes; open | signoff-3 |
| clock uncertainty, derates, port budgets | 27 ps setup, 10 ps hold, 5% OCV; taps 364 ps, verdict 455 ps, ring 2.25 ns | in the SDCs through `at_mean_arrival`, shift ports against their own clock; `sdc`, `constrained` and `exceptions` pass | signoff-3 |
| scan shift | 100 MHz, 8 chains within 5% | 8 chains of 1,689 to 1,690 flops, one lockup latch; shift simulation passes through all chains (1,754 cycles) | `make scan-shift` and `make check-layout` on route-4 |
| latency | at most 9 cycles | 8 cycles (requests 6) | bench run `latency`, signoff-3 |
| peak throughput | at least 1.1 G descriptors/s per tap | 1.1001 | bench run `burst`, signoff-3 |
| sustained throughput | at least 0.6 G/s per tap | 0.6901 | bench run `workload`, signoff-3 |
| starting utilization | 56% at 3:2 | 56.14%; core 223.776 x 149.040 um, die 224.856 x 150.120 um | `make check-layout` on route-4 |
| die area (goal) | at most 33,755.4 um2 | 33,755.4 um2 | signoff-3 (`goals`) |
| SLVT share | at most 25% of instances | 5.49% (4,438 of 80,847 cells) | `make check-layout` on route-4 |
| static IR drop | at most 2% per rail | VDD 1.71%, VSS 1.07% (M9 pin shapes as ideal sources) | signoff-3 |
| routing layers | signals M1 to M7 | M2 to M7 for signals, M8 and M9 power only; detailed routing ends with 0 violations | route-4, signoff-3 (`routing`) |
| DRC, LVS | no class of error beyond a stock block's | pass (`drc` on the command's default sample of windows, `lvs` traced to the cells' pins) | signoff-3 |
| power | reported | 89.9 mW at TT from the workload run | signoff-3 |
| instances | about 50,000 (estimate) | 72,182 at synthesis, 80,847 routed without fillers | signoff-3, route-4 |
| bench mutants | at least 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 (seed 2: 29 of 30, 19 of 20, the two survivors change no port, `tests/cases/README.rst`) | signoff-3, `make function` at 728b410 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-3, and in CI |
| no control output unknown after reset | four-state simulation | passes (`make xcheck`) | CI |
| kit update by ECO | every target on the updated kit | open: the update costs 30.4 ps of setup on route-3 (-5.9 to -36.3 ps), no banned instance; the ECO's detailed route has not finished | `runs/kit-update.rst` |

What is still open, in `signoff/pending`:

- Setup at SS misses by 15.1 ps on three of bank 0's write-data pins, and 53 pins are over the slew limit. The post-route repair met both on estimates (setup +40.1 ps), but its last stage routes every net again from its guides, and the nets that it had buffered came out longer (`runs/route-4.rst`). Routing only the changed nets had stopped twice on pins without access (DRT-1231) in route-3.
- Under the bank channels the upper clock nets detour, and those registers arrive up to about 95 ps after the mean (`clk` skew 141.9 ps at SS, against the plan's 60 ps). The specification's port-register limit passes with 27.5 ps against 45.5.
- Design review 27 (the 16-cycle ordering window behind long bank waits) fails on the RTL in the bench case `order_after_long_waits`, which runs only when named, and has no fix yet. `doc/interface.rst` says what the ports show.

CI took 13.6 minutes (15 steps passed) from a clean checkout of b7fd633, and 16.5 minutes from 2e15242 while an ECO route ran beside it.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | in lanes side by side (about 14 minutes from a clean checkout): lock, design, bench, coverage and mutants through `signoff`, the bench with assertions, the four-state reset check; synthesis and the flow through placement, the early sign-off runs of the frozen design and of the ECO (updated kit) on the placed database, the layout, banned-cell and scan shift checks; each check with its failing inputs |
| `make bench`, `bench-assert` | the testbench through `signoff`, and the same runs built with Verilator `--assert` |
| `make model` | the two Murphi models, five runs (outside CI, about 10 minutes; `make model-mutants` shows each check failing on a rule as first written) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `finish`, `gds` | the flow stages of the frozen design (`repair` is the three post-route repair stages, `doc/plan.rst`); each saves a database under `build/flow/` and runs again only when the content of its inputs changes (8 threads up to placement, 12 after it, pinned) |
| `make kit`, `eco` | the updated kit under `build/kit/`, and the kit-update ECO on a copy of the frozen routed database under `build/eco/` (`eco/README.rst`) |
| `make signoff` | rebuilds both databases to GDS, runs the whole sign-off on `rac` and `rac_eco` and the project's own checks on both (outside CI; about four hours on 12 threads) |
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
