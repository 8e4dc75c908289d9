# Kenyaite-RAC

Kenyaite-RAC is the RoCEv2 read and atomic response checker of a 400G fabric analyzer.
It watches the request and response descriptor taps of one port's header parser, follows up to four outstanding reads or atomics on each of 256 monitored queue pairs with nine SRAM macros, and emits a 64-bit verdict for every descriptor, with violation counters, a violation log and a register ring.
It is one flat block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).

![routed layout](doc/images/route-16.png)

The picture is main's routed database, run route-16's finishing stage (`flow/image.tcl` on that run's folder, reduced as `make final-image` does): the nine macros with their names, the cells in grey and the clock nets on M4 to M7. The four record banks stand on the south edge with their two channels between the pairs, the two response context macros west of them, the two request context macros on the north edge and the log macro in the north-east corner.
Release 1.1's database, run route-9, is drawn the same way in `doc/images/route.png` (`make final-image` at 4663cbe), and the placement density of run place-5 in `doc/images/place.png`.

## Status

Main holds release 1.2's RTL and flow with the mends of five faults of the checker and the ring node and of three faults of the order waits between the taps (`runs/faults-1.rst`, `runs/faults-2.rst`), laid out as run route-16 with its kit-update ECO. **Neither database is signed off: SIGNOFF OPEN rac (27 passed) and SIGNOFF OPEN rac_eco (28 passed), both at 4e81f99 and recorded in `runs/signoff.csv`, and again at c717ee8 without `--record` (28 and 29 passed, the record check among them).** The one open check is the sustained line rate. Since d648dfe the bench's `workload` run measures atomics alone once the previous mix's responses have been taken, and the response tap then runs at 0.5723 G/s against 0.6 (`runs/atomic-rate-1.rst`). Every other check passes on both databases, and the ECO's `frozen` check shows 5 cells in another flavour within their footprints, none added or moved and no net rerouted. Route-16 and its ECO were signed off (SIGNOFF PASS rac, 28 passed, and rac_eco, 29 passed, the last at b2b474f) while the bench's atomics window still began 200 cycles after the change of mix and took read responses too (0.6835).
Release 1.1 (tag `v1.1`) stays the last release, and its figures below come from its tag's flow, which main no longer runs.

### Main: route-16

- Faults-1: an Acknowledge on an unmonitored QP is UNMONITORED for every syndrome; descriptors of one QP on the two taps are ordered by the cycle in which each leaves stage 0, so every race of one QP has the outcome of one order (`doc/plan_pipeline.rst`, ordering between the taps); a core reset pulse of any length clears the ring node's copy of core ready from the fall of `rst_n`. Each is a bench case that fails on the RTL of 76e22b5 and passes on ef845cf.
- Faults-2: a response also waits for a request of its QP in the request skid entry, so it sees every request of its QP accepted at its own edge or before (`skid_race` fails 10 of 15 trials on f937c6f and passes on 2a8a61a). The waits that order a race of one QP across the taps take a request up to 12 cycles and a response up to 33 (32 measured) without bank contention, which misses the 9-cycle latency target (listed in `signoff/pending`), and hold a QP setup for up to 19 cycles without bank contention (18 measured), each derived in the plan and checked by a bench case (`race_latency`, `setup_hold`).
- The sign-off runs at 4e81f99 pass the bench (12 runs), 100% line and branch coverage and the mutants. The bench's lowest sustained rate is 0.5723 G/s, on the response tap with atomics alone (0.5809 on the RTL before the order waits); the mix runs at 0.8232 and single-segment reads at 0.8523. Peak is 1.1001 G/s and latency 8 cycles. Under atomics alone, reads of the record banks and the writes held behind them take turns, and `make stall-probe` counts the causes (`runs/atomic-rate-1.rst`, the plan's record-bank arbitration). The bench's `rates` run (`make rates`, outside sign-off, `runs/rates-1.rst`) takes the QPs in the order in which they fell due: atomics alone then run at 0.5353 G/s on the response tap and the mix at 0.7878. On one bank (64 QPs of one offset in step) single-segment reads run at 0.6828 G/s on the response tap and atomics at 0.4380, and Onlys that meet no record write at 1.1001.
- Layout: the tree stage buffers every test enable net that gate copies joined (route-14's 23 slow scan-enable pins), the global route holds nothing back on M4 to M7, where the clock nets run (route-15: 0 slow pins, `clk` skew from 140.4 to 75.3 ps at SS), and no clock leaf is cut across a macro (route-15's six slow clock pins were on leaves across bank 3; route-16 has none over 43.7 ps). Records: `runs/route-15.rst`, `runs/route-16.rst`.

