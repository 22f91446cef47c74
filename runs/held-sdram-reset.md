# Host commands behind a held SDRAM reset, and counter 81 after a reset

All runs are Icarus on the FPGA face unless a face or simulator is named, on the worktree's RTL on top of commit bbb33df. Runs named "before" were made on scratch copies of bbb33df with the new testbench files copied in.

## Host window access during the reset

The memory bridge took a host window request only while the SDRAM domain was out of reset (hreq_ready = open && sdram_live && !host_held), so a read or write sent after 0x05 0x02 waited in the window crossing, and the release behind it was never executed. The host port of the bridge is now ready whenever the core domain is out of reset. A request held while the SDRAM domain is in reset goes through the existing grant path without a command and is served from the pending queue as failed, so the reply carries status 1 and data 0 and counter 80 counts it. Two further waits of the same kind were closed. A host write to a word that the executor holds waited for the atomic's write, which itself waits for the release, so the hold is ignored while the SDRAM domain is in reset and a registered flag (host_behind) stops such a write from being issued if the domain comes back before its grant. The open register rose only with sdram_live, so after a core reset during a held SDRAM reset the host port stayed closed; it now also rises on a host request. Fetches, atomics and trace stripes still wait for the release.

The memory bridge bench sends a host read and a host write to a held word 2 µs into its long SDRAM reset and expects both answered with status 1 within 1 µs and counter 80 two higher. Before, hreq_ready stays low for the whole reset and the bench's sequence stops at the read (the run was stopped rather than left to the watchdog).

## Rearm and MR write behind an atomic in the executor

A rearm waits until the executor holds no atomic of its QP, and an MR write completes only when no atomic or read fetch of the old epoch is outstanding. With the SDRAM domain in reset those operations wait for the release, and the host port holds the register command, so neither reply nor the release ever came. The validator now registers the core view of the SDRAM reset (mem_live, from u_sdram_live in the top level). While it is asserted, a rearm whose QP the executor holds (qpc_held_early) is completed at once without acceptance, and an MR write is completed at its start without reading or writing the MR table, the generation or the epoch. Both raise a refused flag, which the register bus returns as bit 0 of the reply data and the host port sends as the write's status. Every MR write is refused during the reset, not only one with old work outstanding, because atomics and read packets checked between the start of the write and its epoch flip would join the old epoch after an earlier decision. The other host commands were checked for a wait on the SDRAM domain: register reads and counters, plain register writes (trace configuration, gates, injection, PHY reset, aging), CONN_GO, MDIO_CMD, set error and reset through QPC_GO, 0x05 and 0x06 wait for nothing in that domain, and the host window is covered above.

The validator bench holds an atomic of QP 57 in its executor model with mem_live low. Its new fault 25 hides the reset from the validator:

    46780000 cycle 2336: FAIL rearm of a held qp refused while memory is in reset
    47660000 cycle 2380: FAIL mr write refused while memory is in reset
    59518 passed, 2 failed

## Counter 81

The core side counted a change of the synchronized refresh toggle against refresh_last. A core reset cleared refresh_last while the toggle could be 1, and an SDRAM reset cleared the toggle while refresh_last could be 1, so either counted a refresh per device that never reached the pins. The toggle now has no reset and keeps its value through sdram_rst_n (the devices are in self-refresh when a software reset is applied), and the first core cycle after a core reset is not counted. The bench counts auto refreshes at the device pins and compares counter 81 with them across the long SDRAM reset and after a core reset, each at a point 0.5 µs from any refresh. Before (old mem_bridge.v and sdram_ctrl.v):

    counter 81 rose by 16, 14 refreshes at the pins
    FAIL refreshes at the pins at 2534850.0 ns: refreshes over the sdram reset differ from the pins
    counter 81 108, 106 refreshes at the pins
    FAIL refreshes at the pins at 2940190.0 ns: refreshes after the core reset differ from the pins

## Results

| Run | Before | After |
|-----|--------|-------|
| mem_bridge_tb, Icarus FPGA | 17 passed, 1 failed (refresh check) | 18 passed, 0 failed |
| mem_bridge_tb, Icarus ASIC, Verilator FPGA | not run | 18 passed, 0 failed |
| mem_bridge_tb, Verilator, +hold_us=100000 | not run | 18 passed, 0 failed (123 s) |
| mem_bridge_tb, Verilator, +hold_us=70000 +break=noquiesce | not run | retention errors from both models, as intended |
| validator_tb, Icarus FPGA and ASIC | | 59,337 passed, 0 failed |
| validator_tb, Verilator FPGA | | 57,827 passed, 0 failed |
| validator_tb +fault=25 | | 2 failed, as intended |
| reg_bus_tb, three runs | | 337 passed, 0 failed |
| usb_host_port_tb, three runs | | 278 passed, 0 failed |
| smoke, FPGA and ASIC faces | | 1,553 passed each, 3,471 events identical |
| other unit benches, three runs each (10 benches) | | all pass |
| directed tests touching the bridge, validator and host port (13) | | all pass |

The directed tests run were sdram_reset_atomic, short_resets, host_write_reset, host_write_atomic, host_write_trace, host_script, mr_atomics, mr_window, mr_change, rearm_atomic, rearm_race, rearm_held_result and write_reset. Synthesis and place and route were not run on this change, so its effect on cell counts and timing is not measured.
