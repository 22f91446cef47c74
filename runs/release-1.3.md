# Release 1.3: counters from registers, the smoke drain, and every release run

Release 1.3 is commit 00e3f3c. It starts from release 1.2 (commit 89b7506) and adds:

- the counters of the validator, the scheduler and the atomic executor added a cycle after their events from a register in each unit, so that the apply decision and the result selection no longer drive the counters' clock enables, the third change aimed at core_clk (known issue 1),
- the smoke test's drain at the time-out of a loaded port, the cause of the release 1.2 netlist failure (review row V1, runs/netlist-smoke-drain.md),
- the goodput-aging run at the retry limit of 7 with a 1.2 ms retry timer and a timeout of 148 ticks (review row V2),
- Verilator's generated files above 8 MB compiled at -O0 for the load and coverage models, and the netlist models built wholly at -O0, so that every model builds in minutes (doc/flow.rst).

## Tests on the release tree

On commit 5358246, whose RTL is that of 00e3f3c, all 39 directed tests and scenario cases passed (Icarus, FPGA face, six at a time), and the unit benches of the scheduler, the executor and the validator passed on both faces and in Verilator (9 runs). The smoke test with the new drain passed on both faces (1,553 passed, 0 failed each). A goodput-aging run with the new settings on commit 6b1ff5c, before the release, gave the figures that the release run repeats below. CI passed on commit 23fb1dc (runs/ci.md).

## Release run

`make release` ran from 21:25 on a fresh clone of 00e3f3c into an empty build folder, sharing the 15-core machine with the goodput-aging trial, the last directed tests, a netlist test and a CI run. The tb_top model for the load runs built in 8.5 minutes (5.7 of them compiling) and the netlist model in 11.7.

Synthesis gives 53,986 logic LUT4 (45,940 LUT4, 3,727 CCU2C, 296 DPR16X4), 38,220 FF and 153 of 208 EBR, no multiplier, with no conflicting driver and no latch, 104 LUT4 and 29 FF more than release 1.2.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 56.41 | 51.79 | 54.98 | 64.05 |
| sdram_clk | 125 | 158.81 | 150.94 | 156.45 | 151.95 |
| tx_clk | 125 | 144.22 | 148.15 | 147.78 | 140.04 |
| host_clk | 60 | 109.77 | 104.67 | 99.39 | 107.54 |
| rx_clk 0 to 3 | 125 | 154.94 to 197.16 | 156.32 to 181.26 | 157.78 to 190.19 | 161.16 to 187.83 |

Every seed meets every clock with no hold violation reported, the crossing check passes on each (1,475 gray-pointer nets, the worst routed in 2.12 to 2.59 ns against 8 ns), and ecppack wrote each bitstream. The placement of seed 2 is in runs/pictures/release-1.3-seed2-placement.png.

No counter register ends a worst path any more, but the worst paths moved to other long routes, and seeds 2 and 3 stay below the 55 MHz aimed at. Seed 2's path starts at the validator's cycle-parity flop, placed 59 columns from the ring logic that it enables (3.39 ns for its first net), and ends at the ring lookup's hit selection. Seeds 1 and 3 cross between the scheduler and the validator's generation table, once through the forwarded generation copy (3.81 ns on one net) and once into the table's write enable:

```
seed 2  routing  3.39   3.79 Net reg_req_write_..._A[3] (17,77) -> (76,67)      from u_validator.odd
seed 2  3.33 ns logic, 15.98 ns routing                                           19.31 ns, 51.79 MHz
seed 1  routing  3.81  10.12 Net u_validator.next_cmd_..._Q[2] (86,65) -> (27,40)
seed 1  2.83 ns logic, 14.90 ns routing                                           17.73 ns, 56.41 MHz
seed 3  routing  1.90  16.60 Net u_validator.gen_collide (22,72) -> (64,71)
seed 3  3.32 ns logic, 14.86 ns routing                                           18.19 ns, 54.98 MHz
```

The models passed (messages 3,915,155 states in 107 s, pipeline 458,924 in 90 s). The four-state run gave 53,321 checks with no unknown output and 56 start checks, none at the wrong level. Coverage is 91.7% of 3,755 RTL lines.

The netlist smoke test passed (866 passed, 0 failed), and the 12-cycle check then ran on the netlist: every one of 91 headers was decided 9 cycles after acceptance, 66 issued in cycle 12 against the RTL reference's 66 issue checks, and 301 trace records matched the RTL event log.

