# Lost SDRAM clock edges in Verilator

Tools: Verilator 5.046 (`--binary --timing`, builds at `-j 2`), Icarus Verilog 13. The runs were made on commit f5f84bf and on the same tree with the changes of this record, with the output folders under a private build folder.

## Cause

Two variants of the testbench of f5f84bf were rebuilt in Verilator. In the first the board trace delays of each SDRAM are taken by one process (`always @(sda_clk or ...) a_dev_clk <= #(2.5) sda_clk; ...`) instead of continuous assignments, and in the second the behavioural output cell holds its pad in one register written on both clock edges instead of a mux on its clock. Both fail in Verilator on memory data, while the unchanged tree passes:

```
process trace delays   794 passed, 630 failed
both-edge output cell  793 passed, 631 failed   SDRAM0 ERROR at 2346.5 ns: refresh before the first precharge all
unchanged              1443 passed, 0 failed
```

A probe in the first variant found the SDRAM clock pin stuck high from 104 ns on (`PROBE 2004.000 ns: device 0 last clock edge 106.500, pad edge 104.000, shift 1 pad 1 dev 1`). Displays in the PLL model then showed that the process making the falling edge of the shifted clock (`always @(negedge sdram_model) begin #(period / 10.0); shift_model = 1'b0; end`) never woke up, and that a process watching any change of sdram_clk missed every falling edge as well.

The former model made the shifted clock with two processes of that form. Each resumes from its 4 ns delay in the same time step as the burst process moves sdram_model, and after it, because Verilator resumes processes due at one time in the order in which they were delayed. The resumed process then suspends on `@(posedge sdram_model)` again. Before suspending, the code that Verilator generates samples sdram_model into the one variable from which every trigger on sdram_model is computed, and hands the falling edge that it has absorbed only to the processes waiting on posedge and negedge. In the first variant the negedge trigger had index 242, bit 50 of its 64-bit trigger word, and the generated hand-off tests bit 18:

```
__VTmp[3U] = ((QData)((IData)((((~ sdram_model) & prev_sdram_model) << 0x00000012U))) << 0x00000020U);
prev_sdram_model = sdram_model;
if ((0x0000000000040000ULL & __VTmp[3U])) { __VtrigSched_h0387896e__0.ready(...); }   // negedge waiters
```

so the negedge waiter is never made ready and the shifted clock stays high. In the second variant the two-edge pad registers of the command pins were given a trigger on any edge of sdram_model (index 1), which the hand-off does not compute at all, so those pads missed the edges that were absorbed and the devices saw stale commands. On f5f84bf the negedge trigger had index 259, bit 3 of its word, and no trigger of another kind existed, which is why it passed. The index depends on every process of the design, which explains why the failure followed changes that do not touch the memory path.

The file below reproduces both cases in Verilator, and Icarus counts 99 edges in every case:

```verilog
`timescale 1ns/1ps
module lost_edge;
`ifdef PAD_TRIGGERS
    reg [39:0] other = 40'd0;
    integer    other_count = 0;
    always #3 other = other + 1'b1;
    genvar i;
    generate
        for (i = 0; i < 40; i = i + 1) begin : g_other
            always @(posedge other[i]) other_count = other_count + 1;
        end
    endgenerate
`endif
    reg clk = 1'b0;
    reg shifted = 1'b0;
    integer shifted_rises = 0, shifted_falls = 0, clk_changes = 0, clk_falls = 0;

    initial forever begin #4 clk = 1'b1; #4 clk = 1'b0; end

    always @(posedge clk) begin #4; shifted = 1'b1; end
    always @(negedge clk) begin #4; shifted = 1'b0; end

    always @(posedge shifted) shifted_rises = shifted_rises + 1;
    always @(negedge shifted) shifted_falls = shifted_falls + 1;
`ifdef ANY_CHANGE
    always @(clk) clk_changes = clk_changes + 1;
`endif
    always @(negedge clk) clk_falls = clk_falls + 1;

    initial begin
        #800;
`ifdef PAD_TRIGGERS
        if (other_count < 0) $display("%0d", other_count);
`endif
        $display("clock falls %0d, clock changes %0d, shifted rises %0d, shifted falls %0d",
                 clk_falls, clk_changes, shifted_rises, shifted_falls);
        $finish;
    end
