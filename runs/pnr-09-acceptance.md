# Acceptance path and packet slot enable (core_clk)

The release 1.1 tree (commit 3c54bbe) closed core_clk on all four seeds of a clean `make release`, but seed 1 had only 52.73 MHz. Its longest path ran from the register bus's request flops through the validator's acceptance arbitration (the interlock compares of each source against cycles 1 to 10, the rearm's executor check, the round robin) into the scheduler, 13 logic levels in 18.96 ns.

## First change: checks taken at the odd edge

The interlock compares of the four header queues and the host QP command, and the rearm's check of the executor tracker, are now registered at the odd edge before the even acceptance cycle (commit 9ded497). No cycle moves: the records change only at even edges, a queue head's QP is loaded before its valid rises, the host command's QP is held from before qpc_valid, and only credit returns change the tracker in between, which the registered check already includes. The core monitor compares the registered checks with the direct ones in every even cycle with a valid source. A copy that registers them at the even edge fails rearm_race (326 passed, 14 failed).

Seeds 1 to 4 of that netlist were placed and routed side by side with the rest of the machine loaded (build/pnr-N, not a release run):

| Seed | core_clk (MHz) | Longest core_clk path ends at |
|---|---|---|
| 1 | not finished (48,822 overused wires after 448,000 iterations) | |
| 2 | 53.64 | scheduler pkt_hold[0] clock enable |
| 3 | 54.87 | scheduler pkt_hold[3] clock enable |
| 4 | 47.48, missed | scheduler pkt_hold[3] clock enable |

The acceptance path no longer appears. Every finished seed ends in the same place instead: the scheduler's apply decision (pkt_load, from the active-list read port or a port's link state through the command and turn decisions) drives the clock enable of the 4 × PKT_W packet slot registers, and those nets spread over the core. On seed 4 the last two nets alone take 4.43 ns:

```
routing  2.54  16.26 Net u_core.u_scheduler.apply_data_..._Z[0] (33,38) -> (86,39)
routing  1.81  18.26 Net u_core.u_scheduler.conn_hit1_TRELLIS_FF_DI_Q[5] (86,39) -> (57,36)
routing  2.62  21.06 Net u_core.g_lane[3].u_builder.clk_en_..._Z (57,36) -> (24,53)
setup  0.00  21.06 Source u_core.u_scheduler.pkt_hold[3]_TRELLIS_FF_Q_72.CE
2.57 ns logic, 18.49 ns routing
```

## Second change: the packet slot enable

An empty packet slot now takes the next packet in every cycle, and its enable is its own full flag, so the apply decision reaches only the four full flags. A packet is never loaded into a full slot (the port must be clear for a command and free for a turn), and the core monitor now fails on any load into a full slot, so a full slot keeps its packet exactly as before. The change is in the release 1.1 commit, and the release run gives its figures.

## A flaw in the first change

The register bus loads the host command's qp and op in the same edge that raises qpc_valid, not before it as the first change assumed. When that edge is the odd edge before an acceptance cycle, the registered checks were made from the previous command's qp. The core monitor's early-check assertion failed on it in rearm_atomic (`FAIL 30200000: core cycle 1476: acceptance check taken early differs from the direct one`, 95 passed, 1 failed), and validator_tb failed its interlock check. In that cycle a rearm could pass the executor guard or the interlock. The smoke test and rearm_race never issue a rearm in that position, so they passed. The release 1.1 commit carries the flaw. The register bus now gives the command's qp and op as they stand after the edge (qpc_qp_next, qpc_op_next), the validator takes its early checks from them, and rearm_atomic passes. validator_tb now presents a pushed header one edge after its push and a host command's fields before its valid, as the parser and register bus do.
