# Test strength: tests seen failing on copies with the fault

Tools: Icarus Verilog 13 (FPGA face) and Verilator 5.046. Every failing run below was made on a copy of the tree in a private build folder, with one change named in its row, and every passing run on the tree of this record. The copies are not committed.

## Rearm guard counted from issue

The case rearm_atomic_race passes with the rearm guard removed. Its `at=+12` places the last byte of the rearm in the FIFO model 12 cycles after the atomic, and the host port's latency comes on top of that, so the rearm reaches the validator after the atomic has issued. A guard that counts from issue is then already armed, and the held result is written before the new atomic takes the slot.

The new case rearm_atomic_issue holds the QP command at the validator's input (`host hold`, qpc_valid forced low in the core) and lets it go in cycle 4 of an atomic whose result is held. The interlock keeps the rearm out until cycle 12. On the copy, the validator's `qpc_qp_held` also requires `track_issued`, which is set only at the end of cycle 12:

```
1158 hdr port=2 kind=3 qp=10 psn=000000 ...
1181 cmd kind=5 qp=10 port=2 seq=0 psn=000028 ...             rearm accepted in cycle 12 of the atomic
1405 pkt port=2 kind=5 slot=0 qp=10 psn=000028 ... atomic=0000000000000005
FAIL 54080000: case: responder never sends
  line 17: opcode 12 psn 000028 sent 1 times
24 passed, 1 failed
```

On the present design the rearm waits for the result write (REARM command at cycle 1399) and the new atomic is answered with 6, `23 passed, 0 failed`. A rearm line under the hold restarts the requester at the release, so the atomic at the old PSN 0 is posted in the old connection.

## Aging answer and reallocation in one cycle

aging_window fills the ring of QP 4 with eight one-packet reads, forces the scheduler's `port_slot_free` low, rewinds the cursor onto entry 0 with a retry and sends a new read, which takes entry 0's slot. The force is released for the one selection that makes the turn apply in cycle 10 of the new read, the cycle of its ring write. The copy of ring_aging.v delays the answers of even cycles (the turns) by two cycles, so the slot's clear (read in cycle 12) comes before the turn's answer:

| Tree | Turn | Result |
|---|---|---|
| present | cycle 10 | `entry 0 answered in cycle 10, 1 answers`, `0 entries aged while the new read waited`, 49 passed, 0 failed |
| copy, answer after the clear | cycle 10 | `1 entries aged while the new read waited`, `FAIL 1071418095: reallocated slot unaged before its own answer`, `FAIL 1084585025: duplicate of the unanswered new entry dropped at the cursor, not as aged`, 46 passed, 2 failed |
| copy, answer after the clear | cycle 8 (`+reuse_turn=8`) | `entry 0 answered in cycle 8`, 0 entries aged, 49 passed, 0 failed |

The last row shows that the window is one cycle wide, and that the test fails only because it reaches it.

## Reset tests

short_resets now makes each reset once. The transmit reset is set while a frame is on the pins and held until a builder waits in its check state with a finished frame, which needs lane room that the closed crossing does not give. On the present tree:

```
transmit reset: set with a frame on the pins, held 700.0 ns until a frame waited for its lane
transmit reset: frame waiting at the release, first lane word queued after 65 core cycles
host reset: register write cut after 6 of its 7 bytes, command engine state 1
button reset: command waiting at the host release, first FIFO read after 50.0 ns
1004 passed, 0 failed
```

The first run of this form failed `no PHY model errors`, because the frames cut when the held transmit reset was set fell outside the 20 µs window, which was opened only at the release. The window now opens at the assertion too.

The copy of the test had five bad inputs: no transmit hold, the cut write sent whole and answered before the host reset, the host reset released before the strobes are watched, the transmit bit set again before the reset bits are read, and the domains checked before the button is pressed. Each new check failed once:

```
transmit reset: set with a frame on the pins, held 0.0 ns until a frame waited for its lane
FAIL 96915272: access waiting at the release
FAIL 471906104: command in progress at the host reset
FAIL 472072774: FIFO strobes inactive in a host reset with a command waiting
FAIL 472706121: write cut by a host reset left no effect
FAIL 473089461: software reset bits clear after a host reset
FAIL 602089462: button resets every domain
1328 passed, 7 failed
```

