Specification
=============

The image holds the chip's responder read and atomic service engine and the prototype parts that stand in for the chip's ports and host interface. Four gigabit RGMII ports carry RoCE v2 requests in and responses out. A validator classifies every request against per-QP state and a ring of eight recent requests, a scheduler answers each QP's ring in order and builds read responses at a 1,024-byte path MTU, and an atomic executor performs compare and swap and fetch and add on host memory exactly once per request. Two 32-bit SDR SDRAMs stand in for host memory behind PCIe, and a USB 2.0 FIFO bridge gives the host a register bus and a window into host memory.

The chip RTL runs on the 50 MHz core clock and keeps the chip's cycle counts exactly. Only the prototype parts (the RGMII MACs with their speed bridges, the SDRAM controllers with address translation, the FIFO side of the host port, the PLLs and the I/O cells) may differ from the chip in timing. The chip RTL reaches SRAMs, clock gates and dividers only through wrappers with an ASIC face and an FPGA face. On the FPGA face every gate and divider is an enable on the core clock, and every SRAM wrapper keeps its macro's read latency and ECC.

Units
-----

============================================================ ===== =============== ======== ========= ============================================
Unit                                                         Count Clocks          Chip RTL LUT4      Block RAMs
============================================================ ===== =============== ======== ========= ============================================
RGMII MAC with speed bridges                                 4     rx_clk[p],      no       9,600     16 (2 receive and 2 transmit frame FIFO
                                                                   tx_clk, core                       each)
Receive parser, ICRC check                                   4     core (gated)    yes      8,000     4 (one header queue each)
Response builder, segmentation, ICRC                         4     core (gated)    yes      8,800     16 (one 512 × 144 payload buffer each)
Validator, rings, QP context, MR table, duplicate search     1     core            yes      9,500     80 (64 ring, 16 QP state, connection and MR
                                                                                                      tables)
QP scheduler and fetch engine                                1     core            yes      4,500     4 (active-QP list per port)
Atomic executor                                              1     core (gated)    yes      1,800     1 (command queue)
SDRAM controller and translation                             2     sdram_clk, core no       4,400     8 (4 each)
Trace capture and trigger                                    1     core (gated)    yes      4,000     24 (trace FIFO)
Host port and register bus                                   1     host_clk,       register 3,500     2
                                                                   core/2          bus only
Total                                                                                       54,100    155 of 208 (75%)
============================================================ ===== =============== ======== ========= ============================================

The LUT4 figures are estimates. Most of the validator's share is the ring decode: 32 (72,64) SECDED decoders of about 170 LUT4 each, about 5,500 LUT4 in all. The design uses no multipliers, and synthesis must report no MULT18X18D and no ALU54B.

Ring-entry aging adds 1,046 LUT4 (828 LUT4 and 109 CCU2C), 381 flip-flops and three EBRs to the validator synthesized alone, 9.0% of its 11,666 LUT4 there and 11.0% of its estimate (runs/aging.md).

Data paths
----------

=========================================== ============================ ================ =================================
Path                                        Width                        Clock            Capacity
=========================================== ============================ ================ =================================
RGMII receive and transmit, per port        4 bits, both edges           125 MHz          125 MB/s each way
core lane, bridge to parser, per port       32 bits                      core             200 MB/s
core lane, builder to bridge, per port      32 bits                      core             200 MB/s
core, four lanes                            128 bits                     core             800 MB/s each way
header record, parser to validator          293 bits                     core             one header per two cycles
scheduler command, validator to scheduler   306 bits                     core             one per two cycles
atomic command, validator to executor       174 bits                     core             one per two cycles
packet command, scheduler to builder        269 bits per port            core             one per cycle
fetch request, scheduler to memory bridge   27-bit address, 6-bit beats, core             one per cycle
                                            12-bit tag
read return, memory bridge to builders      128-bit beat, tag, beat      core             800 MB/s
                                            number
atomic memory request and response          64 bits                      core             one per cycle
host window                                 32 bits                      core             one per register transfer
trace spill                                 128 bits                     core             one record per cycle
SDRAM device                                32 bits                      sdram_clk        500 MB/s peak each
USB FIFO                                    8 bits                       host_clk         60 MB/s peak
=========================================== ============================ ================ =================================

The record formats are defined in the internal formats chapter. A fetch request never crosses a 512-byte stripe, so each request reaches one device. A 1,024-byte packet becomes two requests when it is aligned to a stripe and three when it is not.

Sizes and margins
-----------------

Frames on the wire
~~~~~~~~~~~~~~~~~~

Every frame carries 24 bytes on the wire beyond its Ethernet header and payload: preamble and SFD (8), FCS (4) and the interframe gap (12).

====================================== ================================================ ========== ===============
Frame                                  Headers and payload                              Frame      On the wire
====================================== ================================================ ========== ===============
RDMA READ request                      14 + 20 + 8 + 12 BTH + 16 RETH + 4 ICRC          74         98
atomic request                         14 + 20 + 8 + 12 + 28 AtomicETH + 4              86         110
read response, middle                  14 + 20 + 8 + 12 + 1,024 + 4                     1,082      1,106
read response, first, last or only     as middle, + 4 AETH                              1,086      1,110
acknowledge or NAK                     14 + 20 + 8 + 12 + 4 AETH + 4                    62         86
atomic acknowledge                     14 + 20 + 8 + 12 + 4 + 8 AtomicAckETH + 4        70         94
====================================== ================================================ ========== ===============

The shortest frame of the subset is 62 bytes before the FCS, so no frame is ever padded.

Response goodput
~~~~~~~~~~~~~~~~

Goodput is the unique response payload delivered in order to the requester per second. At 1 Gb/s a port moves 125 MB/s, and a middle packet carries 1,024 payload bytes in 1,106 bytes of wire time, so the ceiling is 125 × 1,024 / 1,106 = 115.7 MB/s per port and 463 MB/s for four ports. The release run must show at least 95% of it on every port, 0.95 × 125 × 1,024 / 1,106 = 109.95 MB/s (109.946, rounded up). The AETH of the first and last packet lowers the ceiling for a read of 16 packets to 115.68 MB/s and for a read of one or two packets to 115.3 MB/s. The release run uses reads of whole multiples of the MTU, and other mixes are reported against the ceiling of their own mix.

Header rate
~~~~~~~~~~~

