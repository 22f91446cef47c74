=========
Interface
=========

The top level, arouca_top, has the board clock and button, three LEDs, the PHY management pins, four RGMII ports, two SDRAMs and the USB FIFO bridge. This chapter gives what is seen at these ports and in the registers. The responder rules behind it are those of the specification chapter, and the pin numbers, drive settings and interface timing those of the pin chapter.

Top-level ports
===============

"During reset" gives the value of an output while the domain that drives it is in reset, and for a bidirectional pin whether it is driven.

Board
-----

=========== ===== ========= ========= ======================= ==================================================
Port        Width Direction Standard  During reset            Meaning
=========== ===== ========= ========= ======================= ==================================================
clk25       1     in        LVCMOS33                          25 MHz reference of both PLLs
button_n    1     in        LVCMOS33                          low resets every domain (pull-up)
led[0]      1     out       LVCMOS33  shows the locks (core)  PLL A and PLL B locked
led[1]      1     out       LVCMOS33  0 (core)                link up on all four ports
led[2]      1     out       LVCMOS33  0 (core)                heartbeat, 0.34 s per half
=========== ===== ========= ========= ======================= ==================================================

An LED is lit by 1.

PHY management
--------------

=============== ===== ========= ========= ======================= ==========================================================
Port            Width Direction Standard  During reset            Meaning
=============== ===== ========= ========= ======================= ==========================================================
phy_mdc         1     out       LVCMOS25  0 (core)                MDIO clock, toggles only during an MDIO_CMD transfer
phy_mdio        1     inout     LVCMOS25  not driven (core)       MDIO data (pull-up)
phy_rst_n[3:0]  4     out       LVCMOS25  0 (power-on, button)    PHY reset of port p on bit p, low while PHY_RESET bit p
                                                                  is set
=============== ===== ========= ========= ======================= ==========================================================

A software core reset clears PHY_RESET and so releases the PHY resets. Only power-on and the button hold the PHYs in reset.

RGMII
-----

The bits of port p are rgmii_rxd[4p+3:4p] and rgmii_txd[4p+3:4p], and bit p of each single-bit vector.

=============== ===== ========= ========= =========================== ======================================================
Port            Width Direction Standard  During reset                Meaning
=============== ===== ========= ========= =========================== ======================================================
rgmii_rxc       4     in        LVCMOS25                              receive clock of port p, 125 MHz
rgmii_rxd       16    in        LVCMOS25                              receive data, both edges
rgmii_rx_ctl    4     in        LVCMOS25                              RX_DV on the rising edge, RX_DV xor RX_ER on the falling
rgmii_txc       4     out       LVCMOS25  running (transmit)          transmit clock, tx_clk forwarded through an output DDR
                                                                      cell, low while PLL A is not locked
rgmii_txd       16    out       LVCMOS25  0 (transmit)                transmit data, both edges
rgmii_tx_ctl    4     out       LVCMOS25  0 (transmit)                TX_EN on the rising edge, TX_EN xor TX_ER on the falling
=============== ===== ========= ========= =========================== ======================================================

The links run at 1 Gb/s only. A port counts as link down when the in-band status of its receive interface reports no link or another speed, and when its receive clock stops. A frame being sent when the port goes down is cut short with one error byte (TX_ER) unless its last word has already left the transmit crossing, and the frames queued behind it are discarded.

SDRAM
-----

Device A uses the ports named sda, device B those named sdb.

=============== ===== ========= ========= =========================== ==================================================
Port            Width Direction Standard  During reset                Meaning
=============== ===== ========= ========= =========================== ==================================================
sdX_clk         1     out       LVCMOS33  running (SDRAM)             sdram_clk_shift, 125 MHz, low while PLL B is not
                                                                      locked
