# Parity copies, generation read enable and two floorplans (core_clk)

Release 1.3 (commit 00e3f3c) met core_clk on all four seeds, but seed 2 reached only 51.79 MHz and seed 3 54.98 MHz against the 55 MHz aimed at. Four attempts were placed and routed on seeds 1 to 4 side by side, each from one netlist, with router1 and the static placer as in the flow. They ran with up to 14 nextpnr processes and the simulations of other work on 15 cores, so the run times below are those of a loaded machine.

## Path census

nextpnr reports one critical path per clock. The post-route hook now also writes the whole routed graph (timing_graph.json), and `scripts/worst_paths.py` finds the worst path into each core_clk endpoint from it, with the cell delays of a slice read off nextpnr's own path reports. On attempt 1 seed 1 it gives 17.06 ns where nextpnr gives 17.14 ns. The census of the 20 worst endpoints of each seed of attempt 1 (`python3 scripts/worst_paths.py build/pnr-{1,2,3,4}`):

```
paths by start and end unit:
   28  validator -> validator      ring column block RAM to its decode registers, 23 columns apart on seed 3
   12  memory bridge -> scheduler  the core-side reset view of the memory bridge into the scheduler's turn
   11  SDRAM B -> SDRAM A          command FIFO full flag of device B into device A's write pointers
    9  SDRAM A -> SDRAM A
    8  scheduler -> scheduler      active-list read port to the packet slot registers
    4  ports -> validator          builder wake, scheduler selection, generation index, collision compare, read enable
    4  validator -> register bus
    3  validator -> ports
    1  ports -> scheduler
```

Every path has 58 to 85% of its delay in routing, and no start flop or unit pair is common to all four seeds. The parity flop that began the worst path of release 1.3 seed 2 does not appear any more.

## Attempt 1: parity copies (commit d258be3)

The validator's cycle parity fanned out to the eight ring columns, the shared ring address and data selects, the aging unit and the pipeline from one flop. Each ring column now has its own copy, the shared selects one, and the aging unit one. Each copy toggles from its own output, so synthesis keeps them apart (10 flip-flops more). No cycle changes, and validator_tb, ring_aging_tb and the smoke test pass on both faces.

## Attempt 2: the unit floorplan (commit d258be3, constraints/floorplan_units.tsv)

The regions of the first plan bind the flip-flops and block RAMs of seven groups: the generation copies beside the scheduler at EBR row 46, the validator over its ring rows, the scheduler and fetch engine, the register bus and the host port towards the FIFO pins, and each SDRAM device at its own bank. LUTs are not bound, because synthesis names a merged LUT after a net that can belong to another unit.

The static placer honours a region only when it legalises: its analytic placement ignores regions, and legalisation then searches outward from the cell's solved position until it finds a free site inside the region, after which the annealing refinement keeps the cell inside. The bound cells were thus moved as a block after the analytic step, and the wirelength after legalisation rose from 486,000 to 599,000 on seed 1 (HPWL of the placer's log). The placer's core_clk estimates fell from 42.0 to 48.5 MHz without regions to 35.3 to 37.7 MHz, and router1 made slow progress: after 75 minutes seeds 1, 2 and 4 still had 105,000 to 120,000 arcs to route, where the same seeds of attempt 1 had 19,000 to 76,000. Those three seeds were stopped to free the machine, and seed 3 was stopped after two hours with 54,000 arcs left. The HeAP placer clamps bound cells into their regions during its analytic steps, but it did not route this design in an earlier trial (runs/pnr-04-ring-floorplan.md) and was not tried again.

## Attempt 3: generation copy read enable (commit 3592722)

The census and release 1.3 seed 3 both show the scheduler's selection reaching the generation copy through the compare of its write address, which gates the block RAM's read enable. The copy is now read in every cycle, also while its row is written. The macro then gives no data for that read, but the written value is forwarded in its place, as before, and its error flags were already masked by the forward. No outcome changes. This attempt has no regions.

## Attempt 4: the crossing floorplan (constraints/floorplan_crossing.tsv)

The second plan binds only what the census shows crossing: the generation copies beside the scheduler, the scheduler and fetch engine, and the SDRAM controllers (sdram_clk side only) at their banks, leaving the core sides of both devices' crossings free, since the census has paths between them. It was placed from the netlist of attempt 3.

## Results

