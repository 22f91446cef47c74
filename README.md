# arouca-rnic responder engine prototype

This repository holds the pre-silicon FPGA prototype image of the chip's RoCE v2 responder read and atomic service engine. The engine is written as ASIC RTL (rtl/core) and reaches its SRAMs, clock gates and dividers only through wrappers that have an ASIC face (rtl/wrap/asic) and an FPGA face (rtl/wrap/fpga). The prototype parts that stand in for the chip's ports and host interface are in rtl/proto: four RGMII MACs with their speed bridges, the SDRAM host-memory bridge with two controllers, the USB FIFO host port, the PLLs and the I/O cells. The clock-crossing library is in rtl/common. The target is an LFE5U-85F, speed grade 8, in the CABGA381 package, built with Yosys and nextpnr-ecp5.

The documents in doc/ form the reference manual: the specification, the internal formats, the interface (ports and registers), clocking and resets, the pin and bank plan with the interface timing budgets, the memory bridge, the trace unit, the build flow, verification and the design review table.

## Build and test

The test command is

    .ci/run

which checks the tools, then runs `make ci`: lint with the pin, register-table and trace-code checks, the unit testbenches, the host program's unit tests and its bring-up script against the simulation, the trace decoder's tests, the short top-level test on both wrapper faces in Icarus and on the FPGA face in Verilator, with the comparison of the core event logs across faces and simulators, the trace of a short test checked against its core event log, the planted-fault runs, and synthesis with packing for the device beside the simulations. It ends with a line `ci: N passed, N failed`.

Runs outside CI:

| Command | Result |
|---|---|
| `make pnr SEED=n` | full-size place and route on one seed, with the timing, hold and clock-crossing checks, a placement picture and the bitstream |
| `make seeds` | seeds 1 to 4 side by side |
| `make directed` | the directed top-level tests and the model cases of tests/cases (Icarus, FPGA face), with a summary line each |
| `make model` | the Murphi models of the replay protocol (Debian package rumur) |
| `make goodput SIMULATOR=verilator SIM_SEED=n` | the release load on all four ports with every fault kind injected |
| `make link-loss-load`, `make atomic-load` | link loss under the release load, and the long form of the line-rate atomic test |
| `make goodput-aging` | the release load on seed 3 with a short aging timeout, so that thousands of entries age |
| `make trace-load`, `make trace-wrap` (with `SIMULATOR=verilator`) | every trace event captured under the release load with the spill at its limit, for 40 ms and for 170 ms, which wraps the trace region |
| `make sdram-hold` | the 100 ms SDRAM-domain reset at the top level (Verilator, about an hour) |
| `make release` | every release run side by side: seeds, coverage, netlist smoke test, four-state run, models, goodput on two seeds, the aging run, link loss, atomic load and the two trace runs |

The tools are the installed Yosys 0.69 (with synth_ecp5), nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046, Icarus Verilog 13, rumur and Python 3.

## Release 1.0

Release 1.0 is commit edca816. `make release` ran once on a fresh clone of it into an empty build folder (runs/release-1.0.md), and every figure below comes from that run unless the row says otherwise.

