# Pipeline distances on the netlist

The netlist smoke test had no core monitor, so the 12 core cycles from header accept to issue were checked only in RTL. The trace unit records every accepted header in cycle 0, the validator's decision in cycle 9 and the scheduler's cursor moves and packet loads two cycles after they happen, all stamped on the core cycle count, so a capture read back from the SDRAM models shows these distances on any build. Step 6 of `flow/netlist_smoke.sh` now runs the test trace_cycles on the netlist with `+trace_dump`, checks the dump with `scripts/check_trace_cycles.py` and matches it with the event log of an RTL run of the same test. The figures expected from the RTL are a decision 9 cycles after its header and a scheduler event put in cycle 11 (stamped in cycle 13) for every header that issues from its command, and for every duplicate that matched (verification chapter, trace checks).

## Netlist of commit e0d6a55

`make BUILD=/var/cache/arouca-rnic/wt-trace netlist-smoke JOBS=2 NETLIST_SMOKE=no` synthesized the tree (53,194 logic LUT4, 38,055 TRELLIS_FF, 153 DP16KD), passed the primitive and block RAM comparisons and built the netlist model in about 45 minutes at `-j 2` on the loaded 15-core machine. The RTL reference ran in Icarus with `-DTB_SDRAM_INIT_CYCLES=12500`, so that its SDRAMs leave initialization when the netlist's do. trace_cycles ran in 49 s on the netlist.

```
netlist-smoke: primitives matches the reference, 9581 steps
netlist-smoke: ram matches the reference, 20004 steps
/var/cache/arouca-rnic/wt-trace/netlist/trace-cycles.log: 130 passed, 0 failed
check_trace_cycles: issued in cycle 12: 1 access_nak, 4 dup_match rewind, 60 new_read, 1 seq_nak
check_trace_cycles: not issued in cycle 12: 3 new_read
check_trace_cycles: 91 headers decided 9 cycles after acceptance, 66 issued in cycle 12
compare_trace: 295 lines of the event log written from the trace to /var/cache/arouca-rnic/wt-trace/netlist/events.log
compare_trace: 301 trace records match the event log (4 cursor, 91 decision, 91 header, 115 packet)
```

The RTL reference had 306 checks passed and its monitor counted 66 issue checks, the same 66 headers that the trace shows issued in cycle 12. The netlist's dump of the trace region (5,120 bytes, TRACE_POINTER 0x7001400) is byte-identical to the RTL's, so every stamp of the 320 records agrees cycle for cycle. The three new reads not issued in cycle 12 were accepted while their port or the fetch engine was still busy, as the equal count of the monitor suggests.

## Netlist with one pipeline register added

A copy of the RTL in the build folder registered the validator's command output once more on the odd edge (`send11` and `cmd11` between `send9`/`cmd9` and `cmd_valid`/`cmd`), so that the command reaches the scheduler in cycle 13 instead of 11. `flow/synth.sh` synthesized the copy into its own folder in 13 minutes (53,156 logic LUT4, 38,260 TRELLIS_FF), and `flow/netlist_smoke.sh` ran on it with the same RTL reference.

The test itself failed on this netlist (69 passed, 9 failed: 4 responses on the wrong port, 2 NAKs at a PSN of no request, the expected PSN sequence error and remote access NAKs missing and a request left incomplete), and both trace checks failed. No header was issued in cycle 12, every scheduler event that the command moved was found in an odd cycle with no header 11 cycles before it, and the run's headers no longer meet the RTL log.

```
check_trace_cycles: issued in cycle 12: none
check_trace_cycles: not issued in cycle 12: 9 new_read
check_trace_cycles: scheduler event at offset 112 (time 5305, read_first qp 1) was put in odd cycle 5303, but no issuing header of its QP was accepted 11 cycles before
check_trace_cycles: scheduler event at offset 368 (time 6413, rewind qp 1) was put in odd cycle 6411, but no issuing header of its QP was accepted 11 cycles before
check_trace_cycles: 47 faults in 66 headers
compare_trace: log line 28: header (port, kind, qp, psn) of qp 0 in cycle 5596 is not in the trace
compare_trace: 387 unmatched or differing events of 169 trace records (20 cursor, 66 decision, 66 header, 17 packet)
```

Every header was still decided 9 cycles after acceptance, since the register sits after the decision, and the first header (cycle 5290, the same as in the RTL) and its decision matched. The 47 faults are the scheduler events put in cycle 13 of their header, the duplicates without a cursor event in cycle 11 and the issue count of 0 against the reference's 66.

