# CI job times

A run of `.ci/run` on a fresh clone of commit 5cce5ff, with the MR move in the bring-up script and planted fault 18, passed with an empty HOME in 11 min 6 s, while one Icarus top-level test ran beside it, 14 passed and 0 failed. The fault runner, now four rows at a time, caught 15 of its 17 rows and showed the other two equivalent in 405 s, against 638 s for 16 rows one at a time in the loaded run of commit 73dabf1 below.

```
PASS lint (26 s of 300 s)
PASS host-unit (0 s of 120 s)
PASS host-script (237 s of 900 s)
PASS unit (186 s of 1200 s)
PASS decode (6 s of 120 s)
PASS sim-fpga (424 s of 1200 s)
PASS sim-asic (383 s of 1200 s)
PASS events (0 s of 60 s)
PASS trace (173 s of 900 s)
PASS vsim-fpga (639 s of 1200 s)
PASS xevents (1 s of 60 s)
PASS mutants (405 s of 1200 s)
PASS synth (579 s of 1200 s)
PASS pack (28 s of 300 s)
ci: 14 passed, 0 failed
```

A run of `.ci/run` on a fresh clone of commit 55939a7, the release 1.6 records with the synthesis reference written from the release, passed with an empty HOME in 9 min 10 s on an otherwise idle machine, 14 passed and 0 failed.

A run of `.ci/run` on a fresh clone of commit 73dabf1 (release 1.6) with an empty HOME passed in 11 min 57 s, while the release 1.6 run and eight more place-and-route runs shared the 15-core machine, 14 passed and 0 failed.

```
PASS lint (36 s of 300 s)
PASS host-unit (1 s of 120 s)
PASS host-script (239 s of 900 s)
PASS unit (199 s of 1200 s)
PASS decode (7 s of 120 s)
PASS sim-fpga (430 s of 1200 s)
PASS sim-asic (402 s of 1200 s)
PASS events (0 s of 60 s)
PASS trace (185 s of 900 s)
PASS vsim-fpga (679 s of 1200 s)
PASS xevents (0 s of 60 s)
PASS mutants (638 s of 1200 s)
PASS synth (621 s of 1200 s)
PASS pack (26 s of 300 s)
ci: 14 passed, 0 failed
```

A run of `.ci/run` on a fresh clone of commit 3dc5475, whose RTL is that of release 1.5 and whose rgmii_port_tb adds the link-loss case, passed with an empty HOME in 8 min 50 s on an otherwise idle machine, 14 passed and 0 failed.

A run of `.ci/run` on a fresh clone of commit b416877 (release 1.5) with an empty HOME passed in 8 min 40 s, while the release 1.5 run (four place-and-route seeds and the Verilator load runs) shared the 15-core machine.

```
PASS lint (25 s of 300 s)
PASS host-unit (0 s of 120 s)
PASS host-script (172 s of 900 s)
PASS unit (148 s of 1200 s)
PASS decode (4 s of 120 s)
PASS sim-fpga (286 s of 1200 s)
PASS sim-asic (293 s of 1200 s)
PASS events (0 s of 60 s)
PASS trace (121 s of 900 s)
PASS vsim-fpga (495 s of 1200 s)
PASS xevents (0 s of 60 s)
PASS mutants (438 s of 1200 s)
PASS synth (419 s of 1200 s)
PASS pack (18 s of 300 s)
ci: 14 passed, 0 failed
```

A run of `.ci/run` on a fresh clone of commit 287b8fe, an earlier release 1.5 candidate without the pointer reload and the receive status mend, with an empty HOME passed in 11 min 2 s, while the release 1.5 run (four place-and-route seeds and the Verilator load runs) shared the 15-core machine. The lint check of asynchronous clears and the pack check of the pad enables are part of the lint and pack jobs.

```
PASS lint (31 s of 300 s)
PASS host-unit (1 s of 120 s)
PASS host-script (258 s of 900 s)
PASS unit (191 s of 1200 s)
PASS decode (8 s of 120 s)
PASS sim-fpga (399 s of 1200 s)
PASS sim-asic (405 s of 1200 s)
PASS events (0 s of 60 s)
PASS trace (191 s of 900 s)
PASS vsim-fpga (629 s of 1200 s)
PASS xevents (0 s of 60 s)
PASS mutants (577 s of 1200 s)
PASS synth (619 s of 1200 s)
PASS pack (22 s of 300 s)
ci: 14 passed, 0 failed
```

A run on a fresh clone of commit c60957a, whose RTL lacked the SDRAM enable copies and the refresh count at the pins, passed in 8 min 45 s beside the trace wrap run of commit 0800d24.

A run of `.ci/run` on a fresh clone of commit 011f91f, whose RTL is that of release 1.4 (bf3054b), with an empty HOME passed in 16 min 29 s, while the release 1.4 run (its trace wrap run and two place-and-route seeds) and four place-and-route runs of a floorplan shared the 15-core machine.

