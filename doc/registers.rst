Host port and registers
=======================

Host protocol
-------------

The host reaches the image through the synchronous FIFO bridge. Commands are byte strings sent by the host, executed in order, and each is answered by a reply that starts with the command byte. Addresses and data are big-endian. A reply is sent only when the operation is complete, so a reply to a register write means that the write has taken effect in the unit behind it.

======= ================================ =============================== ===============================================
Command Host sends                       Reply                           Operation
======= ================================ =============================== ===============================================
0x01    0x01, address (2), data (4)      0x01, status (1)                register write
0x02    0x02, address (2)                0x02, data (4)                  register read
0x03    0x03, address (4), data (4)      0x03, status (1)                host memory write of 4 bytes
0x04    0x04, address (4)                0x04, status (1), data (4)      host memory read of 4 bytes
0x05    0x05, reset bits (1)             0x05                            software reset bits, held while set
0x06    0x06                             0x06, reset bits (1)            reset bits as applied
======= ================================ =============================== ===============================================

A memory address is a host byte address below 2^27 and a multiple of 4. Any other address is answered with status 1 and is not issued. A memory write into the trace region (0x7000000 to 0x7FFFFFF) lands only while the trace unit is disarmed, idle and drained, and is otherwise answered with status 1 and not issued, because the trace spill owns those words (interface chapter, requests that meet). A memory read of the trace region is served like any other. Status 0 is success and 1 is a memory error or a refused write, and the data of a read with status 1 is zero. The status of a register write is 0 when the write is in effect and 1 when it is not (see below). The 32-bit data word of a memory command is stored little-endian, with bits 7 to 0 at the given address. An unknown command byte is answered with 0xEE and dropped.

The software reset bits are bit 0 core, bit 1 SDRAM, bit 2 transmit, and bits 3 to 6 the receive domains of ports 0 to 3. Bit 7 is unused and reads 0. Before the SDRAM reset is applied the memory bridge finishes its current burst, precharges all banks and puts both devices in self-refresh. The host port asks for this with sdram_quiesce, waits for sdram_quiesced and only then sets bit 1. When bit 1 is cleared, the reset is dropped first and sdram_quiesce one host clock later. The other bits are set and cleared at once. The 0x05 reply is sent once every requested reset is applied. The host port itself is reset only by power-on and the button.

Resets and crossings
--------------------

Register commands cross into the register bus (core/2 clock) and memory commands into the core clock, each through a handshake crossing that is not ready while either side is in reset. A register or memory command sent while the core domain is in reset therefore waits, and completes after the reset with the state that the reset left, so a register read returns the register's reset value.

A register write is applied at most once. It is issued to the crossing once, when the host port sees the core domain out of reset. If the write's result returns before the host port sees a core reset, the reply has status 0 and the write is in effect. If the host port sees a core reset first, the write is not issued again and the reply has status 1. The register bus may have taken the write before the reset, but the reset has then returned every register to its reset value, so a status of 1 always means that the write left no effect in the core. Register writes whose effect leaves the core, such as an MDIO command already started, are the exception. A write cut off this way is repeated by the host if it is still wanted.

A memory write follows the same rule and is issued at most once. Its reply has status 0 when its acknowledge returned before the host port saw a core reset, and the word then holds the value written. If the host port sees a core reset first, the reply has status 1 and the word holds either its old value or the value written, since the reset may have fallen before or after the write reached the device. A write answered this way is never issued after the reset has ended. A host that needs the word's value reads it back or writes it again.

A register read or a memory read that was already in the crossing or in the unit when a core reset began is issued again once the crossing reopens, and its reply reflects the state after the reset. A repeated read has no side effect. Each request carries a one-bit tag that its result returns, and a result whose tag does not match the command in progress is discarded, so a short reset never leaves a stale reply for a later command.

Commands are executed in order, so after setting bit 0 of the reset bits the host must clear it again before it sends a register or memory command, or that command waits for ever.

While the core sees the SDRAM domain in reset, a write to MR_GO, and a write to QPC_GO that rearms a QP with an atomic operation in the executor, are answered with status 1 and have no effect. Their completion would wait for memory operations that finish only after the release, which the host could then never send. The host releases the SDRAM reset and writes the register again. An MR write already waiting for old-epoch memory operations when PLL B loses lock is not refused, and it is answered only after the relock, with the host commands behind it waiting for it.

FIFO interface
--------------

The port drives the bridge's synchronous 245 FIFO interface from the bridge's 60 MHz clock. Every pin is registered in its I/O cell, so a strobe decided in one host clock reaches the bridge two edges later and the flags and data of an edge are seen three clocks after the strobe that they answer.