| Target of the specification | Figure | Run |
|---|---|---|
| LFE5U-85F, grade 8, CABGA381, about 54,000 LUTs, no multipliers | 52,232 logic LUT4, 37,509 FF, 150 of 208 EBR, no multiplier | release synthesis |
| every clock met, hold too, on the committed seed and one of three others, all four reported | every clock met on seeds 1 to 4, no hold violation reported; core_clk 55.60 to 58.45 MHz (50), sdram_clk 151.22 to 164.72 (125), tx_clk 142.98 to 149.32 (125), host_clk 88.30 to 104.33 (60), rx_clk 153.87 or more (125) | release seeds 1 to 4 |
| every clock crossing listed, synchronized and bounded in the routed delays | 1,476 nets, worst 2.13 ns against 8 ns, on all four seeds; crossing list in doc/clocking.rst | release seeds 1 to 4 |
| bitstream packs | written for all four seeds | release seeds 1 to 4 |
| every port has its pin and I/O standard | 188 pins, check_pins 0 faults | `make lint` |
| each external interface has a timing budget, assumed figures marked | every budget closes with positive margin on the committed I/O cells (doc/pins.rst) | runs/io-budgets.md |
| 95% of the MTU goodput (109.95 MB/s) on all four ports at once, 256 QPs, duplicates and losses injected | seed 1: 112.46 to 113.08 MB/s; seed 2: 111.92 to 113.43 MB/s; at least 31 of each fault kind per port in 40 ms | release goodput seeds 1 and 2 |
| a PHY that loses link mid-response stalls no other port, its QPs recover | ports 0, 2, 3 at 115.37 to 115.71 MB/s with port 1 down 1.5 ms, all 64 port-1 QPs completed | release link loss (started by hand, see the record) |
| overload drops whole frames and counts them | **not met in release 1.0**: 2 of 7,337 frames lost uncounted in the long atomic load; fixed after the release (known issue 6) | release atomic load |
| 12 core cycles from header accept to fetch issue, hit or miss | asserted by the core monitor on every such header in every RTL test and load run | every RTL run |
| same testbench passes on both wrapper faces | smoke test 1,625 passed on each face, 3,610 core events identical in Icarus and Verilator | `make sim`, CI on the release 1.1 tree |
| 90% of RTL lines covered | 91.3% of 3,548 lines | release coverage |
| smoke test on the synthesized netlist | 908 passed, 0 failed, after the PLL model fix of commit 4eee5c5 (the release run stopped at its model comparison) | release netlist, run again |
| four-state run with no unknown control output after reset | 53,322 checks, no unknown; no strobe at its active level from configuration | release four-state run |
| replay protocol model-checked, each model under five minutes | messages 7,947,734 states in 101 s, pipeline 189,084 in 15 s (the release run stopped the message model at 300 s under load; run again alone) | `make model` on the release tree |
| each reset alone, in mid-traffic, with an access in the first cycle after it | short_resets passes on both faces on the release 1.1 tree; on commit edca816 it failed on the chance placement of the SDRAM reset's access (runs/release-1.0.md) | `make directed` |
| CI within twenty minutes, planted faults caught | see the CI row of the status table | `.ci/run` |

## Release 1.1

Release 1.1 adds ring-entry aging to the ring manager (a stamp table through the SRAM wrapper, per-port 64 us ticks that run only while the port can deliver, a fixed-schedule sweep, aged marks applied at cycle 8, the 15-bit AGING_TIMEOUT register, counters and a trace event), the receive-bridge fix that followed release 1.0, the shortened acceptance path and packet-slot enable (runs/pnr-09-acceptance.md), and the load runs with aging on and the trace spilling. Release 1.1 is commit 6d6ac25, and `make release` ran once on a fresh clone of it into an empty build folder (runs/release-1.1.md). Its model and load runs failed at first on the machine and the flow (rumur missing, a relative link to the shared Verilator model) and were run again in the same clone, as the record says. It is closed again on the same pins, constraints, clocks and device.

