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
     - Ownership of ring slots and of the cursor, the data of every read packet and atomic result, each atomic executed once, responses in PSN order, every NAK after the earlier answers, and that the requester can always complete everything it posted.
   * - pipeline
     - The lookup pipeline of one QP, cycle by cycle from acceptance to issue, with the QP state, ring, scheduler cursor, answered-once pointer, result-valid bits and pending NAK, two executor credits, the slotted ring ports, host rearm and set-error pseudo-headers, and free memory and builder stalls.
     - No write-back over a newer QP state, no ring-full NAK for a legal request, no stale atomic result in a rearmed or reused slot, no saved result sent before it was written, no ring read and write of one row in one cycle, the 12-cycle issue of a new read, and that every credit comes back.

The pipeline model has a ring of 2 entries, 1-packet reads and a 2-bit PSN. With 2-packet reads and a 3-bit PSN its state space passed 85 million states without finishing in 300 seconds, so the packet index within an entry is covered by the message model only. Neither model covers two QPs or two ports sharing the arbiter, MR writes, the scheduler's QP-error port or ECC errors.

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
atomic_credit_leak           pipeline model without the return of unused credits
rearm_racing_header          pipeline model with the rearm outside the interlock (finding R9)
============================ ================================================================================

The offsets in ``stale_saved_result`` and ``rearm_atomic_race`` place the executor's result write in cycle 5 of the duplicate and the rearm in cycle 12 of the atomic. Because the hold acts on the executor's results rather than on its memory requests, the offsets do not depend on the SDRAM latency.

Top-level testbench
-------------------

The top-level testbench, ``tb_top``, places arouca_top (with SDRAM_INIT_CYCLES set to 200) among models of everything on its pins: four RGMII PHYs, the USB FIFO bridge and the two SDRAMs. A reactive requester for 256 QPs drives RoCE v2 traffic through the PHYs and scores every response against a transaction-level reference model of host memory. A core monitor watches the validator and scheduler ports and asserts the pipeline timing. The same files build on both faces and on both simulators.

=============================== ==========================================================================
File                            Content
=============================== ==========================================================================
``tb/top/tb_top.v``             instances, board clock and button, frame dispatch, unknown-output check
``tb/top/wire.vh``              request frames, CRC-32, ICRC and IPv4 checksum
``tb/top/reference.vh``         reference host memory and the device backdoor
``tb/top/requester.vh``         requester, response checks, loss recovery
``tb/top/host.vh``              host commands and configuration through the FIFO model
``tb/top/tests.vh``             the tests and their plusargs
``tb/top/cases.vh``             replay of the scenario cases
``tb/top/core_monitor.v``       pipeline timing assertions and the core event log
``tb/models/rgmii_phy_model.v`` RGMII PHY
``tb/models/usb_fifo_model.v``  synchronous 245 FIFO bridge with the host-side tasks
``tb/top/phy_model_tb.v``       self-test of the PHY model against a MAC-side frame checker
``tb/top/usb_model_tb.v``       self-test of the FIFO model against a loopback command parser
``tb/top/monitor_tb.v``         self-test of the core monitor on a synthetic pipeline
``tb/top/run.sh``               build and run on either simulator and face
``scripts/compare_events.py``   comparison of two core event logs
=============================== ==========================================================================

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

The FIFO model drives CLKOUT at 60 MHz and changes RXF#, TXE# and data 5 ns after the rising edge. It takes RD#, WR#, OE# and the design's data at the falling edge and acts on them at the next rising edge, so a byte moves exactly when its strobe and flag were both low at that edge. RD# without OE# asserted one clock ahead, a write while the bus is not driven by the design and an unknown strobe are errors. RXF# and TXE# can be withheld at random per clock. Every command is matched with its reply, a reply that is not the command's own byte (or 0xEE for an unknown command) is an error, and a reply that takes more than 60,000 clocks ends the wait with an error.

The two SDRAM models are instances of ``tb/models/sdram_model.v`` with DEVICE 0 and 1 and a power-up wait of 1 µs to match the short initialization.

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

Every response frame is checked field by field: addresses, IPv4 header and checksum, UDP ports and length, BTH flags, P_Key, reserved bytes, destination QPN, the ICRC, the opcode for the packet's place in its read, the payload length and PadCnt with zero pad bytes, the AETH syndrome and every payload byte against the reference model. A response is classified against the oldest incomplete request. The next expected packet advances it, an earlier one is a duplicate, and a later one reveals a loss. On a loss, a timeout or a PSN sequence error NAK the requester sends again its oldest incomplete request from the first missing packet (a read with VA and length reduced to the remaining packets) and every later outstanding request, and does not do so again until the expected packet arrives. An invalid request, remote access or remote operational error NAK must carry the syndrome the test expected for that PSN and must follow every earlier answer. A response that matches no request fails, except within 60 µs after the testbench itself abandoned the QP's old connection (a core reset or a rearm).

