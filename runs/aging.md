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