| Target | Figure | Run |
|---|---|---|
| aging grows the ring manager by under a tenth | validator synthesized alone: +911 LUT4, 9.6% of its 9,500 estimate; 3 EBRs (known issue 16) | runs/aging.md |
| every clock met, hold too, all four seeds reported | every clock met on seeds 1 to 4, no hold violation reported; core_clk 62.24, 62.94, 53.94 and 55.93 MHz (50), sdram_clk 141.88 or more, tx_clk 139.86 or more, host_clk 102.47 or more, rx_clk 140.39 or more; bitstreams written | release seeds 1 to 4 |
| core_clk at 55 MHz or more on every seed | **not met on seed 3** (53.94 MHz, known issue 1) | release seeds 1 to 4 |
| crossings bounded in the routed delays | 1,478 nets, worst 2.43 ns against 8 ns, on all four seeds | release seeds 1 to 4 |
| utilization | 53,428 logic LUT4, 38,126 FF, 153 of 208 EBR, no multiplier; no conflicting driver or latch in the synthesis log | release synthesis |
| 95% of the MTU goodput on all four ports, aging at its operating timeout | seed 1: 112.46 to 112.92 MB/s; seed 2: 112.03 to 113.66 MB/s; 1,262 and 1,295 entries aged, no duplicate dropped on an aged match | release goodput seeds 1 and 2 |
| entries aging in their thousands under load | 2,374 entries aged at a timeout of 158 ticks, ports at 111.82 to 113.92 MB/s; **the run failed** on one QP that reached the shortened retry limit of 3 (known issue 19) | release goodput-aging |
| trace spill at its 100 MB/s limit under the release load | 99.99 MB/s, 6.250 million records a second for 40 ms, ports at 112.61 to 113.51 MB/s; 259,291 records and 194,299 counted drops add up to the 453,590 events taken; SDRAM 568.57 MB/s, 56.9% of its peak | release trace load |
| 160 ms of capture, the 16 MiB region wrapped | **not recorded**: the 172 ms run had not finished when the release was recorded (known issue 17) | release trace wrap |
| a lost link stalls no other port, its QPs recover | ports 0, 2, 3 at 115.37 to 115.71 MB/s with port 1 down 1.5 ms, all 64 port-1 QPs completed | release link loss |
| overload drops whole frames and counts them | 7,331 frames sent to the atomic port, 7,174 committed, 157 dropped whole and counted; 1.000 million atomics a second | release atomic load |
| 90% of RTL lines covered | 91.6% of 3,709 lines | release coverage |
| smoke test on the synthesized netlist | 908 passed, 0 failed | release netlist smoke test |
| four-state run | 53,322 checks, no unknown output; 56 start checks, none at the wrong level | release four-state run |
| models with aging, each under five minutes | messages 3,915,155 states in 107 s, pipeline 458,924 in 82 s | release models, run again |

The release 1.1 commit carries a flaw of the shortened acceptance path, found after it (known issue 18, review row R37) and fixed in release 1.2.

## Release 1.2

Release 1.2 clears the open defects and test weaknesses of release 1.1 and adds the host program, the trace decoder and the bring-up chapter: the QP-error drop at a rearm, containment of one uncorrectable word in the scheduler's rows, list links and executor commands, the host window rules against atomics, the trace region and core resets, tests that fail on the faults they name, the 12-cycle check on the netlist through the trace, and the fix of the release 1.1 host-command flaw. Release 1.2 is commit 89b7506, and `make release` was started once on a fresh clone of it beside the release 1.1 load runs (runs/release-1.2.md). Its load and coverage runs were stopped before their Verilator models had finished building.

| Target | Figure | Run |
|---|---|---|
| every clock met, hold too, all four seeds reported | every clock met on seeds 1 to 4, no hold violation reported; core_clk 59.68, 58.29, 53.82 and 55.30 MHz (seed 3 below the 55 MHz aimed at, known issue 1), sdram_clk 141.28 or more, tx_clk 143.91 or more, host_clk 93.07 or more, rx_clk 149.50 or more; bitstreams written | release seeds 1 to 4 |
| crossings bounded in the routed delays | 1,815 nets, worst 2.04 ns against 8 ns | release seeds 1 to 4 |
| utilization | 53,882 logic LUT4, 38,191 FF, 153 of 208 EBR, no multiplier; no conflicting driver or latch | release synthesis |
| each defect and weak test has a test seen failing without its fix | every item, review rows E1 to E4, R33 to R37, R4, R22 and R24; 39 of 39 directed tests and cases pass | runs/defects.md, runs/host-window.md, runs/test-strength.md, `make directed` on commit cb7a7ac |
| ecc test in Verilator | 183 passed, 0 failed, event log identical to Icarus | runs/test-strength.md |
| 12 core cycles checked on the netlist | check_trace_cycles on the netlist of commit e0d6a55 passed, and failed on a netlist with one register added; **not run in the release run**, which stopped at the netlist smoke test | runs/netlist-cycles.md |
| smoke test on the synthesized netlist | **failed**: 898 passed, 1 failed, one QP's request never answered (known issue 22) | release netlist smoke test |
| four-state run | 53,321 checks, no unknown output; 56 start checks, none at the wrong level | release four-state run |
| models | messages 3,915,155 states in 101 s, pipeline 458,924 in 111 s | release models |
| release load, link loss, atomic load, trace runs, coverage | **not made** (known issue 23) | |
| host program and trace decoder against the simulation | host_script 505 passed; trace decoder and trace-against-event-log check in CI | CI |

