Bring-up
========

The image is controlled from a host computer through the USB FIFO bridge. The host program ``host/arouca.py`` (Python 3, standard library only) sends the commands of the host protocol (host port and registers chapter, host protocol) and decodes their replies. It takes register names, addresses and fields from the register table ``host/registers.tsv``, which the lint check ``scripts/check_registers.py`` holds to the register decode of the RTL and to the register tables of this manual.

The program has been run only against the simulation, in the top-level test ``host_script`` (runs/host-script.md). No board was available, so the device node transport and the PHY set-up with a real PHY are untested, and the figures of this chapter come from the simulation or from the other chapters.

Host program
------------

The program opens the bridge's device node, given with ``--device`` or the environment variable ``AROUCA_DEVICE``, or a pair of pipes or files with ``--pipes TO_DEVICE FROM_DEVICE``. Each invocation runs one command. The program exits with status 1 when a reply is not the command's own, when a memory command returns status 1, when a register write returns status 1 because a core reset cut it off, and when a ``wait`` times out. The examples below assume that ``AROUCA_DEVICE`` is set.

``wait`` reads the register once a millisecond on the device. When the time-out passes first, it names the register, the value read and the time waited. In the simulation a wait for the stop of a capture that never started ended its script with (runs/host-script.md):

.. code-block:: text

   > wait TRACE_STATUS state=4 within 30
   FAIL tests/cases/host_wait_timeout.script:10: TRACE_STATUS = 0x0000000a after 31 us, waited for 0x4 under mask 0x7 within 30 us

====================================== ========================================================================
Command                                Operation
====================================== ========================================================================
``status``                             identification, PLL locks, links, reset bits, SDRAM refreshes, trace
                                       state
``read NAME``                          one register, counter or ECC count, by name, as ``COUNTER[i]`` or
                                       ``ECC_COUNT[i]``, or by address
``write NAME VALUE``                   a register write
``write NAME FIELD=VALUE ...``         a register write by fields, the other fields 0
``registers``, ``counters``, ``ecc``   every readable register, every counter (or those named), every ECC count
``reset set BIT ...``, ``reset clear`` software reset bits ``core``, ``sdram``, ``tx``, ``rx0`` to ``rx3`` or
                                       ``all`` held, or all released (command 0x05)
``reset show``                         the reset bits as applied (command 0x06)
``mem load FILE ADDRESS``              host memory from a binary file, 4 bytes a command
``mem dump ADDRESS LENGTH FILE``       host memory into a binary file
``setup FILE``                         ports, MRs and QPs from a description file (below)
``qp QP rearm|error|reset``            one QP command (QPC_GO operations 1 to 3), with ``epsn=E`` and
                                       ``port=P`` written first if given
``gate``, ``gate open|close UNIT ...`` clock gates of ``parser0`` to ``parser3``, ``builder0`` to ``builder3``,
                                       ``atomic``, ``trace`` or ``all``
``mdio read PHY REG``                  a clause 22 read through MDIO_CMD and MDIO_STATUS
``mdio write PHY REG VALUE``           a clause 22 write
``wait NAME CONDITION within US``      reads a register until it holds a value, as ``VALUE``, ``>=VALUE`` or
                                       ``FIELD=VALUE ...``, or until US microseconds have passed
``wait US``                            a pause
``trace ...``                          trigger, masks, filter, arm, disarm, status, download and decode (below)
``script FILE --commands OUT``         the command stream of a script for the simulation (below)
``script FILE --replies IN``           the check of a script against the replies of the simulation
====================================== ========================================================================

A memory file is loaded from a byte address that is a multiple of 4, and its length must be a multiple of 4. Each word is sent with bits 7 to 0 taken from the byte at the lowest address, so the bytes land in host memory in file order, and a dump writes them back the same way. Commands are sent in batches of 128 before their replies are read. The port sends reply bytes at most every third host clock (20 MB/s), so a dump, whose replies are 6 bytes for every 4 bytes of memory, takes at least 1.26 s for the 16 MiB trace region.

Power-up
--------

After configuration the PLLs lock on the 25 MHz reference, every domain leaves reset, and the SDRAM controllers initialize both devices. The LEDs show the state without a host.

====== ======================================== ====================================================
LED    Lit when                                 If it stays dark
====== ======================================== ====================================================
led[0] PLL A and PLL B locked                   no 25 MHz reference, or a PLL does not lock
led[1] link up on all four ports                a PHY without link, in reset or at another speed
led[2] blinks, 0.34 s on and 0.34 s off         the core clock is not running or the core is in reset
====== ======================================== ====================================================

