# arouca-rnic responder engine prototype

This repository holds the pre-silicon FPGA prototype image of the chip's RoCE v2 responder read and atomic service engine. The engine is written as ASIC RTL (rtl/core) and reaches its SRAMs, clock gates and dividers only through wrappers that have an ASIC face (rtl/wrap/asic) and an FPGA face (rtl/wrap/fpga). The prototype parts that stand in for the chip's ports and host interface are in rtl/proto: four RGMII MACs with their speed bridges, the SDRAM host-memory bridge with two controllers, the USB FIFO host port, the PLLs and the I/O cells. The clock-crossing library is in rtl/common. The target is an LFE5U-85F, speed grade 8, in the CABGA381 package, built with Yosys and nextpnr-ecp5.

The documents in doc/ form the reference manual: the specification, the internal formats, the interface (ports and registers), clocking and resets, the pin and bank plan with the interface timing budgets, the memory bridge, the trace unit, the build flow, verification and the design review table.

## Build and test

The test command is

    .ci/run

which checks the tools, then runs `make ci`: lint, the unit testbenches, the short top-level test on both wrapper faces with the comparison of their core event logs, the planted-fault runs, and synthesis with packing for the device beside the simulations. It ends with a line `ci: N passed, N failed`.

Runs outside CI:

| Command | Result |
|---|---|
| `make pnr SEED=n` | full-size place and route on one seed, with the timing, hold and clock-crossing checks and a placement picture |
| `make seeds` | seeds 1 to 4 side by side |
| `make directed` | the directed top-level tests and the model cases of tests/cases (Icarus, FPGA face), with a summary line each |
| `make model` | the Murphi models of the replay protocol (Debian package rumur) |
| `make release` | seeds, coverage, netlist smoke test, four-state run, goodput run and the models |

The tools are the installed Yosys 0.69 (with synth_ecp5), nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046, Icarus Verilog 13 and Python 3.

## Status

| Item | State | Figure | Source |
|---|---|---|---|
| Specification, interface, clocking, pins, memory, trace, flow, review table | written | rows R1 to R29 | doc/ |
| Replay protocol models | pass | messages 7,947,734 states in 148 s, pipeline 189,084 states in 19 s | runs/model.md |
| Unit testbenches | pass | 13 benches, 39 runs (Icarus on both faces and Verilator) | `make unit`, commit 57de09d |
| Top-level smoke test | pass on both faces, Icarus and Verilator (the Verilator pass is fragile, known issue 4) | Icarus 1,420 passed, 0 failed each, 3,588 core events identical (commit 57de09d); Verilator 1,443 passed, 0 failed each, 3,621 core events identical (commit 57de09d) | `make sim`, `make sim SIMULATOR=verilator` |
| Goodput run (256 QPs on four ports, drops and duplicates at 1 in 1,024 each way) | pass | ports 0 to 3: 115.46, 115.46, 115.46 and 114.94 MB/s against 109.95 (95% of 115.73); seed 2 within the same range | `make goodput SIMULATOR=verilator`, runs/release-runs.md (RTL of commit 35cc5af; the same figures on commit 732c47a) |
| Line coverage of the smoke test | pass | 92.0% of 3,343 RTL lines (rtl/core 91.1%, rtl/proto 92.5%, rtl/common and rtl/wrap/fpga 100%) | `make coverage`, runs/release-runs.md (RTL of commit 35cc5af) |
| Smoke test on the synthesized netlist | pass, without the core monitor (known issue 5) | 709 passed, 0 failed | `make netlist-smoke`, runs/release-runs.md (RTL of commit 35cc5af) |
| Four-state run (Icarus) | pass | no unknown output in 52,981 checks over 200 us, nor in 306,538 checks over the whole smoke test | `make four-state`, runs/release-runs.md (RTL of commit 35cc5af; 52,982 checks, no unknown on commit 732c47a) |
| Directed tests and model cases | 15 of 17 pass | short_resets and the case stale_saved_result fail (known issue 6) | `make directed`, commit 84489ae; the same 15 pass on the RTL of commit 463513c |
| Synthesis | passes, no multipliers | 51,185 LUT4 (43,777 LUT4, 3,408 CCU2C, 296 DPR16X4), 36,980 FF, 150 of 208 EBR | `make synth`, commit 463513c |
| Packing with every pin placed | passes | 188 I/O, 2 PLLs | `make pack` |
| Full-size place and route | routed on seeds 1 to 4, bitstream written for the committed seed 2 | 54,255 of 83,640 TRELLIS_COMB, 36,980 FF, 150 of 208 EBR, 0 multipliers, 188 I/O; router1 24 to 42 min a seed | `make seeds`, commit 463513c, runs/pnr-07-memory-lane.md |
| Timing closure | every clock met on seeds 1, 2 and 3; sdram_clk missed on seed 4 | seed 2: core_clk 61.18 MHz (target 50), sdram_clk 140.13 (125), tx_clk 147.38 (125), host_clk 103.47 (60), rx_clk 169.87 or more (125); seeds 1 to 4: core_clk 54.57 to 61.18, sdram_clk 121.02 (seed 4) to 163.80, tx_clk 147.38 to 150.06; no hold violation reported; crossing check passes on all four | same |
| CI (`.ci/run` on a fresh clone) | passes | 8 passed, 0 failed in 10 min 52 s | runs/ci.md, commit 57de09d |

