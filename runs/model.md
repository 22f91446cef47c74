# Replay protocol models

Tools: rumur v2025.02.02 (Debian package rumur), gcc 12.4, `cc -std=c11 -O2 -mcx16 ... -lpthread`, verifier with 15 threads. Command for every final run: `make -C model` (targets `messages` and `pipeline`, limit 300 s each). Failed runs were made with the same commands on the model as it then stood, or on a copy with one rule changed where the table says so.

## Final runs

`make model`, with BUILD set to a folder outside the checkout, on the tree of the aging integration (a DUPLICATE clears the marks, below), on the shared machine (load average 30 to 50 on 15 cores):

| Model | States | Rules fired | Time | Verdict |
|---|---|---|---|---|
| messages | 3,915,155 | 25,733,263 | 98 s | No error found |
| pipeline | 458,924 | 9,974,264 | 70 s | No error found |

```
running messages (limit 300 s)
	3915155 states, 25733263 rules fired in 98s.
messages: passed in 98 s
running pipeline (limit 300 s)
	458924 states, 9974264 rules fired in 70s.
pipeline: passed in 70 s
```

Before and after the ring-entry aging change, with the same command:

| Model | States before | Time before | States after | Time after |
|---|---|---|---|---|
| messages | 7,947,734 | 148 s (174 s on the day of the aging runs) | 3,956,563 | 89 s |
| pipeline | 189,084 | 19 s (26 s on the day of the aging runs) | 670,836 | 94 s |

With the DUPLICATE clearing the marks the message model fell from 3,956,563 to 3,915,155 states and the pipeline model from 670,836 to 458,924.

Most of each model's time is rumur's liveness proof, which runs on one thread after the parallel search. Beside other heavy runs the message model took up to 195 s, so the 300 s limit holds with some room, but the times vary widely with the load. Making the target fail on a limit of 2 s was checked once (`make -C model pipeline LIMIT=2` ends with `pipeline: FAILED (exit 124 after 2 s)` and make exits with status 2).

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

## Ring-entry aging

Both models carry the aging rules of the ring manager. Each ring slot has an answered state and an aged mark. The answered state is set when the cursor leaves the entry, on the first pass or a replay, and is cleared when the slot is allocated and by every DUPLICATE command, for the target entry and each later entry of the QP. The mark is cleared when the slot is allocated, when the QP is rearmed, by every DUPLICATE command together with the answered state, and when the cursor leaves the entry again. A duplicate whose matching entry is marked is treated as a duplicate without a match and is dropped.

In the message model an answered entry may age as soon as the requester has every response of it. This stands for a timeout longer than the requester's retry horizon, which is what the stamp taken at the last answer buys. An answered state that was set in any other way (at allocation, or kept over a rewind) bounds nothing, so a copy with such a rule lets the entry age at any time. The model gained two invariants, `answered state only behind the cursor` and `aged entries completed by the requester`, and `requester drains` must still hold.

In the pipeline model the sweep reads the answered state of one slot at the start of a cycle and writes its mark at the end of that cycle. The write is dropped if an allocation, a stamp, a DUPLICATE clear or a rearm wrote the slot in that cycle. The age compare is a free input, so a visit with the timeout set may mark any answered entry. A lookup takes the mark of its matching entry in cycle 8 and ignores it while the timeout is zero, and while the timeout is zero the sweep clears the marks instead of setting them. The model gained the assertion `sweep marks an entry that is unanswered or at or after the cursor` and the invariants `answered state only behind the cursor` and `marks only on entries answered once`. Both models also check `marks only on answered entries`, which holds because the ring manager keeps one state per entry and an aged entry is answered by definition.

### Rules fixed in the models

The plan leaves these open, and the models fix them as follows:

