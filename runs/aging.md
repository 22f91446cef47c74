# Ring-entry aging

Tools: Icarus Verilog 13, Verilator 5.046, Yosys 0.69. Every run below was made on the tree of commit f5f84bf with the changes of this record, the top-level tests on the FPGA face in Icarus. Failing runs were made on a copy of the tree with one part of the design taken out, as the table names it.

The plan stamped an entry when the scheduler's cursor leaves it and kept the marks beside the stamps. Two things in it did not survive the design. A stamp is 16 bits of a 64-bit ECC word, so a stamp written at the answer is a read-modify-write of the stamp table on the read port that the sweep also uses, at up to one answer a cycle. The answer now only sets the entry's state to FRESH, and the sweep writes the stamp at its next visit, at most one round (327.68 µs) later. An age therefore never counts time before the answer. The plan also left a stamp word with a double error unmarked and counted on every visit, which counts one stored error up to 12,200 times a second and stops its entries from ever aging. The sweep now rewrites such a word with the port's count in all four lanes and counts it once.

The 2,048 entry states (2 bits each) were first laid out as eight LUT-RAM columns of 256 × 2, one per slot, so that no write needed a read. A synthesis of the module alone gave 1,328 LUT4, 103 CCU2C and 144 DPR16X4, about 1,820 LUT4 in all, against a budget of a few hundred. The states are now a register file of 256 rows of 18 bits with a registered read, placed in one EBR, and every update is a read in one cycle and a write in the next, with the row port shared by cycle parity. Answers that waited in a four-place queue for a free cycle cost another 176 LUT4 in that trial and were dropped from the design. An answer of the scheduler's turns that meets a duplicate's lookup in its cycle is not recorded, which leaves its entry IDLE and so never aged.

## Tests

| Test | Command | With the change | Without the part it covers |
|---|---|---|---|
| unit, ring_aging_tb (A5, A3, A4, A2 in part) | `python3 scripts/run_units.py --build ... tb/unit/ring_aging_tb.v` | 42 passed, 0 failed on Icarus (both faces) and Verilator | 15-bit age (`age15`): `FAIL marked while the count runs through the timeout`, 41 passed, 1 failed on all three runs; age without the modulo (`no_modulo`): `FAIL marked at the largest timeout across the wrap`, 36 passed, 3 failed |
| aging_long_read (A1) | `tb/top/run.sh icarus fpga aging_long_read OUT` | 145 passed, 0 failed | stamped at allocation and not at the answer (`allocation`): `FAIL 2521073755: long read completed by its retry`, 140 passed, 2 failed |
| aging_outage (A2) | `tb/top/run.sh icarus fpga aging_outage OUT` | 2,420 passed, 0 failed (4 responses lost on port 1 during the receive reset) | counts that run through outages (`ungated`): `FAIL 1649640326: every port after a held receive reset` (`port 1 made no progress`), the same after the link loss on ports 1 and 2, QPs 1, 2, 5 and 6 left with 4 requests open, 2,367 passed, 5 failed |
| aging_ecc (A3, A7) | `tb/top/run.sh icarus fpga aging_ecc OUT` | 781 passed, 0 failed | damaged words neither rewritten nor counted (`no_repair`): `FAIL 1044867564: stamp double error counted`, `FAIL 1745664913: stamp double error counted once`, 779 passed, 2 failed |
| aging_disable (A4) | `tb/top/run.sh icarus fpga aging_disable OUT` | 21 passed, 0 failed | marks neither masked nor cleared at timeout 0 (`no_mask`): `FAIL 2478476236: retry answered after aging is switched off`, 16 passed, 2 failed |
| aging_stale | `tb/top/run.sh icarus fpga aging_stale OUT` | 129 passed, 0 failed, `aging: 16 entries aged, 16 aging events traced` | no gate in cycle 8 (`no_gate`): `FAIL 1175670180: stale duplicates dropped and counted` and `... never answered`, 134 passed, 2 failed; an aging event on every visit of an aged entry (`event_every_visit`): `aging: 16 entries aged, 32 aging events traced`, `FAIL 1179470256: one aging event per entry aged`, 128 passed, 1 failed |
| smoke, both faces | `make BUILD=... sim` | 1,420 passed, 0 failed on each face, `compare_events: 3588 events identical (26 atm, 677 cmd, 1512 fetch, 643 hdr, 728 pkt, 2 release)`, before and after the no_rw_check marking | |
| all unit benches | `make BUILD=... unit` | `units: 42 passed, 0 failed` (14 benches), before and after the no_rw_check marking | |
| directed tests and cases | `make BUILD=... directed` | 20 of 22 pass, every aging test among them. short_resets (`FAIL 179415922: traffic after a short reset`, `port 0 made no progress`) and the case stale_saved_result (`FAIL 44700000: case: responder sends`) fail, the two failures of known issue 6. short_resets fails in the same way on the unchanged tree (`tb/top/run.sh icarus fpga short_resets OUT` there: the same line, 702 passed, 1 failed, as with the change) | |

