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

Router2 on seed 2, overused wires by iteration:

| Iteration | 1 | 2 | 3 | 4 | 5 |
|---|---|---|---|---|---|
| Overused wires | 84,240 | 54,441 | 37,023 | 28,166 | 22,750 |

The picture (runs/pictures/pnr-03-seed2-placement.png) shows the placement before routing, one dot per cell, coloured by unit: red the validator and ring, orange the scheduler, blue the parsers and builders, green the RGMII ports, yellow the SDRAM bridge, pink the host port, grey the trace unit, purple the executor.

The session ended before any of the three runs finished routing, so there is no routed timing, hold result or clock-crossing check yet. The estimates put core_clk 30% short of its target. Out of context every core unit closes at 67 MHz or above (validator 73.2, scheduler 67.2, parser 98.0, builder 94.7, register bus 100.2, trace 79.3 MHz), so the loss is in the whole-design placement: the wide buses between units (the 96 counters into the register bus, the four 293-bit header records, the 128-bit return bus to four builders) and clock enables with fanouts in the thousands (the validator's cycle parity, 2,444 loads) are the next things to floorplan or register.
