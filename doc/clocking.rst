Clocks and resets
=================

Every clock comes from a pin or from one of two PLLs, and every crossing between them is asynchronous. The chip RTL runs on the core clock alone. Its gated and divided clocks become enables on the core clock on the FPGA face.

Clocks
------

=================== ========= ====================================== =============================================
Clock               Frequency Source                                 Logic
=================== ========= ====================================== =============================================
clk25               25 MHz    board oscillator                       reference of PLL A and PLL B only
rx_clk[0..3]        125 MHz   PHY receive clocks on PCLKT pins       RGMII receive, receive bridge write side
tx_clk              125 MHz   PLL A                                  RGMII transmit of all four ports, transmit
                                                                     bridge read side
core                50 MHz    PLL A                                  chip RTL, core sides of the bridges
sdram_clk           125 MHz   PLL B                                  SDRAM controllers
sdram_clk_shift     125 MHz   PLL B, 4.0 ns after sdram_clk          SDRAM clock pins only
host_clk            60 MHz    USB FIFO bridge clock output           FIFO interface of the host port
=================== ========= ====================================== =============================================

Both PLLs run their VCO at 500 MHz from clk25. PLL A divides it by 4 for tx_clk and by 10 for the core clock, and PLL B by 4 for sdram_clk and its shifted copy. The phase of sdram_clk_shift is derived in the interface timing section of the pin chapter.

Enables on the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ================= ==============================================================
Clock in the chip                 Made by           On the FPGA face
================================= ================= ==============================================================
parser p, builder p               clock_gate        core clock with GATE_ENABLE bits 0 to 7 as enable
atomic executor                   clock_gate        core clock with GATE_ENABLE bit 8 as enable
trace unit                        clock_gate        core clock with GATE_ENABLE bit 9 as enable
register bus (core/2)             clock_divider 2   core clock with the phase as enable
1 µs tick (core/50)               clock_divider 50  core clock with the phase as enable (aging ticks)
================================= ================= ==============================================================

A divider's phase is asserted in the core cycle whose closing edge is a divided edge, on both faces, so divided edges coincide with core edges in simulation. Every core-clock unit that talks to the register bus receives the phase (reg_phase) and completes a handshake with the register side only in cycles where it is asserted.

On the ASIC face a divider's gate is held open while the core is in reset, so every flop behind it is clocked at the core rate and takes its reset value at a clock edge as well as asynchronously. The phase itself stays low in reset. Without the open gate a two-state simulator leaves the register bus at zero after power-on, because a reset asserted from time zero has no falling edge there. The FPGA face needs no such term, since its flops run on the core clock, which runs in reset.

Crossings
---------

Each crossing uses one of three synchronizers:

- a gray-pointer FIFO (cdc_fifo), whose pointers step by one per word and are never reset asynchronously,
- a held-data handshake (cdc_handshake), whose data is held from the request until the acknowledge returns,
- a two-flop synchronizer (cdc_sync) for a level or a toggle.

A frame commit, discard or drop on a bridge passes through a small frame-status FIFO whose pointers step by one per frame, and the reader discards a bad frame's words itself. The testbench asserts that every gray register changes by at most one bit per clock.

================================================ ======================= ===================== ==========
Crossing                                         From, to                Synchronizer          Bound
================================================ ======================= ===================== ==========
receive frame words, port p                      rx_clk[p], core         cdc_fifo              8 ns
receive frame status, port p                     rx_clk[p], core         cdc_fifo              8 ns
receive clock toggle and link state, port p      rx_clk[p], core         cdc_sync              8 ns
transmit frame words, port p                     core, tx_clk            cdc_fifo              8 ns
transmit frame status, port p                    core, tx_clk            cdc_fifo              8 ns
fetch requests                                   core, sdram_clk         cdc_fifo              8 ns
read return beats                                sdram_clk, core         cdc_fifo              8 ns
atomic memory requests                           core, sdram_clk         cdc_fifo              8 ns
atomic memory responses                          sdram_clk, core         cdc_fifo              8 ns
host window requests                             core, sdram_clk         cdc_fifo              8 ns
host window responses                            sdram_clk, core         cdc_fifo              8 ns
trace requests and write data                    core, sdram_clk         cdc_fifo              8 ns
register requests                                host_clk, core          cdc_handshake         8 ns
register responses                               core, host_clk          cdc_handshake         8 ns
host window requests                             host_clk, core          cdc_handshake         8 ns
host window responses                            core, host_clk          cdc_handshake         8 ns
software reset bits                              host_clk, each domain   cdc_sync              8 ns
SDRAM quiesce request and acknowledge            host_clk, sdram_clk     cdc_sync              8 ns
PLL lock and link state into STATUS              async, core             cdc_sync              8 ns
receive, transmit and SDRAM resets, aging ticks  each domain, core       reset_sync            none (reset)
================================================ ======================= ===================== ==========

