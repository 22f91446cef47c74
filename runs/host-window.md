# Host window writes against atomics, the trace region and core resets

All runs are Icarus on the FPGA face unless a face is named, on the worktree's RTL on top of commit 3c54bbe. The runs that show a check failing were made on a scratch copy of commit 3c54bbe with the new testbench files copied in, named "before" below.

## Host write between an atomic's read and write

The memory bridge granted a host window write as soon as it held one, so a host write to a word could reach the device between a fetch and add's read and its write. The atomic's write then stored the old value plus the addend over the host's word, although the host had received status 0. The executor now reports every operation from its read request to its write acknowledge (hold_valid and hold_addr), and the bridge grants no host write to a reported 8-byte word. The compare against the held host request is registered, so it stays off the grant path and every host window access takes one core cycle more. A hold starts in the cycle after the read request is loaded, a cycle before the atomic register can take that request, so a host write granted on the compare of the cycle before still reaches the device ahead of the atomic's read.

The new directed test host_write_atomic holds a host write at the core side of its crossing, sends a fetch and add to the same word and lets the write go 0 to 63 cycles after the executor takes the atomic's command. Each round must end with the atomic's original value and the word as one of the two orders gives. Before:

    FAIL 57191104: host window write and atomic on one word both take effect
      delay 6: word a0050001a0040002, atomic returned a0050001a0040002, word now a0050002a0040003, host wrote a0060000 at 0080020
    failed 21 times: host window write and atomic on one word both take effect
    333 passed, 21 failed

The lost writes are the rounds with delays 6 to 26, which is the window from the atomic's read grant to its write grant. With the hold:

    host writes against an atomic: 4 ordered first, 60 after it, 41 met it in the bridge
    333 passed, 0 failed

The memory bridge unit test gained a host write to a word held by a slot, which must wait until the hold is dropped, beside a read of that word and a write to the next one, which must not. With the hold ports left unconnected (the bridge before the change) it fails with `host write granted while an atomic holds its word` (14 passed, 1 failed). On the new bridge `+break=hold` moves the hold to the next word, and the test fails on the write beside the held word (14 passed, 1 failed).

Synthesized alone (synth_ecp5 -nowidelut -nodsp), the bridge's core side grows from 942 to 1,046 LUT4 and from 727 to 728 flip-flops. The new path runs from the executor's operation registers through a 24-bit compare into one flip-flop. It has not been through place and route, so its routed delay on core_clk is not known.

## Host write into the trace region

The host port issued memory writes anywhere below 2^27, so a write into the trace region either landed on a record already spilled or was overwritten by a later stripe, both with status 0. The host port now answers a memory write to 0x7000000 and above with status 1 and does not issue it, whether or not the trace unit is capturing. Reads of the region are served as before.

The new directed test host_write_trace writes during a capture to the first record, a record of an earlier stripe, the next stripe, a later stripe and the top word of the region, and once just below it. Before:

    FAIL 96431929: host window write into the trace region refused
    FAIL 96431929: trace record kept
    write to 7000000: status 00, word 00000001 before, 7ec00000 after
    5 host writes granted into the trace region, 780 records, 0 gap markers counting 0, 780 taken
    798 passed, 10 failed

After:

    0 host writes granted into the trace region, 744 records, 0 gap markers counting 0, 744 taken
    770 passed, 0 failed

## Memory write cut off by a core reset

The host port issued a memory write again after a core reset that fell before its result, as it did for reads. A write that had reached the device before the reset was then written a second time, and a write by another client between the two would have been overwritten. A memory write is now issued once, like a register write. If the host port sees the core reset before the result, the reply has status 1 and the word holds either the old value or the value written. An exact second issue would need the SDRAM side to report across the core reset whether the first write reached the device, through a flop that the core reset does not clear and one more crossing, so it was not built.

The new directed test host_write_reset cuts a memory write with a core reset at 37 points of its path and counts the bridge's grants of it. Before:

    FAIL 20630413: memory write issued at most once
      point 0 delay 6 width 7: status 00, issued 2 times, word 3e000067, written 3e000067, before 90e0763b
    memory writes across a core reset: 37 done, 0 cut off (0 of them in memory)
    287 passed, 12 failed

After:

    memory writes across a core reset: 21 done, 16 cut off (4 of them in memory)
    299 passed, 0 failed

Six of the sixteen writes answered with status 1 were never granted by the bridge (points 0 to 3 with the shorter delays), so the old second issue would have been exact for them. Of the ten that were granted, four reached the device and six were dropped by the controller's flush. The host port cannot tell these cases apart, because the crossing acknowledges a flushed word as it does a delivered one and the core side's record of the request is cleared by the reset.

The host port unit test's sweep of short core resets over a register write now also cuts a memory write at 20 offsets. Before it fails with a second issue at 8 of them, and the trace region writes are issued (257 passed, 19 failed). After it passes (276 passed, 0 failed).

## Results

