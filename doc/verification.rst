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
``memory hold``                                    responses to the atomic executor's memory operations are held back
``memory release``                                 held responses are delivered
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

The offsets in ``stale_saved_result`` and ``rearm_atomic_race`` place the executor's result write in cycle 5 of the duplicate and the rearm in cycle 12 of the atomic. They assume that a memory response reaches the ring write in the next odd cycle, and must be adjusted if the executor adds stages.
