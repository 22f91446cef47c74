# Stale QP-error reports and uncorrectable-error containment

Tools: Icarus Verilog 13, Verilator 5.046, Yosys 0.69. The runs below were made on commit 5589c86 (RTL and unit benches), the top-level tests on the FPGA face in Icarus unless the row says otherwise. The baseline is main at 3c54bbe, whose RTL is that of release 1.1.

A report that the scheduler queued on its QP-error port stayed in the queue across a rearm of its QP. The interlock kept it out of the arbiter only until the rearm's cycle 10, so it was accepted afterwards and put the rearmed QP back in error. The scheduler now marks every queued report of a QP dead when it applies that QP's REARM or ERROR in cycle 11, and skips dead reports without offering them. The mark is a 4-bit register beside the queue, and qerr_valid gains a 4:1 mux of it in parallel with the existing mux of the QP number.

Uncorrectable errors in the scheduler's context and connection rows were used as decoded, list links lost the QPs behind them, and one damaged executor command stopped the executor. A damaged scheduler apply now acts on nothing and leaves the QP in error with an owed remote operational error NAK, sent at its next turn. The context row carries the placing flags in both words, so the list push and the parked count of a damaged apply are exact. A list link holds five copies of the next QP and is read by bitwise majority. The executor keeps the QP and sequence number of a command in words 0 and 2 and answers a damaged command with a poisoned result, which the validator passes on as a poisoned done notification without writing the ring.

## Tests

| Test | Command | Result | With a fault input |
|---|---|---|---|
| scheduler_tb | the build and run commands of scripts/run_units.py for tb/unit/scheduler_tb.v, one simulator at a time | 2,223 passed, 0 failed on both faces; Verilator 2,211 passed, 0 failed (connection row left out) | `+fault=22` (rearm names another QP): `FAIL reports queued before a rearm or error of their qp are dropped`; `+fault=23` (context row not damaged): `FAIL packet command fields`; `+fault=24` (result not poisoned): `FAIL poisoned atomic reports the qp`; `+fault=25` (link injection single): `FAIL uncorrectable list link counted once and recovered`, 2,222 passed, 1 failed |
| atomic_exec_tb | the same for atomic_exec_tb.v | 3,632 passed, 0 failed on both faces; Verilator 3,703 passed, 0 failed (injections left out) | `+fault=17`: `FAIL poisoned result for exactly the damaged commands`, 3,631 passed, 1 failed; `+fault=18`: `FAIL two lost words stop the executor` |
| validator_tb | the same for validator_tb.v | 54,791 passed, 0 failed on both faces; Verilator 53,511 passed, 0 failed | `+fault=24`: `FAIL done notification` from cycle 509 on |
| smoke, both faces | `make BUILD=... sim` | 1,625 passed, 0 failed on each face, `compare_events: 3610 events identical` | |
| lint | `make BUILD=... lint` | clean, check_pins 0 faults | |
| rearm_race, rearm_atomic, rearm_held_result | `make BUILD=... directed DIRECTED="..." CASES=` | 326, 120 and 65 passed, 0 failed | |
| gates, mr_atomics | same | 807 and 999 passed, 0 failed | |
| atomic_load, short form | same | 5,273 passed, 0 failed | |
| ecc | same | **fails**, as expected until the test follows the new rules: `FAIL core cycle 14820: no issue 12 cycles after the accept`, `FAIL unexpected NAK`, `FAIL scheduler context double error counted`, then the time-out at 3,000 µs | |

The ecc test still expects the old actions. Its context step injects into word 1 of QP 0's row and expects the QP to go on, and the core monitor expects the next header of that QP to issue in cycle 12. With the change that apply is damaged, so it issues nothing and the QP gets the owed NAK, which the requester model reports as unexpected. The monitor must leave out a command whose apply is damaged (u_scheduler.owe in the command's cycle 11), and the executor step must expect a poisoned result instead of a stopped executor. Those changes belong to the extended ecc test and were not made here.

In Verilator 5.046 a force on the inject port of the connection table and of the command queue did not change the written word, while the same force on the context table and the list link did. The unit benches therefore leave those two injections out of Verilator builds.

## Synthesis

| Figure | Before (release 1.1) | After | Change |
|---|---|---|---|
| whole design, logic LUT4 | 53,149 | 53,669 | +520 |
| whole design, flip-flops | 38,055 | 38,119 | +64 |
| whole design, EBR | 153 | 153 | 0 |
| scheduler and fetch engine, by cell name | 6,599 | 6,778 | +179 |
| atomic executor, by cell name | 2,985 | 3,307 | +322 |
| validator, by cell name | 14,340 | 13,377 | −963 |

The per-unit split moves by several hundred LUT4 from one synthesis to the next, so only the total measures the change, and the validator's fall is not a saving. Timing was not checked, because no place and route was run. The damaged-apply gate adds one input to the packet, fetch and list decisions of the scheduler's apply, behind the ECC decode of the context row.
