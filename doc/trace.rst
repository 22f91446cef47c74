Trace capture
=============

The trace unit records events from five sources in the core, stamps them with a cycle count and spills them as 16-byte records into the trace region of host memory. It runs on the gated core clock (GATE_ENABLE bit 9) and never holds a source: an event that finds no room is dropped and counted, and a gap marker later takes its place in the record stream.

=========== ============ ==============================================================
Stream      Source       Events
=========== ============ ==============================================================
0           ev[0]        header events, in even cycles
0           issue[1:0]   fetch requests and atomic commands, through the issue queues
1           ev[1]        ring events
2           ev[2]        scheduler events
3                        gap markers and pad records made by the unit itself
=========== ============ ==============================================================

Each source presents at most one event a cycle in the trace event format (code, QP, PSN and 48 bits of data). All of them may present in the same cycle.

The ring stream carries the validator's decisions in odd cycles and the aging events in even cycles. An aging event is raised only when the sweep marks an entry aged, in the second cycle after the mark.

============= ====== ========================================================================
Field         Bits   Aging event (code 0x1D)
============= ====== ========================================================================
QP            8      QP of the entry
PSN           24     0
DATA[35:20]   16     the entry's stamp
DATA[38:36]   3      the entry's slot
DATA[40:39]   2      the QP's port
============= ====== ========================================================================

The other data bits are zero. TRACE_MASK_RING bit 29 enables the event.

Issue events
------------

The fetch engine presents a fetch event (code 0x02) for every request that it loads into its output register, in the next cycle, which is the first cycle of the request on fetch_valid. The event is taken from the load and does not wait for fetch_ready. The validator presents an atomic command event (code 0x03) with atm_valid, which is a one-cycle strobe. The executor has no ready signal, because the validator issues an atomic only against an executor credit, so an atomic command is never held. The cycle in which an event is presented is its issue cycle.

A request with COMMAND set is loaded only in cycle 11 of its header. The scheduler sends a read directly from its command only to a clear port, and a port is clear only while the fetch engine's output is free in that cycle. A read whose port is not clear in cycle 11, for example because the memory bridge has not yet taken the request ahead of it, is listed and later loaded by a turn with COMMAND clear. A fetch event with COMMAND set and an atomic command event are therefore issued in cycle 12 of their header without exception, whatever the memory bridge's ready and the SDRAM refresh do. The fetch engine reports a direct load into a busy output as an assertion in simulation.

The header stream is free in every odd cycle, because headers are accepted only in even cycles. The trace unit therefore takes the issue events at its input like any other event and puts them into a queue of four fetch requests or a queue of two atomic commands. In the next cycle in which no header is presented, the head that has waited longer is recorded as a stream 0 event, the fetch request when both have waited equally, and that cycle is its TIME. The record carries the number of cycles that it waited (DELAY, at least 1), so the issue cycle is exactly TIME − DELAY. Events therefore leave in the order of their issue, so at most five are ahead of any one. A header is presented at most every second cycle, so an event with k events ahead of it waits at most 2(k + 1) cycles and DELAY never exceeds 12. A fetch request or atomic command of cycle 12 that meets empty queues is recorded in cycle 13 with DELAY 1.

TRACE_MASK_HEADER bit 2 enables fetch events and bit 3 atomic commands. The mask and the QP filter are applied when an event is put into its queue, so a disabled event takes no room there and can neither trigger nor be recorded. Events are put into the queues only while ARM is set, and both queues are emptied in every cycle in which ARM is clear, so a capture never records an event issued before its arm. The capture state, the triggers and TRACE_COUNT see an issue event in the cycle in which it is recorded, as a stream 0 event with stream bit 17 and code 0x02 or 0x03, in the same way as the scheduler's queued events. A capture therefore holds the issue events recorded within it. An event issued up to DELAY cycles before the start can be among them, and an event issued before the stop but recorded after it is left out without a gap marker.

An event that finds its queue full is lost and is never presented, so it cannot trigger. It is added to the drop total and the next gap marker when the unit is capturing in the cycle in which the events of its issue cycle are taken, and its gap marker follows the records of that cycle. It is not counted against TRACE_COUNT, so with STOP_ON_COUNT the records and gap counts of a capture add up to TRACE_COUNT plus the issue events lost at the queues. By the event rate below the release load loses none, which no trace run has measured yet.

