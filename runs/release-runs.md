# Release runs: goodput, coverage, netlist smoke test and four-state run

Tools: Verilator 5.046, Icarus Verilog 13, Yosys 0.69. Every run below was made on the RTL of commit 35cc5af with the testbench and flow files of this record, with the build folder given as `BUILD`. Verilator builds used `-j 4`.

| Check | Command | Result | Target |
|---|---|---|---|
| goodput, seed 1 | `make BUILD=... SIMULATOR=verilator goodput` | 115.46, 115.46, 115.46 and 114.94 MB/s on ports 0 to 3, 6,920 passed, 0 failed | 109.95 MB/s each |
| goodput, seed 2 | the same binary with `+seed=2` | 115.46, 115.46, 114.94 and 114.94 MB/s, 6,914 passed, 0 failed | 109.95 MB/s each |
| line coverage | `make BUILD=... coverage` | 92.0% of 3,343 RTL lines | 90% |
| netlist smoke test | `JOBS=4 make BUILD=... netlist-smoke` | 709 passed, 0 failed | pass |
| four-state run | `make BUILD=... four-state` | 52,981 checks, no unknown output in 200 µs | no unknown |
| four-state, whole smoke test | `FOUR_STATE_US=3000 bash flow/four_state.sh ...` | 306,538 checks, no unknown output, 1,433 passed, 0 failed | no unknown |

| Check | Before | After |
|---|---|---|
| goodput | not run, bound 109.9 MB/s | passes, worst port 114.94 MB/s against 109.95 |
| line coverage | no release figure | 92.0% |
| netlist smoke test | step 2 fails (no DCCA model, 2 reset nets, the core probes) | 709 passed, 0 failed |
| four-state run | listed as failing (rgmii_txd, usb_data) | passes, SDRAM power-up errors counted apart |

## Goodput

A 1,024-byte middle packet takes 14 + 20 + 8 + 12 + 1,024 + 4 bytes of frame, 1,082 bytes, and 1,106 bytes of wire time with the preamble, SFD, FCS and the 12-byte gap. At 125 MB/s the ceiling is 125 × 1,024 / 1,106 = 115.732 MB/s, and 95% of it is 109.946 MB/s. The test's bound of 109.9 MB/s was 0.046 MB/s below that, so a port at 109.92 MB/s would have passed while missing the target. The test now computes the bound from the frame sizes and prints the rate to two decimals. The specification, the verification chapter and the review table give 109.95 MB/s, rounded up. The transmit clock of the testbench is exactly 125 MHz, five cycles of the 40 ns board clock.

Reads of 1 to 4 packets put an AETH in 7 of every 10 packets, so the ceiling of the test's own mix is 125 × 10,240 / 11,088 = 115.44 MB/s. Three ports delivered 451 packets in the 4,000 µs window, which is that ceiling, and the port that met a loss delivered 449. The worst port is 4.5% above the bound.

```
goodput port 0: 115.46 MB/s over 4000 us (0 duplicates, 0 gaps)
goodput port 1: 115.46 MB/s over 4000 us (1 duplicates, 0 gaps)
goodput port 2: 115.46 MB/s over 4000 us (0 duplicates, 1 gaps)
goodput port 3: 114.94 MB/s over 4000 us (0 duplicates, 1 gaps)
injected: responses 0 0 1 1 lost, 0 1 0 0 doubled; requests 0 0 1 1 lost, 0 0 0 0 doubled
requests 1971, resends 4, timeouts 1, atomics 0 (0 replayed), NAKs 1 sequence 0 fatal
core: 1969 headers, 2223 commands, 14796 fetches, 4936 packets, 3 issue checks, 0 atomic checks
6920 passed, 0 failed
- Verilator: $finish at 14ms; walltime 425.980 s; speed 33.814 us/s
```

