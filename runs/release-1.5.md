# Release 1.5: the held SDRAM reset, edge-aligned crossing flags, registered pad enables and counter 81

Release 1.5 is commit 2ad4df3, whose RTL is that of commit cda30c7. It starts from release 1.4 (commit bf3054b) and adds:

- host window accesses answered with status 1 while the core sees the SDRAM domain in reset, and a rearm that would wait for an atomic in the executor or any MR write answered with status 1 and no effect then, so that the host can always send the release (review rows H1 and H2, runs/held-sdram-reset.md),
- run and flush flags of every crossing, and every view of another domain's reset, registered in their own clock, with the lint check of asynchronous clears (row H5, runs/cdc-run-flags.md, runs/async-clears.md), and the ahead and gray pointers of a stopped side loaded again from its binary pointer (row H6, runs/own-reset-split.md),
- the output enable of every bidirectional pad in the tristate register of its own I/O cell, the FIFO's raised one clock before the first WR#, the SDRAM's last fabric stage copied once per byte lane, and the pack check of the enables (row H3, runs/io-enables.md),
- counter 81 counting refreshes as they leave the pin pipeline, after no core or SDRAM reset and no loss of PLL B lock counting one that the pins did not see (row H4),
- a received frame counted in 6p + 0 with its first word to the lane, so that a receive reset in the cycle of its status take neither counts it nor closes it with a zero word (row H7),
- the corrections of the interface, register and clocking chapters on receive resets, link loss, led[0], the stopped FIFO clock, SDRAM initialization after a loss of lock and counters 52, 68 and 69.

## Tests on the release tree

TESTS_2AD4DF3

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

`make release` ran from 05:50 on a fresh clone of commit 287b8fe, and its netlist smoke test and four-state run, which could not prepare there because two directed tests probed nets of the RTL, ran again on commit 732f87e. The machine stopped before the run ended, its build folder was lost, and the figures below are those it had printed by then. Seed 2 was still routing with about 9,500 overused wires after 72 minutes and seed 4 with 49,500, and their results are unknown. The 170 ms trace wrap had not ended.

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| core_clk | 50 | 59.30 | 64.40 |
| sdram_clk | 125 | 160.00 | 126.92 |
| tx_clk | 125 | 145.14 | 135.85 |
| host_clk | 60 | 104.79 | 107.90 |
| rx_clk 0 to 3 | 125 | 147.65 to 177.84 | 161.11 to 193.16 |

Neither seed reported a hold violation, and the two kept 1,237 gray nets within 2.07 ns. The worst sdram_clk path of seed 3 ran inside device B's controller from write_go to sd_dqm, placed from (17,45) to (95,91). Synthesis: 54,547 logic LUT4, 38,570 FF, 153 EBR, every unit within its band; pack check 73 pads, 0 faults. Goodput 112.31 to 112.90 MB/s (seed 1) and 112.03 to 113.66 MB/s (seed 2), 2,382 entries aged at 148 ticks, trace load 100.00 MB/s with SDRAM at 568.52 MB/s, link loss 115.37 to 115.71 MB/s on ports 0, 2 and 3, atomic load 7,351 frames sent, 7,202 committed and 149 dropped whole and counted, coverage 91.9% of 3,850 lines, models 3,915,155 states in 76 s and 458,924 in 53 s, netlist smoke test 872 passed and 0 failed, netlist cycle check with 85 headers decided in cycle 9, 62 issued in cycle 12, 59 fetches and 18 atomic commands in cycle 12 and 491 trace records matching, four-state run 53,322 checks with no unknown output.

## Release run, commit 2ad4df3

RELEASE_RUN