```
PASS lint (17 s of 300 s)
PASS host-unit (0 s of 120 s)
PASS host-script (456 s of 900 s)
PASS unit (368 s of 1200 s)
PASS decode (6 s of 120 s)
PASS sim-fpga (765 s of 1200 s)
PASS sim-asic (732 s of 1200 s)
PASS events (0 s of 60 s)
PASS trace (368 s of 900 s)
PASS vsim-fpga (828 s of 1200 s)
PASS xevents (0 s of 60 s)
PASS mutants (972 s of 1200 s)
PASS synth (937 s of 1200 s)
PASS pack (19 s of 300 s)
ci: 14 passed, 0 failed
```

The run before it, on commit bf3054b, started while the whole release run and 40 directed tests shared the machine (load average 23 on 15 cores), failed one job: the unit run of mem_bridge_tb in Icarus on the ASIC face reached the 600 s limit that `scripts/run_units.py` gives each run, and the unit job failed with 41 of 42 runs passed. The same three runs of mem_bridge_tb then took 2 min 24 s together beside the release run, and every other job of that CI run passed, mutants in 1,188 s and synth in 1,117 s of their 1,200 s. CI is thus near its job budgets only when the machine is loaded well beyond its cores.

A run of `.ci/run` on a fresh clone of commit cc859d8 with an empty HOME passed in 14 min 8 s on the otherwise idle 15-core machine, with the unit job at 247 s.

```
PASS lint (23 s of 300 s)
PASS host-unit (0 s of 120 s)
PASS host-script (274 s of 900 s)
PASS unit (247 s of 1200 s)
PASS decode (7 s of 120 s)
PASS sim-fpga (644 s of 1200 s)
PASS sim-asic (632 s of 1200 s)
PASS events (1 s of 60 s)
PASS trace (242 s of 900 s)
PASS vsim-fpga (695 s of 1200 s)
PASS xevents (0 s of 60 s)
PASS mutants (824 s of 1200 s)
PASS synth (785 s of 1200 s)
PASS pack (15 s of 300 s)
ci: 14 passed, 0 failed
```

A run of `.ci/run` on a fresh clone of commit 276e32b, the release 1.3 record, passed in 19 min 5 s on the otherwise idle machine, but its unit job took 1,116 s of its 1,200 s. The job waited for one Verilator compile, the 6.9 MB main process of rgmii_port_tb at -Os, which ran for 18 minutes. The unit benches now build with `flow/large_objects.mk` and its limit is 4 MB, so that file is compiled at -O0: rgmii_port_tb then took 84 s on its three runs and `make unit` 3 min 56 s for all 42 runs.

A run of `.ci/run` on a fresh clone of commit 23fb1dc with an empty HOME passed in 16 min 18 s, while the release 1.3 run (two place-and-route seeds and the trace wrap run) shared the 15-core machine. It is the first CI run with the counters taken a cycle late and the smoke test's drain at the loaded-port time-out.

```
PASS lint (17 s of 300 s)
PASS host-unit (0 s of 120 s)
PASS host-script (333 s of 900 s)
PASS unit (838 s of 1200 s)
PASS decode (9 s of 120 s)
PASS sim-fpga (766 s of 1200 s)
PASS sim-asic (747 s of 1200 s)
PASS events (0 s of 60 s)
PASS trace (292 s of 900 s)
PASS vsim-fpga (742 s of 1200 s)
PASS xevents (0 s of 60 s)
PASS mutants (960 s of 1200 s)
PASS synth (858 s of 1200 s)
PASS pack (16 s of 300 s)
ci: 14 passed, 0 failed
```

## Earlier runs

A run of `.ci/run` on a fresh clone of commit 69e4a94 with an empty HOME passed in 16 min 54 s, while one place-and-route run shared the 15-core machine. It adds the host program's unit tests (host-unit), its bring-up script against the simulation (host-script), the trace decoder's tests (decode) and the trace of trace_cycles against its core event log (trace). The planted faults now have 16 rows, 14 caught and two shown equivalent: row 10 left the table because the QP-error change rewrote its line, and row 17 was drawn in its place.

```
PASS lint (19 s of 300 s)
PASS host-unit (1 s of 120 s)
PASS host-script (359 s of 900 s)
PASS unit (928 s of 1200 s)
PASS decode (8 s of 120 s)
PASS sim-fpga (782 s of 1200 s)
PASS sim-asic (762 s of 1200 s)
PASS events (0 s of 60 s)
PASS trace (294 s of 900 s)
PASS vsim-fpga (805 s of 1200 s)
PASS xevents (1 s of 60 s)
PASS mutants (992 s of 1200 s)
PASS synth (908 s of 1200 s)
PASS pack (20 s of 300 s)
ci: 14 passed, 0 failed
```

