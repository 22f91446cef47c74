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
parser p, builder p               clock_gate        core clock with the gate's enable (GATE_ENABLE bits 0 to 7)
atomic executor                   clock_gate        core clock with the gate's enable (GATE_ENABLE bit 8)
trace unit                        clock_gate        core clock with the gate's enable (GATE_ENABLE bit 9)
register bus (core/2)             clock_divider 2   core clock with the phase as enable
1 µs tick (core/50)               clock_divider 50  core clock with the phase as enable (aging ticks)
================================= ================= ==============================================================

A divider's phase is asserted in the core cycle whose closing edge is a divided edge, on both faces, so divided edges coincide with core edges in simulation. Every core-clock unit that talks to the register bus receives the phase (reg_phase) and completes a handshake with the register side only in cycles where it is asserted.

On the ASIC face a divider's gate is held open while the core is in reset, so every flop behind it is clocked at the core rate and takes its reset value at a clock edge as well as asynchronously. The phase itself stays low in reset. Without the open gate a two-state simulator leaves the register bus at zero after power-on, because a reset asserted from time zero has no falling edge there. The FPGA face needs no such term, since its flops run on the core clock, which runs in reset.

Clock gates
~~~~~~~~~~~

Each gated unit has a gate_control on the ungated core clock beside its clock_gate. A GATE_ENABLE bit of 1 holds the gate open, and a bit of 0 asks it to close. The request takes effect at the core edge that ends a cycle in which the unit reports idle and no input is waiting for it, so a gate never stops a unit with work in progress. From then on the unit's clock is stopped. The gate opens again at the edge that ends a cycle in which the bit is 1 or an input is waiting.

================ ============================================================== ==================== ===============
Unit             Idle                                                           Input that waits     Opens at once
================ ============================================================== ==================== ===============
parser p         no word of a frame taken, no frame decision, queue write,      lane word (rx_valid)
                 queue read or header held
builder p        no command queued, no frame in progress, no lane word, return  packet (pkt_valid)   return beat of
                 beat or slot release held, no payload read in flight                                port p
atomic executor  queue empty, no command read from it or held, no operation in                       atomic command
                 flight, no result or credit pulse held, start spacing ended                         (atm_valid)
trace unit       ARM clear for two cycles, state idle, drained (no record, no
                 gap marker, no stripe in progress or waiting for its
                 acknowledge), no FIFO access in flight
================ ============================================================== ==================== ===============

A unit whose gate is closed holds every handshake output low. Its valid outputs (hdr_valid, lane_valid, slot_release, res_valid, mreq_valid, atm_credit_return, treq_valid, twd_valid) are low because the gate closes only on an idle unit. Its ready outputs (lane_ready of the parser, pkt_ready of the builder) are qualified with the gate's open state (gate_open), which is low from the closing edge to the opening edge. A lane word or packet offered to a closed gate is therefore taken one cycle later than by an open one. An input that has no ready, an atomic command or a return beat, enables the gate in its own cycle (the wake input of gate_control), so the unit takes it in the cycle that it arrives. Gates are opened in reset, so every flop behind them takes its reset value at a clock edge as well.

The trace unit's time stamp counts only the cycles in which its clock runs. Its gate closes only while it is disarmed, so a capture never spans a closed gate.

Crossings
---------

Each crossing uses one of three synchronizers:

- a gray-pointer FIFO (cdc_fifo), whose pointers step by one per word and are never reset asynchronously,
- a held-data handshake (cdc_handshake), whose data is held from the request until the acknowledge returns,
- a two-flop synchronizer (cdc_sync) for a level or a toggle.

A frame commit, discard or drop on a bridge passes through a small frame-status FIFO whose pointers step by one per frame, and the reader discards a bad frame's words itself. The writer takes a frame only with a status entry free, and it writes a waiting drop count alone only while two entries are free, because its view of the free entries is two clocks old and a frame can start right behind the count. Otherwise the count waits for a second free entry or goes with the next frame's status. The testbench asserts that every gray register of a running side changes by at most one bit per clock. Every cdc_fifo and cdc_handshake also carries a flush controller (cdc_flush_ctrl), whose request, acknowledge and two reset_sync instances cross as well and are counted with it below.

The table lists every crossing instance of the design. The routed bound is the longest routed delay of any net into the crossing's first synchronizer stage or out of its gray registers, on the committed seed 2 of commit 463513c, as ``flow/crossings.py`` lists them. Fetches, atomic memory operations, host window accesses and trace stripes share each device's command and write FIFOs, which the core side of the memory bridge feeds.