Two first runs were wrong in the test, not the design. The first aging_ecc run failed `QP state written with a double error`, because the test armed the QP-state injection without setting its QP, so the injection waited for QP 0. The first aging_outage run passed but set the response drop rate on port 1 to 4 per 65,536 frames instead of 1 in 4, and no response was lost during the receive reset. Both tests were corrected and run again for the table.

The first try of the `allocation` copy set allocations FRESH but still let answers set FRESH again, and the long read passed on it, since its last answer restarted the age. The copy in the table also ignores answers, as the first plan did.

## Synthesis

| Figure | Before (f5f84bf) | After | Change |
|---|---|---|---|
| whole design, `make synth`, logic LUT4 | 51,185 | 51,855 | +670 |
| whole design, LUT4 cells | 43,777 | 44,223 | +446 |
| whole design, CCU2C | 3,408 | 3,520 | +112 |
| whole design, flip-flops | 36,980 | 37,491 | +511 |
| whole design, EBR | 150 | 153 of 208 | +3 |
| validator alone, logic LUT4 (LUT4 + 2 × CCU2C) | 11,666 (10,624 + 2 × 521) | 12,712 (11,452 + 2 × 630) | +1,046 |
| validator alone, flip-flops | 7,800 | 8,181 | +381 |
| validator alone, EBR | 76 | 79 | +3 |

The validator figures come from the flow's own synthesis script with `-top validator` on each tree, and they measure the change. The whole-design count does not, because abc maps the whole flattened design anew and its result elsewhere moves with any change. Before the state rows were marked no_rw_check it came to 52,641 logic LUT4 (+1,456), with the module only 22 LUT4 larger. Per-unit counts taken by cell name are no guide either, since abc renames the cells it makes, and the validator's prefix count fell by 312 while the module grew. The change adds 9.0% to the validator as synthesized and 11.0% of the 9,500 LUT4 that the customer's table estimates for it. Before the no_rw_check marking the validator alone grew by 1,073 LUT4 and 427 flip-flops.

## Timing