The port idles with OE# high and the data bus released. When RXF# is seen low it lowers OE#, and from the next clock asserts RD# while RXF# is seen low and the receive FIFO (16 bytes) has room for every byte that may still be in flight. A byte is taken exactly when RXF# and RD# were both low at its sampling edge, so strobes that reach the bridge after it has emptied are harmless. The read burst ends when a reply is waiting and TXE# is seen low, or when RXF# has been seen high (or the receive FIFO full) for seven clocks. OE# stays low until the last strobe has resolved and is then raised.

The port drives the bus one clock after OE# is high. Writes are strobed one at a time: a byte is strobed only when the previous write has been seen accepted (TXE# low at its edge) or refused. A refused byte is strobed again once TXE# has been seen low, after an extra wait that steps through 0, 1 and 2 clocks, so no TXE# pattern can let a later byte pass a refused one, and no pattern that repeats every few edges can starve a byte. The write rate is at most one byte every three clocks (20 MB/s). The port releases the bus when the transmit FIFO (16 bytes) is empty, or when TXE# is high and there are bytes to read, and lowers OE# one clock later at the earliest. SIWU# is held high.

Register map
------------

Registers are 32 bits wide at byte addresses. The low two address bits are ignored. Reads of unmapped addresses and of write-only registers return 0, and writes to them and to read-only registers are ignored. Bits above a register's width read as 0. Writes to a GO register start a table command, and the write completes only when the unit has applied it. The register bus runs on the core/2 clock, and the command units take a GO only in cycles where the divider's phase is asserted.

========== =============== ====== ============ =============================================================
Address    Name            Access Reset        Meaning
========== =============== ====== ============ =============================================================
0x0000     ID              RO     0x41524E31   identification
0x0004     SCRATCH         RW     0            scratch
0x0008     STATUS          RO                  [1:0] PLL locks, [7:4] link up per port
0x000C     GATE_ENABLE     RW     0x3FF        [3:0] parser, [7:4] builder, [8] atomic executor, [9] trace, each 0 to let the gate close while its unit is idle
0x0010     ECC_INJECT      RW     0            [7:0] single, [15:8] double error, bit k on every word that a pipeline
                                               write stores into ring column k
0x0100+16p PORT_MAC_HI     RW     0            port p MAC address bits 47 to 32
0x0104+16p PORT_MAC_LO     RW     0            port p MAC address bits 31 to 0
0x0108+16p PORT_IP         RW     0            port p IPv4 address
0x0200     QPC_EPSN        RW     0            [23:0] expected PSN for the next QP command
0x0204     QPC_PORT        RW     0            [1:0] port for the next QP command
0x0208     QPC_GO          WO                  [7:0] QP, [10:8] operation: 1 rearm, 2 set error, 3 reset
0x0300     MR_RKEY         RW     0            rkey; bits 7 to 0 must equal the MR index
0x0304     MR_VA_LO        RW     0            MR virtual base, low word
0x0308     MR_VA_HI        RW     0            MR virtual base, high word
0x030C     MR_LENGTH       RW     0            MR length in bytes
0x0310     MR_PHYS         RW     0            host physical base address
0x0314     MR_ACCESS       RW     0            [0] remote read, [1] remote atomic
0x0318     MR_GO           WO                  [7:0] MR index, [8] enable; the MR generation steps on every write
0x0400     CONN_MAC_HI     RW     0            requester MAC address bits 47 to 32
0x0404     CONN_MAC_LO     RW     0            requester MAC address bits 31 to 0
0x0408     CONN_IP         RW     0            requester IPv4 address
0x040C     CONN_QPN        RW     0            [23:0] requester QP number
0x0410     CONN_SPORT      RW     0            [15:0] UDP source port of responses
0x0414     CONN_GO         WO                  [7:0] QP
0x0500     MDIO_CMD        WO                  [4:0] register, [9:5] PHY, [10] read, [31:16] write data
0x0504     MDIO_STATUS     RO     0            [0] busy, [31:16] read data
0x0508     PHY_RESET       RW     0            [3:0] PHY reset asserted (phy_reset_n low)
0x0600     TRACE_CONTROL   RW     0            trace control
0x0604     TRACE_START     RW     0            start trigger
0x0608     TRACE_STOP      RW     0            stop trigger
0x060C     TRACE_COUNT     RW     0            events to capture
0x0610     TRACE_MASK_*    RW     0            code masks of streams 0 to 2, at 0x0610, 0x0614 and 0x0618
0x061C     TRACE_FILTER    RW     0            QP filter
0x0620     TRACE_STATUS    RO     0x8          trace state, flags and drop total
0x0624     TRACE_POINTER   RO     0x7000000    host address of the next trace stripe
0x0700     AGING_TIMEOUT   RW     0            [14:0] ring-entry aging timeout in 64 µs ticks of the QP's port, 0 off
0x0800+4i  COUNTER[i]      RO     0            event counters, i from 0 to 96
0x0A00+4i  ECC_COUNT[i]    RO     0            [15:0] corrected, [31:16] uncorrectable errors of memory kind i,
                                               i from 0 to 7