========================================== =================== ==================================== =======
Crossing                                   From, to            Synchronizer                         Routed
========================================== =================== ==================================== =======
receive frame words, port p                rx_clk[p], core     cdc_fifo 35 bits × 1,024             1.20 ns
receive frame status, port p               rx_clk[p], core     cdc_fifo 16 bits × 16                1.02 ns
receive reset, port p                      rx_clk[p], core     reset_sync (rx_reset_seen)           1.36 ns
receive clock toggle, port p               rx_clk[p], core     cdc_sync (toggle_sync)               0.77 ns
in-band link state, port p                 rx_clk[p], core     cdc_sync (inband_sync)               1.10 ns
transmit frame words, port p               core, tx_clk        cdc_fifo 35 bits × 1,024             1.15 ns
transmit frame status, port p              core, tx_clk        cdc_fifo 1 bit × 32                  1.03 ns
transmit reset, port p                     tx_clk, core        reset_sync (tx_reset_seen)           2.98 ns
sent-frame events, port p                  tx_clk, core        cdc_handshake (sent_crossing)        2.27 ns
SDRAM commands, device d                   core, sdram_clk     cdc_fifo 28 bits × 16                2.03 ns
SDRAM write beats, device d                core, sdram_clk     cdc_fifo 144 bits × 16               2.81 ns
read returns, device d                     sdram_clk, core     cdc_fifo 128 bits × 16, staged write 1.41 ns
refresh toggles                            sdram_clk, core     cdc_sync (refresh_cross)             4.07 ns
SDRAM reset into the core side             sdram_clk, core     reset_sync (core_view)               0.95 ns
core reset into device d                   core, sdram_clk     reset_sync (sdram_view, lane_view)   2.70 ns
SDRAM quiesce request, device d            host_clk, sdram_clk cdc_sync, 4 stages (quiesce_sync)    1.77 ns
SDRAM quiesced report                      sdram_clk, host_clk cdc_sync (u_quiesced)                1.41 ns
register requests                          host_clk, core      cdc_handshake 50 bits                2.12 ns
register responses                         core, host_clk      cdc_handshake 33 bits                1.51 ns
host window requests                       host_clk, core      cdc_handshake 61 bits                2.19 ns
host window responses                      core, host_clk      cdc_handshake 34 bits                0.98 ns
core reset into the host port              core, host_clk      reset_sync, then cdc_sync            0.95 ns
PLL lock into STATUS                       async, core         cdc_sync (u_lock_sync)               0.31 ns
port resets into the aging ticks           each domain, core   reset_sync (u_rx_live, u_tx_live,    not
                                                               u_sdram_live)                        routed
domain resets (board, lock, software bits) async, own domain   reset_sync in clock_reset            0.39 to
                                                                                                    2.98 ns
========================================== =================== ==================================== =======

The software reset bits (host_clk) reach the other domains only through the asynchronous inputs of the domain reset synchronizers. Each port also passes the transmit reset through a second reset_sync on tx_clk beside itself (2.48 ns routed), which stays within one domain.

A gray-pointer bus must settle within the faster of its two clock periods, 8 ns for every FIFO here. Held-data buses and two-flop synchronizer inputs need only one period of the receiving clock, but they are held to the same 8 ns so that one bound covers every crossing. nextpnr does not constrain cross-domain paths, so ``scripts/check_crossings.py`` reads the routed timing report and fails on any cross-domain path above 8 ns and on any gray-pointer net above the same bound. On seed 2 the longest cross-domain path between any two clocks is 4.49 ns (core_clk to host_clk), and the worst of the 2,082 gray-pointer nets routes in 2.27 ns. Reset trees are not bounded because their release is synchronous in each domain.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously by a reset synchronizer (reset_sync). A flop with a reset also takes its reset value at configuration, since synthesis sets its REGSET to it, and the I/O registers of the strobes, enables and resets hold the inactive levels listed in the pin chapter until the first edge of their clock. Power-on and the button reset every domain. A loss of PLL A lock resets the core and transmit domains, and a loss of PLL B lock resets the SDRAM domain. The software reset bits in the host port (command 0x05) reset one domain each and are held while set: bit 0 core, bit 1 SDRAM, bit 2 transmit, bits 3 to 6 receive of ports 0 to 3. The host domain has no software bit. A reset of one domain never stalls another, except that an MR write already waiting for old-epoch memory operations when PLL B loses lock is answered only after the relock, and the host commands behind it wait for it.

A bridge's or the memory bridge's view of another domain's reset (rx_reset_seen, tx_reset_seen, core_view, sdram_view, lane_view) is a reset_sync whose output is registered once more without a reset (SYNC_ASSERT), so it asserts at an edge of the viewing clock, one edge later than the asynchronous stage, and can be used as data.

The transmit reset passes a second reset_sync beside each port, so the domain's own synchronizer drives only four flop pairs instead of every transmit flop along the top edge, and each port leaves reset two tx_clk cycles after it. Synthesis would merge identical synchronizers that share a clock and an input into one, whose output then has to reach every user across the die. Every reset_sync and cdc_sync is therefore kept as written (a keep attribute on its flops), so a port's or a controller's synchronizer stays beside it.

