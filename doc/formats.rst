Internal formats
================

The units of the engine exchange fixed records whose bit positions are defined once in ``rtl/include/arouca_defs.vh``. This chapter gives their meaning. Every record travels as one flat vector with a valid strobe, and unused fields are zero.

Core lanes
----------

Each port has one 32-bit lane into the core (receive bridge to parser) and one out of it (builder to transmit bridge), both on the core clock with valid and ready.

========== ===== ================================================================
Signal     Width Meaning
========== ===== ================================================================
valid      1     word present
ready      1     word taken when valid and ready are both asserted
data       32    frame bytes, the first byte on the wire in bits 31 to 24
last       1     final word of the frame
empty      2     unused bytes at the low end of the final word (0 to 3)
========== ===== ================================================================

A frame on a lane starts at the destination MAC address and ends with the last byte before the FCS. The receive bridge strips the preamble and the FCS and passes only frames whose FCS was good. The transmit bridge adds preamble, FCS and padding to 60 bytes.

Header record
-------------

The receive parser writes one header record per accepted request into its header queue. The validator takes the four queues round-robin.

=========== ===== ===============================================================
Field       Bits  Meaning
=========== ===== ===============================================================
KIND        3     0 none, 1 RDMA READ, 2 compare and swap, 3 fetch and add
QP          8     destination QP number (the parser drops a QPN of 256 or above)
PSN         24    BTH PSN
VA          64    RETH or AtomicETH virtual address
RKEY        32    remote key
LEN         32    RETH DMA length, 8 for atomics
SWAP        64    swap or add data
CMP         64    compare data
PORT        2     receiving port
=========== ===== ===============================================================

Ring entry
----------

A ring entry is four (72,64) SECDED codewords. The table gives the 256 data bits.

========== ======= ===============================================================
Field      Bits    Meaning
========== ======= ===============================================================
PSN        23:0    first PSN of the request
COUNT      39:24   response packets (1 for an atomic or a zero-length read)
KIND       41:40   1 read, 2 compare and swap, 3 fetch and add
SPARE      63:42   zero, kept for the ring-entry aging stamp
ADDR       95:64   host physical byte address
LEN        127:96  DMA length in bytes
MR         135:128 MR index
GEN        143:136 MR generation at acceptance
RESULT     255:192 atomic original value, written by the executor
========== ======= ===============================================================

Word 0 holds the search fields, so the duplicate search needs only word 0 of each entry to be correct. A read longer than 65,535 packets is an invalid request.

Scheduler command
-----------------

The validator sends one command per accepted header in pipeline cycle 11. The scheduler always takes it.

=========== ===== ===============================================================
Field       Bits  Meaning
=========== ===== ===============================================================
KIND        3     1 new read, 2 new atomic, 3 duplicate, 4 NAK, 5 rearm, 6 error
QP          8     QP number
PORT        2     the QP's port
SEQ         4     entry sequence number modulo 16 (the slot is SEQ modulo 8)
PSN         24    start PSN (new), duplicate PSN (duplicate), PSN to report (NAK)
SYNDROME    8     AETH syndrome of a NAK
ENTRY       256   the entry as written (new) or as read and corrected (duplicate)
GEN_OK      1     the entry's MR generation is current (new and duplicate commands)
=========== ===== ===============================================================

A duplicate command names the youngest matching entry. The scheduler compares it with its own cursor in cycle 11 and rewinds or drops it. GEN_OK of a duplicate compares the entry's GEN with the current generation of its MR, read in cycle 8, and is 0 when an MR write changes that generation in cycles 8 to 10. GEN_OK of a new command is 1.

Atomic command
--------------

The validator issues an atomic command to the executor in cycle 12, against a credit reserved at acceptance.

=========== ===== ===============================================================
Field       Bits  Meaning
=========== ===== ===============================================================
OP          1     0 compare and swap, 1 fetch and add
QP          8     QP number
SEQ         4     entry sequence number
ADDR        32    host physical byte address, a multiple of 8
SWAP        64    swap or add data
CMP         64    compare data
EPOCH       1     MR epoch at the header's acceptance, returned with the result
=========== ===== ===============================================================

Packet command
--------------

The scheduler issues one packet command per response packet to the port's builder.

=========== ===== ===============================================================
Field       Bits  Meaning
=========== ===== ===============================================================
KIND        3     0 read first, 1 read middle, 2 read last, 3 read only, 4 ACK or NAK, 5 atomic acknowledge
SLOT        3     payload buffer slot (read packets only)
QP          8     QP number
PSN         24    BTH PSN
LEN         11    payload bytes, 0 to 1,024
OFFSET      4     byte offset of the first payload byte in the slot's first row
SYNDROME    8     AETH syndrome
MSN         24    AETH MSN
ATOMIC      64    original value for an atomic acknowledge
DMAC        48    requester MAC address
DIP         32    requester IPv4 address
DQPN        24    requester QP number
SPORT       16    UDP source port
=========== ===== ===============================================================

Fetch tag
---------

The fetch engine splits each read packet into requests that never cross a 512-byte stripe and tags each one. The memory bridge returns the tag and the beat number with every 16-byte beat, and the builder of port PORT writes the beat to row ROW plus beat number of slot SLOT.

=========== ===== ===============================================================
Field       Bits  Meaning
=========== ===== ===============================================================
ROW         7     slot row of the request's first beat (0 to 64)
SLOT        3     payload buffer slot (0 to 6)
PORT        2     port
=========== ===== ===============================================================

A payload buffer is 512 rows of 144 bits and holds seven slots of 65 rows. A packet of 1,024 bytes that starts at a byte offset other than zero within a 16-byte row spans 65 rows.

Trace event
-----------

A trace source presents one event per cycle at most.

=========== ===== ===============================================================
Field       Bits  Meaning
=========== ===== ===============================================================
CODE        8     event code
QP          8     QP number
PSN         24    PSN
DATA        48    event data
=========== ===== ===============================================================
