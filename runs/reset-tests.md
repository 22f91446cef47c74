# Reset tests: each reset alone, the requester time-out and the long SDRAM reset

Tools: Icarus Verilog 13 and Verilator 5.046. Every run below was made on the RTL of commit f5f84bf, which this work does not change, with the testbench of this record. Build folders are given as `B`.

## Why short_resets failed

On commit f5f84bf `tb/top/run.sh icarus fpga short_resets B` fails at the transmit reset:

```
PHY0 ERROR 127578000: bad frame from the design (629 bytes, preamble 55 d5, error 0)
PHY3 ERROR 127578000: bad frame from the design (561 bytes, preamble 55 d5, error 0)
FAIL 179415922: traffic after a short reset
  port 0 made no progress
702 passed, 1 failed
```

The same binary with `+trace_qp=0` and `+trace_qp=4` shows both QPs of port 0 losing their oldest packet in the frame that the reset cut, and the replay reaching the requester only after the packets that were already queued on the port:

```
110162000: qp 0 receives opcode 10 psn 000017 syndrome 1f, 332 bytes
149586000: qp 0 receives opcode 0d psn 000019 syndrome 1f, 1028 bytes
149586000: qp 0 sends read psn 00000018 length 625 (seq 7, first 7, next 10)
151000000: timeout on qp 0 psn 000018
166738000: qp 0 receives opcode 0f psn 00001a syndrome 1f, 952 bytes
180466000: qp 0 receives opcode 0d psn 00001b syndrome 1f, 1028 bytes
192000000: timeout on qp 0 psn 000018
193010000: qp 0 receives opcode 0f psn 00001c syndrome 1f, 376 bytes
201202000: qp 0 receives opcode 10 psn 000018 syndrome 1f, 632 bytes
```

The frame of PSN 0x18 was cut at 127.6 µs. PSN 0x19 revealed the loss 22 µs later and the requester resent at once, but the replay of 0x18 waited behind 0x1A to 0x1C and the other QP's packets in the builder's payload slots and the transmit crossing, and arrived 51.6 µs after the resend and 73.6 µs after the reset. QP 4 lost PSN 0x400012 in the same way and had it again 61.8 µs after the reset. Neither QP of port 0 could have a packet in order within the test's 50 µs window, so the window was wrong, not the design. The design behaves as the clocking chapter states: the packets already in the builders' slots are still sent after a transmit reset, and requesters recover through duplicates. The bound of the verification chapter allows (Q + 10) × 8.85 µs + A × 1 µs + 3 µs for a replay, 121.2 µs with this test's load.

The trace also shows the requester weakness that the README lists. The gap at 149.6 µs sent a resend but left the time-out counting from the last in-order packet at 110.2 µs, so it fired at 151 µs and again at 192 µs, while the first replay was still queued. For QP 4 the resend at 163 µs arrived after the scheduler had issued the replay of 0x400012, rewound the cursor a second time, and the port sent 0x400012 and 0x400013 twice (189.3 and 210.1 µs). A 40 µs time-out is below the answer bound even without the reset, which is why QPs 4 to 7 timed out at 89 µs on their first request.

## Fix

The testbench alone changes. The requester restarts a QP's time-out at every resend, after a loss, a sequence error NAK or a time-out, and fails any time-out that comes within the time-out of the QP's last resend. The time-out of each test is derived from its load by `answer_bound_ns(Q, A)`, which gives (Q + 10) × 8.85 µs + A × 1 µs + 3 µs, and the derivation is in the verification chapter. `short_resets` checks recovery against that bound instead of 50 µs: a port in the reset domain must be in order within 2T + 1 µs and every other port within T + 1 µs.

`short_resets` was also extended to cover every domain alone (SDRAM, transmit, the four receive domains, the core with the software pulse, the core with a register read waiting at the host port, and the host domain), with one read QP and one atomic QP per port so that reads and atomics are in flight on every port at each reset, and with an access waiting for the first cycle after each release. The SDRAM, transmit and receive resets are repeated at other times, up to six times, until one lands with the access waiting. The host domain has no software bit, so its reset synchronizer output is forced low for eight host clocks, and the forced core reset is made the same way at the core synchronizer.

Two intermediate forms of the test stopped. One waited for a header to be accepted after the core reset before the QPs had been configured again, and the other released the forced core reset only when the host port's reg_valid rose (`USB ERROR 1366673999: no reply to command 02 within 60000 cycles` on both faces), which the command engine raises only together with the crossing's ready. Both were testbench faults. The test now measures the register request and waits for the command engine's issue state.