========== =============== ====== ============ =============================================================

The fields of the trace registers are given in the trace capture chapter. The host program reads this map, with a name for every counter and ECC count, from ``host/registers.tsv``, and the lint check ``scripts/check_registers.py`` compares that table with the register decode of the RTL and with the register, counter and ECC tables of this manual (bring-up chapter).

MDIO
----

A write to MDIO_CMD starts a clause 22 frame on mdc and mdio: 32 preamble ones, start 01, opcode 01 (write) or 10 (read), PHY and register addresses, turnaround and 16 data bits. MDC runs at the register bus clock divided by 12 (2.08 MHz, below the 2.5 MHz limit), and MDIO changes with the falling edge of MDC. In a read frame the port releases MDIO for the turnaround and samples the PHY's data on the rising edges of MDC. MDIO_STATUS shows busy until the frame ends and then holds the read data. A write to MDIO_CMD while a frame is in progress completes when the new frame starts.

Counters
--------

Counters count up and wrap at 2^32. They are cleared by the reset of the domain that owns them. Indices 82 to 93 are reserved and read 0. The counters of the validator (52 to 63), the scheduler (64 to 71) and the atomic executor (72 to 75) add an event in the cycle after it, from a register in their unit, and the executor's clock gate stays open until its last event is counted.

======== ===============================================================================
Index    Counter
======== ===============================================================================
6p+0     port p frames received with a good FCS
6p+1     port p frames dropped whole by the receive bridge
6p+2     port p frames with a bad FCS or framing
6p+3     port p frames sent
6p+4     port p frames discarded at link loss
6p+5     port p link-down events
24+4p+0  port p headers queued by the parser
24+4p+1  port p frames dropped for address, format or opcode
24+4p+2  port p frames dropped for a bad ICRC
24+4p+3  port p frames dropped for a full header queue
40+3p+0  port p response packets built
40+3p+1  port p packets dropped after a memory error
40+3p+2  port p packets dropped at link loss
52       headers accepted
53       new reads
54       new atomics
55       duplicates matched
56       duplicates without a match (dropped)
57       PSN sequence error NAKs
58       gap requests dropped after the first
59       invalid request NAKs
60       remote access error NAKs
61       requests dropped for a QP not ready or on the wrong port
62       ring ECC single errors corrected
63       ring ECC double errors
64       packets issued
65       cursor rewinds
66       duplicates at or after the cursor (dropped)
67       remote operational error NAKs
68       remote access error NAKs for a changed MR generation
69       ACK and NAK packets
70       atomic acknowledge packets
71       descriptor reads
72       atomics executed
73       atomic memory operations reissued after an error
74       atomics held behind another to the same address
75       atomic memory errors
76       device A reads
77       device B reads
78       device A writes
79       device B writes
80       memory errors
81       refreshes
94       ring entries aged
95       aging stamp words found with a double error (each rewritten)
96       aging answers not recorded, because they met a lookup or another QP's command
======== ===============================================================================

A frame counts as sent (6p + 3) only when its end is reported to the core while the link is up. Every frame still queued when the port goes down counts as discarded at link loss (6p + 4), a frame that then still leaves whole included, so each queued frame is counted once in one of the two unless the link is back before such a frame's end is reported. Counter 52 counts parser headers only, not the host QP commands and QP-error reports that enter the validator as pseudo-headers. Counter 69 counts acknowledge packets (opcode 0x11), which are every NAK, and not read responses that carry an AETH.

ECC counts
----------

Each ECC_COUNT register holds one pair of 16-bit counters for one kind of memory, corrected errors in bits 15 to 0 and uncorrectable errors in bits 31 to 16. They saturate at 0xFFFF instead of wrapping, so a storm of errors never reads as a small count. Both halves are sampled in one cycle. They are cleared by the core reset. The rule for which reads count, and the action on an uncorrectable error, are given in the memory errors section of the specification. The ring's errors are in counters 62 and 63, which count every valid entry of a pipeline read and every descriptor read.

===== ================================================================================
Index Memories
===== ================================================================================
0     header queues of the four parsers
1     QP state table
2     MR table and the two generation copies of the validator
3     scheduler context and connection tables and the active-QP lists
4     atomic executor command queue
5     payload buffers of the four builders
6     trace FIFO, three banks
7     stamp table of the ring-entry aging
===== ================================================================================

The four parsers share one pair and so do the four builders. A count per port would cost six more pairs and a wider read path for no action that differs by port, and a failing payload buffer still shows in its port's counter 40 + 3p + 1. Each parser and builder runs on its own gated clock and sends its events as toggles, which the core counts on the ungated clock, so a gate that closes right after an event never has it counted twice.