| Load run | Figures | Result |
|---|---|---|
| goodput, seed 1, aging at 345 ticks | 112.46, 112.64, 112.90, 112.92 MB/s; 1,262 entries aged, no duplicate on an aged entry, counter 96 at 1 | pass, 28,009 checks |
| goodput, seed 2, aging at 345 ticks | 112.77, 112.03, 112.92, 113.66 MB/s; 1,296 aged, counter 96 at 3 | pass, 27,946 checks |
| goodput-aging, seed 3, 148 ticks, 1.2 ms timer, limit 7 | 113.74, 112.46, 112.69, 113.08 MB/s; 2,381 aged, no duplicate on an aged entry, deepest retry run 3, no QP out of retries | pass, 27,995 checks |
| trace load, 40 ms | 112.87, 113.05, 113.51, 112.61 MB/s; spill 99.99 MB/s, 6.250 million records a second; SDRAM 568.57 MB/s, 56.9% of its peak; 259,293 records and gap markers counting 194,299 against 453,592 events taken | pass, 28,096 checks |
| trace wrap, 170 ms | 112.98, 113.08, 112.80, 112.51 MB/s; spill 100.00 MB/s, the 16 MiB region wrapped once and read back whole in time order | pass, 98,926 checks |
| link loss | ports 0, 2, 3 at 115.71, 115.37, 115.71 MB/s with port 1 down 1.5 ms, every port-1 QP completed | pass, 7,221 checks |
| atomic load | 7,332 frames sent to the atomic port, 7,163 committed, 169 dropped whole and counted, none lost | pass, 24,004 checks |

The goodput and link-loss figures equal those of release 1.1 to the last digit, and the aging, trace and atomic counts differ by a few events, so the changes since release 1.1 alter little of the traffic. The load runs ran at 17.1 to 17.5 µs of simulated time a second.

The trace wrap run captured every event for a 170 ms window, the spill held its limit for all of it (100.00 MB/s, 1,062,482 records) and the 16 MiB region wrapped once, the ports delivering 112.51 to 113.08 MB/s. The capture was read back from its oldest stripe in time order:

```
spill: 1062482 records, 6.250 million a second, 100.00 MB/s against 100 MB/s; pointer 7030400 to 7066c00; 802526 records dropped in the window
SDRAM: 568.56 MB/s moved over both devices, 56.9% of the 1,000 MB/s peak; data on 56.9% of device A's cycles and 56.9% of device B's
trace read back from stripe 1045, 1048576 of 1048576 slots: 1005512 records, 43058 gap markers counting 789061, 6 pads; drop total 808867, 1846735 events taken
aging: timeout 345 ticks (22080 us), 6690 entries aged, 0 duplicates dropped without a match, 0 of them on an aged match, 4 aging answers not recorded
98926 passed, 0 failed
```

It ran 183 ms of simulated time in 2 h 56 min (17.5 µs a second), and `make release` ended with status 0 after 184 minutes.

## Before and after

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| logic LUT4 | 53,882 | 53,986 |
| FF | 38,191 | 38,220 |
| EBR | 153 | 153 |
| core_clk, seeds 1, 2, 3, 4 (MHz) | 59.68, 58.29, 53.82, 55.30 | 56.41, 51.79, 54.98, 64.05 |
| crossing check, worst routed delay | 2.04 ns | 2.59 ns |
| netlist smoke test | 898 passed, 1 failed | 866 passed, 0 failed |
| 12-cycle check on the netlist | not run | 66 of 66 issues in cycle 12 |
| goodput, goodput-aging, trace and link-loss runs, coverage | not made | pass, coverage 91.7% |
| goodput-aging | release 1.1: failed on one QP at the limit of 3 | pass, 2,381 aged |
| trace wrap of the 16 MiB region | release 1.1: not finished | 170 ms, wrapped once, read back whole |
| tb_top model build for the load runs | over 100 minutes, not finished | 8.5 minutes |

## What was not run or not met

- core_clk stays below 55 MHz on seeds 2 and 3 (51.79 and 54.98 MHz). This was the third change aimed at it after the acceptance path and the packet slots, and the figure is left in the known issues with its cause: routes of 1.9 to 3.8 ns between the scheduler and the validator and from the validator's cycle-parity flop, 14.9 to 16.0 ns of routing on every worst path. Replicating the parity flop per unit and placing the scheduler beside the validator's generation table have not been tried.

## Against the targets

The README carried this summary while release 1.3 was the present release, and its known issue numbers are those of that README.

Release 1.3 takes the counters of the validator, the scheduler and the atomic executor from a register in each unit, drains the smoke test at the time-out of a loaded port (the cause of the release 1.2 netlist failure, runs/netlist-smoke-drain.md), runs goodput-aging at the retry limit of 7 with a 1.2 ms timer, and builds every Verilator model in minutes. Release 1.3 is commit 00e3f3c, and `make release` ran once on a fresh clone of it into an empty build folder (runs/release-1.3.md). Every figure below comes from that run.

