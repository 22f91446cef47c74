# Load tests: atomics at line rate, release goodput and link loss under load

Tools: Verilator 5.046 and Icarus Verilog 13. Every run below was made on the RTL of commit f5f84bf, which these runs leave unchanged, with the testbench of this record. The Verilator binaries were built with the command line of `tb/top/run.sh` at `-j 2`, on a machine shared with other simulations, syntheses and place-and-route runs (load average 20 to 60 on 15 cores).

| Check | Command | Result | Target |
|---|---|---|---|
| atomic_load, short form | `make directed DIRECTED=atomic_load CASES=` (Icarus) | passes, 5,161 passed, 0 failed, in 11 min 36 s | pass |
| atomic_load, long form | `make SIMULATOR=verilator atomic-load` (its plusargs on the binary) | passes, 23,990 passed, 0 failed | pass |
| atomic_load with a planted fault | executor start gap halved in a scratch copy | fails, 2 checks | fail |
| goodput, seed 1 | `make SIMULATOR=verilator goodput` (its plusargs on the binary) | fails on ports 0 and 3, 108.54, 111.00, 110.28 and 109.16 MB/s | 109.95 MB/s each |
| goodput, seed 2 | the same with `SIM_SEED=2` | fails on ports 1 and 2, 110.69, 108.85, 108.08 and 111.56 MB/s | 109.95 MB/s each |
| link_loss_load | `make SIMULATOR=verilator link-loss-load` (its plusargs on the binary) | passes, 115.37 to 115.71 MB/s, 7,235 passed, 0 failed | 109.95 MB/s on ports 0, 2 and 3 |
| PHY model self-test | `tb/top/run.sh icarus models ...` | 22 passed, 0 failed | pass |

| Check | Before | After |
|---|---|---|
| line-rate atomics (R1) | no test | atomic_load in `make directed`, long form outside CI |
| release goodput | reads of 1 to 4 MTU, faults at 1 in 1,024, a few faults per run, passing | reads of 1 to 16 MTU with one atomic in eight, at least 33 faults of each kind per port in 20 ms, failing on 2 of 4 ports in each seed |
| second seed | a plusarg on the same binary | `SIM_SEED`, and `make release` runs seeds 1 and 2 |
| link loss under load | link loss in the smoke test, 16 QPs | link_loss_load, 256 QPs, outside CI |

## Atomics at line rate

The short form passes in Icarus. Port 3 completed exactly one atomic per microsecond in the window, the executor's start limit, while ports 0 to 2 delivered 115.20 MB/s each, the ceiling of their 1 and 2 MTU reads within one packet. The bridge of port 3 dropped 37 whole frames, and every frame the PHY model sent is accounted for in the counters.

```
port 3: longest wait for an in-order response 397 us (qp 23)
goodput port 0: 115.20 MB/s over 400 us
atomics port 3: 400 completed in 400 us, 1.000 million a second against the start limit of 1.000
atomics: 1028 acknowledged in order, 1028 accepted as new, 1028 executed (1460 replayed)
shared word: 165 atomics, 75 changed it, final value 10087
port 3 bridge: 1811 frames sent, 1774 committed, 37 dropped whole, 0 bad; parser 1774 queued, 0 refused
5161 passed, 0 failed
```

The long form passes in Verilator with 64 QPs on every read port, a 3 ms warm-up and a 3 ms window. The executor again completed one atomic per microsecond, the bridge dropped 305 whole frames of 7,321, and the shared word's history placed all 886 of its atomics.

```
port 0: longest wait for an in-order response 568 us (qp 72)
port 3: longest wait for an in-order response 1949 us (qp 147)
goodput port 0: 115.37 MB/s over 3000 us
goodput port 1: 115.37 MB/s over 3000 us
goodput port 2: 115.37 MB/s over 3000 us
atomics port 3: 3001 completed in 3000 us, 1.000 million a second against the start limit of 1.000
atomics: 6478 acknowledged in order, 6478 accepted as new, 6478 executed (754 replayed)
shared word: 886 atomics, 453 changed it, final value 58505
port 3 bridge: 7321 frames sent, 7016 committed, 305 dropped whole, 0 bad; parser 7016 queued, 0 refused
requests 9028, resends 107, timeouts 8, atomics 6478 (754 replayed), NAKs 99 sequence 0 fatal
23990 passed, 0 failed
- Verilator: $finish at 9ms; walltime 295.274 s; speed 42.095 us/s
```

