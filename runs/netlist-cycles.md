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
