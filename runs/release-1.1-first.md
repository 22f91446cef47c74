# Release 1.1, first record: seeds of commit 1350eec

Release 1.1 adds the ring-entry aging of the specification's chapter on aging (runs/aging.md, runs/model.md) and the receive-bridge fix that followed release 1.0 (runs/load-tests.md). The full-size runs below were made with `make seeds BUILD=...` on a fresh clone of commit 1350eec into an empty build folder, from 10:37, with the same pins, constraints, clocks and device as release 1.0. The RTL of the final commit differs from 1350eec only in the simulation branch of rtl/proto/clock_reset.v, which synthesis does not read, so the netlist is the same.

| Clock | Target | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 50 | 59.56 | 61.72 | 58.84 |
| sdram_clk | 125 | 153.02 | 141.80 | 149.72 |
| tx_clk | 125 | 142.47 | 144.70 | 149.34 |
| host_clk | 60 | 98.31 | 98.11 | 90.58 |
| rx_clk 0 to 3 | 125 | 145.14 to 192.53 | 161.06 to 201.86 | 168.92 to 190.84 |

Seeds 2, 3 and 4 meet every clock with no hold violation reported, the crossing check passes on each (1,616 gray-pointer and synchronizer nets, the worst routed in 2.09 to 2.32 ns against 8 ns), and ecppack wrote each bitstream. Utilization: 56,403 of 83,640 TRELLIS_COMB, 38,039 FF, 153 of 208 DP16KD, no MULT18X18D or ALU54B, 188 TRELLIS_IO, 2 EHXPLLL. Seed 1 was still routing when the results were recorded (see below), so release 1.1 reports three of its four seeds. The placement of seed 2 is in runs/pictures/release-1.1-first-seed2-placement.png.

Synthesis gives 53,149 logic LUT4 (45,135 LUT4, 3,711 CCU2C, 296 DPR16X4), 38,055 FF and 153 of 208 EBR, no multiplier: 917 LUT4, 546 FF and 3 EBR more than release 1.0. Synthesized alone, the validator grows by 911 LUT4 (9.6% of its 9,500 estimate, runs/aging.md). Per unit:

| Unit | LUT4 | Estimate | EBR | Estimate |
|---|---|---|---|---|
| RGMII MAC with speed bridges | 6,411 | 9,600 | 16 | 16 |
| receive parser, ICRC check | 4,176 | 8,000 | 8 | 4 |
| response builder | 7,080 | 8,800 | 16 | 16 |
| validator, rings, tables | 14,340 | 9,500 | 79 | 80 |
| scheduler and fetch engine | 6,599 | 4,500 | 10 | 4 |
| atomic executor | 2,985 | 1,800 | 0 | 1 |
| SDRAM controllers, translation | 3,884 | 4,400 | 0 | 8 |
| trace capture and trigger | 3,522 | 4,000 | 24 | 24 |
| host port and register bus | 3,064 | 3,500 | 0 | 2 |
| clocks, pins, unnamed cells | 1,088 | | 0 | |
| total | 53,149 | 54,100 | 153 | 155 |

The per-unit split moves by several hundred LUT4 from one synthesis to the next (the RGMII ports lost 519 and the scheduler gained 921 against release 1.0 without a change to either), so only the total and the validator synthesized alone measure the aging change.

## Routing

Synthesis ended at 10:45. Seed 2 finished routing at 11:56, seed 4 at 12:01 and seed 3 at 12:08, 71 to 83 minutes after synthesis, while CI and other simulations shared the machine. Router1 needed more iterations than for release 1.0: at 500,000 iterations the aging netlist still had 25,000 to 34,000 overused wires where release 1.0 had about 800. At 12:08 seed 1 had 70,614 overused wires after 387,000 iterations. It had not finished when this record was written, and its result is not part of release 1.1.

The longest core_clk path of seed 2 starts at the read port of the scheduler's active lists, 16.79 ns of which 13.79 ns is routing:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_scheduler.u_lists.read_port_1_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_3.Q
Info: 3.00 ns logic, 13.79 ns routing
Info: Max frequency for clock                   '$glbnet$core_clk': 59.56 MHz (PASS at 50.00 MHz)
```

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| logic LUT4 | 52,232 | 53,149 |
| TRELLIS_COMB after packing | 55,394 | 56,403 |
| EBR | 150 | 153 |
| core_clk, seed 2 | 57.99 MHz | 59.56 MHz |
| core_clk, seed 3 | 58.45 MHz | 61.72 MHz |
| core_clk, seed 4 | 57.09 MHz | 58.84 MHz |
| seeds routed | 4 of 4 | 3 of 4 |

## Tests on the release 1.1 tree

On commit 1350eec `make directed` passed all 31 tests and cases (the seven aging tests among them), `make unit` 42 of 42 runs, `make mutants` 16 of 16 rows, and `make sim` 1,625 checks on each face with 3,610 identical core events. The release load runs (goodput, link loss, atomic load), coverage, the netlist smoke test and the four-state run were not repeated for release 1.1. Their figures are those of release 1.0 (runs/release-1.0.md), whose RTL lacks the aging change and the bridge fix.
