# CI job times

A run of `.ci/run` on a fresh clone (commit 35e1041) with an empty HOME took these times on the 15-core machine, with the jobs side by side as flow/ci.sh starts them. Synthesis failed in that run on the yosys-abc assertion that the next commit removed from the flow (the mapping step without &mfs); every other job passed.

| Job | Time (s) | Budget (s) |
|---|---|---|
| lint | 13 | 300 |
| unit | 128 | 900 |
| sim-fpga (Icarus) | 383 | 1200 |
| sim-asic (Icarus) | 387 | 1200 |
| events | 0 | 60 |
| mutants | 114 | 1200 |
| synth | 474 | 1200 |

The wall time is set by synthesis and packing, about ten minutes.