The first command checks that the host port answers and that the image is this one. In the simulation it printed (runs/host-script.md):

.. code-block:: text

   $ arouca.py status
   ID 0x41524e31 (ok)
   PLL A locked, PLL B locked
   links 0:up 1:up 2:up 3:up
   resets held: none
   SDRAM refreshes 4 (running)
   trace idle, drained, 0 dropped, pointer 0x7000000

STATUS bits 1 and 0 are the two PLL locks. While a PLL is unlocked every domain is held in reset and the host port does not answer, so led[0] is then the only sign. ``reset show`` lists the software reset bits that are held, and ``reset clear`` releases them.

SDRAM
-----

After power-up each controller waits 100 µs, precharges, refreshes twice and sets the mode register. The refresh counter (counter 81, ``refreshes``) then rises by about 260,000 a second, one refresh every 7.68 µs on each device, and a counter that stays at 0 means that the controllers never finished initialization. A short load and dump through the host window checks both devices, because address bit 9 selects the device:

.. code-block:: text

   $ arouca.py mem load pattern.bin 0x2000000
   $ arouca.py mem dump 0x2000000 1024 check.bin
   $ cmp pattern.bin check.bin

A memory command with status 1 failed in the bridge (an SDRAM reset) or named an address at or above 2^27. A software reset of the SDRAM domain (``reset set sdram``, then ``reset clear``) puts both devices in self-refresh first, so it loses no data.

PHYs
----

The receive interface timing assumes that the PHY runs in RGMII-ID mode and adds the receive clock delay itself, and the transmit budget assumes that it adds its transmit clock delay (pin chapter, interface timing). The input delay cells are set for that mode only. A PHY whose strap pins leave either delay off must have it switched on over MDIO before the port is used. The bits for this are not standard, so they are taken from the PHY's data sheet. The links run at 1 Gb/s only.

The PHYs are held in reset while PHY_RESET bit p is set. MDIO frames go to the PHY address on the PHY's strap pins, and reading the identifier registers 2 and 3 at each address finds them. Writing 0x1140 to register 0 enables auto-negotiation and selects full duplex at 1,000 Mb/s, and bit 2 of register 1 is the PHY's link status. A frame takes about 31 µs.

.. code-block:: text

   $ arouca.py write PHY_RESET 0xf
   $ arouca.py write PHY_RESET 0
   $ arouca.py mdio read 0 2
   $ arouca.py mdio write 0 0 0x1140
   $ arouca.py read STATUS
   STATUS = 0x000000f3  pll_locked=0x3 link_up=0xf

The simulation has no PHY on the management pins, so its MDIO reads return 0xFFFF from the pull-up. A port counts as up only when the in-band status of its receive interface reports a link at 1 Gb/s and its receive clock runs.

Ports, MRs and QPs
------------------

``setup FILE`` programs the port addresses, the memory regions and the connections of a description file and rearms each QP with its expected PSN. A line names a kind and an index, followed by settings. Numbers are decimal or hexadecimal with ``0x``, and a length may end in K, M or G (binary multiples). A ``#`` starts a comment.

================================================ ==============================================================
Line                                             Registers written, in this order
================================================ ==============================================================
``port P mac=M ip=A``                            PORT_MAC_HI, PORT_MAC_LO and PORT_IP of port P
``mr I rkey=K va=V length=L phys=B access=X``    MR_RKEY to MR_ACCESS, then MR_GO with index I and the enable
                                                 bit. X is ``read``, ``atomic`` or ``read+atomic``, and
                                                 ``enable=0`` writes the MR disabled
``qp Q port=P epsn=E mac=M ip=A qpn=N sport=S``  CONN_MAC_HI to CONN_SPORT, CONN_GO, then QPC_EPSN, QPC_PORT
                                                 and QPC_GO (rearm)
================================================ ==============================================================

Every port line comes first, then every MR line and every QP line, whatever their order in the file. The rkey of an MR must end in its index byte, which the program checks. The description of the simulated board, ``tests/cases/host_bringup.setup``, holds the identities of the testbench's models, and its first lines are:

.. code-block:: text

   port 0 mac=02:41:52:4e:00:01 ip=192.168.0.1
   mr 0 rkey=0x5eed0100 va=0x00007f1234000000 length=16M phys=0x0100000 access=read
   qp 0 port=0 epsn=0x000100 mac=02:00:5e:10:00:00 ip=10.0.0.0 qpn=0x001000 sport=0xc000

