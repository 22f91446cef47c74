# MR writes against work in flight, the rearm guard test and duplicate atomics

All runs are Icarus on the FPGA face, `bash tb/top/run.sh icarus fpga TEST OUT`, on the working tree of this change. A run "before" used the same testbench on a copy of the tree with rtl/core/validator.v, scheduler.v and engine_core.v as committed, and a run "without the guard" a copy in which the validator's rearm request no longer looks at the executor's atomic count.

## MR write against reads in flight

An MR write completed as soon as no atomic of the old MR epoch held a credit. Read packets that had passed their generation check before the write could still be waiting in a builder slot or in the fetch engine, and their fetches reached host memory after the reply. A new read whose MR was written in its cycles 2 to 10 had read the old MR entry in cycle 1, and the validator set GEN_OK for every new request, so its first packet went out with the old translation when the port was clear.

The scheduler now counts, per MR epoch, the beats of every read packet from its generation check until each beat is back on the return bus. The count runs a cycle behind the packet, and the scheduler takes the epoch a cycle after the validator, so that a turn whose generation was read before the write is still counted under the old epoch. It reports the old epoch's count as drained together with the epoch it has taken over, and the validator completes the MR write only on a report for the new epoch. The validator also compares every MR write with the MR index of the headers in cycles 2 to 10 and clears GEN_OK of a new request whose MR was written. The 12 cycles to issue are unchanged, and each new signal is a register or one compare in front of one.

The new directed test mr_window runs eight rounds of long reads on one MR, with atomics on it queued in every other round and reads of another MR on three ports, invalidates the MR and writes host memory under it in the same host transfer, and holds a read at the head of an idle port, releasing it from 4 cycles after to 10 cycles before the held MR write is let through. Before the change:

```
FAIL 220980000: no fetch of the old translation outstanding when the MR write completes
  64 beats outstanding
FAIL 305652600: read whose MR changed by its cycle 10 refused at its first packet
  MR write in cycle 2: 1 packets, last syndrome 00000062
FAIL 543760000: fetch through an invalidated MR after its write completed
2166 passed, 8 failed
```

After it:

```
round 0: MR write in cycle 0 of the aimed read, 0 old beats and 0 atomics in flight, completed 723 cycles later, 0 atomics executed
round 2: MR write in cycle 2 of the aimed read, 0 old beats and 13 atomics in flight, completed 629 cycles later, 18 atomics executed
round 7: MR write in cycle 14 of the aimed read, 64 old beats and 0 atomics in flight, completed 111 cycles later, 3 atomics executed
2172 passed, 0 failed
```

The epoch is one for all MRs, so the write now also waits for the reads of other MRs checked before it. With three ports streaming that took up to 723 cycles (14.5 µs), against 1 cycle before. No response carried a word written after the invalidation in either run, so the failures before the change were found by the fetch and return monitor and by the held read, not by the payload check.

The validator unit bench gained an MR write held while the scheduler reports old reads, and eight new reads raced by an MR write (6 of them saw the write in cycles 2 to 10). With the cycle 2 to 10 check taken out of a copy of the validator it ends `54785 passed, 6 failed` on `command contents`, and with it `54791 passed, 0 failed`.

## Rearm guard

The case rearm_atomic_race passes with the rearm guard removed (`21 passed, 0 failed` without the guard), because the old atomic's held result reaches the ring before the new atomic takes the slot. The case is kept as the pipeline model's trace. The new directed test rearm_held_result holds the executor's result, sends an atomic to a freshly rearmed QP so that it takes slot 0, and asks for a rearm. If the rearm is applied within 600 cycles, it sends a new atomic, which takes slot 0 again, and lets the old result go 4 to 34 cycles after the new atomic's command. Otherwise it lets the result go, waits for the rearm and then sends the new atomic.

| Run | Result |
|---|---|
| without the guard | `FAIL 28578000: atomic original value`, `qp 2 psn 000201 kind 3 at 0080040: 7aaa90d6dc731725, expected 7aaa90d6dc731728`, in all 6 rounds, `59 passed, 6 failed` |
| with the guard | `6 rounds with the rearm held for the old result, 0 with the rearm ahead of it`, `65 passed, 0 failed` |

## Duplicate atomic before its acknowledgement

The case stale_saved_result expected a second acknowledgement for a duplicate accepted just before the result write. The specification now states that such a duplicate is dropped while the cursor is on the atomic, whether the result is written or not, because the acknowledgement is still to come. The case expects one acknowledgement with the saved result, one duplicate dropped at the cursor (counter 66), no rewind and one atomic executed.

| Case file | Result |
|---|---|
| as committed | `FAIL 44700000: case: responder sends`, `line 10: opcode 12 psn 000000 not sent in order`, `21 passed, 1 failed` |
| with the expected outcome of the specification | `24 passed, 0 failed` |

The new directed test atomic_dup_window holds a duplicate at the head of its port and releases it at 41 times. The acknowledgement was loaded 17 cycles after the result write in every round. Duplicates whose command came 6 cycles before to 16 cycles after the result write were dropped with one acknowledgement, and those from 18 to 68 cycles after it rewound and got the saved result again, `311 passed, 0 failed`.

## Regression

| Command | Before (committed RTL) | After |
|---|---|---|
| `bash tb/top/run.sh icarus fpga mr_window OUT` | 2166 passed, 8 failed | 2172 passed, 0 failed |
| `bash tb/top/run.sh icarus fpga rearm_held_result OUT`, guard removed | 59 passed, 6 failed | 65 passed, 0 failed (guard in place) |
| case stale_saved_result (as committed, then as the specification gives) | 21 passed, 1 failed | 24 passed, 0 failed |
| `python3 scripts/run_units.py` per bench (the 39 runs of `make unit`) | not run | 39 passed, 0 failed; validator_tb 54791 passed on both Icarus faces |
| `make sim` | not run | 1420 passed, 0 failed on each face, 3,588 core events identical |
| `SIM_TIMEOUT=7200 make directed` | not run | 19 of 20 pass. short_resets fails with `port 0 made no progress` at 179415922 ps, exactly as on the committed RTL (`702 passed, 1 failed` both) |
| `make synth` | 51,185 logic LUT4, 36,980 FF, 150 EBR | 50,816 logic LUT4, 37,054 FF, 150 EBR, no multiplier |

The unit benches ran one bench at a time so that no more than three simulations were running. `make directed` ran with a wall-clock limit of two hours per simulation instead of one, because its 20 simulations ran side by side on a shared machine. No bound in simulated time was changed. Synthesis gave 369 fewer logic LUT4 although logic was added (two 12-bit counters, a 28-way bit mux and five 8-bit compares), so the LUT4 difference comes from how synth_ecp5 mapped the rest of the design. The 74 extra flip-flops are close to the 75 that the change adds (71 in the scheduler's epoch tags, notes and counts, 4 in the validator).

## Not covered

The release of the held read in mr_window did not place the MR write in cycle 4 (the offsets seen were 0, 2, 6, 8, 10, 12 and 14). rearm_held_result fails only with the whole guard removed. It does not tell a guard that counts from acceptance from one that counts from the atomic's issue, which the pipeline model does. The duplicate test reaches no earlier than 6 cycles before the result write, because the duplicate arrives one frame after its original. The Murphi models were not run, since they do not model MR writes and the duplicate rule is the one they check. Nothing here was placed and routed, so the effect of the new registers on core_clk is not measured.