The run simulates 14.3 ms in 7 minutes, after a 6-minute build. At 1 in 1,024 per frame and direction the whole run drew only 2 response losses, 1 response duplicate, 2 request losses and no request duplicate (seed 2: 2, 1, 4 and 0), so the responder's duplicate search was reached through the requester's resends after a loss (4 and 6) rather than through injected request duplicates.

The bound was seen to fail with a window that starts at the first post (`+warmup_us=0 +window_us=100` on the same binary), which delivered 92.16 to 102.40 MB/s:

```
goodput port 1: 92.16 MB/s over 100 us (1 duplicates, 0 gaps)
FAIL 1141284159: goodput of at least 109.95 MB/s
3653 passed, 4 failed
```

## Line coverage

The smoke test passes in Verilator (1,437 passed, 0 failed), so `make coverage` now writes its file and gives a release figure. The script now also prints a line for each RTL folder.

| Folder | Lines | Hit | Coverage |
|---|---|---|---|
| rtl/core | 2,112 | 1,924 | 91.1% |
| rtl/proto | 1,074 | 993 | 92.5% |
| rtl/common | 126 | 126 | 100.0% |
| rtl/wrap/fpga | 31 | 31 | 100.0% |
| total | 3,343 | 3,074 | 92.0% |

The files below 85% are mdio_master.v (33.3%), trace_spill.v (60.9%), trace_unit.v (77.2%), rgmii_rx_mac.v (81.8%) and rgmii_rx_bridge.v (84.1%). The largest unhit blocks are these:

| File and lines | Lines | Block |
|---|---|---|
| mdio_master.v 49 to 79 | 26 | the whole MDIO frame engine, since the smoke test starts no MDIO transfer |
| rgmii_rx_bridge.v 226 to 236 | 10 | the skip of an abandoned frame and the forced end of a frame |
| validator.v 917 to 927 | 10 | the host QP operations set-error and reset |
| rgmii_tx_mac.v 112 to 118 | 7 | padding, which no frame of the subset needs |
| trace_unit.v 227 to 234 | 7 | the trace arm, drain and capture states |
| membridge_core.v 230 to 235 | 6 | the grant of a trace spill write |
| trace_spill.v 95 to 129 | 14 | stripe issue and wrap of the spill |
| usb_command.v 136 to 141 | 5 | the reset read-back and the unknown opcode reply |

The trace unit is exercised by the directed test trace and the MDIO master by the register bus unit testbench, neither of which this figure counts. secded72.v shows 0 of 5 lines because its one function runs only during elaboration.

## Testbench changes in the RTL runs

The testbench now watches the core and SDRAM resets through two wires and leaves the core monitor out only when `NETLIST` is defined, so the RTL runs must be unchanged. `make sim` (Icarus) passed on both faces with 1,433 checks each and 3,607 identical core events, as before, and `make sim SIMULATOR=verilator` passed on both faces with 1,437 checks each and 3,631 identical core events, also as before. A copy of the testbench with the core reset wire held low stopped at the host's first wait and failed on the time-out (`FAIL 30001000: test smoke did not finish within 30 us`).

## Netlist smoke test

The first `make netlist-smoke` read `build/synth/arouca.json` inside the checkout instead of the netlist of its own build folder, and stopped with `build/synth/arouca.json is missing, run make synth`. The target now passes `NETLIST_JSON`. The next run stopped in step 2:

```
DCCA                           2  MISSING
prepare: no simulation model for DCCA
prepare: nets referenced by the testbench are not in the netlist:
  core_rst_n
  sdram_rst_n
```

The core and SDRAM resets now reach their flops through DCCA buffers carrying the active-high reset, which the netlist models did not cover, and only the buffer outputs keep their names. ecp5_models.v now has a DCCA model, and the testbench watches the two resets through `u_clock_reset.core_rst_global` and `u_clock_reset.sdram_rst_global` in a netlist build (`NETLIST` defined). The core monitor, the scenario replay and the test mr_atomics, whose probes into the core have no net in the netlist, are left out of a netlist build, and `+test=case` then fails as an unknown test. With those changes the shell has 2 taps, the primitive comparison (8,491 steps, which now includes the DCCA buffers) and the block RAM comparison (20,004 steps) match, and the smoke test passes on the netlist of 42,862 LUT4, 35,630 TRELLIS_FF and 150 DP16KD:

```
frames cut on the wire by transmit or core resets: 8
core: no monitor in a netlist build
709 passed, 0 failed
- Verilator: $finish at 1ms; walltime 92.482 s; speed 13.429 us/s
```

The build took 1,265 s. The RTL run of the same test has 1,437 passes, and the difference is the core monitor's own checks. The checks that cannot run on a netlist are the 12-cycle issue, the command at 11 cycles, the atomic command timing, the port-clear rule, the core event log and its comparison, and the count of headers seen at the validator (the smoke test still reads the headers counter through the register bus). The unknown-output check runs but, as in every Verilator run, sees no unknown.

| Bad input | Result |
|---|---|
| the DCCA model passing CE instead of CLKI | `primitives differs from the reference` |
| `+break=payload` on the netlist binary | `qp 2 psn 002101 byte 0 at 012d32b: 60, expected 61 (reference corrupted)`, `708 passed, 1 failed` |
| `+test=case` on the netlist binary | `FAIL 4246752: unknown or unbuilt test` |

## Four-state run

`make four-state` passes. The armed monitor saw no unknown output in 200 µs, and a run over the whole smoke test (1,169 µs) saw none in 306,538 checks while the test passed with 1,433 checks. The fault check still fails as before (`PLUSARGS=+xcheck_fault FOUR_STATE_US=7`: `phy_mdc unknown at 1660.001 ns`, `1443 unknown outputs in 1703 checks`).

The unknown rgmii_txd at 92,212 ns and the z on usb_data from 7,663 ns that were recorded with the first testbench could not be reproduced. The 200 µs run saw no unknown output on the tree that added the testbench and that record (54f2870), on the tree of the first known-issues list (b3546eb) and on the current tree, where it was also run with `+seed=2` and on the ASIC face. A 1,500 µs run on the tree of 54f2870 saw none in 201,024 checks, although its smoke test still failed there (902 passed, 12 failed). No cause can be named from the committed RTL, and the finding is taken out of the known issues.

Both SDRAM models report CKE and the command pins unknown at their first clock edge in Icarus:

```
SDRAM0 ERROR at 66.5 ns: CKE is X or Z at a rising edge
SDRAM0 ERROR at 66.5 ns: a command pin is X or Z at a rising edge
```

The power-on hold drives the asynchronous reset of every reset_sync low from time zero, so no falling edge reaches the synchronizer, and its two flops stay unknown until the first sdram_clk edge (60 ns). On that edge the controller's pin registers leave the unknown state for their reset values, but the I/O output registers sample them in the same edge and launch the unknown for one period (60 to 68 ns), which the devices see 2.5 ns later through the board delay. The device loads every flop at configuration, so the hardware is not affected. Initial values on the reset_sync flops alone do not help, because the controller's pin registers still leave the unknown state in the same edge that the I/O registers sample them. Initial values equal to the reset values on the pin registers (sdram_ctrl.v, lines 27 to 31) remove both errors:

```
    output reg          sd_cke = 1'b0,
    output reg          sd_cs_n = 1'b1,
    output reg          sd_ras_n = 1'b1,
    output reg          sd_cas_n = 1'b1,
    output reg          sd_we_n = 1'b1,
```

A 2 µs Icarus run of a scratch copy with that change showed no SDRAM model error, and Yosys takes the values as flop initial values beside the asynchronous reset. The testbench keeps counting the model errors before the first SDRAM reset release separately (4 in every Icarus run, 0 in Verilator) until the RTL carries the change.