.. code-block:: text

   $ arouca.py setup host_bringup.setup
   4 ports, 2 MRs and 4 QPs set up in 62 register writes
   $ arouca.py qp 0 rearm epsn=0x000200

An MR write completes only after the reads checked under the old MR have returned their data (specification chapter), so its reply can take several microseconds under load. A QP is answered only on the port of its last rearm, and a request for a QP that was never rearmed is dropped and counted in counter 61.

First read
----------

When the requester sends its first RDMA READ, the counters of its port and of the core rise as in the table, which gives the figures of ``host_script`` after four reads of 2,048 bytes on each of QPs 0 to 3, one QP a port (runs/host-script.md).

======================= ===== =============================================================
Counter                 Value Meaning
======================= ===== =============================================================
``rx_frames0``          4     port 0 frames received with a good FCS
``headers_queued0``     4     port 0 headers queued by the parser
``headers_accepted``    16    headers accepted, all ports
``new_reads``           16    new reads
``descriptor_reads``    4     descriptor reads
``packets_issued``      32    packets issued
``responses_built0``    8     port 0 response packets built
``tx_frames0``          8     port 0 frames sent
======================= ===== =============================================================

.. code-block:: text

   $ arouca.py counters
   $ arouca.py read new_reads
   new_reads = 0x00000010

The per-port counters carry the port number at the end of their names (``rx_frames0`` to ``rx_frames3``). A request that reaches the port but gets no response stops at the first counter in this list that does not rise. Counter ``rx_bad0`` counts the frames of port 0 with a bad FCS, ``parser_drops0`` those that do not address the port's MAC and IP or are outside the RoCE v2 subset, ``icrc_drops0`` those with a bad ICRC, ``not_ready_drops`` a QP that is not rearmed or is on another port, ``access_naks`` a bad rkey or an address outside the MR, and ``sequence_naks`` a PSN other than the expected one.

Aging
-----

Ring-entry aging drops a duplicate of an entry that was answered too long ago (specification chapter, ring-entry aging). AGING_TIMEOUT counts 64 µs ticks of the QP's port, and the ticks stop while the port is down or one of its domains is in reset. A value of 0 turns aging off, which is the reset value.

The timeout must be longer than the requester's retry horizon, the time from an answer to the last retry that the requester can send into that entry, and the specification requires that horizon to stay below (TIMEOUT − 1) × 64 µs. An RC requester retries after its local ACK timeout T_ack, at most n times (the retry count, 7 at most). T_ack is the longest time that its transport timer takes, 4.096 µs × 2^c or more for the connection's timeout code c. Its first retry comes at most T_ack after the answer, so the horizon is n × T_ack, and a retry is also delayed in the port's queues, so one more tick is added:

    AGING_TIMEOUT ≥ n × T_ack / 64 µs + 2.

With c = 14 (T_ack = 67.1 ms) and n = 7 the horizon is 469.8 ms and AGING_TIMEOUT must be at least 7,343. The largest value, 32,767 ticks (2.097 s), covers every requester with n × T_ack up to 2.096 s, which is c = 16 with n = 7. A requester with a longer horizon needs aging off.

.. code-block:: text

   $ arouca.py write AGING_TIMEOUT 7343
   $ arouca.py read entries_aged

Counter 94 (``entries_aged``) counts the entries marked aged, and counter 56 (``duplicates_unmatched``) includes the duplicates dropped because their entry had aged.

Trace capture
-------------

A capture is set up while the trace unit is idle, then armed, and read back once it has stopped and drained (trace capture chapter). The trigger settings are a code, an optional QP and the streams that the trigger watches. The code masks select the events that are recorded once the capture runs.

In the simulation a capture of 32 events from the first header of QP 0 printed (runs/host-script.md):

.. code-block:: text

   $ arouca.py trace mask header=0xffffffff ring=0xffffffff scheduler=0xffffffff
   $ arouca.py trace start code=1 qp=0 streams=header
   $ arouca.py trace arm count=32
   $ arouca.py trace status
   trace armed, drained, 0 dropped
   $ arouca.py trace status
   trace stopped, drained, 0 dropped
   $ arouca.py trace download trace.bin length=512
   32 records written to trace.bin
   $ arouca.py trace decode trace.bin

The second status was read after the testbench had sent its reads. A stop trigger is set the same way, for example ``trace stop code=0x1d streams=ring`` for the first aging event, and takes effect with ``trace arm stop-on-event``.

