# CI job times

A run of `.ci/run` on a fresh clone of commit b3546eb with an empty HOME passed in 8 min 16 s on the 15-core machine, with the jobs side by side as flow/ci.sh starts them.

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