Crossings during reset
~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A reset of either side clears the flush handshake of both sides at once, and each side's ready and valid fall at the next edge of its own clock, or at the edge after when the reset arrives too late for the first. They stay low until both sides have flushed and acknowledged the flush, however short the reset pulse. The flags change only at edges because the pointers have no reset, and a flag cleared between edges could reach their bits through routes of different delay and load some of them and not others. A side's own reset still clears the logic behind its valid or ready between edges, so its last running edge can split its pointers that way. While a side is stopped its ahead and gray pointer registers are therefore loaded again from its binary pointer, and the flush moves the reader to whatever binary pointer the writer holds. A transfer accepted up to the edge at which the writing side's ready falls is flushed with the crossing unless the reading side delivered it before its own valid fell, so a transfer accepted before a reset is never delivered after it. After the later of the two releases the flush handshake takes up to 6 cycles of the writing clock and 10 of the reading clock, at most 16 cycles of the slower clock, and the reader steps its pointer over the words that the crossing held at one word a clock. A crossing therefore reopens within 16 cycles of the slower clock plus one cycle of the reading clock for every word it held. A transmit frame crossing that held 1,000 words reopens up to 8.3 µs after a transmit reset. A request presented in the first cycle after a reset ends waits until then.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

================ ===========================================================================================
Domain           Effect of its reset alone
================ ===========================================================================================
receive, port p  The port's link stays up, because the in-band link state and the receive clock watchdog
                 have no reset. STATUS bit 4 + p and led[1] keep showing the link, no link-down event is
                 counted (counters 6p + 4 and 6p + 5 do not move), and the port's queued and owed transmit
                 frames still leave. Its partial frame and the frames in its receive crossing are discarded,
                 and frames arriving at the pins are ignored. The port's QPs recover through duplicate
                 handling. Other ports are unaffected.
transmit         All four ports count as link down on the transmit side. Frames in the transmit crossings
                 are discarded, a frame being sent is cut short (the peer drops it for its FCS), the RGMII
                 outputs are held at TX_CTL low and TXD 0, and TXC keeps running. The builders discard the
                 frames they complete while the crossing is closed (counter 40 + 3p + 2), so the core keeps
                 answering and requesters recover through duplicates.
core             All chip RTL and the register bus return to their reset state. Every QP is in the reset
                 state and every MR disabled until the host programs them again, and the core counters are
                 cleared. Frames arriving at the receive bridges are dropped whole. The transmit crossings
                 flush, so a frame being sent is cut short with an error byte (TX_ER) and those behind it
                 are discarded. Memory requests that reached the SDRAM side are completed there, and their
                 returns are discarded. A host window write cut off by the reset is answered with status 1
                 and not issued again.
SDRAM            See below. A fetch in flight when the reset starts completes with an error status (the
                 builder drops the packet as if lost, counter 40 + 3p + 1), and an atomic memory operation
                 in flight completes with an error (the executor issues it again until it succeeds). Fetches
                 and atomic operations presented while the reset is held wait for the release. A host
                 window access is completed with status 1 while the core sees the SDRAM reset (from the
                 first core edge after it asserts to the third after its release). One presented after
                 that waits until the crossing reopens and is then served.
host             Only power-on and the button reach it in operation, and they reset every domain. Forced
                 alone in test, the FIFO outputs go inactive, the register and window crossings flush, a
                 command in progress is dropped without a reply, and the software reset bits clear, which
                 releases any software reset of another domain.
================ ===========================================================================================

SDRAM reset
~~~~~~~~~~~

A software SDRAM reset (command 0x05 with bit 1) is applied only after the memory bridge has finished its current burst, precharged all banks and put both devices in self-refresh, and the 0x05 reply is sent once the reset is applied. While the domain is in reset the pins hold CKE low, CS_n, RAS_n, CAS_n and WE_n high and DQM masked, and DQ is not driven. After release the controller leaves self-refresh, waits tXSR + 1 cycles and runs the precharge, refreshes and mode register again without the long wait, so host memory keeps its content.

Power-on and the loss of PLL B lock give no time for this sequence, and the content of host memory is undefined after them. Only power-on gives the wait of SDRAM_INIT_CYCLES sdram_clk cycles (100 µs at 12,500). After a loss of PLL B lock the controller waits tXSR + 1 cycles before the precharge, refreshes and mode register, because only configuration clears its record of the first initialization (host memory bridge chapter, initialization).

Reads in flight when the SDRAM domain resets complete with an error status, and the builder drops that packet as if lost on the wire. An atomic result becomes valid only after the SDRAM side acknowledges its write as done on the device, so an SDRAM reset can delay an atomic but never lose one whose result was sent.
