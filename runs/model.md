# Replay protocol models

Tools: rumur v2025.02.02 (Debian package rumur), gcc 12.4, `cc -std=c11 -O2 -mcx16 ... -lpthread`, verifier with 15 threads. Command for every final run: `make -C model` (targets `messages` and `pipeline`, limit 300 s each). Failed runs were made with the same commands on the model as it then stood, or on a copy with one rule changed where the table says so.

## Final runs

`make -C model clean && make -C model`, 3 min 2 s elapsed in all:

| Model | States | Rules fired | Time | Verdict |
|---|---|---|---|---|
| messages | 7,947,734 | 51,106,412 | 148 s | No error found |
| pipeline | 189,084 | 4,398,376 | 19 s | No error found |

```
running messages (limit 300 s)
	7947734 states, 51106412 rules fired in 148s.
messages: passed in 148 s
running pipeline (limit 300 s)
	189084 states, 4398376 rules fired in 19s.
pipeline: passed in 19 s
```

Most of the message model's time is rumur's liveness proof, which runs on one thread after the parallel search (the search itself takes about 15 s). It used half of its 300 s limit here, and on a slower machine the limit may be reached, which fails the target. Making the target fail on a limit of 2 s was checked once (`make -C model pipeline LIMIT=2` ends with `pipeline: FAILED (exit 124 after 2 s)` and make exits with status 2).

## Message model

The first run failed after 0.4 s:

```
Assertion failed: model/messages.m: NAK beyond the requests sent
369831 states, 1720910 rules fired in 0s.
```

A request was lost and the next one opened a gap, so a PSN sequence error NAK was recorded while an earlier read was still being answered. The requester retried the lost PSN, which was accepted as new and answered, and only then did the cursor reach the tail and send the NAK. The NAK came after the answer of its own PSN, and with the PSN wrapped it named a PSN the requester had not sent yet. The fix is a rule change: a new request clears a pending PSN sequence error NAK, because the expected PSN has arrived. Case `stale_seq_nak`.

The second run failed on the checker itself (`responses out of psn order`, 386,839 states): a new request that takes the slot under a rewound cursor moves the cursor forward by a whole entry, which the PSN-window order check read as a step back. The order check now compares entry positions, and an invariant keeps the ring PSNs contiguous, so position order is PSN order. A run with a 4-bit PSN to get around it explored 31.7 million states in 43 s but did not finish its liveness proof within 300 s, so the model stays at a 3-bit PSN, where the requester's window of 4 PSNs is exactly half the space.

Each check was shown to fail once on a copy with one rule broken:

| Copy | Result |
|---|---|
| ring full measured from the cursor instead of the answered-once pointer (finding R2) | `legal request got a fatal NAK`, 22,085 states, case `ring_full_after_rewind` |
| no cursor move when a new request takes the slot under the cursor | invariant `cursor inside the ring` failed, 1,609 states, case `overwrite_under_cursor` |
| pending sequence NAK not cleared by a new request | `NAK beyond the requests sent`, 408,007 states |

## Pipeline model

The first full-size configuration (2-packet reads, 3-bit PSN) found two real faults and two checker errors within a minute:

| Run | Result | Cause | Action |
|---|---|---|---|
| 1 | `scheduler answers an entry the ring no longer holds`, 3,013,842 states, 6 s | checker read the ring after the same cycle's write | scheduler issue evaluated before the pipeline stages |
| 2 | `saved atomic result differs from the executed one`, 1,387,304 states, 3 s | duplicate of an atomic read the ring in cycle 3, the result was written in cycle 5 and answered, and the rewind in cycle 11 installed the cycle-3 copy with a zero result | result bypass into the entry copies (case `stale_saved_result`) |
| 3 | `scheduler answers an entry the ring no longer holds`, 3,400,830 states, 8 s | scheduler sends one packet from its copy of an entry overwritten in cycle 10, before the cycle-11 command moves the cursor | allowed, the requester has completed that entry |
| 4 | `read of undefined value in ring[k].result`, 18,167,637 states, 52 s | checker compared with the overwritten slot | compare only while the slot holds the entry |
| 5 | timed out at 85.6 million states | state space | offers folded into the cycle rule, idle fields undefined |
| 6 | timed out at 7.3 million states | state space | cut to 1-packet reads and a 2-bit PSN |

The cut-down model then found the remaining faults:

| Run | Result | Cause | Action |
|---|---|---|---|
| 7 | liveness `credits come back` violated, 421,831 states, 263 s | a duplicate, gap or dropped atomic header kept its executor credit, and no executor pulse ever returned it | validator returns an unused credit in cycle 12 (case `atomic_credit_leak`) |
| 8 | passed, 186,340 states, 18 s | the arbiter saw the cycle's own issue at once | arbiter moved to start-of-cycle values |
| 9 | `stale atomic result written into a rearmed or reused slot`, 15,717 states | an atomic in cycle 12 issued in the same cycle that a rearm was accepted with an executor count of zero | rearm guard counts atomics from acceptance (case `rearm_atomic_race`) |
| 10 | passed, 186,340 states, 20 s | | |
| 11 | passed, 189,084 states, 18 s | no ring read and write of one row in one cycle, asserted | executor write held off cycle 3, descriptor read held off cycle 10 |

Checks shown to fail on copies of the final model:

| Copy | Result |
|---|---|
| interlock reduced to cycle 1 | `pipeline write-back over a newer QP state`, 455 states |
| rearm accepted regardless of the interlock (finding R9) | `pipeline write-back over a newer QP state`, 101 states, case `rearm_racing_header` |
| no result bypass | `saved atomic result sent before it was written`, 4,935 states |
| rearm guard counting from issue | `stale atomic result written into a rearmed or reused slot`, 9,873 states |
| executor write not held off cycle 3 | `ring read and write of one row in one cycle`, 318 states |
| unused credits not returned | liveness `credits come back` violated, 402,777 states, 259 s (case `atomic_credit_leak`) |

## Not checked

The pipeline model covers one QP on one port with a ring of 2 entries, 2 credits, 1-packet reads and a 2-bit PSN. Packet indices within an entry are covered by the message model only. Neither model covers two QPs or ports sharing the arbiter, MR writes and the generation check, the scheduler's QP-error port, ECC errors or compare and swap. The rule for MR writes against atomics in flight was settled by reading and is not model-checked.
