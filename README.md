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

## Release 1.6

Release 1.6 ends a received frame on its frame_end when the crossing's ready falls in the same cycle (design review, row H8), shares the write-side pointer mux of every crossing between its flags and the pointer reload, and compares the generation table's addresses a cycle later from registers. It is commit 73dabf1: `make release` ran on a fresh clone into an empty build folder and ended with status 0 (runs/release-1.6.md). Every figure below comes from that run unless its row names another.

| Target | Figure | Run |
|---|---|---|
| every clock met, hold too, all four seeds reported | every clock met on seeds 1 to 4, no hold violation reported; core_clk 61.32, 61.10, 60.65 and 58.78 MHz (50), sdram_clk 139.35 or more, tx_clk 139.78 or more, host_clk 87.29 or more, rx_clk 132.91 or more; bitstreams written | release seeds 1 to 4 |
| core_clk at 55 MHz or more on every seed | 58.78 to 61.32 MHz | release seeds 1 to 4 |
| crossings bounded in the routed delays | 2,447 gray-pointer nets on each seed, worst 2.17 ns against 8 ns | release seeds 1 to 4 |
| utilization | 54,721 logic LUT4, 38,590 FF, 153 of 208 EBR, no multiplier; every unit within its band of the synthesis check | release synthesis |
| output enables in the I/O cells | 73 pads, 0 faults after packing | `make pack` on the release clone |
| 95% of the MTU goodput on all four ports, aging at its operating timeout | seed 1: 112.31 to 112.90 MB/s; seed 2: 112.03 to 113.66 MB/s | release goodput seeds 1 and 2 |
| entries aging in their thousands under load | 2,382 entries aged at 148 ticks, no QP out of retries | release goodput-aging |
| trace spill at its 100 MB/s limit under the release load | 100.00 MB/s for 40 ms with the fetch and atomic events, 521,313 events taken, SDRAM at 568.52 MB/s | release trace load |
| 160 ms of capture, the 16 MiB region wrapped | 170 ms at 100.00 MB/s, all 1,048,576 slots read back in time order, SDRAM at 568.53 MB/s | release trace wrap |
| a lost link stalls no other port | ports 0, 2, 3 at 115.37 to 115.71 MB/s, all 64 port-1 QPs completed | release link loss |
| overload drops whole frames and counts them | 7,351 frames sent, 7,202 committed, 149 dropped whole and counted | release atomic load |
| 90% of RTL lines covered | 91.9% of 3,865 lines | release coverage |
| smoke test on the synthesized netlist | 872 passed, 0 failed | release netlist smoke test |
| 12 core cycles checked on the netlist | 85 headers decided in cycle 9, 62 issued in cycle 12 as in the RTL, 59 command fetches and 18 atomic commands in cycle 12, 491 trace records matching | release netlist cycle check |
| four-state run | 53,322 checks, no unknown output; 22 start checks, every pin at its idle level | release four-state run |
| models | messages 3,915,155 states in 67 s, pipeline 458,924 in 50 s | release models |
| directed tests and cases | 46 of 48 pass; pllb_mr and dq_early fail as listed (known issues 17 and 18) | commit 73dabf1, Icarus, FPGA face |
| CI | 14 passed, 0 failed in 9 min 10 s | runs/ci.md, commit 55939a7 |

## Earlier releases

- Release 1.0, commit edca816: every clock met on four seeds, goodput 111.92 to 113.43 MB/s, and overload frame drops not all counted (runs/release-1.0.md).
- Release 1.1, commit 6d6ac25: ring-entry aging closed on the same pins and clocks, core_clk 53.94 to 62.94 MHz, the goodput-aging run failed on its retry limit (runs/release-1.1.md).
- Release 1.2, commit 89b7506: open defects and weak tests cleared, the host program and trace decoder added, and the netlist smoke test failed on its drain time (runs/release-1.2.md).
- Release 1.3, commit 00e3f3c: counters from registers and every release run passing, the 170 ms trace wrap among them, with core_clk at 51.79 to 64.05 MHz, below the 55 MHz aimed at on seeds 2 and 3 (runs/release-1.3.md).
- Release 1.4, commit bf3054b: core_clk 58.94 to 61.66 MHz on four seeds, every clock met and every release run passing, the fetch request and atomic command traced for the netlist check of cycle 12 (runs/release-1.4.md).
- Release 1.5, commits 2ad4df3 and b416877: the faults of design review rows H1 to H7 mended and every release run passing, with seed 4 not routed and core_clk at 50.13 MHz on seed 1 (runs/release-1.5.md).

