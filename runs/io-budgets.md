# Pin levels from configuration, input delays and interface budgets

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1 with ecppack, Icarus Verilog 13, Verilator 5.046. Every run used the build folder `BUILD=/var/cache/arouca-rnic/wt-io/build` unless it names another. The "before" runs used the tree of commit f5f84bf with only `flow/four_state.sh` and `tb/netlist/start_check.v` of this change copied in, and its netlist synthesized in a folder of its own.

| Check | Before | After |
|---|---|---|
| start check, RTL in Icarus (`FOUR_STATE_US=20 bash flow/four_state.sh ...` before, `make four-state` after) | 20 pins at the wrong level in 50 of 56 checks | 56 checks, none at the wrong level |
| start check, netlist in Verilator (same commands) | 16 pins at the wrong level in 28 of 39 checks | 22 checks, none at the wrong level |
| four-state run, 200 µs (`make four-state`) | 52,982 checks, no unknown (runs/pnr-07-memory-lane.md, commit 732c47a) | 52,982 checks, no unknown output, 73 passed |
| RGMII receive budget, RGMII-ID | hold −0.9 ns, setup −0.5 ns | 0.57 ns each |
| USB FIFO input hold | −1.4 ns without delay, assumed to close with SCLK_ZEROHOLD | 0.47 ns with 88 taps |
| SDRAM command setup and hold at φ = 4.0 ns | 1.9 and 2.6 ns (same cell as the clock) | 1.7 and 2.4 ns (OFS1P3BX, s_reg ±0.2 ns) |
| synthesis (`make synth`) | 51,185 logic LUT4, 36,980 FF, 150 EBR | 50,675 logic LUT4, 36,996 FF, 150 EBR |
| packing (`make pack`) | 188 I/O | 188 I/O, 30 DELAYG at 88 taps, 16 output registers with REGSET SET |
| place and route, seed 2 (`make pnr`) | every clock met, core_clk 61.18 MHz (commit 463513c) | every clock met, core_clk 54.61 MHz, bitstream written |

## Levels from configuration

The strobes RD#, WR#, OE# and SIWU# of the FIFO, the SDRAM command pins and the PHY resets left through ODDRX1F, which starts at zero after configuration, so each was asserted from the end of configuration until the first edge of its clock. The Trellis database has no REGSET bit for the ODDRX1F registers of the I/O logic, only for the single-rate input, output and tristate registers, and nextpnr writes no set value for an ODDRX1F. The output enables of the bidirectional buses are fabric flops with no initial value, which synthesis maps to REGSET RESET (not driving), while the RTL left them unknown until their first clock edge.

A start check (`tb/netlist/start_check.v`) now runs in the four-state flow beside the unknown-output monitor. It watches every strobe, enable and reset from time zero to the first rising edge of the clock of its I/O register and fails on any pin at its active level or unknown. On the old cells it failed at time zero:

```
start: usb_rd_n is 0 before the first edge of its clock, at 0.001 ns
start: sda_cs_n is 0 before the first edge of its clock, at 0.001 ns
start: phy_rst_n[0] is 0 before the first edge of its clock, at 0.001 ns
start: phy_mdio enable is x before the first edge of its clock, at 0.001 ns
start: 56 checks, 50 at the wrong level, first edges usb_clk 13.333 ns, sdram_clk 60.000 ns, core_clk 60.000 ns
four-state: 50 pins at the wrong level before their first clock edge
```

The RTL run alone proves little, because the behavioural branch of the I/O cells starts at whatever level its code names. The check therefore runs again on the synthesized netlist, where each flop starts at its REGSET (the yosys model of TRELLIS_FF) and each ODDRX1F at zero. The netlist was first built in Icarus, whose build of the old netlist was stopped unfinished by the script's 30-minute limit (the build of the new one was stopped by hand), so that part now runs in Verilator, in 2,552 s for the build at `-j 2` on a machine with a load average near 30. No cell model of the netlist starts unknown, so the two-state simulator loses nothing here. On the old netlist the output enables are not flagged, since synthesis already gave their flops REGSET RESET, and the 16 strobes and resets are:

```
start: usb_rd_n is 0 before the first edge of its clock, at 0.001 ns
start: sdb_we_n is 0 before the first edge of its clock, at 0.001 ns
start: phy_rst_n[3] is 0 before the first edge of its clock, at 0.001 ns
start: 39 checks, 28 at the wrong level, first edges usb_clk 13.333 ns, sdram_clk 100.000 ns, core_clk 100.000 ns
```

The fix gives `io_out_reg` an IDLE parameter. A pin with IDLE 1 is built from OFS1P3BX, which yosys maps to a TRELLIS_FF with REGSET SET and the I/O register attribute, and nextpnr packs into the output register with `OUTREG.REGSET SET` and GSR enabled. A small probe design through ecppack showed the same bits in the configuration text. RD#, WR#, OE#, SIWU#, CS_n, RAS_n, CAS_n, WE_n and the four PHY resets now start high, and CKE stays on ODDRX1F and starts low. The PHY resets start released because the register bus resets them released, and a pulse that ends at the first core clock edge has no set length. The four output-enable flops now have an initial value of 0, which matches what synthesis already built.

With the fix both runs pass:

```
start: 56 checks, 0 at the wrong level, first edges usb_clk 13.333 ns, sdram_clk 60.000 ns, core_clk 60.000 ns
four-state: 52982 checks, no unknown output, 73 passed in 200 us
start: 22 checks, 0 at the wrong level, first edges usb_clk 13.333 ns, sdram_clk 100.000 ns, core_clk 100.000 ns
four-state: netlist, 22 start checks, every pin at its idle level
```

The failing runs printed their verdict as "50 pins at the wrong level" (RTL) and "28 pins" (netlist), which were counts of checks. The script now prints the number of pins and the checks separately, and gives 20 and 16 pins on the same logs.

## Input delays

The RGMII receive budget did not close with the PHY in RGMII-ID mode, because without an input delay the register samples 2.0 to 2.4 ns after RXC at the pin, in the next nibble. RXD and RX_CTL now pass a DELAYG in USER_DEFINED mode with 88 taps. At 25 ps a tap (assumed) with ±15% spread (assumed), the window moves to ±0.53 ns around each edge inside the PHY's ±1.1 ns eye at the FPGA, with 0.57 ns of setup and hold margin. The RGMII v1.3 mode (PHY delay off) no longer closes with these cells, so the PHYs must run in RGMII-ID mode.

The USB FIFO inputs used SCLK_ZEROHOLD, which nextpnr-ecp5 writes as 59 taps (1.25 to 1.70 ns with the spread). The hold budget needs at least 1.4 ns, so they now take the same 88 taps, for 0.47 ns of hold margin and 8.99 ns of setup margin. The SDRAM command pins moved to a different cell kind from the clock pin, which costs s_reg (±0.2 ns, assumed) in the write budget and leaves 1.7 ns of setup and 2.4 ns of hold at the built phase of 4.0 ns (PLL B, CLKOS_CPHASE 5 against CLKOP_CPHASE 3, VCO 500 MHz). Read setup and hold stay at 1.2 and 1.1 ns.

`make pack` placed every pin. The packed netlist (`nextpnr-ecp5 ... --pack-only --write`) holds the delay and the set value:

```
109 IOLOGIC  IDDRX1_ODDRX1 DEL_VALUE 0                    (SDRAM DQ and others)
  7 IOLOGIC  IDDRX1_ODDRX1 DEL_VALUE 88                   (USB data 0 to 6)
  8 IOLOGIC  IREG_OREG     OUTREG.REGSET SET, GSR ENABLED (SDRAM commands)
 26 SIOLOGIC IDDRX1_ODDRX1 DEL_VALUE 0                    (RGMII transmit and others)
 23 SIOLOGIC IDDRX1_ODDRX1 DEL_VALUE 88                   (RGMII RXD, RX_CTL, USB data 7, RXF, TXE)
  8 SIOLOGIC IREG_OREG     OUTREG.REGSET SET, GSR ENABLED (PHY resets, USB strobes)
```

One full run of seed 2 on this netlist (`make BUILD=... SEED=2 pnr`, router1) routed in 92 minutes on the loaded machine, met every clock with no hold violation, passed the crossing check and was packed by ecppack into a bitstream. The configuration text holds 30 input delays at 88 taps (`DELAY.DEL_VALUE 1011000`) and 16 output registers with `OUTREG.REGSET SET`.