## Release 1.3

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

## Status

| Item | State | Figure | Source |
|---|---|---|---|
| Specification, interface, clocking, pins, floorplan, memory, trace, flow, bring-up guide, review table | written | rows R1 to R37, A1 to A10, E1 to E4, V1 and V2 | doc/ |
| Replay protocol models, with ring-entry aging | pass | messages 3,915,155 states in 107 s, pipeline 458,924 states in 90 s | release 1.3 run, commit 00e3f3c (runs/model.md) |
| Unit testbenches | pass | 14 benches, 42 runs (Icarus on both faces and Verilator) in CI | CI on commit cc859d8 |
| Top-level smoke test | pass on both faces, Icarus and Verilator | 1,553 passed, 0 failed on each face; the Verilator FPGA face and its event comparison run in CI | `make sim` on commit 6b1ff5c; CI on commit cc859d8 |
| Directed tests and model cases | 39 of 39 pass | every test and case of `make directed`, among them short_resets, ecc, qp_error_rearm, aging_window, the three host window tests, host_script, trace_cycles, atomic_load and case rearm_atomic_issue | directed runs on commit 5358246 (runs/release-1.3.md) |
| Host program (host/arouca.py), against the simulation | pass, run against the simulation only | bring-up script of 53 lines in host_script: 465 replies and 39 expectations checked, 504 passed, 0 failed, in Icarus and Verilator on the FPGA face; 25 unit tests pass | `make host-script`, `make host-unit`, commit 75f376e (runs/host-script.md) |
| Host program on a board | not run | no board was available, so the device node, MDIO with a real PHY and a real FIFO bridge are untested | |
| Register table (host/registers.tsv) against the RTL decode and doc/ | pass | 140 rows agree; the table with MR_LENGTH moved fails as it must | `make lint` |
| Release load, link loss, coverage, four-state, netlist smoke test | release 1.3: every run passes, the 170 ms trace wrap among them | see the release 1.3 table | runs/release-1.3.md |
| Full-size place and route | every clock met on seeds 1 to 4 of releases 1.0, 1.1, 1.2 and 1.3; core_clk below 55 MHz on seeds 2 and 3 of release 1.3 | see the release tables | runs/release-1.0.md to runs/release-1.3.md |
| Planted faults | pass | 16 rows, 14 caught and two shown equivalent | CI, commit cc859d8 |
| CI (`.ci/run` on a fresh clone) | passes | 14 passed, 0 failed in 14 min 8 s | runs/ci.md, commit cc859d8 |

## Known issues