## Status

| Item | State | Figure | Source |
|---|---|---|---|
| Specification, interface, clocking, pins, floorplan, memory, trace, flow, bring-up guide, review table | written | rows R1 to R40, A1 to A10, E1 to E4, V1 to V5, T1 to T8, H1 to H9 | doc/ |
| Replay protocol models, with ring-entry aging | pass | messages 3,915,155 states in 67 s, pipeline 458,924 states in 50 s | release 1.6 run, commit 73dabf1 |
| Unit testbenches | pass | 14 benches, 42 runs (Icarus on both faces and Verilator) in CI; the connection-row and command-queue injections are left out of the Verilator builds (known issue 9) | CI on commit 73dabf1 |
| Top-level smoke test | pass on both faces, Icarus and Verilator | 1,575 passed, 0 failed on the FPGA face in Icarus; the ASIC face, the Verilator FPGA face and both event comparisons run in CI | CI on commit 73dabf1 |
| Directed tests and model cases | 46 of 48 pass, two listed misses | every test and case of `make directed`, among them sdram_hold_window (24 passed), sdram_hold_waits (32), sdram_hold_rearm (25), sdram_hold_mr (25), refresh_count (25), pllb_refresh (16) and trace_cycles (303), all with 0 failed; pllb_mr and dq_early fail (known issues 18 and 17) | commit 73dabf1 (runs/release-1.6.md) |
| Host program (host/arouca.py), against the simulation | pass, run against the simulation only | bring-up script of 58 lines in host_script, with register waits in place of fixed pauses and an MR moved after the reads: 473 replies and 40 expectations checked, 513 passed, 0 failed, in Icarus on the FPGA face in CI on commit 5cce5ff (the 54-line script of commit a184dd2 also passed in Verilator, 507 passed); the script whose wait times out fails as it must; 31 unit tests pass | `make host-script`, `make host-unit` (runs/host-script.md) |
| Host program on a board | not run | no board was available, so the device node, MDIO with a real PHY and a real FIFO bridge are untested | |
| Output enables of SDRAM DQ, FIFO data and MDIO | each in the tristate register of its pad's I/O cell, the FIFO's one edge ahead of the first byte, the SDRAM's from one fabric copy per byte lane | 73 pads, 0 faults after packing; the packed netlist of commit bbb33df fails on all 73 | `make pack` (runs/io-enables.md), release 1.6 clone, commit 73dabf1 |
| Register table (host/registers.tsv) against the RTL decode and doc/ | pass | 140 rows agree, the masks of the trace configuration words among them; the tables with MR_LENGTH moved and with TRACE_COUNT 24 bits wide fail as they must | `make lint` |
| Release load, link loss, coverage, four-state, netlist smoke test | release 1.6: every run passes, the 170 ms trace wrap among them | see the release 1.6 table | runs/release-1.6.md |
| Full-size place and route | every clock met on seeds 1 to 4 of release 1.6 (and of releases 1.0 to 1.4; seed 4 of release 1.5 did not route) | core_clk 58.78 to 61.32 MHz | runs/release-1.6.md |
| Planted faults | pass | 17 rows, 15 caught and two shown equivalent; row 18 is caught by the top-level test host_script | CI, commit 5cce5ff |
| CI (`.ci/run` on a fresh clone) | passes | 14 passed, 0 failed in 11 min 6 s | runs/ci.md, commit 5cce5ff |

## Known issues

