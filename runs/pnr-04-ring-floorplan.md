# Ring floorplan and router settings on the netlist of commit ccc2858

The netlist of commit ccc2858 (51,264 LUT4, 39,668 FF, 150 EBR) was placed with the static placer and routed with router2 on six settings side by side. Two runs pinned the 64 ring EBRs with a pre-place script before placement. The plan of the architecture put each column's eight EBRs side by side in one EBR row, two columns to a row, centred in rows 22, 46, 70 and 82. The second plan put four columns in each of rows 46 and 70.

| Run | Core estimate (MHz) | Overused wires by iteration |
|---|---|---|
| no floorplan, seed 3 | 38.2 | 53,344 (2), 11,314 (12), 13,687 (16) |
| no floorplan, seed 1, router2 alternate weights | 33.6 | 50,527 (1), 11,422 (26), 7,255 (78), 7,470 (82) |
| architecture plan, seed 1 | 27.8 | 20,967 (8), 22,145 (10) |
| four columns in rows 46 and 70, seed 1 | 28.1 | 36,019 (3), 16,121 (9), 17,239 (11) |
| HeAP, maximum density 0.6, seed 1 | 31.5 | 93,862 (1), 43,027 (4) |
| router1, seed 2 | 34.7 | 11,443 arcs left after 595,000 iterations, falling by about 50 per thousand |

Both floorplans placed worse than no floorplan. The pinned columns pull their decoders and the entry mux into a block as wide as the EBRs, and the placer's estimate of core_clk fell from 33.6 to 28 MHz while routing got no better. The floorplan script was dropped from the flow. Router2 with its alternate weights gave the lowest overuse but fell by only about 30 wires an iteration near the end, and router1 stalled as before. No run routed.

Router2's congestion map, summed over each row of tiles, shows where the wires run out: the rows beside the four EBR rows carry two to four times the overuse of other rows.

```
y:    20   21   22   23 |  44   45   46   47   48 |  68   69   70   71 |  80   81   82   83   84
     407  397  212  414 | 623  655  417  837  715 | 754  816  490  813 | 692  884  599  969  756
```

Rows 34 and 58, which hold no EBRs, carry 72 and 58. The EBRs' data and address pins enter through the tiles next to them, so the wide memories (the ring's 288-bit words, the decode behind them and the 2,048-bit copy of the eight entries) load exactly those rows. The fixes that followed cut that load in the design: the ring wrapper's latency is taken ahead of the array, which removes two 288-bit register stages per column (about 4,600 flip-flops beside the EBR rows), and the scheduler's 256 answer pointers move from flip-flops to LUT RAM (runs/pnr-05-ring-ahead.md).