A port delivers at most 125 MB/s / 98 B = 1.28 million read requests per second, and four ports 5.10 million, one every 9.8 core cycles. The validator accepts one header every two core cycles (25 million per second), a margin of 4.9. Two headers of one QP are accepted at least 12 cycles apart because of the QP interlock, which allows 4.17 million per second per QP, more than one port can deliver. Atomic requests arrive at up to 1.14 million per second per port and 4.55 million for four ports.

Core width
~~~~~~~~~~

A 32-bit lane carries 200 MB/s at 50 MHz against the port's 125 MB/s, and the 128-bit core carries 800 MB/s each way against 500 MB/s of line rate. The read-return bus carries 800 MB/s against 463 MB/s of payload. Each builder's payload buffer is written 128 bits a cycle, so one builder can take a whole packet as fast as both devices return it.

Payload buffer
~~~~~~~~~~~~~~

A builder's payload buffer is one 512 × 144 memory, two (72,64) words and 16 data bytes a row. A 1,024-byte packet that starts at byte offset o within a row spans ceil((o + 1,024) / 16) rows, which is 65 for every o other than 0. The buffer therefore holds seven slots of 65 rows (455 rows), not eight. At 1,106 bytes per 8.85 µs, seven slots cover 62 µs from fetch issue to the end of transmission.

SDRAM budget
~~~~~~~~~~~~

Each device is 16M × 32 at 125 MHz, 500 MB/s at its peak. The two give 1,000 MB/s and, at an assumed 70% efficiency, 700 MB/s.

=========================================== ============ ==============================================
Load                                        MB/s         Basis
=========================================== ============ ==============================================
read payload, four ports                    463          goodput ceiling
trace spill                                 100          6.25 million 16-byte records per second
host window                                 40           USB 2.0 FIFO, sustained
atomics                                     80           1.0 million per second, 20 device cycles of
                                                         4 bytes each
total                                       683          of 700, a margin of 17 MB/s
=========================================== ============ ==============================================

An atomic reads and writes one 8-byte word on one device. With activate, CAS latency 3, turnaround, write recovery and precharge it occupies the device for about 20 cycles, the transfer time of 80 bytes. The headroom after payload, trace and host window is 97 MB/s, which fits 1.2 million atomics per second. The executor therefore starts at most one atomic every 50 core cycles (1.0 million per second), counted from the previous start. Atomics beyond this rate hold their executor credits longer, a port whose head header is an atomic without a credit is skipped while the other sources go on, and its header queue and then its receive bridge fill and drop whole frames, counted.

Trace spill
~~~~~~~~~~~

Trace records are 16 bytes. The spill writes at most 100 MB/s, 6.25 million records per second, into the top 16 MiB of host memory, which holds 16,777,216 / 100 MB/s = 168 ms of capture (at least 160 ms is required). Four ports at full header rate with three event kinds enabled produce 15.3 million records per second (245 MB/s). Records beyond the spill rate are dropped and counted, a gap marker takes their place, and the trace unit never holds the core.

Ring
~~~~

The ring RAM is split into eight columns, one per entry slot. Column k holds entry k of all 256 QPs, 256 rows of 288 bits (four (72,64) words), in eight EBRs of 512 × 36 side by side, so the ring takes 64 EBRs. A read of one QP presents the QP number to all eight columns and returns all eight entries together.

A read has at most 65,535 packets (64 MiB). A QP's ring therefore spans at most 8 × 65,535 = 524,280 PSNs, far below the 2^23 that separates duplicates from gaps, so every entry that can still be matched is classified as a duplicate.

Lookup pipeline
---------------

The validator accepts at most one header every second core cycle, and only on even cycles of a free-running parity bit that is 0 after reset. Six sources compete round-robin: the four parser header queues, the host QP command port and the scheduler's QP-error port. The host and QP-error commands enter the pipeline as pseudo-headers, so they pass the same interlock as headers.

A source is skipped in a cycle, without holding the others, when:

- a header or pseudo-header of the same QP is in pipeline cycles 1 to 10 (interlock),
- its head is an atomic and no executor credit is free,
- it is a rearm and the executor holds an atomic of that QP, counted from the atomic header's acceptance until its credit is returned.

The arbiter uses the credit count and the per-QP atomic count as registered at the start of the cycle. EXEC_CREDITS credits exist after reset. An atomic header takes one at acceptance, whatever its class turns out to be. The executor returns it (atm_credit_return) after the result write, and the validator returns it itself in cycle 12 when the header issues no atomic command (duplicate, gap, NAK or drop).

================ ==============================================================================================
Cycle            Work
================ ==============================================================================================
0                arbitrate, check the interlock, credit and rearm guard, accept
1 to 2           read the QP state and the MR entry (rkey[7:0]) through the wrapper (latency 2)
3                classify the PSN, check rkey, MR enable, bounds, access right, QP state and port, translate the
                 address, present the QP to the eight ring columns
4 to 6           ring read with full ECC decode of all eight entries (wrapper latency 4, data in cycle 7)
7                eight range compares (PSN − entry PSN) mod 2^24 < entry COUNT over the valid entries
8                age-ordered pick, youngest match first, entries with a double error in any word excluded,
                 the pick dropped when its entry is aged, and a read of the pipeline's copy of the MR
                 generations at the picked entry's MR
9                decide the action, reading the scheduler's answered-once pointer (ans_ptr) combinationally
10               write the QP state and, for a new request, the ring entry (words 0 to 3, word 3 zero),
                 and set GEN_OK: for a duplicate the picked entry's generation equals the current one,
                 for a new request its MR was not written since its cycle 1
11               scheduler command (cmd_valid)
12               issue: first memory request of the first packet (fetch_valid) for a new or replayed read,
                 atomic command (atm_valid) for a new atomic, or packet command (pkt_valid) for a NAK or a
                 saved atomic result
================ ==============================================================================================

The 12 cycles hold for every accepted header that issues, hit or miss, when the port's scheduler has nothing ahead of it (no QP active on the port and no packet in progress), a builder slot is free and the fetch engine is ready. The scheduler issues in cycle 12 from the entry carried by the command, since a descriptor read could not return in time.

The ring RAM ports are slotted by cycle parity. Because acceptance is on even cycles, cycle 3 is always odd and cycle 10 always even.

