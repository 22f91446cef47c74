# Full-size place and route with router2, three placements

The same netlist as the router1 run was placed three more times and routed with router2: the static placer on seeds 2 and 3, and the HeAP placer on seed 4 with a maximum density of 0.7 to spread the logic. None of them routed. Router2's overuse fell to about 11,000 wires within ten iterations and then rose again, and every run was stopped after its twelfth to twenty-first iteration.

| Placement | Iteration | Overused wires |
|---|---|---|
| static, seed 2 | 3 / 11 / 20 | 36,121 / 11,899 / 18,509 |
| static, seed 3 | 2 / 12 / 21 | 51,175 / 11,108 / 19,152 |
| HeAP 0.7, seed 4 | 7 / 12 | 23,271 / 24,682 |
| static, seed 5 (heat map) | 4 / 12 | 29,003 / 21,809 |

The placer estimates before routing agreed with the first run: core_clk 31.6 to 34.6 MHz against 50, sdram_clk 70 to 87 MHz against 125, tx_clk 91 to 118 MHz against 125, and every receive clock and the host clock passing.

Router2's congestion map (seed 5, iteration 12) named the nets that fought hardest for wires:

```
u_clock_reset.core_reset.rst_meta_TRELLIS_FF_DI_Q_LUT4_D_Z,345
u_lock_sync.stage_sync_LUT4_A_Z_LUT4_Z_2_B[2],323
u_core.u_scheduler.act_ack_..._LUT4_Z_1_D[0],200
u_core.gate_enable[9],138
```

The first is the core reset. Synthesis maps the active-low asynchronous reset of every core flop through one inverter LUT, so a net with 23,038 LSR loads was routed through the general fabric. The fix puts the core and SDRAM resets on global lines: a DCCA carries the active-high reset, which synthesis then wires straight to each flop's LSR input (checked on a small design: 64 flops, LSR from the buffer, no LUT). The other nets are clock enables with fanouts in the hundreds to thousands and are left for the next run.
