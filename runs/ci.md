# CI job times

A run of `.ci/run` on a fresh clone of commit aa2174f with an empty HOME passed in 9 min 52 s on the 15-core machine, with four place-and-route runs going on beside it. Both faces passed the smoke test with 1,433 checks each and identical event logs (3,607 events), and synthesis gave 50,282 logic LUT4 and 35,630 flip-flops.

```
PASS lint (16 s of 300 s)
PASS unit (132 s of 900 s)
PASS sim-fpga (511 s of 1200 s)
PASS sim-asic (506 s of 1200 s)
PASS events (0 s of 60 s)
PASS mutants (127 s of 1200 s)
PASS synth (576 s of 1200 s)
PASS pack (15 s of 300 s)
ci: 8 passed, 0 failed
```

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