The read ports' longest wait (568 µs) is one turn of 64 QPs at 8.85 µs a packet. On port 3 the longest wait (1,949 µs) is about the 1.5 ms time-out plus one pass through the port's queues, as for a QP whose dropped request no later request revealed, and it is inside the limit of 2.5 ms. No RTL fault was found.

The first long-form run used the short form's 400 µs time-out and failed at 3.5 ms with `PHY3 ERROR 3515000000: transmit queue overflow`, 89,373 times. This is requester behaviour, not a fault of the design. Once the overload has filled the receive bridge and the header queue, a resend waits about 800 µs in the port's queues, longer than the time-out. The requester restarts its time-out only on progress, so it sent the same go-back-N batch again before the first one was answered, the duplicates took wire time from new requests, and its own queue in the PHY model grew past 1,024 frames. The long form now uses a 1.5 ms time-out, and the stall limit follows it (time-out plus 1 ms).

The check was seen failing with a planted fault. A scratch copy of the RTL with `START_LOAD = START_GAP / 2 - 1` in atomic_exec.v starts an atomic every 25 cycles. The short form then fails on the start limit, and no frame is dropped because the executor now keeps up with the wire:

```
atomics port 3: 484 completed in 400 us, 1.210 million a second against the start limit of 1.000
FAIL 932020974: atomics within the executor's start limit
port 3 bridge: 1804 frames sent, 1804 committed, 0 dropped whole, 0 bad; parser 1804 queued, 0 refused
FAIL 1998669973: atomics beyond the executor's rate dropped at the bridge
5456 passed, 2 failed
```

## Release goodput

Both seeds fail the bound on two ports. Every fault was drawn at least 33 times on every port in the window, and every other check passed, including the drain, the atomic words and the core monitor.

| Seed | Port | Goodput (MB/s) | Requests lost | Requests doubled | Responses lost | Responses doubled | Packets replayed |
|---|---|---|---|---|---|---|---|
| 1 | 0 | 108.54 | 84 | 54 | 55 | 44 | 124 |
| 1 | 1 | 111.00 | 72 | 52 | 33 | 36 | 80 |
| 1 | 2 | 110.28 | 61 | 54 | 43 | 38 | 97 |
| 1 | 3 | 109.16 | 75 | 51 | 46 | 41 | 112 |
| 2 | 0 | 110.69 | 57 | 50 | 40 | 42 | 80 |
| 2 | 1 | 108.85 | 56 | 63 | 53 | 34 | 129 |
| 2 | 2 | 108.08 | 86 | 60 | 48 | 39 | 138 |
| 2 | 3 | 111.56 | 74 | 65 | 34 | 38 | 74 |

```
goodput port 0: 108.54 MB/s over 20000 us, 32 atomics
faults port 0: requests 84 lost, 54 doubled; responses 55 lost, 44 doubled; 124 packets replayed
FAIL 23041284159: goodput of at least 109.95 MB/s
requests 2686, resends 501, timeouts 140, atomics 222 (70 replayed), NAKs 180 sequence 0 fatal
17185 passed, 2 failed
```

The responder is not the cause. The packet commands that the scheduler handed the builders in the window fill 99.97% to 100.02% of the wire time of every port in both seeds (2,251 to 2,253 read packets each, from the core event log), so no port ever waited for the responder. The shortfall is wire time spent on packets sent again, and goodput falls with the replay count (seed 2: 74 replays give 111.56 MB/s, 138 give 108.08). Of the replays in the window, 85% follow a resend by the requester and 15% follow a request that the link doubled, judged by the duplicate command of the QP before each replayed packet in the core event log. A lost response costs about two packets: the lost one, and the next packet of its QP, which reveals the gap and which the requester must discard because read responses are taken in order. A doubled read request that arrives after the first packet of its read has gone out lies before the cursor and rewinds it, which the responder rules require. The fault rates in 20 ms that give at least 20 draws of every kind therefore cost 3.3 to 6.3% of the wire (the packets the scheduler issued in the window less those delivered in order), while the mix's ceiling (115.47 MB/s) is only 4.8% above the bound. The requester's 131 to 140 time-outs per run leave their QPs idle for up to 3 ms, which costs no wire time because the other QPs of a port keep it busy.

