Host memory bridge
==================

The memory bridge stands in for the chip's PCIe host interface. It takes four clients on the core clock, maps each host byte address onto one of two 16M × 32 SDR SDRAMs and returns read data on a 128-bit bus. Each device has its own controller on sdram_clk (125 MHz), reached through three gray-pointer crossings: commands and write data towards the device, and read data and write acknowledges back. The bridge is a prototype part, so only its timing differs from the chip.

=============== =========== ===============================================================
Module          Clock       Contents
=============== =========== ===============================================================
mem_bridge      both        reset views, crossings, quiesce synchronizers, refresh events,
                            pin pipelines
membridge_core  core        arbitration, translation, two pending queues, return merge,
                            counters 76 to 81
membridge_queue core        one device's pending queue (32 entries) with its failure count
sdram_ctrl      sdram_clk   one device: prefetch, bank timers, refresh, initialization,
                            self-refresh, write data lane, read capture
sdram_delay     sdram_clk   a register pipeline that resets to given levels
=============== =========== ===============================================================

The geometry and the device timing figures live in one include file, ``sdram_geometry.vh``, which the controller and the device model both read.

Translation
-----------

Host byte addresses are 27 bits. The devices interleave on 512-byte stripes, so every 1,024-byte packet draws on both.

=================== ======================= ==================================
Field               Host address bits       Note
=================== ======================= ==================================
device              9                       0 is device A, 1 is device B
word address        {26:10, 8:2}            24 bits, one 32-bit device word
column              {11:10, 8:2}            word address bits 8 to 0
bank                13:12                   word address bits 10 and 9
row                 26:14                   word address bits 23 to 11
=================== ======================= ==================================

A stripe is therefore 128 consecutive columns of one row, and one burst of four words (the burst length) is 16 consecutive host bytes. Within a device word the byte at the lower host address is on DQ[7:0], and a 128-bit beat holds the four words of one burst with the lowest address in bits 7 to 0. A fetch of n beats at a 16-byte aligned address is one command of n bursts, and the fetch engine never lets it cross a stripe, so it never leaves its row.

An atomic access is one burst. A read returns the half of the beat selected by address bit 3, and a write sends the 8 bytes in both halves with the DQM bits of the other half set. A host-window access works the same way with the 4-byte lane selected by address bits 3 and 2. A trace stripe is one write command of 32 bursts with no byte masked.

Core side
---------

Each port of the front end takes a request into a register of its own, so no port's ready depends on another port or on the crossings. A port is ready when its register is empty and the core domain is out of reset, and the fetch, atomic and trace ports also wait for the SDRAM domain to be out of reset. A port takes at most one request every second cycle. Each core cycle the front end grants at most one held request, round-robin among the fetch, atomic, host and trace registers. A request is granted only when its device's command crossing and pending queue both have room, and a write also needs room in the write-data crossing. A request held while the SDRAM domain is in reset is granted into the pending queue without a command and completes as failed, as the entries already queued do (see below), so a host window access made during the reset is answered at once with status 1. While a trace stripe's 32 beats are still arriving, no atomic or host write to that device is granted, because write data must reach the controller in command order. A host write to an 8-byte word that the atomic executor holds is not granted either. The executor reports each operation that has issued its read request and not yet had its write acknowledged (hold_valid, hold_addr), and a host write to one of those words waits until the operation leaves that state, so the atomic's write never overwrites it. While the SDRAM domain is in reset the host write does not wait, because it fails without a command. The compare against the held request is registered, so every host request waits one cycle more before it can be granted. An operation holds its word from the cycle after its read request is loaded, and the atomic register takes that request a cycle later at the earliest, so a host write granted on the compare of the cycle before still reaches the device ahead of the atomic's read.