============= ====== ========================================================================
Field         Bits   Fetch event (code 0x02)
============= ====== ========================================================================
QP            8      QP of the packet
PSN           24     0
DATA[22:0]    23     BEAT, the request's host address divided by 16
DATA[28:23]   6      BEATS, 1 to 32
DATA[35:29]   7      ROW, the first row of the builder slot that the request fills
DATA[38:36]   3      SLOT, the builder slot
DATA[40:39]   2      PORT
DATA[41]      1      COMMAND, set for the first request of a packet loaded from a scheduler command
DATA[47:44]   4      DELAY
============= ====== ========================================================================

============= ====== ========================================================================
Field         Bits   Atomic command event (code 0x03)
============= ====== ========================================================================
QP            8      QP of the atomic
PSN           24     0
DATA[31:0]    32     ADDR, the physical address of the 8-byte word
DATA[35:32]   4      SEQ, the ring entry sequence
DATA[36]      1      OP, 1 for fetch and add and 0 for compare and swap
DATA[47:44]   4      DELAY
============= ====== ========================================================================

The other data bits are zero. A request loaded from a scheduler command (COMMAND set) is the first memory request of a new or replayed read, issued in cycle 12 of its header when the port had nothing ahead of it. The later requests of that packet, and every request of a packet that a turn loads, come from the port's job in the fetch engine and have COMMAND clear.

Event codes
-----------

The codes are defined once, as the ``TRC_`` macros of ``rtl/include/arouca_defs.vh``, and every source and the decoder take them from there. A decision's code is TRC_DROP plus the validator's action, and a packet's is TRC_READ_FIRST plus its packet kind.

==================== ====== ====== ======== ==============================================================
Name                 Code   Stream Layout   Event
==================== ====== ====== ======== ==============================================================
TRC_HEADER           0x01   0      header   header or host QP command accepted by the validator
TRC_FETCH            0x02   0      fetch    fetch request offered to the memory bridge
TRC_ATOMIC_COMMAND   0x03   0      atomic   atomic command issued to the executor
TRC_DROP             0x10   1      decision dropped, QP not ready or header on another port
TRC_NEW_READ         0x11   1      decision new read, entry allocated
TRC_NEW_ATOMIC       0x12   1      decision new atomic, entry allocated
TRC_DUP_MATCH        0x13   1      decision duplicate matching a valid entry, DUPLICATE command
TRC_DUP_NO_MATCH     0x14   1      decision duplicate without a match, or whose match is aged
TRC_SEQ_NAK          0x15   1      decision PSN sequence error NAK
TRC_GAP_DROP         0x16   1      decision gap request dropped after the first
TRC_INVALID_NAK      0x17   1      decision invalid request NAK
TRC_ACCESS_NAK       0x18   1      decision remote access error NAK
TRC_REARM            0x19   1      decision host rearm
TRC_SET_ERROR        0x1A   1      decision set error, from the host or the scheduler
TRC_RESET            0x1B   1      decision host reset of the QP
TRC_NO_OPERATION     0x1C   1      decision host QP command with an unknown operation
TRC_AGED             0x1D   1      aged     entry marked aged by the sweep
TRC_READ_FIRST       0x20   2      packet   read response first packet loaded for the builder
TRC_READ_MIDDLE      0x21   2      packet   read response middle packet
TRC_READ_LAST        0x22   2      packet   read response last packet
TRC_READ_ONLY        0x23   2      packet   read response only packet
TRC_ACK              0x24   2      packet   ACK or NAK packet
TRC_ATOMIC_ACK       0x25   2      packet   atomic acknowledge
TRC_REWIND           0x30   2      cursor   duplicate before the cursor, cursor rewound
TRC_DUP_DROPPED      0x31   2      cursor   duplicate at or after the cursor, dropped
TRC_GAP              0x00   3      gap      gap marker
TRC_PAD              0x01   3      pad      pad record
==================== ====== ====== ======== ==============================================================

========= ================= ==========================================================================
Layout    QP and PSN        DATA
========= ================= ==========================================================================
header    header            [2:0] KIND, [5:3] source (0 to 3 parser port, 4 host QP command, 5
                                  scheduler QP error), [8:6] operation (0 header, 1 rearm, 2 set error,
                                  3 reset, 4 none)
decision  header            [3:0] entry sequence (the match of a duplicate, otherwise the tail),
                                  [7:4] tail, [11:8] ans_ptr, [19:12] syndrome of the command