========== ========================================== ==============================================
Port       Even cycles                                Odd cycles
========== ========================================== ==============================================
read       scheduler descriptor reads                 pipeline cycle 3
write      pipeline cycle 10 (all four words)         executor result writes (word 3 by wmask)
========== ========================================== ==============================================

A read and a write of one ring row in the same cycle give undefined data, so two holds keep them apart. An executor result write waits for the next odd cycle while a header of the same QP is in cycle 3, and a scheduler descriptor read waits for the next even cycle while cycle 10 writes the same QP's entry in that column. A result written while a header of the same QP is in cycles 5 to 9 is also copied into that header's entry copy (word 3, clearing its error flag), so a duplicate that rewinds to the atomic in cycle 11 carries the saved result.

The pipeline never writes scheduler state itself. It sends a command that the scheduler applies in cycle 11 to its own current state, after that cycle's packet issue and done notification. Progress made by the scheduler between the validator's read of ans_ptr and cycle 11 is therefore never lost.

Host commands against a header in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interlock holds a host QP command (rearm, set error or reset) while a header of its QP is in cycles 1 to 10, so the command is accepted in cycle 12 of the header at the earliest. The table follows a header H and a command Q of the same QP as if Q were accepted in an even cycle k of H, 2 ≤ k ≤ 10, which is what a validator without the interlock on host commands would do.

=============== ====================================================== ==================================================
Cycle of H      H                                                      Q, accepted in cycle k of H
=============== ====================================================== ==================================================
1 to 2          reads the QP state and MR entry                        not yet accepted
k + 1 to k + 2                                                         reads the QP state (odd edge), before H's write
                                                                       for k up to 8 and after it for k = 10
10              writes the QP state (new request, gap NAK, access or
                invalid NAK) or nothing (duplicate, gap drop, QP not
                ready), and the ring entry of a new request
11              command to the scheduler
12              first issue
k + 10                                                                 writes the QP state
k + 11                                                                 REARM or ERROR command to the scheduler
=============== ====================================================== ==================================================

H reads the state before Q in both cases, Q writes it after H, and the scheduler receives H's command before Q's, which is the acceptance order either way. A rearm writes every field from QPC_EPSN and QPC_PORT and a reset writes zero, so neither uses the state it read. A set error keeps the tail, filled count, ePSN, gap flag and port that it read, so with Q in cycles 2 to 8 it would store the tail and ePSN from before H. The state table is read on odd edges and written on even ones, so the two never meet in one cycle. These fields are read only while the QP is ready (decision step 1 drops every header of a QP that is not), and only a rearm or a reset leaves the error state, each of which overwrites them. An atomic header holds its executor credit from cycle 0, so the rearm guard keeps a rearm out of its cycles 1 to 10 as well. Finding R9 of the design review, a rearm overwritten by the stale write-back of a header of a QP in error, cannot occur in this pipeline, because every QP state write is made in cycle 10 in acceptance order and a header of a QP that is not ready writes nothing.

What the interlock does fix is the cycle of the command. Its REARM or ERROR command reaches the scheduler in cycle 23 of H at the earliest, instead of cycle 13, and the QPC_GO reply follows it. Packets of H that the scheduler loads before the command are sent, so the interlock moves the point at which a rearm or set error cuts H's answer. On a port with nothing ahead of H and free builder slots, the packets of a four-packet read load in cycles 12, 17 and 23 of H. A set error held until cycle 12 of H therefore lets three packets out, and one accepted in cycle 2 would let one out. The requester cannot rely on the cut (interface chapter, requests that meet), but the image matches the chip cycle for cycle, so the core monitor fails on any REARM or ERROR command that comes 12 to 21 cycles after a header of its QP.

Responder rules
---------------

QP state
~~~~~~~~

The validator holds per QP its state (reset, ready or error), the expected PSN (ePSN), the tail T (a 4-bit entry sequence number), the count of entries allocated since the rearm (filled, 0 to 8), the gap flag and the port. Slot k holds a valid entry when it is among the last filled allocations. The scheduler holds per QP the cursor (entry sequence C and packet index P), the answered-once pointer A (4-bit sequence), a result-valid bit per slot, one pending NAK (syndrome and PSN), its own tail Ts and the QP's place on its port's active list.

A core reset leaves every QP in the reset state and every MR disabled. A header for a QP that is not ready is dropped.

Classification
~~~~~~~~~~~~~~

A request is classified by d = (PSN − ePSN) mod 2^24. With d = 0 it is new, with 0 < d < 2^23 it opens a gap, and with d ≥ 2^23 it is a duplicate. All PSN arithmetic is modulo 2^24, so the classes hold across wraparound.

Decision
~~~~~~~~

The decision in cycle 9 takes the first case that applies:

#. QP not ready, or the header arrived on another port than the QP's: dropped (counter 61).
#. New, atomic address not a multiple of 8 or read of more than 65,535 packets: invalid request NAK, QP to error.
#. New, rkey not equal to the MR's, MR disabled, range outside the MR (VA below the MR's VA, or VA + LEN beyond its end) or access right missing: remote access error NAK, QP to error.
#. New, ring full, (T − A) mod 16 ≥ 8: invalid request NAK, QP to error.
#. New otherwise: the request takes slot T mod 8, T and filled step (filled stops at 8), ePSN advances by COUNT = max(1, ceil(LEN / 1,024)) for a read and by 1 for an atomic, and the gap flag is cleared. An atomic issues its atomic command in cycle 12.
#. Gap, flag clear: PSN sequence error NAK carrying the ePSN, flag set.
#. Gap, flag set: dropped (counter 58).
#. Duplicate that matches a valid entry that is not aged: a DUPLICATE command carrying the youngest matching entry.
#. Duplicate without a match, or whose match is aged: dropped (counter 56).

A NAK never advances the ePSN. The PSN of an invalid request or remote access NAK is the request's own PSN.

Ring allocation and the answered-once pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The answered-once pointer A passes an entry when every packet of that entry has been issued at least once. The scheduler sets A = max(A, C) in sequence order whenever the cursor passes an entry, and A never moves back. The ring-full test uses A, not the cursor, so a rewind never makes answered slots busy again. A requester that keeps at most eight requests outstanding has completed the oldest entry before it posts a ninth, so it never sees a ring-full NAK.

Scheduler commands
~~~~~~~~~~~~~~~~~~

