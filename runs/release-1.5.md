# Release 1.5: the held SDRAM reset, edge-aligned crossing flags, registered pad enables and counter 81

Release 1.5 is commit b416877, whose RTL is that of commit cda30c7. Its simulation runs ran on commit 2ad4df3, which differs from it only in the synthesis reference. It starts from release 1.4 (commit bf3054b) and adds:

- host window accesses answered with status 1 while the core sees the SDRAM domain in reset, and a rearm that would wait for an atomic in the executor or any MR write answered with status 1 and no effect then, so that the host can always send the release (review rows H1 and H2, runs/held-sdram-reset.md),
- run and flush flags of every crossing, and every view of another domain's reset, registered in their own clock, with the lint check of asynchronous clears (row H5, runs/cdc-run-flags.md, runs/async-clears.md), and the ahead and gray pointers of a stopped side loaded again from its binary pointer (row H6, runs/own-reset-split.md),
- the output enable of every bidirectional pad in the tristate register of its own I/O cell, the FIFO's raised one clock before the first WR#, the SDRAM's last fabric stage copied once per byte lane, and the pack check of the enables (row H3, runs/io-enables.md),
- counter 81 counting refreshes as they leave the pin pipeline, after no core or SDRAM reset and no loss of PLL B lock counting one that the pins did not see (row H4),
- a received frame counted in 6p + 0 with its first word to the lane, so that a receive reset in the cycle of its status take neither counts it nor closes it with a zero word (row H7),
- the corrections of the interface, register and clocking chapters on receive resets, link loss, led[0], the stopped FIFO clock, SDRAM initialization after a loss of lock and counters 52, 68 and 69.

## Tests on the release tree

On commit 2ad4df3 the unit benches passed (42 runs, Icarus on both faces and Verilator), and 46 of the 48 directed tests, model cases and the dq_early run passed (Icarus, FPGA face, four at a time beside the release run), with the same two misses as below: pllb_mr (13 passed, 1 failed) and dq_early (1,574 passed, 1 failed). CI passed on commit b416877 in 8 min 40 s (runs/ci.md).