A host write into the trace region (address bits 26 to 24 all set) is granted only while the trace unit leaves the region to the host. The engine core registers trace_region_open on the core clock from ARM (TRACE_CONTROL bit 0), the state and the drained bit of TRACE_STATUS, and the flag is set when ARM is clear, the state is idle and the spill is drained. The register bus, the trace unit and the front end all run on the core clock, the trace unit behind its clock gate and the register bus on the divider's enable, so the flag needs no synchronizer. The front end takes the flag into the same registered condition as the atomic hold, so a write is granted only if the region was open two cycles before its grant. A write into a closed region is answered with status 1 and not granted, once every earlier host answer has left the pending queues, so host answers stay in order. Arming takes the trace unit's arming cycle, its drain and the capture of a first record before a stripe can be requested, and the bridge queues each device's commands in grant order, so a host write granted on the flag of the cycle before ARM rose still reaches the device ahead of the first stripe of the capture.

Every command leaves an entry in its device's pending queue: the kind, the tag, the last beat number and the lane. The controller completes commands in order, one return entry per read burst and one acknowledge per write command, so each device's queue head names what the next return entry belongs to. The return merge takes one entry a cycle from the two heads, alternating when both are ready, and registers it onto ret_*, arsp_*, hrsp_* or tack_*. Returns are in order per device, and the two devices interleave freely. A trace acknowledge carries the device and the failed flag, and no data.

An atomic or host write is answered only when its acknowledge comes back. The controller sends it in the slot where the last beat of a read issued in its place would return, so it stays in order with the reads. The last data word reaches the device about seven cycles before the acknowledge leaves the controller.

The return bus carries 128 bits a core cycle, 800 MB/s, which is less than the two devices' 1,000 MB/s peak. A controller issues a read burst only when the return crossing has room for it beyond the returns already in flight, so the bus, not a lost beat, limits a saturated stream. It keeps two entries in hand: one for a read decided while its room flag is a cycle old, and one for a return that has left the controller but is not yet in the free count it sees. Returns are at least four cycles apart, so neither window holds more than one.

Controller
----------

The controller keeps the rows open until a refresh, a quiesce or another row in the same bank needs the bank. It runs one command at a time in arrival order, with the next command prefetched into a register so that the command crossing never sees the decision logic. Commands are decided on every other cycle and registered once. Every decision is then an AND of flops, and no decision is in flight when the next is made. Column commands are four cycles apart for bursts of four anyway, so this costs only the rounding of tRCD and tRP up to an even number of cycles. A new command is taken once the previous one has issued its last burst.

The mode register is set to CAS latency 3, burst length 4, sequential bursts. Each timer in the table is a down counter per bank (or one for the device) with a flag that is set when a command decided now may reach the pins.

=================== ============ ======================================================
Constraint          Cycles       Rule
=================== ============ ======================================================
tRCD, tRP           3            activate to read or write, precharge to activate
tRAS                6            activate to precharge
tRC                 8            activate to activate in one bank
tRRD                2            activate to activate in another bank
tRFC                9            refresh to any command
tXSR                10           self-refresh exit to the first command (9 needed)
tMRD                2            mode register set to any command
read to precharge   4            the last word leaves CAS latency − 1 edges after it
write to precharge  5            last data word plus tWR (2 cycles)
read to write       8            one quiet bus edge after the last read word
burst to burst      4            burst length
=================== ============ ======================================================

Write data lane and pin pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer puts each write crossing beside the core-side write mux, which can be most of the die away from the device's bank (device B's bank is on the left edge, the mux near the trace unit). The write beats therefore have a lane of their own in the controller, placed with the crossing, and every pin signal crosses the remaining distance through registers:

- The lane holds two beats taken from the write crossing and serializes them onto DQ and DQM. It acts on each write decision LANE = 2 cycles late, through a register chain.
- The decisions do not look at the lane's beats. They keep a count of the beats in the lane, which falls by one for each write decided and rises by one LANE cycles after a beat enters the lane. With two beats in the lane the count recovers in time for a burst every four cycles.
- Commands, CKE and the quiesced flag are held LANE cycles inside the controller, so each command leaves the controller with its first data word.
- In mem_bridge, every output of a controller passes OUT_STAGES = 2 registers before its I/O cell, and DQ input passes IN_STAGES = 1 register after its I/O cell. The registers reset with sdram_rst_n to the idle pin levels. The second register of the DQ output enable is one copy for each byte lane at the top level (io_enable_copy), so that no single flop drives the 32 tristate registers of a device across two banks.
- Returns pass two registers on their way to the return crossing, which writes its storage a clock after its pointer moves (cdc_fifo with STAGED_WRITE), and the crossing's free count passes one register on its way back.

