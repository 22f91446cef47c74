`timescale 1ns/1ps

module cdc_tb;
    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    reg clk_c = 1'b0;

    // unrelated periods (125 MHz, about 50 MHz, about 60 MHz)
    always #4.000 clk_a = ~clk_a;
    always #9.871 clk_b = ~clk_b;
    always #8.333 clk_c = ~clk_c;

    reg rst_a_n = 1'b1;
    reg rst_b_n = 1'b1;
    reg rst_c_n = 1'b1;

    // the checkers see every reset, the design may miss one in the broken run
    reg model_a_n = 1'b0;
    reg model_b_n = 1'b0;
    reg model_c_n = 1'b0;

    reg [8*8-1:0] broken;
    reg           stop = 1'b0;
    integer       seed = 1;

    wire [31:0] passed_small, failed_small, words_small;
    wire [31:0] passed_large, failed_large, words_large;
    wire [31:0] passed_shake, failed_shake, words_shake;

    cdc_tb_lane #(.KIND(0), .ADDR_W(4), .SEED(11)) lane_small (
        .wclk(clk_a), .wrst_n(rst_a_n), .model_wrst_n(model_a_n),
        .rclk(clk_b), .rrst_n(rst_b_n), .model_rrst_n(model_b_n),
        .broken(broken), .stop(stop),
        .passed(passed_small), .failed(failed_small), .words(words_small)
    );

    cdc_tb_lane #(.KIND(0), .ADDR_W(9), .SEED(23)) lane_large (
        .wclk(clk_b), .wrst_n(rst_b_n), .model_wrst_n(model_b_n),
        .rclk(clk_a), .rrst_n(rst_a_n), .model_rrst_n(model_a_n),
        .broken(broken), .stop(stop),
        .passed(passed_large), .failed(failed_large), .words(words_large)
    );

    cdc_tb_lane #(.KIND(1), .ADDR_W(4), .SEED(37)) lane_shake (
        .wclk(clk_c), .wrst_n(rst_c_n), .model_wrst_n(model_c_n),
        .rclk(clk_a), .rrst_n(rst_a_n), .model_rrst_n(model_a_n),
        .broken(broken), .stop(stop),
        .passed(passed_shake), .failed(failed_shake), .words(words_shake)
    );

    // A view of the fast domain's reset on the slow clock, as the bridges
    // use, asserts at the first slow edge after even a pulse of one fast
    // clock, and changes only at slow edges.
    wire     view_b_n;
    integer  passed_view = 0;
    integer  failed_view = 0;
    realtime view_edge = 0.0;

    reset_sync #(.SYNC_ASSERT(1)) view_b (.clk(clk_b), .arst_n(rst_a_n), .rst_n(view_b_n));

    always @(posedge clk_b) view_edge = $realtime;

    always @(view_b_n)
        if ($realtime > 150.0) begin
            if ($realtime == view_edge) passed_view = passed_view + 1;
            else begin
                failed_view = failed_view + 1;
                $display("%t FAIL reset view changed between edges", $realtime);
            end
        end

    always @(negedge rst_a_n)
        if ($realtime > 150.0) begin
            @(posedge clk_b);
            #0.1;
            if (!view_b_n) passed_view = passed_view + 1;
            else begin
                failed_view = failed_view + 1;
                $display("%t FAIL reset view still high after the first edge", $realtime);
            end
        end

    // reset pulses of one domain, released on its own clock
    task pulse_a;
        input integer cycles;
        input         missed;
        begin
            #0.3;
            if (!missed) rst_a_n = 1'b0;
            model_a_n = 1'b0;
            repeat (cycles) @(posedge clk_a);
            rst_a_n <= 1'b1;
            model_a_n <= 1'b1;
        end
    endtask

    task pulse_b;
        input integer cycles;
        begin
            #0.3;
            rst_b_n = 1'b0;
            model_b_n = 1'b0;
            repeat (cycles) @(posedge clk_b);
            rst_b_n <= 1'b1;
            model_b_n <= 1'b1;
        end
    endtask

    task pulse_c;
        input integer cycles;
        begin
            #0.3;
            rst_c_n = 1'b0;
            model_c_n = 1'b0;
            repeat (cycles) @(posedge clk_c);
            rst_c_n <= 1'b1;
            model_c_n <= 1'b1;
        end
    endtask

    reg [4:0] split_w;
    reg [9:0] split_r;
    integer   splits = 0;

    integer round;
    integer pick;
    integer gap;
    integer total_passed;
    integer total_failed;

    initial begin
        // +break=NAME spoils one input so that a check can be seen to fail
        if (!$value$plusargs("break=%s", broken)) broken = "none";
        if ($value$plusargs("seed=%d", seed)) ;

        #1;
        rst_a_n = 1'b0;
        rst_b_n = 1'b0;
        rst_c_n = 1'b0;
        #100;
        @(posedge clk_a) rst_a_n <= 1'b1;
        model_a_n <= 1'b1;
        @(posedge clk_b) rst_b_n <= 1'b1;
        model_b_n <= 1'b1;
        @(posedge clk_c) rst_c_n <= 1'b1;
        model_c_n <= 1'b1;

        // one domain at a time, pulses of one to three of its own clocks
        for (round = 0; round < 60; round = round + 1) begin
            gap = 300 + ($random(seed) & 1023);
            #(gap);
            pick = $random(seed) & 3;
            case (pick)
                0: pulse_a(1 + (($random(seed) & 32'h7fffffff) % 3), broken == "reset");
                1: pulse_b(1 + (($random(seed) & 32'h7fffffff) % 3));
                2: pulse_c(1 + (($random(seed) & 32'h7fffffff) % 3));
                default: fork
                    pulse_a(1, 1'b0);
                    pulse_b(1);
                join
            endcase
        end

        // quiet run, then drain
        #20000;
        stop = 1'b1;
        #20000;

        total_passed = passed_small + passed_large + passed_shake + passed_view;
        total_failed = failed_small + failed_large + failed_shake + failed_view;
        $display("words delivered: small %0d, large %0d, handshake %0d", words_small, words_large, words_shake);
        $display("pointers split at %0d resets of domain a", splits);
        if (splits < 3 && broken != "reset") begin
            total_failed = total_failed + 1;
            $display("FAIL fewer than three pointer splits");
        end
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0) $fatal;
        $finish;
    end

    // A reset of a side's own domain can load some pointer bits and not
    // others at its last running edge. After that edge of domain a, the
    // small lane's write pointers and the large lane's read pointers are
    // split in one of three ways, and every check must still pass.
    always @(negedge rst_a_n)
        if ($realtime > 2000.0 && splits < 9 && broken != "reset") begin
            @(posedge clk_a);
            @(posedge clk_a);
            #0.5;
            case (splits % 3)
                0: begin
                    split_w = lane_small.fifo.dut.wptr_ahead;
                    force lane_small.fifo.dut.wptr_bin = split_w;
                    split_r = lane_large.fifo.dut.rptr_bin + 1'b1;
                    force lane_large.fifo.dut.rptr_bin = split_r;
                end
                1: begin
                    split_w = lane_small.fifo.dut.wptr_ahead + 1'b1;
                    force lane_small.fifo.dut.wptr_ahead = split_w;
                    split_r = lane_large.fifo.dut.rptr_ahead;
                    force lane_large.fifo.dut.rptr_gray = split_r;
                end
                default: begin
                    split_w = lane_small.fifo.dut.wptr_bin + 1'b1;
                    split_w = split_w ^ (split_w >> 1);
                    force lane_small.fifo.dut.wptr_gray = split_w;
                    split_r = lane_large.fifo.dut.rptr_bin + 2'd2;
                    split_r = split_r ^ (split_r >> 1);
                    force lane_large.fifo.dut.rptr_ahead = split_r;
                end
            endcase
            #0.1;
            release lane_small.fifo.dut.wptr_bin;
            release lane_small.fifo.dut.wptr_ahead;
            release lane_small.fifo.dut.wptr_gray;
            release lane_large.fifo.dut.rptr_bin;
            release lane_large.fifo.dut.rptr_ahead;
            release lane_large.fifo.dut.rptr_gray;
            splits = splits + 1;
        end

    // a forced two-bit jump of one pointer must stop the run
    reg [4:0] bad_gray;

    initial begin
        #5000;
        if (broken == "gray") begin
            @(posedge clk_a);
            bad_gray = lane_small.fifo.dut.wptr_gray ^ 5'b10101;
            force lane_small.fifo.dut.wptr_gray = bad_gray;
            $display("%t forcing wptr_gray to %h", $realtime, bad_gray);
            @(posedge clk_a);
            @(posedge clk_a);
            release lane_small.fifo.dut.wptr_gray;
        end
    end
endmodule

module cdc_tb_lane #(
    parameter KIND   = 0,
    parameter ADDR_W = 4,
    parameter SEED   = 1
) (
    input  wire          wclk,
    input  wire          wrst_n,
    input  wire          model_wrst_n,
    input  wire          rclk,
    input  wire          rrst_n,
    input  wire          model_rrst_n,
    input  wire [63:0]   broken,
    input  wire          stop,
    output reg  [31:0]   passed,
    output reg  [31:0]   failed,
    output reg  [31:0]   words
);
    reg         wvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg         rready = 1'b0;
    wire        wready;
    wire        rvalid;
    wire [31:0] rdata;

    generate
        if (KIND == 0) begin : fifo
            wire [ADDR_W:0] wfree;

            cdc_fifo #(.WIDTH(32), .ADDR_W(ADDR_W)) dut (
                .wclk(wclk), .wrst_n(wrst_n), .wvalid(wvalid), .wready(wready), .wdata(wdata), .wfree(wfree),
                .rclk(rclk), .rrst_n(rrst_n), .rvalid(rvalid), .rready(rready), .rdata(rdata)
            );
        end else begin : shake
            cdc_handshake #(.WIDTH(32)) dut (
                .sclk(wclk), .srst_n(wrst_n), .svalid(wvalid), .sready(wready), .sdata(wdata),
                .dclk(rclk), .drst_n(rrst_n), .dvalid(rvalid), .dready(rready), .ddata(rdata)
            );
        end
    endgenerate

    // Each side's era ends at its first edge after either side's reset
    // asserts, because the run flags change only at edges. A transfer at
    // that edge still belongs to the era that ends.
    integer resets = 0;
    integer w_era = 0;
    integer r_era = 0;
    integer era_of [0:65535];
    integer seed = SEED;
    integer next_seq = 0;
    integer last_seq = -1;
    integer w_after = 0;
    integer r_after = 0;
    reg [6:0] stall_phase = 7'd0;

    always @(negedge model_wrst_n) resets = resets + 1;
    always @(negedge model_rrst_n) resets = resets + 1;

    initial begin
        passed = 0;
        failed = 0;
        words  = 0;
    end

    task check;
        input       ok;
        input [8*40-1:0] what;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("%t %m FAIL %0s (seq %0d, last %0d)", $realtime, what, rdata, last_seq);
            end
        end
    endtask

    // writer, with an access in every one of the first cycles after a reset
    always @(posedge wclk) begin
        if (wvalid && wready) begin
            era_of[next_seq] = w_era;
            next_seq = next_seq + 1;
            if (broken == "drop" && next_seq == 1000) begin
                era_of[next_seq] = w_era;
                next_seq = next_seq + 1;
            end
            if (broken == "dup" && next_seq == 1000) next_seq = next_seq - 1;
        end

        if (!model_wrst_n || !model_rrst_n) begin
            if (w_era == resets) check(!wready, "write ready in reset");
            w_after = 3;
        end else if (w_after != 0) begin
            if (w_after == 3) check(!wready, "write ready first cycle");
            w_after = w_after - 1;
        end

        w_era = resets;
        wvalid <= !stop && broken != "idle" && (w_after != 0 || ($random(seed) & 3) != 0);
        wdata  <= next_seq;
    end

    // reader
    always @(posedge rclk) begin
        if (rvalid && rready) begin
            words = words + 1;
            check(era_of[rdata] == r_era, "word delivered across a reset");
            check($signed(rdata) > last_seq, "word repeated or out of order");
            if ($signed(rdata) != last_seq + 1 && rdata != 0)
                check(era_of[rdata - 1] != era_of[rdata], "word lost without a reset");
            last_seq = rdata;
        end

        if (!model_wrst_n || !model_rrst_n) begin
            if (r_era == resets) check(!rvalid, "read valid in reset");
            r_after = 3;
        end else if (r_after != 0) begin
            if (r_after == 3) check(!rvalid, "read valid first cycle");
            r_after = r_after - 1;
        end

        r_era = resets;

        // long stalls let the writer refill while the reader holds a word
        stall_phase = stall_phase + 1;
        rready <= r_after != 0 || (($random(seed) % 5) != 0 && stall_phase[6:4] != 3'd0);
    end

    // Ready and valid change only at an edge of their own clock, since a
    // change between edges would reach the pointers through routes of
    // different delay. The NBA updates of an edge come after its time is
    // taken here.
    realtime w_edge = 0.0;
    realtime r_edge = 0.0;
    reg      armed = 1'b0;

    initial #150 armed = 1'b1;

    always @(posedge wclk) w_edge = $realtime;
    always @(posedge rclk) r_edge = $realtime;

    always @(wready)
        if (armed) check($realtime == w_edge, "write ready changed between edges");

    always @(rvalid)
        if (armed) check($realtime == r_edge, "read valid changed between edges");

    // after the drain the last word accepted must have arrived
    always @(posedge stop) begin
        #19000;
        check(last_seq == next_seq - 1, "final word missing");
        check(words > 500, "too little traffic");
    end
endmodule