1. core_clk keeps less margin than the third that the out-of-context practice asks for: 58.78 to 61.32 MHz on the four seeds of release 1.6 against 50, above the 55 MHz aimed at, after 50.13 to 60.35 MHz on the routed seeds of release 1.5 and 58.94 to 61.66 MHz on release 1.4. The worst paths of release 1.6 end in the scheduler with 12.73 to 13.88 ns of their 16.31 to 17.01 ns in routing (runs/release-1.6.md). The parity copies and the generation read enable of release 1.4 made its gain (runs/pnr-10-replication-floorplan.md), and release 1.6 took the generation forwarding compare off the scheduler's port pick. Region constraints did not help: the static placer binds regions only when it legalises, the unit floorplan lengthened the wiring by a fifth and did not finish routing, and the crossing floorplan routed one seed of the release 1.4 netlist at 62.40 MHz while three others had not finished after 3.6 hours. Registering the handshakes between core units made core_clk slower (runs/pnr-08-core-boundaries.md).
2. Router2 never routed this design (it levelled off near 3,600 overused wires), so the flow uses router1. Its routing time follows the placer's final wirelength and sits near the edge of what it completes: on release 1.6 seed 1 at 469,014 took 79 minutes and seeds 3, 4 and 2 at 432,468 to 455,144 took 18 to 29, while on release 1.5 seed 4 at 476,771 did not route in 81 minutes (26,027 arcs left) and the release reported three seeds (runs/release-1.5.md, runs/release-1.6.md). The static placer's result does not depend on the clock constraint, and router1's `--tmg-ripup` changed nothing on the one seed that finished with it (runs/release-1.6.md). The placer's timing estimates were up to 64% below the routed figures and are no guide to closure.
3. Hold is checked only as nextpnr checks it, and nextpnr-ecp5 models the global clock network with zero skew.
4. Verilator 5.046 drops a clock edge for part of the design when a process that waits on that clock suspends again in the time step in which another process has already moved it. Waiters whose trigger sits in the upper 32 bits of a trigger word miss the edge, as do processes sensitive to any change of the signal (runs/verilator-race.md). The former PLL model made the shifted SDRAM clock with two such processes, which stopped the SDRAM clock pin after unrelated testbench changes. The PLL model now places every edge from one process, no model waits on a design clock and then on a delay, and CI compares the Verilator and Icarus event logs. A test that waits on core_clk directly after a host command, whose task ends with a 1 ps delay, is still exposed. Verilator 5.046 also keeps a forced value after `release` on a port tied to a constant, so the ecc test forces its inject ports back to zero before releasing them. With that, the extended ecc test passes in Verilator on the FPGA face (183 passed, 0 failed, built at -O0 as in CI, last on commit cba9dbe) with a core event log identical to Icarus (runs/test-strength.md).
5. The netlist smoke test leaves out the core monitor, the scenario replay and mr_atomics, whose probes into the core have no net in the netlist. The pipeline timing is checked on the netlist only through the trace of trace_cycles: every header decided in cycle 9, its command-path issue put in cycle 11, and the fetch request of every read packet so loaded and every atomic command issued in cycle 12, against the issue and atomic counts and the event log of an RTL run (runs/netlist-cycles.md). The packet command itself (pkt_valid) is not traced, only the scheduler's load of it in cycle 11, so a register between that load and pkt_valid would pass. A fetch request with COMMAND set has no allowance for the memory bridge's ready, because the scheduler loads a read from its command only into a free fetch output, so the check owes no fetch in cycle 12 to a read listed for a turn. Fetch requests of turns and the later requests of a packet are matched with the event log in order but have no fixed distance to check. In RTL the core monitor accepts pkt_valid in cycle 12 in place of the fetch of a read, so of the RTL tests only the trace check of trace_cycles sees a fetch request issued late (runs/netlist-cycles.md). The core event log written from the netlist's trace holds only the header, command, atomic and packet fields that the trace carries.
6. Test weaknesses: the case rearm_atomic_race passes with the rearm guard removed, because the offset of a host line counts to the FIFO model and its rearm reaches the validator after the atomic has issued. rearm_atomic_issue holds the rearm at the validator instead and fails on a guard counting from issue (runs/test-strength.md). For the same reason the rearm of rearm_racing_header reaches the validator 78 cycles after the header of the QP in error, so that case does not race the header at all. The specification now shows cycle by cycle that no functional outcome depends on the interlock of host commands (finding R9 cannot occur, because every QP state write is made in cycle 10 in acceptance order and a header of a QP in error writes nothing), and that the interlock fixes only the command's cycle and with it where a rearm or set error cuts an answer. The case rearm_in_header_window holds the commands to cycles 4 and 2 of a header with the testbench force of qpc_valid (`host hold`) and fails without the interlock on the core monitor's command-cycle check and on one packet of the cut read, not on any state or response that the interface chapter fixes (review row R9). Every reset of short_resets finds its access on the first try, but the access at the release of a software core reset cannot be made, because the host port executes commands in order, so that access is tested with the reset forced at its synchronizer, and the host reset alone is still forced there, since it has no other source than the button. trace_reset cuts one stripe in four SDRAM resets. aging_window reaches the cycle in which an aging answer and a reallocation of its slot meet only with the scheduler's turns held by a testbench force, and a long replay after a DUPLICATE command is checked only at the ports of ring_aging.
7. An MR write completes only after every read beat checked under the old MR epoch has returned. The epoch is shared by all MRs, so an MR write also waits for reads of other MRs, up to 14.5 us in mr_window.
8. LUT figures above the customer's estimates, which are neither padded nor cut, in the release 1.0 synthesis (then releases 1.1, 1.2 and 1.3, in parentheses): validator 13,362 (13,760, 12,864, 12,225) against 9,500, scheduler and fetch engine 5,678 (7,028, 7,051, 6,955) against 4,500, atomic executor 3,524 (3,335, 3,392, 3,390) against 1,800. The parser header queues take 8 EBRs against 4, because a SECDED row is 72 bits wide, and the scheduler 10 against 4. Units are counted by cell name, and a few hundred LUT4 move between units from one synthesis to the next. The release 1.6 synthesis is 54,721 logic LUT4 (release 1.5: 55,037, release 1.4: 54,328), over the table's total of 54,100. Synthesized alone, the trace unit grows by 186 LUT4 (its issue queues in 27 DPR16X4 cells) and the fetch engine by 91 (runs/netlist-cycles.md).
9. Uncorrectable errors are contained for one damaged word of each SECDED memory (specification chapter, memory errors), but two damaged words of one scheduler context row are not, and leave the list and parked count as decoded, and words 0 and 2 of one executor command still stop the executor until a core reset. A NAK owed after a damaged word 1 of a context row carries the cursor PSN as decoded, a damaged connection row puts its QP in error with no NAK, and a poisoned result for a QP whose cursor is not known (after an overrun) carries a PSN that is not the cursor's. Each containment is checked as the table shows. The top-level tests run in Icarus on the FPGA face (`make directed`), and ecc was also run by hand in Verilator on this tree (see the status table). Verilator 5.046 does not pass a force on the constant-tied inject port of the connection table or the command queue to the written word in the unit benches, so scheduler_tb leaves its connection-row check and atomic_exec_tb every command-queue injection out of Verilator builds. The top-level ecc test forces the same ports from the testbench top, and its injections took effect in Verilator.

    | Memory | Top-level test | Unit bench | Only in Icarus |
    |---|---|---|---|
    | scheduler context rows | ecc: word 0 of one row | scheduler_tb: word 0, and word 1 | none |
    | active-list links | ecc: one corrected and one uncorrectable link | scheduler_tb: both | none |
    | executor command queue | ecc: word 0 alone, and words 0 and 2 (executor stopped until a core reset) | atomic_exec_tb: word 0, word 1 and word 2 alone, then words 0 and 2 | the whole unit check, and word 1 alone, which no top-level test damages |
    | connection table | ecc: one row | scheduler_tb: one row | the unit check |
    | QP state | ecc: one word; aging_ecc: one word with aging on | none | none |
    | MR table and generation copies | ecc: one MR entry, and both generation copies | none | none |
    | ring | ecc: a double error in a descriptor read by the scheduler, and corrected single errors, both through ECC_INJECT | validator_tb: single and double errors in the columns | none |
    | stamp table | aging_ecc: one word | ring_aging_tb: one word | none |
    | trace FIFO | ecc: one record | none | none |
    | payload buffers | ecc: one packet of builder 0 | resp_builder_tb: one packet | none |
    | parser header queues | ecc: one header of lane 0 | rx_parser_tb: one header | none |

    Two damaged words of one context row have no test, and the NAK PSN after a damaged word 1 of a context row is checked only in scheduler_tb.