sdX_cke         1     out       LVCMOS33  0 (SDRAM)                   clock enable
sdX_cs_n        1     out       LVCMOS33  1 (SDRAM)                   chip select
sdX_ras_n       1     out       LVCMOS33  1 (SDRAM)                   command
sdX_cas_n       1     out       LVCMOS33  1 (SDRAM)                   command
sdX_we_n        1     out       LVCMOS33  1 (SDRAM)                   command
sdX_ba          2     out       LVCMOS33  0 (SDRAM)                   bank
sdX_a           13    out       LVCMOS33  0 (SDRAM)                   address
sdX_dqm         4     out       LVCMOS33  1111 (SDRAM)                byte masks, bit i for DQ[8i+7:8i]
sdX_dq          32    inout     LVCMOS33  not driven (SDRAM)          data
=============== ===== ========= ========= =========================== ==================================================

The parameter SDRAM_INIT_CYCLES (default 12,500) sets the power-up wait of the initialization in sdram_clk cycles (100 µs). Commands follow the SDR SDRAM protocol at CAS latency 3 with bursts of at most one 512-byte stripe. Host memory is mapped onto the devices as the specification chapter gives.

USB FIFO
--------

=============== ===== ========= ========= =========================== ==================================================
Port            Width Direction Standard  During reset                Meaning
=============== ===== ========= ========= =========================== ==================================================
usb_clk         1     in        LVCMOS33                              60 MHz clock output of the FIFO bridge
usb_data        8     inout     LVCMOS33  not driven (host)           FIFO data
usb_rxf_n       1     in        LVCMOS33                              receive FIFO has data (pull-up)
usb_txe_n       1     in        LVCMOS33                              transmit FIFO has room (pull-up)
usb_rd_n        1     out       LVCMOS33  1 (host)                    read strobe
usb_wr_n        1     out       LVCMOS33  1 (host)                    write strobe
usb_oe_n        1     out       LVCMOS33  1 (host)                    bridge output enable
usb_siwu_n      1     out       LVCMOS33  1 (host)                    send immediate, held inactive
=============== ===== ========= ========= =========================== ==================================================

The strobes and the bus drive take their reset levels only at usb_clk edges, so while usb_clk is stopped they keep their last levels, through a button reset too. The bridge must hold no data when its clock restarts after a button reset made while it was stopped, because a read strobe left low takes a byte at the first edge that the reset port does not capture.

.. include:: registers.rst

Behaviour at the ports
======================

Requests
--------

A receive bridge passes a frame to its parser only after a good FCS, and drops whole frames that find no room on the core side (counter 6p + 1). A frame is taken only if its receive clock runs for 5 cycles after the cycle of its last FCS byte, and is otherwise lost without a count. A frame that starts before the receive crossing has reopened after the port's link comes up (STATUS bit 4 + p) is dropped whole and counted in 6p + 1. The crossing reopens after its flush, 0.25 µs after the link comes up plus one core cycle for every word that it held at the link loss, for example 7.8 µs after a stopped receive clock has cut a frame of maximum length. The parser drops every frame outside the RoCE v2 subset of the specification chapter (counter 24 + 4p + 1) or with a bad ICRC (counter 24 + 4p + 2), and queues one header per accepted request (counter 24 + 4p + 0). A full header queue drops the frame (counter 24 + 4p + 3).

Every queued header is accepted by the validator (counter 52) and is handled by the decision of the responder rules. Its outcome is visible at the ports as one of the following, and in the counters of the register chapter:

============================================ ====================================================================
Outcome                                      Seen at the ports
============================================ ====================================================================
new read                                     COUNT read response packets in PSN order, after every earlier answer
                                             of the QP
new atomic                                   one atomic acknowledge with the original value, after every earlier
                                             answer of the QP, and host memory changed once
duplicate before the cursor                  the answers of the QP again from the duplicate's PSN on
duplicate at or after the cursor             nothing extra
duplicate without a match                    nothing
duplicate whose match is aged                nothing (counted with the duplicates without a match)
first gap request                            a PSN sequence error NAK with the ePSN, after every earlier answer
later gap request                            nothing
invalid or remote access request             the NAK, after every earlier answer, then nothing more for the QP
                                             until it is rearmed
request to a QP not ready or on another port nothing
============================================ ====================================================================

Responses
---------

The responses of one QP leave its port in PSN order from the cursor. They repeat only after a rewind by a duplicate, and the scheduler may send one packet of an entry that a new request is overwriting, which the requester has already completed. QPs on one port are interleaved packet by packet. A response is sent by its own port only, so a port that loses its link or is in reset stops no other port, and its QPs recover through duplicates once the link is back.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as follows, or the order is free and either outcome is correct.

