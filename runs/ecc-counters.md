# ECC error counters

On commit f5f84bf only the ring counted its ECC errors (counters 62 and 63). Every other SECDED wrapper left its error flags unconnected or used them without a count: the QP state and MR tables, the two generation copies of the validator, the scheduler's context and connection tables and active-QP lists, the executor's command queue, the parsers' header queues, the builders' payload buffers and the trace FIFO. The executor also started a command read with an uncorrectable word, whatever address it held. The review table listed the directed test ecc as failing while the README listed it as passing. On f5f84bf it passes (38 passed, 0 failed, Icarus, FPGA face), so the table was out of date.

Each of those memories now has a pair of 16-bit saturating counters, corrected and uncorrectable, read as one ECC_COUNT register at 0x0A00 + 4i (registers chapter). There is one pair per kind of memory, seven in all, and the four parsers share one, as do the four builders. The parsers and builders run on their own gated clocks, so they send each event as a toggle, and the core counts the changes on the ungated clock. Every event is registered before the increment, so the decoder's flags end at a flop and no path from a wrapper reaches a carry chain. An error counts once per row read made for a use, also when the result is discarded later, and the rules for the free-running and bypassed reads are in the memory errors section of the specification. That section also settles the action for each memory that had none. The executor now drops a command with an uncorrectable word and takes no further command until a core reset.

The test ecc keeps its ring checks and then forces the wrapper's inject port for one write of each other memory. It checks the action and the count. The same test run on the RTL of f5f84bf fails every new check, because no ECC_COUNT register exists there:

```
FAIL 220867751: QP state double error: header dropped and counted
  QP state ECC count 00000000, was 00000000; drops 1, were 0
FAIL 660709881: payload double error: packet dropped, counted and replayed
  builder ECC count 00000000, was 00000000; drops 1, were 0
FAIL 712027574: executor queue double error: no memory operation, executor stopped, counted
128 passed, 11 failed
```

With the counters:

```
  QP state ECC count 00010000, was 00000000; drops 1, were 0
  MR ECC count 00030000, was 00020000
  parser ECC count 00010000, was 00000000; headers 18, were 18
  builder ECC count 00010000, was 00000000; drops 1, were 0
  trace ECC count 00010000, was 00000000; status 00000028
  executor ECC count 00010000, was 00000000; 2 atomics open
139 passed, 0 failed
```

| Check | Command | f5f84bf | With the counters |
|---|---|---|---|
| directed test ecc, old form | `tb/top/run.sh icarus fpga ecc ...` | 38 passed, 0 failed | replaced |
| directed test ecc | `tb/top/run.sh icarus fpga ecc ...` | 128 passed, 11 failed | 139 passed, 0 failed |
| register bus bench | `python3 scripts/run_units.py --build ... tb/unit/reg_bus_tb.v` | build fails, `parameter ECC_WORDS not found` | 308 passed, 0 failed on each of the three runs |
| unit benches | `scripts/run_units.py` one bench at a time | 39 runs pass (README, commit 57de09d) | 39 runs pass |
| smoke test, both faces | `make BUILD=... sim` | 1,420 passed each, 3,588 events identical (README, commit 57de09d) | 1,420 passed each, 3,588 events identical |
| synthesis | `make BUILD=... synth` | 51,185 LUT4 (43,777 LUT4, 3,408 CCU2C, 296 DPR16X4), 36,980 FF, 150 EBR | 51,453 LUT4 (43,813 LUT4, 3,524 CCU2C, 296 DPR16X4), 37,340 FF, 150 EBR |

The counters cost 268 LUT4 and 360 flip-flops: seven pairs of 16-bit counters with their carry chains (116 CCU2C), the toggle and event registers, and the read mux of the register bus. `make BUILD=... directed` gave the same 15 of 17 as before, with short_resets (`FAIL 179415922: traffic after a short reset`, 702 passed, 1 failed) and the case stale_saved_result (`FAIL 44700000: case: responder sends`, 21 passed, 1 failed) failing as in the README's known issues, and ecc at 139 passed, 0 failed.

A first form kept a pair per port for the parsers and builders, 13 pairs and a 16-way read mux. It synthesized to 52,484 LUT4 and 37,500 FF (`make synth`, same flow), 1,299 LUT4 above f5f84bf, so the ports were summed. The register bus alone grew by 339 LUT4 for that mux (`synth_ecp5` of reg_bus.v by itself). Per-unit figures are not given, because check_synth.py prints none and cell names in the flattened netlist move between units from one run to the next.

