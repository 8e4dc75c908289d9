# Kenyaite-RAC

Kenyaite-RAC is the RoCEv2 read and atomic response checker of a 400G fabric analyzer.
It watches the request and response descriptor taps of one port's header parser, follows up to four outstanding reads or atomics on each of 256 monitored queue pairs with nine SRAM macros, and emits a 64-bit verdict for every descriptor, with violation counters, a violation log and a register ring.
It is one flat block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).

![placed layout](doc/images/place.png)

The picture is the placement density of run place-5 (see `runs/README.rst`), with the nine macros: the four record banks on the south edge, the context macros west of them and on the north edge, and the log macro in the north-east corner.

## Status

The design is **not signed off**. The RTL, its testbench, the reference model, the Murphi models and the flow through placement exist. The clock tree, routing, GDS, the hand-off views and the whole sign-off run are the next work, and no figure below comes from a routed database. Open items stand in `signoff/pending`. The Murphi models found protocol cases that the specification does not handle yet (findings 17 to 20 and 25 in `doc/design_review.rst`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 after routing | placed WNS -6.6 ps, TNS -23.0 ps, 8 endpoints (ideal clocks); open | run place-5 |
| hold at SS and FF | slack >= 0 | open: no clock tree yet (ideal-clock hold +27.0 ps) | run place-5 |
| clock uncertainty, derates | 27 ps setup, 10 ps hold, 5% OCV | in `constraints/rac_func.sdc`; early run `sdc` passes | CI early run on place-5 |
| port budgets | taps 364 ps, verdict 455 ps, ring 2.25 ns | in the SDC through `at_mean_arrival`; early run `sdc` passes | CI early run on place-5 |
| scan shift | 100 MHz, 8 chains within 5% | 8 chains of 1,709 to 1,710 flops, one lockup latch; shift timing and a shift simulation open | run place-5 |
| latency | at most 9 cycles | 8 cycles (requests 6) | bench run `latency`, `bench_latency_cycles` at b2e4821 |
| peak throughput | at least 1.1 G descriptors/s per tap | 1.1001 | bench run `burst`, `bench_peak_gdps` at b2e4821 |
| sustained throughput | at least 0.6 G/s per tap | 0.6989 | bench run `workload`, `bench_line_gdps` at b2e4821 |
| starting utilization | 56% at 3:2 | 55.66% at floorplan; die 226.584 x 152.280 um, core 225.504 x 151.200 um (not yet frozen) | run place-5 |
| SLVT share | at most 25% of instances | 5.7% | run place-5 |
| static IR drop | at most 2% per rail | estimate 1.47% VDD, 1.33% VSS (default activity, ideal clocks) | `make ir-estimate` on place-5 |
| routing layers | signals M1 to M7 | set in the flow; not routed yet | |
| instances | about 50,000 (estimate) | 74,246 at synthesis, 72,599 placed, with 16 tracker entries | run place-5, `runs/synth-sizing.rst` |
| bench mutants | at least 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` at 7b33325 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` at 7b33325 |
| no control output unknown after reset | four-state simulation | passes (`make xcheck`) | CI at b2e4821 |
| kit update by ECO | every target on the updated kit | open | |

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | lock, design, bench, coverage and mutants through `signoff`, the four-state reset check and its failing input, synthesis and the flow through placement, the early sign-off run on the placed database, and the floorplan check and its failing inputs (about 16 minutes on 4 threads) |
| `make bench` | the testbench through `signoff` |
| `make model` | the two Murphi models, five runs (outside CI, about 10 minutes; `make model-mutants` shows each check failing on a rule as first written) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages; each saves a database under `build/flow/` |
| `make xcheck`, `make check-floorplan`, `make ir-estimate`, `make place-image` | the project's own checks and the layout picture |

`build/` is made by the build and never committed.

## Documents

- `doc/plan.rst`: the plan, with units, memories, pipelines, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, descriptors, verdicts, checking rules, registers, ring and resets.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
