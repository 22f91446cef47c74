# SDRAM and transmit clocks at full size

The memory bridge closed sdram_clk at 164 to 187 MHz out of context, but the full-size placements of commit b99a6c3 estimated it at 75 to 89 MHz, and tx_clk at 114 to 121 MHz. Each netlist below was synthesized with `make synth` and placed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed N --no-route`, and the figures are the placer's "Max frequency for clock" lines. The path estimate (LUT levels at 0.45 ns, a wire at 0.35 ns plus 0.1 ns a tile) was read on the `--write` output of each run.

## Cause

The placer puts both write crossings beside the core-side write mux near the trace unit (x 85 to 97, y 77 to 90). The controller's write beat registers and its DQ and DQM output registers followed them, so device B's DQ registers sat about 85 tiles from bank 6 at x 0, while its command logic sat at the pins. The write strobe reached the beat registers across the die (19.2 ns in the estimate on seed 1), and the output registers' data came from logic near the crossing. Four more paths spanned the die in one sdram_clk cycle: the controllers' shared view of the core reset (19.5 ns once the write strobe was fixed), the shared quiesce synchronizer (10 to 12 ns), the return crossing's write strobe, whose LUT sat with the storage while the pointers sat with the controller (13 to 16 ns), and the return crossing's free count into the controller's credit.

```
19.2 sdram_clk u_mem.device[1].control.go_write (do_write) [3, 44] -> beat and serializer CE [63, 71]
16.4 sdram_clk u_mem.device[1].control (decision logic) [3, 44] -> g_sd_dq[0].u_sdb.d [91, 91]
19.5 sdram_clk u_mem.core_live [106, 69] -> u_mem.device[1].control.go_write [16, 60]
```

On tx_clk the one transmit reset synchronizer in the middle of the die reset every transmit flop of the four ports along the top edge, and synthesis had merged the four ports' identical crossing synchronizers into one, which spread port 1's sent-frame crossing from x 28 to x 89 (10 to 11 ns). The MAC's word request into the frame crossing was combinational from its state (8 to 9 ns).

## Fix

- Every SDRAM pin passes two registers on sdram_clk between the controller and its I/O cell, and DQ input one register after it. They reset with the controller to the idle pin levels.
- The controller's write beats have a lane of their own (two beats and the serializer) that acts on each write decision two cycles late. The decisions count the beats in the lane instead of looking at them, and commands wait two cycles so that they leave with their data.
- Each controller has its own synchronizers for the core reset (one for the decisions, one for the lane) and for the quiesce request, which is four stages long and registered again in the controller.
- Returns pass two registers on their way to the return crossing, the free count one register back, and the credit keeps two entries in hand. The return crossing writes its storage a clock after its pointer moves (cdc_fifo STAGED_WRITE).
- Each port synchronizes the transmit reset again beside itself, and the MAC registers its word request a cycle ahead.
- Every reset_sync and cdc_sync carries a keep attribute, so synthesis no longer merges identical synchronizers.

A read's data now reaches the core side 7 sdram_clk cycles (56 ns) later. The bridge's unit testbench measures the stripe rates that the memory chapter records (799.9 MB/s with both devices, 467.9 MB/s on device A alone).

## Results

| Netlist | Seed | sdram_clk (MHz) | tx_clk (MHz) | core_clk (MHz) |
|---|---|---|---|---|
| b99a6c3 | 1 | 74.9 | 113.7 | 39.5 |
| b99a6c3 | 2 | 89.5 | 119.6 | 40.1 |
| b99a6c3 | 3 | 84.4 | 121.4 | 42.9 |
| pin registers, port resets, registered word request | 1 | 79.5 | 145.9 | 38.8 |
| same | 2 | 90.5 | 129.0 | 42.2 |
| and per-device synchronizers, return registers | 1 | 91.5 | 144.0 | 43.7 |
| and the write data lane | 1 | 94.2 | 139.6 | 43.1 |
| and the lane's own reset view, quiesce stages | 1 | 86.2 | 144.6 | 36.1 |
| same | 2 | 94.2 | 142.9 | 38.1 |
| final: and the staged return write, quiesce registered in the controller | 1 | 80.6 | 131.2 | 37.4 |
| same | 2 | 94.8 | 145.9 | 43.5 |
| same | 3 | 125.8 | 141.6 | 40.6 |
| same | 4 | 95.4 | 147.2 | 38.9 |

Out of context (the bridge alone, `synth_ecp5 -nowidelut -nodsp`, `--out-of-context`, sdram_clk at 167 MHz and the core clock at 67 MHz, seeds 1 to 4):

| Netlist | sdram_clk (MHz) | core clock (MHz) |
|---|---|---|
| b99a6c3 | 164.4, 187.3, 184.8, 176.7 | 91.0, 97.0, 87.5, 93.0 |
| final | 167.7, 185.0, 169.5, 175.0 | 96.9, 89.9, 92.5, 87.9 |

tx_clk now meets 125 MHz on every placement of every changed netlist, with 129 to 147 MHz, and 131 to 147 MHz on the final one. sdram_clk does not: the final netlist places at 80.6 to 125.8 MHz over seeds 1 to 4, one seed at the target and three at 81 to 95 MHz, against 75 to 89 MHz before. The spread between seeds is larger than the gain.

The path estimate on the final netlist, seed 1, still finds sdram_clk paths across the die. The placer splits device B's write crossing, whose read-side flags sit near the controller at x 8 while its storage and the write data lane sit at x 77 to 92, and the flags drive the lane's beat registers (about 17 ns). The return crossing's run flag into its write pointers is next (9 to 10 ns), then a write crossing's flush controller, whose reset synchronizer the placer puts away from the read side that it resets (8.8 ns).

```
17.6 sdram_clk u_mem.device[1].write_fifo.out_valid [8, 69] -> lane at [81, 87]
10.0 sdram_clk u_mem.device[0].return_fifo.w_run [60, 60] -> return_fifo.write [121, 59] -> full
 8.8 sdram_clk u_mem.device[0].write_fifo.control.r_reset [57, 63] -> write_fifo.step [73, 69]