============ ============================================================================================
Command      Effect in cycle 11
============ ============================================================================================
NEW_READ,    Ts = s + 1, result-valid of slot s mod 8 cleared, a pending PSN sequence error NAK cleared.
NEW_ATOMIC   If the cursor is on the entry being overwritten (C = s − 8 mod 16) it moves to C = s − 7,
             P = 0, and A follows it. The QP joins its port's active list.
DUPLICATE    q = (PSN − entry PSN) mod 2^24. The position (s, q) is before the cursor when
             (Ts − s) mod 16 > (Ts − C) mod 16, or when s = C and q < P. If so the cursor rewinds to
             C = s, P = q (counter 65) and the QP joins the active list, otherwise the duplicate is
             dropped (counter 66).
NAK          the NAK is recorded as the QP's pending NAK, replacing an earlier one
REARM        C = A = Ts = 0, P = 0, pending NAK and result-valid bits cleared, entry copy, descriptor
             reads in flight and queued QP-error reports of the QP dropped, QP off the active list
ERROR        the QP stops answering, and its entry copy, descriptor reads, pending NAK and queued QP-error
             reports are dropped
============ ============================================================================================

Answering
~~~~~~~~~

Each QP answers its entries in order from the cursor, one packet per turn, and the QPs active on a port take turns round-robin. The scheduler holds a copy of the cursor's entry. A NEW command installs its entry when the cursor is on it at packet 0, and a DUPLICATE that rewinds installs its entry. Otherwise the scheduler reads the descriptor on an even cycle, tags the read with the entry sequence and uses the data only if the cursor is still on that sequence four cycles later. In the cycles between the overwrite of an entry (cycle 10 of a new request) and the cursor move (cycle 11), one more packet can be issued from the copy of the old entry. The requester has completed that entry, so it treats the packet as a duplicate.

A read packet first checks the MR generation stored in the entry against the MR table. A changed generation sends a remote access error NAK at that packet's PSN, ends the entry and puts the QP in error through the QP-error port (counter 68). A descriptor read with a double error sends a remote operational error NAK at the cursor PSN and puts the QP in error the same way (counter 67). The cursor PSN is the PSN of the QP's first packet not yet sent, so the NAK never acknowledges an answer that the requester has not had.

A pending NAK is sent when the cursor reaches Ts, that is after every answer of the QP accepted before the NAK. A new request clears a pending PSN sequence error NAK, because the expected PSN has then arrived and the NAK would only follow the answer of its own PSN.

Duplicates and go-back-N
~~~~~~~~~~~~~~~~~~~~~~~~

A duplicate whose PSN lies before the cursor rewinds the cursor to that PSN, and answering goes on from there through the later entries. This is go-back-N, which is what a requester that lost a response needs. A duplicate at or after the cursor is dropped, because its answer is still to come. A duplicate is answered from the stored entry: a retried read that starts at a PSN inside an entry gets that entry's packets from packet q on, with the first, middle and last opcodes of the original read.

QP-error reports
~~~~~~~~~~~~~~~~

A QP that the scheduler puts in error itself is reported to the validator through the QP-error port. The report is queued in the cycle in which the scheduler loads the NAK packet that ends the QP, in a queue of four reports, and the validator takes it as a set-error pseudo-header (source 5 of the arbiter). Its cycle 10 puts the QP in error and its cycle 11 sends ERROR back to the scheduler.

A report belongs to the QP state under which it was made. When the scheduler applies a REARM or ERROR command of a QP in cycle 11, it drops every report of that QP still in its queue at the end of that cycle. The interlock keeps a report of the QP out of the arbiter in cycles 1 to 10 of the command, so a report that was not accepted before the command's cycle 0 is never accepted after it. A dropped report takes no acceptance slot, and the reports of other QPs keep their order. A report made after the command's cycle 11 comes from the new state and is accepted as usual. The NAK that raised a report is sent in every case, because it leaves with the report.

Saved atomic results
~~~~~~~~~~~~~~~~~~~~

An atomic entry is answered only when its result-valid bit is set. The executor writes the original value into word 3 of the entry only after the SDRAM side acknowledges the write as done on the device, or after the read for a compare that failed, and the validator sends the done notification in the cycle of that write. The scheduler answers from a copy of the entry taken after the result-valid bit was set, rereading the descriptor if its copy is older. Rewinding to an atomic sends the saved result again and never executes the atomic again.

A duplicate of an atomic follows the cursor rule of every other duplicate, also once the result is written. While the cursor is on the atomic its acknowledgement is still to come, so the duplicate is dropped (counter 66) and exactly one acknowledgement leaves, carrying the saved result. A second copy would tell a requester nothing that the first, already queued, does not, and one rule for every position at or after the cursor leaves the scheduler no case of its own for a result that is written but not yet answered. The scheduler loads the acknowledgement at the earliest 17 cycles after the result write (done notification, turn, descriptor reread and a second turn) and offers it to the builder (pkt_valid) in the next cycle, so a duplicate whose cycle 11 comes within those 17 cycles is dropped. A duplicate whose cycle 11 comes after the acknowledgement rewinds the cursor and gets the saved result again, and a result written in its cycles 5 to 9 reaches it through the result bypass.

The executor keeps several atomics in flight. It serializes those to the same 8-byte address in arrival order, writes for compare and swap only when the compare is equal, and issues a memory operation that completes with an error again with the same address and value. It starts at most one atomic every 50 core cycles.

Rearm, error and MR writes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A rearm (QPC_GO operation 1) sets the QP ready with the ePSN and port of QPC_EPSN and QPC_PORT, T = 0, filled = 0 and the gap flag clear, and sends REARM to the scheduler. It is accepted only when no header of the QP is in cycles 1 to 10 and the executor holds no atomic of the QP, so no write-back of an older header and no old atomic result can reach the rearmed QP. Its REARM command drops the QP's queued error reports, so no report of the old state can put the rearmed QP back in error. Set error (operation 2) puts the QP in error and sends ERROR. Reset (operation 3) puts it in the reset state and sends ERROR. The host's write reply follows the command's cycle 11.