The seventh failure is `no PHY model errors`, from the frames that the extra transmit pulse of the copy cut without opening the window.

## QP-error report against a rearm

qp_error_rearm raises a report with a remote access error NAK (an MR rewritten under a 12-packet read) and holds it at the validator's QP-error input (qerr_valid forced low). Before the merge of the fix, on commit a41450a:

```
report and rearm in one cycle: rearm accepted first
FAIL 268160830: rearmed QP answers after a report in the rearm's cycle
  qp 1: read after the rearm not answered
report and rearm in one cycle: report accepted first
FAIL 517599152: rearmed QP answers, its older report dropped
  qp 1: read after the rearm not answered
88 passed, 2 failed
```

The report accepted before the rearm, the report that wins the arbiter and the report of the rearmed QP itself passed. After the merge of the fix, the same test gives `96 passed, 0 failed`, with the same round-robin order in both rounds.

## Uncorrectable errors in the scheduler and executor

The ecc test was extended from the specification's rules for scheduler rows and the executor command queue: a double error in word 0 of QP 0's context row, in word 0 of its connection row written by CONN_GO, in a list link between QPs 0 and 4 waiting on port 0, in word 0 of an executor command of QP 1 and in words 0 and 2 of another. After each scheduler error the damaged QP's next header must be dropped (counter 61), QP 4 on the same port must be answered without a core reset, and a rearm must bring the QP back.

Before the merge of the fix, on commit a41450a, each new scheduler check failed, and the lost list link stopped the test at its time-out before it reached the executor:

```
FAIL 302040000: core cycle 15068: no issue 12 cycles after the accept
FAIL 331869971: scheduler context double error: remote operational error NAK at the cursor PSN, counted
FAIL 388194000: response header or ICRC
FAIL 404788096: connection double error: no response and no NAK from the damaged row, counted per apply
FAIL 662752400: unknown control output 0110111100000000000000000001000111xxxxxxxxxxxxxxxxxxx000011111100000000000000000001111
FAIL 1248388301: active list double error: link recovered, both QPs answered, counted
FAIL 3000001000: test ecc did not finish within 3000 us
```

The context row decoded with its cursor bits flipped broke the 12-cycle issue, the connection row sent a response with a wrong UDP port, and the corrupt link left an unknown QP at the head of port 0, whose fetch drove unknown values onto SDRAM A's address pins. A copy of the same commit with the executor part alone failed at it:

```
FAIL 360103869: executor queue double error: NAK, no memory access, next atomic executed, counted
USB ERROR 1361223890: no reply to command 01 within 60000 cycles
FAIL 1391233891: QP of the damaged atomic answers after its rearm
```

There the stopped executor held QP 1's operation, so the rearm waited for ever behind the rearm guard.

After the merge the first run gave `182 passed, 3 failed`. Two failures were the core monitor's 12-cycle issue check at the commands whose apply is damaged, which by the specification issue nothing, so the monitor now exempts an apply on which the scheduler's `owe` is set. The third was the test's own count: it expected two damaged reads of the connection row, and the specification counts every apply that reads it, the command, the turn that owes the NAK and the ERROR command of the report, which is three (`scheduler ECC count 00040000, was 00010000`). With both corrected the test gives `183 passed, 0 failed`:

```
  scheduler ECC count 00010000, was 00000000; operational NAKs 2, were 1
  scheduler ECC count 00040000, was 00010000; operational NAKs 2, were 2
  scheduler ECC count 00040001, was 00040000
  scheduler ECC count 00050001, was 00040001
  executor ECC count 00010000, was 00000000; operational NAKs 3, were 2; executed 1, were 0
  executor ECC count 00020000, was 00010000; 2 atomics open
```

| Test | Before the fix (a41450a) | After the merge |
|---|---|---|
| qp_error_rearm | 88 passed, 2 failed | 96 passed, 0 failed |
| ecc | 108 passed, 8 failed, time-out at 3 ms | 183 passed, 0 failed |
| ecc, executor part alone (copy) | 75 passed, 3 failed, time-out at 3 ms | not run |

## ecc in Verilator

