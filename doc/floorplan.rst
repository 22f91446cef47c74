Floorplan
=========

The flow fixes the pins in ``constraints/arouca.lpf``, binds the regions of ``constraints/floorplan.tsv`` before placement, and lets nextpnr's static placer put every other cell. The packer chooses the PLL and global buffer sites. The region table of the image is empty, so every core cell is placed by the placer alone. Two region plans were placed and routed against it and are kept as tables of their own (Regions tried, below). ``flow/floorplan.py`` reads a table, creates each rectangle as a nextpnr region and binds to it the flip-flops and block RAMs whose instance names start with the region's prefixes. LUTs are not bound, because synthesis names a merged LUT after a net that can belong to another unit. The static placer honours a region only when it legalises: its analytic steps ignore regions, and legalisation then moves each bound cell from its solved position to the nearest free site inside its region, where the annealing refinement keeps it (runs/pnr-10-replication-floorplan.md). ``flow/placement.py`` records where every cell went before routing, and ``scripts/placement_png.py`` draws it with the region outlines.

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

Units on the committed seed
---------------------------

The table gives the placement of seed 2 of the release 1.6 run (commit 73dabf1), written by ``scripts/unit_spread.py`` from the record of ``flow/placement.py``. Each cell is counted under the unit whose instance path its name starts with. Synthesis names a merged cell after one of its nets, so some hundreds of cells are counted under a neighbouring unit, and the cell counts do not match the unit sizes of synthesis. The ranges are the 10th to 90th percentile of the unit's cell coordinates, so a few cells that the placer pulled towards a neighbour do not widen them. The picture is runs/pictures/release-1.6-seed2-placement.png.

================================ ====== ========== ======== ========================================
Unit                             Cells  x          y        EBRs by row
================================ ====== ========== ======== ========================================
RGMII ports and speed bridges    11,646 20 to 119  3 to 26  16 in row 22
response builders                12,786 13 to 63   9 to 30  16 in row 22
receive parsers                  7,554  71 to 100  15 to 54 8 in row 46
scheduler and fetch engine       12,713 9 to 77    31 to 64 10 in row 46
validator, rings and tables      20,806 11 to 96   49 to 85 10 in row 46, 35 in row 70, 34 in row 82
atomic executor                  4,878  36 to 80   73 to 93
trace unit                       5,187  78 to 116  68 to 86 6 in row 70, 18 in row 82
register bus                     6,707  103 to 122 16 to 64
host port                        1,053  5 to 72    38 to 67
SDRAM bridge, core side          1,518  44 to 74   39 to 77
SDRAM device A                   3,736  46 to 123  39 to 92
SDRAM device B                   3,809  3 to 99    29 to 92
clocks, resets, I/O and the rest 5,057  12 to 116  6 to 64
================================ ====== ========== ======== ========================================

The ports and builders fill the top third beside the PHY banks, the builders on the left and the parsers below the ports on the right. The validator and its ring take the lower half, with the scheduler above it to the left, the executor below its middle and the trace unit to its right. The register bus sits on the right edge. Row 82 holds 52 EBRs, 34 of them the validator's and 18 the trace unit's, and is full. The SDRAM devices still spread from their banks to the core side of the bridge: device B from x 3 to 99.

Regions tried
-------------

Both plans bind flip-flops and block RAMs only, and each is kept as a table that ``FLOORPLAN=TABLE make pnr SEED=n`` applies, with a build folder of its own, because the stage digest covers the default table only.

.. list-table::
   :header-rows: 1

   * - Table
     - Regions (x0, y0 to x1, y1)
     - Reason
     - Result
   * - constraints/floorplan_units.tsv
     - generation copies (30, 40 to 62, 50), validator (10, 44 to 105, 94), scheduler and fetch engine (1, 20 to 75, 75), host port (1, 30 to 60, 94), register bus (1, 15 to 75, 75), SDRAM device A (90, 20 to 125, 94), SDRAM device B (1, 20 to 35, 94)
     - the units whose paths crossed in release 1.3, each beside the unit or bank it talks to
     - wirelength after legalisation up 23% on seed 1, placer estimates 35 to 38 MHz, routing unfinished on every seed after 75 to 120 minutes
   * - constraints/floorplan_crossing.tsv
     - generation copies (20, 40 to 62, 50), scheduler and fetch engine (1, 20 to 70, 75), SDRAM controller A (90, 20 to 125, 94), SDRAM controller B (1, 20 to 35, 94)
     - only what the path census shows crossing, with the core sides of both SDRAM crossings left free
     - seed 1 routed at 64.54 MHz, seeds 2 to 4 routed far slower than without regions and were stopped with 25,000 to 56,000 arcs left; on the release 1.4 netlist seed 3 routed at 62.40 MHz and seeds 1, 2 and 4 had not finished after 3.6 hours (runs/pnr-10-replication-floorplan.md, attempt 4)

runs/pictures/pnr-10-floorplan-seed2-placement.png shows seed 2 of the unit plan with its regions drawn.

Ring columns
------------

The ring's 64 EBRs (eight columns of eight) are left to the placer. The plan put each column's eight EBRs side by side in one row, two columns to a row. Placed that way, and with four columns in each of rows 46 and 70, the columns pulled their decoders and the entry mux into blocks as wide as the EBRs, the placer's estimate of core_clk fell from 33.6 to about 28 MHz, and routing got no better (runs/pnr-04-ring-floorplan.md). Spreading the word pairs of each column over all four rows routed worse than no floorplan, and pinning the trace FIFO's EBRs in row 46 did not change the trend (runs/pnr-05-ring-ahead.md). The design changes that followed took the congestion out of the rows beside the EBRs instead: the ring takes its read latency ahead of the array, and the scheduler's answer pointers moved to LUT RAM. With no floorplan, seed 2 meets every clock (core_clk 61.18 MHz against 50).

A new floorplan must therefore be judged on routed runs of several seeds, since placer estimates on this design were up to 64% below the routed figures.