The run before it, on commit 224dda0 with both release runs sharing the machine, failed three jobs: host-unit still expected 84 named counters, mutants reported row 10's line gone, and unit reached its 900 s budget. The first two were fixed and the unit budget is now 1,200 s.

A run of `.ci/run` on a fresh clone of commit 4b53223 with an empty HOME passed in 12 min 18 s, while four place-and-route runs of release 1.1 shared the 15-core machine. The Verilator job now runs the FPGA face only, built without optimization, and its event log matched the Icarus one.

```
PASS lint (14 s of 300 s)
PASS unit (569 s of 900 s)
PASS sim-fpga (567 s of 1200 s)
PASS sim-asic (544 s of 1200 s)
PASS events (0 s of 60 s)
PASS vsim-fpga (599 s of 1200 s)
PASS xevents (0 s of 60 s)
PASS mutants (492 s of 1200 s)
PASS synth (722 s of 1200 s)
PASS pack (16 s of 300 s)
ci: 10 passed, 0 failed
```

The run before it, on a fresh clone of commit 579b2e8 under the same load, failed after 20 min 16 s (`ci: 8 passed, 4 failed`). Its Verilator jobs on both faces, built at `-j 2` with the default optimization, were still compiling the largest generated file when their 1,200 s budgets ran out (`FAIL vsim-fpga (1200 s of 1200 s)`, and the same for vsim-asic), and the two comparisons that read their event logs failed with them. The unit benches took 625 s of their 900 s with 12 workers on the loaded machine. Commit 4b53223 builds the Verilator model without optimization (498 s for build and run in a trial on that machine) and drops the ASIC face from CI.

A run of `.ci/run` on a fresh clone of commit 57de09d with an empty HOME passed in 10 min 52 s on the otherwise idle 15-core machine. Both faces passed the smoke test with 1,420 checks each and identical event logs (3,588 events), and synthesis gave 51,185 logic LUT4 and 36,980 flip-flops.

```
PASS lint (12 s of 300 s)
PASS unit (151 s of 900 s)
PASS sim-fpga (446 s of 1200 s)
PASS sim-asic (422 s of 1200 s)
PASS events (0 s of 60 s)
PASS mutants (114 s of 1200 s)
PASS synth (638 s of 1200 s)
PASS pack (14 s of 300 s)
ci: 8 passed, 0 failed
```

A run on a fresh clone of commit 35cc5af, made while four full-size place-and-route runs, two syntheses and several simulations shared the machine (load average about 23), also passed: unit 330 s, sim-fpga 647 s, sim-asic 621 s, mutants 289 s and synth 819 s, about 20 minutes in all.

A run of `.ci/run` on a fresh clone of commit 74ccf9f with an empty HOME passed in 10 min 25 s on the 15-core machine. Both faces passed the smoke test with 1,433 checks each and identical event logs (3,607 events), and synthesis gave 50,282 logic LUT4 and 35,630 flip-flops, with every unit above a quarter of its estimated LUT4.

```
PASS lint (12 s of 300 s)
PASS unit (126 s of 900 s)
PASS sim-fpga (409 s of 1200 s)
PASS sim-asic (391 s of 1200 s)
PASS events (0 s of 60 s)
PASS mutants (109 s of 1200 s)
PASS synth (612 s of 1200 s)
PASS pack (13 s of 300 s)
ci: 8 passed, 0 failed
```

Two runs before it, on fresh clones of commit 4b4d3f1, failed synthesis on its 1,200 s budget (`ci: 6 passed, 2 failed`, packing not run). In both, yosys had stopped writing its log in the same opt_clean pass of synth_ecp5's memory mapping, and its three threads were running without system time, spinning. The same netlist had synthesized in 576 s in a run on commit aa2174f, and one more synthesis of it outside CI had stopped in an opt_expr pass, so three of five runs hung. Commit 74ccf9f runs yosys with YOSYS_MAX_THREADS=1. Two single-thread runs finished in 9 min 11 s and 9 min 17 s with identical cell counts, and so did the CI run above.

An earlier run on a fresh clone of commit b3546eb passed in 8 min 16 s on an idle machine:

```
PASS lint (13 s of 300 s)
PASS unit (140 s of 900 s)
PASS sim-fpga (416 s of 1200 s)
PASS sim-asic (371 s of 1200 s)
PASS events (1 s of 60 s)
PASS mutants (119 s of 1200 s)
PASS synth (482 s of 1200 s)
PASS pack (13 s of 300 s)
ci: 8 passed, 0 failed
```

The run before it (commit 35e1041) failed synthesis on the yosys-abc assertion in &mfs, which the flow has since left out of the LUT mapping. The wall time is set by synthesis and packing.