| Rule | Reason |
|---|---|
| A stamp for an entry that the cursor leaves is written only if the slot still holds that entry. | The scheduler may send the last packet of an entry from its own copy in cycle 11 of a new request that took the slot in cycle 10. The stamp would then mark the new entry as answered before its first response (copy 5 below). |
| An allocation and a stamp of one slot in one cycle leave the slot unanswered, and a DUPLICATE clear is applied after a stamp of the same cycle. | The scheduler applies the cycle-11 command after that cycle's issue. |
| Every DUPLICATE command clears the answered state from its target to the tail, whether the scheduler rewinds or drops it. | Entries at or after the cursor carry no answered state, so no cursor compare is needed. |
| A DUPLICATE command clears the marks with the answered state, from its target to the tail. A rewind onto an entry that the sweep marked after the lookup's cycle-8 read goes ahead. | The entries are at or after the cursor once the command is applied, where a mark could only drop a duplicate that the scheduler drops anyway. The RTL keeps one 2-bit state per entry, in which a mark cannot stand without the answered state. The first models left the marks alone (copy 8 below). |
| Any write of the slot's answered state or mark between the sweep's read and its write cancels the sweep's write, both a mark and a clear at timeout zero. A timeout register write does not. | A mark written just after the timeout goes to zero is masked and is cleared on a later visit. |
| The sweep reads the answered state only, not the scheduler's cursor. | The answered state never lies at or after the cursor (checked by both models). |

### State space

The first message model with marks reached 14.84 million states in a 187 s search and its liveness proof would have needed about 45 minutes more, so it was stopped. Three cuts brought it below its earlier size:

- A mark that no request in flight falls in is cleared, and an entry ages only while a request in flight falls in it. The requester never sends again for an entry it has completed, so only a duplicate already on the link can read such a mark. This cut also hides the allocation's clear of the mark from the message model (a copy without that clear ran 4.9 million states without an error), so the pipeline model checks that rule.
- The order checker's last sent position is undefined after a rewind instead of being kept beside a `rewound` flag.
- Atomic values are kept relative to memory: each execution moves every saved and expected value back by one instead of moving memory on, so memory always reads zero. This halved the state count.

The pipeline model first reached 1.65 million states in a 216 s search, with the timeout write as an input of every cycle and a per-slot checker for the sweep at timeout zero. The timeout write became a rule between cycles, which is where a register write lands. A sweep visit is offered only where its write changes something, a memory completion only while an atomic waits, and a lookup keeps only the mark of the entry it matches. Timeout zero with every mark cleared behaves exactly like a timeout that never expires (the age compare is free), so the model then returns to the timeout-set mode instead of keeping a separate state.

| Run | States | Time | Result |
|---|---|---|---|
| messages, marks added | 14,840,000 searched | stopped in the liveness proof | too slow |
| messages, idle marks cleared | 8,390,000 searched | stopped in the liveness proof | too slow beside other runs |
| messages, order checker cut | 7,904,851 | 305 s | No error found, over the limit beside other runs |
| messages, values relative to memory | 3,956,563 | 195 s | No error found, beside other runs |
| pipeline, timeout write in the cycle | 1,650,000 searched | stopped in the liveness proof | too slow |
| pipeline, timeout write between cycles | 892,968 | 234 s | No error found, beside other runs |
| pipeline, one mark per lookup, timeout zero folded | 670,836 | 119 s | No error found, beside other runs |

### Copies with one rule broken

Every new check but one was shown to fail on a copy of the final model with one switch turned off. Each counterexample should become a test of the RTL.