The reference model is the fill pattern of the specification plus every write the testbench knows of: host window writes that returned status 0, and the atomics in the order of their first in-order acknowledge. The expected original value of an atomic is the reference word with the earlier open atomics of the QP applied, and a duplicate acknowledge must repeat the value of the first. Where the design may have executed atomics that the requester will never see acknowledged (a rearm or core reset in their flight), the word is taken again from the device model once the design is quiet.

Core monitor
~~~~~~~~~~~~

The monitor counts core cycles from the release of ``dut.u_core.rst_n`` and checks on every cycle:

- at most one header is accepted in a cycle, and never in two consecutive cycles,
- every NEW_READ, NEW_ATOMIC, DUPLICATE and NAK command appears exactly 11 cycles after the accept of a header of the same QP and port,
- a command of those kinds other than NEW_ATOMIC that is applied with port_clear set for its port is followed in the next cycle by pkt_valid of that port (a NAK or a duplicate of an atomic) or by either pkt_valid of that port or fetch_valid with TAG_PORT equal to that port (a read or a duplicate of a read, which issues its NAK first when its MR has changed and has nothing to fetch when its length is zero),
- every NEW_ATOMIC command is followed in the next cycle by atm_valid for the same QP, and atm_valid appears at no other time.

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
``goodput``            all 256 QPs, reads of 1 to 4 MTU, the rates below, goodput per port over a steady window
``rewind_post``        R2: every few completions a stale copy of the request just completed is sent ahead of the
                       next post, so rewinds and new requests meet, and no NAK may follow
``sdram_reset_atomic`` R3: twelve shortest SDRAM resets at staggered times under atomics and reads, then the
                       atomic words against the reference
``short_resets``       R4: the shortest pulse of every reset bit in turn under traffic, each followed at once by
                       register and memory reads
``boundaries``         R7: distinct words written at column, bank and row boundaries of both devices and at 0x0
                       and 0x1000, checked at their device locations and through the host window, then reads
                       across the boundaries
``rearm_race``         R9: a QP in error is rearmed just after a stale request for it, at 16 spacings, and an old
                       PSN sent after the rearm must not be answered
``mr_change``          R10: a duplicate after its MR was rewritten gets a remote access error NAK, and a read that
                       is going out when its MR changes ends with one
``ecc``                R11: a double error injected into the ring write of a queued entry gives a remote
                       operational error NAK and is counted, and a single error is corrected and counted
``trace``              R14: trace capture of every event under full header load on four ports, with the response
                       rate held, records dropped and counted, and gap markers that sum to the drop count
``mr_atomics``         an MR rewritten while atomics on it are queued: no atomic word changes after the MR write
                       reply
``rearm_atomic``       a rearm while the executor holds atomics of the QP: the new connection's atomics must see
                       memory as the old ones left it
``sdram_hold``         an SDRAM reset held for 100 ms of refresh time, and short ones during host writes
``aging_long_read``    A1: one QP reads 128 KiB (1.13 ms on the wire) with AGING_TIMEOUT 4 (256 µs) and loses the
                       last response; the requester's retry 100 µs later must be answered
``aging_outage``       A2: eight QPs on four ports with AGING_TIMEOUT 4; the receive domain of port 1 is held in
                       reset for 1.2 ms while 1 in 4 of its responses is lost, then port 2's receive clock stops
                       for 1.2 ms; every port must progress after each and every request must complete
``aging_ecc``          A3: with AGING_TIMEOUT 4 a double error written into a stamp word of QP 4 is counted exactly
                       once (counter 95) over two further rounds, then one written into QP 4's state word keeps
                       its headers dropped (counter 61) through 1 ms of sweeps
``aging_disable``      A4: a read of 4 packets whose last response is lost ages (counter 94), AGING_TIMEOUT is
                       then written 0, and the requester's retry 1.5 ms after the answer must be answered
``aging_stale``        stale duplicates of an aged read and of an aged atomic are dropped and counted (counter 56)
                       and get no response, and the ring stream's trace masked to code 0x1D holds exactly one
                       aging event per entry aged (A6)
``case``               replay of ``+case=FILE`` from ``tests/cases``
====================== ===========================================================================================

The unit testbench ``tb/unit/ring_aging_tb.v`` drives ring_aging alone with the 1 µs tick held or running every cycle and the port counts preloaded. It checks the states after answers, allocations, duplicates and rearms, marks below and at the timeout, the aging event and counters, the disable, a stopped port, the largest timeout with stamps and counts across the 16-bit wrap, a count running through the timeout, and a stamp word written with a double error (A5 and part of A3). It runs in ``make unit`` and so in CI.

============================ =================================================================================
Plusarg                      Meaning
============================ =================================================================================
``+test=NAME``               the test (default ``smoke``)
``+case=FILE``               the scenario for ``+test=case``
``+events=FILE``             write the core event log
``+max_us=N``                time limit in µs (smoke 3,000, goodput 40,000, sdram_hold 110,000)
``+seed=N``                  seed of the PHY models' fault draws (default 1)
``+window_us=N``             goodput window (default 4,000 µs)
``+warmup_us=N``             goodput time before the window (default 1,500 µs)
``+limit=N``                 requests outstanding per QP in the goodput test (default 4)
``+trace_qp=N``              print every request and response of one QP
``+verbose``                 print timeouts and host commands
``+break=NAME``              break one check on purpose, see below
============================ =================================================================================