| Seed | Release 1.3 | Attempt 1 | Attempt 2 | Attempt 3 | Attempt 4 |
|---|---|---|---|---|---|
| 1 | 56.41 | 58.35 | stopped | 60.74 | 64.54 |
| 2 (committed) | 51.79 | 63.53 | stopped | 61.98 | stopped |
| 3 | 54.98 | 65.24 | stopped | 59.35 | stopped |
| 4 | 64.05 | 60.46 | stopped | 61.29 | stopped |

core_clk in MHz against 50. Every seed of attempt 1 meets every clock with no hold violation, the crossing check passes (1,846 gray-pointer nets, worst 2.06 to 2.28 ns against 8 ns) and its bitstream packs:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 58.35 | 63.53 | 65.24 | 60.46 |
| sdram_clk | 125 | 148.26 | 159.72 | 129.63 | 137.67 |
| tx_clk | 125 | 149.37 | 145.65 | 153.30 | 148.99 |
| host_clk | 60 | 104.62 | 85.30 | 97.98 | 103.41 |
| rx_clk, lowest of four | 125 | 146.71 | 144.89 | 164.10 | 157.11 |
| worst path, start and end unit | | ports to validator | SDRAM B to SDRAM A | validator to validator | ports to validator |
| its routing share | | 80% | 85% | 59% | 85% |
| nextpnr run time (s) | | 3,172 | 4,362 | 6,212 | 6,382 |

Attempt 3 (parity copies and the generation read enable, no regions) meets every clock on every seed with no hold violation, the crossing check passes (1,775 gray-pointer nets, worst 2.09 to 3.09 ns against 8 ns) and its bitstreams pack:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 60.74 | 61.98 | 59.35 | 61.29 |
| sdram_clk | 125 | 135.08 | 163.59 | 155.93 | 161.29 |
| tx_clk | 125 | 148.41 | 146.54 | 144.70 | 137.44 |
| host_clk | 60 | 101.25 | 101.07 | 100.49 | 108.37 |
| rx_clk, lowest of four | 125 | 153.61 | 147.04 | 156.27 | 160.54 |
| worst path, start and end unit | | validator to validator | scheduler to scheduler | ports to validator | validator to register bus |
| its routing share | | 63% | 78% | 81% | 52% |
| nextpnr run time (s) | | 4,404 | 2,989 | 2,161 | 3,921 |

Its census moves the worst paths to the scheduler's list read port and queue-error pop (24 of 80), the aging unit's row memory into the register bus's counter groups (17), the ring columns' decode (16) and the memory bridge into the executor (9). Seed 3 still runs from the scheduler's selection through the generation index, now into the forward flag of the collision compare rather than the read enable.

Attempt 4 (the crossing floorplan on the netlist of attempt 3) routed seed 1 at 64.54 MHz. Seeds 2 and 3 were stopped after about 80 minutes with 54,000 and 56,000 arcs left, and seed 4 after about 100 minutes with 25,000 left, to free the machine for the release run, while the same seeds of attempt 3 had finished in 36 to 65 minutes.

## Attempt 4 again, on the release netlist

The crossing floorplan was placed and routed once more from the netlist of release 1.4 (commit bf3054b), four seeds beside the release run and with no time limit. Seed 3 routed at 62.40 MHz with every clock met and no hold violation, where the release seed 3 without regions gave 60.46 MHz. Seeds 1, 2 and 4 were still routing after 3.6 hours with 22,000, 48,000 and 12,000 arcs left, while the release seeds had finished in 1.9 to 2.8 hours, and they were stopped when the release was recorded. The plan stays out of the flow.

## Decision

The parity copies alone raised the worst seed from 51.79 to 58.35 MHz, and the generation read enable raised it to 59.35 MHz, with every seed of both attempts above 55 MHz. Both floorplans routed slower than the same netlists without regions. The flow keeps the parity copies and the generation read enable, applies the floorplan script with an empty region table (constraints/floorplan.tsv), and keeps both plans as committed tables that `FLOORPLAN=constraints/floorplan_units.tsv make pnr SEED=n` applies (with a build folder of its own, because the stage digest covers the default table only). The release 1.4 run gives the figures of the committed flow, whose netlist also carries the trace issue events.

## Not checked

The census uses its own delay model and covers the worst path into each endpoint only. Attempt 2 was judged on three seeds stopped during routing and one stopped after two hours, and attempt 4 on one routed seed and three stopped, not on four routed seeds.