The extended ecc test was built and run in Verilator on the merged tree with `VERILATOR_JOBS=2 VERILATOR_FLAGS="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0" tb/top/run.sh verilator fpga ecc B/v-ecc`. A first build with the default -Os was stopped after one compiler process had run for 42 minutes on the loaded machine. The -O0 build took 227 s and the run 323 s:

```
  scheduler ECC count 00040000, was 00010000; operational NAKs 2, were 2
  executor ECC count 00010000, was 00000000; operational NAKs 3, were 2; executed 1, were 0
- Verilator: $finish at 1ms; walltime 322.818 s; speed 3.753 us/s
183 passed, 0 failed
compare_events: 352 events identical (6 atm, 52 cmd, 176 fetch, 34 hdr, 82 pkt, 2 release)
```

Every injection took effect, the forces on the constant-tied inject ports of the connection table and the command queue included, and the core event log equals that of the Icarus run. No Verilator fault stops the test.

## Rearm racing a header

The same host-port latency affects the case rearm_racing_header. Its `host rearm epsn=50 at=+5` follows a read of the QP in error accepted in cycle 954, and the REARM command comes in cycle 1043, so the rearm was accepted 78 cycles after the header, long after the interlock of cycles 1 to 10. A case that held the rearm at the validator and let it go in cycle 5 of that header was tried on a copy of the validator without `!source_locked[4]`. The copy accepted the rearm in cycle 6 of the header and still passed (`16 passed, 0 failed`), because the rearm writes the QP state in its own cycle 10, after the header's write-back slot, and a header of a QP that is not ready writes nothing back. Removing the interlock from host commands therefore does not rebuild the fault of finding R9 in this pipeline, and the trial case was not kept.

## Not run or unchecked

- Only the FPGA face was run for the directed tests and cases, in Icarus, and ecc also in Verilator. `make lint` passed, and `make sim` passed on both faces (1,625 passed, 0 failed each, 3,610 core events identical). `make directed` was not run in full, nor the unit benches, of which the merged fix changed three.
- The final runs on the merged tree: short_resets 1,004 passed, aging_window 49, qp_error_rearm 96, ecc 183, cases rearm_atomic_issue 23 and rearm_atomic_race 21, all with 0 failed. The three model self-tests passed with the monitor's new input (22, 104 and 354 passed).
- The transmit access of short_resets is a frame that a builder holds for its lane, not a lane word already offered, because a builder starts its lane transfer only once the lane has room, and the lane has none until the crossing reopens.
- The access at the release of a software core reset cannot be made, because the host port executes commands in order. The software pulse and the button drive the core reset from its sources, and the access is made with the reset forced at its synchronizer.
- The button run also resets the SDRAM domain without the quiesce. The SDRAM models counted no error and the atomic words were taken again from the device, but host memory after a button press is not specified, and the read region was only checked through later responses.
- aging_window places its turn by forcing the scheduler's port_slot_free, so it shows the RTL meeting the window but not how often traffic reaches it.

## Host commands in the interlock

The trial of the earlier section was taken further. Working the pipeline through with a host command accepted in an even cycle k of a header of its QP (2 ≤ k ≤ 10) shows that the header still reads the QP state first, the command writes it last, and the scheduler gets the two commands in acceptance order. A rearm and a reset write the whole state word, and a set error keeps only fields that nothing reads until a rearm or reset overwrites them. No state or response that the interface chapter fixes depends on the interlock of host commands, which the specification now gives cycle by cycle. What does depend on it is the command's own cycle, and so the point at which a rearm or set error cuts an answer.

The core monitor gained a check that no REARM or ERROR command comes 12 to 21 cycles after a header of its QP, and the new case rearm_in_header_window holds two commands at the validator (`host hold`, qpc_valid forced low) and lets them go inside a header's cycles 1 to 10: a rearm in cycle 4 of a header of QP 14 while it is in error, and a set error in cycle 2 of a four-packet read. On the present tree both wait until cycle 12 of their header (Icarus, FPGA face):

