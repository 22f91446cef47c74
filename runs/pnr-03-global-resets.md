# Full-size place and route with the resets on global lines

The netlist of commit d3d4c86 (resets buffered by DCCA, LUT mapping without &mfs) was placed with `--placer static` on seeds 1 and 2 and with HeAP at a density of 0.7 on seed 4, and routed with router2. nextpnr promoted both reset nets to the global network, so the 23,000-load core reset no longer takes fabric wires.

```
Info:     promoting clock net u_clock_reset.sdram_rst_global to global network
Info:     promoting clock net u_clock_reset.core_rst_global to global network
Info: 	        TRELLIS_COMB:   54255/  83640    64%
Info: 	          TRELLIS_FF:   39668/  83640    47%
Info: 	              DP16KD:     150/    208    72%
Info: 	          MULT18X18D:       0/    156     0%
Info: 	                DCCA:      11/     56    19%
Info: 	          TRELLIS_IO:     188/    365    51%
```

The placer's timing estimates before routing (static, seed 2):

| Clock | Target (MHz) | Estimate (MHz) |
|---|---|---|
| core_clk | 50 | 34.8 |
| sdram_clk | 125 | 79.5 |
| tx_clk | 125 | 117.0 |
| rx_clk 0 to 3 | 125 | 133.1 to 181.1 |
| host_clk | 60 | 86.4 |
| clk25 | 25 | 836.8 |

Router2, overused wires by iteration:

| Run | 1 | 3 | 5 | 9 | 11 | 14 |
|---|---|---|---|---|---|---|
| static, seed 2 | 84,240 | 37,023 | 22,750 | 15,833 | 15,680 | 17,390 |
| static, seed 1 | | | | | 15,895 (10) | 16,768 (12) |

As before the fix, overuse stops falling near 15,000 wires and turns up again, so the reset was not the only cause. Router2's congestion map of the earlier seed 5 run, summed over 16 × 16 tile blocks and set against the placement, puts the eight hottest blocks around the validator: x 32 to 80 and y 48 to 96, where its cells outnumber those of any other unit, with the atomic executor and the scheduler beside it. That is the region of the two lower EBR rows (y 70 and 82) that hold most of the ring.

| Block (x, y) | Congestion | Cells there by unit |
|---|---|---|
| 48, 64 | 5,093 | validator 1,907, scheduler 386, executor 146 |
| 48, 80 | 4,132 | validator 1,419, executor 661, scheduler 227 |
| 32, 64 | 4,025 | validator 2,388, scheduler 172 |
| 64, 64 | 3,535 | executor 1,009, validator 610, SDRAM bridge 500 |

The picture (runs/pictures/pnr-03-seed2-placement.png) shows the placement before routing, one dot per cell, coloured by unit: red the validator and ring, orange the scheduler, blue the parsers and builders, green the RGMII ports, yellow the SDRAM bridge, pink the host port, grey the trace unit, purple the executor.

No run had finished routing when the figures were taken, so there is no routed timing, hold result or clock-crossing check yet. The estimates put core_clk 30% short of its target. Out of context every core unit closes at 67 MHz or above (validator 73.2, scheduler 67.2, parser 98.0, builder 94.7, register bus 100.2, trace 79.3 MHz), so the loss is in the whole-design placement. The next run needs the floorplan that the architecture plans: each ring column's eight EBRs in one EBR row, two columns to a row across all four rows, with the column's ECC decode and compares constrained beside them, so that only the compare results and the picked entry converge. Clock enables with fanouts in the thousands (the validator's cycle parity, 2,444 loads) and the wide buses between units (the 96 counters into the register bus, the four 293-bit header records, the 128-bit return bus to four builders) come after it.