The bound is not changed. The conflict is between the fault counts and the window length: the same counts in a 40 ms window need half the rates and cost about half as much. A study run on the same binary with a 40 ms window and half the rates (`+window_us=40000 +max_us=120000 +request_drop=4608 +request_dup=4608 +response_drop=608 +response_dup=608`) drew at least 36 faults of every kind on every port and passed on all four, in 25 min 11 s for 54 ms of simulated time:

| Port | Goodput (MB/s) | Requests lost | Requests doubled | Responses lost | Responses doubled | Packets replayed |
|---|---|---|---|---|---|---|
| 0 | 112.74 | 73 | 44 | 49 | 46 | 105 |
| 1 | 113.08 | 63 | 52 | 39 | 36 | 89 |
| 2 | 113.28 | 56 | 42 | 37 | 39 | 83 |
| 3 | 112.72 | 57 | 62 | 51 | 44 | 106 |

```
27951 passed, 0 failed
- Verilator: $finish at 54ms; walltime 1511.044 s; speed 42.884 us/s
```

The release rule itself (rates derived from a 20 ms window) is left as it stands, so `make goodput` fails until the rule or the window is changed.

A whole goodput run took 14 min 37 s to 19 min 45 s for 32.7 ms of simulated time, after a build of 9 min 28 s to 12 min 47 s, so 24 to 33 minutes in all on the loaded machine.

## Link loss under load

link_loss_load passes. Port 1 lost its link and receive clock 500 µs into the 3 ms window, while its PHY model was taking a response frame, and got them back 1.5 ms later. The other three ports stayed at the ceiling of the mix (115.47 MB/s, within one packet over 3 ms), and every QP of port 1 completed again after the return.

```
3541484159: port 1 link and receive clock lost
5042284178: port 1 link restored
goodput port 0: 115.71 MB/s over 3000 us with port 1 down for 1500 us
goodput port 2: 115.37 MB/s over 3000 us with port 1 down for 1500 us
goodput port 3: 115.71 MB/s over 3000 us with port 1 down for 1500 us
port 1 after the link returned: 64 of 64 QPs completed, 16 packets replayed, 32 duplicates matched
port 1: 4 frames discarded at link loss, 1 link-down events
requests 778, resends 16, timeouts 8, atomics 95 (3 replayed), NAKs 0 sequence 0 fatal
7235 passed, 0 failed
- Verilator: $finish at 15ms; walltime 558.667 s; speed 39.155 us/s
```

The port discarded 4 frames, and the scheduler issued 3 more packets for it at the start of the loss and then none until the link returned (core event log), so only the QPs whose frames were lost needed a time-out (8) and a replay. The other QPs of port 1 went on from their cursors when the link returned. The run was made on the binary built before the rate plusargs of the goodput test were added, and a second run on the final binary gave the same lines and 7,235 passed, 0 failed in 5 min 51 s.

## Frame lost behind a drop report

On the merged tree (commit edca816) the short form of atomic_load failed its frame accounting by one frame, with every other check passing:

```
port 3 bridge: 1846 frames sent, 1798 committed, 47 dropped whole, 0 bad; parser 1798 queued, 0 refused
FAIL 2058387834: every request frame committed or dropped and counted
5318 passed, 1 failed
```

The receive bridge of port 3 abandoned one frame without a count. A probe on the bridge in a scratch copy showed a single frame leaving its write state with the frame-status FIFO full, at 927.7 µs (`frame abandoned, data_wready 1 status_wready 0`). The writer accepts a frame when `room` shows a free status entry, and `room` is sampled two receive clocks before the frame start is seen. A drop count that waited for a free entry is written as soon as one appears, so when the parser freed one entry just as a frame started, the drop report took it, `room` still showed it free, and the frame found the FIFO full in its first cycle. The write state then takes the path meant for a reset and leaves no status. The bug came with the bridge. The merged tree only moved the traffic so that a frame start fell into those two clocks, once in 1,846 frames.