aged      QP, PSN 0         see the table above
fetch     QP, PSN 0         see the issue events
atomic    QP, PSN 0         see the issue events
packet    packet            [10:0] LEN, [18:16] SLOT
cursor    duplicate         [15:0] packet index within the entry, [19:16] entry sequence
gap       zero              [47:0] records lost
pad       zero              zero
========= ================= ==========================================================================

A header record is presented in the cycle of the acceptance (pipeline cycle 0), a decision in cycle 9, and a fetch request or atomic command of the header's cycle 12 is recorded at TIME − DELAY = 12. A host QP command carries QPC_EPSN as its PSN, and a scheduler QP error a PSN of 0. The scheduler puts its events into a queue of four and presents one a cycle, two cycles after it was put at the earliest. A cursor event is put when the scheduler applies the DUPLICATE command, and a packet event when the packet command is loaded. Both are put in cycle 11 when the packet goes out at once from the command, and a rewind that sends at once puts its cursor event first. All data bits that the layouts leave out are zero.

Capture
-------

The unit is armed by a rising edge of ARM in TRACE_CONTROL. Arming waits until every record of the previous capture has been spilled, then restarts the spill at the base of the trace region and clears the drop total and the wrapped and ECC flags. The unit then waits for the start trigger, or starts at once when START_AT_ONCE is set.

A trigger (TRACE_START or TRACE_STOP) matches an event when the event's stream is enabled in the trigger's stream field, its code equals the trigger's code and, if QP matching is enabled, its QP equals the trigger's QP. The first start match begins the capture, and every event of that cycle that qualifies is recorded, the start event always included.

While capturing, an event is recorded if its code is enabled in its stream's code mask (bit code mod 32 of TRACE_MASK_HEADER, TRACE_MASK_RING or TRACE_MASK_SCHEDULER) and it passes the QP filter, or if it is the stop trigger. Events of one cycle are taken in stream order. The capture ends:

- after the cycle in which an event matches the stop trigger, when STOP_ON_EVENT is set (the stop event is recorded, and matches in the start cycle itself are not counted as a stop),
- once TRACE_COUNT events have been taken, when STOP_ON_COUNT is set (events taken include those later dropped for lack of room, so the window is exact even under overload, and a count of zero stops at once). Issue events lost at the issue queues are not taken (issue events),
- when ARM is cleared.

A stopped unit stays stopped until ARM is cleared and set again. Configuration should be changed only while the unit is idle, because the masks, filter and count are read on every cycle.

Record format
-------------

A record is 128 bits, written to host memory with bits 7 to 0 at the lowest address, so it reads naturally as a little-endian 128-bit word.

========== ======= ======================================================================
Field      Bits    Meaning
========== ======= ======================================================================
DATA       47:0    event data; for a gap marker, the number of records lost
PSN        71:48   event PSN
QP         79:72   event QP
CODE       87:80   event code; 0 gap marker, 1 pad record (stream 3)
STREAM     89:88   0 header, 1 ring, 2 scheduler, 3 made by the trace unit
TIME       127:90  core cycles since the trace unit left reset, counted while its clock runs
========== ======= ======================================================================

An event's TIME is the cycle in which it was recorded. For every event but the fetch and atomic command events this is the cycle in which its source presented it. Those two wait in the issue queues and were issued in cycle TIME − DELAY. The 38-bit count wraps after 2^38 cycles, 91.6 minutes at 50 MHz. A gap marker carries the time of the cycle in which it was written, and a pad record the time at which its stripe was started. Fields of stream 3 records other than CODE, TIME and the gap count are zero.

Trace FIFO
----------

Records wait in a FIFO of three banks, each a 1,024-row sram_ecc of two (72,64) words (8 EBRs), 24 EBRs and 3,072 records in all. Consecutive records go to consecutive banks, so three records can be written in one cycle while the spill reads one. The FIFO slot of a record is freed when its read data returns.

A gap marker takes the first write slot of its cycle, so in a cycle with a pending marker only two events can be written. The marker is written in the first cycle with room after a loss, and its count covers every record lost since the previous record was written.

A stripe starts at most once every 256 enabled cycles, so the spill writes at most 6.25 million records a second (100 MB/s), its share of the memory budget, or 0.125 records per core cycle. Within a stripe it drains one record a cycle. Over that rate the FIFO absorbs a burst of three events a cycle for 3,072 / 2.875 = 1,068 cycles (21 µs), and of one event a cycle for 3,072 / 0.875 = 3,511 cycles (70 µs). Beyond that, records are dropped and counted.

Event rate
----------

