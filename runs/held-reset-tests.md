# Tests for a held SDRAM reset, the data enables and counter 81

Tools: Icarus Verilog (FPGA face). Every run below was made on the RTL of release 1.4 (commit bf3054b, unchanged at bbb33df) with the testbench of this record, except the rows marked scratch. Those ran on a copy of the tree outside the repository whose RTL carried a trial change for each fault. The trial changes are not committed and are not the mends.

## Host commands behind a held SDRAM reset

The memory bridge takes a host window request only while the SDRAM domain is out of reset, so a read sent after 0x05 0x02 waits in the register crossing and the release behind it is never executed. sdram_hold_window shows it, and the FIFO model's reply time-out (60,000 clocks) ends the wait:

```
USB ERROR 1056601131: no reply to command 04 within 60000 cycles
FAIL 1056601132: host window read during an SDRAM reset answered within 20 us
  read after 1000.0 us, no reply
FAIL 1056601132: host port hung behind the SDRAM reset, later steps not run
13 passed, 5 failed
```

A rearm or an MR write waits for the executor, which waits for the SDRAM domain. sdram_hold_rearm and sdram_hold_mr raise the reply time-out to 150,000 clocks and fail on their own 2 ms bound:

```
FAIL 2061347898: QPC_GO behind an atomic answered within 2 ms
FAIL 2061347898: SDRAM reset release behind the command answered within 2 ms
FAIL 2061347902: MR_GO behind an atomic answered within 2 ms
```

sdram_hold_waits sends a read of three packets, an atomic and a PSN gap of QP 0 and a PSN gap of QP 1 into the hold. QP 1's NAK leaves during the hold. QP 0's NAK is owed after every earlier answer of its QP, so it leaves after the release behind the read and the atomic (36.8 µs after the release in a first version of the test that waited for it). Counters 41, 73 and 80 stay at zero.

## Data enables

The SDRAM model now reports a WRITE command whose previous edge found DQ undriven, and the FIFO model a first WR# whose data sample one clock earlier was not driven by the design. On release 1.4 both enables rise with the first beat. The FIFO model's self-test shows its check failing on a loopback design with a late enable.

## Counter 81

refresh_count reads counter 81 only with no refresh at the pins from 500 ns before the read until its reply. The crossing from a refresh command at the pins to the count takes the controller's output stage, 2.5 ns of board delay, two core clocks of synchronizer and the count, under 100 ns. With both devices at an odd refresh count the core reset and the SDRAM reset each add one refresh per device:

```
FAIL 89148450: counter 81 after a core reset equals the auto refreshes at the pins
  counter 81 reads 10, 8 refreshes at the pins since the release
FAIL 171900105: counter 81 across an SDRAM reset rises by the auto refreshes at the pins
  counter 81 rose by 16, 14 refreshes at the pins
```

## Results

| Test | Release 1.4 | Scratch copy |
|---|---|---|
| smoke (`make sim-fpga`) | 1551 passed, 2 failed: 21 SDRAM and 381 FIFO enable errors | 1553 passed, 0 failed (all the trial changes of this table) |
| sdram_hold_window | 13 passed, 5 failed (no reply to the read) | 24 passed, 0 failed (hreq_ready without sdram_live, both enables a clock early) |
| sdram_hold_waits | 30 passed, 2 failed (the two model error counts only) | 32 passed, 0 failed (both enables a clock early) |
| sdram_hold_rearm | 12 passed, 4 failed (QPC_GO and release unanswered) | not run |
| sdram_hold_mr | 12 passed, 4 failed (MR_GO and release unanswered) | not run |
| refresh_count | 22 passed, 3 failed (both odd cases off by two, FIFO enable errors) | 25 passed, 0 failed (toggle change ignored for a cycle after the core reset, toggle kept through the SDRAM reset, both enables a clock early) |
| mem_bridge_tb (unit) | fails in Icarus on both faces with 180 SDRAM enable errors, passes in Verilator | not run |

Not checked: the branches of sdram_hold_rearm and sdram_hold_mr that run once the commands are answered (status 0 and status 1) have not run, because no trial change for that fault was made. The enable checks see an undriven bus only in Icarus. No Verilator run of the new directed tests was made.