| Copy | Result | Test it calls for |
|---|---|---|
| 1. messages, answered state set at allocation (finding A1) | invariant `answered state only behind the cursor`, 8 states. With that invariant removed, `aged entries completed by the requester`, 45 states: a read is duplicated by the link, the entry ages while the second copy is on its way and before the requester has the response. | directed test: one long read with a timeout shorter than its answer time and its last response dropped, the retry answered |
| 2. messages, DUPLICATE command leaves the answered state | invariant `answered state only behind the cursor`, 38 states: a read is duplicated by the link, the first copy is answered, and the second rewinds the cursor onto an entry that still counts as answered. | case: a duplicate rewinds onto a long read, the replay runs past the timeout, its last response is dropped, the retry answered |
| 3. pipeline, sweep writes without checking that the entry is unchanged | assertion `sweep marks an entry that is unanswered or at or after the cursor`, 482 states: a duplicate's cycle-11 command rewinds the cursor onto an answered entry in the cycle in which the sweep reads and marks it. | ring manager unit test: a sweep visit of an entry in the cycle of its DUPLICATE clear, of its stamp and of its allocation sets no mark |
| 4. pipeline, stamp at allocation (finding A1) | invariant `answered state only behind the cursor`, 102 states | as copy 1 |
| 5. pipeline, stamp without the slot check | invariant `answered state only behind the cursor`, 53,949 states: a duplicate rewinds the cursor onto entry 1, request 3 takes entry 1's slot in cycle 10, the scheduler sends entry 1 from its own copy in cycle 11, and the stamp lands on entry 3. | case: overwrite_under_cursor with aging on and a short timeout, the new read's response dropped, the retry answered |
| 6. pipeline, allocation keeps the mark | invariant `marks only on entries answered once`, 20,954 states: entry 0 is marked and request 2 takes its slot with the mark in place. | directed test: entries of a QP age, new requests take their slots, a new response is dropped, the retry answered |
| 7. pipeline, the sweep does not clear marks at timeout zero (finding A4) | no error found, 665,876 states, 293 s, with a liveness property that the marks clear at timeout zero | A4's directed test: enable, age entries, disable, drop a response, the retry answered |
| 8. both models, a DUPLICATE command leaves the marks (the rule of the first aging models) | invariant `marks only on answered entries`, messages 5,979 states, pipeline 995 states: a duplicate rewinds onto an entry that the sweep has marked, and the mark stays on an unanswered entry | ring manager unit test: no mark after a duplicate, and a duplicate in every cycle of a visit |

The RTL tests that now stand for the copies are aging_long_read (copies 1 and 4), ring_aging_tb (copies 2, 3, 5 and 8 at the ports of the ring manager, and 6), aging_overwrite (copy 5 end to end), aging_reuse (copy 6) and aging_disable (copy 7). Copy 2 has no end-to-end test (runs/aging.md).

Copy 7 passes because a mark left over at timeout zero does no harm that the models can see. In the message model a mark lies only on an entry that the requester has completed, and in the pipeline model a rearm, a new allocation or a replay clears it. The liveness property was met through those events alone. The clear matters when the timeout is set again to a larger value, and the models, whose age compare is free, cannot tell timeout values apart. The liveness property was therefore dropped, and the clear at timeout zero is modelled but not checked.

## Not checked

The pipeline model covers one QP on one port with a ring of 2 entries, 2 credits, 1-packet reads and a 2-bit PSN. Packet indices within an entry are covered by the message model only. Neither model covers two QPs or ports sharing the arbiter, MR writes and the generation check, the scheduler's QP-error port, ECC errors or compare and swap. The rule for MR writes against atomics in flight was settled by reading and is not model-checked.

Neither model has time. The stamps, the 64 µs port ticks and their halt during an outage (finding A2), the 15-bit timeout, the 16-bit wrap (finding A5) and the sweep's schedule are left out. The message model ages an entry once the requester has completed it, and the pipeline model's age compare is a free input. The sweep reads and writes within one cycle in the model, while the RTL takes several cycles, so the RTL must track changes to the slot over its whole window. Stamp ECC errors (finding A3), the aged-entry counter, the trace event (finding A6), several QPs sharing one sweep and a timeout write inside the sweep's window are not modelled. The message model has no rearm and, because of the idle-mark cut, does not check the allocation's clear of the mark. A requester whose retries of one entry are all lost for longer than the timeout would find the entry aged and stall. The message model excludes this by its premise, and the requester's retry limit is what ends such a QP.
