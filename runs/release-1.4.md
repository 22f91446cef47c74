# Release 1.4: core_clk margin, the cycle-12 trace on the netlist, and the last weak checks

Release 1.4 is commit bf3054b. It starts from release 1.3 (commit 00e3f3c) and adds:

- a copy of the validator's cycle parity for each ring column, for the shared ring selects and for the aging unit, and the fetch engine's generation copy read in every cycle, which took the worst core_clk seed from 51.79 to 59.35 MHz in the attempts before the release (runs/pnr-10-replication-floorplan.md, known issue 1),
- the floorplan script that binds a region table before placement, with the image's table empty and the two plans tried kept as tables of their own (doc/floorplan.rst),
- trace events for the fetch request and the atomic command, queued for stream 0 with their wait in a DELAY field, masked and filtered as they enter the queues, and the netlist cycle check of cycle 12 for both (review rows V5 and T1 to T8, runs/netlist-cycles.md),
- the cycle-by-cycle account of the host-command interlock and the case rearm_in_header_window (review row R9), the synthesis check against the last release's unit sizes (row V3) and the containment table of known issue 9 (row V4),
- the host program's `wait` command, used by the bring-up script for PLL lock, SDRAM ready, link up and trace stop, trace configuration registers whose unused bits read 0, and host window writes into the trace region while the trace unit is disarmed, idle and drained (rows R38 to R40, runs/host-script.md).

## Tests on the release tree

On commit bf3054b all 40 directed tests and model cases passed (Icarus, FPGA face, three at a time beside the release run), among them case rearm_in_header_window (25 passed), trace_cycles (289), host_script (507), host_write_trace (811), ecc (183) and atomic_load (5,369). The trace unit's bench passed on both faces and in Verilator (104 checks each). CI passed on commit 011f91f, whose RTL is that of bf3054b, in 16 min 29 s beside the release run (runs/ci.md).

## Release run

`make release` ran from 05:01 on a fresh clone of bf3054b into an empty build folder, sharing the 15-core machine with the directed tests, two CI runs and, from 05:30, four place-and-route runs of the crossing floorplan on the release netlist (runs/pnr-10-replication-floorplan.md). The tb_top model for the load runs built in 7.6 minutes.

Synthesis gives 54,328 logic LUT4 (46,220 LUT4, 3,731 CCU2C, 323 DPR16X4), 38,386 FF and 153 of 208 EBR, no multiplier, 342 LUT4 and 166 FF more than release 1.3. The synthesis check passed every unit within its band against flow/synth_reference.tsv, the largest move being the parser of lane 0 (-5.4% LUT4).

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 61.66 | 58.98 | 60.46 | 58.94 |
| sdram_clk | 125 | 149.57 | 143.49 | 154.80 | 157.58 |
| tx_clk | 125 | 149.37 | 148.59 | 148.52 | 147.78 |
| host_clk | 60 | 103.25 | 84.16 | 108.14 | 108.87 |
| rx_clk 0 to 3 | 125 | 157.28 to 176.74 | 141.98 to 185.05 | 167.53 to 190.26 | 143.47 to 188.71 |

Every seed meets every clock with no hold violation reported, the crossing check passes on each (1,191 gray-pointer nets, the worst routed in 1.90 to 3.71 ns against 8 ns), and ecppack wrote each bitstream. The placement of seed 2 is in runs/pictures/release-1.4-seed2-placement.png, and doc/floorplan.rst gives the spread of each unit on it.

Every seed is above the 55 MHz aimed at, the worst being seed 4 at 58.94 MHz, 17.9% above the 50 MHz clock, which is still less than the third of margin that the out-of-context practice asks for (known issue 1). The census of the 20 worst core_clk endpoints of each seed (`python3 scripts/worst_paths.py build/pnr-{1,2,3,4}`) finds the worst paths spread over four causes, none shared by all seeds:

```
pnr-1: nextpnr 61.66 MHz  16.39 ns  81% routing  scheduler -> trace          qerr_pop flop (75,55) to the trace unit's fetch queue (4,60)
pnr-2: nextpnr 58.98 MHz  17.19 ns  64% routing  validator -> validator      ring column 1 EBR (105,82) to its decode (19,81)
pnr-3: nextpnr 60.46 MHz  17.53 ns  53% routing  validator -> register bus   aging row memory (13,41) into a counter group's carry chain (108,52)
pnr-4: nextpnr 58.94 MHz  17.07 ns  86% routing  validator -> memory bridge  a cycle-parity copy (114,60) to the bridge's write request (40,60)
paths by start and end unit: 38 validator -> validator, 20 validator -> register bus, 19 validator -> memory bridge,
                             2 scheduler -> validator, 1 scheduler -> trace
```

The census uses its own delay model, which puts seed 3 at 57.05 MHz where nextpnr gives 60.46 MHz, so it ranks paths but does not replace nextpnr's figure. Each worst path crosses 70 to 90 columns of the die in one or two nets, so the limit stays placement, as in release 1.3.

The load runs:

