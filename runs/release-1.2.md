# Release 1.2: open defects, test strength, host program and trace decoder

Release 1.2 is commit 89b7506. It starts from release 1.1 (commit 6d6ac25) and adds:

- a QP-error report dropped when its QP is rearmed or put in error first (review row E1, runs/defects.md),
- containment of one uncorrectable word in the scheduler's context and connection rows, its active-QP list links and the executor's command queue, so that only the affected QP stops (rows E2 to E4),
- host window writes held while an atomic holds their word, refused in the trace region, and issued at most once across a core reset (rows R33 to R35, runs/host-window.md),
- tests that now fail on the faults they name: case rearm_atomic_issue, a deterministic short_resets with a host reset cutting a command and resets from the button, aging_window, the extended ecc test, also in Verilator, and qp_error_rearm (runs/test-strength.md),
- the 12-cycle check on the synthesized netlist through the trace of trace_cycles (row R36, runs/netlist-cycles.md),
- the host program, its register table and check, the trace decoder and the bring-up chapter (runs/host-script.md),
- the fix of the host-command flaw of the release 1.1 acceptance change (row R37, runs/pnr-09-acceptance.md).

## Tests on the release tree

On commit cb7a7ac, whose RTL and testbench are those of 89b7506, every directed test and scenario case passed, 39 of 39 (Icarus, FPGA face, five at a time): among them qp_error_rearm 96, ecc 183, short_resets 990, aging_window 49, host_write_atomic 333, host_write_trace 770, host_write_reset 299, host_script 505, trace_cycles 305, atomic_load 5,369 and case rearm_atomic_issue 23 checks passed, none failed. The smoke test passed on both faces (1,600 passed, 0 failed each, 3,588 core events identical). `make unit` on commit 224dda0, whose RTL is that of 89b7506, passed 42 of 42 runs (14 benches, Icarus on both faces and Verilator).

## Release run

`make release` was started at 17:36 on a fresh clone of 89b7506 into an empty build folder, beside the load runs of release 1.1 on the same 15-core machine. Its load runs hit the same relative-link fault of tb/top/run.sh as release 1.1, and a link `build -> ..` was placed in each load run's folder before its model was built, so that they ran from the release commit unchanged.

Synthesis gives 53,882 logic LUT4 (45,836 LUT4, 3,727 CCU2C, 296 DPR16X4), 38,191 FF and 153 of 208 EBR, no multiplier, with no conflicting driver and no latch, 454 LUT4 and 65 FF more than release 1.1.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 59.68 | 58.29 | 53.82 | 55.30 |
| sdram_clk | 125 | 162.60 | 159.90 | 141.28 | 153.35 |
| tx_clk | 125 | 143.91 | 152.35 | 153.16 | 148.04 |
| host_clk | 60 | 108.40 | 96.87 | 106.13 | 93.07 |
| rx_clk 0 to 3 | 125 | 149.50 to 182.65 | 167.59 to 179.40 | 165.89 to 170.24 | 162.52 to 202.18 |

Every seed meets every clock with no hold violation reported, the crossing check passes on each (1,815 gray-pointer and synchronizer nets, the worst routed in 2.00 to 2.04 ns against 8 ns), and ecppack wrote each bitstream. Seed 3 finished routing at 20:03, after the rest of the record was written, and stays below 55 MHz (53.82 MHz, a path from the scheduler's active-list read port to a builder's pkt_valid flop, 16.19 of 18.58 ns routing). The placement of seed 2 is in runs/pictures/release-1.2-seed2-placement.png.

The longest core_clk paths again end at registers far from the decision that enables them: on seed 2 a counter of the executor, enabled from its result selection and placed near the register bus (17.16 ns, 14.64 of it routing), on seeds 1 and 4 a counter and the event queue of the scheduler, enabled from its apply decision (act_ack):

```
routing  2.01  11.21 Net u_core.u_scheduler.act_ack (37,54) -> (20,45)
routing  2.95  14.34 Net u_core.u_scheduler.apply_data_LUT4_Z_1_A[3] (20,45) -> (89,45)
routing  3.10  17.62 Net u_core.u_scheduler.event_get_LUT4_Z_D[4] (89,45) -> (25,43)
setup  0.00  18.08 Source u_core.u_scheduler.event_get_LUT4_Z_D_TRELLIS_FF_Q_1.M
2.76 ns logic, 15.32 ns routing
```

The models passed (messages 3,915,155 states in 101 s, pipeline 458,924 in 111 s, now that rumur is installed), and the four-state run passed with 53,321 checks, no unknown output, and 56 start checks with none at the wrong level.

The netlist smoke test failed: 898 passed, 1 failed, `FAIL 1285301706: every request completed`, with one request of QP 7 open from PSN 010011 and no packet of it received when the test ended. The netlist run saw two PSN sequence NAKs where the RTL runs of the same commit see one (`NAKs 2 sequence 2 fatal` against `NAKs 1 sequence 2 fatal`), and the PHY models report frames cut by the transmit and core resets of the test as in every run. Its cause has not been found: it may be a recovery that the netlist's different timing leaves unfinished when the smoke test ends, or a difference between the netlist and the RTL in the new logic. Because the flow stops at the smoke test, the 12-cycle check on the netlist (trace_cycles) did not run in this release run; it passed on the netlist of commit e0d6a55 (runs/netlist-cycles.md).

The Verilator models of the testbench for the load runs and for coverage were still compiling after 100 minutes of CPU each (the root evaluation file at the default optimization, on a machine running both releases), and were stopped at 19:37 so that the session could end. The goodput, goodput-aging, link-loss, atomic-load and trace runs and the coverage run of release 1.2 were therefore not made.

## Before and after

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| logic LUT4 | 53,428 | 53,882 |
| FF | 38,126 | 38,191 |
| EBR | 153 | 153 |
| core_clk, seeds 1, 2, 3, 4 (MHz) | 62.24, 62.94, 53.94, 55.93 | 59.68, 58.29, 53.82, 55.30 |
| crossing nets, worst routed delay | 1,478, 2.43 ns | 1,815, 2.04 ns |
| directed tests and cases | not run on the commit | 39 of 39 pass |
| netlist smoke test | 908 passed | 898 passed, 1 failed |
| four-state run | 53,322 checks, no unknown | 53,321 checks, no unknown |
| goodput, coverage, trace and link-loss runs | see runs/release-1.1.md | not made |

## What was not run or not met

- The netlist smoke test failed on one QP, cause not found (above), so the netlist cycle check did not run in the release run.
- The load runs and the coverage run were not made: their Verilator models did not finish building before the session ended.
- Seed 3 misses the 55 MHz aimed at (53.82 MHz).
- No seed keeps the third of margin that the out-of-context practice asks for on core_clk, and taking each counter increment and event from a register in its unit, which the critical paths point to, has not been run.

## Against the targets

The README carried this summary while release 1.2 was the present release, and its known issue numbers are those of that README.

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

## Known issues closed

These entries stood in the README's known issues until a later release closed them.

The release 1.1 commit takes the host command's interlock and rearm checks from the command's previous qp in the first cycle after the register bus loads a new one, so in that cycle a rearm can pass the executor guard or the interlock (review row R37, runs/pnr-09-acceptance.md). No release 1.1 run issued a rearm in that position. Release 1.2 takes the checks from the values that load with qpc_valid.