| Run | Command | Before | After |
|---|---|---|---|
| host_write_atomic | `tb/top/run.sh icarus fpga host_write_atomic` | 333 passed, 21 failed | 333 passed, 0 failed |
| host_write_trace | `tb/top/run.sh icarus fpga host_write_trace` | 798 passed, 10 failed | 770 passed, 0 failed |
| host_write_reset | `tb/top/run.sh icarus fpga host_write_reset` | 287 passed, 12 failed | 299 passed, 0 failed |
| memory bridge unit test, Icarus both faces and Verilator | `mem_bridge_tb` | hold ports unconnected: 14 passed, 1 failed | 15 passed, 0 failed each |
| host port unit test, Icarus both faces and Verilator | `usb_host_port_tb` | 257 passed, 19 failed | 276 passed, 0 failed each |
| executor unit test, Icarus both faces and Verilator | `atomic_exec_tb` | | 3,623 passed (Icarus), 3,702 passed (Verilator), 0 failed |
| smoke, both faces | `make sim` | 1,625 passed each, 3,610 events identical (README) | 1,600 passed, 0 failed each, 3,588 events identical |
| lint | `make lint` | | no warning, check_pins 0 faults |
| mr_atomics | `tb/top/run.sh icarus fpga mr_atomics` | | 999 passed, 0 failed |
| sdram_reset_atomic | `tb/top/run.sh icarus fpga sdram_reset_atomic` | | 2,454 passed, 0 failed |
| write_reset | `tb/top/run.sh icarus fpga write_reset` | | 280 passed, 0 failed |
| trace_reset | `tb/top/run.sh icarus fpga trace_reset` | | 2,437 passed, 0 failed |
| trace | `tb/top/run.sh icarus fpga trace` | | 8,025 passed, 0 failed |

The smoke test passes 25 fewer checks than the 1,625 of main and logs 3,588 core events instead of 3,610. Of this change it sees only the extra core cycle of each host window access, which shifts the traffic that follows its host window writes and reads. The three new tests, the other directed tests and the scenario cases were not run in Verilator or on the ASIC face, the rest of `make directed` was not run, and the design was neither synthesized as a whole nor placed and routed with the change.

## Host writes into an idle trace region

The host port refused every memory write into the trace region, so the host could not clear the region even with the trace unit idle. The decision now sits in the core side of the memory bridge, at the grant. The engine core registers trace_region_open on the core clock from ARM and from the state and drained bit of TRACE_STATUS, and the bridge grants a write into the region only if the flag was set two cycles before. Otherwise the write is answered with status 1 and never granted. The register bus, the trace unit and the bridge's front end all run on the core clock, so the flag crosses no clock domain. The host port no longer looks at the region.

A write is refused until the disarmed unit has spilled its last partial stripe, which TRACE_STATUS shows as drained. Requiring only state 0 and ARM clear would have let a write land where that stripe is about to go. ARM is set only by a register write, and the host port executes commands in order, so ARM never rises while a window write is in the bridge. If it did, a write granted on the flag of the two cycles before would still be queued ahead of the first stripe of the capture.

host_write_trace now also writes three words of the region after the capture (disarmed and drained), twice while the unit is busy (armed and waiting for a start that never comes, then stopped at once by a count of zero with ARM set) and once after the next disarm. On a scratch copy of commit 8cff63b with the new testbench files:

    FAIL 179716928: host window write into the idle trace region
    FAIL 180850284: idle trace region word read back
    0 host writes granted into the trace region, 0 of them while the trace unit was busy
    779 passed, 8 failed

With the change:

    0 host writes granted into the trace region, 768 records, 0 gap markers counting 0, 768 taken
    4 host writes granted into the trace region, 0 of them while the trace unit was busy
    811 passed, 0 failed

The memory bridge unit test gained a check of the region. A write lands while trace_region_open is set, a write while it is clear returns status 1 and leaves the word unchanged, a read and a write just below the region are served, and a write held behind an atomic's hold is refused when the flag clears before its grant. With `+break=region`, which holds the flag set, it fails on the two refusals (15 passed, 1 failed). The host port unit test now expects the port to issue trace region writes, and it fails on the former port, which refuses them (274 passed, 3 failed).

Synthesized alone with synth_ecp5 -nowidelut -nodsp, the bridge's core side grows from 1,046 to 1,066 LUT4, 97 to 101 CCU2C and 728 to 737 flip-flops, for the refusal and a 7-bit count of host answers still in the pending queues. The refusal waits until that count is zero, to keep host answers in order.

| Run | Command | Before | After |
|---|---|---|---|
| host_write_trace, Icarus | `tb/top/run.sh icarus fpga host_write_trace` | 779 passed, 8 failed | 811 passed, 0 failed (142 s) |
| host_write_trace, Verilator at -O0 | `tb/top/run.sh verilator fpga host_write_trace` | | 811 passed, 0 failed (58 s of simulation), 777 core events identical to Icarus |
| memory bridge unit test, Icarus both faces and Verilator | `mem_bridge_tb` | `+break=region`: 15 passed, 1 failed | 16 passed, 0 failed each |
| host port unit test, Icarus both faces and Verilator | `usb_host_port_tb` | 274 passed, 3 failed | 277 passed, 0 failed each |
| host_write_reset, Icarus | `tb/top/run.sh icarus fpga host_write_reset` | | 299 passed, 0 failed, 21 done and 16 cut off as before |
| host_write_atomic, Icarus | `tb/top/run.sh icarus fpga host_write_atomic` | | 333 passed, 0 failed, 4 ordered first, 60 after and 41 met in the bridge as before |
| smoke, both faces, Icarus | `make sim` | | 1,553 passed, 0 failed each, 3,471 core events identical |

Neither the whole design nor the bridge was placed and routed with the change, so the routed delay of the new grant condition is not known. The ARM write and a window write cannot meet through the host port, so that case is covered only by the unit test's forced flag. The other directed tests were not run.
