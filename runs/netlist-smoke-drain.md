# Netlist smoke test of release 1.2

The netlist smoke test of the release 1.2 run (commit 89b7506) failed on one check, "every request completed": QP 7 still had its request at PSN 0x010011 open when the drain of 150 us ended at 1,285.3 us. The test was run again on the same netlist model with `+verbose +trace_qp=N` for QP 7 and for the other three QPs of port 3 (3, 11 and 15).

## Cause

After the core reset the testbench configures 16 QPs again and starts them all at once. Each port then holds four QPs with two reads of up to 2 KB each, and the builder serves them in turn, so a QP waits about 34 us for its next packet. The smoke test sets the requester's time-out to 40 us, so that a lost response is resent within its progress windows. After the restart every QP from 8 to 15 timed out 40 us after it started, in the RTL run as in the netlist run, and each time-out resent every outstanding read of its QP. The responder answered each resend as a duplicate, so port 3 carried the replays as well as the answers:

```
1169000000: timeout on qp 7 psn 01000f
1180338000: qp 7 receives opcode 10 psn 01000d syndrome 1f, 952 bytes     replay of the 1126 us resend
1193922000: qp 7 receives opcode 10 psn 01000e syndrome 1f, 20 bytes      replay
1210000000: timeout on qp 7 psn 01000f
1214194000: qp 7 receives opcode 0d psn 01000f syndrome 1f, 1028 bytes
1223074000: qp 11 receives opcode 0d psn 010013 syndrome 1f, 1028 bytes
1231954000: qp 15 receives opcode 0d psn 01f113 syndrome 1f, 1028 bytes
1240834000: qp 7 receives opcode 0d psn 01000f syndrome 1f, 1028 bytes    replay
1255000000: timeout on qp 7 psn 01000f
1290050000: qp 7 receives opcode 10 psn 010011 syndrome 1f, 580 bytes     5 us after the drain ended
```

From 1,193 us to the end of the drain the port sent full frames back to back, 8.88 us apart, and 27 frames of its QPs left in the 160 us after the first time-out, many of them replays of reads already answered. Every resend was answered, none was lost, and the netlist's last answer came 5 us after the drain ended. The RTL run showed the same time-outs after the restart and completed within the drain. The failure is therefore the test's, and nothing in it points to a difference between the netlist and the RTL. The netlist run starts its traffic about 96 us later than the RTL run, because its SDRAMs keep the full initialization, so the two runs never see the same timing and their counts (one PSN sequence NAK against two) differ by chance.

## Fix

The drain now sets the requester's time-out to that of a loaded port, `answer_bound_ns(4, 16)` (142.9 us), and allows three time-outs (428.7 us). No spurious resend then adds to the queue, and every outstanding read completes.

| Run | Checks | Result |
|---|---|---|
| release 1.2 netlist, drain of 150 us at the 40 us time-out | 898 passed, 1 failed | QP 7 open at PSN 0x010011 |
| same netlist, drain at the loaded-port time-out | 866 passed, 0 failed | every request completed |
| RTL, Icarus, FPGA and ASIC faces, new drain | 1,553 passed, 0 failed on each | pass |

The netlist model for the second row was built from the release 1.2 netlist and the changed testbench with every generated file at -O0, in 11 minutes, and the test ran in 13.5 minutes.
