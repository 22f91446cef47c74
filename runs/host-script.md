# Host program against the simulation

The host program (host/arouca.py) was run against the top-level testbench only, in script mode, on commit 75f376e. No board was available, so the device node, a real PHY on MDIO and the USB timing of a real FIFO bridge are untested.

`make host-script` writes the command stream of tests/cases/host_bringup.script, replays it through the FIFO model in the test host_script and checks the logged replies with the program. The same run in Verilator used `tb/top/run.sh verilator fpga host_script OUT`, built at `-j 2` without optimization as in CI.

| Run | Wall time | Simulated | Testbench | Host program |
|---|---|---|---|---|
| Icarus, FPGA face (`make host-script`) | 202 s, beside one Verilator build | 514.6 µs | 66 passed, 0 failed | 465 replies and 39 expectations, `504 passed, 0 failed` |
| Verilator, FPGA face | 330 s (151 s of it simulation) | 515 µs | 66 passed, 0 failed | `504 passed, 0 failed` |

The two simulators wrote identical reply files and identical core event logs (`compare_events: 166 events identical`). The reads of the testbench step gave these counters, which the script expects:

| Counter | Value |
|---|---|
| headers_accepted (52) | 16 |
| new_reads (53) | 16 |
| packets_issued (64) | 32 |
| descriptor_reads (71) | 4 |
| rx_frames0, headers_queued1 | 4 each |
| tx_frames0, responses_built2 | 8 each |
| duplicates_matched, sequence_naks, ring_ecc_double | 0 |

```
> trace status expect state=4 drained=1 dropped=0
trace stopped, drained, 0 dropped
> read TRACE_POINTER expect 0x7000200
TRACE_POINTER = 0x07000200  address=0x7000200
> trace download trace.bin length=512
32 records written to trace.bin
```

The first record of the download is the start trigger's header event (code 1, QP 0, PSN 0x000100), and the 256 bytes loaded at 0x2000000 were dumped back identical.

## Failed run

The first run of the script failed one expectation of its own, which also showed the reply check failing on a bad input:

```
FAIL tests/cases/host_bringup.script:28: PORT_MAC_LO[3] = 0x524e0031, expected 0x4e000031
host script: 52 lines, 459 replies and 39 expectations checked
497 passed, 1 failed
```

The expectation was mistyped. MAC 02:41:52:4e:00:31 has 0x524e0031 as its low word, which the script now expects. The run took 4 min 25 s with a 100 µs wait after the resets, and the wait was cut to 40 µs, which still sees the links up and more than 8 refreshes.

## Register table check

scripts/check_registers.py was run on copies with one fault each, and every copy failed. The bad table tests/cases/registers_moved.tsv is checked again in every `make lint`.

| Fault | Output |
|---|---|
| table: MR_LENGTH moved to 0x0320 | `rtl: A_MR_LENGTH at 0x030c has no row in the table`, `doc/registers.rst: MR_LENGTH: no row at 0x030c in the table`, 4 faults |
| table: GATE_ENABLE reset 0x1FF | `table: GATE_ENABLE at 0x000c: reset 0x1ff, the RTL gives 0x3ff` |
| table: SCRATCH RO | `access RO, the RTL decode (A_SCRATCH) gives RW` |
| table: QPC_GO operation at 9:8 | `bits 0x3ff, the RTL stores 0x7ff` and the field fault of doc/registers.rst |
| table: counter 94 removed | `rtl: counter 94 has no row in the table` |
| table: counter 9 text for port 2 | `table: counter 9 tx_frames1 is 'port 2 frames sent', doc/registers.rst gives 'port 1 frames sent'` |
| table: TRACE_MASK_RING and TRACE_FILTER swapped | five faults from both chapters |
| RTL copy: A_MR_LENGTH = 14'h0C7 | `rtl: A_MR_LENGTH at 0x031c has no row in the table` |
| RTL copy: one reserved counter group split | `rtl: cannot read the register decode: counter group 32'd0 has no declaration in engine_core.v` |
| RTL copy: GATE_ENABLE reset 10'h1FF | `reset 0x3ff, the RTL gives 0x1ff` |
| doc copy: TRACE_STATUS RW | `doc/registers.rst: TRACE_STATUS: access RW, the table gives RO` |
| doc copy: counter row 24+4p+2 renumbered | 8 faults, among them `counter 34 icrc_drops2 is not in the counter table of doc/` |
| doc copy: reserved indices 82 to 92 | `doc: reserved counters 82 to 92, the RTL ties 82 to 93 to zero` |
| doc copy: trace chapter removed | `no fields documented` for TRACE_FILTER and TRACE_STATUS, 5 faults |

The trace configuration words store all 32 bits in reg_bus.v, although the register map says that bits above a register's width read as 0, so the check compares no bit mask for them.

## Unit tests and CI time

`make host-unit` ran 25 tests in 0.07 s, among them script runs that must fail on a reply with status 1, a wrong value, a cut reply file and an unknown byte. The new CI jobs are host-unit (under 1 s of its 120 s budget) and host-script (202 s of its 900 s alone, beside the other simulations in CI), and the register checks add about 1 s to lint. The whole of `.ci/run` was not run for this change.