============================================================ ====================================================================
Meeting                                                      Outcome
============================================================ ====================================================================
two atomics to one 8-byte address, from one QP or several,   executed in the order the validator accepts their headers, each
on any ports                                                 exactly once, each returning the value that the previous one left.
                                                             The order between ports is the acceptance order, which is free.
atomics to different addresses                               independent (atomic addresses are 8-byte aligned, so two are equal
                                                             or disjoint)
headers of two ports in the same cycle                       accepted one per even cycle in round-robin order over ports 0 to 3,
                                                             the host QP command and the QP-error port, starting after the last
                                                             winner, so the order between ports is free
two headers of one QP                                        accepted in the order of the port's header queue, at least 12 cycles
                                                             apart
a header of a QP on a port other than its own                dropped (counter 61)
duplicate arriving while its original is still answered      at or after the cursor: dropped (counter 66) and the answer goes on,
                                                             before the cursor: rewind (counter 65)
duplicate of an atomic not yet acknowledged                  dropped (counter 66) while the cursor is on the atomic, before or
                                                             after its result write, and the acknowledgement is sent once with
                                                             the saved result. A duplicate whose cycle 11 follows the
                                                             acknowledgement rewinds and gets the saved result again.
rearm (or set error) racing a header of the same QP          handled in the validator's acceptance order. A header accepted first
                                                             is handled under the old state, and its pending answers may be cut
                                                             by the rearm. A header accepted after the rearm is handled under the
                                                             new state. Every header that arrives after the host has received the
                                                             QPC_GO reply is handled under the new state.
QP-error report of the scheduler accepted before a rearm of  the QP goes to error, then the rearm sets it ready, and the rearmed
that QP (in an earlier even cycle)                           QP answers
QP-error report and a rearm of that QP at the arbiter in one one of them is accepted in round-robin order. A report accepted first
cycle                                                        is handled before the rearm. A report that loses is held by the
                                                             interlock and dropped in the rearm's cycle 11. Either way the rearmed
                                                             QP is ready and answers.
QP-error report made before the rearm's cycle 11 and not     dropped in the rearm's cycle 11 and never accepted, so the rearmed QP
accepted before its cycle 0                                  stays ready. The NAK that raised the report was sent.
QP-error report made after the rearm's cycle 11              from a packet of the rearmed QP, accepted as usual: QP to error
QP-error report and a set error or reset of that QP          as with a rearm. A report not accepted before the command's cycle 0 is
                                                             dropped, so a reset QP stays in the reset state.
damaged scheduler apply (uncorrectable context row, or       the QP sends no packet after the damaged apply but the owed remote
connection row) racing commands of the same QP               operational error NAK at the cursor PSN, at its next turn (counter
                                                             67, ECC_COUNT 3 uncorrectable half counted once per damaged read).
                                                             Headers accepted before the report reaches the validator are
                                                             classified as usual and answered by nothing. After the report every
                                                             header is dropped (counter 61) until the host rearms the QP.
owed NAK racing a rearm or reset of the QP                   a REARM or ERROR applied before the owed turn drops the NAK, and
                                                             none is sent. One applied after it finds the report dropped or
                                                             accepted, as in the rows above.
executor command with an uncorrectable word, and other       the damaged command makes no memory access and its QP gets the owed
atomics                                                      remote operational error NAK at the cursor PSN (counter 67, ECC_COUNT
                                                             4 uncorrectable half). Every other atomic, of any QP and on the
                                                             same address too, executes in acceptance order, each returning the
                                                             value that the previous executed one left.
duplicate of an atomic whose command was damaged             dropped or answered by nothing, because no result is ever saved for
                                                             it. The QP ends in error.
rearm while atomics of the QP are in flight                  the rearm waits until the executor holds none, so no old result
                                                             reaches the rearmed QP. While the SDRAM domain is in reset it
                                                             is refused instead (host port and registers chapter)
