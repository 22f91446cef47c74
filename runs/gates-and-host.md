# Clock gates on idle units, register writes across a core reset, trace stripes cut by an SDRAM reset

All runs are Icarus on the FPGA face unless a face is named, on the worktree's RTL on top of commit f5f84bf. The runs that show a check failing were made on scratch copies of the same tree with one fix taken out, and are named by what was taken out.

## Clock gates

GATE_ENABLE drove the clock gates directly, so clearing a bit stopped a unit wherever it was. A builder stopped in mid-frame kept lane_valid high, the parsers and builders did not qualify their ready outputs with the gate, and a packet command or return beat that came while the gate was closed was lost. Each gate now has a gate_control on the ungated core clock. A cleared bit is only a request, and the gate closes at the edge after a cycle in which the unit reports idle and nothing waits at its inputs. The parser and builder qualify lane_ready and pkt_ready with the gate's open state, and an atomic command or return beat enables the gate for its own cycle. With every bit set the gates never close. The smoke test on this tree with only the register write reply put back to its old length gives 1,420 passed and a core event log identical to that of f5f84bf (3,588 events), so the gates and the trace change leave it as it was.

The core monitor now fails on any handshake output of a gated unit in a cycle in which its gate is closed. The new directed test gates changes the close requests 16 times under reads and atomics on four ports and arms and disarms a trace capture. With the idle wait taken out of gate_control (the gate follows the bit at once) it fails:

    FAIL 121540000: core cycle 6043: handshake output of a unit whose gate is closed
      gate 5, outputs 1
    217 passed, 63845 failed

With the fix every gate closed at some point (parsers 8,935 to 11,742 cycles, builders 1,853 to 2,667, executor 7,493, trace 7,440) and nothing fired.

## Register write across a core reset

The host port issued a command again under a new tag when it saw a core reset before the result. For a register write that the register bus had already taken, the second issue applied it once more in the new epoch. A register write is now issued once. Its reply gained a status byte, 0 when the result came back and 1 when the host port saw the core reset first, and such a write is not repeated. The reset has then returned every register to its reset value, so status 1 always means no effect in the core. Reads and memory commands are still issued again.

The new directed test write_reset writes SCRATCH with a core reset at 34 points of the path (decoding, the crossing, the register bus, the result crossing, the result at the host port, and a reset released as the write is decoded or presented) and counts the writes that the register bus takes. With the second issue restored:

    point 2 delay 0 width 1: status 00, taken 2 times, register 5c000201, expected 00000000
    249 passed, 31 failed

The host port unit test gained the same sweep at 30 offsets of a one to three cycle core reset, and fails the same way with the second issue restored (223 passed, 10 failed).

## Trace stripe cut by an SDRAM reset

The memory bridge dropped trace acknowledges, so a stripe whose write command an SDRAM reset flushed was lost without a count, and its 512 bytes of host memory kept stale data inside the ring. The bridge now returns every trace acknowledge with its device and failed flag. The spill keeps at most one unacknowledged stripe per device, counts a failed stripe's records as dropped (with a later stripe of the other device that is overwritten) and writes again from the failed stripe's address, so the ring up to TRACE_POINTER holds no stale stripe and a gap marker counts the loss.

The new directed test trace_reset makes four SDRAM resets during a capture and reads the ring back up to TRACE_POINTER. It checks that the records are in time order, that the gap counts equal the drop total, and that records and gap counts together equal the events that the trace unit took. With the failed acknowledge treated as a good one, the stale stripe reads back as 32 records with fill-pattern times:

    record at 7001590: time 48505762595 after 193603928581
    1 stripes failed, 2424 records, 0 gap markers counting 0, 8 pads, drop total 0, 2424 taken
    2448 passed, 1 failed

The count check alone would not have caught this, since the 32 stale records stand in for the 32 lost ones. With the fix:

    1 stripes failed, 2380 records, 1 gap markers counting 32, 19 pads, drop total 32, 2412 taken
    2437 passed, 0 failed

## Results

| Run | Command | Before | After |
|---|---|---|---|
| smoke, both faces | `make sim` | 1,420 passed, 0 failed each, 3,588 events identical (f5f84bf) | 1,408 passed, 0 failed each, 3,570 events identical |
| gates, FPGA face | `tb/top/run.sh icarus fpga gates` | idle wait removed: 217 passed, 63,845 failed | 807 passed, 0 failed |
| gates, ASIC face | `tb/top/run.sh icarus asic gates` | | 807 passed, 0 failed, 1,479 events identical to the FPGA face |
| write_reset | `tb/top/run.sh icarus fpga write_reset` | second issue restored: 249 passed, 31 failed | 280 passed, 0 failed (20 writes applied, 14 answered as not applied) |
| host port unit test, Icarus, FPGA face | `scripts/run_units.py tb/unit/usb_host_port_tb.v` | second issue restored: 223 passed, 10 failed | 233 passed, 0 failed |
| trace_reset | `tb/top/run.sh icarus fpga trace_reset` | acknowledge failure ignored: 2,448 passed, 1 failed | 2,437 passed, 0 failed |
| unit testbenches | `scripts/run_units.py` on each bench in turn (the jobs of `make unit`) | 39 runs pass (57de09d) | 39 runs pass |
| directed tests and cases | `make directed` | 15 of 17 pass (84489ae) | 18 of 20 pass, the three new tests among them |
| synthesis | `make synth` | 51,185 LUT4, 36,980 FF, 150 EBR (463513c) | 51,293 LUT4, 37,059 FF, 150 EBR, packing passes |

short_resets (port 0 made no progress within 50 µs of the transmit reset) and the case stale_saved_result (one atomic acknowledge where the case expects two) fail as in the README's known issues and are not caused by this change.

The smoke test now passes 12 fewer checks because every register write reply is one byte longer. The host's configuration takes longer, the first QP command moves from core cycle 1,191 to 1,247, and the traffic that follows differs.

## Not checked

Only one of the four SDRAM resets in trace_reset cut a stripe, so the paths for two failed stripes at once and for an acknowledged stripe of the other device that the rewind overwrites have run in no test. The trace unit bench acknowledges every stripe as good and does not cover the rewind. A memory write cut off by a core reset is still issued again, which writes the same word twice. The Verilator smoke test, the netlist smoke test, the four-state run and the full-size place and route were not run on this change.