1. core_clk keeps 4 to 28% of margin on the release seeds (55.60 to 58.45 MHz on release 1.0, 53.94 to 62.94 on release 1.1, 53.82 to 59.68 on release 1.2, 51.79 to 64.05 on release 1.3, against 50), less than the third that the out-of-context practice asks for, and the 55 MHz aimed at is missed on seed 3 of releases 1.1 and 1.2 (53.94 and 53.82 MHz) and on seeds 2 and 3 of release 1.3 (51.79 and 54.98 MHz). Three changes were made, each aimed at the worst paths of the seeds before it: the validator's interlock and rearm checks are taken a cycle ahead and the scheduler's packet slots load while empty (runs/pnr-09-acceptance.md), and the counters of the validator, the scheduler and the executor count from a register in their unit (runs/release-1.3.md). Each took its registers off the worst paths, and the worst paths moved to other long routes: on release 1.3 from the validator's cycle-parity flop to the ring pick (seed 2) and between the scheduler's turn and the validator's generation table (seeds 1 and 3), with 14.9 to 16.0 ns of routing on every worst path. The best worst seed stays that of release 1.1 (53.94 MHz). Replicating the parity flop per unit and placing the scheduler beside the generation table have not been tried. Registering the handshakes between core units made core_clk slower (runs/pnr-08-core-boundaries.md).
2. Router2 never routed this design (it levelled off near 3,600 overused wires), so the flow uses router1, which takes 24 to 60 minutes a seed with four seeds side by side (runs/pnr-06-router1.md). The placer's timing estimates were up to 64% below the routed figures and are no guide to closure.
3. Hold is checked only as nextpnr checks it, and nextpnr-ecp5 models the global clock network with zero skew.
4. Verilator 5.046 drops a clock edge for part of the design when a process that waits on that clock suspends again in the time step in which another process has already moved it. Waiters whose trigger sits in the upper 32 bits of a trigger word miss the edge, as do processes sensitive to any change of the signal (runs/verilator-race.md). The former PLL model made the shifted SDRAM clock with two such processes, which stopped the SDRAM clock pin after unrelated testbench changes. The PLL model now places every edge from one process, no model waits on a design clock and then on a delay, and CI compares the Verilator and Icarus event logs. A test that waits on core_clk directly after a host command, whose task ends with a 1 ps delay, is still exposed. Verilator 5.046 also keeps a forced value after `release` on a port tied to a constant, so the ecc test forces its inject ports back to zero before releasing them. With that, the extended ecc test passes in Verilator on the FPGA face (183 passed, 0 failed, built at -O0 as in CI) with a core event log identical to Icarus (runs/test-strength.md).
5. The netlist smoke test leaves out the core monitor, the scenario replay and mr_atomics, whose probes into the core have no net in the netlist. The pipeline timing is checked on the netlist only through the trace of trace_cycles: every header decided in cycle 9, its command-path issue put in cycle 11, and the fetch request of every read packet so loaded and every atomic command issued in cycle 12, against the issue and atomic counts and the event log of an RTL run (runs/netlist-cycles.md). The packet command itself (pkt_valid) is not traced, only the scheduler's load of it in cycle 11, so a register between that load and pkt_valid would pass. A fetch request with COMMAND set has no allowance for the memory bridge's ready, because the scheduler loads a read from its command only into a free fetch output, so the check owes no fetch in cycle 12 to a read listed for a turn. Fetch requests of turns and the later requests of a packet are matched with the event log in order but have no fixed distance to check. In RTL the core monitor accepts pkt_valid in cycle 12 in place of the fetch of a read, so of the RTL tests only the trace check of trace_cycles sees a fetch request issued late (runs/netlist-cycles.md). The core event log written from the netlist's trace holds only the header, command, atomic and packet fields that the trace carries.
6. In the release run of commit edca816 the long form of atomic_load failed: two of 7,337 frames of the atomic port were neither committed nor counted as dropped. The receive bridge judged room for a new frame from a view of its frame-status FIFO two clocks old, and a pending drop count could take the last entry as a frame started, which then left without status or count. The fix (commit 6eed9a1, runs/load-tests.md) writes a drop count alone only while two entries are free. It is part of release 1.1, not of release 1.0.
7. At the fault rates first fixed for a 20 ms window (9,216 request and 1,216 response faults per 65,536 frames) the goodput test fell below the bound on two ports of each seed (108.08 to 111.56 MB/s), because each lost response costs about two packets of wire time and each late duplicate read request rewinds its QP. The release rates are half these over a 40 ms window, which draws the same counts (doc/verification.rst, runs/load-tests.md).
8. Test weaknesses: the case rearm_atomic_race passes with the rearm guard removed, because the offset of a host line counts to the FIFO model and its rearm reaches the validator after the atomic has issued. rearm_atomic_issue holds the rearm at the validator instead and fails on a guard counting from issue (runs/test-strength.md). For the same reason the rearm of rearm_racing_header reaches the validator 78 cycles after the header of the QP in error, so that case does not race the header at all. Held to the header's cycle 5, the rearm still passes on a validator without the interlock on host commands, because the rearm writes the QP state in its own cycle 10, after the header, and a header of a QP in error writes nothing, so no test shows finding R9 failing. Every reset of short_resets finds its access on the first try, but the access at the release of a software core reset cannot be made, because the host port executes commands in order, so that access is tested with the reset forced at its synchronizer, and the host reset alone is still forced there, since it has no other source than the button. trace_reset cuts one stripe in four SDRAM resets. aging_window reaches the cycle in which an aging answer and a reallocation of its slot meet only with the scheduler's turns held by a testbench force, and a long replay after a DUPLICATE command is checked only at the ports of ring_aging.
9. An MR write completes only after every read beat checked under the old MR epoch has returned. The epoch is shared by all MRs, so an MR write also waits for reads of other MRs, up to 14.5 us in mr_window.
10. LUT figures above the customer's estimates, which are neither padded nor cut, in the release 1.0 synthesis (then releases 1.1, 1.2 and 1.3, in parentheses): validator 13,362 (13,760, 12,864, 12,225) against 9,500, scheduler and fetch engine 5,678 (7,028, 7,051, 6,955) against 4,500, atomic executor 3,524 (3,335, 3,392, 3,390) against 1,800. The parser header queues take 8 EBRs against 4, because a SECDED row is 72 bits wide, and the scheduler 10 against 4. Units are counted by cell name, and a few hundred LUT4 move between units from one synthesis to the next. The fetch and atomic trace events take the whole design from 53,986 to 54,509 logic LUT4, over the table's total of 54,100. Synthesized alone, the trace unit grows by 186 LUT4 (its issue queues in 27 DPR16X4 cells) and the fetch engine by 91 (runs/netlist-cycles.md).
11. Uncorrectable errors in the scheduler's tables and the executor's command queue are contained for one damaged word (specification chapter, memory errors), but two damaged words are not: both words of one context row leave the list and parked count as decoded, and words 0 and 2 of one executor command still stop the executor until a core reset. A NAK owed after a damaged word 1 of a context row carries the cursor PSN as decoded, a damaged connection row puts its QP in error with no NAK, and a poisoned result for a QP whose cursor is not known (after an overrun) carries a PSN that is not the cursor's. The forced inject ports of the connection table and the command queue do not take effect in Verilator 5.046, so those unit checks run in Icarus only, and the directed tests of these containments are not yet written.
12. The interface budgets close only with their assumed figures (marked in doc/pins.rst): 25 ps per delay tap with a spread of 15%, the PHY in its RGMII-ID mode, and datasheet-typical PHY, FIFO and SDRAM figures.
13. A memory write through the host window that a core reset cuts off is answered with status 1 and not issued again, so the word holds either its old value or the value written and the host must read it back to know which. An exact second issue would need the SDRAM side to report across the core reset whether the write reached the device (runs/host-window.md). Host window writes into the trace region are refused with status 1 at all times, also while the trace unit is idle, so the host cannot clear the region. A host window write to a word that an atomic holds waits in the memory bridge until the atomic's write is acknowledged, and the registered compare adds one core cycle to every host window access.
14. The Murphi models leave out two QPs sharing the arbiter, MR writes, the scheduler's QP-error port and ECC errors, the pipeline model uses one-packet reads and a 2-bit PSN, and for aging they have no time: no stamps, ticks, outage gating, timeout width or wrap. The sweep's clear of marks at timeout zero is modelled but not checked (runs/model.md).
15. The synthesis check catches a unit that synthesis empties only below a quarter of its estimated LUT4, so a partial loss of logic goes unseen (runs/pnr-05-ring-ahead.md).
16. The aging change grows the validator by 911 LUT4, 9.6% of its 9,500 estimate, and takes 3 EBRs where the plan expected one or two. An aging answer that arrives in the same cycle as a duplicate's lookup read or another QP's command is not recorded, so that entry never ages (the safe direction). Counter 96 counts them: 1 to 3 in each 40 ms load run of release 1.1, against 1,262 to 2,374 entries aged. A stored single error in a stamp word is counted at every sweep visit until the word is rewritten. A duplicate dropped on an aged match has no counter of its own (counter 56 also counts duplicates that match nothing), so the load tests count them at the validator's pick.
17. The trace wrap run of release 1.1 (172 ms of simulated time) had not finished when release 1.1 was recorded. The wrap of the 16 MiB region under the release load was first shown by release 1.3 (170 ms window, 1,062,482 records at 100.00 MB/s, runs/release-1.3.md), which took 2 h 56 min of the run at 17.5 µs of simulated time a second.
18. The release 1.1 commit takes the host command's interlock and rearm checks from the command's previous qp in the first cycle after the register bus loads a new one, so in that cycle a rearm can pass the executor guard or the interlock (review row R37, runs/pnr-09-acceptance.md). No release 1.1 run issued a rearm in that position. Release 1.2 takes the checks from the values that load with qpc_valid.
19. The goodput-aging run of release 1.1 failed: one QP reached the requester's retry limit of 3, which that run used to age entries sooner, while 2,374 entries aged and no duplicate met an aged entry. With the release fault rates four faults in a row on one QP are likely enough to fail such a run by chance. Since release 1.3 the run keeps the limit of 7 and shortens the retry timer to 1.2 ms, for a timeout of 148 ticks (review row V2), and it passed in the release 1.3 run with 2,381 entries aged.
20. The host program and the bring-up guide have run only against the simulation. The device node transport, MDIO with a real PHY and a real FIFO bridge are untested. The trace configuration registers keep and read back all 32 bits, against the register map's rule that unused bits read 0, so the register check skips their masks. A script cannot act on a value that it reads, so it uses fixed waits tuned to the simulation.
21. The release load alone makes about 0.56 million header, ring and scheduler events a second (8.96 MB/s of spill), and by the count of the trace chapter its fetch requests and atomic commands add 1.33 million, for about 30.6 MB/s in all. The trace runs therefore still add wrong-port filler requests that the validator drops, which delay a real request by at most one frame. trace_load and trace_wrap have not been run since the fetch and atomic events were added, so the added rate is computed and not measured. compare_trace refuses a capture with gap markers, so the trace is compared with the core event log only on captures without loss. The capture state, the triggers and TRACE_COUNT see a fetch request or atomic command in the cycle in which it is recorded, so one issued before a stop and still queued is left out without a gap marker. One lost at a full issue queue is counted as a drop but not against TRACE_COUNT, and it cannot trigger. By the count of the trace chapter the release load loses none there, which no trace run has measured yet.
22. The netlist smoke test of release 1.2 failed on one unanswered request of QP 7. The cause was in the test: after its core reset the smoke test restarts 16 QPs with a 40 us requester time-out, shorter than a QP's wait behind the other three of its port, and the resends kept the port saturated past the 150 us drain (review row V1, runs/netlist-smoke-drain.md). The drain now takes the time-out of a loaded port. The same netlist then passed, and so did the netlist smoke test and the netlist cycle check of release 1.3.
23. The load runs and the coverage run of release 1.2 were not made, because the Verilator model of the testbench at the default optimization took 79 minutes or more to build. Its main process is one generated file of 28 MB, which is now compiled at -O0, so the model builds in minutes and the load runs are about 15% slower (doc/flow.rst). Release 1.3 made every load run and the coverage run.