| Target | Figure | Run |
|---|---|---|
| every clock met, hold too, all four seeds reported | every clock met on seeds 1 to 4, no hold violation reported; core_clk 56.41, 51.79, 54.98 and 64.05 MHz (50), sdram_clk 150.94 or more, tx_clk 140.04 or more, host_clk 99.39 or more, rx_clk 154.94 or more; bitstreams written | release seeds 1 to 4 |
| core_clk at 55 MHz or more on every seed | **not met on seeds 2 and 3** (51.79 and 54.98 MHz) after three changes aimed at it (known issue 1) | release seeds 1 to 4 |
| crossings bounded in the routed delays | 1,475 nets, worst 2.59 ns against 8 ns | release seeds 1 to 4 |
| utilization | 53,986 logic LUT4, 38,220 FF, 153 of 208 EBR, no multiplier; no conflicting driver or latch | release synthesis |
| 95% of the MTU goodput on all four ports, aging at its operating timeout | seed 1: 112.46 to 112.92 MB/s; seed 2: 112.03 to 113.66 MB/s; 1,262 and 1,296 entries aged, no duplicate dropped on an aged match | release goodput seeds 1 and 2 |
| entries aging in their thousands under load | 2,381 entries aged at 148 ticks, ports at 112.46 to 113.74 MB/s, no QP out of retries | release goodput-aging |
| trace spill at its 100 MB/s limit under the release load | 99.99 MB/s, 6.250 million records a second for 40 ms, ports at 112.61 to 113.51 MB/s; 259,293 records and gap markers counting 194,299 against 453,592 events taken; SDRAM 568.57 MB/s, 56.9% of its peak | release trace load |
| 160 ms of capture, the 16 MiB region wrapped | spill at 100.00 MB/s for 170 ms, 1,062,482 records, so the region wrapped once and holds the last 168 ms; read back in time order from its oldest stripe, all 1,048,576 slots: 1,005,512 records and 43,058 gap markers; ports at 112.51 to 113.08 MB/s, 6,690 entries aged | release trace wrap |
| a lost link stalls no other port, its QPs recover | ports 0, 2, 3 at 115.37 to 115.71 MB/s with port 1 down 1.5 ms, all 64 port-1 QPs completed | release link loss |
| overload drops whole frames and counts them | 7,332 frames sent to the atomic port, 7,163 committed, 169 dropped whole and counted | release atomic load |
| 90% of RTL lines covered | 91.7% of 3,755 lines | release coverage |
| smoke test on the synthesized netlist | 866 passed, 0 failed | release netlist smoke test |
| 12 core cycles checked on the netlist | 91 headers decided 9 cycles after acceptance, 66 issued in cycle 12 as in the RTL reference, 301 trace records matching the RTL event log | release netlist cycle check |
| four-state run | 53,321 checks, no unknown output; 56 start checks, none at the wrong level | release four-state run |
| models | messages 3,915,155 states in 107 s, pipeline 458,924 in 90 s | release models |

## Known issues closed

These entries stood in the README's known issues until a later release closed them.

The trace wrap run of release 1.1 (172 ms of simulated time) had not finished when release 1.1 was recorded. The wrap of the 16 MiB region under the release load was first shown by release 1.3 (170 ms window, 1,062,482 records at 100.00 MB/s, runs/release-1.3.md), which took 2 h 56 min of the run at 17.5 µs of simulated time a second.

The goodput-aging run of release 1.1 failed: one QP reached the requester's retry limit of 3, which that run used to age entries sooner, while 2,374 entries aged and no duplicate met an aged entry. With the release fault rates four faults in a row on one QP are likely enough to fail such a run by chance. Since release 1.3 the run keeps the limit of 7 and shortens the retry timer to 1.2 ms, for a timeout of 148 ticks (review row V2), and it passed in the release 1.3 run with 2,381 entries aged.

The netlist smoke test of release 1.2 failed on one unanswered request of QP 7. The cause was in the test: after its core reset the smoke test restarts 16 QPs with a 40 us requester time-out, shorter than a QP's wait behind the other three of its port, and the resends kept the port saturated past the 150 us drain (review row V1, runs/netlist-smoke-drain.md). The drain now takes the time-out of a loaded port. The same netlist then passed, and so did the netlist smoke test and the netlist cycle check of release 1.3.

The load runs and the coverage run of release 1.2 were not made, because the Verilator model of the testbench at the default optimization took 79 minutes or more to build. Its main process is one generated file of 28 MB, which is now compiled at -O0, so the model builds in minutes and the load runs are about 15% slower (doc/flow.rst). Release 1.3 made every load run and the coverage run.