None of these registers changes what the device sees apart from a constant delay of every pin, so the timing rules below hold unchanged at the pins. The bridge's READ_DELAY counts from the register that feeds the I/O cell. The pin chapter places the SDRAM clock 4.0 ns after sdram_clk and captures read data at the sdram_clk edge CAS latency + 2 cycles after the READ leaves the fabric. The data reaches the input cell's output one cycle later, so READ_DELAY is 6 in the image. The controller is given READ_DELAY + OUT_STAGES + IN_STAGES (9) and adds LANE, so it takes read data 11 cycles after its command register holds the READ.

================================================ ===============
Path                                             sdram_clk cycles
================================================ ===============
decision to the command leaving the controller   2 + LANE = 4
controller output to the I/O cell register       OUT_STAGES = 2
READ at the I/O cell to data at its output       READ_DELAY = 6
I/O cell output to the controller                IN_STAGES = 1
================================================ ===============

With the extra return register and the staged write, a read's data reaches the core side 7 sdram_clk cycles (56 ns) later than with the controller at the pins. The return crossing has 16 entries and holds at most four bursts in flight, so the stripe rate does not change.

Refresh
~~~~~~~

A counter issues one refresh debt every 960 cycles (7.68 µs), so 8,192 refreshes take 62.9 ms against the 64 ms retention. Debts accumulate up to seven while a burst finishes and are paid one refresh each: the controller stops deciding bursts, precharges all banks once their timers allow, and refreshes. The counter stops during initialization and self-refresh and starts again with no debt.

Initialization
~~~~~~~~~~~~~~

After sdram_rst_n is released the controller raises CKE, waits, precharges all banks, refreshes twice and sets the mode register. The wait is INIT_CYCLES (12,500 cycles, 100 µs) only after power-up. A flop that only configuration clears records that the devices have been initialized, and every later reset waits tXSR + 1 cycles instead, which covers an exit from self-refresh.

Efficiency
----------

A stripe read is 32 bursts of four words, 128 data cycles. Two stripes in the same row of one bank follow each other with no gap. A stripe in another row of the same bank waits for read to precharge, tRP and tRCD, 12 cycles from the last READ instead of 4, so it costs 8 cycles (6%). A stripe in an idle bank costs 4 to 6 cycles, since its activate overlaps the previous bursts only in part. A refresh costs about 20 cycles in 960 (2%). Random stripes on one device therefore keep its data bus busy 92 to 94% of the time, which the unit testbench measures.

=========================================== ============ ===========================================
Measurement (unit testbench)                Result       Against
=========================================== ============ ===========================================
256 random stripes, devices alternating     800 MB/s     700 MB/s required, 800 MB/s return bus
device data buses busy in that window       79.8%        limited by the return bus
64 random stripes on device A alone         467 MB/s     500 MB/s peak (93.3%)
=========================================== ============ ===========================================

The requirement is 700 MB/s at 70% of the 1,000 MB/s peak. The bridge delivers the 800 MB/s the return bus can carry, and each controller alone reaches 93%.

Resources and timing
--------------------

The whole bridge, both devices, synthesized alone (synth_ecp5 -nowidelut -nodsp) and placed out of context with the static placer, sdram_clk constrained to 167 MHz and the core clock to 67 MHz (runs/pnr-07-memory-lane.md):

================================= ==================================================
Quantity                          Value
================================= ==================================================
LUT4                              2,889
CCU2C                             221
TRELLIS_DPR16X4                   174 (the six crossings and the two pending queues)
flip-flops                        4,688
logic cells placed (TRELLIS_COMB) 4,581 against the 4,400 LUTs planned for both devices
block RAMs                        0 of the 8 planned
sdram_clk, seeds 1 to 4           167.7, 185.0, 169.5, 175.0 MHz
core clock, seeds 1 to 4          96.9, 89.9, 92.5, 87.9 MHz
================================= ==================================================