```
1354 hdr port=2 kind=1 qp=14 psn=000000 ...
1377 cmd kind=5 qp=14 port=2 seq=0 psn=000032 ...      rearm accepted in cycle 12 of the header
2710 hdr port=2 kind=1 qp=14 psn=000033 ...            four-packet read
2722 pkt port=2 kind=0 slot=0 qp=14 psn=000033 ...
2727 pkt port=2 kind=1 slot=1 qp=14 psn=000034 ...
2733 cmd kind=6 qp=14 port=2 seq=0 psn=000000 ...      set error accepted in cycle 12
2733 pkt port=2 kind=1 slot=2 qp=14 psn=000035 ...
case tests/cases/rearm_in_header_window.case: 26 lines, 5 checks, 5 responses
25 passed, 0 failed
```

The copy of validator.v drops `!locked_early[4]` from the host command's request, so the commands are accepted in cycles 4 and 2. The header of the QP in error is dropped in both runs, the rearmed QP answers at PSN 50 and 80 in both, and counter 61 reads 1 in both. The copy fails only on the command cycle and on the packet of PSN 52, which its ERROR in cycle 13 cuts:

```
FAIL 28060000: core cycle 1369: QP command accepted while a header of its QP was in cycles 1 to 10
  kind 5 qp 14, header accepted in cycle 1354
FAIL 55140000: core cycle 2723: QP command accepted while a header of its QP was in cycles 1 to 10
  kind 6 qp 14, header accepted in cycle 2710
FAIL 102440000: case: responder sends
  line 20: opcode 0e psn 000034 not sent in order
24 passed, 3 failed
```

| Tree | Rearm accepted | Set error accepted | Packets of the read sent | Result |
|---|---|---|---|---|
| present | cycle 12 | cycle 12 | 3 of 4 | 25 passed, 0 failed |
| copy without the interlock on host commands | cycle 4 | cycle 2 | 1 of 4 | 24 passed, 3 failed |

Released in cycle 8 or 10 of the read instead (scratch copies of the case), the copy's ERROR came in cycle 19 or 21, after the packet of PSN 52, and the copy failed only on the monitor's check (`25 passed, 2 failed` each). The monitor's check therefore covers every even cycle of the window, and the packet check only its early part.

A first form of the case waited 50 cycles after its opening set error, which had not yet reached the validator when the hold was set. The hold then kept the set error back instead of the rearm, and the check of counter 61 failed (`counter 61 reads 0, expected 1`) because the header found the QP ready. The wait is now 300 cycles.

## Unit sizes in synthesis

The synthesis check failed a unit only below a quarter of the LUT4 that the customer's table estimates for it, and it counted cells by the instance path at the start of their names. Those names come from a neighbouring net, so the counts moved by up to 37% between releases for units whose RTL had not changed (the trace unit from 3,470 to 4,766 LUT4 between releases 1.2 and 1.3, with the cells whose names carry no path falling from 1,987 to 790). scripts/check_synth.py now gives each flip-flop, EBR and LUT RAM the instance of its own source file, resolves the instances of one module by a walk back through the cell's inputs, and gives logic the majority unit of its drivers. Counted that way on the netlists of the release 1.1, 1.2 and 1.3 runs, no unit whose RTL stayed the same moved by more than 3.2% in LUT4 or 2.2% in flip-flops (build flow chapter, unit sizes). The check compares each unit with flow/synth_reference.tsv, written from the release 1.3 netlist (commit 00e3f3c), and fails outside 10% in LUT4, 5% in flip-flops or on any change of EBRs.

The copy of the tree changes one line of rtl/proto/rgmii_port.v so that port 2 drives its six frame counters as zero (`assign counters = (PORT == 2) ? 192'd0 : {...}`), which a wrong parameter test would do. It was synthesized with flow/synth.sh into its own folder after the unchanged design, one synthesis at a time:

```
g_port[2]                      1,193   1,473  -19.0%    826  1,059  -22.0%    4    4
u_core.u_regs                  3,584   3,794   -5.5%  1,689  1,695   -0.4%    0    0
FAIL g_port[2]: 1193 LUT4 against 1473 in the reference (-19.0%)
FAIL g_port[2]: 826 FF against 1059 in the reference (-22.0%)
```

The unchanged design (this commit, whose RTL is that of 00e3f3c) gave the release 1.3 counts exactly, in 11 min 45 s with the check:

```
LUT4 45940, CCU2C 3727 (7454 LUT4), DPR16X4 296 (592 LUT4), logic LUT4 total 53986
g_port[2]                      1,473   1,473   +0.0%  1,059  1,059   +0.0%    4    4
no unit                        1,407                    614
```

