# Output enables in the I/O cells

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1 with ecppack, Icarus Verilog 13, Verilator 5.046. The "before" figures come from commit bbb33df, synthesized and packed in a folder of its own from `git archive` of that commit, and the "after" figures from commit 8d08cd9 in `BUILD=build`.

| Check | Before | After |
|---|---|---|
| `scripts/check_io_enables.py` on the packed design | 73 pads, 73 faults, every one "enable from the fabric" | 73 pads, 0 faults |
| SDRAM DQ enable | one fabric flop per device, 32 pads in two banks over untimed routes, rising with the first word | tristate register of each pad, rising with the first word; setup 1.7 ns, hold 2.4 ns, read to write 4.4 ns, write to read 17.8 ns |
| FIFO data enable | one fabric flop, 8 pads in two banks, rising at the edge of the first WR# | tristate register of each pad, one usb_clk edge ahead of the first WR#; 18.13 ns before the first byte must be set up, read to write 7.52 ns, write to read 14.67 ns |
| synthesis (`make synth`) | 54,328 logic LUT4, 38,386 FF, 153 EBR | 54,663 logic LUT4, 38,456 FF, 153 EBR, every unit in its band |
| packing (`make pack`) | 124 IOLOGIC, 57 SIOLOGIC, 38,370 fabric FF | 124 IOLOGIC, 57 SIOLOGIC, 38,367 fabric FF |
| FIFO unit bench, first version of the mend | | 266 passed, 3 failed, time-out |
| FIFO unit bench, mend as committed | | 277 passed, 0 failed on both faces and in Verilator |

## Cause

The DQ output enable of each SDRAM was one fabric flop (sd_dq_oe_pin) on sdram_clk that drove the T inputs of 32 buffers, and the FIFO data enable (ft_data_oe_pin) drove 8. Both rose in the cycle of the first beat, behind the same pipeline as the data, and reached the pads over fabric routes that nextpnr does not time, so nothing showed that the enable arrived within the write-setup margin of the pin chapter. The data itself left ODDRX1F cells.

## Fix

io_bidir_reg now registers its enable in an OFS1P3BX whose Q drives the buffer's T, set at configuration so that the pad starts released. A probe design with one pad on each edge of the die (K19, P4, R1, B6) showed that nextpnr-ecp5 packs that flop into the I/O logic beside the ODDRX1F and the IDDRX1F, in IOLOGIC and SIOLOGIC alike, and that ecppack writes the bits:

```
Info: IOLOGIC component g[0].u_t connected to PIO Bel X126/Y44/PIOB
enum: IOLOGICB.TSREG.REGSET SET
enum: IOLOGICB.TSREG.OUTREGMODE FF
enum: PIOB.TRIMUX_TSREG IOLTO
```

The same holds in the packed image, where the register takes no I/O logic cell of its own. The behavioural branch of the cell holds the same register, so both simulation faces keep the cycle timing of the pins. The cell shows the register as its released output, which the four-state monitors, the models bench and the FIFO unit bench watch per pad.

The FIFO port now delays its first WR# of a write run by one cycle, so the enable is on at the pins one edge before the first byte. The first version of this failed the TXE# flicker test of the FIFO unit bench:

```
FAIL 10192536949: read with TXE# flickering
     reply 02 c0xxxxxx, expected 02 c0000000
usb_host_port_tb: time-out
```

With TXE# changing at every edge, each run's first byte was refused, the run ended for a waiting read in the cycle where the refusal was seen, and every new run met TXE# in the same phase. A run now lasts until its enable is on and past a refusal, and the bench passes.

The SDRAM enable still rises with the first word. The controller leaves one quiet edge between the last read word and the first write word, and an enable raised one edge earlier would drive the pins 3.6 ns before the SDRAM has released them (pin chapter, SDRAM). Widening the read-to-write spacing by one cycle would cost two, since the controller decides on alternate cycles, and was not done.

## Runs after the fix

| Run | Result |
|---|---|
| `make lint` | passes |
| unit benches, each run alone through `scripts/run_units.py` so that three simulations ran at once | 14 benches, 42 runs pass |
| `make sim-fpga sim-asic events` | 1,575 passed, 0 failed on each face, 3,533 events identical |
| host_write_atomic, host_write_trace, host_script, host_write_reset, sdram_reset_atomic (Icarus, FPGA face) | 333, 811, 507, 298 and 2,449 passed, 0 failed |
| `make synth pack` | passes, check_io_enables 73 pads, 0 faults, and the fabric-enable case fails as expected |
| four-state run (`FOUR_STATE_US=50 bash flow/four_state.sh build/four-state`), RTL in Icarus | 56 start checks, none at the wrong level, 13,594 checks, no unknown output |
| the same run's start check on the synthesized netlist in Verilator | 22 start checks, every pin at its idle level, the tristate registers among them |
| I/O and clock primitive models against the behavioural branches (the models step of `flow/netlist_smoke.sh`, run alone) | matches the reference, 9,584 steps |

A probe module, not kept in the tree, was compiled beside the FIFO unit bench and counted the rising edges at which WR# was low at the pin while the data pins had not been driven at the edge before. On bbb33df it counted 257 of 954 strobes, on this tree 1 of 973, at 11.3 ns, before the first clock of the bench's WR# register, whose bench copy starts low. The same kind of probe beside the memory bridge bench saw all 302 WRITE commands with DQ driven at the command edge, as the SDRAM enable is meant to rise with the first word.

Place and route was not run, so neither the routed result nor a bitstream of the image exists with these cells. The timing of the enable from the last pipeline register into 32 tristate registers in two banks is an ordinary sdram_clk path that nextpnr will time there. The netlist smoke test, the four-state run with its full 200 µs window and `make directed` as a whole were not run.
