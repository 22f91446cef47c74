# Release 1.1: aging and the trace spill under the release load

Release 1.1 is commit 6d6ac25. `make release` was started at 16:40 on a fresh clone of it into an empty build folder, on a 15-core machine shared with a second release run and the directed tests of the next release from 17:36. Compared with the first record of release 1.1 (commit 1350eec, runs/release-1.1-first.md), the commit adds the acceptance-path and packet-slot changes (runs/pnr-09-acceptance.md), counter 96 for aging answers not recorded, the synthesis check on conflicting drivers and latches, the load runs with aging at its operating timeout, the goodput run with a short timeout, and the two trace runs with the spill at its limit.

## What failed in the run, and the fix

The model target stopped at once, because this machine had no rumur (`make[2]: rumur: No such file or directory`). rumur was installed from Debian and `make model` was run again in the same clone, and both models passed.

Every load run reported `tb_top: build failed` after its Verilator model had been built (79 minutes, `Walltime 4763.731 s`). tb/top/run.sh links each run to a model shared by the runs of a build folder, and with the relative build folder of the release the link pointed inside the run's own folder. The seven load runs were started again at 18:12 in the same clone, from the same commit and the same model, with a link `build -> ..` placed in each run's folder so that the relative link resolves. The fix (commit 224dda0) links by absolute path.

## Place and route

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 62.24 | 62.94 | 53.94 | 55.93 |
| sdram_clk | 125 | 147.62 | 144.65 | 142.59 | 141.88 |
| tx_clk | 125 | 139.86 | 143.20 | 150.17 | 144.15 |
| host_clk | 60 | 106.36 | 107.49 | 102.47 | 116.37 |
| rx_clk 0 to 3 | 125 | 149.54 to 178.19 | 154.94 to 187.44 | 149.30 to 178.13 | 140.39 to 199.12 |

Every seed meets every clock. No hold violation is reported, and the crossing check passes on each seed (1,478 gray-pointer and synchronizer nets, the worst routed in 1.85 to 2.43 ns against 8 ns), and ecppack wrote each bitstream. The placement of seed 2 is in runs/pictures/release-1.1-seed2-placement.png. Synthesis gives 53,428 logic LUT4 (45,382 LUT4, 3,727 CCU2C, 296 DPR16X4), 38,126 FF and 153 of 208 EBR, no multiplier, and its log has no conflicting driver and no latch.

The longest core_clk paths of the seeds no longer run through the acceptance arbitration or the packet slot enables. On seeds 1 and 3 the path runs from the executor's result selection (res_load, res_pick) to the clock enable of a counter register placed near the register bus, 16.09 of 18.54 ns routing on seed 3:

```
routing  2.35  13.50 Net u_core.u_exec.res_load_..._C_Z_LUT4_Z_C[2] (29,91) -> (62,78)
routing  2.07  18.54 Net u_core.u_regs.group_next_..._TRELLIS_FF_Q_CE (71,71) -> (113,71)
setup  0.00  18.54 Source u_core.u_regs.group_next_..._TRELLIS_FF_Q.CE
2.45 ns logic, 16.09 ns routing
```

On seed 2 the acceptance arbitration is back on the longest path, now at 15.89 ns (62.94 MHz), and on seed 4 it runs from the scheduler's turn selection (sel_port) into the read enable of the validator's generation table, 14.56 of 17.88 ns routing. Seed 3 stays below the 55 MHz aimed at. The counter increment can be taken from a register in the executor without moving any chip cycle, which is the next change to try; it was not run in this session.

## Load runs

The load runs use the release fault rates over a 40 ms window, AGING_TIMEOUT at its operating value of 345 ticks (22.08 ms, for a requester with a 3 ms time-out and a limit of 7 retries), and Verilator on the FPGA face.

