Floorplan
=========

The floorplan is the placer's. The flow fixes the pins in ``constraints/arouca.lpf`` and lets nextpnr's static placer put every other cell, with no region or location constraint, and the packer chooses the PLL and global buffer sites. ``flow/placement.py`` runs before routing and records where every cell went, and ``scripts/placement_png.py`` draws it. The figures below come from the committed seed 2 of commit 463513c, routed with router1 (runs/pnr-07-memory-lane.md), whose picture is runs/pictures/pnr-07-seed2-placement.png. The placements of the committed seed 2 of release 1.0 and of release 1.1 are pictured in runs/pictures/release-1.0-seed2-placement.png and release-1.1-seed2-placement.png. The tables below were not measured again on them.

Die and fixed sites
-------------------

The device grid runs from x 0 at the left edge to x 126 at the right and from y 0 at the top to y 95 at the bottom. The EBRs sit in four rows at y 22, 46, 70 and 82. The pin banks fix the edges of the design:

================ ==================================================== ========================
Edge             Pins                                                 Fixed sites
================ ==================================================== ========================
top, y 0         RGMII ports 0 to 3, MDC, MDIO, PHY resets            receive clock buffers
right, x 126     SDRAM device A, clk25, button, LEDs                  PLL B (x 125, y 4), PLL A
                                                                      (x 124, y 94)
left, x 0        SDRAM device B, USB FIFO clock and data 0 to 6
bottom, y 95     USB FIFO data 7 and control
================ ==================================================== ========================

PLL B takes clk25 from its dedicated pin and PLL A receives it over the clock network. The core and SDRAM resets ride on global lines from DCCA buffers, as the clocking chapter describes.

Units on seed 2
---------------

Each cell is counted under the unit whose instance path its name starts with. The ranges are the 10th to 90th percentile of the unit's cell coordinates, so a few cells that the placer pulled towards a neighbour do not widen them.

================================ ====== ========== ======== ================================
Unit                             Cells  x          y        EBRs by row
================================ ====== ========== ======== ================================
RGMII ports and speed bridges    9,757  27 to 114  3 to 21  16 in row 22
response builders                15,663 17 to 93   15 to 37 12 in row 22, 4 in row 46
receive parsers                  8,015  52 to 103  8 to 63  6 in row 46, 2 in row 70
scheduler and fetch engine       9,960  13 to 61   26 to 62 4 in row 22, 4 in row 46, 2 in
                                                            row 70
validator, rings and tables      21,348 11 to 96   45 to 84 19 in row 46, 28 in row 70, 29 in
                                                            row 82
atomic executor                  4,913  46 to 77   73 to 92
trace unit                       4,343  74 to 111  71 to 87 1 in row 70, 23 in row 82
register bus                     5,545  79 to 122  24 to 57
host port                        642    4 to 76    35 to 57
SDRAM bridge, core side          1,512  32 to 79   35 to 75
SDRAM device A                   3,693  55 to 123  38 to 90
SDRAM device B                   3,717  3 to 97    27 to 92
clocks, resets, I/O and the rest 2,955  8 to 121   5 to 69
================================ ====== ========== ======== ================================

The ports and builders fill the top third beside the PHY banks, and the parsers sit just below them towards the right. The validator and its ring take the middle and lower half, with the scheduler to its upper left and the executor and trace unit below it. Each SDRAM device (its controller, crossings and pin registers) spans from its controller near its own bank (device A at x 104, device B at x 35, averaged over the controller's cells) to its crossings near the core side of the bridge, which the pin registers of the memory chapter allow. Rows 70 and 82 hold 85 of the 150 EBRs in use, row 82 being full (52 of 52), and rows 22 and 46 hold 32 and 33. The netlist with the I/O cells of runs/io-budgets.md maps 510 fewer LUT4 and so places differently on the same seed. That run met every clock as well, and its placement is not described here.

Ring columns
------------

The ring's 64 EBRs (eight columns of eight) are left to the placer. The plan put each column's eight EBRs side by side in one row, two columns to a row. Placed that way, and with four columns in each of rows 46 and 70, the columns pulled their decoders and the entry mux into blocks as wide as the EBRs, the placer's estimate of core_clk fell from 33.6 to about 28 MHz, and routing got no better (runs/pnr-04-ring-floorplan.md). Spreading the word pairs of each column over all four rows routed worse than no floorplan, and pinning the trace FIFO's EBRs in row 46 did not change the trend (runs/pnr-05-ring-ahead.md). The design changes that followed took the congestion out of the rows beside the EBRs instead: the ring takes its read latency ahead of the array, and the scheduler's answer pointers moved to LUT RAM. With no floorplan, seed 2 meets every clock (core_clk 61.18 MHz against 50).

A new floorplan must therefore be judged on routed runs of several seeds, since placer estimates on this design were up to 64% below the routed figures.
