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
| Specification, interface, clocking, pins, memory, trace, flow, review table | written | rows R1 to R26 | doc/ |
| Replay protocol models | pass | messages 7,947,734 states in 148 s, pipeline 189,084 states in 19 s | runs/model.md |
| Unit testbenches | pass | 13 benches, Icarus on both faces and Verilator | `make unit`, commit 033eb07 |
| Top-level smoke test | pass on both faces (Icarus) | 1,431 passed, 0 failed each; 3,578 core events identical | `make sim`, commit 033eb07 |
| Synthesis | passes, no multipliers | 51,245 LUT4 (43,867 LUT4, 3,409 CCU2C, 280 DPR16X4), 39,668 FF, 150 of 208 EBR | `make synth`, commit d3d4c86 |
| Packing with every pin placed | passes | 188 I/O, 2 PLLs | `make pack` |
| Full-size place and route | placed, not routed | 54,255 TRELLIS_COMB, 39,668 FF, 150 DP16KD, 11 DCCA, 188 I/O | runs/pnr-01-router1.md to runs/pnr-03-global-resets.md, commit d3d4c86 |
| Timing closure | not met | placer estimates core_clk 32 to 40 MHz (target 50), sdram_clk 70 to 87 MHz (125), tx_clk 91 to 136 MHz (125) | same |
| CI (`.ci/run` on a fresh clone) | passes | 8 passed, 0 failed in 8 min 16 s | runs/ci.md, commit b3546eb |

## Known issues

1. The full-size design has not routed. Router1 stalled and router2 did not converge on four placements of the netlist before the reset fix (runs/pnr-01-router1.md, runs/pnr-02-router2.md). With the core and SDRAM resets on global lines, router2 again stalled near 15,000 overused wires, and the congestion map puts the hottest blocks around the validator and the two lower EBR rows; the ring floorplan of the architecture (each column's EBRs and decoders placed together, two columns to each EBR row) is not built yet (runs/pnr-03-global-resets.md). No clock is met yet: the placer's estimates are core_clk 34.8 MHz against 50, sdram_clk 79.5 MHz against 125 and tx_clk 117.0 MHz against 125, while every core unit closes at 67 MHz or above out of context.
2. Hold is checked only as nextpnr checks it, and nextpnr-ecp5 models the global clock network with zero skew.
3. The clock-crossing bound (scripts/check_crossings.py) has not run on a routed design, since none exists yet.
4. The top-level test in Verilator fails on memory data (554 passed, 376 failed on the FPGA face) while the same test passes in Icarus. The cause is not found; the board delays of the SDRAM traces in the testbench are the first suspect, since without them Icarus fails the same way. CI runs the top-level test in Icarus.
5. The goodput run, line coverage, the netlist smoke test and the four-state run have not produced release figures. The netlist smoke test needs the testbench's hierarchical probes kept out of a netlist build. The four-state run found an unknown value on one port's RGMII TXD at 92 us and SDRAM CKE unknown for the first SDRAM clock edge before the reset synchronizer is clocked; the testbench counts SDRAM model errors before the first SDRAM reset release separately.
6. Directed tests against the design (Icarus, FPGA face, commit b3546eb): rewind_post, boundaries, rearm_race, mr_change, rearm_atomic and short_resets pass, as do the model cases ring_full_after_rewind, overwrite_under_cursor, rearm_racing_header, stale_seq_nak and atomic_credit_leak. These fail and stay listed: ecc (no remote operational error NAK and no double error counted after ECC_INJECT), trace (the overload drops no records), mr_atomics (two old-generation atomic writes seen after the MR write reply, so the fix for an MR write behind queued atomics is not shown to hold), sdram_reset_atomic (one port made no progress within 50 us after one of the SDRAM resets), and the model cases stale_saved_result (the atomic acknowledge is not sent in order) and rearm_atomic_race (a host read gets no reply). The line-rate atomic overload test and the goodput run have not been run to a figure.
7. An MR write racing reads: the write's reply waits for atomics accepted under the old generation, but not for reads already accepted, whose fetches can still reach memory after the reply. A new read whose MR changes between its acceptance and cycle 12 is answered from the old translation for its first packet.
8. The ring-entry aging change is not built.
9. LUT figures above the customer's estimates (the estimates are neither padded nor cut): validator 10,302 against 9,500, scheduler and fetch engine 6,624 against 4,500, atomic executor 3,064 against 1,800, host port and register bus about 3,930 against 3,500. The parser header queue takes two EBRs per port against one, because a SECDED row is 72 bits wide.
10. Double ECC errors in the scheduler's own memories, the executor queue, the QP and MR tables and the parser header queue are acted on or dropped but not counted, since the register map has no counter for them.
11. The receive and transmit timing budgets rest on assumed PHY figures: the receive side closes only with the PHY's internal receive delay off, and the USB FIFO input hold needs the input delay cell in SCLK_ZEROHOLD mode (doc/pins.rst).
12. Gated-clock hazards: the parser's and builder's handshake outputs are not qualified by their clock enable, and the trace unit's gate may be closed only when the trace unit is idle. Gates must close only on idle units.
13. A register write that crosses a core reset can be applied twice; the host protocol's tagged replies keep a stale reply from being taken for a later command.
14. The active-low USB strobes (RD#, WR#, OE#) come out of I/O registers that start at zero, so they are asserted from configuration until the first host_clk edge.
15. The Murphi models leave out two QPs sharing the arbiter, MR writes, the scheduler's QP-error port and ECC errors, and the pipeline model uses one-packet reads and a 2-bit PSN (runs/model.md).