| Run | Headers | Decided at 9 | Issued in cycle 12 | Faults | Trace against the RTL log |
|---|---|---|---|---|---|
| netlist of commit e0d6a55 | 91 | 91 | 66 (reference 66) | 0 | 301 of 301 records matched |
| netlist with the command registered once more | 66 | 66 | 0 (reference 66) | 47 | 387 events unmatched or differing |

The same copy in RTL (Icarus, FPGA face) fails in many other ways as well: the core monitor reports `command not 11 cycles after its header` and `atomic command without a new atomic in the cycle before`, and the requester reports responses on the wrong port (82 passed, 61 failed), because the scheduler reads the QP's context for the command two cycles ahead of it and now applies the command to another QP's context. The trace check therefore is not the only check that this copy fails, and a copy whose added register leaves the design working was not built.

## Not checked

The fetch request of cycle 12 and the atomic command are not traced. A register added between the scheduler's packet load and the fetch engine's request, or on the atomic command alone, moves no trace record and would pass the netlist check, and only the monitor in RTL catches it. The smoke test itself was not run on the netlist in these runs (`NETLIST_SMOKE=no`), and the packet cycles of the event log are not compared, since the scheduler's event queue can hold a record back.

## Cycle 12 in the trace

The fetch request of cycle 12 and the atomic command now have trace events of their own (trace capture chapter, issue events). They share stream 0 with the headers through a queue of four in the trace unit, and each record carries its wait in DELAY, so TIME − DELAY is the cycle in which the request was issued. `scripts/check_trace_cycles.py` requires, for every header whose read packet the scheduler loads from the command in cycle 11, one fetch request with COMMAND set of the header's QP, port and slot issued in cycle 12, and for every new atomic one atomic command of its QP and entry issued in cycle 12, and nothing of either kind at other times. `flow/netlist_smoke.sh` passes it the reference's atomic count as well as its issue count.

The three netlists below were synthesized with `flow/synth.sh` from copies of commit 9704c61 in the build folder, one at a time, and run through `flow/netlist_smoke.sh` with `NETLIST_SMOKE=no JOBS=2` and the same RTL reference (Icarus, `-DTB_SDRAM_INIT_CYCLES=12500`, 287 passed, 62 issue checks, 18 atomic checks). Synthesis took 12 to 14 minutes and each netlist flow 17 to 19 minutes on the loaded machine (load average about 14), trace_cycles about 4 minutes of it.

### Netlist of commit 9704c61

54,796 logic LUT4 and 38,644 TRELLIS_FF, against 53,986 and 38,220 for commit 8cff63b synthesized the same way. The trace unit counts 4,992 LUT4 (4,766 before) and the scheduler with its fetch engine 7,208 (6,955), but units that the change did not touch moved by up to 650 LUT4 in either direction, so only the total of +810 LUT4 (1.5%) is a firm figure. Synthesized alone with `synth_ecp5 -nowidelut -nodsp`, the trace unit grows from 3,421 to 4,097 LUT4 and 1,807 to 2,138 TRELLIS_FF, and the fetch engine from 646 to 737 LUT4. Most of the trace unit's growth is the issue queue, whose four entries of 55 bits take writes from two sources in one cycle and so stay in flip-flops with a write select per bit. The queue was therefore split after these runs (below).

```
netlist-smoke: primitives matches the reference, 9581 steps
netlist-smoke: ram matches the reference, 20004 steps
/var/cache/arouca-rnic/wt-trace12/good/netlist/trace-cycles.log: 123 passed, 0 failed
check_trace_cycles: issued in cycle 12: 1 access_nak, 4 dup_match rewind, 56 new_read, 1 seq_nak
check_trace_cycles: issued in cycle 12: 59 fetch requests from a command, 18 atomic commands
check_trace_cycles: 85 headers decided 9 cycles after acceptance, 62 issued in cycle 12, 59 fetch requests and 18 atomic commands in cycle 12
compare_trace: 491 trace records match the event log (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet)
```

The netlist's dump (8,192 bytes, TRACE_POINTER 0x7002000) is byte-identical to the reference's.

### Netlist with the fetch request a register late

The copy registers the scheduler's direct load into the fetch engine once more (`late_load` and its operands), and holds the fetch engine's job requests in the cycle of the original load, so that the request is still taken, one cycle later, in cycle 13. The test itself passes on this netlist, and in RTL (Icarus) it passes too, core monitor included (290 passed, 0 failed), because the monitor accepts pkt_valid of the port in cycle 12 in place of the fetch of a read. compare_trace against the copy's own RTL log passes there as well (491 records). Only the cycle check fails, in RTL (125 faults) and on the netlist:

```
check_trace_cycles: issued in cycle 12: 0 fetch requests from a command, 18 atomic commands
check_trace_cycles: header at offset 0 (time 5290, qp 1 psn 001100) loaded a read packet in cycle 11 but has no fetch request of its port and slot issued in cycle 12
check_trace_cycles: 124 faults in 85 headers
compare_trace: 424 unmatched or differing events of 491 trace records (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet)
```

