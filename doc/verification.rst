Verification
============

The replay rules of the responder are checked in two ways. Two Murphi models check the rules themselves, before and beside the RTL. Each fault that a model found is kept as a scenario case, which the top-level testbench replays against the RTL.

Models
------

``make model`` (or ``make -C model``) generates C from each model with rumur, compiles it with ``cc -O2 -mcx16`` and runs it. A model fails on any assertion, invariant or liveness violation, on an exit status other than zero, on a log without the verdict ``No error found``, and on a run longer than 300 seconds. The models are not part of CI. The state counts and times of every run, failed runs included, are kept in ``runs/model.md``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Model
     - Scope
     - Properties
   * - messages
     - One requester with an outstanding limit of 2 and one responder QP with a ring of 2 entries, a 3-bit PSN, reads of 1 or 2 packets and fetch and add to one address, over two FIFO links of 2 frames that lose and duplicate frames. The requester may retry any outstanding request from its first missing packet at any time.
     - Ownership of ring slots and of the cursor, the data of every read packet and atomic result, each atomic executed once, responses in PSN order, every NAK after the earlier answers, that an entry is answered only behind the cursor, marked only while answered and aged only once the requester has it, and that the requester can always complete everything it posted.
   * - pipeline
     - The lookup pipeline of one QP, cycle by cycle from acceptance to issue, with the QP state, ring, scheduler cursor, answered-once pointer, result-valid bits and pending NAK, two executor credits, the slotted ring ports, host rearm and set-error pseudo-headers, and free memory and builder stalls.
     - No write-back over a newer QP state, no ring-full NAK for a legal request, no stale atomic result in a rearmed or reused slot, no saved result sent before it was written, no ring read and write of one row in one cycle, the 12-cycle issue of a new read, a sweep mark only on an unchanged answered entry behind the cursor, marks only on answered entries, and that every credit comes back.

The pipeline model has a ring of 2 entries, 1-packet reads and a 2-bit PSN. With 2-packet reads and a 3-bit PSN its state space passed 85 million states without finishing in 300 seconds, so the packet index within an entry is covered by the message model only. Neither model covers two QPs or two ports sharing the arbiter, MR writes, the scheduler's QP-error port or ECC errors. The aging rules are modelled with an answered state and a mark per slot but without time, so the stamps, the port ticks, the timeout value and the sweep's schedule are left out, and an entry may age whenever the rules allow it.

Scenario cases
--------------

