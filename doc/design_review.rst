Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it and recomputing its budgets. The table keeps every fault found, with its failing case, its severity, the fix now in the design and what covers it. Rows R17 to R19 come from a second reading of the plan, rows R20 to R26 from the replay models and the sizing of the ring and payload memories, and rows R27 to R29 from path estimates on the full-size placements, which no second reader has checked. Rows R30 to R37 come from faults found in the built design, whose fixes changed a rule of the plan. Rows A1 to A6 come from the review of the ring-entry aging change, and rows A7 to A10 from its design and its models, which no second reader has checked. Rows E1 to E4 come from two faults of the release 1.1 design, a stale QP-error report and uncorrectable errors without an action, and no second reader has checked their fixes. Rows V1 and V2 come from two failed release runs whose cause lay in the test, and rows V3 and V4 from checks that were weaker than their records said. No second reader has checked rows V1 to V4. Row V5 comes from a gap in the netlist check of the 12-cycle rule, and its fix changed the trace format. Rows T1 to T8 come from the review of the trace issue events, made from the requirements and the change alone. Rows R38 to R40 come from open limitations of the host program, the trace registers and the host window, and no second reader has checked them. Rows H1 to H5 come from faults of the release 1.4 design. Their tests fail on the release 1.4 RTL and pass on the fixed design, and no second reader has checked the fixes. Rows H6 and H7 come from faults that remained at commit 732f87e: the domain's own reset, which the fix of row H5 did not reach, and a status taken at the edge at which that fix's registered view falls. Their tests fail on that commit, and no second reader has checked the fixes. Row H8 comes from a fault of the release 1.5 design, and its test fails on that release. Row H9 comes from a planted fault that passed every CI job of commit a184dd2, and its test fails on that fault. Where the covering test does not exist yet, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four ports of atomics arrive at 4.55 million per second. A one-at-a-time executor manages about 1 million, its queue holds far fewer commands than the rings admit, commands are lost and a cursor waits forever on a missing result.
     - serious
     - A header is accepted only with an executor credit, a port whose head lacks one is skipped alone, and the executor overlaps atomics to different addresses and starts at most one per 50 cycles.
     - directed test atomic_load, passing in its short form on both faces (port 3 at one atomic per µs, 23 frames dropped whole and counted, every atomic executed once, reads at 115.20 MB/s); long form ``make atomic-load`` passing with 305 of 7,321 frames dropped and 6,478 atomics executed once (runs/load-tests.md). In the release 1.0 run the long form lost two frames uncounted at the receive bridge, which commit 6eed9a1 fixes with a unit test that reproduces the fault (runs/release-1.0.md)
   * - R2
     - The ring holds R5 to R12 with R5 and R6 answered. The requester completes them and posts R13 and R14, a stale duplicate of R5 rewinds the cursor, the ring counts as full and R13 gets an invalid request NAK.
     - serious
     - The ring-full test uses a per-QP answered-once pointer that never moves back, and a new request that takes the slot under the cursor moves the cursor on.
     - message model; case ring_full_after_rewind and directed test rewind_post, both passing
   * - R3
     - A fetch and add reads 5, marks its result valid and queues the write of 6. The SDRAM domain resets before the write drains, and the next fetch and add returns 5 again.
     - serious
     - The result becomes valid only after the SDRAM side acknowledges the write as done, a memory operation that fails is issued again, and DQM and CKE are held safe in reset.
     - directed test sdram_reset_atomic, passing (``make directed``, 2,454 checks)
   * - R4
     - The core resets for five cycles while a stripe streams, the SDRAM side reopens within 120 ns and the rest of the stripe is matched to the first fetch after the reset, sending another QP's memory with a valid ICRC.
     - serious
     - A crossing reports not ready on each side from the first edge of that side's clock after either side's reset asserts until both sides have flushed and acknowledged.
     - directed test short_resets: each domain's reset alone (SDRAM, transmit, four receive, core, host) under reads and atomics on every port, with an access waiting at each release and the reopening of the crossing timed, passing on both faces (runs/reset-tests.md). Every reset finds its access on the first try, the transmit reset held until a builder waits with a frame, a host reset cuts a register write in progress, and the button resets every domain from its pin. The new checks fail on a copy of the test with the hold, the cut and the button taken out (runs/test-strength.md); the reset of each domain in the smoke test, passing
   * - R5
     - A receive bridge commits a 20-word frame and its write pointer jumps from 12 to 32, a four-bit gray change. The core reads a wrong pointer and stale words.
     - serious
     - Pointers step one per word and are never reset asynchronously, the run flags that load them change only at clock edges, and commit, discard and drop travel through a frame-status FIFO.
     - gray-step assertion in every clock-crossing FIFO, active in every simulation (no violation in the smoke test); unit bench cdc_tb, whose ready and valid of every crossing must change only at an edge of their own clock, passing; crossing check of the routed seeds 1 to 4 of release 1.0, passing on each (1,476 nets, the worst routed in 1.86 to 2.13 ns against 8 ns, runs/release-1.0.md); the clocking chapter lists every crossing with its routed bound on seed 2 of commit 463513c
   * - R6
     - With one EBR per packet buffer each builder writes 32 bits a cycle, and the two devices deliver at most 400 MB/s against 463 MB/s.
     - serious
     - Each builder's buffer is one 512 × 144 memory written 128 bits a cycle.
     - full-length goodput runs of release 1.0 with the release load, passing on both seeds at 111.92 to 113.43 MB/s per port, and every port's wire busy for 99.97 to 100.02% of the window in the load tests (runs/release-1.0.md, runs/load-tests.md)
   * - R7
     - A controller built on 1K columns aliases host 0x1000 onto 0x0000, because a 16M × 32 device has 512 columns.
     - moderate
     - 4 banks × 8K rows × 512 columns, one parameter set for controller and model.
     - directed test boundaries, passing; memory bridge unit test
   * - R8
     - Wire time of unique responses scores a mix of 64-byte reads near 100% while it delivers 53 MB/s.
     - moderate
     - Goodput is unique payload per second, at least 109.95 MB/s per port with MTU-multiple reads.
     - full-length goodput runs of release 1.0 at the release fault rates over 40 ms, passing on both seeds (worst port 111.92 MB/s against 109.95, at least 31 of each fault kind per port). At the rates first fixed for a 20 ms window the test failed on two ports of each seed (runs/load-tests.md, runs/release-1.0.md)
   * - R9
     - A header of a QP in error reads the QP state in cycles 1 to 2, the host rearms the QP in cycle 5 and the pipeline writes back the stale state in cycle 10.
     - moderate
     - Host QP writes are pseudo-headers under the interlock, and a rearm clears the ring and cursor through the scheduler.
     - pipeline model; case rearm_racing_header and directed test rearm_race, passing; case rearm_in_header_window, passing (25 checks). The specification shows cycle by cycle that no functional outcome depends on the interlock of host commands in this pipeline, because every QP state write is made in cycle 10 in acceptance order and a header of a QP in error writes nothing (specification chapter, host commands against a header in flight). What the interlock fixes is the command's cycle, and with it where a rearm or set error cuts the header's answer. The case holds a rearm to cycle 4 of a header of the QP in error and a set error to cycle 2 of a four-packet read, and on a validator copy without the interlock on host commands it fails on the core monitor's command-cycle check and on the read's second packet, which the earlier ERROR cuts (24 passed, 3 failed, runs/test-strength.md)
   * - R10
     - A duplicate replays from a physical address stored before the MR was remapped and sends another QP's data.
     - moderate
     - Entries store the MR index and generation, checked before each packet, with a remote access error NAK on change. A new request whose MR is written in its cycles 2 to 10 is refused at its first packet, and an MR write completes only after every read beat checked under the old MR epoch has returned.
     - directed tests mr_change and mr_window, passing; mr_window fails on the design without the read count and the cycle 2 to 10 check (runs/replay-rules.md)
   * - R11
     - A double error in a descriptor read by the scheduler has no action, so the scheduler fetches a corrupt address or waits forever.
     - moderate
     - Remote operational error NAK at the cursor PSN, QP to error, counted. Every other SECDED memory has its action on a double error and counts its corrected and uncorrectable errors (specification, memory errors).
     - directed test ecc, passing on both faces in Icarus: the descriptor NAK and the ring counters, and one injected error in each other memory with its action and its ECC_COUNT register (runs/ecc-counters.md)
   * - R12
     - The pin plan relied on a 2.5 V FIFO bridge and left 10 free 3.3 V pins for 15 signals.
     - moderate
     - PHYs on the top banks at 2.5 V, SDRAM A on the right, SDRAM B and the FIFO on the left with seven FIFO signals on free bank 8 pins.
     - pin and constraint check against the package database
   * - R13
     - Two whole-design simulations, a full synthesis and three planted bugs in series take 35 to 55 minutes of CI.
     - moderate
     - Synthesis beside the simulations, a time budget per job, planted bugs caught by unit testbenches, the constraint check and the top-level test host_script, four at a time.
     - CI job times in runs/ci.md
   * - R14
     - At 5.1 million headers per second with three event kinds, trace needs 245 MB/s against a 100 MB/s spill.
     - minor
     - Drop, count and mark the gap, never hold the core.
     - directed test trace and the trace unit bench, which checks the spill cap: pass (``make directed``, commit 84489ae); release trace load run with every event kind captured under the release load: spill at 99.99 MB/s for 40 ms, records and gap counts adding up to the events taken, goodput above the bound on every port (runs/release-1.1.md)
   * - R15
     - Out of context the validator's clock is not promoted to a global while it reaches EBRs in all four rows, so its timing misleads.
     - minor
     - Validator and scheduler are timed in the whole design with the floorplan.
     - full-size place and route of release 1.0 on seeds 1 to 4: core_clk 55.60 to 58.45 MHz against 50 (runs/release-1.0.md)
   * - R16
     - Sixteen bits of 1 µs wrap at 65.5 ms while an entry can wait about 290 ms.
     - minor
     - A 64 µs tick of the port's running time and 16-bit stamps, which wrap after 4.19 s (see A5).
     - unit test ring_aging_tb (stamps and counts across the wrap, see A5)
   * - R17
     - A queued atomic writes host memory after its MR has been invalidated and the host has been told so.
     - serious
     - An MR write completes, and the host's reply is sent, only when no atomic accepted under the old MR epoch still holds a credit.
     - directed tests mr_atomics and mr_window, passing (``make directed``, runs/replay-rules.md); the netlist build leaves both out
   * - R18
     - After a rearm, an old atomic's result arrives and is returned for a new atomic in the same slot.
     - serious
     - A rearm is accepted only when the executor holds no operation for that QP, counted from acceptance (see R22).
     - pipeline model; directed test rearm_atomic, passing
   * - R19
     - Resetting the SDRAM domain alone corrupts host memory, by refresh loss during a long reset and by pins that change at different times when a reset is asserted asynchronously in a WRITE.
     - serious
     - A software SDRAM reset first finishes the burst, precharges all banks and enters self-refresh, and self-refresh is left after release.
     - memory bridge unit test: a 100 ms reset after the quiesce keeps every row refreshed, and the same reset without it fails the retention check; top-level test sdram_hold (``make sdram-hold``, Verilator): a 100 ms reset under traffic with both devices in self-refresh, data kept and traffic in order after it, passing (runs/reset-tests.md)
   * - R20
     - A gap NAK waits behind earlier answers while the requester retries the missing PSN. The NAK then follows the retried request's answer, out of PSN order, and after a wrap names a PSN not yet sent.
     - moderate
     - A new request clears a pending PSN sequence error NAK.
     - message model; case stale_seq_nak, passing
   * - R21
     - A duplicate, gap or dropped atomic header takes an executor credit that no executor pulse returns. After EXEC_CREDITS such headers no atomic is accepted again.
     - serious
     - The validator returns an unused credit in cycle 12.
     - pipeline model; case atomic_credit_leak, passing
   * - R22
     - An atomic in cycle 12 issues in the cycle a rearm is accepted, so a guard that counts issued atomics sees none and the old result lands in the rearmed QP.
     - serious
     - The per-QP atomic count runs from acceptance until the credit returns.
     - pipeline model; directed tests rearm_atomic and rearm_held_result, and case rearm_atomic_race, passing. With the rearm guard removed rearm_held_result fails in each of its six rounds, while the case still passes because its held result reaches the ring before the new atomic takes the slot (runs/replay-rules.md). Case rearm_atomic_issue holds the rearm at the validator until cycle 4 of the atomic and fails on a guard that counts from issue, which takes the rearm in cycle 12 (runs/test-strength.md).
   * - R23
     - A duplicate of an atomic reads the ring in cycle 3, the result is written in cycle 5 and answered, and the rewind in cycle 11 sends word 3 of the cycle-3 copy, which is zero.
     - serious
     - A result write copies into the entry copy of a header of that QP in cycles 5 to 9. A duplicate that finds the cursor still on the atomic in its cycle 11 is dropped, also after the result write, because the acknowledgement is still to come.
     - pipeline model; case stale_saved_result and directed test atomic_dup_window, passing. The scheduler loads the acknowledgement at the earliest 17 cycles after the result write, so the case's duplicate, whose cycle 11 comes 6 cycles after the write, is dropped and one acknowledgement leaves, which the case now expects (runs/replay-rules.md).
   * - R24
     - The executor writes word 3 of a QP's entry in the odd cycle in which cycle 3 reads that QP, and the scheduler reads a descriptor in the even cycle in which cycle 10 writes it. The wrapper returns undefined data.
     - moderate
     - The executor write waits for the next odd cycle and the descriptor read for the next even cycle.
     - pipeline model (assertion)
   * - R25
     - The plan gives even cycles to the pipeline's ring read and write and odd cycles to the scheduler and the executor. With acceptance on even cycles the pipeline reads in cycle 3, which is odd, and meets the scheduler's descriptor reads on the read port.
     - moderate
     - Ring port slots are given by RAM port and cycle parity: the read port serves cycle 3 on odd cycles and the write port cycle 10 on even cycles.
     - pipeline model
   * - R26
     - An unaligned 1,024-byte packet spans 65 rows of 16 bytes, so a 512-row payload buffer holds seven slots, not eight.
     - moderate
     - Seven slots of 65 rows per builder.
     - builder unit test with every offset from 0 to 15, passing
   * - R27
     - The memory front end grants round-robin in the cycle a request is presented and returns the grant as each client's ready, so the trace spill's request decides the scheduler's fetch ready and its packet registers in the same cycle, across the die (about 38 ns in the path estimate against 20 ns).
     - serious
     - Each port takes its request into a register of its own and is ready when that register is empty and both domains are out of reset. A request still held when the SDRAM domain resets is granted without a command and completes as failed.
     - memory bridge bench (SDRAM resets at seven points of a stripe read, no ready in reset), smoke test; full-size place and route, where the longest core_clk path of no seed runs from the trace spill to the scheduler (runs/pnr-06-router1.md)
   * - R28
     - At full size the placer puts device B's write crossing and the controller's write beat registers beside the core-side write mux, about 85 tiles from bank 6, and the DQ and DQM output registers follow them. The write strobe, the controller's view of the core reset (one for both devices) and the quiesce request then cross most of the die in one sdram_clk cycle (14 to 19 ns in the path estimate against 8 ns).
     - moderate
     - Every SDRAM pin passes two registers out and one in, write beats have a lane of their own beside the crossing that follows each decision two cycles late while the decisions count its beats, each controller has its own reset and quiesce synchronizers, returns and the return crossing's free count are registered on the way, and synthesis keeps every synchronizer apart.
     - memory bridge bench, smoke test on both faces, directed tests; full-size place and route, sdram_clk 135.7 to 163.8 MHz on seeds 1 to 3 and 121.0 MHz on seed 4 against 125 (runs/pnr-07-memory-lane.md)
   * - R29
     - The transmit reset synchronizer, and the four ports' identical synchronizers that synthesis merged into one, reset every transmit flop of four ports along the top edge from one flop in the middle of the die (10 to 11 ns in the path estimate against 8 ns).
     - moderate
     - Each port synchronizes the transmit reset again beside itself, the MAC registers its word request a cycle ahead, and synthesis keeps every synchronizer apart.
     - port bench, clock and reset bench, smoke test on both faces; full-size place and route, tx_clk 147.4 to 150.1 MHz on seeds 1 to 4 against 125 (runs/pnr-07-memory-lane.md)
   * - R30
     - The host clears a builder's GATE_ENABLE bit while the builder sends a frame. On the ASIC face the frame stops halfway with lane_valid held, and on the FPGA face the transmit bridge takes the held word again in every cycle. A packet command or return beat that arrives while the gate is closed is lost with its payload slot.
     - serious
     - A gate closes only at a cycle in which its unit reports idle and no input waits for it. A closed unit holds its ready outputs low, and an input without a ready opens the gate for its own cycle.
     - directed test gates with the core monitor's gate check, passing on both faces with identical event logs. It fails with the idle wait removed (runs/gates-and-host.md)
   * - R31
     - A core reset falls after the register bus has taken a write and before the result reaches the host port. The host port issues the write again after the reset, so a GO command runs once in each epoch and the host cannot tell whether a write is in effect.
     - moderate
     - A register write is issued once. Its reply carries a status, 0 when the write is in effect and 1 when a core reset cut it off, in which case it left no effect in the core.
     - directed test write_reset and the host port unit test, passing. Both fail with the second issue restored (runs/gates-and-host.md)
   * - R32
     - An SDRAM reset flushes a trace stripe's write command after the spill has freed the stripe's records and moved its pointer on. The records are lost without a gap marker, and the stripe in host memory holds stale data that a reader takes for records.
     - minor
     - The memory bridge acknowledges every trace stripe, failed or not. The records of a failed stripe count as dropped, and the spill writes again from the failed stripe's address, so the ring holds no stale stripe and a gap marker counts the loss.
     - directed test trace_reset, passing, with one stripe cut in four SDRAM resets. It fails with the failed acknowledge taken as a good one (runs/gates-and-host.md)
   * - R33
     - A fetch and add reads 5 from a word, and a host window write of 9 to the same word is granted before the atomic writes 6. The atomic's write lands last, so the host write is lost although its reply said status 0.
     - moderate
     - The executor reports the words of its operations from the read request to the write acknowledge, and the memory bridge grants no host write to a reported word. The compare is registered off the grant path, and a hold starts a cycle before the atomic register can take its read.
     - directed test host_write_atomic and the memory bridge unit test, passing. host_write_atomic fails with the hold left out (runs/host-window.md)
   * - R34
     - The host writes a word into the trace region during a capture. A later stripe overwrites it, or the write lands on a record already spilled and corrupts it, and the reply says status 0.
     - minor
     - The host port answers every memory write into the trace region with status 1 and does not issue it. Reads of the region are served. Row R40 replaces this with a refusal in the memory bridge while the trace unit is busy.
     - directed test host_write_trace and the host port unit test, passing. Both fail with the refusal left out (runs/host-window.md)
   * - R38
     - The bring-up script waits a fixed 40 µs after the software resets and 20 µs after the reads, both tuned to the simulation. On a board whose SDRAM initialization, links or capture take longer, the reads that follow see a state not yet reached, and their failures do not say what was waited for.
     - minor
     - A script command reads a register until a field holds a value or a time-out passes, and when the time-out passes first it ends the script with the register, the value read and the time waited, with exit status 1. The testbench replays it as a poll. The bring-up script waits in this way on the PLL locks, the SDRAM refreshes, the links and the trace stop.
     - host_script with the bring-up script, passing, and with tests/cases/host_wait_timeout.script, whose wait for a trace stop must fail (``make host-script``); host program unit tests (runs/host-script.md)
   * - R39
     - The host writes 0xFFFFFFFF to TRACE_FILTER and reads back 0xFFFFFFFF, against the register map's rule that bits above a register's width read 0. The register check compares no bit mask for the trace words, so a table row of a wrong width passes lint.
     - minor
     - The register bus keeps only the defined bits of each trace configuration word (TRACE_BITS), and the register check compares them with the masks of the register table.
     - unit test reg_bus_tb, passing, and failing on the former register bus (16 failures); ``make lint`` with tests/cases/registers_trace_count.tsv, which must fail; a copy of reg_bus.v with a 0xFF filter mask fails the check (runs/host-script.md)
   * - R40
     - After a capture the host writes zeros over the trace region to clear it. Every write is refused with status 1, although the trace unit is idle, so stale records of earlier captures stay in host memory beyond TRACE_POINTER.
     - minor
     - A host write into the trace region is granted only if, two core cycles before its grant, ARM was clear and the trace unit was idle and drained (trace_region_open, made on the core clock where the register bus and the trace unit run). Otherwise it is answered with status 1 and not issued. The host port executes commands in order, so a write that sets ARM never meets a window write, and a window write granted just after ARM rises is still queued ahead of the capture's first stripe.
     - directed test host_write_trace, passing, and failing on the former design (8 failures); memory bridge unit test, passing, and failing with ``+break=region``; host port unit test (runs/host-window.md)
   * - R35
     - A core reset falls after the memory bridge has granted a host write and before its result reaches the host port. The host port issues the write again after the reset, so the word is written twice, and a write by another client that falls between the two is overwritten.
     - moderate
     - A memory write is issued once, like a register write. A write cut off by a core reset is answered with status 1, and the word then holds its old value or the value written. An exact second issue would need the SDRAM side to report across the core reset whether the first write reached the device.
     - directed test host_write_reset and the host port unit test, passing. Both fail with the second issue restored (runs/host-window.md)
   * - R36
     - The 12 cycles from acceptance to issue were asserted only in RTL. A pipeline register that synthesis adds, or a netlist that differs from the RTL in one stage, passes the netlist smoke test, which has no core monitor.
     - moderate
     - The trace records carry a cycle stamp. A netlist run of trace_cycles captures every header decision and scheduler event, reads the trace back from the SDRAM model and checks each header's distance and the issue count against an RTL run of the same test.
     - check_trace_cycles in ``make netlist-smoke``: passes on the synthesized netlist, and fails on the netlist of a copy whose validator registers its command once more (47 faults in 66 headers, runs/netlist-cycles.md). The fetch request and the atomic command carry no trace event, so a delay of those alone is not seen.
   * - R37
     - The validator's interlock and rearm checks are registered at the odd edge before an acceptance cycle to shorten the arbitration path. The register bus loads a host command's qp and op in the same edge that raises qpc_valid, so a check made from the previous command's qp lets a rearm past the executor guard or the interlock in its first cycle.
     - serious
     - The register bus gives the command's qp and op as they stand after the edge, and the validator takes its early checks from them. The core monitor compares every early check with the direct one in each cycle in which the source is valid.
     - core monitor early checks in every RTL test: rearm_atomic passes, and failed with the checks made from the previous qp (runs/pnr-09-acceptance.md). The release 1.1 commit carries the flaw.
   * - A1
     - Age counted from allocation. A port with 64 QPs of eight 16-packet reads takes 72.5 ms to answer a read, so with a 50 ms timeout an entry is aged as soon as it is first answered. A lost last packet is retried into an aged entry, the duplicate is dropped and the QP stalls. A replay that runs past the timeout does the same.
     - serious
     - Age counts from the answer. The scheduler reports every entry its cursor leaves, on the first pass or a replay, and a DUPLICATE makes its target and every later entry unanswered, so no entry at or after the cursor ages.
     - directed test aging_long_read: passes (145 passed), and fails when entries are stamped at allocation instead of at the answer; model copies 1 and 4 (runs/aging.md, runs/model.md)
   * - A2
     - Entries age during an outage. With a 100 ms timeout, a port whose receive reset is held for 200 ms, or whose link is down, ages all its QPs' entries, and every retry after the return is dropped.
     - serious
     - Each port counts 64 µs ticks only while its link is up and its receive, transmit and SDRAM domains are out of reset.
     - directed test aging_outage: passes (2,418 passed), and fails when the counts run through outages (runs/aging.md); unit test ring_aging_tb (stopped port): passes
   * - A3
     - A sweep write-back launders a double error. A QP state word with a double error is left alone and its headers dropped, but a sweep that wrote the marks back into it would store the corrupt word with fresh check bits.
     - serious
     - The states and stamps are kept by the aging logic itself, the sweep writes no QP state or ring word, and a stamp word with a double error leaves its entry unmarked and is counted (see A7).
     - directed test aging_ecc: passes (782 passed); unit test ring_aging_tb: passes
   * - A4
     - Disabling aging left the marks in force. After TIMEOUT is set to 0, retries are still dropped until each QP is rearmed.
     - serious
     - The marks are masked at the lookup while TIMEOUT is 0, and the sweep clears them.
     - directed test aging_disable: passes (21 passed), and fails when the marks are neither masked nor cleared (runs/aging.md); unit test ring_aging_tb: passes
   * - A5
     - Timeouts near the top of the range never fire. With TIMEOUT = 0xFFFF the window of ages that reach it is one tick wide, a QP visited every 16,384 cycles meets it at a fixed phase on every wrap, and about 95% of entries never age. A sweep that slips behind busy header queues misses even the stated limit.
     - serious
     - The sweep runs on its own fixed schedule outside the arbiter, and TIMEOUT has 15 bits against 16-bit stamps, so the window is at least 2^15 + 1 ticks, 6,400 rounds.
     - unit test ring_aging_tb (the largest timeout with stamps and counts across the wrap, and a count running through it): passes (72 checks), and fails with 15-bit ages or with the age compared without the modulo (runs/aging.md)
   * - A6
     - Side effects of a sweep pseudo-header. It raised the acceptance trace event (781,250 records a second) and counted each stored ECC error on every visit.
     - minor
     - The sweep does not pass the pipeline, and its trace event is raised only when a mark is set.
     - directed test aging_stale (one traced aging event per entry aged): passes (129 passed, 16 entries aged, 16 events), and fails with an event on every visit of an aged entry (runs/aging.md)
   * - A7
     - A stamp word with a double error is left unmarked and counted on every visit. The sweep reads each word at every visit of one of its four entries, so one stored error is counted up to 12,200 times a second, and the word's entries never age again.
     - moderate
     - The word is rewritten with the port's count in all four lanes and counted once (counter 95 and ECC_COUNT 7). Its entries age again one timeout later.
     - directed test aging_ecc and unit test ring_aging_tb (counted once in both counts, then ages again): pass, and aging_ecc fails when the word is neither rewritten nor counted (runs/aging.md)
   * - A8
     - A stamp written when the cursor leaves an entry is 16 bits of a 64-bit ECC word, so every answer needs a read-modify-write of the stamp table through its one read port, which the sweep also uses, at up to one answer a cycle and with forwarding between writes of one word.
     - moderate
     - An answer only marks its entry FRESH in the state rows, and the sweep writes the stamp at its next visit, at most one round (327.68 µs) later. An age never counts time before the answer.
     - directed test aging_long_read (145 passed) and unit test ring_aging_tb: both passing
   * - A9
     - The budget of a few hundred LUT4 and one or two EBRs counts the marks as small. Besides its stamp every entry needs a 2-bit state (4,096 bits), and as LUT RAM read by the lookup and the sweep these cost about 620 LUT4 on this device (eight 256 × 2 columns in a trial synthesis of the module).
     - moderate
     - The states are a register file of 256 rows with a registered read, which synthesis places in one EBR. The change takes three EBRs.
     - synthesis against main 55d11fb: 911 LUT4, 416 flip-flops and 3 EBRs on the validator synthesized alone (9.6% of the 9,500 LUT4 estimate), 53,326 LUT4 and 153 of 208 EBRs in the design (runs/aging.md)
   * - A10
     - The replay models and the RTL differed on the aging rules. The models kept a mark across a DUPLICATE, so a marked entry could be unanswered and at or after the cursor, which the RTL's one state per entry cannot hold. The models also showed a stamp from the scheduler's own copy landing on a new entry in the same slot, a sweep write that straddles a clear, a stamp or an allocation, and an allocation that keeps the mark.
     - moderate
     - A DUPLICATE clears the marks with the answered state, in the RTL and in both models. The events of a QP are applied in the scheduler's order, so a turn's answer comes before the command that reuses its slot. The sweep decides on a row read after every earlier write and skips a visit whose row changed, and an allocation makes its slot IDLE.
     - unit test ring_aging_tb (a duplicate, an allocation and an answer in every cycle of a visit, an answer before a reallocation, a reused aged slot): passes, and fails when the sweep decides on a stale row or an allocation keeps the mark; directed tests aging_reuse and aging_overwrite: pass; directed test aging_window (a turn's last answer in cycle 10 of the read that takes its slot, the turns held by a testbench force): passes, and fails when the answer is applied after the clear (runs/test-strength.md); both models pass, and fail with the marks kept (runs/aging.md, runs/model.md)
   * - E1
     - The scheduler queues a QP-error report for QP 5 and the host rearms QP 5. The rearm wins the arbiter while the report waits in the queue, the report is accepted after it and puts the rearmed QP back in error, and every new request of QP 5 is dropped.
     - moderate
     - A REARM or ERROR command drops the QP's queued reports in its cycle 11. The interlock keeps a report of the QP out of the arbiter in cycles 1 to 10, so no report of the old state is accepted after the command.
     - unit test scheduler_tb (three reports queued, a rearm and an error drop two of them, a report made after the rearm is kept): passes, and fails when the rearm names another QP (runs/defects.md); directed test qp_error_rearm (a held report accepted before the rearm, in the rearm's cycle on either side of the round robin, and let go in cycle 4 of the rearm): passes, and fails before the fix in the two cases where the rearm is accepted first (runs/test-strength.md)
   * - E2
     - A scheduler context row with a double error is used as decoded. A listed QP whose flag now reads clear is pushed a second time and links its list into a loop, and a parked flag that flips leaves its port's parked count off by one, so no header of that port issues in 12 cycles again until a core reset.
     - serious
     - An apply that takes an uncorrectable context row, or connection row, acts on nothing in it and leaves the QP in error with a remote operational error NAK owed at the cursor PSN, sent at its next turn. The placing flags are kept in both words of the row, so the push and the parked count use the clean copy.
     - unit test scheduler_tb (word 0 and word 1 of a row damaged, a connection row damaged): passes, and fails when the damage is not injected; directed test ecc (context row: remote operational error NAK at the cursor PSN, then headers dropped; connection row: no response, three damaged reads counted; a QP on the same port answered each time): passes, and fails before the fix (runs/test-strength.md)
   * - E3
     - A list link with a double error sets the port's head to another QP. Every QP behind the lost link waits for ever, and the wrong head can take turns on a port that is not its own.
     - serious
     - A link holds five copies of the next QP and a pop takes their bitwise majority, which a double error cannot change.
     - unit test scheduler_tb (a double error in the link between two of three queued QPs, every packet sent): passes, and fails when the injection is a single error; directed test ecc (a double error in a link between two waiting QPs, both answered): passes, and fails before the fix, where the lost QP stops the test (runs/test-strength.md)
   * - E4
     - One executor command with a double error stops the executor. Later atomics hold their credits, and once the 16 credits are taken every port whose head header is an atomic is skipped until a core reset.
     - serious
     - The command's QP and sequence number are kept in words 0 and 2, so a command with one uncorrectable word returns a poisoned result and the executor goes on. The validator writes nothing into the ring for it, and the scheduler owes the QP a remote operational error NAK. Only a command with words 0 and 2 both uncorrectable still stops the executor.
     - unit tests atomic_exec_tb (three damaged commands among 400, then one with two words lost), validator_tb (every fifth result poisoned) and scheduler_tb (a poisoned result): pass, and each fails under its fault input; directed test ecc (word 0 damaged: NAK, no memory access, an atomic of another QP on the same word executed next; words 0 and 2 damaged: executor stopped until a core reset): passes, and the one-word case fails before the fix (runs/test-strength.md)
   * - V1
     - The smoke test restarts 16 QPs after its core reset with a requester time-out of 40 us. A port with four QPs serves each about every 34 us, so every QP from 8 to 15 times out on answers still queued, each time-out resends every outstanding read, and the replays keep the port saturated. On the release 1.2 netlist one answer came 5 us after the 150 us drain, and the test failed although no request was lost.
     - minor
     - The drain takes the time-out of a loaded port (142.9 us) and allows three of them, so no spurious resend adds to the queue.
     - netlist smoke test: the release 1.2 netlist fails with the old drain (898 passed, 1 failed) and passes with the new one (866 passed); RTL smoke test on both faces passes (runs/netlist-smoke-drain.md); release 1.3 netlist smoke test
   * - V2
     - The goodput-aging run shortened the requester's retry limit to 3 to age entries sooner. At the release fault rates four losses in a row on one QP are likely enough in 40 ms of 256 QPs that the release 1.1 run failed on one QP at its limit, while no duplicate met an aged entry.
     - minor
     - The run keeps the limit of 7 and shortens the retry timer to 1.2 ms, above the longest wait for an in-order packet of a loaded port (about 0.67 ms). The timeout derived for it is 148 ticks (specification chapter, operating timeout).
     - release 1.3 goodput-aging run
   * - V3
     - One RGMII port's six frame counters read as zero, as a wrong parameter test would make them, and synthesis removes 19% of that port's LUT4 and 22% of its flip-flops. The synthesis check passes, because it failed a unit only below a quarter of its estimated LUT4, and it counted cells by a name prefix that moved whole units by up to 37% between releases.
     - moderate
     - Cells are given to units by their source file and their drivers, and each unit's LUT4, flip-flop and EBR counts are compared with the last release's synthesis (flow/synth_reference.tsv) within 10%, 5% and exactly (build flow chapter, unit sizes).
     - ``make synth``: fails on a copy of the RTL with port 2's counters removed (``FAIL g_port[2]: 1193 LUT4 against 1473 in the reference (-19.0%)``, and the same for 826 flip-flops against 1,059), and passes on the unchanged design with the release 1.3 counts exactly (runs/test-strength.md)
   * - V4
     - The known issues said that the containments of uncorrectable words had no directed test, while the ecc test checks them at the top level, and did not say which checks run only in unit benches or only in Icarus. A containment checked only in a unit bench that Verilator builds leave out (connection row, executor command queue) or only in a unit bench at all (word 1 of a context row or of an executor command) can break unseen in the other simulator or at the top level.
     - minor
     - README known issue 9 lists, for each SECDED memory, the top-level test, the unit bench and what runs in Icarus only.
     - directed test ecc, passing in Icarus and in Verilator on the FPGA face (183 passed each, 352 core events identical, commit cba9dbe); it failed on the design before the containment fix (runs/test-strength.md). No test damages two words of one context row, and word 1 alone of an executor command is damaged only in the unit bench, in Icarus.
   * - V5
     - A register added between the scheduler's packet load and the fetch engine's request, or on the atomic command alone, moves the fetch or the atomic command of cycle 12 to cycle 13. The netlist has no core monitor, and its trace carried neither event, so the netlist cycle check passed such a netlist. In RTL the monitor accepts pkt_valid in cycle 12 in place of the fetch of a read, so it misses the late fetch too.
     - moderate
     - The fetch engine traces every request it offers and the atomic command is traced from atm_valid. Both share stream 0 with the headers through a queue for each in the trace unit, and each record carries its wait (DELAY), so TIME − DELAY is the issue cycle. check_trace_cycles requires the command fetch of every read packet loaded in cycle 11 and the atomic command of every new atomic in cycle 12.
     - CI job trace (trace_cycles in Icarus, and two copies of its dump with a fetch and an atomic command moved a cycle late must fail); netlist cycle check passing on the netlist of the fix and failing on netlists with the fetch request and the atomic command each a register late (runs/netlist-cycles.md); unit test trace_unit_tb (issue queues against a reference model, DELAY within 12)
   * - T1
     - The fetch event was defined as the first cycle of a request on fetch_valid, which the four ports share and the memory bridge takes at most every second cycle. A header accepted in cycle 0 on an idle port meets a turn's request first offered in cycle 11 and not yet taken, so its own request would first be offered in cycle 13, the distance of a faulty netlist. SDRAM refresh or an SDRAM-domain reset would hold it longer.
     - serious
     - None in the RTL, which already excludes the case. A read goes out from its command only to a clear port, and a port is clear only while the fetch engine's output is free in cycle 11, so a request with COMMAND set is loaded in cycle 11 and its event, taken from the load, is presented in cycle 12 whatever fetch_ready does. In the case above the read is listed and later loaded by a turn with COMMAND clear, and no fetch is owed in cycle 12. The trace chapter now defines the event by the load and states the rule.
     - netlist cycle check on the netlist of commit 170c240 (runs/netlist-cycles.md); CI job trace; the fetch engine's simulation assertion on a direct load into a busy output
   * - T2
     - Issue events are judged when they are recorded but lost and counted when they enter the queue. A stop leaves out events issued before it and still queued, with no gap marker. With STOP_ON_COUNT the records and gap counts exceed TRACE_COUNT by the events lost at a full queue, a trigger on an atomic command lost there never matches, and events issued before a start can be recorded in the capture.
     - moderate
     - No change beyond T5 and T7. The capture state, the triggers and TRACE_COUNT see an issue event in its record cycle, as they see the scheduler's queued events, and TIME − DELAY places every recorded event. A loss at a full queue is counted at entry and not against TRACE_COUNT, and the trace chapter gives the resulting sum. The release load should lose nothing at the queues, and deciding every rule at entry would need a second set of trigger comparators in a unit that is already above its estimate.
     - unit test trace_unit_tb (start on an atomic command, stop on a fetch request, count stop under overload with issue losses, against a reference model of these rules)
   * - T3
     - The unit testbench drove three streams only, trace_cycles named neither the header-to-fetch nor the header-to-atomic distance, and neither fault that the change must catch was planted.
     - moderate
     - Answered by the commits that followed the reviewed one. The testbench drives both issue inputs against a model of the queues, with headers in every even cycle, full queues, issue losses and a count stop. The verification chapter gives the rules of cycle 12, and check_trace_cycles fails on a capture without a checked fetch request or atomic command. Both faults were planted as netlists. The testbench now also covers the mask, filter, rearm and gate rules.
     - unit test trace_unit_tb (104 checks in Icarus on both faces and in Verilator); netlist cycle check failing on both planted netlists (runs/netlist-cycles.md); CI job trace
   * - T4
     - The LUT cost was not stated. A queue of four 55-bit entries with two write ports costs about 430 LUT4, which the trace unit cannot absorb, and queueing only COMMAND fetch requests and atomic commands in a two-entry buffer would cost about 150.
     - moderate
     - Measured, and cut without narrowing the events. The single queue cost 676 LUT4 in the trace unit synthesized alone, and a queue per source in LUT RAM costs 186. Narrowing would save at most the fetch engine's 91 LUT4 of QP tracking and part of those 186, but would drop two thirds of the fetch requests from the trace, which compare_trace checks against the event log. The record rate of 1.91 million a second is 31% of the spill limit.
     - synthesis figures of commits 9704c61, 1d3182c and 170c240 (runs/netlist-cycles.md)
   * - T5
     - Masked and filtered issue events still take queue room. With TRACE_MASK_HEADER bit 2 clear and fetch requests in every odd cycle, an atomic command finds its place in stream 0 taken by older fetch entries that will never be recorded, waits and can be lost.
     - minor
     - The mask and the QP filter are applied when an event enters its queue.
     - unit test trace_unit_tb (fetch requests in every cycle, masked and then filtered out, beside atomic commands in even cycles, which must wait one cycle): passes, and fails on the trace unit of commit c2f4c3e
   * - T6
     - The atomic command event was defined by the cycle of atm_valid, which is not one cycle if the executor can hold atm_valid.
     - minor
     - None needed. atm_valid is a one-cycle strobe in cycle 12 of the validator, and the executor has no ready signal because every atomic is issued against a credit. The executor asserts on a command beyond its credited depth, and the trace chapter now says so.
     - the executor's simulation assertion in every test; atomic command checks of check_trace_cycles in trace_cycles
   * - T7
     - ARM is cleared with four entries queued and headers arriving in the even cycles. The queues drain in up to 8 cycles, but the idle condition counts two, so the gate can close with entries queued, and a later arm with START_AT_ONCE records fetch requests and atomic commands of the old arm.
     - minor
     - The idle signal already required both queues empty. Both queues are now also emptied in every cycle in which ARM is clear, so a rearm starts with them empty.
     - unit test trace_unit_tb (a rearm with both queues full behind headers of a masked code, and a monitor of idle against the queues): passes, and fails on the trace unit of commit c2f4c3e, whose copy without the idle term also fails the monitor
   * - T8
     - The record format still said that TIME is the cycle of presentation, which is false for the fetch and atomic command records.
     - minor
     - TIME is now defined as the record cycle, with TIME − DELAY as the issue cycle of those two records, and the decoder prints that cycle (issued, modulo 2^38).
     - CI job decode (scripts/test_trace_decode.py): passes, and fails without the decoder change
   * - H1
     - The host sets the SDRAM reset (0x05 0x02) and then reads the host window. The memory bridge takes a host window request only while the SDRAM domain is out of reset, so the read waits in the register crossing, is never answered, and the release (0x05 0x00) waits behind it until the button is pressed.
     - serious
     - The memory bridge takes a host window request while the SDRAM domain is in reset and completes it unissued with status 1 (data 0 for a read), counted in counter 80. A host write to a word that an atomic holds does not wait for it then. Fetches and atomics still wait for the release and are then answered whole.
     - directed test sdram_hold_window: passes, and fails on the release 1.4 RTL with no reply to the read within 1 ms. Directed test sdram_hold_waits (requests that wait for the release): passes
   * - H2
     - An atomic of QP 2 waits in the executor behind a held SDRAM reset and the host rearms QP 2, or an atomic of QP 3 on MR 1 waits and the host writes MR 1. The rearm guard and the MR write wait for the executor, the executor waits for the SDRAM domain, and the host port holds the register command, so neither the command nor the release behind it is ever answered.
     - serious
     - While the core sees the SDRAM domain in reset, a rearm that would wait for an atomic of its QP in the executor and every MR write are answered with status 1 and have no effect.
     - directed tests sdram_hold_rearm and sdram_hold_mr: pass, and both fail on the release 1.4 RTL with neither the QPC_GO or MR_GO write nor the release behind it answered within 2 ms
   * - H3
     - The DQ output enable of each SDRAM and the FIFO data enable are fabric flops that rise in the cycle of the first write beat. No timing budget covers the flop-to-pad path, so the first word of a write burst or the first byte of a reply can reach the pins late or floating.
     - serious
     - Every bidirectional pad takes its enable from the tristate register of its own I/O cell, so enable and data leave on one edge, and the FIFO port raises its enable one clock before the first WR#. The pin chapter budgets both enables. The SDRAM enable still rises with the first word, because one clock earlier it would overlap the SDRAM's release after a read at the minimum spacing.
     - pack check of the I/O cell enables in CI (73 pads): passes, and fails on every pad of the release 1.4 netlist. FIFO model check in every top-level test (data undriven at the edge before the first WR#): passes, and fails the smoke test of the release 1.4 RTL with 381 errors. The SDRAM model's check of DQ an edge before the write runs only in the directed run dq_early, which fails by design (known issues)
   * - H4
     - The core reset clears the refresh toggle's last value while the synchronized toggle may be 1, and the SDRAM reset clears the toggle while the last value may be 1. In the first cycle after either, counter 81 counts a refresh of each device that did not happen.
     - minor
     - The toggle change is ignored in the first cycle after a core reset. The toggle has no reset, so it keeps its value through an SDRAM reset, and it flips as a REF leaves the pin pipeline, so a refresh that a loss of PLL B lock clears from the pipeline is not counted.
     - directed test refresh_count: passes, and fails on the release 1.4 RTL by two refreshes after the core reset and across the SDRAM reset with an odd refresh count. Directed test pllb_refresh: passes, and fails on commit c60957a, whose toggle flipped at the decision, with 58 counted against 56 at the pins
   * - H5
     - A software transmit, receive or SDRAM reset asserts between two core edges while a crossing moves a word a cycle. The run flag of the crossing's core side is cleared asynchronously and reaches the pointer registers, which have no reset, through routes of different delay, so some pointer bits load the step and others do not. A word is lost or a stale slot is read, and the gray pointer changes by more than one bit.
     - serious
     - The run and flush flags of every crossing and every view of another domain's reset (the transmit and receive bridges, the memory bridge's views of the SDRAM and core resets) are registered in their own clock, so they change only at an edge. A domain's own reset is covered by row H6.
     - lint check of asynchronous clears (``make lint``): passes, and names 203 registers on the release 1.4 RTL. Unit bench cdc_tb, whose ready and valid must change only at an edge of their own clock: passes, and fails 157 checks with the former flush control
   * - H6
     - A software reset of one domain asserts between two of its own edges while its side of a crossing moves a word a cycle. The reset clears the logic behind the side's valid or ready (the builders' tx_valid, the receive bridge's data_wvalid, the SDRAM controller's cmd_ready and wdata_ready, the transmit MAC's word_ready) at that point of the cycle, so the last edge before the side stops can load some bits of its binary, ahead and gray pointers and not others, and the split outlives the flush.
     - serious
     - While a side is stopped, its ahead and gray pointer registers are loaded again from its binary pointer in every cycle, and the flush then moves the reader to whatever binary pointer the writer holds. The testbench's gray step check leaves out the reload cycles.
     - unit bench cdc_tb, which splits the write pointers of one FIFO and the read pointers of another in three ways at nine resets of their domain: passes, and stops on a gray step of the read pointer with the cdc_fifo of commit 732f87e
   * - H7
     - A receive reset asserts in the core cycle in which the receive bridge takes a frame's status. The status crossing's valid and the bridge's registered view of the reset fall only at the closing edge of that cycle, which still takes the status, while the frame's words are flushed with the crossing. The frame is counted in 6p + 0, and the lane gets a one-word zero frame that the parser counts as a bad ICRC.
     - minor
     - A frame is counted in 6p + 0 with its first word to the lane, and one abandoned before its first word returns the bridge to idle without a count or a closing word. The same path served a frame waiting behind the one being delivered when the link drops, whose status was taken in the cycle in which the hold rose.
     - unit bench rgmii_port_tb, which asserts the receive reset between the edges before the status take twice, and drops the link in-band while a slow parser takes one frame and a second waits: passes, and fails 9 checks with the receive bridge of commit 732f87e
   * - H8
     - A receive clock stops 2 cycles after the cycle of a frame's last FCS byte. The link loss closes the receive crossings, and after the restart the write side's ready falls at the edge at which the MAC still ends that frame. The receive bridge's writer tests the ready before the frame's end and waits to skip the rest of the frame, so it takes the next frame's end for it. The next good frame is lost with no count.
     - serious
     - The writer ends a frame on its frame_end whatever the ready, and writes the closing word and status only when both crossings are ready, so a skip never outlasts its own frame.
     - unit bench rgmii_port_tb, which stops the receive clock 0 to 7 cycles after the last FCS byte and sends two frames after the link returns: passes, and fails 2 checks with the receive bridge of release 1.5
   * - H9
     - No CI job writes an MR after reads have run. A scheduler that never counts a returned read beat holds every MR write after the first read unanswered, with the host commands behind it, and still passes every CI job, because the smoke test writes its MRs before any traffic. The directed tests mr_change, mr_atomics and mr_window fail on it, outside CI.
     - minor
     - The host program's bring-up script moves MR 1 to a new physical base after its reads and requires the MR_GO write to be answered with status 0. The planted-fault table carries the scheduler line that counts returned beats, with host_script as its check.
     - top-level test host_script in CI: passes, and fails on a copy without the scheduler's returned-beat count, whose MR_GO write has no reply within 60,000 FIFO cycles (planted fault 18, ``make mutants``)