The pin pipelines, the second beat of each lane, the return registers and the separate synchronizers account for about 1,300 of the flip-flops and 360 of the LUT4 against the bridge before them (2,531 LUT4, 3,412 flip-flops). Routed at full size, sdram_clk reaches 135.7 to 163.8 MHz on seeds 1 to 3 and 121.0 MHz on seed 4 (runs/pnr-07-memory-lane.md).

Timing budget inputs
--------------------

The controller and the device model take these figures from the include file. They are assumed figures of a -7 speed grade 16M × 32 SDR SDRAM at 3.3 V and are marked (A). The interface budget itself, with the FPGA and board delays, is in the pin chapter.

=========== ====================== ========================
Figure      Value                  Source
=========== ====================== ========================
tCK min     7.0 ns                 (A)
tRCD        18 ns                  (A)
tRP         18 ns                  (A)
tRAS        42 ns to 100 µs        (A)
tRC         60 ns                  (A)
tRRD        14 ns                  (A)
tWR         15 ns                  (A)
tRFC        66 ns                  (A)
tXSR        70 ns                  (A)
tMRD        2 cycles               (A)
tAC (CL 3)  5.4 ns                 (A)
tOH         2.5 ns                 (A)
tIS, tIH    1.5 ns, 0.8 ns         (A)
retention   64 ms, 8,192 refreshes (A)
power-up    100 µs                 (A)
=========== ====================== ========================

Crossings
---------

=========================================== ===================== ============== ========================
Crossing                                    From, to              Synchronizer   Width
=========================================== ===================== ============== ========================
commands, device d                          core, sdram_clk       cdc_fifo, 16   28 bits
write beats with byte masks, device d       core, sdram_clk       cdc_fifo, 16   144 bits
read beats and write acknowledges, device d sdram_clk, core       cdc_fifo, 16   128 bits
refresh events, one toggle per device       sdram_clk, core       cdc_sync       2 bits
quiesce request, device d                   host_clk, sdram_clk   cdc_sync       1 bit
quiesced                                    sdram_clk, host_clk   in the host    1 bit, from a flop
                                                                  port
SDRAM domain reset                          sdram_clk, core       reset_sync     1 bit
core domain reset, device d, twice          core, sdram_clk       reset_sync     1 bit
=========================================== ===================== ============== ========================

Refreshes are at least tRFC (66 ns) apart, more than three core cycles, so each toggle is seen before the next. Each controller has its own synchronizers for the core reset (one for the decisions and one for the write data lane, both asserted at once) and for the quiesce request (four stages), placed beside it.

Resets
------

The SDRAM domain (sdram_rst_n) and the core domain (core_rst_n) reset independently. Each side sees the other's reset through a reset synchronizer whose output is registered once more, asserted at the next edge of its own clock and released three clocks later, so even a reset shorter than a clock is seen.

While sdram_rst_n is asserted the controller and the pin pipelines drive CKE low, DQM high and a deselect on the command pins, and the pin registers take these values on the next sdram_clk edge. The crossings close and flush as the clocking chapter describes under crossings during reset, so nothing accepted before the reset arrives after it. At the second core edge of the reset, every entry in the pending queues is marked failed. Those entries then complete in order without data: the remaining beats of a fetch with ret_error set and zero data, an atomic with arsp_error, a host access with hrsp_error, a trace stripe with tack_error. A trace stripe whose command was flushed has its remaining beats taken and dropped, and the trace unit counts its records as dropped. Entries that arrive after the reset complete normally behind the failed ones. An atomic write that fails may or may not have reached the device, and the executor repeats it.

A core reset clears the front end. The controller sees it through its own reset synchronizer, drops its current and prefetched commands and the reads in flight, and finishes only the burst already on the pins. No beat of a read accepted before the core reset is delivered after it.

