# Full-size runs after the ring and memory-port changes

Five netlists were placed with the static placer and routed with router2 side by side, on seeds 1 to 4 and with or without the router's alternate weights. None routed. The runs were stopped while still iterating, and the table gives the overused wires at the iterations named.

| Netlist | Logic LUT4 / FF | Run | Core estimate (MHz) | Overused wires (iteration) |
|---|---|---|---|---|
| 39327f6: ring latency ahead of the array, answer pointers in LUT RAM | 50,522 / 35,408 | seed 1, alternate weights | 32.7 | 21,497 (5), 12,068 (16), 7,593 (49), 5,726 (109), 3,579 (280), 4,826 (312), 4,109 (330) |
| | | seed 2 | 31.8 | 18,686 (4), 6,001 (15), 11,417 (23) |
| | | seed 3, alternate weights | 34.1 | 9,882 (21), 6,509 (76) |
| | | seed 4, router1 | 33.4 | 55,017 arcs left after 340,000 iterations |
| | | seed 1, trace EBRs pinned in row 46 | 34.7 | 20,452 (4), 6,149 (16), 10,828 (25) |
| | | seed 1, trace EBRs in row 46, alternate weights | 34.7 | 17,601 (7), 8,342 (31), 4,608 (107), 3,914 (163), 4,017 (200) |
| 84489ae: memory ports registered, words 1 to 3 corrected after the pick | 48,639 / 36,009 | seed 1, alternate weights | 38.2 | 35,807 (3), 23,951 (10) |
| | | seed 2 | 32.4 | 26,308 (5), 24,912 (7) |
| | | seed 3, alternate weights | 35.8 | 34,354 (3), 21,091 (10) |
| | | seed 4 | 33.4 | 18,796 (8), 20,808 (12) |
| | | seed 1, trace EBRs pinned in row 46 | 30.1 | 35,343 (3), 23,061 (5) |
| 291a02a: as 84489ae, memory ports opened from a register | 48,778 / 36,014 | seed 1, trace EBRs in row 46, alternate weights | 37.2 | 33,193 (3), 16,471 (20), 14,720 (30) |
| 291a02a with the memory front end of 39327f6 | 49,012 / 35,801 | seed 1, alternate weights | 42.3 | 21,015 (6), 12,616 (20), 9,829 (40) |
| | | seed 2 | 35.9 | 17,055 (7), 16,600 (9), 21,418 (15) |
| 291a02a without the correction after the pick (commit aa2174f) | 50,282 / 35,630 | seed 1, alternate weights | 39.5 | 23,390 (5), 15,899 (11), 9,033 (53), 8,387 (81) |
| | | seed 2 | 40.1 | 15,884 (5), 6,459 (17), 9,906 (26) |
| | | seed 3, alternate weights | 42.9 | 21,046 (6), 10,445 (37) |
| | | seed 4, alternate weights | 38.0 | 12,078 (21), 11,614 (24) |
| | | seed 1, ring spread over all four rows, alternate weights | 31.6 | 20,125 (16), 19,910 (19) |
| | | seed 2, ring spread over all four rows, alternate weights | 32.6 | 21,454 (13), 19,700 (16) |

The ring change of 39327f6 took about 4,300 flip-flops out of the rows beside the EBRs, and its best run came down to 3,579 overused wires after 280 iterations against 7,300 for the netlist before it (runs/pnr-04-ring-floorplan.md). Over the next 50 iterations, about 40 s each, it moved between 3,600 and 4,900 without falling further, and the same netlist with the trace FIFO pinned in row 46 levelled off near 4,000. Router2 with its default weights reached its lowest overuse after about 15 iterations and then rose, as before, while with the alternate weights the overuse kept falling, more slowly.

Eight of the nine placements of netlists with the correction after the pick routed worse than those without it, with half again to twice the overuse at the same iteration, and the ninth (the old memory front end, seed 1) was no better. One of them, seed 2 of 84489ae with the trace EBRs pinned in row 22, was stopped after four iterations at 23,115 wires and is not in the table. The correction took about 1,900 LUT4 out of the columns, but its three correctors and the 192-bit syndrome mux sit where the eight columns converge. Commit aa2174f takes the change back. The netlist with the old memory front end and the one without the late correction place with core estimates of 39 to 42 MHz, against 32 to 35 MHz for 39327f6, which shows the request registers and the registered link state shortening the paths between units.

The placements put 95 to 104 of the 104 EBR sites of rows 70 and 82 to use (the ring's 64 EBRs gather there with the trace FIFO's 24), while rows 22 and 46 hold 20 to 29 of their 52 each. The congestion map doubles in the twelve rows between rows 70 and 82. Pinning the trace FIFO's EBRs in row 46 did not change the trend with either router setting, and spreading the ring's word pairs over all four rows, two columns to a row and each column over half a row, routed worse than no floorplan.

```
EBRs used per row (of 52)      row 22   row 46   row 70   row 82
39327f6, seed 2                    29       26       48       47
84489ae, seed 1                    26       20       52       52
```

Synthesis of an intermediate form of the memory-port change removed the whole host command path and the register bus (logic LUT4 40,245): a register with an asynchronous reset and a constant 1 on its D input gated every port's ready, and the netlist lost every path that depended on it, while every simulation passed. The committed form sets the register from the SDRAM-side live flag, and its netlist keeps those units (register bus 3,984 cells against 4,057 before). The synthesis check now fails on any unit left with under a quarter of its estimated LUT4; it was seen to fail on a copy of the netlist without the host port and register bus cells.

A path estimate from the placements (LUT levels at 0.45 ns, carry cells, and a wire delay of 0.35 ns plus 0.1 ns a tile) names the core_clk paths that cross units. Before the request registers the longest ran from the trace spill through the memory grant to the scheduler's packet registers (38 ns). On the placement of 84489ae the longest left are the builders' queue flags into the scheduler (27 ns), the scheduler's descriptor entry into the validator (26 ns), the executor's result QP into the validator (25 ns) and the parsers' header queues into the validator's arbiter (25 ns). The estimate is not nextpnr's timer, and no routed timing exists yet.

The picture (runs/pictures/pnr-05-seed1-placement.png) shows the placement of the best run, coloured by unit as in runs/pnr-03-global-resets.md.