The bridge now writes a waiting drop count only while at least two status entries are free. Otherwise the count waits for a second free entry or goes with the status of the next frame, as it already did when a frame followed soon enough, so a frame that starts behind a drop report always finds its own entry. The change is in the speed bridge only, so the 12-cycle path from header to fetch is untouched and the two faces still give identical event logs. Fewer frames are dropped with it (23 instead of 47), because a drop report no longer takes a status entry that a frame could have used, and the requester's resends and the frame totals change with that.

```
port 3 bridge: 1815 frames sent, 1792 committed, 23 dropped whole, 0 bad; parser 1792 queued, 0 refused
atomics port 3: 400 completed in 400 us, 1.000 million a second against the start limit of 1.000
5273 passed, 0 failed
```

The unit bench of the port now creates the case on purpose. It fills the status FIFO with drops waiting, then releases the lane and starts one more frame at each of 80 offsets of one receive clock, checking that every frame is counted. On the old bridge it loses the frame at three neighbouring offsets:

```
1060650555 status queue full, frame start 33 clocks after the lane: 20 of 21 frames counted
1060650555 FAIL every frame counted behind a drop report
5145 passed, 3 failed
```

| Run | Command | edca816 | With the fix |
|---|---|---|---|
| atomic_load, Icarus, FPGA face | `tb/top/run.sh icarus fpga atomic_load ...` | 5,318 passed, 1 failed | 5,273 passed, 0 failed |
| atomic_load, Icarus, ASIC face | `tb/top/run.sh icarus asic atomic_load ...` | not run | 5,273 passed, 0 failed, 7,839 events identical to the FPGA face |
| port unit bench with the new step, Icarus, FPGA face | `iverilog ... -s rgmii_port_tb`, then `vvp` | 5,145 passed, 3 failed, at offsets 33 to 35 | 5,268 passed, 0 failed |

The smoke test passed on both faces with the new bridge (`make BUILD=... sim`, 1,625 passed, 0 failed each, 3,610 events identical). Not run: the long form in Verilator and the goodput and link_loss_load tests, so their figures above are from the old bridge, and the whole `make directed`.

## Not run or not checked

The goodput and link_loss_load tests were run in Verilator only, and atomic_load's long form in Verilator only. The goodput runs of the table were made on a binary built before the rate and time-out plusargs were added, whose goodput test is the same. Seed 1 run again on the final binary gave the same figures and the same 17,185 passed, 2 failed. The whole `make directed` was not run, since the RTL is unchanged, and neither were `make release`, coverage and the netlist smoke test. The Verilator builds ran at `-j 2` by hand, while `tb/top/run.sh` builds at `-j 4`, so the time of a `make goodput` build on an idle machine was not measured.

The tests lean on the requester's time-out rule, which restarts the time-out only on progress. The goodput runs had 131 to 140 time-outs each, and a time-out can resend a batch that is still queued and so cause replays. The atomic_load stall limit (time-out plus 1 ms) assumes a time-out counted from the last progress. A time-out that restarts when the requester resends would lower the first and may lengthen the longest wait, so both figures must be taken again once that rule changes.

## Aging and the trace spill under the release load

No load run had enabled aging or captured a trace, so the release runs now do both. The load tests write AGING_TIMEOUT before the traffic starts, 345 ticks by default, the operating timeout that the specification derives from the requester's 3 ms time-out and its new retry limit of 7. The requester had no retry limit before, so its retry horizon, and with it a safe timeout, had no bound. The tests print counter 94, counter 56, the duplicates whose match was aged and counter 96. No counter separates an aged match from a duplicate that matched nothing (counter 56 counts both), so the testbench counts the aged matches at the validator's pick in cycle 8.

The trace runs showed that the release load alone cannot draw the spill budget. A short trace_wrap run without the filler (`+no_filler`) spilled 0.56 million records a second, 8.96 MB/s against the 100 MB/s of the budget:

```
spill: 1120 records, 0.560 million a second, 8.96 MB/s against 100 MB/s; pointer 7006e00 to 700b400; 0 records dropped in the window
SDRAM: 478.27 MB/s moved over both devices, 47.8% of the 1,000 MB/s peak; data on 47.8% of device A's cycles and 47.8% of device B's
FAIL 4110028866: trace spill at its 100 MB/s limit
FAIL 4110028866: events beyond the spill's limit dropped and counted
FAIL 13081824965: trace ring wrapped
6588 passed, 3 failed
```