Not checked: the connection table and an uncorrectable list link are not injected, since the requester model fails a misaddressed response and a lost list entry stops its QP until a core reset. The count path of both is shared with the context row and the corrected list link, which are injected. No place and route was run, so the effect of the seven words on the register bus's read path, which already holds some of the longest routed core_clk paths (runs/pnr-06-router1.md), is not known.

The first Verilator build with the new test failed the smoke test with every SDRAM read returning zero (794 passed, 630 failed), the fragility that the README describes. The RTL of this change with the old test file passed (1,443 passed, 0 failed), and so did the new test file with the injection task left out of Verilator builds, which is now its form. The cause in Verilator is not known. The test ecc therefore injects only in Icarus. It passed there on both faces (139 passed, 0 failed each, `tb/top/run.sh icarus fpga ecc` and `... asic ecc`).

| Verilator smoke test, FPGA face, `-j 2` build | Result |
|---|---|
| f5f84bf | 1,443 passed, 0 failed |
| this RTL, test file of f5f84bf | 1,443 passed, 0 failed |
| this RTL, new test file with the injections compiled in | 794 passed, 630 failed |
| this RTL, new test file, injections left out of Verilator builds | 1,443 passed, 0 failed, and 1,443 passed on the ASIC face, 3,621 events identical |


## After the merge of the reset tests

On the merged tree (commit edca816) the test ecc failed in Icarus on the FPGA face:

```
  parser ECC count 00010000, was 00000000; headers 15, were 15
FAIL 599599992: dropped header answered after its resend
FAIL 707944159: payload double error: packet dropped, counted and replayed
PHY0 ERROR 760554000: bad frame from the design (89 bytes, preamble 55 d5, error 1)
FAIL 792095842: no sequence error without a lost request
130 passed, 3 failed
```

The design is not the cause. The parser queue and payload buffer steps need a resend by the requester, which for a lost header or a lost single-packet response only its time-out makes. Both steps waited 100 µs for it, which held with the 40 µs time-out of the requester they were written with. The reset tests made the default time-out the derived bound of 142.9 µs (verification chapter), so the resend came after the wait. The next step's request then arrived behind the missing PSN and drew a PSN sequence error NAK, the replay of the payload step was on the wire when the executor step reset the core (the bad frame above), and the last failure follows from the NAK. Both waits are now the requester's time-out plus the 60 µs that the steps had left after it (`timeout_ns + 60000`), so the resend falls inside the wait whatever time-out a test sets.

In Verilator the test failed earlier, at the first injection, with every count of the MR table and generation copies too high (`MR ECC count 00030000, was 00000000`), `FAIL 245044501: QP answers after its rearm` and a time-out at 3 ms (28 passed, 5 failed). Verilator 5.046 keeps the forced value of a port tied to a constant after `release`, so the inject port stayed set and every later write to the memory was corrupted. A small model, one flop that counts the clocks on which its forced port is set, counted 11 in Verilator and 1 in Icarus, and 1 in both when the port is first forced back to zero. TB_ECC_INJECT now forces the port to its zero tie-off before the release. Every inject port that the test forces is tied to zero, so Icarus sees no change.

| Run | Command | edca816 | With the fixes |
|---|---|---|---|
| ecc, Icarus, FPGA face | `tb/top/run.sh icarus fpga ecc ...` | 130 passed, 3 failed | 128 passed, 0 failed |
| ecc, Icarus, ASIC face | `tb/top/run.sh icarus asic ecc ...` | not run | 128 passed, 0 failed, events identical to the FPGA face |
| ecc, Verilator, FPGA face | `tb/top/run.sh verilator fpga ecc ...` | 28 passed, 5 failed | not run, build unfinished |

The passing runs make fewer checks (128 against 133), because the replays, the NAK and the cut frame of the failing run are gone. The core events of the two Icarus faces are identical (232 lines).

Not checked: the ecc test with the new injection in Verilator. Its build at `-j 2` was still compiling its largest source file (18 MB of C++) when this record was written, on a machine shared with the release builds, so the Verilator fix rests on the small model alone. The ASIC face was not run in Verilator either, nor the whole `make directed`.
