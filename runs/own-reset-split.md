# A domain's own reset at a crossing, and the receive status cycle

Two faults remained at commit 732f87e after the crossing flags were registered in their own clocks (runs/cdc-run-flags.md). Both are mended in commit cda30c7 and were run on it in the unit benches, Icarus on both faces and Verilator on the FPGA face.

## Own-domain reset (design review, row H6)

A software reset asserts between two edges of its own domain, and the logic it clears drives the valid or ready of that domain's side of a crossing: the builders' tx_valid under a core reset, the receive bridge's data_wvalid under a receive reset, the SDRAM controller's cmd_ready and wdata_ready under an SDRAM reset, the transmit MAC's word_ready under a transmit reset. The last edge before the side stops can therefore load some bits of wptr_bin, wptr_ahead and wptr_gray (or of the read pointers) and not others. The flush moved the reader to the writer's gray pointer but left a split between a side's own registers in place, so the next lap skipped or reread a slot and the gray pointer stepped by more than one bit.

The mend loads a stopped side's ahead and gray registers from its binary pointer in every cycle. The binary pointer itself may be left at any value, which the flush then takes as the writer's frozen pointer. The testbench's gray step check leaves out the cycles of that reload, in which the other side uses the pointer only for the flush that follows.

cdc_tb now splits the pointers after the second edge of domain a at nine of its resets, in three ways in turn: the small FIFO's binary write pointer set to its ahead value and the large FIFO's binary read pointer one ahead; the ahead write pointer two ahead and the read gray pointer set to its ahead value; the write gray pointer one ahead and the read ahead pointer two ahead.

```
pointers split at 9 resets of domain a
19897 passed, 0 failed                      (Icarus, FPGA face, cda30c7)
cdc_tb.lane_large.fifo.dut GRAY STEP VIOLATION rptr_gray 05d to 05e   (same bench, cdc.v of 732f87e, stops)
```

## Receive status cycle (design review, row H7)

The receive bridge's view of the receive reset (rx_reset_seen) and the status crossing's valid both fall at the first core edge after the reset asserts. A reset in the cycle before that edge let the bridge take the frame's status there, count the frame in 6p + 0 and, finding the frame's words flushed, close it with a zero word that the parser counts as a bad ICRC. The bridge now counts a frame with its first word to the lane and returns to idle without a count or a closing word when the frame is abandoned before it.

rgmii_port_tb asserts the receive reset between the edges before the status take, twice, and checks that the frame is neither counted nor sent and that the next five frames arrive:

```
5300 passed, 0 failed                       (Icarus, FPGA face, cda30c7)
FAIL lane frame with unknown id             (same bench, rgmii_rx_bridge.v of 732f87e: 6 failed)
```

The same path served a fault found while the documents were corrected: when the link drops while a slow parser takes one frame and a second waits in the crossing, and the link is still down when the first ends, the hold rises in the cycle in which the bridge takes the second frame's status. The bench now drops the link in-band for 72 µs in that state. The RTL of cda30c7 delivers the first frame whole and neither counts nor sends the second; the receive bridge of 732f87e counts the second and sends it as one zero word:

```
5314 passed, 0 failed                       (Icarus, FPGA face, RTL of cda30c7)
link loss: 2 frames delivered, 2 counted good, 0 dropped, 0 bad
FAIL lane frame with unknown id             (same bench, rgmii_rx_bridge.v of 732f87e: 9 failed)
```

## Not checked

No other register without a reset was searched for a split that a domain's own reset leaves at its last running edge. The release runs of this RTL ran with the bench before the link-loss case was added; the bench alone ran on it afterwards.