10. The interface budgets close only with their assumed figures (marked in doc/pins.rst): 25 ps per delay tap with a spread of 15%, the PHY in its RGMII-ID mode, and datasheet-typical PHY, FIFO and SDRAM figures, among them the I/O cell's enable time and the release times of the SDRAM (tHZ) and of the FIFO bridge after OE#. The SDRAM DQ enable rises with the first write word and not an edge ahead of it, because at the controller's read-to-write spacing an earlier enable would drive the pins while the SDRAM is still releasing them.
11. A memory write through the host window that a core reset cuts off is answered with status 1 and not issued again, so the word holds either its old value or the value written and the host must read it back to know which. An exact second issue would need the SDRAM side to report across the core reset whether the write reached the device (runs/host-window.md). A host window write to a word that an atomic holds waits in the memory bridge until the atomic's write is acknowledged, and the registered compare adds one core cycle to every host window access. Host window writes into the trace region are refused with status 1 while the trace unit is armed, capturing, stopped or still draining after a disarm, so the host must wait for the drained bit before it clears the region.
12. The Murphi models leave out two QPs sharing the arbiter, MR writes, the scheduler's QP-error port and ECC errors, the pipeline model uses one-packet reads and a 2-bit PSN, and for aging they have no time: no stamps, ticks, outage gating, timeout width or wrap. The sweep's clear of marks at timeout zero is modelled but not checked (runs/model.md).
13. The synthesis check compares every unit with the synthesis of the last release (flow/synth_reference.tsv) and fails outside 10% in LUT4, 5% in flip-flops or on any change of EBRs (build flow chapter, unit sizes). It catches a port that loses its frame counters (19% of its LUT4), which the former check, a quarter of the estimate, passed. A loss of under a tenth of a unit's LUT4 with its flip-flops kept still passes. The attribution of cells to units is heuristic. Units whose RTL did not change moved by up to 3.2% in LUT4 and 2.2% in flip-flops between releases, and the copy with port 2's counters removed moved other units by up to 5.3% in LUT4 and 3.4% in flip-flops, so the flip-flop band keeps little margin. About 1,400 LUT4 reached from no unit are not checked (runs/test-strength.md).
14. The aging change grows the validator by 911 LUT4, 9.6% of its 9,500 estimate, and takes 3 EBRs where the plan expected one or two. An aging answer that arrives in the same cycle as a duplicate's lookup read or another QP's command is not recorded, so that entry never ages (the safe direction). Counter 96 counts them: 1 to 3 in each 40 ms load run of release 1.1, against 1,262 to 2,374 entries aged. A stored single error in a stamp word is counted at every sweep visit until the word is rewritten. A duplicate dropped on an aged match has no counter of its own (counter 56 also counts duplicates that match nothing), so the load tests count them at the validator's pick.
15. The host program and the bring-up guide have run only against the simulation. The device node transport, MDIO with a real PHY and a real FIFO bridge are untested. The time-outs of the bring-up script's waits (1,000 µs each) are sized for the simulated board, and those for PHY link-up after auto-negotiation on a board are not known. A script can act on a value that it reads only through a wait, so `gate open`, `gate close` and `trace download` without a length stay refused in a script.
16. The release load alone makes about 0.56 million header, ring and scheduler events a second (8.96 MB/s of spill), and by the count of the trace chapter its fetch requests and atomic commands add 1.33 million, for about 30.6 MB/s in all. The trace runs therefore still add wrong-port filler requests that the validator drops, which delay a real request by at most one frame. In the trace_load run of release 1.4 the core counted 67,451 fetch requests and 376 atomic commands against 23,057 packets, 2.93 fetch requests a packet, which at the release load's 441,600 packets a second is 1.29 million a second, close to the trace chapter's count. The unit does not count the events lost at its issue queues apart from the other drops, so the loss there is not measured. compare_trace refuses a capture with gap markers, so the trace is compared with the core event log only on captures without loss. The capture state, the triggers and TRACE_COUNT see a fetch request or atomic command in the cycle in which it is recorded, so one issued before a stop and still queued is left out without a gap marker. One lost at a full issue queue is counted as a drop but not against TRACE_COUNT, and it cannot trigger. By the count of the trace chapter the release load loses none there.
17. The directed run dq_early fails by design: it runs the smoke test with the SDRAM model's check that DQ is driven at the edge before a WRITE, and the DQ enable rises with the first word (from the tristate register, see known issue 10). The check only works in Icarus, because Verilator resolves an undriven net to a value.
18. While the SDRAM domain is held in reset every MR write is refused with status 1, even with no atomic outstanding, and a rearm is refused whenever the executor holds an atomic of its QP, even one about to finish. Status 1 on a register write also means that a core reset cut the command off, and the host cannot tell the two apart. The core's view of the SDRAM reset lags by a cycle, so a command within a few cycles of the release can be refused needlessly. An MR write that is already waiting for old-epoch work when an SDRAM reset that the host did not order starts (a loss of PLL B lock) waits for the release, and the host port with it, because the table write and the epoch change are made and neither status would be true: status 1 claims no effect, and status 0 would let an old-epoch atomic change memory after the reply. The directed test pllb_mr shows it and fails: with the atomic held in the executor by a force, the MR_GO is not answered while the lock is lost and is answered after the relock.
19. Two faults found while the interface and register chapters were corrected are not mended. A transmit reset counts the frame being written on the lane in 6p + 4. With usb_clk stopped, a WR# left low writes its byte to the bridge at the first edge. A third, a frame waiting in the receive crossing behind the frame being delivered when the link drops and counted in 6p + 0 but sent to the parser as a single zero word, took the path of design review row H7 and is mended with it.
20. A domain's own reset can still leave registers split at its last running edge, since it asserts between edges. The crossing pointers repair themselves while their side is stopped (design review, row H6), but no other register without a reset was searched for such a split, and the lint check of asynchronous clears looks only at another domain's reset.