The release load carries about 113 MB/s of 1,024-byte read packets on each of the four ports, 110,400 packets a second per port and 441,600 in all, with about 60,000 requests a second, of which about 7,600 are atomics. Reads start at arbitrary byte addresses, and a request ends at a 512-byte stripe boundary, so a packet takes three fetch requests unless it starts on a stripe boundary.

====================================== ========================= ===================
Events                                 Rate under release load   Records a second
====================================== ========================= ===================
headers (stream 0)                     one per request           60,000
decisions (stream 1)                   one per request           60,000
packets and cursor events (stream 2)   one per response packet   460,000
fetch requests (stream 0)              3 × 441,600               1,324,800
atomic commands (stream 0)             one per atomic            7,600
total                                                            1,912,400
====================================== ========================= ===================

The total is 30.6 MB/s of records, 31% of the spill limit of 6.25 million records a second (100 MB/s), and the fetch requests make up more than two thirds of it. Stream 0 then carries 1.39 million events a second, against 25 million odd cycles a second in which no header can be presented. The issue queues lose events only when fetch requests and atomic commands together come faster than one every two cycles for several cycles. The memory bridge takes a fetch request at most every second cycle, and the load averages one issue event every 38 cycles. With TRACE_MASK_HEADER bit 2 clear the capture keeps the release load's 0.58 million events a second and its atomic commands. The core monitor of the trace_load run of release 1.4 counted 67,451 fetch requests and 376 atomic commands for 23,057 packets in 52 ms of simulated time, 2.93 fetch requests a packet, or 1.29 million a second at the release load.

Spill
-----

The trace region runs from host address 0x7000000 to 0x7FFFFFF, 2^24 bytes, 32,768 stripes of 512 bytes and 1,048,576 records, which is 168 ms at 6.25 million records a second. It is used as a ring, and the spill wraps from 0x7FFFE00 to 0x7000000 without a pause.

The spill writes whole stripes: one request on treq with the stripe's address and 32 beats of one record each on twd. The request and the beats are offered independently and may be accepted in either order. The next stripe's request is offered only when both are complete and 256 cycles after the previous stripe started.

Stripes alternate between the two devices (address bit 9), and the memory bridge acknowledges each stripe on tack once the controller has completed its write command, or with tack_error when an SDRAM reset failed it. A stripe starts only when its device owes no acknowledge, so at most two stripes are unacknowledged. A failed stripe's records are lost. They are added to the drop total and to the next gap marker, as for any other drop, and the spill then waits for every acknowledge, finishes the stripe in progress, and starts again at the failed stripe's address. The records that follow therefore fill the lost stripe's place in the ring, with the gap marker among them where the loss was counted, and the ring up to TRACE_POINTER never holds a stripe that host memory did not take. A stripe of the other device that was acknowledged after the failed one is overwritten by this, so its records are counted as dropped too. A stripe starts when 32 records are waiting. When the unit is not capturing and no gap marker is pending, a partial stripe is started with the records present and filled up with pad records, so that a stopped capture always reaches memory and TRACE_POINTER stays on a stripe boundary.

Registers
---------

The trace registers are RW unless marked. The RW registers reset to 0, and the reset values of the two RO registers are given in the register map of the host port chapter. The configuration registers keep only the bits given in the table, and their other bits read 0.

========== ====================== ====== ============================================================
Address    Name                   Access Meaning
========== ====================== ====== ============================================================
0x0600     TRACE_CONTROL          RW     [0] ARM, [1] START_AT_ONCE, [2] STOP_ON_EVENT, [3] STOP_ON_COUNT
0x0604     TRACE_START            RW     [7:0] code, [15:8] QP, [16] match QP, [19:17] streams 0 to 2
0x0608     TRACE_STOP             RW     as TRACE_START
0x060C     TRACE_COUNT            RW     events to take when STOP_ON_COUNT is set
0x0610     TRACE_MASK_HEADER      RW     stream 0 code mask, bit n enables codes n, n + 32, ...
0x0614     TRACE_MASK_RING        RW     stream 1 code mask
0x0618     TRACE_MASK_SCHEDULER   RW     stream 2 code mask
0x061C     TRACE_FILTER           RW     [7:0] QP, [8] record only events of this QP
0x0620     TRACE_STATUS           RO     see below
0x0624     TRACE_POINTER          RO     [26:0] host address of the next stripe
========== ====================== ====== ============================================================