## Not checked

The program's interactive mode, the device node transport and `gate open` and `gate close`, which read GATE_ENABLE first, ran only against the Python model of the host port in the unit tests, and the pipe transport against a thread on a pair of pipes. `trace decode` was not run, because host/trace_decode.py is not in the tree. The MDIO frames went to the testbench's pull-up, so their reads return 0xFFFF.

## Register waits

The bring-up script waited a fixed 40 µs after the software resets and 20 µs after the testbench's reads, both tuned to the simulation. The program now has `wait NAME CONDITION within US`, which reads a register until a value, a least value or a set of fields holds, or until the time-out passes. On the device it reads once a millisecond. In a script the command stream carries the wait as a poll word with the register address, mask and value, and the testbench reads the register about once a microsecond, writes back only the last read reply and the microseconds waited, and ends the replay at a wait that times out. The program checks the value and stops the script there with the register, the value read and the time waited, and exits with status 1. MDIO frames are waited for in the same way, up to 200 µs, instead of one read 40 µs after the command.

The bring-up script now waits for the PLL locks, two SDRAM refreshes, link on all four ports and the trace stop, each within 1,000 µs. In the simulation every one of them held on its first read (STATUS 0x000000f3, refreshes 4, TRACE_STATUS 0x0000000c, each after 1 µs), since the reset command's reply comes once the domains are out of reset.

`make host-script` then runs tests/cases/host_wait_timeout.script, which sets up the QPs, arms a capture whose start trigger names QP 200, lets the testbench send its 16 reads and waits 30 µs for the stop. The run passes only if the program fails on that wait with the expected text:

```
FAIL tests/cases/host_wait_timeout.script:10: TRACE_STATUS = 0x0000000a after 31 us, waited for 0x4 under mask 0x7 within 30 us
host script: 7 lines, 68 replies and 1 expectations checked
68 passed, 1 failed
host script tests/cases/host_wait_timeout.script fails as expected
```

The last line of the script, a read that would pass, is not run. The same run with `HOST_EXPECT_FAIL="TRACE_STATUS = 0x0000000c after"`, a text that the failure does not contain, ends with `host script tests/cases/host_wait_timeout.script was expected to fail on 'TRACE_STATUS = 0x0000000c after'` and exit status 1. The first form of this script had no traffic, and the testbench failed its own end check that the core monitor saw headers (10 passed, 1 failed), so the script now sends the reads of step 1 first.

| Run | Wall time | Simulated | Testbench | Host program |
|---|---|---|---|---|
| bring-up, Icarus, FPGA face | 250 s | 445.7 µs | 66 passed, 0 failed | 469 replies and 38 expectations, `507 passed, 0 failed` |
| bring-up, Verilator at -O0, FPGA face | 157 s with the model cached | 446 µs | 66 passed, 0 failed | `507 passed, 0 failed` |
| wait time-out, Icarus, FPGA face | 88 s | 154.5 µs | 66 passed, 0 failed | `68 passed, 1 failed`, as expected |

The two simulators wrote identical reply files and identical core event logs for the bring-up (`compare_events: 166 events identical`). The wait time-out script was not run in Verilator.

The host program's unit tests gained six for the wait (31 tests, 0.2 s): a field wait met after three reads, a wait for at least a value, a time-out with its message, the command's argument checks, exit status 1 from the command line over a pair of pipes, and a script stopped at a wait that times out with no reply bytes left over.

## Trace register masks

The trace configuration words kept all 32 bits, although the register map says that bits above a register's width read 0. The register bus now stores each word through its mask (TRACE_BITS: TRACE_CONTROL 0xF, TRACE_START and TRACE_STOP 0xFFFFF, TRACE_FILTER 0x1FF, the count and the three code masks all 32 bits), and check_registers.py compares TRACE_BITS with the masks of the register table. The check now reads the trace word write and refuses one that it does not understand.

| Input | Output |
|---|---|
| table copy tests/cases/registers_trace_count.tsv, TRACE_COUNT 24 bits wide (in `make lint`) | `table: TRACE_COUNT at 0x060c: bits 0xffffff, the RTL keeps 0xffffffff`, 1 fault |
| RTL copy with a TRACE_FILTER mask of 0xFF | `table: TRACE_FILTER at 0x061c: bits 0x1ff, the RTL keeps 0xff`, 1 fault |
| the check on the former register bus | four faults, `table: TRACE_CONTROL at 0x0600: bits 0xf, the RTL keeps 0xffffffff` among them |

The register bus unit test writes all ones to the eight words and expects only the defined bits back and at the trace unit. It fails on the former register bus (316 passed, 16 failed) and passes on the new one (332 passed, 0 failed) in Icarus on both faces and in Verilator. Synthesized alone with synth_ecp5 -nowidelut -nodsp, the register bus keeps 3,695 LUT4 and drops from 1,684 to 1,609 flip-flops.
