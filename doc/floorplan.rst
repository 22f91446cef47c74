Floorplan
=========

The flow fixes the pins in ``constraints/arouca.lpf``, binds the regions of ``constraints/floorplan.tsv`` before placement, and lets nextpnr's static placer put every other cell. The packer chooses the PLL and global buffer sites. The region table of the image is empty, so every core cell is placed by the placer alone. Two region plans were placed and routed against it and are kept as tables of their own (Regions tried, below). ``flow/floorplan.py`` reads a table, creates each rectangle as a nextpnr region and binds to it the flip-flops and block RAMs whose instance names start with the region's prefixes. LUTs are not bound, because synthesis names a merged LUT after a net that can belong to another unit. ``flow/placement.py`` records where every cell went before routing, and ``scripts/placement_png.py`` draws it with the region outlines.

Die and fixed sites
-------------------

The device grid runs from x 0 at the left edge to x 126 at the right and from y 0 at the top to y 95 at the bottom. The EBRs sit in four rows at y 22, 46, 70 and 82. The pin banks fix the edges of the design:

================ ======================.. list-table::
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
     - seed 1 routed at 64.54 MHz, seeds 2 to 4 routed far slower than without regions and were stopped with 25,000 to 56,000 arcs left (runs/pnr-10-replication-floorplan.md, attempt 4)

runs/pictures/pnr-10-floorplan-seed2-placement.png shows seed 2 of the unit plan with its regions drawn.

Ring columns
------------

The ring's 64 EBRs (eight columns of eight) are left to the placer. The plan put each column's eight EBRs side by side in one row, two columns to a row. Placed that way, and with four columns in each of rows 46 and 70, the columns pulled their decoders and the entry mux into blocks as wide as the EBRs, the placer's estimate of core_clk fell from 33.6 to about 28 MHz, and routing got no better (runs/pnr-04-ring-floorplan.md). Spreading the word pairs of each column over all four rows routed worse than no floorplan, and pinning the trace FIFO's EBRs in row 46 did not change the trend (runs/pnr-05-ring-ahead.md). The design changes that followed took the congestion out of the rows beside the EBRs instead: the ring takes its read latency ahead of the array, and the scheduler's answer pointers moved to LUT RAM. With no floorplan, seed 2 meets every clock (core_clk 61.18 MHz against 50).

A new floorplan must therefore be judged on routed runs of several seeds, since placer estimates on this design were up to 64% below the routed figures.