============ ===========================================================================
TRACE_STATUS Meaning
============ ===========================================================================
[2:0]        state: 0 idle, 1 arming (waiting for the spill to drain), 2 armed, 3 capturing, 4 stopped
[3]          drained: no record in the FIFO, no stripe in progress or waiting for its acknowledge and no gap marker pending
[4]          the spill has wrapped since arming
[5]          a record read from the FIFO had an uncorrectable ECC error, which ECC_COUNT 6 also counts
[6]          records have been lost and their gap marker is not yet written
[31:8]       records dropped since arming, saturating at 2^24 - 1
============ ===========================================================================

A capture is read back by waiting for state 4 (or clearing ARM) and then for the drained bit, then reading host memory from 0x7000000 up to TRACE_POINTER, or the whole region from TRACE_POINTER onwards when the wrapped bit is set. The host can write the region, to clear it for example, only while ARM is clear, the state is 0 and the drained bit is set. Its writes are refused with status 1 at all other times (host memory bridge chapter).

Decoding
--------

``host/trace_decode.py`` turns a dump of the trace region into one line per record in time order: the TIME stamp, the stream, the code and its name, QP, PSN and the data fields by name, and for a fetch or atomic command record its issue cycle (issued, TIME − DELAY modulo 2^38). Gap markers are printed with their count, pad records are left out, and a last line gives the records and the gap total. The decoder reads the code names from the ``TRC_`` defines, and ``make lint`` checks that they, the table above and the validator's actions and packet kinds agree (``scripts/check_trace_codes.py``).

The dump is binary, in host byte order as the SDRAM holds it, and starts at the base of the region. Given TRACE_STATUS and TRACE_POINTER (``--status`` and ``--pointer``, or ``--registers`` with a file of the two lines ``TRACE_STATUS value`` and ``TRACE_POINTER value``), the decoder takes the ring from the pointer to the top of the region and on from the base when the wrapped bit (TRACE_STATUS bit 4) is set, and otherwise from the base up to the pointer. A dump of a wrapped ring must therefore hold the whole 16 MiB. Without the registers, every whole record of the dump is decoded in order. The decoder refuses a TRACE_STATUS whose drained bit is clear and warns when bit 5 reports an ECC error.

It exits with status 1 and names the byte offset within the dump of the first record that it cannot decode: a code that its stream does not have, a bit set outside the fields of the record's layout, or a TIME earlier than that of the record before it, modulo 2^38. The module can also be imported, and its function ``decode`` returns the records as objects.

The top-level testbench writes such a dump at the end of any test run with ``+trace_dump=FILE``, reading the region through the SDRAM models, and writes the two registers into ``FILE.regs``.

Clock gate
----------

The trace unit reports idle only while ARM has been clear for two cycles, the state is idle, the unit is drained, both issue queues are empty and no FIFO access is in flight, so its gate (GATE_ENABLE bit 9) closes only then and never on a capture or an owed acknowledge. Events presented while the gate is closed are not seen and not counted. The spill handshakes are also qualified with the unit's clock enable, so the unit completes no transfer in a cycle it does not see.

Verification
------------

The top-level test trace_reset resets the SDRAM domain four times while the FIFO is full and checks that the records read back are in time order and that they and the gap counts add up to the events taken. The unit testbench acknowledges every stripe after its last beat and drives random events on all three streams and both issue inputs, headers only in even cycles, against a reference model of the trigger rules and the issue queues and checks every spilled record field by field. Gap markers must account for exactly the events that are missing, the drop total must equal the sum of the gap counts, every stripe must carry 32 beats at the next address of the ring, and stripe requests must be at least 256 cycles apart. It covers a start on a ring event of one QP with code masks and a stop on a scheduler event, a count stop under overload with a slow memory, the wrap at 16 MB, a fully stalled memory, and a start on an atomic command of one QP with a stop on a fetch request of another. Issue events lost at a full queue must be counted, and no issue event may wait more than 12 cycles. With a fetch request in every cycle that the mask or the QP filter disables, an atomic command in half the even cycles must still be recorded with DELAY 1. A rearm with both queues full behind headers of a masked code must record none of their entries, and the gate's idle signal must never be asserted with an entry queued. The stalled run presents no issue events, because with every stream loaded a lost issue event starts a chain of gap markers that take FIFO slots, and the run counts slots. The wrap normally starts from a stripe counter preloaded near the end of the region. The full 16 MB run (+full_wrap) takes about 20 seconds in Verilator and is too slow for Icarus. The top-level test trace_cycles captures every event of a light load, and its dump is matched with the core event log and checked for the pipeline distances, in CI and on the netlist (verification chapter, trace checks).