One out-of-context place and route of the validator was run (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 67 --placer static --router router1 --seed 1`, on the validator synthesized alone with the flow's script). It closed at 71.31 MHz against 67. Out of context the clock is not on a global, so the figure is only a guide. Its critical path is the aging logic's own read-modify-write in one cycle:

```
Info:   clk-to-q  4.26  4.26 Source u_aging.rows.0.0.DOB7
...
Info:      logic  0.18  10.20 Source u_aging.marked_LUT4_Z.F
...
Info:      setup  0.29  14.02 Source u_aging.rows.0.0_DIA9_TRELLIS_FF_Q.LSR
Info: 6.49 ns logic, 7.53 ns routing
Info: Max frequency for clock 'clk': 71.31 MHz (PASS at 67.00 MHz)
```

The path ends in a register that synthesis added to the state rows for their read-during-write bypass. The design replaces the row read in the cycle of its own write by the written row, so the rows were then marked no_rw_check, which removes that bypass (22 LUT4 and 46 flip-flops in a synthesis of the module alone) and does not change the simulation. The place and route was not run again after that change.

## Not run or open

- The Murphi models were not changed or run here.
- No full-size place and route was run. The one out-of-context run (above) was made before the no_rw_check marking, and the aged mark's path through an 8:1 select into the hit bit in cycle 8 has been timed only there.
- The top-level aging tests ran in Icarus on the FPGA face only. Verilator, the netlist smoke test, the four-state run and coverage were not run on this change.
- The half of aging_ecc that keeps a damaged QP state word's headers dropped passes by construction, since the aging logic has no path to the QP state. No copy of the design writes the state back, so that half has not been seen failing.
- An answer of the scheduler's turns that meets a duplicate's lookup is not recorded. How often that happens under load was not measured, and no counter shows it.
- aging_outage covers a receive reset and a receive clock loss, not an in-band link loss or a transmit or SDRAM reset held for the timeout. The unit test covers a stopped port in general.
- The growth of 1,046 LUT4 is 11.0% of the customer's estimate for the unit, over the tenth that the requirements give, though under a tenth of the unit as synthesized.

## Integration on main 55d11fb

The aging change (commit dc6ef51, on f5f84bf) and the model change (commit 7644716, on 01576fa) were merged into main at 55d11fb, in that order. The model merge was clean. The aging merge conflicted where main had grown in the same places: the port lists and the count maps of engine_core, the validator's output ports, the test dispatch and the tasks after the last directed test in tests.vh, the Makefile's DIRECTED list, and the tables of the clocking, interface, specification, verification and review documents. Every conflict kept both sides. The tasks of tests.vh were taken from main whole, and the aging block and its dispatch lines were added after them, because the textual merge had interleaved the aging tasks with main's trace_reset and atomic_dup_window. The crossing table of the clocking chapter is main's routed one, with the three reset_sync instances of the port ticks added as not routed. flow/files_*.f were regenerated with scripts/filelist.py and differ from main only by ring_aging.v.

No index clashes. The aging counters are 94 and 95, and main's counter block stops at 81 with 82 to 93 reserved. AGING_TIMEOUT is at 0x0700, which main does not use. Main counts the errors of every SECDED memory in the ECC_COUNT registers at 0x0A00, and the stamp table is one, so it gained ECC_COUNT 7. It counts a corrected word at every visit that decides on one of its entries and an uncorrectable word once, when the visit rewrites it (as counter 95 does). The register bus took an eighth ECC word, and its index compare needed a 4-bit limit to stay clean in lint.

## A stamp on a reallocated slot

The pipeline model's copy 5 showed the scheduler sending the last packet of an entry from its own copy after a new request had taken the slot, so that the stamp marked the new entry as answered before its first response. The RTL cannot do this. The scheduler applies validator commands in odd cycles and its own turns in even cycles. A new request writes the ring in cycle 10, an even cycle, in which a turn may still send the old entry's last packet. Its command follows in cycle 11 and moves the cursor on (c_overrun), and from then on the turn's copy no longer matches the cursor (turn_hit), so the old entry is not sent again. ring_aging takes answers and commands in the scheduler's order. The turn's answer is read in cycle 11 and written in cycle 12, and the allocation's clear is read in cycle 12, with the written row forwarded, and written in cycle 13. The slot therefore ends IDLE. The FRESH state lives for one cycle in a row that only the clear reads: the sweep cannot take the row port in that even cycle, and a lookup in cycle 13 receives the cleared row. No allocation tag was added, and the specification now states the rule and the reason.

Two tests cover it. ring_aging_tb presents a turn's answer and, in the next cycle, the command that reallocates the slot, and checks that the new entry stays IDLE for two rounds. The directed test aging_overwrite runs the overwrite_under_cursor scenario with aging on (AGING_TIMEOUT 40, so that entry 0 has not aged when the retry rewinds onto it), loses the new read's response and expects the retry to be answered. It passes, but nothing in it places a turn's last packet of entry 0 in the cycle before the allocation, so it is not known to reach the one-cycle window above. No copy of the RTL with the order reversed was built, so neither test has been seen failing on this fault.

## Rules against the models

| Rule | Models (7644716) | RTL | Decision |
|---|---|---|---|
| when an entry counts as answered | when the cursor leaves it | FRESH when the cursor leaves it, the stamp value at the sweep's next visit | agree. The models have no time, and the stamp delay (at most one round, finding A8) never counts time before the answer |
| allocation and stamp of one slot in one cycle | the slot unanswered | a turn's answer comes one cycle before the command and is applied first, a command's own answer after its clear | agree (section above) |
| DUPLICATE clear and a stamp of one cycle | clear after the stamp | as above. A DUPLICATE that itself sends the entry's last packet leaves it FRESH | agree |
| DUPLICATE clears the answered state from its target to the tail | whether rewound or dropped | the same (command_range) | agree |
| DUPLICATE and the marks | marks left | marks cleared, since the state is one 2-bit field | RTL kept, models changed |
| sweep write against other writes of the slot | cancelled by any write between its read and its write | visit skipped if the QP's row is written between steps 0 and 4, decision on the row read in step 4, later writes applied after the sweep's | agree, the RTL is coarser (any slot of the QP) |
| sweep inputs | answered state only | the same, no cursor | agree |

The RTL's rule for marks was kept. Once a DUPLICATE is applied, every entry from its target on is at or after the cursor, where a mark can only drop a duplicate that the scheduler would drop anyway, and the single 2-bit state of the RTL has no code for a mark without an answer. Both models now clear the marks with the answered state (switch DUPLICATE_CLEARS_MARK) and check the invariant `marks only on answered entries`. With the switch off, the invariant fails in 5,979 states (messages) and 995 states (pipeline).

The model's copies 3 and 6 had no RTL test. ring_aging_tb now brings a DUPLICATE clear, an allocation and a turn's answer of an entry into every cycle of a visit that would mark it (commands in the odd cycles from step 7 of the visit before to step 5, answers in the even steps 0 to 6), and checks that no mark is left. A control visit without an update marks the entry. It also checks that an aged slot loses its mark when it is reallocated. The directed test aging_reuse ages a full ring of one-packet reads. Three times it then sends a 16-packet read and a one-packet read into two aged slots. A duplicate of the second, sent while the cursor is still on the first, must not be counted as a duplicate without a match (counter 56), and the second read's lost response must be answered on the retry. A lost response alone cannot show copy 6 in the RTL, because the new entry's own answer replaces its state. The first form of the test sent a single new read with the port held, which passed on the copy that keeps the mark. The scheduler sends a new read at the tail in its own command, so the new entry was answered before the duplicate arrived, and the port hold acts only behind the builder.

| Copy of the RTL | Test | Result |
|---|---|---|
| sweep decides on the row of step 0 and has no skip (model copy 3) | `python3 scripts/run_units.py --build ... tb/unit/ring_aging_tb.v` | 68 passed, 6 failed on all three runs: `FAIL duplicate clear in the visit leaves no mark` (`kind 0 at offset -1: state 3`, and at offset 1), the same for the allocation, and `FAIL answer in the visit leaves no mark` at offsets 0 and 2 |
| allocation leaves a mark in place (model copy 6) | same | 70 passed, 2 failed: `FAIL allocation in the visit leaves no mark`, `FAIL reused slot loses its mark` |
| allocation leaves a mark in place | `tb/top/run.sh icarus fpga aging_reuse OUT` | 103 passed, 3 failed, `FAIL 1072984793: duplicate of a new entry in an aged slot not dropped as aged` and the same at the other two reads. The retries were answered. The first form of the test (above) passed on this copy, 58 passed, 0 failed |
| allocation makes no clear at all | same, without the duplicate check | 51 passed, 1 failed, `FAIL 1061384561: every entry of the ring aged`. The command's own answer waits for the clear, so without a clear it was lost and its entry never aged. The retries were answered |
| both models, DUPLICATE leaves the marks | `make -C model messages` and `pipeline` | invariant `marks only on answered entries` failed, 5,979 and 995 states |

The first copy was made before the stamp table's ECC count was added.

## Runs on the integrated tree

Every run below was made on the merged tree with the changes of this section, with BUILD outside the checkout, on the shared machine at load averages of 8 to 50. The test aging_reuse was changed once more after the smoke tests and the other directed tests had been built, and the change touches no other test.

| Check | Command | Result |
|---|---|---|
| lint | `make BUILD=... lint` | passes, `check_pins: 0 faults` |
| unit benches | `python3 scripts/run_units.py --build ... BENCH`, one bench at a time | 14 benches, 42 runs, every one passing (Icarus on both faces and Verilator) |
| ring_aging_tb | same | 72 passed, 0 failed on Icarus (both faces) and Verilator |
| smoke test, both faces | `make -j2 BUILD=... sim`, then `make BUILD=... events` | 1,433 passed, 0 failed on each face, `compare_events: 3610 events identical (26 atm, 685 cmd, 1517 fetch, 652 hdr, 728 pkt, 2 release)` |
| smoke test, Verilator | `VERILATOR_JOBS=2 tb/top/run.sh verilator fpga smoke OUT` | 1,433 passed, 0 failed, 2,212 s with the build |
| aging_long_read | `tb/top/run.sh icarus fpga aging_long_read OUT` | 145 passed, 0 failed |
| aging_outage | same | 2,418 passed, 0 failed (4 responses lost on port 1) |
| aging_ecc | same | 782 passed, 0 failed, ECC_COUNT 7 read 0x00010000 |
| aging_disable | same | 21 passed, 0 failed |
| aging_stale | same | 129 passed, 0 failed, `aging: 16 entries aged, 16 aging events traced` |
| aging_reuse | same | 116 passed, 0 failed |
| aging_overwrite | same | 283 passed, 0 failed |
| rewind_post, rearm_race, ecc | same | 641, 326 and 139 passed, 0 failed |
| cases overwrite_under_cursor, ring_full_after_rewind | `tb/top/run.sh icarus fpga case OUT +case=tests/cases/NAME.case` | 272 and 194 passed, 0 failed |
| models | `make BUILD=... model` | messages 3,915,155 states in 98 s, pipeline 458,924 states in 70 s, both `No error found` |

The first comparison of the event logs failed (`logs differ at line 3498`), because the smoke test was started as `make -j2 ... sim` and the `events` prerequisite ran before the FPGA face had finished writing its log. Run alone after both simulations it passed, as in the table.

## Synthesis against main

| Figure | main 55d11fb | With aging | Change |
|---|---|---|---|
| whole design, `make synth`, logic LUT4 | 52,232 | 53,326 | +1,094 |
| whole design, LUT4 cells | 44,490 | 45,328 | +838 |
| whole design, CCU2C | 3,575 | 3,703 | +128 |
| whole design, DPR16X4 | 296 | 296 | 0 |
| whole design, flip-flops | 37,509 | 38,055 | +546 |
| whole design, EBR | 150 | 153 of 208 | +3 |
| validator alone, logic LUT4 (LUT4 + 2 × CCU2C) | 12,004 (10,898 + 2 × 553) | 12,915 (11,559 + 2 × 678) | +911 |
| validator alone, flip-flops | 7,882 | 8,298 | +416 |
| validator alone, EBR | 76 | 79 | +3 |

```
LUT4 45328, CCU2C 3703 (7406 LUT4), DPR16X4 296 (592 LUT4), logic LUT4 total 53326
TRELLIS_FF 38055, DP16KD 153 of 208
validator, rings, tables               1  13,405    9,500    79       80
total                                     53,326   54,100   153      155
```

Main was synthesized from an archive of its own commit with the same command. The validator figures come from the flow's script with `-top validator` on each tree. The aging logic adds 911 LUT4 to the validator, 9.6% of the 9,500 LUT4 that the customer's table estimates for it and 7.6% of the validator as synthesized, against 1,046 LUT4 on f5f84bf. The stamp table's ECC count is part of this. The whole design grows by 1,094 LUT4, which includes abc's remapping of the rest, and stays below the 54,100 of the customer's table. Synthesis reports latches inferred for the loop index bit_index of the state update in ring_aging, but no latch cell is left in the netlist.

## Not run or open

- No place and route was run, as planned for this integration.
- The copy-5 window (a turn's answer one cycle before the allocation of its slot) has been checked at the ports of ring_aging and argued from the scheduler's code. No top-level test reaches that cycle, and no copy with the order reversed was built.
- Copies 5 and 6 could stall a QP in the RTL only together with an unrecorded answer (last item), because an entry's own first answer replaces whatever state its slot held. aging_reuse sees copy 6 only through counter 56.
- The message model's copy 2 (a DUPLICATE that leaves the answered state, then a long replay past the timeout) has no top-level test. ring_aging_tb checks the DUPLICATE's clear at the ports.
- The full `make directed` was not run. Of main's directed tests only rewind_post, rearm_race, ecc and the two cases above were run. All 16 planted faults of tests/mutants.tsv still find their lines, and the four whose lines moved in the merge (rows 8 to 11, validator and scheduler) were run with `python3 scripts/mutants.py --build ... --rows 8 9 10 11` and caught, `mutants: 4 passed, 0 failed`. The other twelve were not run.
- The directed tests ran on the FPGA face in Icarus only. The netlist smoke test, the four-state run and coverage were not run.
- An answer of the scheduler's turns that meets a duplicate's lookup is still not recorded and not counted.