| Run | Ports 0 to 3 (MB/s) | Aging | Result |
|---|---|---|---|
| goodput, seed 1 | 112.46, 112.64, 112.90, 112.92 | 1,262 entries aged, no duplicate dropped on an aged match, counter 96 at 1 | 28,009 passed, 0 failed |
| goodput, seed 2 | 112.77, 112.03, 112.92, 113.66 | 1,295 aged, none dropped, counter 96 at 3 | 27,946 passed, 0 failed |
| goodput-aging, seed 3 (timeout 158 ticks, retry limit 3) | 113.92, 111.82, 112.00, 112.54 | 2,374 aged, none dropped, counter 96 at 1 | **failed**: 27,959 passed, 1 failed, `FAIL 41788000000: requester retry limit reached` (QP 106 after 3 retries) |
| link loss (port 1 down 1.5 ms) | 115.71, down, 115.37, 115.71 | none aged in the 15 ms run, which is shorter than the timeout | 7,221 passed, 0 failed, 64 of 64 port 1 QPs completed |
| atomic load, long form | 115.37 on ports 0 to 2 | aging off | 23,997 passed, 0 failed; 1.000 million atomics a second, 7,331 frames sent, 7,174 committed, 157 dropped whole and counted |
| trace load, seed 1 | 112.87, 113.05, 113.51, 112.61 | 1,310 aged, none dropped, counter 96 at 1 | 28,096 passed, 0 failed |
| trace wrap (172 ms) | not finished | | still running when this record was written (started 18:12) |

Every port stays above the 109.95 MB/s bound in every run, with at least 27 of each fault kind per port, and every early check of the core monitor held (4,038 to 214,991 checks a run).

The trace load run captured every event kind of the three sources from the start, with filler requests that the validator drops raising the events to 453,590 in the window (about 11 million a second). The spill ran at its limit for the whole window:

```
spill: 249986 records, 6.250 million a second, 99.99 MB/s against 100 MB/s; pointer 7030400 to 7400e00; 187978 records dropped in the window
SDRAM: 568.57 MB/s moved over both devices, 56.9% of the 1,000 MB/s peak; data on 56.8% of device A's cycles and 56.9% of device B's
SDRAM: 452.04 MB/s of goodput and 99.99 MB/s of trace in it
trace read back from stripe 0, 269760 of 1048576 slots: 259291 records, 10451 gap markers counting 194299, 18 pads; drop total 194299, 453590 events taken
```

The 259,291 records and the 194,299 drops counted by the gap markers add up to the 453,590 events taken, and the gap markers' counts equal the drop total. The SDRAM moved 568.57 MB/s, within the 700 MB/s that 70% efficiency gives, with data on 56.9% of the device cycles. No source was held: the core monitor's assertions, the 12-cycle issue among them, held throughout the run with no failure.

The goodput-aging run lost one QP to the retry limit of 3 that it uses to age entries sooner, while the other 255 completed and no aged entry was hit by a duplicate. The limit of 3 is below the limit of 7 that the operating timeout assumes, so a QP that meets four faults in a row fails the run, and the run leaves the limit as it is and lists the failure.

## Other release runs

| Check | Result |
|---|---|
| line coverage | 91.6% of 3,709 RTL lines (smoke test in Verilator, 1,625 passed) |
| netlist smoke test | 908 passed, 0 failed |
| four-state run | 53,322 checks, no unknown output, 86 passed in the 200 µs window; start check 56 checks, none at the wrong level |
| models | messages 3,915,155 states in 107 s, pipeline 458,924 in 82 s (run again after rumur was installed) |

## Before and after

| Figure | Release 1.0 | Release 1.1, first record | Release 1.1 |
|---|---|---|---|
| logic LUT4 | 52,232 | 53,149 | 53,428 |
| EBR | 150 | 153 | 153 |
| core_clk, seeds 1 to 4 (MHz) | 55.60 to 58.45 | seed 1 not finished, 58.84 to 61.72 | 53.94 to 62.94 |
| seeds routed | 4 of 4 | 3 of 4 | 4 of 4 |
| goodput, worst port | 111.92 MB/s, aging off | not run | 112.03 MB/s, aging on |
| coverage | 91.3% | not run | 91.6% |
| netlist smoke test | 908 passed after a model fix | not run | 908 passed |

## What was not run or not met

- The trace wrap run had not finished when this record was written, so the wrap of the 16 MiB region and the 160 ms capture are not shown at the top level.
- The goodput-aging run failed on the retry limit of 3 that it sets (above).
- Seed 3 misses the 55 MHz aimed at for core_clk (53.94 MHz), and no seed keeps the third of margin that the out-of-context practice asks for.
- The link-loss run lasts 15 ms, shorter than the operating timeout, so no entry aged in it.
- The directed tests and unit benches are not part of `make release` and were not run on this commit. validator_tb, run on commit 9ded497 whose validator and bench are those of this commit, failed its interlock check (54,934 passed, 4 failed), which led to the fix of release 1.2.

The commit carries the host-command flaw of the first acceptance change (runs/pnr-09-acceptance.md, review row R37), which release 1.2 fixes.

