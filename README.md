# arouca-rnic responder engine prototype

This repository holds the pre-silicon FPGA prototype image of the chip's RoCE v2 responder read and atomic service engine. The engine is written as ASIC RTL (rtl/core) and reaches its SRAMs, clock gates and dividers only through wrappers that have an ASIC face (rtl/wrap/asic) and an FPGA face (rtl/wrap/fpga). The prototype parts that stand in for the chip's ports and host interface are in rtl/proto: four RGMII MACs with their speed bridges, the SDRAM host-memory bridge with two controllers, the USB FIFO host port, the PLLs and the I/O cells. The clock-crossing library is in rtl/common. The target is an LFE5U-85F, speed grade 8, in the CABGA381 package, built with Yosys and nextpnr-ecp5.

The documents in doc/ form the reference manual: the specification, the internal formats, the interface (ports and registers), clocking and resets, the pin and bank plan with the interface timing budgets, the memory bridge, the trace unit, the build flow, verification and the design review table.

## Build and test

The test command is

    .ci/run

which checks the tools, then runs `make ci`: lint, the unit testbenches, the short top-level test on both wrapper faces with the comparison of their core event logs, the planted-fault runs, and synthesis with packing for the device beside the simulations. It ends with a line `ci: N passed, N failed`.

Runs outside CI:

| Command | Result |
|---|---|
| `make pnr SEED=n` | full-size place and route on one seed, with the timing, hold and clock-crossing checks and a placement picture |
| `make seeds` | seeds 1 to 4 side by side |
| `make model` | the Murphi models of the replay protocol (Debian package rumur) |
| `make release` | seeds, coverage, netlist smoke test, four-state run, goodput run and the models |

The tools are the installed Yosys 0.69 (with synth_ecp5), nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046, Icarus Verilog 13 and Python 3.

## Status

Figures are from the commit named in each run record in runs/.

## Known issues