An MR write (MR_GO) writes the MR entry and steps its generation in one cycle and flips the MR epoch. After the write completes (mrw_ready, then the host's reply), no fetch and no atomic memory access through the old translation reaches host memory. Two counts enforce this:

- Every atomic carries the epoch of its acceptance (EPOCH in the atomic command) and holds its credit until its result is written.
- The scheduler counts the beats of every read packet that passes its generation check under the epoch current at that check, until each beat has returned from the memory bridge (ret_valid). It reports the count of the other epoch as drained (reads_drained) together with the epoch it has taken over (reads_epoch).

The write completes only when no atomic accepted under the old epoch holds a credit, the scheduler reports the new epoch and every read beat counted under the old one has returned. The scheduler takes the epoch one cycle after the validator, because a turn applies a generation that it read two cycles earlier, so a packet checked in the cycle after the write is still counted under the old epoch. The epoch is one for all MRs, so an MR write also waits for the reads and atomics of other MRs checked before it. With reads streaming on three ports that took up to 723 cycles (14.5 µs) in the mr_window test (runs/replay-rules.md).

Reads check the generation before every packet, so a read accepted before the write sends the packets checked before it with the old translation and ends with a remote access error NAK at the first packet checked after it. A new request reads its MR entry in cycle 1 and stores the generation it read. A write to that MR in cycles 2 to 10 of the request clears GEN_OK of its command, so a read that issues in cycle 12 sends the NAK instead of its first packet, and a read queued behind other work fails the check of its first packet. A write in cycle 12 or later meets the packet checks. A new atomic whose MR is written in its cycles 2 to 12 executes with the old translation and holds the write back until its result is written.

NAKs
~~~~

========= ========================= ============================================================== ============== ==========
Syndrome  Name                      Sent for                                                       PSN            QP after
========= ========================= ============================================================== ============== ==========
0x60      PSN sequence error        the first gap request after a new request or a rearm           ePSN           ready
0x61      invalid request           unaligned atomic, read over 65,535 packets, ring full          request PSN    error
0x62      remote access error       rkey, MR enable, bounds or access check failed                 request PSN    error
0x62      remote access error       MR generation changed before a read packet                     packet PSN     error
0x63      remote operational error  double ECC error in a descriptor read                          cursor PSN     error
0x63      remote operational error  double ECC error in a scheduler context or connection row,     cursor PSN     error
                                    or in an executor command (owed NAK)
========= ========================= ============================================================== ============== ==========

Every NAK is an acknowledge packet (opcode 0x11) with MSN 0.

Memory errors
-------------

Every SRAM of the chip RTL stores (72,64) SECDED words through its wrapper. A single-bit error is corrected on the read and the unit goes on with the corrected data. What an uncorrectable (double) error does depends on the memory:

=========================== ============ =======================================================================
Memory                      Unit         Uncorrectable error
=========================== ============ =======================================================================
ring, pipeline read         validator    the entry is left out of the duplicate search, so a duplicate that
                                         only it matched is dropped (counter 56)
ring, descriptor read       validator    remote operational error NAK at the cursor PSN, QP to error (counter 67)
QP state table              validator    the header is dropped (counter 61) and the word is not written back,
                                         so every header of the QP is dropped until the host rearms or resets it
MR table                    validator    the request fails its access check: remote access error NAK, QP to error
generation copies           validator    the read packet or duplicate that finds a changed generation gets a
                                         remote access error NAK, QP to error (counter 68)
context table               scheduler    the apply acts on nothing in the row, the QP is put in error and owed
                                         a remote operational error NAK at the cursor PSN (counter 67)
connection table            scheduler    the same, but the owed NAK is sent only if the row has been rewritten
                                         by then, and the QP goes to error without it otherwise
active-QP lists             scheduler    none, the link is taken from the majority of its five copies
command queue               executor     the command is not executed and returns a poisoned result, its credit
                                         comes back, and its QP is owed a remote operational error NAK at the
                                         cursor PSN (counter 67)
header queue                parser       the header is dropped
payload buffer              builder      the packet is dropped as after a memory error (counter 40 + 3p + 1)
trace FIFO                  trace        the record is spilled as read and TRACE_STATUS bit 5 is set
aging stamp table           validator    the entry is not marked on that visit, and the word is rewritten with
                                         the port's count in all four lanes (counter 95)
=========================== ============ =======================================================================

A dropped header or packet is lost as if on the wire, and the requester's retry recovers it. Every other error needs the host. A QP state or MR entry is written whole by a rearm or an MR write, which clears the error. An MR write also rewrites both generation copies of that MR, and it reads the old entry first to step the generation. When that read has a double error in the generation field, the new generation can equal an older one, so a read accepted before the error may not see the change.

Scheduler rows
~~~~~~~~~~~~~~

An apply of the scheduler takes the QP's context and connection rows, read together two cycles earlier: a command in cycle 11, a turn, or a done notification. When the context row has an uncorrectable word, or the connection row has one and the QP is not in error in the context row, the apply is damaged. A damaged apply acts on nothing in the rows. It loads no packet, starts no fetch, makes no report, leaves the answered-once pointer alone, and changes no active list or parked count except as follows. It writes the context row back with the QP in error, not parked, listed on the apply's port (the command's port, the turn's port, or for a done notification the row's port) and a remote operational error NAK owed at the cursor PSN. A turn pushes the QP back onto its port's list. A command or a done notification pushes it only when the row did not list it, because a listed QP is on a list or held for a descriptor read, and its turn will come. A QP that was parked leaves its port's parked count.

An owed NAK is a pending NAK with syndrome 0x63 on a QP in error, which no command of the validator can carry. At the QP's next turn the owed NAK is sent (counters 67 and 69), the QP is reported through the QP-error port and leaves the list. When the connection row of that turn is still uncorrectable, no NAK is sent, because its addresses and QP number would come from that row, but the QP is reported all the same. The host must then rewrite the connection (CONN_GO) before it rearms the QP. A NAK command leaves an owed NAK in place, and a REARM or ERROR drops it like any pending NAK, so a rearm or reset applied before the turn leaves no NAK on the wire.

The flags that place a QP (listed, parked, error and port) are held in both words of a context row. A damaged apply takes them from the word that decoded cleanly, so the list and the parked count stay exact. The cursor PSN is held in word 1 only, and a NAK owed after an error in word 1 carries that PSN as decoded. A REARM or ERROR command that meets an uncorrectable context word is applied as usual, because it rewrites every field that it needs, with the listed flag from the clean word. A context row with both words uncorrectable is beyond this containment.

A list link holds five copies of the next QP in its 64-bit word, and a pop takes their bitwise majority. A double error changes at most two copies of any bit, so the link is always recovered, and the list goes on unchanged. The error is still counted.

Executor command queue
~~~~~~~~~~~~~~~~~~~~~~

A queued command keeps its QP and sequence number in word 0 and a copy in word 2. A command with one uncorrectable word is not executed and makes no memory access, because its address or operands may be wrong. It takes an operation slot as a poisoned operation, counts as a start for the 50-cycle spacing, and returns a poisoned result for its QP and sequence number in the normal result order, after which the credit comes back. The executor then goes on with the next command. Atomics behind it to the same address do not wait for it, and a poisoned result is not counted as executed (counter 72).

The validator writes nothing into the ring for a poisoned result, frees the atomic's tracking entry as for any result (so the rearm guard and the MR write drain are released), and sends the done notification with a poison flag. The scheduler then sets no result-valid bit and treats the QP as after a damaged apply, with the QP's own context row: QP in error, listed on the row's port, and a remote operational error NAK owed at the cursor PSN. The saved result is never written, so a duplicate of the atomic is never answered. A command with uncorrectable errors in both word 0 and word 2 cannot be traced to its atomic, so the executor takes no further command, and only a core reset restarts it.

Only the ring can be injected from the register bus (ECC_INJECT, on the pipeline's writes in even cycles). Every other wrapper has its inject inputs tied to zero in the chip RTL, and a testbench reaches them by forcing the wrapper's inject port for one write: a context row on an apply's write, a connection row on its CONN_GO write, a list link on the push that writes it, a command queue entry on its write (word 0, word 2 or both). An injected single error flips data bit 0 of the word, and a double error data bits 0 and 1. In a context row these are cursor bits in word 0 and NAK PSN bits in word 1, and in a command they are the operation and the low QP bit in word 0 and compare data bits in word 2.

The errors are counted in the ECC_COUNT registers of the register chapter, and the ring's in counters 62 and 63. An error counts once per row read that a unit makes for a use: a header in the pipeline, a descriptor, a queued header, a queued command, a trace record, a context row and a connection row for an apply, a list link for a pop, an MR entry for a header or an MR write, a stamp word for a sweep visit of an answered entry. A row is uncorrectable when any of its words is, and corrected when none is and at least one word was corrected. Such a read counts even when its result is discarded later, for example a descriptor read that became stale or a header that is then dropped. Reads made without a use do not count. The ring counts only the valid entries of a pipeline read. The generation copy of the fetch engine is read every cycle and counts only in a cycle after a read packet compared it, and the pipeline's copy only in cycle 10 of a duplicate. A context row that an apply replaces with a newer row in flight does not count. The scheduler's three memories share one pair of counts and count at most one corrected and one uncorrectable row per cycle. The builder reads every row of a packet twice, once to check it and once to send it, and only the check counts.

Ring-entry aging
----------------

Aging bounds how long a completed read or atomic can be replayed, so that a stale duplicate that arrives long after completion never returns old memory contents or an old atomic result. The age of an entry counts from the last time it was answered, never from its allocation, because a loaded port can take longer to answer an entry than any useful timeout. An entry at or after the cursor never ages. The ring words are not rewritten, so the lookup pipeline, its 12 cycles and the ring port slots are unchanged. The logic is the module ring_aging inside the validator.

Entry state
~~~~~~~~~~~

Every entry has a 2-bit state, kept with the QP's port in a register file of 256 rows of 18 bits (eight states and the port). Its read is registered, so the FPGA synthesis places it in one EBR.

=========== =============================================================================
State       Meaning
=========== =============================================================================
IDLE        not answered since its allocation or its last rewind, or the QP was rearmed
FRESH       answered, its stamp not yet written
STAMPED     answered, its stamp holds the port's count at or after the answer
AGED        answered and marked aged
=========== =============================================================================

================================================ ===========================================================
Event                                            Effect
================================================ ===========================================================
answer: the scheduler issues the last packet of  the entry FRESH and the row's port set to the port of the
an entry or its atomic acknowledge (the cursor   packet, on the first pass and on every replay
leaves it)
NEW_READ or NEW_ATOMIC command (allocation)      the allocated slot IDLE
DUPLICATE command with target seq s              slots s, s + 1, ..., T − 1 IDLE, whether the scheduler
                                                 rewinds or drops it
REARM command                                    all eight slots IDLE
sweep (below)                                    FRESH to STAMPED, STAMPED to AGED, AGED to STAMPED
================================================ ===========================================================

The events of one QP are applied in the order in which the scheduler makes them. A DUPLICATE clears the mark along with the answered state, because every entry from its target on is at or after the cursor once the scheduler has applied it, and a mark there could only drop a duplicate that the scheduler drops anyway. An AGED entry is therefore always answered and behind the cursor. Entries after the cursor are IDLE already, so clearing them on a duplicate that the scheduler drops changes nothing. A command that sends the last packet or the acknowledge of its own entry is applied before that answer, so the entry is left FRESH.

An answer applies only to the entry that the cursor left, never to a new entry in the same slot. A new request that takes the slot under the cursor writes the ring in cycle 10, and in that even cycle the scheduler can still send the old entry's last packet from its own copy. The answer is applied before the allocation, which reaches the scheduler as the cycle 11 command and moves the cursor on. The new entry therefore stays IDLE until its own answer, and after the allocation no turn can send the old entry again.

Ticks and stamps
~~~~~~~~~~~~~~~~

The 1 µs tick is the phase of a core/50 clock divider. Each port counts 64 µs of its own running time: a 6-bit prescaler steps on every 1 µs tick while the port runs and steps the port's 16-bit count each time it wraps. A port runs while its link is up and its receive domain, the transmit domain and the SDRAM domain are out of reset, so an outage of any length never ages the QPs behind it. Link state reaches the core from the port (link_up). Each of the three resets reaches it through a reset_sync on the core clock in the top level (port_live), and the core takes port_run = link_up AND port_live. The count wraps after 2^16 × 64 µs = 4.19 s.

The stamp table holds one 16-bit stamp per entry, 2,048 stamps in 512 words of four, through the SRAM wrapper (latency 2, one (72,64) codeword a word, two EBRs). The word of slot k of QP q is {q, k[2]} and its lane k[1:0]. Only the sweep reads and writes it, and the clear after reset writes zero to every word.

Sweep
~~~~~

The sweep visits the entries in the order QP 0 slot 0 to QP 255 slot 7, one entry every 8 core cycles on a fixed schedule outside the arbiter, so a round takes 2,048 × 8 = 16,384 cycles, 327.68 µs or 5.12 ticks, whatever the header load. It starts 512 cycles after the core reset is released.

====== =====================================================================================
Step   Work
====== =====================================================================================
0      read the stamp word and the QP's row (for its port)
1      take the port's count
2      age = (count − stamp) mod 2^16, compared with TIMEOUT
4      read the QP's row again
5      decide, write the row and, for FRESH or a damaged word, the stamp word
====== =====================================================================================

============================================ ====================================================================
State in step 5                              Action
============================================ ====================================================================
FRESH                                        STAMPED, with the count of step 1 written into its lane
STAMPED, TIMEOUT ≠ 0, age ≥ TIMEOUT          AGED (counter 94, one aging event)
AGED, TIMEOUT = 0                            STAMPED
any but IDLE, stamp word with a double error the word rewritten with the count of step 1 in all four lanes
                                             (counter 95), the entry not marked on this visit
============================================ ====================================================================

The step 5 decision uses the row read in step 4, so every change that was written before it is seen. A visit is left for the next round when a command takes the row port in step 0 or step 4, or when the QP's row is written between step 0 and step 4, because the count of step 1 could then predate an answer. A single error in a stamp word is corrected by the wrapper and counted in ECC_COUNT 7 at every visit that decides on one of its entries, until the word is next written.

A stamp is the count at the first visit after the answer, at most one round late, so an age never counts time before the answer. A STAMPED entry is marked at the first visit at which its age has reached TIMEOUT. It is therefore marked after more than (TIMEOUT − 1) × 64 µs of its port's running time since its answer, and at most TIMEOUT × 64 µs + 2 rounds (655.36 µs) after it while the port runs, plus one round for each skipped visit. The requester's retry horizon, from an answer to its last retry into that entry, must stay below (TIMEOUT − 1) × 64 µs of running time.

Ages that reach a timeout T lie in [T, 2^16), a window of 2^16 − T ticks. TIMEOUT is 15 bits wide, so the window is at least 32,769 ticks (2.10 s, 6,400 rounds), the sweep cannot miss it, and a mark, once set, is kept when the age wraps. Every value is therefore usable, and the largest timeout is 32,767 ticks, 2.097 s. TIMEOUT = 0 turns aging off: every mark is masked at the lookup at once, and the sweep clears the marks within a round.

Operating timeout
~~~~~~~~~~~~~~~~~

The host sets TIMEOUT from the retry rules of its requesters. A requester with a retry timer T_r and a limit of R retries resends only while it lacks a response of the entry. Every resend restarts its timer and counts against the limit, and an in-order response clears the count. Its last duplicate of an answered entry therefore leaves at most R × T_r after the last in-order response of that entry. That response reaches the requester up to about 100 µs after the answer, behind six payload slots, three frames in the transmit crossing and the frame on the wire, and a resend can wait in the requester's queue and the port's receive path. An allowance of 1 ms covers both, so the retry horizon is H = R × T_r + 1 ms, and TIMEOUT is the smallest value with (TIMEOUT − 1) × 64 µs > H.

The testbench requester has a retry timer of 3 ms in the load tests and a retry limit of 7, the largest retry count of reliable connected transport. The goodput-aging run shortens the timer to 1.2 ms to age entries sooner, which still exceeds the longest wait for an in-order packet on a port with 64 QPs (about 0.67 ms). It keeps the limit of 7, because at the release fault rates a limit of 3 is reached by chance (four losses in a row on one QP).

============================ ====== === ======= ======= =====================================
Requester                    T_r    R   H       TIMEOUT Entry marked after its answer
============================ ====== === ======= ======= =====================================
load tests                   3 ms   7   22 ms   345     more than 22.02 ms, at most 22.74 ms
goodput-aging run            1.2 ms 7   9.4 ms  148     more than 9.41 ms, at most 10.13 ms
============================ ====== === ======= ======= =====================================

A retry that arrives after its entry is marked finds no match. The validator drops it as a duplicate without a match (counter 56) and sends nothing, so the later retries of that requester meet the same and it ends the QP at its limit. Counter 56 does not tell an aged match from a duplicate that matched nothing, so the testbench counts the aged matches itself at the pick of cycle 8. Answers that ring_aging drops because they meet a lookup or another QP's command in their cycle are counted in counter 96 (aging answers not recorded).

Lookup
~~~~~~

A duplicate header reads its QP's row in cycle 5, and the aged marks (all zero while TIMEOUT is 0) are held from cycle 6. In cycle 8 the pick is dropped when the picked entry is aged, and the header is decided as a duplicate without a match. The PSN ranges of the valid entries of one QP are consecutive and span at most 524,280 PSNs, so they never overlap and at most one entry matches. The gate therefore acts on the pick and adds no level to it, and every header still issues 12 cycles after its acceptance.

The row port is shared by cycle parity. Every operation reads in one cycle and writes in the next, and a read in the cycle that writes its own row takes the written row.

============ ==================================================================== =============================
Cycle        Read                                                                 Write
============ ==================================================================== =============================
odd          the lookup (cycle 5 of a duplicate), else an answer of the           the operation read in the
             scheduler's own turns                                                even cycle before
even         the clear of the command of the cycle before with that command's     the operation read in the
             own answer, else the sweep in steps 0 and 4                          odd cycle before
============ ==================================================================== =============================

An answer of the scheduler's turns that meets a lookup in its cycle is not recorded, and its entry stays IDLE until it is answered again. Such an entry cannot age, which can only keep it replayable longer. Answers issued by a command are always recorded with that command.

Meetings
~~~~~~~~

============================================================ ===================================================================
Meeting on one entry                                         Outcome
============================================================ ===================================================================
sweep and an answer                                          the answer wins: an answer written before step 4 gives a FRESH entry
                                                             (and after step 0 a skipped visit), one written in step 5 or later
                                                             overwrites the sweep's state with FRESH
sweep and an allocation, a rewind or a rearm                 the same, with IDLE
sweep and a lookup                                           the lookup sees the mark if the mark was written by the end of its cycle 5
sweep and a TIMEOUT write                                    a visit uses the TIMEOUT of its step 2 for the age and of its step 5
                                                             for the decision
mark and a duplicate already past cycle 5                    the duplicate is handled unmarked (free)
stamp word with a double error and a lookup                  none: lookups read only the row
============================================================ ===================================================================

Marks set under one TIMEOUT stay when TIMEOUT is raised. Writing 0 clears them within a round, and a skipped visit adds a round.

Errors and resets
~~~~~~~~~~~~~~~~~

The sweep reads and writes no QP state word and no ring word, so a QP state word with a double error keeps its headers dropped (counter 61). A stamp word with a double error is rewritten once, counted once (counter 95 and ECC_COUNT 7), and its entries age again from the count of that visit. A core reset clears the rows in 256 cycles and the stamp table in 512, with the counts at zero. A receive, transmit or SDRAM reset stops the counts of the ports it affects for as long as it lasts.

RoCE v2 subset
--------------

The image and its requesters use one fixed subset of RoCE v2 over UDP and IPv4. Multi-byte fields are big-endian on the wire. Host memory is little-endian, so the 64-bit atomic operand at host address A has its least significant byte at A.

Ethernet and IPv4
~~~~~~~~~~~~~~~~~

Frames are Ethernet II without VLAN tags: destination MAC, source MAC and EtherType 0x0800, with the standard CRC-32 FCS, a preamble of seven 0x55 bytes and the SFD 0xD5, and an interframe gap of at least 12 bytes.

============================= ======================== ==============================================================
IPv4 field                    Sent                     Checked on receive
============================= ======================== ==============================================================
version, IHL                  4, 5                     frame dropped unless 4 and 5
DSCP, ECN                     0                        ignored
total length                  frame length             dropped when inconsistent with the frame
identification                0                        ignored
flags, fragment offset        DF (0x4000)              dropped when MF is set or the offset is not zero
TTL                           64                       ignored
protocol                      17                       dropped unless 17
header checksum               correct                  dropped when wrong
source IP                     port IP                  ignored
destination IP                requester IP             dropped unless equal to the port's IP
============================= ======================== ==============================================================

UDP and BTH
~~~~~~~~~~~

The UDP source port of a response is the connection table's, the destination port is 4791 and the checksum is sent as 0. A request to any other destination port is dropped, and the UDP checksum is ignored.

========== =============================================== ==================================================
BTH byte   Sent                                            Checked on receive
========== =============================================== ==================================================
0          opcode                                          see the opcode table
1          SE 0, M 0, PadCnt = (4 − payload mod 4) mod 4,  requests must have TVer 0
           TVer 0
2 to 3     P_Key 0xFFFF                                    dropped unless 0xFFFF
4          0 (reserved)                                    ignored
5 to 7     destination QP                                  dropped when 256 or above
8          AckReq 0, reserved 0                            ignored
9 to 11    PSN                                             classified by the validator
========== =============================================== ==================================================

======= =========================== ============================================================
Opcode  Packet                      Extension headers and payload
======= =========================== ============================================================
0x0C    RDMA READ request           RETH: VA (8), rkey (4), DMA length (4)
0x13    compare and swap            AtomicETH: VA (8), rkey (4), swap data (8), compare data (8)
0x14    fetch and add               AtomicETH: VA (8), rkey (4), add data (8), unused (8)
0x0D    read response first         AETH, 1,024 payload bytes
0x0E    read response middle        1,024 payload bytes
0x0F    read response last          AETH, payload
0x10    read response only          AETH, payload
0x11    acknowledge                 AETH (every NAK)
0x12    atomic acknowledge          AETH, AtomicAckETH: original value (8)
======= =========================== ============================================================

Any other request opcode is dropped and counted (counter 24 + 4p + 1). The AETH is the syndrome (8 bits) followed by the MSN (24 bits). The MSN is sent as 0 and not checked. The syndromes are 0x1F for ACK and those of the NAK table.

A read of L bytes is answered by COUNT = max(1, ceil(L / 1,024)) packets with PSNs request PSN + 0 to + COUNT − 1 (modulo 2^24): one only packet when COUNT is 1, else a first packet, middle packets and a last packet. First and middle packets carry exactly 1,024 bytes and the last or only packet the rest (none for a zero-length read). The payload is the host memory bytes in address order followed by PadCnt zero bytes.

ICRC
~~~~

The ICRC is the Ethernet CRC-32 (reflected, initial value 0xFFFFFFFF, final complement), sent least significant byte first like the FCS. It covers 8 bytes of 0xFF, the IPv4 header with the DSCP and ECN byte, the TTL and the header checksum replaced by 0xFF, the UDP header with its checksum replaced by 0xFF, the BTH with byte 4 replaced by 0xFF, and every following byte up to the ICRC. A request with a bad ICRC is dropped and counted (counter 24 + 4p + 2).

Ring entry
----------

An entry is four (72,64) SECDED words. The bit positions are those of the internal formats chapter.

====== ====================================================== ===========================================
Word   Data bits                                              Written
====== ====================================================== ===========================================
0      PSN (24), COUNT (16), KIND (2), SPARE (22)             cycle 10 of the new request
1      ADDR (32), LEN (32)                                    cycle 10
2      MR index (8), MR generation (8), 48 bits zero          cycle 10
3      RESULT (64), zero until the executor writes it         cycle 10 as zero, then the executor by wmask
====== ====================================================== ===========================================

Word 0 holds every field that the duplicate search needs, so a search is decided by word 0 alone. An entry with a double error in any word is still excluded from the search, because a replay from it could not be trusted. The 22 spare bits are zero. The atomic result has a word of its own, so the executor always writes a whole codeword. A read stores the translated physical address and the length with the MR index and the generation at acceptance, not the rkey, so a replay never uses a translation that the host has changed.

Host memory
-----------

Host byte addresses are 27 bits (128 MB). The top 16 MiB (0x7000000 and up) is reserved for trace. Addresses interleave between the devices on 512-byte stripes, so every 1,024-byte packet draws on both.

==================== ============================================
Quantity             Address bits
==================== ============================================
device (A = 0)       address[9]
device word address  {address[26:10], address[8:2]} (24 bits)
column               word address[8:0]
bank                 word address[10:9]
row                  word address[23:11]
==================== ============================================

Each device is 16M × 32 (4 banks × 8K rows × 512 columns, 2 KiB rows), and the controller and the SDRAM model take this geometry from one parameter set. Within a 32-bit device word the byte at the lower host address is DQ[7:0]. A 128-bit read-return beat holds 16 consecutive host bytes with the lowest address in bits 7 to 0.