A case in ``tests/cases/*.case`` is a plain-text scenario for one QP. Each line is one event or one check, made of words separated by spaces. The first word names the actor, and the remaining words are an action and ``name=value`` settings. Numbers are decimal or, with ``0x``, hexadecimal. Blank lines are ignored.

Lines are applied in order. A line takes effect as soon as the line before it has taken effect. With ``at=+N`` it takes effect N core cycles after the line before it did. A request takes effect when the validator accepts its header or when the link drops it, and a host command when it is presented to the host port. A host QP command can then wait in front of the validator, as the responder rules require. Checks are evaluated at the end of the run.

Events:

================================================== =============================================================================
Line                                               Meaning
================================================== =============================================================================
``host connect qp=Q port=P epsn=E``                program the connection of QP Q on port P, rearm it with expected PSN E and
                                                   register MR Q (rkey Q, VA 0, length 1 MiB, physical base Q × 0x100000, read
                                                   and atomic access)
``host rearm epsn=E``                              QPC_GO operation 1 for the case's QP with expected PSN E
``host set-error``                                 QPC_GO operation 2 for the case's QP
``host write address=A data=D``                    host memory write of 4 bytes (command 0x03)
``requester read psn=S packets=N``                 RDMA READ at PSN S of N × 1,024 bytes at VA 1,024 × S
``requester fadd psn=S va=V add=X``                fetch and add at PSN S
``requester cas psn=S va=V compare=C swap=W``      compare and swap at PSN S
``requester retry psn=S``                          send again the request that covers PSN S, starting at S, with VA and length
                                                   reduced to the packets from S on
``requester retry psn=S repeat=N``                 the same, N times in a row
``requester completes psn=S``                      wait until the requester holds every response of the request at PSN S
``link drop request psn=S``                        the next request frame with PSN S is lost
``link drop response psn=S``                       the next response frame with PSN S is lost
``link duplicate request psn=S``                   the next request frame with PSN S is delivered twice
``link duplicate response psn=S``                  the next response frame with PSN S is delivered twice
``port hold``                                      the transmit side of the case's port takes no frame
``port release``                                   the transmit side takes frames again
``memory hold``                                    the atomic executor finishes its memory operations but holds back its results
``memory release``                                 held results are written into the ring, from the next odd cycle
``host hold``                                      host QP commands wait in front of the validator (qpc_valid held low in the
                                                   core), and a rearm line restarts the requester only at the release
``host release``                                   the waiting QP command reaches the validator in this cycle
``wait cycles=N``                                  N core cycles
================================================== =============================================================================

Checks:

================================================== =============================================================================
Line                                               Meaning
================================================== =============================================================================
``responder sends OPCODE psn=S``                   the responder sent this response, after those of the earlier ``sends`` lines
``responder sends atomic_ack psn=S result=X``      the responder sent an atomic acknowledge with original value X
``responder never OPCODE psn=S``                   no such response was sent
``responder never atomic_ack psn=S result=X``      no atomic acknowledge with this value was sent
``responder never nak``                            no NAK was sent for the case's QP
``host read address=A data=D``                     host memory read of 4 bytes (command 0x04) returns D
``counter I V``                                    counter I of the counter table reads V
================================================== =============================================================================

OPCODE is one of ``read_first``, ``read_middle``, ``read_last``, ``read_only``, ``atomic_ack`` and ``ack``. A NAK is an ``ack`` whose syndrome is not 0x1F.

============================ ================================================================================
Case                         Origin
============================ ================================================================================
stale_seq_nak                message model, a PSN sequence error NAK sent after the answer of the retried PSN
ring_full_after_rewind       message model with the ring-full test taken from the cursor (finding R2)
overwrite_under_cursor       message model without the cursor move when a new request takes its slot
stale_saved_result           pipeline model without the result bypass
rearm_atomic_race            pipeline model with the rearm guard counting from atomic issue
rearm_atomic_issue           the same trace with the rearm waiting at the validator from cycle 4 of the atomic
atomic_credit_leak           pipeline model without the return of unused credits
rearm_racing_header          pipeline model with the rearm outside the interlock (finding R9)
rearm_in_header_window       the same race held at the validator: a rearm let go in cycle 4 of a header of
                             the QP in error, and a set error let go in cycle 2 of a four-packet read
============================ ================================================================================

The offsets in ``stale_saved_result`` and ``rearm_atomic_race`` place the executor's result write in cycle 5 of the duplicate and the rearm in cycle 12 of the atomic. Because the hold acts on the executor's results rather than on its memory requests, the offsets do not depend on the SDRAM latency. The scheduler loads an atomic's acknowledgement 17 cycles after the result write at the earliest, so the duplicate of ``stale_saved_result`` still finds the cursor on the atomic in its cycle 11 and is dropped, and the case expects the single acknowledgement that the specification gives. The offset of a host line counts to the FIFO model and not to the validator, so the rearm of ``rearm_atomic_race`` reaches the validator after cycle 12 of the atomic. The case also passes without the rearm guard, because its held result reaches the ring before the new atomic takes the slot. The directed test ``rearm_held_result`` fails without the guard.

``rearm_in_header_window`` holds each QP command in front of the validator in the same way. The interlock keeps both out until cycle 12 of their header, so the rearmed QP answers at its new PSN and the set error lets the first three packets of the read out before it cuts the fourth (specification chapter, host commands against a header in flight). Without the interlock on host commands the functional outcome is the same, and the case fails on the monitor's check of the command cycle and on the packet of PSN 52, which the earlier ERROR cuts.

``rearm_atomic_issue`` holds the rearm in front of the validator and lets it go in cycle 4 of an atomic whose result is held. The interlock keeps the rearm out until cycle 12. A guard that counts from acceptance then holds it until the result is written, while a guard that counts from the atomic's issue finds nothing issued in cycle 12 and takes it. In that case a new atomic of the rearmed QP takes slot 0, the old result is written into it, and its acknowledgement carries the old original value (5), which the case forbids.

Top-level testbench
-------------------

The top-level testbench, ``tb_top``, places arouca_top (with SDRAM_INIT_CYCLES set to 200) among models of everything on its pins: four RGMII PHYs, the USB FIFO bridge and the two SDRAMs. A reactive requester for 256 QPs drives RoCE v2 traffic through the PHYs and scores every response against a transaction-level reference model of host memory. A core monitor watches the validator and scheduler ports and asserts the pipeline timing. The same files build on both faces and on both simulators.

================================== ==========================================================================
File                               Content
================================== ==========================================================================
``tb/top/tb_top.v``                instances, board clock and button, frame dispatch, unknown-output check
``tb/top/wire.vh``                 request frames, CRC-32, ICRC and IPv4 checksum
``tb/top/reference.vh``            reference host memory and the device backdoor
``tb/top/requester.vh``            requester, response checks, loss recovery
``tb/top/host.vh``                 host commands and configuration through the FIFO model
``tb/top/tests.vh``                the tests and their plusargs
``tb/top/cases.vh``                replay of the scenario cases
``tb/top/core_monitor.v``          pipeline timing assertions and the core event log
``tb/models/rgmii_phy_model.v``    RGMII PHY
``tb/models/usb_fifo_model.v``     synchronous 245 FIFO bridge with the host-side tasks
``tb/top/phy_model_tb.v``          self-test of the PHY model against a MAC-side frame checker
``tb/top/usb_model_tb.v``          self-test of the FIFO model against a loopback command parser
``tests/cases/host_bringup.*``     bring-up script of the host program for ``host_script``, with its
                                   port, MR and QP description and its 256-byte memory file
``tests/cases/host_wait_*``        host program script whose wait for a trace stop must time out
``tb/top/monitor_tb.v``            self-test of the core monitor on a synthetic pipeline
``tb/top/run.sh``                  build and run on either simulator and face
``scripts/compare_events.py``      comparison of two core event logs
``scripts/compare_trace.py``       comparison of a trace dump with a core event log
``scripts/check_trace_cycles.py``  pipeline distances in a trace dump
``flow/trace_check.sh``            the trace checks of CI on ``trace_cycles``
================================== ==========================================================================

Models
~~~~~~

Each PHY model generates its 125 MHz receive clock from its own phase accumulator in femtoseconds, so the drift of a port builds up exactly over the run. Data and RX_CTL change a quarter period ahead of each edge, as from a PHY that adds the clock delay itself. Between frames the model sends the in-band status {duplex, speed 2'b10, link}. On the transmit side it samples TXD and TX_CTL 2 ns after each TXC edge (the PHY's internal delay) and counts an error if either changes within 0.5 ns of the sampling point. It checks the preamble, the SFD, the FCS, the 64-byte minimum and a gap of at least 12 bytes on every frame, and hands good frames to the requester.

======== ========== =====================================
Port     Drift      Receive clock period
======== ========== =====================================
0        +100 ppm   7.9992 ns
1        −100 ppm   8.0008 ns
2        +150 ppm   7.9988 ns
3        −150 ppm   8.0012 ns
======== ========== =====================================

A link loss either clears the in-band link bit or stops the receive clock, and cuts a frame in progress. Frames queued toward a dead link are lost. Drops and duplicates can be injected in either direction, at random with a rate per 65,536 frames (xorshift32 seeded per port, so both simulators draw the same sequence) or on the next frame.

The FIFO model drives CLKOUT at 60 MHz and changes RXF#, TXE# and data 5 ns after the rising edge. It takes RD#, WR#, OE# and the design's data at the falling edge and acts on them at the next rising edge, so a byte moves exactly when its strobe and flag were both low at that edge. RD# without OE# asserted one clock ahead, a write while the bus is not driven by the design, a first WR# of a burst without the design driving the bus at the sample one clock earlier and an unknown strobe are errors. RXF# and TXE# can be withheld at random per clock. Every command is matched with its reply, a reply that is not the command's own byte (or 0xEE for an unknown command) is an error, and a reply that takes more than 60,000 clocks ends the wait with an error. While a test sets its reply log, the model also writes every reply byte that it takes to a file, one hex byte a line.

The two SDRAM models are instances of ``tb/models/sdram_model.v`` with DEVICE 0 and 1 and a power-up wait of 1 µs to match the short initialization. Besides the command timing, each model reports a WRITE command whose previous clock edge found any of the 32 DQ pins undriven or unknown, because the data enable must be up one clock ahead of the first beat. This check and the FIFO model's check of the data before the first WR# see an undriven bus only in Icarus, because Verilator resolves an undriven net to a defined value. The unit testbench mem_bridge_tb uses the same SDRAM model behind its own I/O register for the enable. It counts auto refreshes (CKE high) apart from self-refresh entries.

Clocks and event order
~~~~~~~~~~~~~~~~~~~~~~

In simulation the PLL outputs come from one process in the behavioural branch of clock_reset. Each clk25 rising edge updates the measured period, and the process then places the edges of tx_clk, sdram_clk, the shifted SDRAM clock and core_clk on a grid of twentieths of that period. Lock is set with a nonblocking assignment, so the reset synchronizers see it change after the clock edges of its own time step. No model process waits on a clock and then on a delay. The PHY model samples TXD on a copy of TXC delayed by the sampling offset, the FIFO model updates its outputs on a copy of CLKOUT delayed by 5 ns, and the SDRAM model drives DQ through nonblocking assignments with intra-assignment delays. The board traces are continuous assignments with a delay.

These rules give both simulators the same order of events, and they avoid a fault of Verilator 5.046. When a process that waits on an edge suspends again in a time step in which another process has already moved the signal, Verilator takes the new value as the reference for the next edge and passes the change on to only some of the other waiters. A suspended process misses it when the trigger of its edge lies in the upper 32 bits of a 64-bit trigger word, and a process sensitive to any change of the signal always misses it. The trigger layout depends on the whole design. The former PLL model made the shifted clock with two processes of this kind, so unrelated changes could stop the SDRAM clock pin (runs/verilator-race.md). A testbench process that waits on a generated clock right after it was woken by a trigger, or by a delay of more than 2 ns (one step of the clock process), is safe. In the first case Verilator has already taken the edge, and in the second the process resumes ahead of the clock process in its time step. Verilator also resolves a z that a process writes into a variable outside the process, so a later read in the same process returns the old value. The SDRAM model therefore keeps its masked bytes as enables.

Requester
~~~~~~~~~

QP q is served on port q mod 4 unless a case names another port. The requester's identities are fixed per QP so that every response field can be checked.

================== ================================================
Field              Value
================== ================================================
port MAC           02:41:52:4E:00:00 + 16p + 1
port IP            192.168.p.1
requester MAC      02:00:5E:10:00:00 + 3q
requester IP       10.(q mod 4).0.0 + q
requester QPN      0x001000 + 7q
response UDP port  0xC000 + q
request UDP port   0xD000 + q
================== ================================================

================ ======= ================================= ============= ============ ========
Region           MR      VA                                Length        Physical     Access
================ ======= ================================= ============= ============ ========
reads            0       0x00007F1234000000                16 MiB        0x0100000    read
atomics          1       0x0000000040000000                64 KiB        0x0080000    both
flat             2       0x0000000200000000 + physical     112 MiB       0            read
moving           3       0x0000000300000000                1 MiB         changes      read
================ ======= ================================= ============= ============ ========

Each QP reads inside its own 64 KiB window of the read region at arbitrary byte addresses, and owns the 8-byte atomic word at 0x0080000 + 32q, so the order of its atomics is the order of its PSNs. A QP keeps at most its limit of requests outstanding (8 unless a test sets fewer), completes them in order and posts a new one at each completion, also while a replay is running.

Every response frame is checked field by field: addresses, IPv4 header and checksum, UDP ports and length, BTH flags, P_Key, reserved bytes, destination QPN, the ICRC, the opcode for the packet's place in its read, the payload length and PadCnt with zero pad bytes, the AETH syndrome and every payload byte against the reference model. A response is classified against the oldest incomplete request. The next expected packet advances it, an earlier one is a duplicate, and a later one reveals a loss. On a loss, a timeout or a PSN sequence error NAK the requester sends again its oldest incomplete request from the first missing packet (a read with VA and length reduced to the remaining packets) and every later outstanding request, and does not do so again after a loss until the expected packet arrives. An invalid request, remote access or remote operational error NAK must carry the syndrome the test expected for that PSN and must follow every earlier answer. A response that matches no request fails, except within 60 µs after the testbench itself abandoned the QP's old connection (a core reset or a rearm).

The load tests also give the requester a retry limit (``+retry_limit``, 7 unless given, and none in the other tests). Every resend since the QP's last in-order packet counts against it, and a QP that would resend once more than the limit fails the test (``requester retry limit reached``) and is abandoned. The specification derives the operating AGING_TIMEOUT from this limit and the 3 ms time-out.

The reference model is the fill pattern of the specification plus every write the testbench knows of: host window writes that returned status 0, and the atomics in the order of their first in-order acknowledge. The expected original value of an atomic is the reference word with the earlier open atomics of the QP applied, and a duplicate acknowledge must repeat the value of the first. Where the design may have executed atomics that the requester will never see acknowledged (a rearm or core reset in their flight), the word is taken again from the device model once the design is quiet.

Requester time-out
~~~~~~~~~~~~~~~~~~

A QP resends when it has outstanding requests and neither an in-order packet nor a resend of its own has happened for the time-out. Every resend restarts the time-out, whether it followed a loss, a PSN sequence error NAK or an earlier time-out, and the requester fails any time-out that comes sooner than the time-out after the QP's last resend. The time-out must be at least the longest time that the responder may take to deliver a QP's next in-order packet. A shorter one asks again for a replay that is still queued, the responder rewinds a second time, and the port fills with packets that the requester already holds.

The bound comes from the port's transmit path. A port sends one frame of at most 1,106 bytes every 8.85 µs, and the scheduler takes turns among the port's active QPs one packet at a time. A QP's next packet is therefore issued after at most Q − 1 packets of the other QPs on its port. When it is issued, six other payload slots of the builder, three whole frames in the transmit crossing (1,024 words, at most 272 words a frame, taken only with 275 words free) and the frame on the wire can be ahead of it. An atomic can also wait for every other atomic that the executor holds, since the executor starts at most one a microsecond. With 3 µs for the request frame, the header pipeline and the fetch, the bound for Q active QPs a port and A outstanding atomics is

    T = (Q + 10) × 8.85 µs + A × 1 µs + 3 µs.

The read length does not enter, because the turns are per packet. A QP with eight outstanding 16-packet reads waits no longer for its next packet than one with single-packet reads. Each test sets T from its own load, and the default covers the scenario cases and every directed test that sets none.

====================== ==== ==== =========== ===========
Test                   Q    A    Bound       Time-out
====================== ==== ==== =========== ===========
default                4    16   142.9 µs    142.9 µs
``short_resets``       2    12   121.2 µs    121.2 µs
``sdram_reset_atomic`` 2    16   125.2 µs    125.2 µs
``mr_atomics``         4    32   158.9 µs    158.9 µs
``trace``              8    0    162.3 µs    162.3 µs
``sdram_hold``         1    0    100.35 µs   100.35 µs
``smoke``              4    4    130.9 µs    40 µs
``goodput``            64   0    657.9 µs    3,000 µs
goodput-aging run      64   0    657.9 µs    1,200 µs
====================== ==== ==== =========== ===========

The smoke test keeps 40 µs. Its progress windows of 40 to 50 µs after each fault were set with that time-out, and with the bound as its time-out it fails the progress check after the transmit reset, for the reason worked out in the reset tests below. A time-out under the bound only asks again for replays that are still queued, which the responder sends once more and the requester counts as duplicates, so it adds load but hides no fault. The load can still outlast a short drain, so the smoke test's final drain takes the default time-out and lasts three of them (428.7 µs). At 40 µs the replays asked for again kept one port saturated past a drain of 150 µs on the release 1.2 netlist (review row V1). The goodput test keeps 3 ms, and the goodput-aging run 1.2 ms, which ages entries sooner. A time-out above the bound never asks for a queued replay again, and only delays the recovery of a loss that no later packet reveals, which counts against the goodput measured.

Core monitor
~~~~~~~~~~~~

The monitor counts core cycles from the release of ``dut.u_core.rst_n`` and checks on every cycle:

- at most one header is accepted in a cycle, and never in two consecutive cycles,
- every NEW_READ, NEW_ATOMIC, DUPLICATE and NAK command appears exactly 11 cycles after the accept of a header of the same QP and port,
- a command of those kinds other than NEW_ATOMIC that is applied with port_clear set for its port, and whose apply is not damaged by an uncorrectable scheduler row (the scheduler's owe), is followed in the next cycle by pkt_valid of that port (a NAK or a duplicate of an atomic) or by either pkt_valid of that port or fetch_valid with TAG_PORT equal to that port (a read or a duplicate of a read, which issues its NAK first when its MR has changed and has nothing to fetch when its length is zero),
- every NEW_ATOMIC command is followed in the next cycle by atm_valid for the same QP, and atm_valid appears at no other time.
- in a cycle in which a gated unit's gate enable is low, none of its handshake outputs is asserted: lane_ready and hdr_valid of a parser, pkt_ready, lane_valid and slot_release of a builder, res_valid, mreq_valid and atm_credit_return of the executor, treq_valid and twd_valid of the trace unit. The monitor also counts the closed cycles of each gate.
- in an even cycle, for each header queue and the host QP command that is valid, the validator's interlock and rearm checks registered at the odd edge before it (locked_early, qpc_held_early) equal the same checks made directly in that cycle. The monitor prints the number of such cycles as early checks.
- the scheduler never loads a packet command into a port's slot while that slot is full, which lets an empty slot take the next packet in every cycle.
- no REARM or ERROR command comes 12 to 21 cycles after the accept of a header of its QP in the same reset epoch, that is no rearm, set error, reset or QP-error report is accepted while a header of its QP is in cycles 1 to 10.

With ``+events=FILE`` the monitor writes one line per event, starting with the core cycle. The two faces of the same test must give identical logs, which ``scripts/compare_events.py`` checks. It prints the first differing line and exits non-zero on any difference, on a missing log and on a log without events.

=========== =======================================================================================
Line        Fields
=========== =======================================================================================
``release`` count of core reset releases (the cycle count restarts at 0)
``hdr``     port, KIND, QP, PSN, VA, RKEY, LEN, SWAP, CMP of an accepted header
``cmd``     KIND, QP, PORT, SEQ, PSN, SYNDROME and ENTRY of a scheduler command
``atm``     OP, QP, SEQ, ADDR, SWAP, CMP of an atomic command
``fetch``   address, beats, ROW, SLOT, PORT of a fetch request taken by the memory bridge
``pkt``     port, KIND, SLOT, QP, PSN, LEN, OFFSET, SYNDROME, ATOMIC of a packet command taken
=========== =======================================================================================

Every control output pin (all outputs but the SDRAM and FIFO data buses) is sampled every 7.3 ns once the first register read has been answered, and an unknown value fails the test. Only Icarus can show an unknown value. The clock-crossing FIFOs stop the simulation with ``GRAY STEP VIOLATION`` when a gray pointer changes by more than one bit, and ``run.sh`` fails any log that contains that text.

Trace checks
~~~~~~~~~~~~

The trace records the header, decision, scheduler and issue events of the core at the cycles given in the trace capture chapter, so a dump of the trace region shows the pipeline timing wherever the core monitor cannot look. A record's TIME equals the monitor's core cycle of the same event, because the trace unit and the monitor both count from the release of the core reset and the trace clock runs on every cycle while GATE_ENABLE bit 9 is set.

``scripts/compare_trace.py DUMP LOG`` decodes the dump (with ``DUMP.regs``) and matches its events with the log lines that carry the same event, over the cycles from the first record to the last:

- a header record from a parser port with the ``hdr`` line of its cycle, on port, KIND, QP and PSN,
- a decision that sends a command with the ``cmd`` line two cycles later, on kind, QP and syndrome, SEQ for new and duplicate commands and PSN for all but a PSN sequence error NAK (whose command carries the ePSN),
- every DUPLICATE command with the next rewind or drop record of its QP, on PSN and SEQ, no earlier than two cycles after the command,
- every ``pkt`` line with the next packet record of its QP, on kind, SLOT, PSN, LEN and the QP's port,
- every ``atm`` line with the atomic command record issued (TIME − DELAY) in its cycle, on OP, QP, SEQ and ADDR,
- the ``fetch`` lines and the fetch records in order, on address, BEATS, ROW, SLOT and PORT, each line's cycle (the bridge's acceptance) no earlier than its record's issue cycle.

The packet's cycle is not compared, since the scheduler's event queue can hold it back. It fails on any line of the log that it does not parse, on a log line or trace record of these kinds left without its partner or with a differing field, on a gap marker and on a dump that it cannot decode. Host QP commands, drops and aging events appear only in the trace. ``--write-log FILE`` also writes the part of the event log that the trace carries (``hdr``, ``cmd``, ``atm`` and ``pkt`` lines with those fields only).

``scripts/check_trace_cycles.py DUMP`` checks the distances in the trace alone. A header is accepted in cycle 0 and its record is stamped then. The scheduler applies the command in cycle 11 and issues in cycle 12 from the command, so an event that it puts into its queue in cycle 11 is stamped in cycle 13 or, behind an earlier event of the queue, later. The queue presents one event a cycle, so a scheduler record stamped more than one cycle after the previous one was put exactly two cycles before its stamp, and one stamped directly behind another was put at the earliest when that one was.

=============================================== ======== ==================================================================
Event                                           Distance Rule
=============================================== ======== ==================================================================
decision of every header                        9        exactly one decision of the same QP and PSN, and no decision
                                                         without its header
rewind or drop of a duplicate that matched      11 put   always, whatever the port's state
packet of a new read, a NAK or a rewind         11 put   when the port had nothing ahead of it (issued in cycle 12);
                                                         otherwise later and on an even cycle (a turn)
any scheduler record put in an odd cycle        11 put   only as the issue of a header of its QP accepted 11 cycles before
fetch request of a read packet put in cycle 11  12 issue exactly one with COMMAND set, of the header's QP, port and the
                                                         packet's SLOT, ROW 0
any fetch request with COMMAND set              12 issue only as the fetch of such a header
atomic command of a new atomic                  12 issue exactly one, of the header's QP and the decision's SEQ, and none
                                                         at any other time
any issue record                                         DELAY from 1 to 12
=============================================== ======== ==================================================================

Commands are applied only in odd cycles and turns only in even ones, so a packet put in an odd cycle is always issued from a command. The check counts the headers issued in cycle 12 and, with ``--issues N``, fails unless the count without dropped duplicates equals N, the monitor's issue checks in the same test. With ``--atomics N`` it fails unless the atomic commands found in cycle 12 number N, the monitor's atomic checks. It also fails when the capture has no new read, rewind or PSN sequence error NAK issued in cycle 12, no fetch request or no atomic command checked in cycle 12, on a gap marker and on a dump that it cannot decode. The issue cycle of a fetch or atomic record is TIME − DELAY, so the issue queues of the trace unit never blur it, and because headers are accepted only in even cycles, the header of an issue record accepted at TIME − DELAY − 12 is never in doubt. A read packet of zero length has nothing to fetch, and a read whose MR has changed issues its NAK instead, so neither is owed a fetch.

The CI job ``trace`` (``flow/trace_check.sh``) runs ``trace_cycles`` in Icarus on the FPGA face with ``+trace_dump``, compares the trace with the event log, runs the distance check with the monitor's issue and atomic counts, and then changes one packet length in a copy of the log and requires the comparison to fail. It also moves one fetch request with COMMAND set and one atomic command a cycle late in copies of the dump (DELAY one lower) and requires the distance check to report each missing issue. On the tree of commit cce3914 it took 168 s on the loaded 15-core machine, with 289 checks passed, 495 trace records matched (86 headers, 86 decisions, 4 cursor events, 109 packets, 191 fetch requests, 19 atomic commands), 61 headers issued in cycle 12, as many as the monitor counted, and 58 fetch requests and 19 atomic commands checked in cycle 12 (runs/netlist-cycles.md).

The netlist smoke test runs ``trace_cycles`` on the netlist too, where no monitor exists. Its reference is an Icarus run of the RTL with the synthesized SDRAM initialization of 12,500 cycles (``-DTB_SDRAM_INIT_CYCLES=12500``), so that both runs see the same memory timing. The netlist's trace must pass the distance check with the reference's issue and atomic counts and match the reference's event log, and the script writes the netlist's part of the event log into ``events.log``.

Tests
~~~~~

A test is chosen with ``+test=NAME``. Each ends with one line ``N passed, N failed`` and exits non-zero on any failure. A test that has not finished by its limit (``+max_us``) fails. At the end of every test the models' error counts, the unknown-output count, the monitor's failures and the count of unexplained responses must all be zero, and at least one header must have been seen in the core.

====================== ===========================================================================================
Test                   Content
====================== ===========================================================================================
``smoke``              16 QPs on four ports, reads of 0 to 1,800 bytes, PSNs that wrap on QPs 5, 7, 9 and 11, 1 in
                       32 responses lost on port 1 and requests duplicated on port 2, atomics on QP 9 with one
                       acknowledge lost, then on QP 8 a skipped PSN (sequence error NAK), a bad rkey (remote
                       access error) and nine requests against a ring of eight (invalid request), a clock loss on
                       port 3 and an in-band link loss on port 2 while the other ports are checked for progress,
                       a reset of each receive domain, the transmit domain, the SDRAM domain and the core alone,
                       each followed at once by a register and a memory read, and a final drain with the atomic
                       words compared in the device and through the host window (CI)
``goodput``            the release load below with its fault rates and aging on: goodput, faults drawn and packets
                       replayed per port over a 40 ms window, then a drain, every QP's atomic word and the aging
                       figures (outside CI)
``atomic_load``        R1: atomics at line rate on port 3 beside reads on ports 0 to 2, see below
``link_loss_load``     the release load without random faults, port 1 losing link and receive clock in the middle
                       of a response for 1.5 ms, see below (outside CI)
``rewind_post``        R2: every few completions a stale copy of the request just completed is sent ahead of the
                       next post, so rewinds and new requests meet, and no NAK may follow
``sdram_reset_atomic`` R3: twelve shortest SDRAM resets at staggered times under atomics and reads, then the
                       atomic words against the reference
``short_resets``       R4: each domain's reset alone in mid-traffic with an access in the first cycle after it
                       (see below)
``boundaries``         R7: distinct words written at column, bank and row boundaries of both devices and at 0x0
                       and 0x1000, checked at their device locations and through the host window, then reads
                       across the boundaries
``rearm_race``         R9: a QP in error is rearmed just after a stale request for it, at 16 spacings, and an old
                       PSN sent after the rearm must not be answered
``mr_change``          R10: a duplicate after its MR was rewritten gets a remote access error NAK, and a read that
                       is going out when its MR changes ends with one
``ecc``                R11, E2 to E4: a double error injected into the ring write of a queued entry gives a remote
                       operational error NAK and is counted, and a single error is corrected and counted.
                       Then one error is forced into a write of each other memory through the wrapper's
                       inject port, and the test checks its action and its ECC_COUNT register: QP state
                       (header dropped until a rearm), MR table and both generation copies (remote access
                       error NAK), scheduler context (remote operational error NAK at the cursor PSN, then
                       headers dropped until a rearm), connection table (no response and no NAK, headers
                       dropped until the connection is rewritten and the QP rearmed, two damaged reads
                       counted), active list (a single error, then a double error taken from the copies of
                       the link, both QPs of the list answered), parser queue (header dropped, answered
                       after the resend), payload buffer (packet dropped and replayed), trace FIFO
                       (TRACE_STATUS bit 5), executor queue with one word damaged (remote operational error
                       NAK, no memory operation, an atomic of another QP on the same word executed next) and
                       with both of the words that name the atomic damaged (executor stopped until a core
                       reset). After each scheduler error a QP on the same port is answered without a core
                       reset.
``trace``              R14: trace capture of every event under full header load on four ports, with the response
                       rate held, records dropped and counted, and gap markers that sum to the drop count
``mr_atomics``         an MR rewritten while atomics on it are queued: no atomic word changes after the MR write
                       reply
``rearm_atomic``       a rearm while the executor holds atomics of the QP: the new connection's atomics must see
                       memory as the old ones left it
``mr_window``          R10, R17: eight rounds of long reads on one MR, with atomics on it queued in every other
                       round, each ended by an MR invalidation and host window writes over the next packets and the atomic words in one host
                       transfer. No fetch or atomic of the old translation may be outstanding when the MR write
                       completes or start after it, no response may carry a written word and every written word
                       must stand. A read is held at the head of an idle port and released from 10 cycles before
                       to 4 cycles after the held MR write, and a read whose MR was written in its cycles 2 to 10
                       must send no packet.
``rearm_held_result``  R22: a rearm issued while the executor holds an atomic's result, then a new atomic in the
                       same slot. The result is held until the new atomic's command or, while the rearm waits,
                       for 600 cycles. Every acknowledgement must carry its own atomic's original value.
``atomic_dup_window``  R23: a duplicate atomic held at the head of its port and released at 41 times from before
                       the result write to after the acknowledgement. Before the acknowledgement it must be
                       dropped with one acknowledgement sent, after it rewound with a second one.
``qp_error_rearm``     E1: a QP-error report of the scheduler, raised by a remote access error NAK and held at
                       the validator's input, meets a rearm of its QP: accepted before the rearm, at the
                       arbiter in the rearm's cycle with the rearm first and then with the report first in
                       the round robin, and let go in cycle 4 of a rearm already accepted. In every case the
                       NAK must reach the requester and the rearmed QP must answer a new read. A report from
                       a packet of the rearmed QP must put it in error (counter 61)
``sdram_hold``         R19: an SDRAM reset held for 100 ms under traffic (see below), and short ones during host
                       writes
``gates``              R30: every gate free to close under reads and atomics on four ports, with the close
                       requests changed 16 times in mid-traffic, a trace capture armed and disarmed, and every
                       gate closed at some point. The core monitor fails on any handshake output of a gated
                       unit in a cycle in which its gate is closed
``write_reset``        R31: a SCRATCH write with a core reset at 34 points of its path, from its decoding to its
                       result at the host port, and with a reset released as the write is decoded or presented.
                       The write must be taken at most once, status 0 only if taken, and the register must hold
                       the value if and only if it was taken after the last reset
``trace_reset``        R32: four SDRAM resets during a capture that keeps the trace FIFO full. The records read
                       back must be in time order, and with the gap counts must equal the events taken
``host_write_atomic``  R33: 64 host window writes to one half of an atomic word, each held at the core side of its
                       crossing and let go 0 to 63 cycles after a fetch and add on that word enters the executor.
                       Both must take effect, the atomic returning the value from before or after the host write
                       and the word ending as that order gives, and at least 8 host writes must wait in the
                       bridge while the atomic holds the word
``host_write_trace``   R34, R40: host window writes during a capture to spilled records, the next stripes and the
                       top of the trace region must be answered with status 1 and never granted, a write just below
                       the region must be stored, and the ring read back after the capture must hold every record
                       taken. Writes while disarmed and drained must land and read back, writes while armed and
                       waiting for a start and while stopped with ARM set must be refused with the word unchanged,
                       and a write after the next disarm and drain must land
``host_write_reset``   R35: a memory write with a core reset at 37 points of its path, from its decoding through
                       the bridge's grant and acknowledge to its result at the host port, and with a reset released
                       as the write is decoded or presented. The write must be granted at most once and never
                       after the reset with status 1, status 0 must mean the word holds the value written, status
                       1 that it holds the old value or the new one, and both statuses must be seen
``sdram_hold_window``  a host window read and write while the host holds the SDRAM reset, each answered within
                       20 µs with status 1 (data 0 for the read) and counted in counter 80, then the release and
                       a read that returns the word, with the refused write never landing
``sdram_hold_waits``   a read of three packets, an atomic and a PSN gap of QP 0 and a PSN gap of QP 1 sent
                       while the host holds the SDRAM reset. QP 1's NAK must leave during the hold, and QP 0's
                       read, atomic and NAK after the release, with counters 41, 73 and 80 at zero
``sdram_hold_rearm``   a rearm of QP 2 while its fetch and add waits behind a held SDRAM reset, with the release
                       sent 50 µs later. Both must be answered within 2 ms. Status 1 requires the atomic answered
                       whole after the release, status 0 no old acknowledgement and no memory change after the
                       reply. A new atomic must then be answered
``sdram_hold_mr``      the same with MR 1 written again with its own values while an atomic of QP 3 on it waits.
                       With status 0 no memory change may follow the MR_GO reply
``refresh_count``      counter 81 against the auto refreshes at the pins after a core reset (count since the
                       release) and across an SDRAM reset (rise between two reads), each with both devices at an
                       odd and at an even refresh count. A read counts only with no refresh at the pins from
                       500 ns before it until its reply, which covers the refresh toggle crossing
``pllb_refresh``       PLL B loses lock one sdram_clk edge after a refresh decision, while its REF is still in
                       the pin pipeline. Counter 81 must rise by the auto refreshes that the devices saw
``pllb_mr``            an MR write waits for an atomic of the old epoch when PLL B loses lock. The MR_GO must be
                       answered while the lock is lost. It fails (known issues) and is answered after the relock
``trace_cycles``       one request at a time on QPs 0 to 3, one per port, mixing reads of 0 to 1,500 bytes and
                       atomics, with 6,000 in 65,536 requests doubled on port 1 and responses lost on port 2,
                       then a gap and a bad rkey on QP 0 and a duplicate without a match on QP 3. Every event is
                       captured from before the first request, and the capture must end drained, without loss
                       and without a wrap. With ``+trace_dump`` its trace is checked as below (CI, and on the
                       netlist)
``trace_load``         the release load with every trace event captured from the start and the spill at its limit
                       over the 40 ms window, see below (outside CI)
``trace_wrap``         the same over a 170 ms window, which wraps the trace region once (outside CI)
``aging_long_read``    A1: one QP reads 128 KiB (1.13 ms on the wire) with AGING_TIMEOUT 4 (256 µs) and loses the
                       last response; the requester's retry 100 µs later must be answered
``aging_outage``       A2: eight QPs on four ports with AGING_TIMEOUT 4; the receive domain of port 1 is held in
                       reset for 1.2 ms while 1 in 4 of its responses is lost, then port 2's receive clock stops
                       for 1.2 ms; every port must progress after each and every request must complete
``aging_ecc``          A3: with AGING_TIMEOUT 4 a double error written into a stamp word of QP 4 is counted exactly
                       once (counter 95 and ECC_COUNT 7) over two further rounds, then one written into QP 4's
                       state word keeps its headers dropped (counter 61) through 1 ms of sweeps
``aging_disable``      A4: a read of 4 packets whose last response is lost ages (counter 94), AGING_TIMEOUT is
                       then written 0, and the requester's retry 1.5 ms after the answer must be answered
``aging_stale``        stale duplicates of an aged read and of an aged atomic are dropped and counted (counter 56)
                       and get no response, and the ring stream's trace masked to code 0x1D holds exactly one
                       aging event per entry aged (A6)
``aging_reuse``        A10: with AGING_TIMEOUT 4 a full ring of one-packet reads ages (counter 94 rises by 8). Three
                       times, a 16-packet read and a one-packet read then take two aged slots, and a duplicate of
                       the second, sent while the cursor is on the first, must not count as a duplicate without a
                       match (counter 56). The second read's response is lost, and its retry, 100 µs later, must
                       be answered
``aging_overwrite``    with AGING_TIMEOUT 40, eight 16-packet reads are answered, the port is held, a retry from
                       PSN 1 rewinds the cursor onto entry 0 and a new read takes entry 0's slot. After the release
                       the new read's response is lost, and its retry must be answered without a NAK
``aging_window``       A10: with AGING_TIMEOUT 4 and the scheduler's turns held (port_slot_free forced low), a
                       retry rewinds the cursor onto the only packet of entry 0 of a full ring, and a new read
                       takes entry 0's slot. One turn is let through so that it sends entry 0's packet in cycle
                       10 of the new read, the cycle of its ring write, and the test checks that cycle and the
                       command in cycle 11. The turns stay held for 956 µs: no entry may age, and a duplicate of
                       the new read must be dropped at the cursor (counter 66), not as aged (counter 56).
                       ``+reuse_turn=N`` places the turn in cycle N instead
``case``               replay of ``+case=FILE`` from ``tests/cases``
``host_script``        the host program's bring-up script ``tests/cases/host_bringup.script`` (below), replayed
                       through the FIFO model, with four reads of two packets on each of QPs 0 to 3 as its
                       testbench step 1 (CI)
====================== ===========================================================================================

The unit testbench ``tb/unit/ring_aging_tb.v`` drives ring_aging alone with the 1 µs tick held or running every cycle and the port counts preloaded. It checks the states after answers, allocations, duplicates and rearms, marks below and at the timeout, the aging event and counters, the disable, a stopped port, the largest timeout with stamps and counts across the 16-bit wrap, a count running through the timeout, and a stamp word written with a double error and its ECC count (A5 and part of A3). It also presents a duplicate, an allocation and a turn's answer of an entry in each cycle of the sweep's visit of that entry, when the visit would mark it, and checks that no mark is left (A10). A turn's answer in the cycle before the command that reallocates its slot must leave the new entry IDLE, and an aged slot that is reallocated must lose its mark. It runs in ``make unit`` and so in CI.

============================ =================================================================================
Plusarg                      Meaning
============================ =================================================================================
``+test=NAME``               the test (default ``smoke``)
``+case=FILE``               the scenario for ``+test=case``
``+events=FILE``             write the core event log
``+max_us=N``                time limit in µs (smoke 3,000, goodput and trace_load 120,000, trace_wrap 240,000,
                             link_loss_load 60,000, atomic_load 10,000, sdram_hold 110,000)
``+seed=N``                  seed of the PHY models' fault draws (default 1)
``+window_us=N``             measuring window (goodput and trace_load 40,000 µs, trace_wrap 170,000,
                             link_loss_load 3,000, atomic_load 400)
``+warmup_us=N``             time from the first post to the window (atomic_load 150 µs, otherwise 2,000)
``+limit=N``                 requests outstanding per QP in the release load (default 2)
``+read_qps=N``              QPs on each read port in atomic_load (default 8)
``+timeout_us=N``            requester time-out in atomic_load (default 400 µs)
``+stall_us=N``              longest wait of a QP for an in-order response in atomic_load (default the time-out
                             plus 1,000 µs)
``+request_drop=N``          replaces a release rate of the goodput test (also ``+request_dup``,
                             ``+response_drop``, ``+response_dup``), for studies only
``+fault_min=N``             faults of each kind and replays needed per port in a load window (default 20),
                             lowered only for short trials
``+aging_timeout=N``         AGING_TIMEOUT of the load tests (default 345)
``+retry_limit=N``           requester retry limit of the load tests (default 7)
``+aged_min=N``              entries that must age in a load test (default 0)
``+no_filler``               trace_load and trace_wrap without the filler frames
``+trace_preload=N``         stripe at which trace_load and trace_wrap start the spill (default 0)
``+outage_us=N``             length of the link loss in link_loss_load (default 1,500 µs)
``+hold_us=N``               length of the long SDRAM reset in ``sdram_hold`` (default 100,000 µs)
``+trace_qp=N``              print every request and response of one QP
``+reuse_turn=N``            cycle of the new read in which aging_window lets the turn apply (default 10)
``+verbose``                 print timeouts and host commands
``+break=NAME``              break one check on purpose, see below
``+host_commands=FILE``      command stream of ``host_script`` (default ``host_commands.hex``)
``+host_replies=FILE``       reply bytes written by ``host_script`` (default ``host_replies.hex``)
============================ =================================================================================

Host program
~~~~~~~~~~~~

``host_script`` runs the host program against the simulation, with ``HOST_SCRIPT`` naming another script than the bring-up one. ``tb/top/run.sh`` first has the program write the command stream of ``tests/cases/host_bringup.script`` (``arouca.py script FILE --commands``), the test replays it through the FIFO model with every reply byte logged, and the program then runs the script again against the logged bytes (``--replies``). It fails on a reply whose command byte or status is wrong, on a reply file that is short, has bytes left over or holds an unknown byte, and on every expectation of the script that does not hold. The script resets every domain, reads the PLL locks, the links and the refresh count, writes PHY_RESET and an MDIO frame, sets up four ports, two MRs and four QPs, arms a trace capture of 32 events, lets the testbench send 16 reads, checks the trace state, TRACE_POINTER and the counters, downloads the trace stripe, and loads and dumps 256 bytes of host memory. After the counters it moves MR 1 to a new physical base, and its MR_GO write must be answered with status 0, which it is only once every read beat counted under the old MR epoch has returned. The testbench step checks that every read completes, and every response is scored as in every other test. The script waits on the PLL locks, the SDRAM refreshes, the links and the trace stop with ``wait``, which the testbench replays as a poll. ``make host-script`` runs it in Icarus on the FPGA face, and then runs ``tests/cases/host_wait_timeout.script``, which arms a capture whose start never comes and waits 30 µs for its stop. That run passes only if the program fails on the wait, naming TRACE_STATUS and the value read (``HOST_EXPECT_FAIL``), and the line after the wait is never run.

``make host-unit`` runs the program's unit tests (``host/tests``, Python unittest) against a model of the host port in Python: the command and reply encoding, the byte order of the memory window, the register table lookups and fields, the description format and its errors, the register writes of a set-up, trace arming and download, the script mode's command stream, and its failure on a reply file with a wrong status, a wrong value, missing bytes or an unknown byte. ``make lint`` runs ``scripts/check_registers.py``, which compares the register table with the register decode of ``rtl/core/reg_bus.v``, the counter groups of ``rtl/core/engine_core.v`` and every register, counter and ECC table of the reference manual, and runs it again on ``tests/cases/registers_moved.tsv``, which must fail on MR_LENGTH.

``make lint`` also runs ``scripts/check_async_clears.py`` on a yosys netlist of the FPGA face (``proc``, ``flatten`` and ``opt_dff``). It fails on every register or memory write port that has no reset of its own (neither an asynchronous one nor a synchronous one that a domain reset reaches) and whose data, enable or address logic depends on a flop that the reset of another clock domain clears asynchronously. A domain reset is the output of a reset_sync whose clear comes from no other reset_sync, a register whose data is one such flop alone counts as a synchronizer stage and passes, a one-bit register passes because it takes the clear or not as one decision (two one-bit registers behind one clear are not compared), and the check runs first on ``tests/cases/async_clear_case.v``, which must fail on its two split registers and on nothing else.

Reset tests
~~~~~~~~~~~

``short_resets`` runs two QPs on every port, one with reads and one with atomics, each with three requests outstanding. It resets one domain at a time with the shortest pulse that the host port makes (two 0x05 commands back to back): SDRAM, transmit, the receive domains of ports 0 to 3, the core twice, the host domain twice, and last every domain at once with the button pin. The SDRAM and transmit resets are the exceptions and are held until an access waits for them (see below). The host domain has no software bit, so for the host resets alone the testbench forces the output of its reset synchronizer low for eight host clocks, and the release follows at the next host clock. The button drives the host and core resets from their source pin, and the software pulse drives the core reset from its 0x05 bit. Every reset falls in the middle of traffic, and the test checks that reads and atomics are outstanding when it starts. Each reset is made once, and the test fails if its access is not waiting at the release.

A fetch cannot be taken while the SDRAM domain is in reset, so the fetch that the SDRAM reset is held for is still waiting at the release. The transmit reset is set while a frame is on the pins of some port, so it cuts that frame, and it is held until a builder has finished a frame and waits for room in its lane. The lane has no room until the transmit crossing has reopened after the release, so that frame is still waiting then. Both holds are limited to T, since within one time-out every read QP resends and its replay needs a fetch and a frame.

=============== ===================================================================== ====================================
Domain          Access at the release                                                 Printed
=============== ===================================================================== ====================================
receive, port p request frames queued on PHY p as rx_rst_n[p] rises, the port's QPs   time until the next frame starts on
                having held their posts so that the pins are idle                     the pins
transmit        a finished frame that a builder holds until its lane has room         hold time, and core cycles until the
                                                                                      first lane word is queued
SDRAM           the fetch engine's next fetch, offered while the reset is held        hold time, and core cycles until the
                                                                                      fetch is taken
core            a register read held by the host port's command engine (in a second   core cycles until the register
                core reset forced at the core reset synchronizer, since with the      request is taken
                software pulse the read arrives after the release)
host            a register read waiting in the FIFO model                             time until the first FIFO read
host, cut       a register read placed in the FIFO model during the reset, after a    the command engine's state at the
                register write cut off after 6 of its 7 bytes                         reset
button          a register read waiting in the FIFO model, taken after the host       time until the first FIFO read
                release and completed after the core's
=============== ===================================================================== ====================================

A register or memory command cannot wait at the release of a software core reset, because the host port executes commands in order and the 0x05 command that clears bit 0 comes before it. That access is therefore made with the forced core reset only.

After each reset the test checks the rules of the clocking chapter:

- every response passes the requester's checks, so a transfer accepted before the reset and delivered after it fails as a wrong payload, header or ICRC or as a response that matches no request, and the PHY models may count bad frames only within 20 µs of a transmit, core or button reset,
- the register read returns the identification value and a host window read matches the reference,
- every port of the reset domain (all four for the SDRAM, transmit, core and button resets, port p for receive p, none for the host) delivers an in-order packet again within 2T + 1 µs, because its QPs see the loss by a later packet or by the time-out and the replay then takes at most T,
- every other port delivers one within T + 1 µs, so a reset that stalls another domain fails,
- one crossing of the domain (the transmit and receive frame crossings of the port, the SDRAM command crossing of device 0, the register request crossing for the core and the host) runs on both sides within the bound of the clocking chapter after the later release of its two sides, 320 ns (16 core cycles) plus one reading clock for every word that it held at the reset,
- for the host reset that cuts a command, the cut write gets no reply and leaves SCRATCH at its earlier value, no FIFO strobe is asserted in the 8 host clocks of reset while a read waits in the FIFO, and the software reset bits read 0 (command 0x06) after it,
- for the button, every domain is in reset while it is held, and the QPs are programmed again after it as after a core reset,
- at the end every request completes, and the atomic words of the atomic QPs match the reference in the device and through the host window.

A receive reset counts as having its access waiting only if the pins were idle at the release, so that the frame starts at the first byte boundary after it. The receive crossing is still flushing when that frame starts, so the bridge drops it whole and counts it, and its requests come back through the requester's resends.

``sdram_hold`` runs one read QP on each port and writes 16 words through the host window, then holds the SDRAM reset for ``+hold_us`` (100 ms) while the reads in flight fail and the requester keeps resending. Both device models must be in self-refresh, with CKE low, at the start and at the end of the hold. The model checks retention on every clock edge outside self-refresh, so a row left without refresh for 64 ms fails. After the release the 16 words must read back, every port must be in order again within 2T + 1 µs, more than 20 refreshes must have been made in that time and the models must have counted no error. Eight short SDRAM resets during host writes and a drain follow. ``make sdram-hold`` runs the test in Verilator, outside CI.

Release load
~~~~~~~~~~~~

The goodput and link_loss_load tests run the release load. Every one of the 256 QPs keeps two requests outstanding on its own port, 64 QPs to a port, and posts the next one at each completion. A request is an atomic with probability 1/8, fetch and add or compare and swap on the QP's own word, and otherwise a read of 1 to 16 whole MTUs with the count drawn uniformly. About 15 packets are outstanding per QP, so a port always has work, and its answers take turns over 64 QPs. The atomic share gives every QP an atomic about every eight requests, so that saved results are replayed on every port under faults. At the ceiling below the four ports carry about 7,600 atomics a second, far below the executor's start limit of one million, so the run measures the read path and not the executor.

Goodput counts only correct read payload that arrives in order. An atomic acknowledge carries no read payload but takes 94 bytes of wire time, so the atomics lower the ceiling of the mix and not the bound. A read of n packets takes 1,106 n bytes of wire time and its AETH 4 more bytes for an only packet or 8 for a first and last packet, 7.75 bytes on average over 1 to 16 packets.

=================== ===================================== ================= ===========
Request             Wire time per request (bytes)          Payload (bytes)   Share
=================== ===================================== ================= ===========
read, 1 to 16 MTU   8.5 × 1,106 + 7.75 = 9,408.75           8,704             7/8
atomic              94                                      0                 1/8
mix                 8,244.41                                7,616
=================== ===================================== ================= ===========

The ceiling of the mix is 125 × 7,616 / 8,244.41 = 115.47 MB/s of read payload per port. The bound stays at 109.95 MB/s on every port (95% of the MTU ceiling of the specification), which is 95.2% of the mix's ceiling. The test computes the bound from the frame sizes (109.946 MB/s).

At that ceiling a port answers 15,162 requests and sends 114,661 response frames a second, 606 requests and 4,586 response frames in the 40 ms window. Each of the four faults must be drawn at least 20 times on every port in the window, so the rates are set for an expected count of at least 36 from the unique frames alone, where a Poisson count falls below 20 with a chance of 0.1%. A duplicate is drawn only for a frame that was not dropped. Resends add request frames and replays add response frames, so the real counts are higher.

========== ======================= ========================= ========================= ==========================
Direction  Drop (per 65,536)       Duplicate (per 65,536)    Expected drops in 40 ms   Expected duplicates
========== ======================= ========================= ========================= ==========================
requests   4,608 (7.03%)           4,608 (7.03%)             42.6                      39.6
responses  608 (0.93%)             608 (0.93%)               42.6                      42.2
========== ======================= ========================= ========================= ==========================

A lost response costs about two packets of wire time, the lost packet and the next packet of its QP, which reveals the gap and is discarded by the requester before the replay. The response drop rate alone therefore takes about 1.9% from the ceiling and leaves about 113.3 MB/s, 3.0% above the bound. A doubled read request that arrives after the first packet of its read has gone out lies before the cursor and rewinds it, which costs one packet or more. A lost request costs little wire time, because the other 63 QPs of the port keep it busy while one QP waits for its PSN sequence error NAK. The window is 40 ms because the same counts in a 20 ms window need twice these rates. At 9,216 and 1,216 per 65,536 the runs of ``runs/load-tests.md`` lost 3.3 to 6.3% of each port's wire to packets sent again, against the 4.8% between the ceiling and the bound, and failed the bound on two ports of each seed.

The goodput test prints, per port, the goodput over the window, each fault's count in the window and the number of packets that the responder sent again. A packet is counted as sent again when the scheduler hands a builder a read packet or atomic acknowledge at or behind the highest PSN that it has already sent for that QP. The test fails any port below the bound and any of these five counts below 20. After the window the faults stop, every request must complete and every QP's atomic word must match the reference in the device and through the host window. The requester's time-out is 3 ms, well above the 566 µs between two packets of one QP on a port with 64 active QPs.

========= ======================= ========================= ============================ ============================
Test      Request drop            Request duplicate         Response drop                Response duplicate
========= ======================= ========================= ============================ ============================
smoke     0                       3,000 on port 2 (4.6%)    2,048 on port 1 (1 in 32)    0
goodput   4,608 on every port     4,608 on every port       608 on every port            608 on every port  
========= ======================= ========================= ============================ ============================

Rates are per 65,536 frames, drawn independently for each frame and direction.

Link loss under load
~~~~~~~~~~~~~~~~~~~~

link_loss_load runs the release load without random faults. After a 2 ms warm-up a 3 ms window opens, and 500 µs into it port 1 loses its link and its receive clock while its PHY model is taking a response frame from the design. The loss lasts 1.5 ms. The other three ports must each deliver at least 109.95 MB/s over the whole window. Once the link returns, the QPs of port 1 time out, send their oldest requests again and are answered from the rings. Every QP of port 1 must complete a request after the return, the responder must send packets again on port 1 and the duplicates-matched counter (55) must rise. Every response is scored as in every other test, the run drains, and the atomic words are compared at the end.

Aging under load
~~~~~~~~~~~~~~~~

The load tests write AGING_TIMEOUT before the traffic starts, 345 ticks unless ``+aging_timeout`` gives another value, which is the operating timeout that the specification derives from the requester's 3 ms time-out and its limit of 7 retries. After the drain each test reads counter 94 (entries aged), counter 56 (duplicates dropped without a match) and counter 96 (aging answers not recorded), and prints them with the duplicates whose match was aged and the longest run of retries of any QP. No counter separates an aged match from a duplicate that matched nothing, so the testbench counts the aged matches at the validator's pick in cycle 8. Within the requester's horizon no retry may find its entry aged.

================================ =============================================================================
Check                            Pass
================================ =============================================================================
aged matches                     none
retry limit                      no QP reaches it
entries aged                     at least ``+aged_min`` (0 unless given)
goodput, faults, recovery        as in the test without aging
================================ =============================================================================

``make goodput-aging`` runs goodput on seed 3 with ``+aging_timeout=148 +retry_timer_us=1200 +aged_min=1000``, the timeout derived for a 1.2 ms retry timer and the limit of 7 retries. An entry of the release load stays in its ring for about 34 ms, the time its QP takes for eight more requests at about 235 a second, so with marks 9.41 to 10.13 ms after the answer nearly every entry answered in the first 31 ms of the run ages, about 1,900 of the 2,500 answered. At 345 ticks about 1,200 age.

Trace capture under load
~~~~~~~~~~~~~~~~~~~~~~~~

trace_load runs the release load at the goodput test's fault rates, with the trace unit armed (START_AT_ONCE) and every code of the three streams enabled before the first request. The release load alone gives about 60,000 requests and 460,000 response packets a second over the four ports, two events per request and one per packet, about 0.6 million events a second against the spill's 6.25 million. Each PHY model therefore sends a filler frame whenever its queue toward the design is empty. The filler is a one-MTU read for QP 252 + (p + 1) mod 4, which is served on another port, with a PSN 2^22 ahead of that QP's. The validator classifies it as a gap, drops it for the wrong port (counter 61) and traces a header and a ring event for it. Filler frames are left out of the fault draws, a request waits behind at most one of them (0.8 µs), and a header of the filler's QP waits at most the 10 cycles of the interlock. At line rate the filler adds 1.28 million headers a second per port and about 10 million events a second in all, so the spill stays at its limit and drops records for the whole window. ``+no_filler`` leaves it out.

================================ =============================================================================
Check                            Pass
================================ =============================================================================
goodput and faults per port      as in the goodput test
spill rate over the window       99 to 100 MB/s, from the words that the device models took into the trace
                                 region (2 KiB of slack for the stripes in flight)
TRACE_POINTER over the window    within 4 KiB of the device models' count, modulo 16 MiB
drop total                       rises over the window
device data                      the bytes moved by both devices cover the goodput and the spill
capture                          still capturing at the end of the window
records read back                in time order, gap counts equal to the drop total, and records plus gap counts
                                 equal to the events taken
trace region                     not wrapped
no source held                   the core monitor's checks of the 12-cycle issue and of the gated handshakes
                                 hold through the run
aging                            as above
================================ =============================================================================

The test also prints the spill rate in records and bytes a second, the bytes moved over both devices per second against the 1,000 MB/s peak, and the share of each device's clock cycles that carried a data word. The device models count every data word on the bus, read or written, and every word written at host address 0x7000000 or above. The records are read back from the device models' arrays once the capture has stopped and drained, which takes no simulated time.

trace_wrap runs the same over a 170 ms window, in which the spill writes 17.2 MB and wraps the 16 MiB region once. TRACE_STATUS bit 4 must then be set. The ring is read from TRACE_POINTER, all 1,048,576 records, and must be in time order with gap counts that stay within the drop total. The older records have been overwritten, so the counts of the whole capture are not compared. With ``+trace_preload=S`` the spill is moved to stripe S before the first record, so that a short run wraps the region too, and the ring is then read from stripe S with every count compared.

Atomics at line rate
~~~~~~~~~~~~~~~~~~~~

atomic_load covers finding R1. Port 3 carries only atomics on its 64 QPs, each keeping eight outstanding. Eight of these QPs work on one shared word, set to zero by the host first, and the other 56 on their own words. Half of the atomics are fetch and add and half compare and swap. Ports 0 to 2 carry reads of 1 or 2 MTU, two outstanding per QP. An atomic request takes 110 bytes on the wire, so port 3 offers up to 1.136 million atomics a second against the executor's start limit of one million. The 512 outstanding requests exceed what the receive bridge, the header queue and the executor credits hold, so the surplus fills them and the bridge then drops whole frames. The requester recovers from each drop through the PSN sequence error NAK of the next request or, failing that, its time-out.

The shared word cannot be predicted per QP, since the executor orders the atomics of different QPs. Its atomics are therefore built so that every change makes the word larger (an addend of 1 to 256, a swap value above the compare value), and their first acknowledges are collected. At the end the history is followed from zero: at each value exactly one atomic that saw it must have changed it (a fetch and add, or a compare and swap whose compare equals the value), every other atomic that saw it must be a compare and swap that failed, and every atomic must be placed. The value at the end of the history must be the word in the device. An atomic executed twice, lost or answered with a wrong value breaks the history. The words of the other QPs are checked against the reference model as in every test.

The test checks:

- goodput of ports 0 to 2 over the window against 109.95 MB/s,
- atomics completed on port 3 in the window against one per microsecond, plus the 16 that the credits let start before it,
- no QP waits longer than the requester's time-out plus 1 ms for an in-order response during the window, the 1 ms covering the 512 µs that the port's 512 outstanding atomics take at the start limit and the 256 headers that the parser's queue can hold,
- every request completes, and counters 54 (new atomics) and 72 (atomics executed) both equal the atomics acknowledged in order,
- the shared word's history and every atomic word,
- after the queued resends have reached the design, the frames that the PHY model sent on port 3 equal counter 18 (committed) plus counter 19 (dropped whole) plus counter 20 (bad), and counter 36 plus counter 37 equals counter 18,
- at least one frame dropped whole by the bridge.

The short form (``make directed``, Icarus) uses 8 QPs on each read port, a 150 µs warm-up, a 400 µs window and a 400 µs time-out. The long form (``make atomic-load``, Verilator) uses 64 QPs on each read port, a 3 ms warm-up, a 3 ms window and a 1.5 ms time-out. The time-out must be longer than the time a resend spends in the port's queues, which reaches about 800 µs once the overload has filled them. With a shorter one the requester resends go-back-N batches faster than the port drains them and fills its own queue (see the run records).

Scenario replay
~~~~~~~~~~~~~~~

``+test=case`` applies a scenario line by line to its QP with the requester in passive mode, so that it sends only what the scenario asks for. A request line waits until the monitor sees the validator accept that QP and PSN, or until the link drops it. A host command with ``at=+N`` has every byte but the last placed in the FIFO model beforehand, and the last byte is released N core cycles after the previous line took effect. The command reaches the validator after the host port's own latency, which the scenario offsets do not include. ``port hold`` forces valid and ready of the case port's transmit lane low at the port instance (``dut.g_port[p].u_port``), so neither side sees a transfer. ``memory hold`` forces the executor's result handshake to the validator (res_valid and res_ready in the core) low, so the executor finishes its memory operations but writes no result into the ring until ``memory release``. Atomic values are not compared with the reference model in passive mode, since the scenario's own checks judge them. Every response the design sends for the QP is logged before any injected loss, and the ``responder`` checks are evaluated against that log at the end.

Running
~~~~~~~

``tb/top/run.sh SIMULATOR FACE TEST OUT [PLUSARGS]`` builds the face's file list with ``flow/files_tb.f``, runs the test with ``+events=OUT/events.log`` and checks the closing line and the exit status. ``make sim`` runs the smoke test on both faces in Icarus and compares the event logs, and ``make sim SIMULATOR=verilator`` does the same in Verilator. The smoke test passes in both simulators on both faces with 1,420 checks each, and all four runs write the same core event log (3,588 events, runs/verilator-race.md). CI compares the two faces in each simulator and the FPGA face of Icarus with that of Verilator, because a difference between the simulators points to a race in the testbench or the models.

The commands, all run from the repository root:

- ``tb/top/run.sh verilator fpga smoke build/tb/v-fpga`` runs the smoke test on the FPGA face in Verilator,
- ``tb/top/run.sh verilator asic smoke build/tb/v-asic`` runs it on the ASIC face,
- ``tb/top/run.sh icarus fpga smoke build/tb/i-fpga`` and ``tb/top/run.sh icarus asic smoke build/tb/i-asic`` run it in Icarus (four-state),
- ``python3 scripts/compare_events.py build/tb/v-fpga/events.log build/tb/v-asic/events.log`` compares the two faces' event logs, and the same script with ``build/tb/i-fpga/events.log`` and ``build/tb/v-fpga/events.log`` compares the simulators,
- ``make SIMULATOR=verilator goodput`` runs the goodput test on seed 1, and ``SIM_SEED=2`` on seed 2, outside CI,
- ``make SIMULATOR=verilator link-loss-load`` and ``make SIMULATOR=verilator atomic-load`` run link_loss_load and the long form of atomic_load, outside CI,
- ``make goodput-aging`` runs the aging run in Verilator, and ``make SIMULATOR=verilator trace-load`` and ``make SIMULATOR=verilator trace-wrap`` run trace_load and trace_wrap on seed 1. ``make release`` runs them as goodput-aging, release-trace-load and release-trace-wrap. The wrap run's 172 ms of simulated time take 2 to 3 hours beside the other release runs, so its time limit (SIM_TIMEOUT) is 4 hours, and it is started first,
- ``tb/top/run.sh verilator fpga case build/tb/case +case=tests/cases/stale_seq_nak.case`` replays one scenario,
- ``tb/top/run.sh verilator models build/tb/models`` (or ``icarus``) runs the three model self-tests.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each check was run once on a deliberately bad input and seen to fail.

==================================== ================================================ ==========================================================================================
Check                                Bad input                                        Failing output
==================================== ================================================ ==========================================================================================
response payload against reference   ``+break=payload`` (one reference byte changed)  ``qp 0 psn 000101 byte 0 at 010b5d1: ae, expected af (reference corrupted)`` and
                                                                                      ``1430 passed, 1 failed``
response ICRC                         ``+break=icrc`` (computed ICRC off by one bit)   ``failed 399 times: response header or ICRC``
12-cycle issue                       ``+break=latency`` (issue expected at t+13)      ``FAIL 86760000: core cycle 4305: no issue 12 cycles after the accept``
command at t+11                      ``+break=command`` (command expected at t+10)    ``FAIL 86680000: core cycle 4301: command not 11 cycles after its header``
atomic command at t+12               ``+break=atomic`` (atomic expected at t+13)      ``FAIL 90020000: core cycle 4468: atomic command without a new atomic in the cycle before``
unknown control output (Icarus)      ``+break=xcheck`` (one pin forced to x)          ``FAIL 4182900: unknown control output 0110...0111x``
gray pointer step                    ``-DTB_BREAK_GRAY`` (two bits of port 0's        ``tb_top.dut.g_port[0].u_port.rx_bridge.frame_fifo GRAY STEP VIOLATION wptr_gray 000 to
                                     receive FIFO pointer flipped at 20 µs)           003``, exit status 1
event log comparison                 line 57 of a copy of the smoke log edited        ``compare_events: logs differ at line 57``, exit status 1
event log present                    an empty log, a missing log                      ``compare_events: ... is empty``, ``compare_events: cannot read ...``, exit status 1
time-out                             ``+max_us=100`` on the smoke test                ``FAIL 100001000: test smoke did not finish within 100 us``
goodput bound                        ``+warmup_us=0 +window_us=100`` on the goodput   ``goodput port 1: 92.16 MB/s over 100 us`` and ``FAIL 1141284159: goodput of at least
                                     test                                             109.95 MB/s``
PHY frame check                      ``+break_fcs`` in the PHY self-test              ``PHY model errors: 1 (bad frames 1, timing 0)``, ``13 passed, 3 failed``
time-out restart at a resend         the requester without the restart and a 40 µs    ``failed 3 times: no time-out within the time-out of a resend`` in ``short_resets``
                                     time-out, built from a copy of the tree
crossing reopening after a reset     a limit of 160 ns without the flushed words      ``failed 11 times: crossing open within 8 core cycles of the later release`` in
                                                                                      ``short_resets``
FIFO reply check                     ``+break_reply`` in the FIFO self-test           ``103 passed, 1 failed``
register table against RTL and       ``tests/cases/registers_moved.tsv`` (MR_LENGTH   ``table: MR_LENGTH at 0x0320: the RTL decodes no register there`` and
chapters (``make lint``, every run)  moved to 0x0320)                                 ``check_registers: tests/cases/registers_moved.tsv fails as expected (4 faults)``
asynchronous clears (``make lint``)  ``tests/cases/async_clear_case.v`` (a run flag   ``split_count in async_clear_case (tests/cases/async_clear_case.v:43), clock clk_a: input
                                     cleared through a reset_sync from the other      logic from run_a, cleared by reset_b (clk_b)`` and ``check_async_clears:
                                     domain's reset enables a counter and a memory    async_clear_case fails as expected (2 registers)``
                                     write)
host script replies                  an expectation of 0x4e000031 for PORT_MAC_LO[3]  ``FAIL tests/cases/host_bringup.script:28: PORT_MAC_LO[3] = 0x524e0031, expected
                                                                                      0x4e000031`` and ``497 passed, 1 failed``
atomic start limit (atomic_load)     executor start gap halved in a scratch copy      ``atomics port 3: 484 completed in 400 us, 1.210 million a second``
                                     of atomic_exec.v (Icarus)                        and ``FAIL 932020974: atomics within the executor's start limit``
shared word history (atomic_load)    ``+break=shared`` (history started at 1)         ``history stops at 1 with 0 of 160 atomics placed, 0 changing it``,
                                                                                      ``5167 passed, 3 failed``
fault counts (goodput)               ``+warmup_us=100 +window_us=1000`` on the        ``faults port 0: requests 6 lost, 6 doubled; responses 1 lost, 5 doubled; ...``
                                     goodput test                                     and ``FAIL 2141284159: at least 20 faults of each kind on every port``
early acceptance checks              interlock registered at the even edge instead    ``FAIL 45960000: core cycle 2264: acceptance check taken early differs from the
                                     of the odd one, in a copy of validator.v         direct one`` and ``326 passed, 14 failed`` in ``rearm_race``
synthesis log                        the synthesis log of commit 3c54bbe, whose       ``FAIL synthesis log: multiple conflicting drivers for ...sdram_ctrl.\i``, two
                                     sdram_ctrl and reg_bus drive a loop variable     ``Drivers conflicting with a constant`` lines and ``Latch inferred for signal
                                     from two processes and ring_aging latches one    ...ring_aging.\bit_index``, exit status 1
trace decoder (CI job decode)        tests/cases/trace_damaged.bin, the first eight   ``trace_decode: record at byte offset 64 (0x40): new_read has bits set outside its fields``,
                                     records of a trace_cycles dump with bit 30 of    exit status 1
                                     the fifth set
trace code table (``make lint``)     TRC_REWIND given as 0x32 in a copy of the trace  ``check_trace_codes: TRC_REWIND: 30 in the defines, 32 in the trace chapter``, exit status 1
                                     chapter
trace against event log (CI trace)   line 48 of a copy of the trace_cycles log with   ``compare_trace: log line 48: packet (kind, slot, psn, len, port) (5, 0, 16777210, 10, 3),``
                                     its packet length changed                        ``trace offset 400 has ... atomic_ack qp=3 psn=fffffa len=0 slot=0``, exit status 1
trace against event log              the same log cut in the middle of line 21        ``compare_trace: ... line 21 is not an event log line``, exit status 1
trace distances on the netlist       the netlist of a copy of the RTL whose validator ``check_trace_cycles: scheduler event at offset 112 (time 5305, read_first qp 1) was put in
                                     registers its command once more, so that it      odd cycle 5303, but no issuing header of its QP was accepted 11 cycles before`` and
                                     reaches the scheduler in cycle 13                ``47 faults in 66 headers`` (runs/netlist-cycles.md)
rearm guard (rearm_atomic_issue)     validator copy whose guard counts from the       ``line 17: opcode 12 psn 000028 sent 1 times``,
                                     atomic's issue                                   ``24 passed, 1 failed``
host command interlock               validator copy whose host QP command skips the   ``FAIL 28060000: core cycle 1369: QP command accepted while a header of its QP was in``
(rearm_in_header_window)             interlock (``!locked_early[4]`` removed)         ``cycles 1 to 10`` (and at cycle 2723), ``line 20: opcode 0e psn 000034 not sent in``
                                                                                      ``order``, ``24 passed, 3 failed``
unit sizes (``make synth``)          a copy of the RTL whose port 2 drives its six    ``FAIL g_port[2]: 1193 LUT4 against 1473 in the reference (-19.0%)``,
                                     frame counters as zero                           ``FAIL g_port[2]: 826 FF against 1059 in the reference (-22.0%)``, exit status 1
answer and clear (aging_window)      ring_aging copy that applies a turn's answer     ``FAIL 1071418095: reallocated slot unaged before its own answer``,
                                     two cycles late                                  ``46 passed, 2 failed``
reset accesses (short_resets)        copy of the test without the transmit hold,      ``FAIL 96915272: access waiting at the release``,
                                     with the cut write sent whole, the host reset    ``FAIL 471906104: command in progress at the host reset``,
                                     released early, a reset bit set and the button   ``FAIL 602089462: button resets every domain`` and four more,
                                     checked before it is pressed                     ``1328 passed, 7 failed``
report and rearm (qp_error_rearm)    the design before the fix (commit a41450a)       ``FAIL 268160830: rearmed QP answers after a report in the rearm's cycle``,
                                                                                      ``88 passed, 2 failed``
containment (ecc)                    the design before the fix (commit a41450a), and  ``FAIL 331869971: scheduler context double error ...``,
                                     a copy of the test with the executor part alone  ``FAIL 360103869: executor queue double error ...``
spill rate, drops and wrap           ``+no_filler +warmup_us=1000 +window_us=2000``   ``spill: 1120 records, 0.560 million a second, 8.96 MB/s against 100 MB/s``,
(trace_wrap)                         on trace_wrap                                    ``FAIL 4110028866: trace spill at its 100 MB/s limit``, ``FAIL 4110028866: events
                                                                                      beyond the spill's limit dropped and counted``, ``FAIL 13081824965: trace ring
                                                                                      wrapped``
aged matches and retry limit         ``+aging_timeout=16`` (1.02 ms, under the        ``aging: timeout 16 ticks (1024 us), 766 entries aged, 11 duplicates dropped
(goodput)                            requester's horizon) on goodput, seed 3          without a match, 11 of them on an aged match``, ``FAIL 29159000000: requester
                                                                                      retry limit reached``, ``FAIL 29716224313: no retry within the requester's
                                                                                      horizon dropped as aged``
==================================== ================================================ ==========================================================================================

The ``+break=payload`` plusarg corrupts the reference byte of the first read packet that would otherwise pass after five good responses. The payload row above was run on the FPGA face in Icarus.

Limits
~~~~~~

The host domain has no reset bit of its own, so ``short_resets`` forces its reset synchronizer for the two host resets alone. The FIFO model forgets a command that such a reset cuts off (task abandon), so its missing reply is not counted as an error. The forced core reset of ``short_resets`` and the injections of ``ecc`` are compiled into Verilator builds as well. Each of them had once made every SDRAM read of the Verilator smoke test fail, before the simulated PLL was changed to place every edge from one process (runs/verilator-race.md). With both compiled in, the Verilator smoke test passes on the FPGA face (1,625 passed, 0 failed), and so does ``ecc`` with every injection of its extended form (183 passed, 0 failed, the same core event log as Icarus). Verilator starts every register at zero, so the unknown-output check is only meaningful in Icarus. For the same reason Verilator sees no falling edge on a reset that is asserted from time zero, and a flop whose clock is stopped in reset would keep zero instead of its reset value. The ASIC face of the divider keeps its gate open in reset for this reason (see the clocking chapter). The other internal clocks run in reset, and the PHY models run their receive clocks from time zero. The host tasks end with a delay of 1 ps, so a test that waits on core_clk directly after a host command breaks the rule above whenever that delay ends on a step of the clock process. The scenario replay holds memory requests rather than responses, and places host commands only to the FIFO's clock, as described above. The PHY and FIFO models assume the design's output cells launch on the clock edge, as the behavioural I/O cells do.