## Crossing reopening

With the accesses in place the test timed the crossing behind each reset, from the later release of its two sides until both sides run. The clocking chapter said a crossing reopens at most 8 cycles of the slower clock (160 ns) after the later release, and every reset broke that figure on both faces:

```
SDRAM reset: crossing open 176.0 ns after the later release
transmit reset: crossing open 3600.0 ns after the later release
receive reset: crossing open 442.9 ns after the later release
core reset: crossing open 240.0 ns after the later release
host reset: crossing open 251.4 ns after the later release
failed 11 times: crossing open within 8 core cycles of the later release
```

The RTL is right and the figure was wrong. The flush handshake of cdc_flush_ctrl passes a reset synchronizer on each side, a request and an acknowledge each through two flops and the reader's SETTLE, HOLD, FLUSH and ACK states, which is up to 6 cycles of the writing clock and 10 of the reading clock. The reader then steps its pointer one word a clock over whatever the crossing held, because the pointers are never reset. The transmit crossing of port 0 held 428 words at the reset, 3.4 µs of tx_clk. The clocking chapter now gives the bound as 16 cycles of the slower clock plus one reading clock per word held, and the test checks that bound with the words counted at the release:

```
transmit reset: crossing open 3600.0 ns after the later release, 428 words flushed (limit 3744.0 ns)
receive reset: crossing open 442.9 ns after the later release, 12 words flushed (limit 560.0 ns)
host reset: crossing open 251.4 ns after the later release, 0 words flushed (limit 320.0 ns)
```

A request presented at the release still waits until then, so the rule that no transfer is accepted while the logic behind a port is in reset holds. Only the latency figure changed.

## Results