A capture does not clear the region, so records of an earlier capture stay beyond TRACE_POINTER. The host can clear it with ``mem load`` of a file of zeros, which the memory bridge accepts only while ARM is clear and TRACE_STATUS shows state 0 with the drained bit set. After ``trace disarm`` the last stripe may still be spilling, so a script first waits with ``wait TRACE_STATUS state=0 drained=1 within 1000``. A write at any other time returns status 1 and leaves the word unchanged.

``trace arm`` clears ARM first and sets it again, because arming takes a rising edge. ``at-once`` starts without a start trigger, and ``count=N`` stops after N events. ``trace filter qp=Q`` records the events of one QP only, and ``trace filter off`` clears the filter. ``trace download`` without ``length=N`` refuses a capture that is still running or not drained, and otherwise reads the region from 0x7000000 up to TRACE_POINTER, or the whole ring from TRACE_POINTER on when the spill has wrapped, oldest record first. Each record is 16 bytes in the record format of the trace chapter. ``trace decode`` runs the trace decoder ``host/trace_decode.py`` on the file, and fails when that decoder is not installed.

When a port stalls
------------------

A port that stops sending responses while the others run is usually without link or held in reset. The table lists what to read, port p being the stalled port.

=============================================== ======================================================= ==========================================
Read                                            Points to                                               Action
=============================================== ======================================================= ==========================================
``read STATUS`` (link_up bit p), led[1]         the PHY lost its link or its receive clock              PHY set-up, cable, ``mdio read`` of
                                                                                                        register 1
``reset show``                                  a software reset bit still held                         ``reset clear``
``link_down_events``, ``tx_link_discards`` and  link losses while responses were waiting                none, the QPs recover through their
``responses_link_loss`` of port p                                                                       duplicates when the link returns
``rx_dropped`` and ``queue_full_drops`` of      overload of the receive bridge or the header queue      fewer outstanding requests on that port
port p
``responses_memory_error`` of port p,           SDRAM resets that failed fetches                        none, the requester retries
``memory_errors``
``ecc`` (ECC_COUNT 3 and 4)                     an uncorrectable error in the scheduler tables or the   ``reset set core`` and ``reset clear``,
                                                executor queue                                          then ``setup`` again
=============================================== ======================================================= ==========================================

The receive domain of one port can be reset alone with ``reset set rx2`` (port 2) and ``reset clear`` while the other ports carry on. A core reset clears every register and counter, so the ports, MRs and QPs must be set up again after it. For a longer look, a trace capture with ``trace filter qp=Q`` on one QP of the port shows its headers, ring decisions and scheduler events.

Scripts and the simulation
--------------------------

A script is a text file of program commands, one a line as they are typed after ``arouca.py``, with ``#`` comments. ``read``, ``reset show``, ``trace status`` and ``mdio read`` take ``expect`` followed by a value, ``>=`` and a value, or field settings, and ``mem dump`` takes ``expect FILE``. ``wait NAME CONDITION within US`` waits for a register value and ends the script with a failure when it times out, ``wait US`` pauses, and ``testbench STEP`` hands a step to the simulation testbench. Input files are found beside the script, and files that the script writes go to ``--output``. The bring-up script waits for the PLL locks, two SDRAM refreshes, link on every port and the trace stop in this way, each within 1,000 µs.

``arouca.py script FILE --commands OUT.hex`` writes the command stream without waiting for replies, one 32-bit hex word a line for ``$readmemh``:

=============== ==================================================================================================
Word            Meaning
=============== ==================================================================================================
0x100000cc      command byte cc
0x000000bb      operand byte bb
0x01nnnnnn      a pause of n µs once every reply is in
0x02nnnnnn      testbench step n once every reply is in
0x03nnnnnn      a wait of up to n µs once every reply is in, followed by 11 operand bytes: 1 for at least or 0
                for equal, the register address (2), the mask (4) and the value (4)
0xff000000      the end
=============== ==================================================================================================

The FIFO model replays the stream and writes every reply byte back, one hex byte a line. For a wait it reads the register about once a microsecond until its masked value equals the value, or is at least the value, or the time-out has passed. Only the last read's reply is written back, followed by the microseconds waited as 4 bytes, most significant first. A wait that times out ends the replay. ``arouca.py script FILE --replies IN.hex`` then runs the script again against those bytes and checks every reply's command byte and status, every expectation and every wait. Because the command stream is written before any reply is known, a script cannot use a value that it reads other than through a wait, so ``gate open`` and ``gate close``, and ``trace download`` without ``length=N``, are refused in a script. ``mdio`` waits up to 200 µs for MDIO_STATUS to show the frame done, in a script and on the device.
