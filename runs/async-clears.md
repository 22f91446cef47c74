# Asynchronous clears from another domain's reset

Tools: Yosys 0.69 and Python 3.11. The check was run on the RTL of commit bbb33df with the script of the commit that adds it.

## Cause

Each cdc_flush_ctrl brings the reset of the far side into its own domain through a reset_sync whose clear is asynchronous. The run flags that this reset_sync clears (w_running, r_running, r_flushing) enter the write and step logic of the gray pointers, which have no reset, so a far-side reset that lands within the spread of the routes before an edge can load some pointer bits and not others. The transmit and receive bridges and the memory bridge add their own views of the far reset in the same way (tx_alive, rx_alive, sdram_live). A zero-delay simulation cannot show this, and static timing does not cover a path that starts from another clock's reset.

`scripts/check_async_clears.py` finds it in the netlist instead. On commit bbb33df `make lint` ends with

```
check_async_clears: async_clear_case: 7 state elements checked against 2 domain resets
check_async_clears: async_clear_case fails as expected (2 registers)
check_async_clears: arouca_top: 898 state elements checked against 8 domain resets
check_async_clears: arouca_top: 271 registers take an asynchronous clear from another domain's reset through their input logic
```

with one line per register, for example

```
g_port[0].u_port.tx_bridge.frame_fifo.wptr_bin in cdc_fifo (rtl/common/cdc.v:279), clock u_clock_reset.core_clk: input logic from g_port[0].u_port.tx_bridge.frame_fifo.control.w_running, g_port[0].u_port.tx_bridge.status_fifo.control.w_running, g_port[0].u_port.tx_bridge.tx_reset_seen.rst_sync, cleared by u_clock_reset.tx_reset (u_clock_reset.tx_clk)
```

The whole target took 36 s, of which the check took 21 s. The eight domain resets that it found are those of the clocking chapter: core, SDRAM, transmit, host and the four receive domains.

## Registers named

Port p stands for each of the four ports. The last column names the domain resets that reach the registers of the row from outside their own domain.

| Instance | Module | Registers | Names | Far resets |
|---|---|---|---|---|
| g_port[p].u_port.rx_bridge | rgmii_rx_bridge | 4 | room | core |
| g_port[p].u_port.rx_bridge.frame_fifo | cdc_fifo | 44 | free_words, full, level, mem, out_data, rptr_ahead, rptr_bin, rptr_gray, wptr_ahead, wptr_bin, wptr_gray | core, receive p |
| g_port[p].u_port.rx_bridge.status_fifo | cdc_fifo | 44 | as the frame FIFO | core, receive p |
| g_port[p].u_port.tx_bridge.frame_fifo | cdc_fifo | 44 | as the receive frame FIFO | core, transmit |
| g_port[p].u_port.tx_bridge.status_fifo | cdc_fifo | 36 | free_words, full, level, rptr_ahead, rptr_bin, rptr_gray, wptr_ahead, wptr_bin, wptr_gray | core, transmit |
| g_port[p].u_port.sent_crossing | cdc_handshake | 8 | ack_gray, req_gray | core, transmit |
| u_host.u_reg_request, u_reg_result, u_mem_result | cdc_handshake | 12 | ack_gray, hold_data, out_data, req_gray | core, host |
| u_host.u_mem_request | cdc_handshake | 4 | ack_gray, hold_data, out_data, req_gray | core, host, SDRAM |
| u_mem.device[n].command_fifo, write_fifo | cdc_fifo | 40 | full, level, mem, out_data, rptr_ahead, rptr_bin, rptr_gray, wptr_ahead, wptr_bin, wptr_gray | core, SDRAM |
| u_mem.device[n].return_fifo | cdc_fifo | 20 | free_words, full, level, out_data, rptr_ahead, rptr_bin, rptr_gray, store, wptr_ahead, wptr_bin | core, SDRAM |
| u_mem.front | membridge_core | 11 | areq_addr_q, areq_data_q, areq_tag_q, areq_write_q, fetch_addr_q, fetch_beats_q, fetch_tag_q, hreq_addr_q, hreq_data_q, hreq_write_q, treq_addr_q | host, SDRAM |
| u_mem.front.device[n].queue | membridge_queue | 2 | entries | SDRAM |
| u_core.u_scheduler | scheduler | 1 | ans_mem | SDRAM |
| u_core.u_scheduler.u_lists.u_next | sram_ecc | 1 | array | SDRAM |

The last four rows come from sdram_live (the reset_sync core_view in mem_bridge), which reaches the request registers of the memory bridge's core side and, through the fetch handshake, the write enables of the scheduler's ans_mem and of its list RAM.

## What the check leaves out

A register with a reset of its own is not checked, as the rule states. Run with `--with-reset`, which checks such registers against every far reset that their own reset does not carry, the same netlist gives 700 registers, among them the SDRAM controllers' command and return registers behind sdram_view and lane_view (reset_sync views of the core reset in the SDRAM domain) and the running register of ring_aging. Those can take a split value in the same way and keep it until their own domain is reset. They stay outside the lint target.

A reset_sync whose clear comes from a flop of another domain is taken as a domain reset, since that is how the software reset bits enter the core, SDRAM, transmit and receive resets. The check does not look behind it, and it does not tell the assertion of a clear from its release.

A scratch copy of the RTL in which every run and flush flag and the tx_alive, rx_alive and sdram_live views pass through one more flop of their own clock gave no register in the default run and 51 with `--with-reset` (the SDRAM controller registers and ring_aging's running register above). That copy was neither simulated nor committed, and no simulation was run for this record.

## On the mended crossings

The mended flush control registers each run and flush flag in its own clock from the handshake's next state, so the flag's data reads several flops of the handshake. The check first named 90 of these one-bit flags. A one-bit register takes a clear or not as one decision and cannot split, so the check now passes one-bit registers over. Two one-bit registers behind the same clear are not compared. In the flush control the run flag and the flush flag never change in the same cycle, so the clear moves at most one of them. With that rule the check passes on commit dded3bd and names 203 registers on release 1.4 (commit bbb33df), where the 68 others of the first count were one-bit registers.

| RTL | Registers named |
|---|---|
| release 1.4 (bbb33df), first rule | 271 |
| release 1.4 (bbb33df), one-bit registers passed | 203 |
| mended crossings (6711cd6), first rule | 90 |
| mended crossings (dded3bd), one-bit registers passed | 0 |
