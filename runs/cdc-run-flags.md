# Crossing run flags cleared between clock edges

Tools: Icarus Verilog 13.0 and Verilator 5.046. The runs after the fix are on commit 6e16fc8, and those of the memory bridge bench on db7d902, which changes only that bench. Commit 6021c3b restores the handshake's own lines in cdc_flush_ctrl without changing its logic, and cdc_tb, the cdc.v rows of the mutant table, the four directed tests, the smoke test on both faces with its event comparison, and the cdc, memory bridge, RGMII port and host port unit benches were run again on it with the same results. The runs before it use the cdc.v of commit bbb33df with the reset_sync of 6e16fc8 put in, because the new bench instantiates a reset_sync with SYNC_ASSERT.

## Cause

A reset of either side of a crossing entered each side through a reset_sync, whose assertion is asynchronous, and cleared w_running and r_running at once. Those flags drove wready, write, fetch and step, which load wptr_bin, wptr_ahead, wptr_gray, rptr_bin, rptr_gray and rptr_ahead. The pointers have no reset, so a clear that lands within the spread of its routes before an edge loads some pointer bits and not others. The bridges added their own asynchronous views of the other domain's reset in the same places: tx_alive into the transmit frame FIFO's write, rx_alive into the read enables of the receive frame and status FIFOs, sdram_live into the command and write FIFOs' valid and the request registers of the memory bridge's core side, and core_live and lane_live into the SDRAM controller's flush. Zero-delay simulation showed none of it, since every bit saw the clear at the same time.

## Fix

The flush handshake of cdc_flush_ctrl is still cleared asynchronously, so both sides are cleared together as before. The three flags that reach the pointers (w_run, r_run, r_flush) are now flops without reset that take the handshake's next state. They rise at the same edge as before and fall at the first edge after the clear, or at the second when the clear comes too late for the first, so the reopening figures of the clocking chapter are unchanged. reset_sync gained SYNC_ASSERT, which registers its output once more, and the five views of another domain's reset (rx_reset_seen, tx_reset_seen, core_view, sdram_view, lane_view) use it.

A write taken at the edge where the writer's ready falls was accepted before the writer saw the reset. The writer's pointer stops at that edge, the first or second after the clear, and its gray copy steps for the last time then or, with a staged write, one edge later. The request for a flush rises no earlier than the third write edge after the clear, because the writer's reset_sync output stays low until at least the second. The pointer therefore trails the request by one read edge at most, which SETTLE and HOLD cover. The reader then steps its pointer up to the frozen pointer, so that word is flushed. The reader can still deliver at its own first edge after the clear, but only a word whose pointer it had already seen, and a word written at the writer's first edge needs at least three read edges before it could be fetched.

## Results

The unit bench cdc_tb now gives each side its own era, which advances at that side's first edge after either reset asserts, so a word is checked against the era of the edges at which it was written and read. Ready and valid of every crossing must change only at an edge of their own clock, and a SYNC_ASSERT view of the 125 MHz reset on the 50 MHz clock must assert at the first slow edge after each pulse, one-clock pulses included.

| Run | Before | After |
|---|---|---|
| cdc_tb, Icarus | 19,648 passed, 157 failed (79 read valid and 78 write ready changed between edges) | 19,903 passed, 0 failed |
| cdc_tb with the view built without SYNC_ASSERT | 32 failed (reset view changed between edges) | |
| cdc_tb +break=reset, drop, dup, gray, idle | | each fails (267, 1, 2,424 failed, a gray step violation, 3 failed) |
| mutant rows 1, 2, 4 and 5 (cdc.v) | | 1 equivalent as listed, 2, 4 and 5 caught |
| short_resets, Icarus, FPGA face | | 990 passed, 0 failed |
| write_reset | | 280 passed, 0 failed |
| sdram_reset_atomic | | 2,454 passed, 0 failed |
| trace_reset | | 2,437 passed, 0 failed |
| smoke, FPGA and ASIC faces, event logs compared | | 1,556 passed on each, 3,477 events identical |
| mem_bridge_tb, three builds | | 14 passed, 2 failed on each (a port ready at the core negedge after the SDRAM reset asserted, a good beat of a pre-reset read 30 ns after it) |
| mem_bridge_tb with both checks moved one core edge later | | 16 passed, 0 failed on each |
| the same bench with sdram_live registered once more | | fails (no ready in reset) |
| every other unit bench, three builds each | | pass |

```
words delivered: small 1667, large 2275, handshake 859
19903 passed, 0 failed
```

The reopening times of short_resets stay within the chapter's bound:

```
SDRAM reset: crossing open 168.0 ns after the later release, 1 words flushed (limit 328.0 ns)
transmit reset: crossing open 1136.0 ns after the later release, 121 words flushed (limit 1288.0 ns)
receive reset: crossing open 401.7 ns after the later release, 10 words flushed (limit 520.0 ns)
core reset: crossing open 260.0 ns after the later release, 0 words flushed (limit 320.0 ns)
```

The memory bridge bench checked readiness and stale read beats against the asynchronous clear. Its port check now starts at the first core edge after the SDRAM reset asserts (an assertion in the time step of an edge counts as too late for it, as in the device), and a good beat of a read accepted before the reset may reach the return port up to 40 ns after it, one core edge for the return crossing's valid to fall and one for ret_valid.

## Not checked

Synthesis, place and route and the routed crossing check were not run on this change, so the timing of the new flops and of the paths they now start is not known. Each adds one flop to a crossing and none lengthens a path from a flag to the pointers. The top-level tests ran only in Icarus on the FPGA face, apart from the smoke test. The domain's own reset still reaches the valid and ready inputs of its side of a crossing between edges, which neither the bench nor this fix covered; runs/own-reset-split.md records its mend.