The record of that request reads `5304 header 02 fetch qp=1 ... port=1 command=1 delay=1`, issued in cycle 5303, 13 cycles after its header. On the netlist compare_trace fails as well, since the later fetches change the memory timing and the headers no longer meet the reference's log.

### Netlist with the atomic command a register late

The copy registers atm_valid and the command fields once more in the validator, so the executor and the trace see the command in cycle 13. In RTL the core monitor catches it (`no atomic command 12 cycles after the accept`, 36 failures), and on the netlist the cycle check does:

```
check_trace_cycles: issued in cycle 12: 59 fetch requests from a command, 0 atomic commands
check_trace_cycles: new atomic at offset 48 (time 5298, qp 0 psn 000100) has no atomic command of its qp and entry issued in cycle 12
check_trace_cycles: atomic command at offset 288 (qp 0) was issued in cycle 5311, but no header of its QP that issues one was accepted 12 cycles before
check_trace_cycles: 38 faults in 85 headers
compare_trace: 78 unmatched or differing events of 491 trace records (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet)
```

| Netlist | Headers | Issued in cycle 12 | Fetch in cycle 12 | Atomic in cycle 12 | Faults | Trace against the RTL log |
|---|---|---|---|---|---|---|
| commit 9704c61 | 85 | 62 (reference 62) | 59 | 18 (reference 18) | 0 | 491 of 491 matched |
| fetch request a register late | 85 | 64 | 0 | 18 | 124 | 424 unmatched or differing |
| atomic command a register late | 85 | 62 | 59 | 0 | 38 | 78 unmatched or differing |

### Issue queues in LUT RAM (commit 1d3182c)

The single queue cost 676 LUT4 in the trace unit alone because of its second write port. Commit 1d3182c keeps a queue of four fetch requests and one of two atomic commands, each with one write port and no reset, so both map to DPR16X4 cells, and records the head that has waited longer. Events still leave in issue order, five at most can be ahead of one, and the bound on DELAY becomes 12 (trace capture chapter). The unit testbench's reference follows the same rule. It passes in Icarus on both faces and in Verilator (70 passed, longest wait 12 cycles) and fails with the fetch wait one short, with the issue losses left out of the drop count, and with the choice between the heads inverted.

| Synthesis (`flow/synth.sh`) | Logic LUT4 | TRELLIS_FF | DPR16X4 | Trace unit alone (LUT4 + 2 × DPR16X4) |
|---|---|---|---|---|
| commit 8cff63b | 53,986 | 38,220 | 296 | 3,421 + 64 |
| commit 9704c61, one queue of four | 54,796 | 38,644 | 296 | 4,097 + 64 |
| commit 1d3182c, a queue per source | 54,509 | 38,428 | 323 | 3,553 + 118 |

The netlist of commit 1d3182c passes the same check against a reference of its own RTL, whose dump is byte-identical to that of commit 9704c61 (287 passed, 62 issue checks, 18 atomic checks). Synthesis took 755 s and the netlist flow 1,020 s.

```
/var/cache/arouca-rnic/wt-trace12/good2/netlist/trace-cycles.log: 123 passed, 0 failed
check_trace_cycles: 85 headers decided 9 cycles after acceptance, 62 issued in cycle 12, 59 fetch requests and 18 atomic commands in cycle 12
compare_trace: 491 trace records match the event log (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet)
```

The netlist's dump is again byte-identical to the reference's. The two netlists with a register added were built from commit 9704c61 and not again, because the queue change touches neither the scheduler's load nor the validator's atomic command, and the check itself is unchanged but for the DELAY bound.

### In CI

`flow/trace_check.sh` also moves one fetch request with COMMAND set and one atomic command a cycle late in copies of the dump (DELAY one lower) and fails unless the cycle check reports the missing issue for each. On the tree of commit 9704c61 the trace_cycles run in Icarus took 204 s and in Verilator (model built at -O0 with `-j 2`) 440 s, with the same 495 records matched and 58 fetch requests and 19 atomic commands in cycle 12 in both. On commit 1d3182c the Icarus job took 198 s and the Verilator run 97 s on a model already built, with the same figures and a dump byte-identical to that of commit 9704c61.

### Not checked

The smoke test was not run on these netlists (`NETLIST_SMOKE=no`). The packet command itself (pkt_valid) is still not traced, only its load in cycle 11, and fetch requests of turns have no fixed distance to check. trace_load and trace_wrap have not been run with the issue events, so the event rate of the trace chapter is computed, not measured.