Each PHY model now sends a filler request whenever its queue toward the design is empty, a read for a QP of another port that the validator drops (counter 61) after a header and a ring event. With it the spill ran at its limit while every port kept its goodput:

```
goodput port 2: 109.99 MB/s over 2000 us, 4 atomics
filler: 10104 frames, 5.05 million a second
spill: 12511 records, 6.256 million a second, 100.09 MB/s against 100 MB/s; pointer 7017e00 to 7048c00; 9393 records dropped in the window
SDRAM: 569.23 MB/s moved over both devices, 56.9% of the 1,000 MB/s peak; data on 56.9% of device A's cycles and 56.9% of device B's
SDRAM: 449.54 MB/s of goodput and 100.09 MB/s of trace in it
trace read back from stripe 0, 25312 of 1048576 slots: 24663 records, 618 gap markers counting 11043, 31 pads; drop total 11043, 35706 events taken
```

The spill figure is a little above 100 MB/s because the window of 2 ms holds one stripe more than its share. Port 2's goodput in a 2 ms window says little about the 40 ms run.

A goodput run with a timeout of 16 ticks (1.02 ms), far under the requester's horizon, shows what a retry after its entry's mark gets. The time-out retries of one QP found their entry aged, were dropped without a match and without an answer, and the QP reached its retry limit:

```
FAIL 29159000000: requester retry limit reached
aging: timeout 16 ticks (1024 us), 766 entries aged, 11 duplicates dropped without a match, 11 of them on an aged match, 0 aging answers not recorded
requester: time-out 3000 us, retry limit 7, deepest run of retries 7, 1 QPs out of retries
FAIL 29716224313: no retry within the requester's horizon dropped as aged
7631 passed, 2 failed
```

Every trial ran on one Verilator build of commit 59e2d82 (FPGA face, default optimization, `-j 2`), at most two at a time, with a 1 ms warm-up unless the test's own is given. `+fault_min=0` or `1` lowers the fault and replay counts that a short window cannot reach.

| Trial | Plusargs | Result |
|---|---|---|
| trace_load | `+warmup_us=1000 +window_us=2000 +fault_min=1` | 6,591 passed, 1 failed: port 3 replayed no packet in 2 ms. Spill 100.09 MB/s, 9,393 records dropped in the window, SDRAM 569.23 MB/s (56.9%), records and gap counts equal to the 35,706 events taken |
| trace_wrap, spill moved to stripe 32,700 | `+window_us=2000 +fault_min=0 +trace_preload=32700` | 6,587 passed, 0 failed, the region wrapped and read back from stripe 32,700 with every count matching, 13 ms in 568 s |
| trace_wrap without the filler | `+window_us=2000 +fault_min=0 +no_filler` | 6,588 passed, 3 failed as intended (above) |
| goodput, seed 3, timeout 16 | `+window_us=4000 +fault_min=0 +aging_timeout=16 +aged_min=100` | 7,631 passed, 2 failed as intended (above) |
| link_loss_load, aging at 345 | none | 7,221 passed, 0 failed, ports 0, 2 and 3 at 115.37 to 115.71 MB/s, 64 of 64 port-1 QPs completed, 15 ms in 636 s |

The same build took 60 minutes, most of it on the largest generated file at `-Os` while the machine ran at a load of 14 to 25. A build without optimization took 6 minutes but simulated about four times slower, and its goodput trial was stopped before it ended. The build time is outside SIM_TIMEOUT, which `tb/top/run.sh` applies to the simulation alone.

Not run: the full-length goodput-1, goodput-2, goodput-aging, release-trace-load and release-trace-wrap, which are left to the release run. A 2 ms window cannot age entries at 345 or 158 ticks, so `+aged_min=1000` of goodput-aging, the aging counts at the derived timeouts and a wrap of the whole 16 MiB region were not seen. Counter 96 read 0 in every trial, because this branch lacks it. The smoke test passed in Icarus on both faces (`make sim`, 1,625 passed each, 3,610 events identical), `make lint` passed, and with the changed models the PHY, FIFO and monitor self-tests (`tb/top/run.sh icarus models`, 22, 104 and 354 passed) and the memory bridge unit bench (Icarus and Verilator, FPGA face, 15 passed each) passed. The smoke test was not run in Verilator.