| Load run | Figures | Result |
|---|---|---|
| goodput, seed 1, aging at 345 ticks | 112.46, 112.64, 112.90, 112.92 MB/s; 1,262 entries aged, no duplicate on an aged entry, counter 96 at 1 | pass, 28,009 checks |
| goodput, seed 2, aging at 345 ticks | 112.77, 112.03, 112.92, 113.66 MB/s; 1,296 aged, counter 96 at 3 | pass, 27,946 checks |
| goodput-aging, seed 3, 148 ticks, 1.2 ms timer, limit 7 | 113.74, 112.46, 112.69, 113.08 MB/s; 2,381 aged, no duplicate on an aged entry | pass, 27,995 checks |
| trace load, 40 ms | 112.38, 113.12, 112.84, 112.35 MB/s; spill 100.00 MB/s, 6.250 million records a second; SDRAM 568.55 MB/s, 56.9% of its peak; 267,996 records and 12,207 gap markers counting 253,296 against 521,292 events taken | pass, 28,030 checks |
| trace wrap, 170 ms | 112.46, 112.89, 112.90, 112.36 MB/s; spill 100.00 MB/s, the 16 MiB region wrapped and read back whole in time order; 6,680 entries aged | pass, 99,072 checks |
| link loss | ports 0, 2, 3 at 115.71, 115.37, 115.71 MB/s with port 1 down 1.5 ms, all 64 port-1 QPs completed | pass, 7,221 checks |
| atomic load | 7,332 frames sent to the atomic port, 7,163 committed, 169 dropped whole and counted, none lost | pass, 24,004 checks |

The goodput, aging, link-loss and atomic-load figures equal those of release 1.3 to the last digit: the traffic does not see the parity copies, the generation read enable or the trace changes. The trace load takes 521,292 events where release 1.3 took 453,592 in the same window, the difference being mostly the fetch requests and atomic commands. Its core monitor counted 67,451 fetch requests and 376 atomic commands for 23,057 packets in 52 ms of simulated time, 2.93 fetch requests a packet, which at the release load's 441,600 packets a second is 1.29 million a second, against the 1.32 million of the trace chapter's count.

The netlist smoke test passed (866 passed, 0 failed), and the cycle check then ran on the netlist: every one of 85 headers was decided 9 cycles after acceptance, 62 issued in cycle 12 as in the RTL reference, 59 fetch requests from a command and 18 atomic commands were issued in cycle 12, and 491 trace records (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet) matched the RTL event log. Three reads were listed for a turn and not issued in cycle 12, as the trace chapter allows.

```
check_trace_cycles: issued in cycle 12: 1 access_nak, 4 dup_match rewind, 56 new_read, 1 seq_nak
check_trace_cycles: not issued in cycle 12: 3 new_read
check_trace_cycles: issued in cycle 12: 59 fetch requests from a command, 18 atomic commands
check_trace_cycles: 85 headers decided 9 cycles after acceptance, 62 issued in cycle 12, 59 fetch requests and 18 atomic commands in cycle 12
compare_trace: 491 trace records match the event log (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet)
```

The models passed (messages 3,915,155 states in 115 s, pipeline 458,924 in 98 s). The four-state run gave 53,321 checks with no unknown output and 56 start checks on the RTL and 22 on the netlist, none at the wrong level. Coverage is 91.7% of 3,817 RTL lines.

The trace wrap run captured every event for a 170 ms window, the spill held its limit for all of it and the 16 MiB region wrapped, and the capture was read back from its oldest stripe in time order:

```
spill: 1062508 records, 6.250 million a second, 100.00 MB/s against 100 MB/s; pointer 7030600 to 7066e00; 1038972 records dropped in the window
SDRAM: 568.53 MB/s moved over both devices, 56.9% of the 1,000 MB/s peak; data on 56.9% of device A's cycles and 56.9% of device B's
trace read back from stripe 1361, 1048576 of 1048576 slots: 1000751 records, 47812 gap markers counting 1011807, 13 pads; drop total 1048215, 2090870 events taken
aging: timeout 345 ticks (22080 us), 6680 entries aged, 0 duplicates dropped without a match, 0 of them on an aged match, 5 aging answers not recorded
99072 passed, 0 failed
```

It ran 183 ms of simulated time in 2 h 36 min (21.5 µs a second), and `make release` ended with status 0 after 173 minutes.

## Before and after

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| logic LUT4 | 53,986 | 54,328 |
| FF | 38,220 | 38,386 |
| EBR | 153 | 153 |
| core_clk, seeds 1, 2, 3, 4 (MHz) | 56.41, 51.79, 54.98, 64.05 | 61.66, 58.98, 60.46, 58.94 |
| worst core_clk seed | 51.79 | 58.94 |
| crossing check, nets and worst routed delay | 1,475, 2.59 ns | 1,191, 1.90 to 3.71 ns |
| netlist cycle check | cycle 9 and 11, 66 of 66 issues in cycle 12 | cycles 9, 11 and 12, 62 of 62 issues, 59 command fetches and 18 atomic commands in cycle 12 |
| directed tests and cases | 39 of 39 | 40 of 40 |
| trace events taken in the trace load | 453,592 | 521,292 |
| coverage | 91.7% of 3,755 lines | 91.7% of 3,817 lines |

