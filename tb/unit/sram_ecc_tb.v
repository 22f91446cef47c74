`timescale 1ns/1ps

module sram_ecc_check #(
    parameter DEPTH   = 256,
    parameter WORDS   = 1,
    parameter LATENCY = 2,
    parameter ADDR_W  = 8,
    parameter SEED    = 1,
    parameter CYCLES  = 3000
) (
    input  wire clk,
    input  wire [3:0] fault
);

    reg                  clk_en;
    reg                  we;
    reg  [WORDS-1:0]     wmask;
    reg  [ADDR_W-1:0]    waddr;
    reg  [64*WORDS-1:0]  wdata;
    reg  [WORDS-1:0]     inject_single;
    reg  [WORDS-1:0]     inject_double;
    reg                  re;
    reg  [ADDR_W-1:0]    raddr;

    // inputs as the dut sees them, after any planted fault
    reg                  dut_clk_en;
    reg                  dut_re;
    reg  [ADDR_W-1:0]    dut_raddr;
    reg  [WORDS-1:0]     dut_wmask;
    reg  [WORDS-1:0]     dut_inject_single;
    reg  [WORDS-1:0]     dut_inject_double;
    reg                  late_re;
    reg  [ADDR_W-1:0]    late_raddr;

    wire [64*WORDS-1:0]  rdata;
    wire [WORDS-1:0]     err_single;
    wire [WORDS-1:0]     err_double;

    sram_ecc #(.DEPTH(DEPTH), .WORDS(WORDS), .LATENCY(LATENCY), .ADDR_W(ADDR_W)) dut (
        .clk           (clk),
        .clk_en        (dut_clk_en),
        .we            (we),
        .wmask         (dut_wmask),
        .waddr         (waddr),
        .wdata         (wdata),
        .inject_single (dut_inject_single),
        .inject_double (dut_inject_double),
        .re            (dut_re),
        .raddr         (dut_raddr),
        .rdata         (rdata),
        .err_single    (err_single),
        .err_double    (err_double)
    );

    // reference memory: data and error state per word (0 clean, 1 single, 2 double)
    reg [63:0] shadow_data  [0:DEPTH*WORDS-1];
    reg [1:0]  shadow_state [0:DEPTH*WORDS-1];

    // reference read pipeline
    reg                  line_valid [1:LATENCY];
    reg [64*WORDS-1:0]   line_data  [1:LATENCY];
    reg [2*WORDS-1:0]    line_state [1:LATENCY];
    reg                  model_valid;
    reg [64*WORDS-1:0]   model_data;
    reg [2*WORDS-1:0]    model_state;

    integer passed;
    integer failed;
    integer latency_checks;
    integer hold_checks;
    integer single_checks;
    integer double_checks;
    integer mask_checks;
    integer k;
    integer w;
    reg     done;
    reg     idle;
    reg [63:0] seed;

    always @(*) begin
        dut_clk_en        = (fault == 4'd6) ? 1'b1 : clk_en;
        dut_re            = (fault == 4'd1) ? late_re : re;
        dut_raddr         = (fault == 4'd1) ? late_raddr : raddr;
        dut_wmask         = (fault == 4'd5) ? {WORDS{1'b1}} : wmask;
        dut_inject_single = inject_single;
        dut_inject_double = (fault == 4'd4) ? (inject_double | inject_single) : inject_double;
        if (fault == 4'd3 && we && !idle && !(|inject_single) && !(|inject_double) && waddr[0])
            dut_inject_single = {{(WORDS-1){1'b0}}, 1'b1};
        if (fault == 4'd2 && idle && !re) begin
            dut_re    = 1'b1;
            dut_raddr = raddr + 1'b1;
        end
    end

    always @(posedge clk)
        if (dut_clk_en) begin
            late_re    <= re;
            late_raddr <= raddr;
        end

    // model update on every enabled edge
    always @(posedge clk)
        if (clk_en) begin
            for (k = LATENCY; k > 1; k = k - 1) begin
                line_valid[k] = line_valid[k-1];
                line_data[k]  = line_data[k-1];
                line_state[k] = line_state[k-1];
            end
            line_valid[1] = re;
            if (re)
                for (w = 0; w < WORDS; w = w + 1) begin
                    line_data[1][64*w +: 64] = shadow_data[raddr*WORDS + w];
                    line_state[1][2*w +: 2]  = shadow_state[raddr*WORDS + w];
                end
            if (line_valid[LATENCY]) begin
                model_valid = 1'b1;
                model_data  = line_data[LATENCY];
                model_state = line_state[LATENCY];
            end
            if (we)
                for (w = 0; w < WORDS; w = w + 1)
                    if (wmask[w]) begin
                        shadow_data[waddr*WORDS + w]  = wdata[64*w +: 64];
                        shadow_state[waddr*WORDS + w] = inject_double[w] ? 2'd2 : inject_single[w] ? 2'd1 : 2'd0;
                    end
        end

    // compare in the middle of every cycle
    reg result_bad;
    reg mask_bad;
    reg [1:0] state;
    always @(negedge clk)
        if (model_valid) begin
            result_bad = 1'b0;
            mask_bad   = 1'b0;
            for (w = 0; w < WORDS; w = w + 1) begin
                state = model_state[2*w +: 2];
                if (state != 2'd2 && rdata[64*w +: 64] !== model_data[64*w +: 64])
                    result_bad = 1'b1;
                if (err_single[w] !== (state == 2'd1) || err_double[w] !== (state == 2'd2))
                    result_bad = 1'b1;
                if (state == 2'd1) single_checks = single_checks + 1;
                if (state == 2'd2) double_checks = double_checks + 1;
            end
            if (idle)
                hold_checks = hold_checks + 1;
            else
                latency_checks = latency_checks + 1;
            if (result_bad) begin
                if (failed < 5)
                    $display("sram_ecc %0dx%0d latency %0d: mismatch at %0t, data %h flags %b/%b, expected %h state %b",
                             DEPTH, WORDS, LATENCY, $time, rdata, err_single, err_double, model_data, model_state);
                failed = failed + 1;
            end else
                passed = passed + 1;
        end

    function [63:0] next_random;
        input [63:0] value;
        begin
            next_random = value ^ (value << 13);
            next_random = next_random ^ (next_random >> 7);
            next_random = next_random ^ (next_random << 17);
        end
    endfunction

    task random_word;
        output [63:0] value;
        begin
            seed  = next_random(seed);
            value = seed;
        end
    endtask

    reg [63:0] r;
    integer cycle;
    integer a;
    initial begin
        passed = 0; failed = 0;
        latency_checks = 0; hold_checks = 0; single_checks = 0; double_checks = 0; mask_checks = 0;
        done = 1'b0; idle = 1'b0; model_valid = 1'b0;
        seed = 64'h9e3779b97f4a7c15 ^ SEED;
        for (k = 1; k <= LATENCY; k = k + 1) line_valid[k] = 1'b0;
        clk_en = 1'b1; we = 1'b0; re = 1'b0; wmask = 0; waddr = 0; raddr = 0; wdata = 0;
        inject_single = 0; inject_double = 0;
        late_re = 1'b0; late_raddr = 0;

        // fill every row
        for (a = 0; a < DEPTH; a = a + 1) begin
            @(negedge clk);
            we = 1'b1; waddr = a; wmask = {WORDS{1'b1}};
            for (w = 0; w < WORDS; w = w + 1) begin
                random_word(r);
                wdata[64*w +: 64] = r;
            end
        end
        @(negedge clk);
        we = 1'b0;

        // random traffic, then idle stretches to check the held result
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            random_word(r);
            idle   = cycle % 200 >= 180;
            clk_en = r[3:0] != 4'd0;
            we     = !idle && r[4];
            re     = !idle && r[5];
            waddr  = r[8 +: ADDR_W] % DEPTH;
            raddr  = r[24 +: ADDR_W] % DEPTH;
            if (we && re && waddr == raddr)
                raddr = (raddr + 1) % DEPTH;
            wmask  = r[40 +: WORDS];
            if (r[6])
                wmask = {WORDS{1'b1}};
            else if (wmask != {WORDS{1'b1}} && we)
                mask_checks = mask_checks + 1;
            inject_single = 0;
            inject_double = 0;
            if (r[47:45] == 3'd0)
                inject_single = r[48 +: WORDS];
            else if (r[47:45] == 3'd1)
                inject_double = r[52 +: WORDS];
            for (w = 0; w < WORDS; w = w + 1) begin
                random_word(r);
                wdata[64*w +: 64] = r;
            end
        end
        @(negedge clk);
        we = 1'b0; re = 1'b0; clk_en = 1'b1;
        repeat (LATENCY + 2) @(negedge clk);
        done = 1'b1;
    end

endmodule

module sram_ecc_tb;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    // +fault=N breaks one input so that its check can be seen to fail:
    // 1 read enable one cycle late, 2 spurious read while idle, 3 stray single
    // injection, 4 double injection in place of single, 5 write mask forced on,
    // 6 clock enable forced on, 7 gate enable inverted, 8 divider held in reset
    reg [3:0] fault;
    initial begin
        fault = 4'd0;
        if (!$value$plusargs("fault=%d", fault))
            fault = 4'd0;
    end

    // ring column, qp state, mr table, shallow lut ram, long pipeline
    sram_ecc_check #(.DEPTH(256), .WORDS(4), .LATENCY(4), .ADDR_W(8), .SEED(11)) column  (.clk(clk), .fault(fault));
    sram_ecc_check #(.DEPTH(256), .WORDS(1), .LATENCY(2), .ADDR_W(8), .SEED(23)) qp_state (.clk(clk), .fault(fault));
    sram_ecc_check #(.DEPTH(256), .WORDS(3), .LATENCY(2), .ADDR_W(8), .SEED(37)) mr_table(.clk(clk), .fault(fault));
    sram_ecc_check #(.DEPTH(16),  .WORDS(2), .LATENCY(1), .ADDR_W(4), .SEED(41)) shallow (.clk(clk), .fault(fault));
    sram_ecc_check #(.DEPTH(32),  .WORDS(1), .LATENCY(5), .ADDR_W(5), .SEED(53)) slow  (.clk(clk), .fault(fault));

    // clock gate
    reg        rst_n;
    reg        gate_enable;
    reg        gate_test;
    reg [15:0] source;
    wire       gclk;
    wire       gclk_en;
    reg [15:0] gated_count;
    reg [15:0] gated_sample;
    reg [15:0] model_count;
    reg [15:0] model_sample;

    clock_gate gate (
        .clk         (clk),
        .enable      ((fault == 4'd7) ? ~gate_enable : gate_enable),
        .test_enable (gate_test),
        .gclk        (gclk),
        .gclk_en     (gclk_en)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            source <= 16'd0;
        else
            source <= source + 16'd3;

    always @(posedge gclk or negedge rst_n)
        if (!rst_n) begin
            gated_count  <= 16'd0;
            gated_sample <= 16'd0;
        end else if (gclk_en) begin
            gated_count  <= gated_count + 1'b1;
            gated_sample <= source;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            model_count  <= 16'd0;
            model_sample <= 16'd0;
        end else if (gate_enable | gate_test) begin
            model_count  <= model_count + 1'b1;
            model_sample <= source;
        end

    // dividers by 2 and by 5
    wire       dclk2, dclk2_en, phase2;
    wire       dclk5, dclk5_en, phase5;
    reg        divider_rst_n;
    reg [15:0] divided2_count, divided5_count;
    reg [15:0] divided5_sample;
    reg [15:0] since_reset;
    reg [15:0] model5_sample;

    clock_divider #(.RATIO(2)) divide2 (.clk(clk), .rst_n(divider_rst_n), .dclk(dclk2), .dclk_en(dclk2_en), .phase(phase2));
    clock_divider #(.RATIO(5)) divide5 (.clk(clk), .rst_n(divider_rst_n), .dclk(dclk5), .dclk_en(dclk5_en), .phase(phase5));

    always @(posedge dclk2 or negedge rst_n)
        if (!rst_n)
            divided2_count <= 16'd0;
        else if (dclk2_en)
            divided2_count <= divided2_count + 1'b1;

    always @(posedge dclk5 or negedge rst_n)
        if (!rst_n) begin
            divided5_count  <= 16'd0;
            divided5_sample <= 16'd0;
        end else if (dclk5_en) begin
            divided5_count  <= divided5_count + 1'b1;
            divided5_sample <= source;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            since_reset   <= 16'd0;
            model5_sample <= 16'd0;
        end else begin
            since_reset <= since_reset + 1'b1;
            if (since_reset % 5 == 4)
                model5_sample <= source;
        end

    integer clock_passed;
    integer clock_failed;
    integer gate_checks;
    integer divider_checks;
    reg     clock_bad;

    always @(negedge clk)
        if (rst_n) begin
            clock_bad = 1'b0;
            if (gated_count !== model_count || gated_sample !== model_sample) begin
                clock_bad = 1'b1;
                if (clock_failed < 5)
                    $display("clock_gate: count %0d sample %0d, expected %0d and %0d at %0t",
                             gated_count, gated_sample, model_count, model_sample, $time);
            end
            gate_checks = gate_checks + 1;
            if (phase2 !== (since_reset % 2 == 1) || phase5 !== (since_reset % 5 == 4)
                || divided2_count !== (since_reset / 2) || divided5_count !== (since_reset / 5)
                || divided5_sample !== model5_sample) begin
                clock_bad = 1'b1;
                if (clock_failed < 5)
                    $display("clock_divider: phase %b/%b counts %0d/%0d at cycle %0d",
                             phase2, phase5, divided2_count, divided5_count, since_reset);
            end
            divider_checks = divider_checks + 1;
            if (clock_bad)
                clock_failed = clock_failed + 1;
            else
                clock_passed = clock_passed + 1;
        end

    initial begin
        clock_passed = 0; clock_failed = 0; gate_checks = 0; divider_checks = 0;
        rst_n = 1'b0; divider_rst_n = 1'b0;
        gate_enable = 1'b0; gate_test = 1'b0;
        #45;
        rst_n = 1'b1;
        divider_rst_n = (fault == 4'd8) ? 1'b0 : 1'b1;
        repeat (600) begin
            @(posedge clk);
            #1;
            gate_enable = $random;
            gate_test   = ($random & 7) == 0;
        end
    end

    integer total_passed;
    integer total_failed;
    initial begin
        wait (column.done && qp_state.done && mr_table.done && shallow.done && slow.done);
        @(negedge clk);
        total_passed = column.passed + qp_state.passed + mr_table.passed + shallow.passed + slow.passed + clock_passed;
        total_failed = column.failed + qp_state.failed + mr_table.failed + shallow.failed + slow.failed + clock_failed;

        // every kind of check must have been exercised
        if (column.single_checks == 0 || column.double_checks == 0 || column.mask_checks == 0
            || column.hold_checks == 0 || shallow.latency_checks == 0 || slow.hold_checks == 0
            || gate_checks == 0 || divider_checks == 0) begin
            $display("sram_ecc_tb: a check class was never exercised");
            total_failed = total_failed + 1;
        end

        $display("ring %0d/%0d, state %0d/%0d, table %0d/%0d, shallow %0d/%0d, long %0d/%0d, clocks %0d/%0d",
                 column.passed, column.failed, qp_state.passed, qp_state.failed, mr_table.passed, mr_table.failed,
                 shallow.passed, shallow.failed, slow.passed, slow.failed, clock_passed, clock_failed);
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