## Known issues

1. Seed 4 misses sdram_clk (121.02 MHz against 125), while seeds 1, 2 and 3 meet every clock, so the release rule (the committed seed and one of three others) holds with one seed short. On seed 4 the running flag of device 0's return crossing is placed on the far side of the die from the crossing (runs/pnr-07-memory-lane.md). core_clk has 9 to 22% of margin (54.57 to 61.18 MHz against 50), less than the third that the out-of-context practice asks for, and its longest paths are mostly routing. Registering the handshakes between core units did not help: routed, it made core_clk slower (runs/pnr-08-core-boundaries.md).
2. Router2 never routed this design (it levelled off near 3,600 overused wires), so the flow uses router1, which takes 24 to 44 minutes a seed with four seeds side by side (runs/pnr-06-router1.md, runs/pnr-07-memory-lane.md). The placer's timing estimates were up to 64% below the routed figures and are no guide to closure.
3. Hold is checked only as nextpnr checks it, and nextpnr-ecp5 models the global clock network with zero skew.
4. The top-level smoke test passes in Verilator on both faces, as it does in Icarus, but the Verilator pass on memory data is fragile, and CI still runs the test in Icarus. On the ASIC face no port made progress in Verilator (243 passed, 41 failed). Verilator starts every variable at zero, so the core reset, asserted from time zero, never falls, and the divider of the register bus held its gate closed in reset. The register bus kept zero instead of its reset values, GATE_ENABLE included, and every parser, builder, executor and trace clock stayed off. The ASIC face of the divider now keeps its gate open in reset (doc/clocking.rst). The failure on memory data (554 passed, 376 failed on the FPGA face) has not been explained. Every SDRAM read returns zero and no write reaches the device, and with a probe added the device model saw no rising clock edge for 1.8 us while the controller's clock ran. In Verilator the failure follows changes that do not touch the memory path (Icarus was not run on them). The older testbench that showed it passes once its test sequence gains the next revision's longer progress windows and frame accounting. The current testbench fails (801 passed, 637 failed) when the SDRAM trace delays are taken by one process per device instead of net delays, and (800 passed, 638 failed) when the behavioural output cell holds its pad in a register on both edges instead of a mux on its clock. The older testbench passes with the first change and still fails with the second. The suspect is the path of the SDRAM clock pin (shifted clock, output cell, trace delay, device model). A small test shows that Verilator delays a net exactly as Icarus does, so the delay values are not the cause.
5. Release runs (runs/release-runs.md). A netlist build of the testbench leaves out the core monitor, the scenario replay and mr_atomics, because their probes into the core have no net in the netlist. The netlist smoke test therefore does not check the pipeline timing (12-cycle issue, command at 11 cycles, atomic command, port clear) or write the core event log. On the RTL of commit 35cc5af both SDRAM models saw CKE and the command pins unknown at their first clock edge (66.5 ns) in Icarus, because the power-on reset reaches the SDRAM reset synchronizer without a falling edge and the I/O registers sampled the controller's pin registers before these took their reset values. The device loads every flop at configuration, so the hardware is not affected. Since commit 463513c the pins pass registers that start at their idle levels, and the four-state run on commit 732c47a printed no SDRAM model error. The testbench still counts SDRAM model errors before the first SDRAM reset release separately. An unknown rgmii_txd at 92 us and a z on usb_data at 7.7 us, recorded with the first testbench, did not occur on that testbench's own tree, on a later one or on the current one, so their cause is unknown.
6. Directed tests (`make directed`, Icarus, FPGA face, commit 84489ae): rewind_post, boundaries, rearm_race, mr_change, rearm_atomic, ecc, trace, mr_atomics and sdram_reset_atomic pass, as do the model cases ring_full_after_rewind, overwrite_under_cursor, rearm_racing_header, rearm_atomic_race, stale_seq_nak and atomic_credit_leak. Two fail and stay listed. short_resets: after the transmit reset one or two ports make no in-order progress within the test's 50 us. It passed at commit b3546eb, and the later changes moved the reset within the traffic. With the requester's 40 us time-out the ports fill with resends of answers still queued, and with a 100 us time-out the lost frame is asked for only after 100 us, so the bound fits neither. The model case stale_saved_result: the scheduler sends an atomic's acknowledge 18 cycles after the result write, so in cycle 11 the cursor is still on the atomic, the duplicate is dropped and only one acknowledge goes out where the case expects two; the trace of the model cannot occur with this scheduler. The line-rate atomic overload test has not been run to a figure.
7. Test weaknesses found while fixing the directed tests: the requester restarts its time-out only on progress, not when it resends after seeing a gap, so it can resend again while a replay is still queued; rearm_atomic_race passes even with the rearm guard removed from the validator, because the held result reaches the ring before the new atomic takes the slot; and the default requester time-out (40 us) is shorter than the 62 us that a loaded port may take, so tests that need a longer one set it (sdram_reset_atomic, mr_atomics, trace, goodput). At 1 in 1,024 per frame and direction a whole goodput run draws only a few faults (seed 1: 2 response losses, 1 response duplicate, 2 request losses and no request duplicate), so the responder's duplicate search is reached mainly through the requester's resends after a loss.
8. An MR write racing reads: the write's reply waits for atomics accepted under the old generation, but not for reads already accepted, whose fetches can still reach memory after the reply. A new read whose MR changes between its acceptance and cycle 12 is answered from the old translation for its first packet.
9. The ring-entry aging change is not built.
10. LUT figures above the customer's estimates, out of context at commit d3d4c86 (the estimates are neither padded nor cut): validator 10,302 against 9,500, scheduler and fetch engine 6,624 against 4,500, atomic executor 3,064 against 1,800, host port and register bus about 3,930 against 3,500. The scheduler's answer pointers have since moved to LUT RAM, and these figures have not been measured again. The parser header queue takes two EBRs per port against one, because a SECDED row is 72 bits wide.
11. Double ECC errors in the scheduler's own memories, the executor queue, the QP and MR tables and the parser header queue are acted on or dropped but not counted, since the register map has no counter for them.
12. The receive and transmit timing budgets rest on assumed PHY figures: the receive side closes only with the PHY's internal receive delay off, and the USB FIFO input hold needs the input delay cell in SCLK_ZEROHOLD mode (doc/pins.rst).
13. Gated-clock hazards: the parser's and builder's handshake outputs are not qualified by their clock enable, and the trace unit's gate may be closed only when the trace unit is idle. Gates must close only on idle units.
14. A register write that crosses a core reset can be applied twice; the host protocol's tagged replies keep a stale reply from being taken for a later command.
15. The active-low USB strobes (RD#, WR#, OE#) come out of I/O registers that start at zero, so they are asserted from configuration until the first host_clk edge.
16. The Murphi models leave out two QPs sharing the arbiter, MR writes, the scheduler's QP-error port and ECC errors, and the pipeline model uses one-packet reads and a 2-bit PSN (runs/model.md).
17. A trace stripe cut by an SDRAM reset is dropped without a gap marker, so its records go uncounted (doc/memory.rst describes the drop).
18. The synthesis check catches a unit that synthesis empties only below a quarter of its estimated LUT4, so a partial loss of logic goes unseen. One intermediate form of the memory-port change lost the whole host command path and the register bus in synthesis while every simulation passed (runs/pnr-05-ring-ahead.md), which the check now fails on.