A gray-pointer bus must settle within the faster of its two clock periods, 8 ns for every FIFO here. Held-data buses and two-flop synchronizer inputs need only one period of the receiving clock, but they are held to the same 8 ns so that one bound covers every crossing. nextpnr does not constrain cross-domain paths, so a project script reads the routed timing report and fails on any cross-domain path above 8 ns. Reset trees are not bounded because their release is synchronous in each domain.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously by a reset synchronizer (reset_sync). Power-on, the loss of a PLL lock and the button reset every domain. The software reset bits in the host port (command 0x05) reset one domain each and are held while set: bit 0 core, bit 1 SDRAM, bit 2 transmit, bits 3 to 6 receive of ports 0 to 3. The host domain has no software bit. A reset of one domain never stalls another.

The transmit reset passes a second reset_sync beside each port, so the domain's own synchronizer drives only four flop pairs instead of every transmit flop along the top edge, and each port leaves reset two tx_clk cycles after it. Synthesis would merge identical synchronizers that share a clock and an input into one, whose output then has to reach every user across the die. Every reset_sync and cdc_sync is therefore kept as written (a keep attribute on its flops), so a port's or a controller's synchronizer stays beside it.

Crossings during reset
~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A crossing reports not ready on both sides from the start of either side's reset until both sides have flushed and acknowledged the flush, however short the reset pulse. A transfer accepted before a reset is therefore never delivered after it. The crossing reopens at most 8 cycles of the slower clock after the later of the two releases. A request presented in the first cycle after a reset ends waits until then.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

================ ===========================================================================================
Domain           Effect of its reset alone
================ ===========================================================================================
receive, port p  The port counts as link down. Its partial frame and the frames in its receive crossing are
                 discarded, its queued transmit frames are discarded and their credits returned, and frames
                 arriving at the pins are ignored. After release the link comes back when the PHY reports
                 it up, and the port's QPs recover through duplicate handling. Other ports are unaffected.
transmit         All four ports count as link down on the transmit side. Frames in the transmit crossings
                 are discarded, a frame being sent is cut short (the peer drops it for its FCS), the RGMII
                 outputs are held at TX_CTL low and TXD 0, and TXC keeps running. The builders discard the
                 frames they complete while the crossing is closed (counter 40 + 3p + 2), so the core keeps
                 answering and requesters recover through duplicates.
core             All chip RTL and the register bus return to their reset state. Every QP is in the reset
                 state and every MR disabled until the host programs them again, and the core counters are
                 cleared. Frames arriving at the receive bridges are dropped whole. Frames that the transmit
                 side has started are finished, and those behind them are discarded. Memory requests that
                 reached the SDRAM side are completed there, and their returns are discarded.
SDRAM            See below. The core side of the memory bridge completes every fetch with an error status
                 while the SDRAM crossing is closed (the builder drops the packet as if lost, counter
                 40 + 3p + 1), every atomic memory operation with an error (the executor issues it again
                 until it succeeds) and every host window access with status 1.
host             Only power-on and the button reach it in operation, and they reset every domain. Forced
                 alone in test, the FIFO outputs go inactive, the register and window crossings flush, a
                 command in progress is dropped without a reply, and the software reset bits clear, which
                 releases any software reset of another domain.
================ ===========================================================================================

SDRAM reset
~~~~~~~~~~~

A software SDRAM reset (command 0x05 with bit 1) is applied only after the memory bridge has finished its current burst, precharged all banks and put both devices in self-refresh, and the 0x05 reply is sent once the reset is applied. While the domain is in reset the pins hold CKE low, CS_n, RAS_n, CAS_n and WE_n high and DQM masked, and DQ is not driven. After release the controller leaves self-refresh and resumes refresh without a new initialization, so host memory keeps its content.

Power-on and the loss of PLL B lock give no time for this sequence. After them the controller runs the full initialization (SDRAM_INIT_CYCLES sdram_clk cycles, 100 µs at 12,500, then precharge, refresh and mode register), and the content of host memory is undefined.

Reads in flight when the SDRAM domain resets complete with an error status, and the builder drops that packet as if lost on the wire. An atomic result becomes valid only after the SDRAM side acknowledges its write as done on the device, so an SDRAM reset can delay an atomic but never lose one whose result was sent.