endmodule
```

| Defines | Icarus | Verilator |
|---|---|---|
| none | clock falls 99, shifted rises 99, shifted falls 99 | the same |
| `PAD_TRIGGERS` (negedge clk at trigger index 40) | shifted rises 99, falls 99 | shifted rises 1, falls 0 |
| `ANY_CHANGE` | clock changes 199 | clock changes 2 |

## Fix

No model process now suspends on an edge of a clock after a delay, and no variable assigned with a blocking assignment is read by another process on the same edge.

- rtl/proto/clock_reset.v, behavioural branch only: one process measures clk25 and places every edge of tx_clk, sdram_clk, the shifted clock and core_clk on a grid of twentieths of the period. The former model read the edge count and the period in two processes on the same clk25 edge on which a third updated them, so Verilator started the clocks one clk25 cycle later than Icarus. Lock rises in the step of a core edge, and with a blocking assignment the core reset synchronizer took it on that edge in Verilator but not in Icarus. With the single process alone Verilator still released the core reset at 660 ns against 680 ns in Icarus, and with lock set by a nonblocking assignment both release it at 680 ns. The synthesized branch is untouched.
- tb/models/sdram_model.v: DQ is driven by nonblocking assignments with intra-assignment delays from the clock process, in place of two processes woken by an event. Masked bytes are byte enables. A first form kept them as z in the data, and in Verilator it drove each read word one edge late (the host window read returned 51fa6133, the word before a5a55a5a), because Verilator resolves a z written by a process outside the process and the delayed assignment read the old value.
- tb/models/rgmii_phy_model.v and tb/models/usb_fifo_model.v: the TXD sampling and the FIFO outputs run on copies of TXC and CLKOUT delayed by nonblocking assignments, and the reply time-out of the FIFO model is counted in its clock process, before the byte of that edge.

The trace delays stay continuous assignments, and the output cells are unchanged.

## Runs

Smoke test, FPGA face unless stated, `tb/top/run.sh SIMULATOR FACE smoke OUT`:

| Tree | Simulator | Result | Core events |
|---|---|---|---|
| f5f84bf | Icarus | 1420 passed, 0 failed | 3,588 |
| f5f84bf | Verilator | 1443 passed, 0 failed | 3,621, first difference from Icarus at line 2 (core reset released 20 ns earlier) |
| f5f84bf, trace delays in a process | Verilator | 794 passed, 630 failed | |
| f5f84bf, trace delays in a process | Icarus | 1420 passed, 0 failed | identical to f5f84bf |
| f5f84bf, output cell with a two-edge register | Verilator | 793 passed, 631 failed | |
| f5f84bf, output cell with a two-edge register | Icarus | 1420 passed, 0 failed | identical to f5f84bf |
| first form of the fix, masked bytes as z | Verilator | 794 passed, 630 failed (the ASIC face failed as well) | |
| this change | Icarus, both faces | 1420 passed, 0 failed each | 3,588, identical to f5f84bf in Icarus |
| this change | Verilator, both faces | 1420 passed, 0 failed each | 3,588, identical to Icarus |
| this change, trace delays in a process | Verilator | 1420 passed, 0 failed | identical to Icarus |
| this change, output cell with a two-edge register | Verilator | 1420 passed, 0 failed | identical to Icarus |

The core monitor printed the 32-bit atomic address with `%07h`, which Icarus widens to eight digits and Verilator does not, so the atomic lines were the only difference between the two simulators' logs. It now prints eight digits. The variant runs predate that change and were compared with the address digits normalized.

## CI job

The new CI jobs vsim-fpga and vsim-asic run the smoke test in Verilator on both faces beside the Icarus jobs, with the model built at `-j 2`. Job vevents compares the two Verilator logs, and xevents compares the Icarus and Verilator logs of the FPGA face. The two Verilator runs of the final tree, side by side with one Icarus run on the shared machine (load average falling from 28 to 8), took:

| Job | Build | Run | Total |
|---|---|---|---|
| vsim-fpga | 273 s | 27 s | 301 s |
| vsim-asic | 291 s | 29 s | 320 s |

Earlier runs of the same jobs on this change took 464 to 561 s while the load average was between 35 and 64. The budget is 1,200 s, as for the Icarus jobs. The longest job in the last CI records is synthesis at 612 to 638 s, so the Verilator jobs should not lengthen the run.

## Other checks and gaps

`make unit` passed (`units: 39 passed, 0 failed`), as did `make lint` and the three model self-tests in both simulators (16, 104 and 354 passed). The PHY and FIFO self-tests still fail on `+break_fcs` (13 passed, 3 failed) and `+break_reply` (103 passed, 1 failed).

A whole `.ci/run` was not made, because with the Verilator jobs it starts more simulations than the shared machine allowed at the time, so the CI figures above are per job. `make mutants` and `make directed` were not run. The mutant checks use unit benches that do not instantiate the changed models, and the directed tests were run in neither simulator on this change. The netlist model of EHXPLLL in tb/netlist was not changed. It starts each output from a `#0` after the reference edge and keeps its shifted outputs in nonblocking assignments, and the netlist smoke test was not run. The host tasks still end with a 1 ps delay, after which a test that waited on core_clk at once could resume behind the clock process.