## What was not run or not met

- core_clk keeps 17.9 to 23.3% of margin, above the 55 MHz aimed at on every seed but short of the third that the out-of-context practice asks for (known issue 1).
- The crossing floorplan was placed and routed again on the release netlist beside the release run, with no time limit. Seed 3 routed at 62.40 MHz (60.46 without regions). Seeds 1, 2 and 4 were still routing after 3.6 hours, with 12,000 to 48,000 arcs left, where the release seeds had finished in 1.9 to 2.8 hours, and were stopped when this record was written (runs/pnr-10-replication-floorplan.md).
- The issue queues' losses are not counted apart from the trace unit's other drops, so the trace runs do not measure them (known issue 16).
- No board was available, so the host program's waits ran against the simulation only.

## Known issues closed

These entries stood in the README's known issues of release 1.3 and are closed by release 1.4, in whole or in the part given.

Known issue 15 of release 1.3, closed: "The synthesis check catches a unit that synthesis empties only below a quarter of its estimated LUT4, so a partial loss of logic goes unseen." The check now compares every unit with the last release's synthesis (review row V3). Its own limits are in the present known issues.

Part of known issue 5 and of known issue 21 of release 1.3, closed: "The trace does not carry the fetch request of cycle 12 or the atomic command, so a delay between the scheduler's packet load and the fetch engine's request, or of the atomic command alone, would pass." Both are traced, and the netlist cycle check failed on netlists with either a register late (runs/netlist-cycles.md).

Part of known issue 13 of release 1.3, closed: "Host window writes into the trace region are refused with status 1 at all times, also while the trace unit is idle, so the host cannot clear the region." They are now accepted while the trace unit is disarmed, idle and drained (review row R40).

Part of known issue 20 of release 1.3, closed: "The trace configuration registers keep and read back all 32 bits, against the register map's rule that unused bits read 0, so the register check skips their masks. A script cannot act on a value that it reads, so it uses fixed waits tuned to the simulation." The registers keep their defined bits only and the register check covers their masks (row R39), and the bring-up script waits on register fields with a time-out (row R38).

## Against the targets

The README's table of release 1.4, as it stood until release 1.5:

| Target | Figure | Run |
|---|---|---|
| every clock met, hold too, all four seeds reported | every clock met on seeds 1 to 4, no hold violation reported; core_clk 61.66, 58.98, 60.46 and 58.94 MHz (50), sdram_clk 143.49 or more, tx_clk 147.78 or more, host_clk 84.16 or more, rx_clk 141.98 or more; bitstreams written | release seeds 1 to 4 |
| core_clk at 55 MHz or more on every seed | met, worst seed 58.94 MHz; the third of margin of the out-of-context practice is **not met** (known issue 1) | release seeds 1 to 4 |
| crossings bounded in the routed delays | 1,191 nets, worst 3.71 ns against 8 ns | release seeds 1 to 4 |
| utilization | 54,328 logic LUT4, 38,386 FF, 153 of 208 EBR, no multiplier; every unit within its band of the synthesis check | release synthesis |
| 95% of the MTU goodput on all four ports, aging at its operating timeout | seed 1: 112.46 to 112.92 MB/s; seed 2: 112.03 to 113.66 MB/s | release goodput seeds 1 and 2 |
| entries aging in their thousands under load | 2,381 entries aged at 148 ticks, no QP out of retries | release goodput-aging |
| trace spill at its 100 MB/s limit under the release load | 100.00 MB/s for 40 ms with the fetch and atomic events, 521,292 events taken | release trace load |
| 160 ms of capture, the 16 MiB region wrapped | 170 ms at 100.00 MB/s, all 1,048,576 slots read back in time order | release trace wrap |
| a lost link stalls no other port | ports 0, 2, 3 at 115.37 to 115.71 MB/s, all 64 port-1 QPs completed | release link loss |
| overload drops whole frames and counts them | 7,332 frames sent, 7,163 committed, 169 dropped whole and counted | release atomic load |
| 90% of RTL lines covered | 91.7% of 3,817 lines | release coverage |
| smoke test on the synthesized netlist | 866 passed, 0 failed | release netlist smoke test |
| 12 core cycles checked on the netlist | 85 headers decided in cycle 9, 62 issued in cycle 12 as in the RTL, 59 command fetches and 18 atomic commands in cycle 12, 491 trace records matching | release netlist cycle check |
| four-state run | 53,321 checks, no unknown output | release four-state run |
| models | messages 3,915,155 states in 115 s, pipeline 458,924 in 98 s | release models |
| directed tests and cases | 40 of 40 pass | commit bf3054b (runs/release-1.4.md) |
| CI | 14 passed, 0 failed in 16 min 29 s | runs/ci.md, commit 011f91f |