| Run | Command | Before | After |
|---|---|---|---|
| short_resets, FPGA face | `tb/top/run.sh icarus fpga short_resets B/final-sr-fpga` | 702 passed, 1 failed (`traffic after a short reset`, port 0 after the transmit reset) | 1,014 passed, 0 failed |
| short_resets, ASIC face | `tb/top/run.sh icarus asic short_resets B/final-sr-asic` | not run | 1,014 passed, 0 failed, 1,614 core events identical to the FPGA face (`scripts/compare_events.py`) |
| short_resets with the requester of f5f84bf (no restart at a resend, 40 µs time-out), from a copy of the tree | `tb/top/run.sh icarus fpga short_resets B/sr-norestart2` | | 1,021 passed, 3 failed (`no time-out within the time-out of a resend` at 147, 160 and 279 µs), 74 duplicate responses, 15 time-outs, 92 atomic replays |
| the same test with the fix, FPGA face | run final-sr-fpga | | 0 failed, 19 duplicate responses, 1 time-out, 17 atomic replays |
| smoke, both faces | `make BUILD=B sim` | 1,420 passed, 0 failed each (README, commit 57de09d) | 1,603 passed, 0 failed each, 3,583 core events identical, 12 min 21 s (182 of the added passes are the requester's time-out check) |
| smoke with the default time-out of 142.9 µs instead of its own 40 µs | `tb/top/run.sh icarus fpga smoke B/smoke-derived` | | `FAIL 788361434: traffic after a transmit reset` |
| sdram_reset_atomic with T = 125.2 µs | `tb/top/run.sh icarus fpga sdram_reset_atomic B/sra-fpga` | passing with 100 µs (README) | 2,445 passed, 0 failed |
| sdram_hold, 100 ms | `JOBS=2 make BUILD=B sdram-hold` (Verilator) | did not finish (review table) | 16,537 passed, 0 failed, 55 min 53 s |
| directed tests and cases | `make BUILD=B directed` | 15 of 17 (README) | 16 of 17, in 16 min 24 s: short_resets 1,018 passed (one check per receive reset more than the final form), sdram_reset_atomic 2,445, mr_atomics 1,005 and trace 8,025 with their derived time-outs; the case stale_saved_result still fails (`FAIL 44700000: case: responder sends`, as listed in the README) |

The recovery of each port after each reset, from `B/final-sr-fpga` (the ASIC face printed the same lines):

| Reset | Access waiting at the release | Crossing open | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|---|---|
| SDRAM (third try) | fetch, taken after 3 core cycles | 176 ns | 8 µs | 7 µs | 4 µs | 13 µs |
| transmit | lane word, queued after 127 core cycles (the rest of a cut frame is swallowed first) | 3,600 ns | 24 µs | 1 µs | 28 µs | 33 µs |
| receive 0 | frame on the pins 6 ns after the release | 208 ns | 1 µs | 3 µs | 1 µs | 2 µs |
| receive 1 | the same | 218 ns | 7 µs | 11 µs | 1 µs | 3 µs |
| receive 2 | the same | 443 ns | 15 µs | 1 µs | 21 µs | 1 µs |
| receive 3 | the same | 200 ns | 1 µs | 7 µs | 1 µs | 3 µs |
| core, software pulse | none (the register read arrives after the release) | 240 ns | 16 µs | 14 µs | 17 µs | 9 µs |
| core, forced | register read, taken 14 core cycles after the release | 240 ns | 18 µs | 22 µs | 9 µs | 8 µs |
| host | register read, first FIFO read 50 ns after the release | 251 ns | 2 µs | 4 µs | 1 µs | 10 µs |

The bound T of short_resets is 121.2 µs, so a port in the reset domain had 243.4 µs and any other port 122.2 µs. The slowest recovery was 33 µs. Every reset found 12 reads and 12 atomics outstanding. The first two SDRAM resets landed with no fetch waiting and the third with one.

The long SDRAM reset:

```
long SDRAM reset: 72 refreshes in the first 201 us after release
requests 16006, resends 3960, timeouts 3957, atomics 0 (0 replayed), NAKs 0 sequence 0 fatal
16537 passed, 0 failed
- Verilator: $finish at 101ms; walltime 2906.345 s; speed 42.400 us/s
real	55m52.719s
```

The run was made early in this work, with the requester fix and the present sdram_hold task but before the later additions to short_resets and the requester's time-out check, none of which the test calls. It took 55 minutes 53 seconds of wall time, 48 minutes of it simulating 101 ms at 42 µs a second, on a machine loaded by other jobs. During the hold the four QPs timed out and resent 3,957 times, and both device models stayed in self-refresh with CKE low. Icarus ran short_resets at about 3 µs a second on an idle machine, so the full hold would take about 9 hours there, and it was not tried. A 300 µs hold (`+hold_us=300`) passes in Icarus with 782 passed, 0 failed.

## Verilator

The testbench change was also run in Verilator, since the Verilator smoke test is fragile on memory data (README, known issues). Built with `JOBS=2 bash flow/sim.sh fpga smoke B/vl-smoke-fpga` (and `asic`), the smoke test failed on both faces with every SDRAM read wrong:

```
port 0: 154 frames, 97 packets in order, 0 bytes, 54 duplicates, 0 gaps, 0 stale
failed 586 times: read response payload
969 passed, 626 failed
```

The unchanged tree of f5f84bf, built the same way, passes (1,443 passed, 0 failed). Two copies of the new testbench narrowed it down. Without the probes of the SDRAM command crossing the result was the same, 969 passed, 626 failed. Without the force and release of the core reset synchronizer in the forced core reset, which the smoke test never calls, it passed with 1,623 passed, 0 failed. The statement is therefore left out of Verilator builds, and the forced core reset runs in Icarus only. How a force that never executes changes the SDRAM data path in Verilator was not found, and it adds a case to that known issue.

With the statement left out, built with `JOBS=2 bash flow/sim.sh fpga smoke B/vl2-smoke-fpga` (and `asic`):

| Test in Verilator | FPGA face | ASIC face | Core events |
|---|---|---|---|
| smoke | 1,623 passed, 0 failed | 1,623 passed, 0 failed | 3,621 identical |
| short_resets, the same binaries with `+test=short_resets` (no forced core reset) | 891 passed, 0 failed | 891 passed, 0 failed | 1,444 identical |

The smoke count is 180 above the 1,443 of f5f84bf, one check per time-out of the requester and one for the timed reopening at the core reset.

## Other checks

`make lint` passes (`check_pins: 0 faults`), and the unit testbenches, run one bench at a time with `python3 scripts/run_units.py --build B/unit tb/unit/X_tb.v` to keep to three simulations, pass 39 of 39 runs in 4 min 47 s. This work changes no RTL.

## Not checked

- The top-level test never holds an SDRAM reset without the quiesce, so the retention check was not seen failing at the top level. The memory bridge unit test shows it failing for a 70 ms reset without the quiesce.
- sdram_hold ran on the FPGA face in Verilator only. The ASIC face and a full-length Icarus run were not made.
- The host and the second core reset are forced at their reset synchronizers in the testbench, not made by the hardware that drives them. A host reset with a command in progress, which drops the command without a reply, is not tested, because the FIFO model counts a missing reply as an error. A register read in flight across a host reset (the second case of review row R4) is therefore not covered.
- The frame that starts on the receive pins at the release is dropped by the bridge, as the crossing is still flushing, and the test does not read the drop counter to confirm it. It checks only that nothing partial or stale reaches the requester.
- At a transmit reset a builder that was sending is still swallowing the rest of its cut frame at the release, so the first lane word after the release came 127 core cycles later. The test records this and does not bound it.
- The new reset checks are left out of a netlist build, which has no probes into the design.

## SDRAM access on the merged tree

On commit edca816, which merges the gate, ECC, load and reset work, `tb/top/run.sh icarus fpga short_resets B/base-sr-fpga` fails, and the ASIC face fails the same way:

```
SDRAM reset: fetch not offered at the release, first taken after 121 core cycles
...
SDRAM reset: fetch not offered at the release, first taken after 45 core cycles
FAIL 209950386: access waiting at the release
failed 1 times: access waiting at the release
1182 passed, 1 failed
```

The shortest SDRAM pulse ends as soon as the host port has taken the second 0x05 command, and under this load the fetch engine offers a fetch only now and then. The six releases found the next fetch 121, 24, 4, 180, 210 and 45 core cycles away, so whether one was waiting was left to chance. On its own branch the third try found one, and on the merged tree none of the six did.

The bad frames that the PHY models report in the same run are not a fault. They are the frames on the wire at the transmit reset and at the two core resets, one on each port at each reset, all within 20 µs of their reset, and the testbench counted all twelve (`frames cut on the wire by transmit or core resets: 12`), so the check on PHY model errors passed. At the transmit reset the MAC is itself in reset and drops TX_EN, so the frame ends short without an error byte (error 0). At a core reset the transmit crossings flush while the MAC runs on, and the MAC ends the frame with an error byte (error 1). The clocking chapter said that a core reset lets a frame already started finish, which the RTL does not do and which the flush rule of the same chapter excludes. It now says that the frame is cut.

The testbench alone changes. The SDRAM reset is now held from its assertion until the fetch engine offers a fetch, and then released by the second 0x05 command. The fetch port is not ready while the SDRAM domain is in reset, so that fetch is still waiting at the release. The hold is limited to the test's time-out T (121.2 µs), since within one time-out every read QP resends and its replay needs a fetch. On both faces it lasted 2.5 µs, and the SDRAM reset found its fetch at the first try:

```
SDRAM reset: held 2500.0 ns until a fetch was offered
SDRAM reset: fetch offered at the release, first taken after 3 core cycles
SDRAM reset: crossing open 168.0 ns after the later release, 1 words flushed (limit 328.0 ns)
```

| Run | Command | Before (edca816) | After |
|---|---|---|---|
| short_resets, FPGA face | `tb/top/run.sh icarus fpga short_resets B/base-sr-fpga` (after: `B/fix-sr-fpga`) | 1,182 passed, 1 failed, six SDRAM tries without a fetch waiting | 1,192 passed, 0 failed, SDRAM at the first try, 4 min 6 s |
| short_resets, ASIC face | `tb/top/run.sh icarus asic short_resets B/base-sr-asic` (after: `B/fix-sr-asic`) | 1,182 passed, 1 failed, the same lines | 1,192 passed, 0 failed, 1,994 core events identical to the FPGA face |
| smoke, both faces | `make -j2 BUILD=B/build sim-fpga sim-asic && make BUILD=B/build events` | not run | 1,625 passed, 0 failed each, 3,610 core events identical, 8 min 2 s |
| short_resets in Verilator, FPGA face (no forced core reset) | `VERILATOR_JOBS=2 bash tb/top/run.sh verilator fpga short_resets B/vl-sr-fpga` | not run | 1,107 passed, 0 failed, the same SDRAM lines, 25 min with the build |
| unit testbenches, one bench at a time | `python3 scripts/run_units.py --build B/unit tb/unit/X_tb.v` | not run | 39 of 39 runs pass |

The transmit reset still relies on the repetition. Its access is the rest of a frame that the reset cut, or a first word that a builder holds, and the builders start no frame while the crossing is closed, so holding the reset would not create one. In the passing runs the first transmit try found no lane word waiting and the second did. `make directed` was not run, because the change reaches only short_resets.