| target | specification | route-16 | route-16 ECO, updated kit | from |
|---|---|---|---|---|
| setup at SS with OCV | slack >= 0 | +20.7 ps (TT +149.4, FF +200.9; shift at SS: setup +4,846.9, recovery +699.2) | +12.7 ps (TT +139.9, FF +193.8; shift at SS: setup +4,842.0, recovery +687.8) | route-16 sign-off (`signoff run signoff/rac.toml --record` on the flow of 2621d0f, and `signoff/rac_eco.toml --record` on the ECO of afb1058); the same figures in the sign-off at 4e81f99 |
| hold | slack >= 0 in func and shift | FF +2.4 ps, TT +8.9, SS +16.9 | FF +2.3 ps, TT +9.5, SS +16.7 | as above |
| slew and capacitance | 320 ps | 0 pins over (worst 260.7 ps at SS) | 0 pins over (worst 280.6 ps at SS) | as above |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period of the mean | 0 of 13,566 clock pins over (worst 43.7 ps); `clk` port registers within 43.6 ps at SS; `clk` skew 83.1 ps at SS | 0 clock pins over (worst 46.4 ps); `clk` port registers within 42.3 ps at SS (one leaf driver in its LVT twin, `runs/route-16.rst`) | as above |
| power | reported | 55.47 mW at TT from the `workload` run of d648dfe (53.22 from the earlier run, whose atomics window was shorter; release 1.1: 90.2) | 55.87 mW (53.60) | sign-off at 4e81f99 (`runs/atomic-rate-1.rst`) |
| static IR drop | at most 2% | 0.84% VDD, 0.98% VSS | 0.86% VDD, 1.00% VSS | as above |
| scan shift | 100 MHz, 8 chains within 5% | 8 chains of 1,694 to 1,695 flops; shift simulation passes (1,759 cycles) | the same chains; shift simulation passes (1,759 cycles) | `make check-layout` and `make scan-shift` on route-16 and on its ECO |
| SLVT share | at most 25% of instances | 4.40% (2,991 of 67,990 cells) | 4.40% (2,994 of 67,990 cells); no banned cell (`make check-banned`) | `make check-layout` on route-16 and on its ECO |
| cells | about 50,000 (estimate) | 58,902 at synthesis, 67,990 placed without fillers | the same, 5 resized | as above; ECO `counts.txt` |
| latency | at most 9 cycles without contention (a record bank access that meets another) | 8 cycles without races; **missed** by descriptors of one QP racing across the taps: up to 12 cycles for a request (12 measured) and 33 for a response (32 measured) without bank contention; under bank contention at most 63 for a request and 99 for a response (coarse bounds; the longest in the `rates` run's search of 1,024 contended races are 19 and 29) | the same RTL | bench run `latency` in the route-16 sign-off; `review` (`race_latency`) and `rates` on 7f27365; bounds derived in `doc/plan.rst` and `doc/plan_pipeline.rst`, `runs/faults-3.rst` |
| peak and sustained throughput | 1.1 and 0.6 G/s per tap | 1.1001; **missed** by atomics alone on the response tap: 0.5723 G/s in the `workload` run's order of QPs (seeds 2 to 5: 0.5773 to 0.5883) and 0.5353 in the order in which they fell due; every other window at least 0.8232 | the same RTL | bench runs `burst`, `workload` in the sign-off at 4e81f99; run rates-1 (`make rates` on 7cecd34); `runs/atomic-rate-1.rst` |
| verdict | SIGNOFF PASS | **SIGNOFF OPEN rac**, 27 passed, open: goals (`bench_line_gdps` 0.5723); 28 passed at c717ee8, record included | **SIGNOFF OPEN rac_eco**, 28 passed, open: goals (29 at c717ee8); `frozen` passes: 5 cells resized within their footprints | sign-off at 4e81f99 with `--record`; `signoff/pending` holds the line rate and the project's own rows (utilization, `clk` skew, race latency, random-order rate) |

### Release 1.2, in progress

- Release 1.1's power at TT is 90.2 mW, and 62% of it is the macros: 39.7 mW of their Liberty clock-pin energy, charged on every edge whether a macro is enabled or not, and the configuration's fixed 16.5 mW. The clock network takes 13.7 mW and the registers' clock pins 7.7 mW (`runs/power-1.rst`, `scripts/power_split.py`; the budget by group is in `doc/plan.rst`, power budget).
- Each SRAM macro's clock is now gated by its own enable in the RTL (13 gates), and synthesis infers a clock gate for every group of eight or more flops with one enable (66 gates), so 84% of the flops are gated and 14,000 hold multiplexers are gone. The RTL change passes the locked bench with 100% line and branch coverage and 30 of 30 and 20 of 20 mutants (`make function`), and the four-state reset check passes on the RTL and on the synthesized netlist.
- The flow builds the clock tree's leaf level itself, with a gate copy or a buffer of matched delay for each cluster of at most 20 registers, and the tree builder builds the levels above it.
- After the single full detailed route the flow runs one shift-mode repair, one functional repair that also splits slow loads on the first route's extraction, and a route of the changed nets only. The three slow-load rounds, the full reroute and the clock-sink stage are gone, and the ECO's reroute chain runs the flow's repair scripts instead of copies.
- Two reviews of the changed plan gave findings 34 to 48 (`doc/design_review.rst`).
- The changed design fills the frozen outline to 52.24% instead of 56.27%; the layout check now holds the core to the frozen outline and prints the utilization.
- Run route-11 is the first full trial of this flow (`runs/route-11.rst`): power at TT 52.8 mW against release 1.1's 90.2 (macros 30.6 mW, clock network 7.3, register clock pins 4.9), with 66,598 cells against 82,359 and hold passing everywhere. Its route of the changed nets stopped on DRT-1231, whose cause it found (a wire that meets a pin's M2 strap across a gcell line from the pin's access point); the fallback route of every net then left setup at -90.9 ps on one endpoint and 179 slow pins, and 11 clock pins of small gated leaves are over 60 ps at TT, so SIGNOFF FAIL rac with 25 checks passed. The kit-update ECO was not run on it.
- Run route-12 repeats that route of the changed nets with the fix at DRT-1231's cause: the nets that meet a pin away from its access point lose their wires too (2,537 nets), and the route ran to 0 violations in its first attempt with every other net's wire kept (`runs/route-12.rst`). Its finishing stage and its sign-off run (SIGNOFF FAIL, the same 25 checks passed, power 52.77 mW) still have setup at -114.7 ps on one endpoint and 186 slow pins, which come from the functional repair's own new nets, judged on placement estimates. The ECO's swap chain stopped on it: on the updated kit setup is at -162.1 ps, beyond threshold swaps.
- Open for release 1.2: the sustained line rate under atomics alone (0.5723 G/s against 0.6 on the response tap), which needs another arbitration of the record banks; `clk` skew of 83.1 ps at SS and 63.0 ps at FF on route-16 against the plan's 60 and 45; `make signoff` at the pinned thread counts from a clean checkout; the views; the release. Estimating the changed nets on global routes read back from the routed database stopped the repair with RSZ-0074, so the repairs keep placement estimates and a second repair follows the first (`runs/route-13.rst`). Route-13 and route-14 (`runs/route-13.rst`, `runs/route-14.rst`) took the repairs' changed nets off held-back global routes and left the slow scan-enable and clock pins that route-15 and route-16 mended.

### Release 1.1

**Release 1.1 (tag `v1.1`) is signed off on both databases: the frozen design of route-9 (SIGNOFF PASS rac, signoff-8) and its kit-update ECO by threshold swaps alone (SIGNOFF PASS rac_eco, signoff-10), each also passing the release bars (`runs/release-1.1.rst`).**

- The RTL holds the request tap not ready behind a response that waited 8 or more cycles, so that a request accepted 16 or more cycles after a response always sees its completion (design review 27, `doc/interface.rst`, ordering between the taps). The bench runs `order_after_long_waits` and a random search of 256 long-wait trials (`order_after_random_waits`) in its review run, with a port check of the hold; both pass.
- Route-9 is the frozen design of that RTL: route-7 rebuilt it (cbcab77), route-8 moved registers off upper clock nets (`flow/clock_sinks.tcl`), and a third slow-load round mended the last slow net (`runs/route-7.rst` to `runs/route-9.rst`, `runs/signoff-8.rst`).
- The kit update costs route-9 43.5 ps of setup at SS (to -33.3 ps, 43 endpoints) and 0.9 ps of hold at FF, and leaves no banned instance and no slow pin. Its ECO now changes masters only, each within its footprint, so no cell moves and no net is rerouted (`eco/README.rst`, the swap chain; `runs/signoff-10.rst`): 99 threshold swaps for setup (to -16.2 ps), four clock buffers of bank 0's and bank 1's write-data paths in another flavour (to +0.1 ps), and 26 slower flavours for hold in functional and shift mode. Its sign-off run gives **SIGNOFF PASS rac_eco**, 29 passed, recorded (signoff-10).
- The earlier ECO chain, which repairs with new cells and routes every net again, did not close on route-9 in three attempts (signoff-9: setup -115.0 ps at SS, 19 slow pins), since each route of every net lengthened other nets. It stays behind `ECO_CHAIN=reroute` for an update that needs new cells.
- Route-10 is `make signoff THREADS=8` on a clean checkout of release 1.1: from an empty build folder it rebuilt route-9 and its ECO bit for bit (every database from synthesis to the ECO's last, and both GDS files but for their dates), gave **SIGNOFF PASS rac** (29 passed) and **SIGNOFF PASS rac_eco** (30 passed), each with every recorded figure within its bound, and the project's checks on both databases passed (`runs/route-10.rst`). A session's stop split it in two: the same command in the same folder went on from the first slow-load route.
- Release 1.0 (tag `v1.0`, `runs/release-1.0.rst`) was route-6 and its ECO, before design review 27's RTL change.

The RTL is frozen at cf8f068, with three changes since, each with its reason in its commit: the banks' write-data selects take copies of the acked-value mask (signoff-1's setup miss), that select is written so that Icarus reads it (8c74552), and the request tap hold of design review 27 (cbcab77).
The outline is the frozen one (`doc/plan.rst`, RTL freeze).

The runs that the table names: signoff-8 is route-9's frozen design, built with the flow of da41c1b (`runs/route-9.rst`, `runs/signoff-8.rst`); signoff-10 is its ECO by the swap chain of 00840ac (`runs/signoff-10.rst`). The release runs of both are in signoff-10. Route-10 rebuilt both from a clean checkout of bf4a4f3 with the same databases and the same sign-off figures, so each figure of the table stands for it too. Figures from other runs name them in the cell.

| target | specification | frozen design | ECO, updated kit | from |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 after routing | +10.2 ps | +0.1 ps | signoff-8; ECO signoff-10 |
| setup at TT and FF, shift setup | slack >= 0 | TT +135.7 ps, FF +192.7 ps; shift at SS +730.7 ps (`ring_rst_n` into the ring FIFO's reset synchroniser; scan paths from +4,588.7 ps) | TT +126.8 ps, FF +185.2 ps; shift at SS +720.0 ps (the same path; scan paths from +4,573.0 ps) | signoff-8; ECO signoff-10 |
| hold | slack >= 0 in func and shift | SS +8.7 ps, TT +4.7 ps, FF +0.3 ps in both modes | SS +10.6 ps, TT +6.5 ps, FF +1.1 ps in both modes | signoff-8; ECO signoff-10 |
| slew and capacitance | 320 ps, the Liberty's capacitance | 0 pins over at SS, TT and FF (worst 277.4 ps at FF); pass | 0 pins over at SS, TT and FF (worst 284.2 ps at SS); pass | signoff-8; ECO signoff-10 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period of the mean | slew 20.1 ps; port registers at most 26.5 ps from the mean at SS; `clk` mean 370.1 ps, skew 127.8 ps | slew 21.1 ps; port registers at most 30.5 ps from the mean; `clk` mean 385.8 ps, skew 138.7 ps (bank 0's and bank 1's macro clocks later on purpose) | signoff-8 and route-9's finishing stage; ECO signoff-10 and its finishing stage |
| clock uncertainty, derates, port budgets | 27 ps setup, 10 ps hold, 5% OCV; taps 364 ps, verdict 455 ps, ring 2.25 ns | in the SDCs through `at_mean_arrival`; `sdc`, `constrained` and `exceptions` pass | the same SDCs; pass | signoff-8; ECO signoff-10 |
| scan shift | 100 MHz, 8 chains within 5% | 8 chains of 1,693 to 1,694 flops, one lockup latch; shift simulation passes (1,758 cycles) | the same chains; shift simulation passes (1,758 cycles) | `make check-layout` and `make scan-shift` on route-9 (signoff-8) and on its ECO (signoff-10) |
| latency | at most 9 cycles | 8 cycles (requests 6) | the same RTL | bench run `latency`, signoff-8 and signoff-10 |
| peak throughput | at least 1.1 G descriptors/s per tap | 1.1001 | the same RTL | bench run `burst`, signoff-8 and signoff-10 |
| sustained throughput | at least 0.6 G/s per tap under the sustained mixed workload (the plan, targets) | 0.6901 (the response tap in that bench's atomics window, which began 200 cycles after the change of mix and took read responses too) | the same RTL | bench run `workload`, signoff-8 and signoff-10 |
| starting utilization | 56% at 3:2 | 56.27%; core 223.776 x 149.040 um, die 224.856 x 150.120 um | the same outline (`frozen` passes) | `make check-layout` on route-9 (signoff-8); ECO signoff-10 |
| die area (goal) | at most 33,755.4 um2 | 33,755.4 um2 | 33,755.4 um2 | signoff-8 (`goals`); ECO signoff-10 |
| SLVT share | at most 25% of instances | 5.74% (4,724 of 82,359 cells) | 5.85% (4,818 of 82,359 cells) | `make check-layout` on route-9 (signoff-8) and on its ECO (signoff-10) |
| banned cells of the kit update | none in the ECO | none in the frozen design (0 of each kind, the ECO's loss stage on route-9) | none: 0 of each kind replaced, and `make check-banned` finds 0 in the ECO database | signoff-9; ECO signoff-10 |
| static IR drop | at most 2% per rail | VDD 1.71% (M9 pin shapes as ideal sources) | VDD 1.71% | signoff-8; ECO signoff-10 |
| routing layers | signals M1 to M7 | M2 to M7 for signals, M8 and M9 power only; 0 router violations | the frozen design's wires; 0 violations | signoff-8 (`routing`); ECO signoff-10 |
| DRC, LVS | no class of error beyond a stock block's | pass (`drc` on the command's default sample of windows, `lvs` traced to the cells' pins) | pass | signoff-8; ECO signoff-10 |
| power | reported | 90.2 mW at TT from the workload run | 90.7 mW | signoff-8; ECO signoff-10 |
| instances | about 50,000 (estimate) | 72,683 at synthesis, 82,359 routed without fillers | 82,359 routed without fillers | signoff-8; ECO signoff-10 |
| ECO changes | reported |  | 0 cells added, 0 removed, 129 resized (each to another flavour of its footprint), 0 moved; 0 nets rerouted | signoff-10 (`frozen`) |
| bench mutants | at least 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 (seed 2: 29 of 30, 19 of 20, the two survivors change no port, `tests/cases/README.rst`) | the same RTL | signoff-8 and signoff-10 (30 of 30, 20 of 20), `make function` at 728b410 (seed 2) |
| coverage | 90% of lines and branches | 100% and 100% (1,266 lines, 443 branches) | the same RTL | signoff-8 and signoff-10, and in CI |
| no control output unknown after reset | four-state simulation | passes (`make xcheck`) | the same RTL | `make xcheck` in CI |

Release 1.1 was signed off with `signoff/pending` empty: nothing that the command checks was open on either database (the three rows of the ECO's misses on route-9, signoff-9, were taken out when the swap chain's ECO passed, signoff-10). `signoff/pending` now lists main's misses on the release-1.2 trial (route-12): setup, slew and clock-pin slew, the record, the starting utilization of the frozen outline, `clk` skew and the ECO, each with its figure.

Open on release 1.1, and not a pending row (the last three no longer apply to main's flow):

- Setup at SS on the ECO is +0.1 ps (bank 0's write data from `u_rec_store.rq_held[0]`), and hold at FF on the frozen design is +0.3 ps (`rs_tdata[130]` into `u_rsp_checker.skid_desc[130]`); both pass with nothing to spare. On the ECO the path's every cell is already SLVT, its launching flip-flop is LVT (the update bans the SLVT twin) and its clock buffers are at the end of their flavours; more margin would need up-sizes with new wires on the bank write-data tree.
- Under the bank channels the upper clock nets detour, and those registers arrive up to about 95 ps after the mean (`clk` skew 127.8 ps at SS on route-9 and 138.7 ps on its ECO, against the plan's 60 ps). The specification's port-register limit passes with 26.5 ps (ECO 30.5 ps) against 45.5.
- The detailed route of only the changed nets stops on a pin without an access point (DRT-1231) beside which nothing had changed: in both slow-load rounds of route-5, in the reroute chain's ECO route on route-5, route-6 and route-9, and in route-9's third round. Why was not found. The swap chain needs no route for this update; an update that needs new cells would meet it again in the reroute chain, whose every round routes every net and lengthens others.
- The slow-load rounds find slow nets on the routed wires, but each round's route can make new ones: route-8's sign-off found one after the second round's route, and route-9 added a third. Nothing after the third round's route reads the slews but the sign-off run (the finishing stage prints none).
- Repeated code left in place: `eco/repair_route.tcl` repeated the repair steps of `flow/repair.tcl`, and `flow/repair_shift.tcl` kept its own copy of the scan-enable case; main's flow removed both.
- The frozen design keeps the kit update's banned cells out from synthesis on (the flow's don't-use list holds the SLVT sequential cells and every cell below x1 drive), so the ECO replaced none; the replacement code has run only on databases without a banned cell (`eco/README.rst`).

CI took 14.9 minutes (16 steps passed) from a clean checkout of ae82e3a with an empty HOME, beside no other run, 13.1 minutes (16 steps passed) from a clean checkout of 8fe5e9d, 14.0 minutes (16 steps passed) from a clean checkout of e6fabf3, 13.7 minutes (16 steps passed) from a clean checkout of dc49957, 14.6 minutes (16 steps passed) from a clean checkout of 0488f82, 12.3 minutes (16 steps passed) from a clean checkout of 3eee17b, beside no other run, and 12.4 minutes (16 steps passed) from a clean checkout of 9756d50, partly beside route-15's global route and first detailed route; 16.3 minutes (16 steps passed) from a clean checkout of 425aa6d; 13.0 minutes (16 steps passed) from a clean checkout of cdbaa8b; 13.0 minutes (16 steps passed) from a clean checkout of 11f3921, beside no other run, 12.9 minutes (16 steps passed) from a clean checkout of 74aea28, beside no other run, 15.4 minutes (16 steps passed) from a clean checkout of feb3b47, beside route-11's route of every net, 14.6 minutes (15 steps passed) from a clean checkout of 7bfb626, beside no other run, 16.5 minutes (15 steps passed) from a clean checkout of 1d0a086, beside no other run, 14.2 minutes (15 steps passed) from a clean checkout of a11c2c1, beside no other run, 16.1 minutes (15 steps passed) from a clean checkout of 4663cbe, beside no other run, 17.9 minutes (15 passed) from a clean checkout of 5618a04, beside route-9's release run (signoff-8), 18.4 minutes (15 steps passed) from a clean checkout of ac0234d, beside no other run (signoff-7), 16.1 minutes (15 passed) from a clean checkout of a428ec0, beside route-7's global route, and 12.7 minutes (15 passed) from a clean checkout of 43d243f, beside no other run.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | in lanes side by side (about 16 to 19 minutes from a clean checkout): lock, design, bench, coverage and mutants through `signoff`, the bench with assertions, the four-state reset check on the RTL and on the synthesized netlist; synthesis and the flow through placement, the early sign-off runs of the frozen design and of the ECO (updated kit) on the placed database, the layout, banned-cell and scan shift checks; each check with its failing inputs |
| `make bench`, `bench-assert` | the testbench through `signoff`, and the same runs built with Verilator `--assert` |
| `make rates` | the testbench's `rates` run alone, outside sign-off and CI: tap rates with the QPs in random order and on one bank (about 15 s, `runs/rates-1.rst`) |
| `make stall-probe` | a probed copy of the testbench under atomics alone: the response tap's not-ready cycles counted by cause, a diagnostic outside sign-off and CI (about 20 s, `runs/atomic-rate-1.rst`) |
| `make model` | the two Murphi models, five runs (outside CI, about 10 minutes; `make model-mutants` shows each check failing on a rule as first written) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `finish`, `gds` | the flow stages of the frozen design (`repair` is the shift-mode and functional repairs and the route of the nets that they changed; `finish` first runs a second functional repair with the route of its changed nets, then the threshold swaps on the routed wires, `doc/plan.rst`); each saves a database under `build/flow/` and runs again only when the content of its inputs changes (8 threads up to placement, 12 after it, pinned) |
| `make kit`, `eco` | the updated kit under `build/kit/`, and the kit-update ECO on a copy of the frozen routed database under `build/eco/` (`eco/README.rst`; `ECO_CHAIN=reroute` takes the chain that adds cells and routes again) |
| `make signoff` | rebuilds both databases to GDS, runs the whole sign-off on `rac` and `rac_eco` and the project's own checks on both (outside CI; not yet run on main's flow, whose stages add up to 1.6 hours in route-15 at the pinned thread counts, the ECO about 12 minutes and each sign-off run about 19; on release 1.1's flow route-10 took about 7.3 hours of wall time from a clean checkout at `THREADS=8`: 2.7 hours to the first slow-load repair, then 4.6 to both verdicts and the checks, of which the two sign-off runs took about 23 and 19 minutes and the checks about 7; the reroute chain took about 2.2 hours in signoff-9, and its detailed route needs about 30 GB) |
| `make views`, `views-eco`, `pin-order` | the hand-off views of each database under `build/views/` (GDS, abstract LEF, Liberty at SS, TT and FF in a session each, netlist, SPEF, SDC of each mode, pin order), and the comparison of the two pin orders; `scripts/model_figures.py build/views` (or `build/views/eco`) prints the timing-model figures that `doc/integration.rst` quotes |
| `make xcheck`, `xcheck-netlist`, `check-floorplan`, `check-layout DB=...`, `check-banned`, `scan-shift DB=...`, `ir-estimate` | the project's own checks (each has a `-bad` target that must see its failing inputs fail; `xcheck-netlist` runs `xcheck`'s script on the synthesized netlist) |
| `python3 scripts/power_split.py build/signoff/NAME MASTER=mW,...` | the power of a sign-off run by group (clock network, register clock pins, other sequential, combinational, macros, leakage by flavour) |
| `make place-image`, `final-image` | the layout pictures |

`build/` is made by the build and never committed.

## Documents

- `doc/plan.rst`: the plan, with units, memories, pipelines, floorplan, clocking, the clock tree's budget and the timing budgets.
- `doc/interface.rst`: ports, descriptors, verdicts, checking rules, registers, ring and resets.
- `doc/integration.rst`: what chip integration needs to place eight copies of the block.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `eco/README.rst`: the kit update and its ECO.
- `runs/`: the table of runs and a record of each run that decided something.