```

## Routed

The placer's figures above are estimates only. Commit 463513c carries the final form and was routed with `make seeds` (router1, seeds 1 to 4, pin plan of commit 7e3db79). Against the routed runs of commit 7e3db79 (runs/pnr-06-router1.md):

| Seed | sdram_clk before | sdram_clk after | core_clk before | core_clk after | tx_clk after |
|---|---|---|---|---|---|
| 1 | 121.85 | 135.74 | 52.27 | 55.74 | 150.06 |
| 2 | 129.30 | 140.13 | 57.39 | 61.18 | 147.38 |
| 3 | 124.01 | 163.80 | 59.39 | 54.57 | 149.90 |
| 4 | 124.98 | 121.02 | 56.52 | 57.98 | 149.43 |

Seeds 1, 2 and 3 now meet every clock, and seed 4 misses sdram_clk by 4 MHz, so the committed seed and two of the three others meet every clock. Router1 took 24 to 42 minutes a seed, and ecppack wrote the bitstream of seed 2. The netlist has 51,185 logic LUT4 and 36,980 flip-flops (TRELLIS_COMB 54,255 of 83,640), 903 LUT4 and 1,350 flip-flops more than before. nextpnr reports no hold violation, and the crossing check passes on every seed (2,082 gray-pointer and synchronizer nets, the worst routed at 2.19 to 2.98 ns against 8 ns).

On seed 4 the longest sdram_clk path starts at the running flag of device 0's return crossing, which the placer put at x 10, on the far side of the die from the crossing at x 123:

```
Info:   clk-to-q  0.40  0.40 Source u_mem.device[0].return_fifo.control.w_running_TRELLIS_FF_Q.Q
Info:    routing  4.91  5.31 Net u_mem.device[0].return_fifo.w_run (10,40) -> (123,36)
Info: 1.49 ns logic, 6.77 ns routing
```

## Not checked

nextpnr prints no critical path before routing, so the paths named in the sections before come from the estimate alone. Seeds 3 and 4 were placed only for the final netlist, and seed 4 not for b99a6c3. The goodput test was run again on commit 732c47a, which carries this change: ports 0 to 3 at 115.46, 115.46, 115.46 and 114.94 MB/s in Verilator, as before it. The four-state run on the same commit saw no unknown output in 52,982 checks over 200 us.

The picture (runs/pictures/pnr-07-seed2-placement.png) shows the placement of the committed seed, coloured by unit as in runs/pnr-03-global-resets.md.