On commit 287b8fe, before the last two mends, 46 of the 48 directed tests, model cases and the dq_early run passed (Icarus, FPGA face, five at a time beside the release run), among them sdram_hold_window (24 passed), sdram_hold_waits (32), sdram_hold_rearm (25), sdram_hold_mr (25), refresh_count (25) and pllb_refresh (16). Two fail as listed in the known issues: pllb_mr (the MR write behind a loss of PLL B lock, 13 passed, 1 failed) and dq_early (the SDRAM model's check of DQ an edge before a WRITE, which the design does not meet by choice). CI passed on commit 287b8fe in 11 min 2 s beside the release run (runs/ci.md).

## First release run, commit 0800d24

`make release` ran from 04:19 on a fresh clone of commit 0800d24, which held every change above except the enable copies and the refresh count at the pin pipeline. Every simulation run passed, seeds 1 and 3 met every clock, and the run ended with status 2 after 113 minutes:

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 62.83 | 59.93 | 51.83 | not routed |
| sdram_clk | 125 | 156.27 | **121.02** | 133.85 | not routed |
| tx_clk | 125 | 145.03 | 148.32 | 139.16 | not routed |
| host_clk | 60 | 84.79 | 110.17 | 105.14 | not routed |
| rx_clk 0 to 3 | 125 | 158.40 to 184.81 | 159.52 to 178.95 | 154.68 to 195.08 | not routed |

Seed 4 still had 45,000 overused wires after 87 minutes of routing and was stopped. The worst sdram_clk path of seed 1 ran from the pipeline flop of a device's DQ enable through the one inverter LUT that fed all 32 of its tristate registers, across two banks, in 6.40 ns:

```
routing  2.88  3.28 Net g_sd_dq[9].u_sdb.tristate_cell_DI_LUT4_Z_D (71,83) -> (17,69)
routing  2.84  6.30 Net g_sd_dq[9].u_sdb.tristate_cell_DI (17,69) -> (0,41)
setup    0.10  6.40 Source g_sd_dq[0].u_sdb.buffer$IOL.TSDATA0
```

Seed 2 missed sdram_clk by 0.26 ns on a path inside device B's controller whose middle LUT had been placed 71 columns away, at (75,89), and back (7.51 ns of its 8.26 ns in routing). Commit 287b8fe gives the enable's last fabric stage one keep copy per byte lane (four per device), each driving the 8 tristate registers of its lane and taking its input one stage earlier, so the cycle at the pins is unchanged.

Of the simulation runs of that commit, the 170 ms trace wrap is the only one whose figures are not repeated below, because it ran on 0800d24 only:

```
spill: 1062496 records, 6.250 million a second, 100.00 MB/s against 100 MB/s; pointer 7030600 to 7066c00; 1038967 records dropped in the window
SDRAM: 568.53 MB/s moved over both devices, 56.9% of the 1,000 MB/s peak; data on 56.9% of device A's cycles and 56.9% of device B's
trace read back from stripe 1353, 1048576 of 1048576 slots: 1000896 records, 47655 gap markers counting 1011900, 25 pads; drop total 1048184, 2090628 events taken
99039 passed, 0 failed
```

## Second release run, commit 287b8fe

`make release` ran from 05:50 on a fresh clone of commit 287b8fe, and its netlist smoke test and four-state run, which could not prepare there because two directed tests probed nets of the RTL, ran again on commit 732f87e. The machine stopped before the run ended, its build folder was lost, and the figures below are those it had printed by then. Seed 2 was still routing with about 9,500 overused wires and seed 4 with 49,500 when it stopped, and their results are unknown. The 170 ms trace wrap had not ended.

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| core_clk | 50 | 59.30 | 64.40 |
| sdram_clk | 125 | 160.00 | 126.92 |
| tx_clk | 125 | 145.14 | 135.85 |
| host_clk | 60 | 104.79 | 107.90 |
| rx_clk 0 to 3 | 125 | 147.65 to 177.84 | 161.11 to 193.16 |

Neither seed reported a hold violation, and the two kept 1,237 gray nets within 2.07 ns. The worst sdram_clk path of seed 3 ran inside device B's controller from write_go to sd_dqm, placed from (17,45) to (95,91). Synthesis: 54,547 logic LUT4, 38,570 FF, 153 EBR, every unit within its band; pack check 73 pads, 0 faults. Goodput 112.31 to 112.90 MB/s (seed 1) and 112.03 to 113.66 MB/s (seed 2), 2,382 entries aged at 148 ticks, trace load 100.00 MB/s with SDRAM at 568.52 MB/s, link loss 115.37 to 115.71 MB/s on ports 0, 2 and 3, atomic load 7,351 frames sent, 7,202 committed and 149 dropped whole and counted, coverage 91.9% of 3,850 lines, models 3,915,155 states in 76 s and 458,924 in 53 s, netlist smoke test 872 passed and 0 failed, netlist cycle check with 85 headers decided in cycle 9, 62 issued in cycle 12, 59 fetches and 18 atomic commands in cycle 12 and 491 trace records matching, four-state run 53,322 checks with no unknown output.

## Release run, commits 2ad4df3 and b416877

`make release` ran from 07:40 on a fresh clone of commit 2ad4df3 into an empty build folder and ended with status 2 after 96 minutes. Every simulation run passed. Its synthesis check failed, because the pointer reload grew three ports by more than the 10% band against the reference of commit 287b8fe:

```
FAIL g_port[0]: 1708 LUT4 against 1508 in the reference (+13.3%)
FAIL g_port[1]: 1645 LUT4 against 1473 in the reference (+11.7%)
FAIL g_port[2]: 1633 LUT4 against 1479 in the reference (+10.4%)
```

so the seeds, the netlist smoke test and the four-state run were not made. Commit b416877 writes the reference from that synthesis, and `make -k -j 4 seeds netlist-smoke four-state pack` ran from 08:15 on a fresh clone of it into an empty build folder. Its synthesis is the same, 55,037 logic LUT4, 38,574 FF and 153 EBR.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 50.13 | 60.35 | 59.30 | not routed |
| sdram_clk | 125 | 166.75 | 142.98 | 160.75 | not routed |
| tx_clk | 125 | 144.38 | 144.97 | 143.68 | not routed |
| host_clk | 60 | 114.01 | 88.27 | 103.25 | not routed |
| rx_clk 0 to 3 | 125 | 158.50 to 179.76 | 140.86 to 195.24 | 156.86 to 200.72 | not routed |

Seeds 1 to 3 met every clock, reported no hold violation and wrote their bitstreams. Their routing took 25, 79 and 51 minutes. Seed 4 still had 26,027 overused wires after 81 minutes of routing, falling by about 140 a minute over its last five, and was stopped; seed 4 also failed to route in both earlier runs of this release. The routing time follows the placer's final wirelength (the last line of its refinement): 444,787 for seed 1, 467,882 for seed 3, 469,227 for seed 2 and 476,771 for seed 4, whose timing cost of 3,931 was also the highest of the four. The routed crossing check found 3,400 gray-pointer nets on each routed seed, worst 2.05 ns against the 8 ns bound; the count is higher than the 1,237 of commit 287b8fe because the check takes every net whose name holds _gray, and the reload logic in front of the gray registers adds such nets.

Seed 1 meets core_clk by 0.13 MHz, below the 55 MHz aimed at. Its worst path runs from a builder's pkt_valid through the scheduler's port pick to the validator's generation collision check, across the die four times, with 17.02 of its 19.95 ns in routing:

```
clk-to-q  0.40  0.40 Source u_core.g_lane[3].u_builder.pkt_valid_TRELLIS_FF_Q.Q
routing   1.88  3.65 Net u_core.u_scheduler.fetch_free_... (48,54) -> (87,54)
routing   2.98  9.07 Net u_core.u_scheduler.fetch_free_... -> (117,56)
routing   2.75 16.62 Net u_core.u_scheduler.sel_port_LUT4_D_Z[4] (89,52) -> (28,52)
setup     0.00 19.95 Source u_core.u_validator.gen_forward1_TRELLIS_FF_Q.DI
2.93 ns logic, 17.02 ns routing
```

The worst core_clk paths of seeds 2 and 3 start at device B's command FIFO full flag (13.36 and 14.21 ns in routing). The worst sdram_clk path of every routed seed starts at a return FIFO's w_run_clocked, which now also drives the pointer reload: 1.67 ns logic and 4.32 to 4.55 ns routing on seeds 1 and 3. The placement picture of seed 2 is runs/pictures/release-1.5-seed2-placement.png.

Simulation runs of commit 2ad4df3:

```
goodput-1      112.46, 112.64, 112.90, 112.31 MB/s; 1,268 entries aged at 345 ticks; 27988 passed, 0 failed
goodput-2      112.77, 112.03, 112.92, 113.66 MB/s; 1,296 entries aged; 27946 passed, 0 failed
goodput-aging  2,382 entries aged at 148 ticks, 0 QPs out of retries; 27995 passed, 0 failed
trace-load     spill 100.00 MB/s, SDRAM 568.52 MB/s, 521313 events taken; 28035 passed, 0 failed
trace-wrap     spill 100.00 MB/s, SDRAM 568.53 MB/s, 1048576 of 1048576 slots read back from stripe 1353; 99039 passed, 0 failed
link-loss-load ports 0, 2, 3 at 115.71, 115.37, 115.71 MB/s, 64 of 64 port-1 QPs completed; 7221 passed, 0 failed
atomic-load    port 3 bridge: 7351 frames sent, 7202 committed, 149 dropped whole, 0 bad; 24008 passed, 0 failed
coverage       91.9% of 3863 RTL lines, target 90%
models         messages 3915155 states in 82 s, pipeline 458924 states in 56 s
```

Runs of the b416877 netlist:

```
netlist smoke  872 passed, 0 failed
cycle check    85 headers decided 9 cycles after acceptance, 62 issued in cycle 12, 59 fetch requests and 18 atomic commands in cycle 12
               491 trace records match the event log
four-state     53322 checks, no unknown output, 88 passed in 200 us; netlist, 22 start checks, every pin at its idle level
pack           check_io_enables: 73 pads, 0 faults
```