| Design | g_port[2] LUT4 | g_port[2] FF | Former check (quarter of 2,400) | New check |
|---|---|---|---|---|
| unchanged | 1,473 | 1,059 | pass | pass |
| port 2 counters removed | 1,193 (−19.0%) | 826 (−22.0%) | pass | fail, exit status 1 |

On the copy the other units moved too: the parser of lane 0 by +5.3% and port 3 by +4.6% in LUT4, port 3 by +3.4% in flip-flops, none of them changed. The flip-flop band therefore has less margin than the three releases suggested. The check adds about 16 s to the synthesis job. It was not run in a full CI run, and the mutant table was not extended with it.

## Containment checks on this tree

The list of known issues said that the directed tests of the containments were not yet written. The ecc test has checked them at the top level since release 1.2 (above), and it was run again on commit cba9dbe, whose RTL is that of release 1.3, in Icarus and in Verilator on the FPGA face (Verilator built at -O0 with two jobs, 6 min 23 s with the run):

```
  QP state ECC count 00010000, was 00000000; drops 1, were 0
  scheduler ECC count 00040000, was 00010000; operational NAKs 2, were 2
183 passed, 0 failed                                      Icarus
183 passed, 0 failed                                      Verilator
compare_events: 352 events identical (6 atm, 52 cmd, 176 fetch, 34 hdr, 82 pkt, 2 release)
```

The README's known issue 11 now lists, per memory, the top-level test, the unit bench and the checks that run in Icarus only. The unit benches leave two checks out of their Verilator builds by `ifdef`: the connection row in scheduler_tb and every command-queue injection in atomic_exec_tb. No test damages two words of one context row, and word 1 alone of an executor command is damaged only in atomic_exec_tb, in Icarus.

## Not run or unchecked (this record's last three sections)

- `make sim` passed on both faces on commit cba9dbe (1,553 passed, 0 failed each, 3,471 core events identical), and `make lint` passed. The core monitor self-test passed (354 passed), and so did the PHY and FIFO model self-tests.
- The new case ran in Icarus and in Verilator (25 passed, 0 failed each, the same command cycles relative to the header). The directed tests that exercise host commands against the new monitor check, qp_error_rearm (96 passed), rearm_race (326) and case rearm_atomic_issue (23), passed in Icarus. `make directed` was not run in full, so the other directed tests have not run with the new monitor check.
- The unit-size check ran on the two synthesized netlists named above and on the three release netlists, and `make synth` on commit 425bd28 passed with every unit at the release 1.3 counts in 11 min 35 s. It has not run in a CI run, packing was not run, and no planted fault of the mutant table targets it.

## Returned read beats and the MR write

A copy of the tree whose scheduler never registers a returned read beat (`back_valid <= ret_valid;` in rtl/core/scheduler.v left out) passed every CI job of commit a184dd2. The beat count of the old epoch then never falls to zero, so an MR write made after any read is never answered. The smoke test writes its MRs before its traffic, and the host bring-up script wrote none after its reads. On that copy the directed tests mr_change (`test mr_change did not finish within 3000 us`) mr_atomics (`no old-generation atomic writes after the MR write reply`, repeated) and mr_window (`marker write status`, repeated) fail, and smoke passes with 1,575 checks, all in Icarus on the FPGA face.

The bring-up script now moves MR 1 to physical base 0x0090000 after the counters of its reads, and the host program fails a write whose reply status is not 0. On the copy, the top-level test host_script ends with:

```
USB ERROR 1348990312: no reply to command 01 within 60000 cycles
FAIL 1348990312: no USB FIFO model errors
66 passed, 1 failed
```

and the host check of its reply file stops at the MR_GO line with every earlier reply present (`the reply file ends before the reply to the register write`, 377 passed, 1 failed). On the present tree the script passes with 58 lines, 473 replies and 40 expectations checked, 513 passed, 0 failed, and the testbench with 67 passed, 0 failed.

The fault is row 18 of the planted-fault table, checked by host_script. `make mutants` with only that row reports `MISSED` with the script of commit a184dd2 and `CAUGHT` with the new script (4 min 10 s). The runner now takes four rows at a time, each in its own copy of the tree.
