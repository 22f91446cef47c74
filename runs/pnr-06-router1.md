# Full-size place and route with router1

The netlist of commit 74ccf9f (50,282 logic LUT4, 35,630 flip-flops, 150 EBRs, no multipliers) was placed with the static placer on seeds 1 to 4 and routed with router1. Every seed routed. The earlier router1 runs (runs/pnr-03-global-resets.md, runs/pnr-05-ring-ahead.md) had been stopped after 37 to 44 minutes of routing with 11,000 to 39,000 arcs left and were taken for stalled, while the runs here needed 22 to 44 minutes. Router2 never came below about 3,600 overused wires on any netlist. flow/pnr.sh now routes with router1, and the committed seed is 2 (commit c62e9f5).

Every routed figure below is 36 to 64% above the placer's estimate for the same clock, so the earlier conclusion that no clock was met rested on the estimate alone.

| Seed | Router time | core_clk (est.) | sdram_clk (est.) | tx_clk (est.) | host_clk | rx_clk, lowest |
|---|---|---|---|---|---|---|
| 1 | 29 min | 54.9 (39.5) | 121.8 (74.9) | 156.2 (113.7) | 104.7 | 170.4 |
| 2 | 22 min | 54.6 (40.1) | **131.6** (89.5) | 164.5 (119.6) | 102.9 | 153.0 |
| 3 | 30 min | 59.9 (42.9) | 115.3 (84.4) | 168.9 (121.4) | 99.5 | 165.1 |
| 4 | 43 min | 53.0 (38.0) | 124.1 (80.9) | 156.6 (114.5) | 105.6 | 147.4 |

Targets are 50 MHz for core_clk, 125 MHz for sdram_clk, tx_clk and the four receive clocks, and 60 MHz for host_clk (all figures in MHz). Seed 2 met every clock, and seeds 1, 3 and 4 missed only sdram_clk. nextpnr reported no hold violation on any seed (it models the global clock network with zero skew), and the clock-crossing check passed on seed 2: 1,221 gray-pointer nets, the worst routed at 3.06 ns against the 8 ns bound, and no clock-to-clock path above 4.4 ns.

ecppack then failed on seed 2 with `no word named 'IOLOGICA.DELAY.DEL_VALUE'`. nextpnr writes the input delay of every I/O logic cell it uses, and the pad of usb_oe_n (T3, the bank 8 WRITEN pin) sits in an SPICB0 tile, for which the Trellis database has no I/O logic bits. Commit 7e3db79 moves usb_oe_n to R2 (HOLDN), the bank 8 spare that the flash leaves free, and scripts/check_pins.py now fails on a used pad of that kind (it failed on the old plan). The move changes every placement, so the four seeds were run again on that commit.

After the move (commit 7e3db79, same netlist, `make seeds`):

| Seed | Router time | core_clk (est.) | sdram_clk (est.) | tx_clk (est.) | host_clk | rx_clk, lowest |
|---|---|---|---|---|---|---|
| 1 | 34 min | 52.3 (36.6) | 121.8 (74.2) | 162.1 (111.3) | 107.3 | 165.8 |
| 2 | 44 min | 57.4 (40.6) | **129.3** (85.7) | 169.4 (117.8) | 102.5 | 167.9 |
| 3 | 33 min | 59.4 (40.9) | 124.0 (82.6) | 153.9 (114.5) | 104.8 | 153.7 |
| 4 | 41 min | 56.5 (38.8) | 125.0 (79.3) | 159.8 (117.0) | 109.7 | 168.8 |

The committed seed 2 again meets every clock, and ecppack wrote its bitstream. Seeds 1, 3 and 4 miss sdram_clk by 0.02 to 3.2 MHz, so the release rule (the committed seed and one of three others) is not met yet. nextpnr reports no hold violation on any seed, and the crossing check passes on all four (worst gray-pointer net 2.78 to 3.15 ns against 8 ns). The router time of each run includes the other three running beside it and two more nextpnr runs on the machine.

```
Info:               TRELLIS_IO:     188/    365    51%
Info:                   DP16KD:     150/    208    72%
Info:               MULT18X18D:       0/    156     0%
Info:                  EHXPLLL:       2/      4    50%
Info:               TRELLIS_FF:   35630/  83640    42%
Info:             TRELLIS_COMB:   53360/  83640    63%
Info: Max frequency for clock                  '$glbnet$sdram_clk': 129.30 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                     '$glbnet$tx_clk': 169.38 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 57.39 MHz (PASS at 50.00 MHz)
```

The critical paths are mostly wire. On the committed seed the longest core_clk path (17.4 ns) is the validator's arbiter: from the head of a parser's header queue through the accept decision, the queue's read and the next head into the source select and the accepted QP register, 3.6 ns of logic and 13.8 ns of routing. On the other seeds it runs from the memory front end's served flag into the register bus's counter groups, from the scheduler's hit flag into its packet hold registers, and between the two devices' write FIFOs, with 13.7 to 16.1 ns of routing. On sdram_clk the committed seed's longest path (7.7 ns) takes device 0's return FIFO full flag to its write enable 54 columns away and back, 1.4 ns of logic and 6.3 ns of routing. On the seeds that miss, the controller of device 1 drives the clock enables of its own registers and of the DQ output registers in the I/O cells, and the SDRAM-side reset synchronizer drives them too, with 7.3 to 7.6 ns of routing. Both are fixes in the memory bridge: a register close to each load of those enables, and a full flag computed where the FIFO's write side sits.

```
Info: Critical path report for clock '$glbnet$sdram_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_mem.device[0].return_fifo.full_TRELLIS_FF_Q.Q
Info:    routing  2.53  2.92 Net u_mem.device[0].return_fifo.full (122,55) -> (68,53)
Info:      logic  0.18  3.10 Source u_mem.device[0].return_fifo.write_LUT4_Z.F
Info:    routing  2.63  5.74 Net u_mem.device[0].return_fifo.write (68,53) -> (122,53)
Info: 1.44 ns logic, 6.30 ns routing
```

The picture (runs/pictures/pnr-06-seed2-placement.png) shows the placement of the committed seed after the pin move, coloured by unit as in runs/pnr-03-global-resets.md.
