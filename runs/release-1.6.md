# Release 1.6

Release 1.6 mends the receive bridge's frame writer (design review, row H8) and takes back the layout that release 1.5 lost: seed 4 did not route in any of its three runs, and seed 1 closed core_clk at 50.13 MHz against the 55 MHz aimed at.

## Receive bridge

After a receive clock stopped 2 cycles past the cycle of a frame's last FCS byte, the port's next good frame was lost with no count. The link loss closes the receive crossings, and after the restart the write side's ready fell at the edge at which the MAC still delivered the first frame's frame_end. The writer tested the ready first, went to its skip state and took the next frame's end for the end of the skipped one. The writer now ends a frame on its frame_end whatever the ready, and writes the closing word and status only when both crossings are ready. No other writer of a crossing takes an unhandshaked stream: the transmit bridge, the memory bridge and the host port hand their words over with ready and valid.

rgmii_port_tb stops the receive clock 0 to 7 cycles after the last FCS byte with the in-band status up, restarts it 20 µs after the link falls and sends two frames 30 µs after the link returns. The frame before the stop is taken from 5 cycles on, as the interface chapter says, and both later frames are taken at every offset.

| Receive bridge | rgmii_port_tb, Icarus FPGA face |
|---|---|
| release 1.5 | 5,464 passed, 2 failed: at offset 2 the first frame after the return is lost with no count |
| commit 3e07f77 | 5,469 passed, 0 failed, also on the ASIC face; Verilator 5,420 passed, 0 failed |

## Layout

Two changes of commit 73dabf1 act on the netlist, and neither changes a cycle of any output (every release simulation figure below equals release 1.5's):

- The write side of every crossing shares one pointer mux between its flags, its ahead pointer and its gray pointer, so the reload of a stopped side needs no adder or mux of its own. A 1,024-word crossing synthesized alone falls from 140 LUT4 and 36 CCU2C to 116 and 30 (release 1.4: 103 and 30). The ports fall by 4.3 to 5.2% against the release 1.5 synthesis, and the design from 55,037 to 54,721 logic LUT4 (38,590 FF).
- The validator compares the generation table's write address with its read address a cycle later, from registers, and forwards the written value as before. Seed 1's worst core_clk path of release 1.5 ran from the scheduler's port pick through that compare.

`make release` ran from 14:42 on a fresh clone of commit 73dabf1 into an empty build folder and ended with status 0 after 108 minutes. Its synthesis check passed every unit within its band of the release 1.5 reference, and flow/synth_reference.tsv now holds this synthesis. For the first hour two other sets of four nextpnr runs shared the 15-core machine with it (below).

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 61.32 | 61.10 | 60.65 | 58.78 |
| sdram_clk | 125 | 151.06 | 160.31 | 168.52 | 139.35 |
| tx_clk | 125 | 144.03 | 139.78 | 149.08 | 147.67 |
| host_clk | 60 | 95.83 | 87.29 | 97.65 | 104.12 |
| rx_clk 0 to 3 | 125 | 156.96 to 200.08 | 164.20 to 197.32 | 132.91 to 177.81 | 145.84 to 171.97 |

Every seed met every clock, reported no hold violation and wrote its bitstream. Routing took 79, 24, 18 and 29 minutes, and again follows the placer's final wirelength: 469,014 for seed 1, 455,144 for seed 2, 432,468 for seed 3 and 440,885 for seed 4, against 444,787 to 476,771 on release 1.5. The crossing check found 2,447 gray-pointer nets on each seed, worst 2.17 ns against 8 ns. The worst core_clk paths now end in the scheduler, with 12.73 to 13.88 ns of their 16.31 to 17.01 ns in routing:

```
seed 1  setup 16.31  u_core.u_scheduler.act_beats_..._CCU2C_...    2.89 ns logic, 13.42 ns routing
seed 2  setup 16.37  u_core.u_scheduler.u_lists.u_next...ADA2       3.63 ns logic, 12.73 ns routing
seed 3  setup 16.49  u_core.u_scheduler.conn_hit1_TRELLIS_FF_Q.DI   3.07 ns logic, 13.42 ns routing
seed 4  setup 17.01  u_core.u_scheduler.conn_hit1_TRELLIS_FF_Q.DI   3.13 ns logic, 13.88 ns routing
```

The placement picture of seed 2 is runs/pictures/release-1.6-seed2-placement.png.

Two placer and router settings were run on the same netlist beside the release and stopped once the release seeds had routed. With core_clk constrained at 55 MHz, the static placer ended every seed on the same wirelength as with 50 MHz, iteration for iteration, so its placement does not depend on the clock constraint. With `--tmg-ripup`, router1 gave seed 3 exactly the figures of the release run. Neither setting was taken into the flow.

Simulation runs:

```
goodput-1      112.46, 112.64, 112.90, 112.31 MB/s; 1,268 entries aged at 345 ticks; 27988 passed, 0 failed
goodput-2      112.77, 112.03, 112.92, 113.66 MB/s; 1,296 entries aged; 27946 passed, 0 failed
goodput-aging  2,382 entries aged at 148 ticks, 0 QPs out of retries; 27995 passed, 0 failed
trace-load     spill 100.00 MB/s, SDRAM 568.52 MB/s, 521313 events taken; 28035 passed, 0 failed
trace-wrap     spill 100.00 MB/s, SDRAM 568.53 MB/s, 1048576 of 1048576 slots read back from stripe 1353; 99039 passed, 0 failed
link-loss-load ports 0, 2, 3 at 115.71, 115.37, 115.71 MB/s, 64 of 64 port-1 QPs completed; 7221 passed, 0 failed
atomic-load    port 3 bridge: 7351 frames sent, 7202 committed, 149 dropped whole, 0 bad; 24008 passed, 0 failed
coverage       91.9% of 3865 RTL lines, target 90%
models         messages 3915155 states in 67 s, pipeline 458924 states in 50 s
```

Runs of the netlist:

```
netlist smoke  872 passed, 0 failed
cycle check    85 headers decided 9 cycles after acceptance, 62 issued in cycle 12, 59 fetch requests and 18 atomic commands in cycle 12
               491 trace records match the event log
four-state     53322 checks, no unknown output, 88 passed in 200 us; netlist, 22 start checks, every pin at its idle level
pack           check_io_enables: 73 pads, 0 faults (make pack after the release, same clone)
```

Directed tests and model cases on commit 73dabf1 (Icarus, FPGA face, four at a time beside the release run): 46 of 48 pass, with the two listed misses pllb_mr and dq_early. The unit benches passed on the working tree of 73dabf1 (42 runs). CI passed on a fresh clone of 73dabf1 with an empty HOME, 14 of 14 in 11 min 57 s beside the release run.