| Clock | Target (MHz) | Seed 2, commit 463513c | Seed 2, this change |
|---|---|---|---|
| core_clk | 50 | 61.18 | 54.61 |
| sdram_clk | 125 | 140.13 | 163.08 |
| tx_clk | 125 | 147.38 | 144.70 |
| host_clk | 60 | 103.47 | 96.93 |
| rx_clk 0 to 3 | 125 | 169.87 or more | 156.40 to 202.55 |

```
  verdict: every clock met
1723 gray-pointer nets, worst routed net delay 2.08 ns (bound 8.0 ns)
```

The synthesized netlist differs from the one of commit 463513c by 510 LUT4 that the mapper placed differently, so the placement is a new one, and core_clk lands at 54.61 MHz, inside the 54.57 to 61.18 MHz of seeds 1 to 4 before. The longest cross-domain path is 4.81 ns (core_clk to host_clk) against 8 ns.

## Utilization per unit

`scripts/check_synth.py` now prints each unit of the customer's table beside its estimates and fails on a multiplier cell in the netlist. It failed on a copy of the netlist with one MULT18X18D cell added (`FAIL 1 multiplier cells in the netlist`). On the synthesis of this change:

```
LUT4 43267, CCU2C 3408 (6816 LUT4), DPR16X4 296 (592 LUT4), logic LUT4 total 50675
TRELLIS_FF 36996, DP16KD 150 of 208

unit                               count    LUT4 estimate   EBR estimate
RGMII MAC with speed bridges           4   6,117    9,600    16       16
receive parser, ICRC check             4   4,482    8,000     8        4
response builder                       4   8,172    8,800    16       16
validator, rings, tables               1  12,394    9,500    76       80
scheduler and fetch engine             1   7,089    4,500    10        4
atomic executor                        1   3,212    1,800     0        1
SDRAM controllers, translation         2   3,420    4,400     0        8
trace capture and trigger              1   2,600    4,000    24       24
host port and register bus             1   2,453    3,500     0        2
clocks, pins, unnamed cells                  736              0
total                                     50,675   54,100   150      155
multipliers 0
```

Cells are counted by the instance path that their names start with. The mapper names some LUTs after nets that have no instance path, and these (736 LUT4 here, 398 on the netlist of commit f5f84bf) sit on their own line, so each unit's figure is a lower bound. The register bus, whose RTL this change does not touch, counts 3,254 LUT4 on one synthesis and 2,453 on the other, so differences of that size between runs are naming, not logic. The validator (12,394 against 9,500), the scheduler (7,089 against 4,500) and the executor (3,212 against 1,800) stay above the estimates, as the README records.

## Tests

| Run | Command | Result |
|---|---|---|
| lint | `make BUILD=... lint` | passes, `check_pins: 0 faults` |
| unit testbenches | `scripts/run_units.py --build .../unit`, with one worker instead of twelve to keep within three simulations | `units: 39 passed, 0 failed` |
| smoke test, FPGA face | `make BUILD=... sim-fpga` | 1420 passed, 0 failed |
| smoke test, ASIC face | `make BUILD=... sim-asic` | 1420 passed, 0 failed |
| event logs | `make BUILD=... events` | 3588 events identical |
| synthesis | `make BUILD=... synth` | passes, 50,675 logic LUT4, no multipliers |
| packing | `make BUILD=... pack` | passes, 188 of 365 TRELLIS_IO, 124 IOLOGIC, 57 SIOLOGIC |
| four-state run | `make BUILD=... four-state` | passes, RTL and netlist |
| cell models | step 3 of `flow/netlist_smoke.sh` run by hand, with an OFS1P3BX cell and an 88-tap input added to `tb/netlist/models_tb.v` | identical, 9,581 steps |

## Not checked

The netlist smoke test, `make directed`, the goodput run and the coverage run were not run, since the change does not reach the core and every behavioural cell keeps its simulated timing. The whole netlist smoke test was not rebuilt, so only its step 3 covers the new models.

The delay per tap, its spread and every PHY, FIFO and SDRAM figure of the budgets are assumed, and no board was measured. nextpnr does not time the I/O cells, so the budgets are hand calculations only.