## Against the targets

The README carried this summary while release 1.1 was the present release, and its known issue numbers are those of that README.

Release 1.1 adds ring-entry aging to the ring manager (a stamp table through the SRAM wrapper, per-port 64 us ticks that run only while the port can deliver, a fixed-schedule sweep, aged marks applied at cycle 8, the 15-bit AGING_TIMEOUT register, counters and a trace event), the receive-bridge fix that followed release 1.0, the shortened acceptance path and packet-slot enable (runs/pnr-09-acceptance.md), and the load runs with aging on and the trace spilling. Release 1.1 is commit 6d6ac25, and `make release` ran once on a fresh clone of it into an empty build folder (runs/release-1.1.md). Its model and load runs failed at first on the machine and the flow (rumur missing, a relative link to the shared Verilator model) and were run again in the same clone, as the record says. It is closed again on the same pins, constraints, clocks and device.

| Target | Figure | Run |
|---|---|---|
| aging grows the ring manager by under a tenth | validator synthesized alone: +911 LUT4, 9.6% of its 9,500 estimate; 3 EBRs (known issue 16) | runs/aging.md |
| every clock met, hold too, all four seeds reported | every clock met on seeds 1 to 4, no hold violation reported; core_clk 62.24, 62.94, 53.94 and 55.93 MHz (50), sdram_clk 141.88 or more, tx_clk 139.86 or more, host_clk 102.47 or more, rx_clk 140.39 or more; bitstreams written | release seeds 1 to 4 |
| core_clk at 55 MHz or more on every seed | **not met on seed 3** (53.94 MHz, known issue 1) | release seeds 1 to 4 |
| crossings bounded in the routed delays | 1,478 nets, worst 2.43 ns against 8 ns, on all four seeds | release seeds 1 to 4 |
| utilization | 53,428 logic LUT4, 38,126 FF, 153 of 208 EBR, no multiplier; no conflicting driver or latch in the synthesis log | release synthesis |
| 95% of the MTU goodput on all four ports, aging at its operating timeout | seed 1: 112.46 to 112.92 MB/s; seed 2: 112.03 to 113.66 MB/s; 1,262 and 1,295 entries aged, no duplicate dropped on an aged match | release goodput seeds 1 and 2 |
| entries aging in their thousands under load | 2,374 entries aged at a timeout of 158 ticks, ports at 111.82 to 113.92 MB/s; **the run failed** on one QP that reached the shortened retry limit of 3 (known issue 19) | release goodput-aging |
| trace spill at its 100 MB/s limit under the release load | 99.99 MB/s, 6.250 million records a second for 40 ms, ports at 112.61 to 113.51 MB/s; 259,291 records and 194,299 counted drops add up to the 453,590 events taken; SDRAM 568.57 MB/s, 56.9% of its peak | release trace load |
| 160 ms of capture, the 16 MiB region wrapped | **not recorded**: the 172 ms run had not finished when the release was recorded (known issue 17) | release trace wrap |
| a lost link stalls no other port, its QPs recover | ports 0, 2, 3 at 115.37 to 115.71 MB/s with port 1 down 1.5 ms, all 64 port-1 QPs completed | release link loss |
| overload drops whole frames and counts them | 7,331 frames sent to the atomic port, 7,174 committed, 157 dropped whole and counted; 1.000 million atomics a second | release atomic load |
| 90% of RTL lines covered | 91.6% of 3,709 lines | release coverage |
| smoke test on the synthesized netlist | 908 passed, 0 failed | release netlist smoke test |
| four-state run | 53,322 checks, no unknown output; 56 start checks, none at the wrong level | release four-state run |
| models with aging, each under five minutes | messages 3,915,155 states in 107 s, pipeline 458,924 in 82 s | release models, run again |

The release 1.1 commit carries a flaw of the shortened acceptance path, found after it (known issue 18, review row R37) and fixed in release 1.2.

## Known issues closed

These entries stood in the README's known issues until a later release closed them.

In the release run of commit edca816 the long form of atomic_load failed: two of 7,337 frames of the atomic port were neither committed nor counted as dropped. The receive bridge judged room for a new frame from a view of its frame-status FIFO two clocks old, and a pending drop count could take the last entry as a frame started, which then left without status or count. The fix (commit 6eed9a1, runs/load-tests.md) writes a drop count alone only while two entries are free. It is part of release 1.1, not of release 1.0.