MR write racing a read                                       the read sends the packets checked before the MR write with the old
                                                             translation, all of them fetched before the write completes, and
                                                             stops at the first packet checked after it with a remote access
                                                             error NAK (counter 68). A read whose MR is written in its cycles 2
                                                             to 10 sends no packet, and one accepted in the cycle of the write or
                                                             later is checked against the new MR. Which packet is the first later
                                                             one is free.
MR write racing an atomic                                    an atomic accepted before the write executes with the translation
                                                             that it read in its cycle 1, which is the old one, before the MR
                                                             write completes. One accepted in the cycle of the write or later is
                                                             checked against the new MR.
MR write, then host window access to the old MR's memory     the access is executed after the MR write completes, so no response
                                                             of the old MR carries data that it writes and no atomic of the old
                                                             MR changes it
read and atomic on the same 8 bytes                          the read returns the 8 bytes from before or from after the atomic,
                                                             never a mix (free)
host window write and atomic on the same 8 bytes             each takes effect once, in either order (free). A host write that
                                                             reaches the memory bridge after the atomic's read request waits
                                                             until the atomic's write is acknowledged, or until its read shows
                                                             a failed compare, and the atomic returns the value from before the
                                                             host write. A host write granted first is seen by the atomic's read
host window write and a read on the same bytes               each 4-byte word of a response holds the value from before or after
                                                             the write (free), and the words of one packet may differ in this
host window read and a trace stripe on the same address      the read returns the word from before or after the stripe (free).
                                                             Records are whole only after capture has stopped and TRACE_STATUS
                                                             shows the spill drained
host window write into the trace region                      lands when, two core cycles before its grant, ARM was clear and
                                                             TRACE_STATUS showed state 0 with the drained bit set. Otherwise it
                                                             is answered with status 1, not issued, and the word keeps its value
host window write into the trace region and a TRACE_CONTROL  never meet, because the host port executes commands in order. A
write that sets ARM                                          window write sent before the register write is decided with ARM
                                                             clear and lands ahead of every stripe of the new capture, which
                                                             overwrites it. One sent after the register write's reply is refused
host window write into the trace region just after ARM is    refused until the last partial stripe has been spilled and
cleared                                                      TRACE_STATUS shows drained, so the host waits for state 0 with
                                                             drained set before it writes the region
CONN_GO racing responses of the same QP                      packets issued before the write use the old connection values and
                                                             later ones the new (free for packets in flight)
counter read or write racing an increment                    a read returns a consistent 32-bit value, from before or after
                                                             (free), and two counters are never read together. Counters are
                                                             read-only, so a write to one is ignored and never meets an update.
a reset of one domain in mid-traffic                         as the clocks and resets chapter gives for that domain
register write and a core reset                              the write is applied at most once. Reply status 0 means it is in
                                                             effect, status 1 that the reset cut it off and it left no effect in
                                                             the core (host protocol above)
host window write and a core reset                           the write is issued at most once. Reply status 0 means the word
                                                             holds the value written, status 1 that the reset cut the write off
                                                             and the word holds its old value or the value written, and the
                                                             write is not issued after the reset (host protocol above)
gate close request and a gated unit with work                the gate closes only once the unit is idle. A lane word or packet
                                                             offered while the gate is closed is taken one cycle later than with
                                                             the gate open, and a command or return beat without a ready opens
                                                             the gate for its own cycle
trace stripe and an SDRAM reset                              a stripe that the reset keeps from host memory counts as dropped,
                                                             and the stripes are written again from its address, with a gap
                                                             marker for the lost records (trace chapter)
duplicate of an entry that the sweep marks aged              dropped (counter 56) if the mark is written by the end of the
                                                             header's cycle 5, otherwise handled as a match (free)
AGING_TIMEOUT write racing duplicates                        a duplicate whose cycle 6 ends after a write of 0 is not dropped
                                                             as aged. Marks set under an older nonzero value stay.
port outage while its QPs have answered entries              none of them ages during the outage, however long
last packet of an entry and a new request taking its slot    the answer applies to the old entry, and the new entry can age only
                                                             after its own answer
duplicate rewinding onto an aged entry                       the duplicate clears the mark with the answered state, and the
                                                             replay's answer starts a new age
============================================================ ====================================================================
