# Registers at the core unit boundaries, routed

A path estimate on the placements of commit b99a6c3 named handshakes that close through the receiving unit's logic as the longest core_clk paths (the builders' queue flags through the scheduler, the parsers' heads through the validator's arbiter, the executor's result into the validator, the answered-once pointer, the trace events, and single flops such as the cycle parity and the register-bus phase fanning out across the die). A change on top of b99a6c3 completed each of those handshakes on a register of the receiving unit and kept copies of the parity and the phase, with the 12 cycles from acceptance to issue unchanged. It cost latency elsewhere: the parser pop, result writes, QP errors, host QP commands and MR writes one cycle or more later, GATE_ENABLE one cycle later, and at most one executor memory request every two cycles. Its unit benches, both faces' smoke tests (1,441 passed each, 3,617 events identical) and 16 of 17 directed tests passed.

The placer estimated core_clk at 31.5 to 43.2 MHz on seeds 1 to 4 against 38.0 to 42.9 MHz before, no better than the spread between seeds. Routed with router1 on the pin plan of commit 7e3db79, the change made core_clk slower on both seeds, not faster:

| Netlist | Seed | core_clk routed (MHz) | sdram_clk routed (MHz) |
|---|---|---|---|
| 7e3db79 | 2 | 57.39 | 129.30 |
| 7e3db79 | 3 | 59.39 | 124.01 |
| boundary registers | 2 | 55.67 | 123.18 |
| boundary registers | 3 | 51.34 | 108.30 |

The change was not taken. The routed core_clk paths of 7e3db79 are wire inside the validator's arbiter and into the register bus's counters (runs/pnr-06-router1.md), which the boundary registers do not touch, and the extra flip-flops and copies spread the core further.