Injection rates
~~~~~~~~~~~~~~~

Rates are per 65,536 frames, drawn independently for each frame and direction.

========= ======================= ========================= ============================ ============================
Test      Request drop            Request duplicate         Response drop                Response duplicate
========= ======================= ========================= ============================ ============================
smoke     0                       3,000 on port 2 (4.6%)    2,048 on port 1 (1 in 32)    0
goodput   64 on every port        64 on every port          64 on every port             64 on every port
          (1 in 1,024)            (1 in 1,024)              (1 in 1,024)                 (1 in 1,024)
========= ======================= ========================= ============================ ============================

The goodput test reports, per port, the in-order unique payload delivered over the window divided by the window, and fails any port below 95% of the ceiling of the specification. The test computes the bound from the frame sizes (109.946 MB/s). Duplicates and packets that arrive after a loss count nothing. Reads of 1 to 4 packets carry an AETH in about 70% of their packets, so the ceiling of this mix is about 115.44 MB/s, and the bound asks for 95.2% of it.

Scenario replay
~~~~~~~~~~~~~~~

``+test=case`` applies a scenario line by line to its QP with the requester in passive mode, so that it sends only what the scenario asks for. A request line waits until the monitor sees the validator accept that QP and PSN, or until the link drops it. A host command with ``at=+N`` has every byte but the last placed in the FIFO model beforehand, and the last byte is released N core cycles after the previous line took effect. The command reaches the validator after the host port's own latency, which the scenario offsets do not include. ``port hold`` forces valid and ready of the case port's transmit lane low at the port instance (``dut.g_port[p].u_port``), so neither side sees a transfer. ``memory hold`` forces the executor's result handshake to the validator (res_valid and res_ready in the core) low, so the executor finishes its memory operations but writes no result into the ring until ``memory release``. Atomic values are not compared with the reference model in passive mode, since the scenario's own checks judge them. Every response the design sends for the QP is logged before any injected loss, and the ``responder`` checks are evaluated against that log at the end.

Running
~~~~~~~

``tb/top/run.sh SIMULATOR FACE TEST OUT [PLUSARGS]`` builds the face's file list with ``flow/files_tb.f``, runs the test with ``+events=OUT/events.log`` and checks the closing line and the exit status. ``make sim`` runs the smoke test on both faces in Icarus and compares the event logs, and ``make sim SIMULATOR=verilator`` does the same in Verilator. The smoke test passes in both simulators on both faces, and each simulator gives identical event logs for the two faces (3,607 events in Icarus, 3,631 in Verilator). Only the faces are compared, since the two simulators' logs differ from each other.

The commands, all run from the repository root:

- ``tb/top/run.sh verilator fpga smoke build/tb/v-fpga`` runs the smoke test on the FPGA face in Verilator,
- ``tb/top/run.sh verilator asic smoke build/tb/v-asic`` runs it on the ASIC face,
- ``tb/top/run.sh icarus fpga smoke build/tb/i-fpga`` and ``tb/top/run.sh icarus asic smoke build/tb/i-asic`` run it in Icarus (four-state),
- ``python3 scripts/compare_events.py build/tb/v-fpga/events.log build/tb/v-asic/events.log`` compares the two faces' event logs,
- ``tb/top/run.sh verilator fpga goodput build/tb/goodput`` runs the goodput test, outside CI,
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
FIFO reply check                     ``+break_reply`` in the FIFO self-test           ``103 passed, 1 failed``
==================================== ================================================ ==========================================================================================

The ``+break=payload`` plusarg corrupts the reference byte of the first read packet that would otherwise pass after five good responses. The payload row above was run on the FPGA face in Icarus.

Limits
~~~~~~

The host domain has no reset bit of its own, so its reset is only exercised together with every other domain from the board button. Verilator starts every register at zero, so the unknown-output check is only meaningful in Icarus. For the same reason Verilator sees no falling edge on a reset that is asserted from time zero, and a flop whose clock is stopped in reset would keep zero instead of its reset value. The ASIC face of the divider keeps its gate open in reset for this reason (see the clocking chapter). The other internal clocks run in reset, and the PHY models run their receive clocks from time zero. The Verilator pass depends on the build. Small changes to the testbench or to the behavioural output cells, such as taking the SDRAM trace delays in a process instead of as net delays, have made every SDRAM read return zero in Verilator (README, known issues), so a change to the SDRAM path or the testbench must be run in both simulators. The scenario replay holds memory requests rather than responses, and places host commands only to the FIFO's clock, as described above. The PHY and FIFO models assume the design's output cells launch on the clock edge, as the behavioural I/O cells do.