## Review of the issue events (commit 170c240)

Commit 170c240 applies the code mask and the QP filter to a fetch request or atomic command as it enters its issue queue, and empties both queues in every cycle in which ARM is clear. The rest of the RTL is that of commit 1d3182c. The RTL reference run of trace_cycles (Icarus, `-DTB_SDRAM_INIT_CYCLES=12500`, 287 passed, 62 issue checks, 18 atomic checks) wrote a dump byte-identical to that of 1d3182c.

### Unit testbench

Commit 0ea181d adds three cases to `tb/unit/trace_unit_tb.v`: a fetch request in every cycle that the mask and then the QP filter disable, beside atomic commands in even cycles that must wait exactly one cycle, a rearm with both queues full behind headers of a masked code, and a monitor that fails when the idle signal is asserted with an entry queued. The bench was built with `iverilog -g2012` on the FPGA face from the same sources as `scripts/run_units.py`, with only the trace unit replaced.

| Trace unit | Result | Failing checks |
|---|---|---|
| commit 170c240 | 104 passed, 0 failed (Icarus on both faces and Verilator) | none |
| commit c2f4c3e | 99 passed, 5 failed | records match the reference (masked, filtered and rearm runs), filtered fetch run accounted, rearm run accounted |
| commit c2f4c3e without the queues in its idle term | 98 passed, 6 failed | the same, and gate closed only with the issue queues empty |

```
FAIL 1951320000: records match the reference
FAIL 2023000000: rearm run accounted
FAIL 2023120000: gate closed only with the issue queues empty
trace_unit_tb: 98 passed, 6 failed
```

The decoder test fails with 2 of its checks before the decoder prints the issue cycle and passes after it.

### Netlists

The netlists were synthesized with `flow/synth.sh` from copies of commit 170c240 in the build folder, one at a time, and run through `flow/netlist_smoke.sh` with `NETLIST_SMOKE=no JOBS=2` against the reference above. The two copies with a register added carry the same scheduler, fetch engine and validator changes as the copies of commit 9704c61.

```
/var/cache/arouca-rnic/wt-trace12/good3/netlist/trace-cycles.log: 123 passed, 0 failed
check_trace_cycles: not issued in cycle 12: 3 new_read
check_trace_cycles: 85 headers decided 9 cycles after acceptance, 62 issued in cycle 12, 59 fetch requests and 18 atomic commands in cycle 12
compare_trace: 491 trace records match the event log (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet)
```

The netlist's dump is byte-identical to the reference's. The three reads not issued in cycle 12 were listed for a turn, and none of them has a fetch request with COMMAND set, so no command fetch was seen at any distance but 12.

```
/var/cache/arouca-rnic/wt-trace12/fetch-late-3/netlist/trace-cycles.log: 123 passed, 0 failed
check_trace_cycles: issued in cycle 12: 0 fetch requests from a command, 18 atomic commands
check_trace_cycles: header at offset 0 (time 5290, qp 1 psn 001100) loaded a read packet in cycle 11 but has no fetch request of its port and slot issued in cycle 12
check_trace_cycles: 124 faults in 85 headers
compare_trace: 424 unmatched or differing events of 491 trace records (18 atomic, 4 cursor, 85 decision, 191 fetch, 85 header, 108 packet)
```

| Netlist of commit 170c240 | Headers | Issued in cycle 12 | Fetch in cycle 12 | Atomic in cycle 12 | Faults | Trace against the RTL log | Verdict |
|---|---|---|---|---|---|---|---|
| unchanged | 85 | 62 (reference 62) | 59 | 18 (reference 18) | 0 | 491 of 491 matched | pass |
| fetch request a register late | 85 | 64 | 0 | 18 | 124 | 424 unmatched or differing | fail |

### LUT figures

| Synthesis | Logic LUT4 | TRELLIS_FF | DPR16X4 |
|---|---|---|---|
| commit 1d3182c (`flow/synth.sh`) | 54,509 | 38,428 | 323 |
| commit 170c240 (`flow/synth.sh`) | 54,246 | 38,428 | 323 |
| trace unit alone, commit 1d3182c | 3,630 | 1,917 | 59 |
| trace unit alone, commit 170c240 | 3,649 | 1,917 | 59 |

The trace unit alone was synthesized with `synth_ecp5 -top trace_unit -nowidelut -nodsp` on the FPGA file list, and both runs print the same ABC warning (return code 134) with every cell mapped. The check at queue entry and the flush cost 19 LUT4. The whole design is 263 LUT4 smaller, which is run-to-run variation of synthesis and not a saving of the change. This method does not reproduce the 3,553 LUT4 recorded above for the trace unit of 1d3182c, so only the two figures of this table are compared.