A software reset of the SDRAM domain is preceded by quiesce_request, which the bridge synchronizes to sdram_clk. Each controller finishes its current burst, precharges all banks, enters self-refresh and sets its quiesced flag one cycle after the self-refresh command leaves it, and the bridge asserts quiesced from a flop on sdram_clk three cycles after both have, once both commands have passed the pin pipelines. The host port synchronizes quiesced into its own domain. The devices stay in self-refresh for as long as the reset lasts, because the reset holds CKE low. After the release, the controller raises CKE, waits tXSR and initializes again without the long wait, so a reset of any length loses no row. If quiesce_request is withdrawn without a reset, the controller leaves self-refresh and carries on with the commands it held. The host port should release quiesce_request with the reset, since a request still present after the initialization quiesces the devices again. A reset from the button or at power-on needs no quiesce, but a row that goes unrefreshed for longer than 64 ms during such a reset can lose its data.

Counters
--------

The counters run on the core clock and are cleared by the core reset. counters[32i+31:32i] is counter 76 + i.

======== ============================== =====================================================
Index    Counter                        Counts
======== ============================== =====================================================
76       device A reads                 read commands granted (fetch, atomic, host)
77       device B reads                 read commands granted
78       device A writes                write commands granted (atomic, host, trace)
79       device B writes                write commands granted
80       memory errors                  requests completed as failed by an SDRAM reset
81       refreshes                      auto refreshes of both devices, initialization ones too, counted as they leave the pin pipeline
======== ============================== =====================================================

Verification
------------

The unit testbench places two device models behind the I/O cells of the top level, with the SDRAM clock 4.0 ns after sdram_clk, 2.5 ns of trace delay to the devices and 1.0 ns back. The model checks every command against the timing above, the initialization order, the refresh interval and row retention, self-refresh entry and exit, setup and hold at its clock pin, and X or Z on a command pin, and it drives read data between tOH and tAC of its clock. The testbench checks:

- distinct data written by the host window and atomic port across row, column, bank and device boundaries and read back whole,
- return order per device, tags and beat numbers,
- the stripe read rate, at least 700 MB/s,
- atomic reads and writes, with the device holding the data when a write is answered,
- host-window reads and writes and trace stripes, and a host write to a word that an atomic holds, which must wait until the hold ends while a read of that word and a write beside it go ahead,
- host writes into the trace region, which must land while trace_region_open is set and be answered with status 1, leaving the word unchanged, while it is clear or when it clears while the write waits behind an atomic's hold (``+break=region`` holds the flag set, and the test then fails),
- SDRAM resets at seven points of a pair of stripe reads and six points of an atomic write, with a fetch presented in the first cycle after each reset,
- core reset pulses of 3 to 60 ns during stripe reads, with a fetch in the first cycle after each,
- the quiesce handshake and a long SDRAM reset, during which a host read and a host write to a word that an atomic holds must be answered with status 1 within 1 µs and counted in counter 80,
- CKE, DQM and CS_n during the reset, no port ready while the core domain is in reset, and none but the host window while the SDRAM domain is,
- the counters against the traffic and the elapsed time, and counter 81 against the auto refreshes at the device pins across the long SDRAM reset and after a core reset.

============================================ ========================================
Run                                          Result
============================================ ========================================
Icarus, reset held 2 ms                      18 passed, 0 failed
Verilator, reset held 2 ms                   18 passed, 0 failed
Verilator, reset held 100 ms with quiesce    18 passed, 0 failed
Verilator, reset held 70 ms without quiesce  retention error from both models, as expected
============================================ ========================================

The long reset is held 2 ms by default, which checks self-refresh through the reset but not retention. With ``+hold_us=100000`` the reset is held 100 ms, beyond the 64 ms retention. That run takes about two minutes in Verilator and is not part of the default run. Every check can be made to fail with ``+break=<case>``, which spoils one input (a corrupted device word, a lost acknowledge path, a clock phase of zero, a hold on the wrong word and so on).
