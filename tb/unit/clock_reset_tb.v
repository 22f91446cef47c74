`timescale 1ns/1ps

module clock_reset_tb;
    reg [8*16-1:0] broken;
    real           board_half = 20.0;

    reg       clk25 = 1'b0;
    reg       button_n = 1'b1;
    reg [3:0] rx_clk = 4'd0;
    reg [3:0] rx_on = 4'hF;
    reg       host_clk = 1'b0;
    reg [7:0] soft_reset = 8'd0;

    wire       tx_clk;
    wire       core_clk;
    wire       sdram_clk;
    wire       sdram_clk_shift;
    wire [1:0] pll_locked;
    wire [3:0] rx_rst_n;
    wire       tx_rst_n;
    wire       core_rst_n;
    wire       sdram_rst_n;
    wire       host_rst_n;

    always #(board_half) clk25 = ~clk25;
    always #8.333 host_clk = ~host_clk;
    always #4.001 rx_clk[0] = rx_on[0] & ~rx_clk[0];
    always #3.999 rx_clk[1] = rx_on[1] & ~rx_clk[1];
    always #4.000 rx_clk[2] = rx_on[2] & ~rx_clk[2];
    always #4.002 rx_clk[3] = rx_on[3] & ~rx_clk[3];

    clock_reset dut (
        .clk25(clk25), .button_n(button_n), .rx_clk(rx_clk), .host_clk(host_clk), .soft_reset(soft_reset),
        .tx_clk(tx_clk), .core_clk(core_clk), .sdram_clk(sdram_clk), .sdram_clk_shift(sdram_clk_shift),
        .pll_locked(pll_locked),
        .rx_rst_n(rx_rst_n), .tx_rst_n(tx_rst_n), .core_rst_n(core_rst_n), .sdram_rst_n(sdram_rst_n),
        .host_rst_n(host_rst_n)
    );

    integer passed = 0;
    integer failed = 0;

    task check;
        input            ok;
        input [8*48-1:0] what;
        begin
            if (ok === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("%t FAIL %0s", $realtime, what);
            end
        end
    endtask

    // all eight resets as one vector, and how often each one was asserted
    wire [7:0] resets = {host_rst_n, sdram_rst_n, core_rst_n, tx_rst_n, rx_rst_n};
    integer    asserted [0:7];
    integer    d;

    initial for (d = 0; d < 8; d = d + 1) asserted[d] = 0;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : watch
            always @(negedge resets[g]) asserted[g] = asserted[g] + 1;
        end
    endgenerate

    // period and phase measurement
    real rise_tx;
    real rise_core;
    real rise_sdram;
    real rise_shift;
    real period_tx = 0.0;
    real period_core = 0.0;
    real period_sdram = 0.0;
    real lag_shift = 0.0;

    always @(posedge tx_clk) begin
        period_tx = $realtime - rise_tx;
        rise_tx = $realtime;
    end

    always @(posedge core_clk) begin
        period_core = $realtime - rise_core;
        rise_core = $realtime;
    end

    always @(posedge sdram_clk) begin
        period_sdram = $realtime - rise_sdram;
        rise_sdram = $realtime;
    end

    always @(posedge sdram_clk_shift) begin
        rise_shift = $realtime;
        lag_shift = rise_shift - rise_sdram;
    end

    function close;
        input real value;
        input real target;
        close = value > target - 0.01 && value < target + 0.01;
    endfunction

    // the clock of each reset, for release timing
    task wait_clocks;
        input integer index;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                case (index)
                    0: @(posedge rx_clk[0]);
                    1: @(posedge rx_clk[1]);
                    2: @(posedge rx_clk[2]);
                    3: @(posedge rx_clk[3]);
                    4: @(posedge tx_clk);
                    5: @(posedge core_clk);
                    6: @(posedge sdram_clk);
                    default: @(posedge host_clk);
                endcase
        end
    endtask

    // software bit of each reset (the host domain has none)
    function integer soft_bit;
        input integer index;
        case (index)
            4: soft_bit = 2;
            5: soft_bit = 0;
            6: soft_bit = 1;
            default: soft_bit = 3 + index;
        endcase
    endfunction

    integer i;
    integer count_before [0:7];
    reg     others_quiet;

    initial begin
        // +break=NAME spoils one input so that a check can be seen to fail
        if (!$value$plusargs("break=%s", broken)) broken = "none";
        if (broken == "board") board_half = 19.2;
        if (broken == "fast") board_half = 5.0;
        if (broken == "stopped") board_half = 1000.0;
        if (broken == "held") button_n = 1'b0;

        // lock and power-on release
        #200;
        check(pll_locked === 2'b00 && resets === 8'h00, "all resets held before lock");
        #1000;
        check(pll_locked === 2'b11, "both PLLs locked");
        check(resets === 8'hFF, "every reset released after lock");
        #400;
        check(close(period_tx, 8.0), "tx_clk at 125 MHz");
        check(close(period_core, 20.0), "core_clk at 50 MHz");
        check(close(period_sdram, 8.0), "sdram_clk at 125 MHz");
        check(close(lag_shift, 4.0), "sdram_clk_shift 4.0 ns after sdram_clk");
        check(close(rise_tx, rise_sdram) || close(rise_tx - rise_sdram, 8.0) || close(rise_sdram - rise_tx, 8.0),
              "tx_clk and sdram_clk edges aligned");

        // button: every domain at once
        for (d = 0; d < 8; d = d + 1) count_before[d] = asserted[d];
        if (broken != "button") button_n = 1'b0;
        #1;
        check(resets === 8'h00, "button asserts every reset at once");
        #200;
        button_n = broken == "stuck" ? 1'b0 : 1'b1;
        #300;
        check(resets === 8'hFF, "every reset released after the button");
        button_n = 1'b1;
        #300;

        // each software bit alone, shorter than one clk25 cycle
        for (i = 0; i < 7; i = i + 1) begin
            #97;
            for (d = 0; d < 8; d = d + 1) count_before[d] = asserted[d];
            soft_reset[soft_bit(i)] = 1'b1;
            if (broken == "soft") soft_reset[soft_bit(i)] = 1'b0;
            if (broken == "cross") soft_reset[soft_bit((i + 1) % 7)] = 1'b1;
            #1;
            check(resets[i] === 1'b0, "software bit asserts its reset at once");
            #5;
            if (broken != "hold" || i != 3) soft_reset = 8'd0;
            wait_clocks(i, 1);
            check(resets[i] === 1'b0, "release waits for its own clock");
            wait_clocks(i, 2);
            #0.5;
            check(resets[i] === 1'b1, "release within two of its own clocks");
            others_quiet = 1'b1;
            for (d = 0; d < 8; d = d + 1)
                if (d != i && asserted[d] != count_before[d]) others_quiet = 1'b0;
            check(others_quiet, "other domains untouched by a software bit");
            soft_reset = 8'd0;
            #100;
        end

        // a receive domain without its clock stays in reset, and no other
        // domain notices
        for (d = 0; d < 8; d = d + 1) count_before[d] = asserted[d];
        if (broken != "clockon") rx_on[2] = 1'b0;
        #20;
        soft_reset[5] = 1'b1;
        if (broken == "extra") soft_reset[6] = 1'b1;
        #20;
        soft_reset[5] = 1'b0;
        #2000;
        check(rx_rst_n[2] === 1'b0, "receive reset held while its clock is absent");
        check(close(period_core, 20.0) && close(period_tx, 8.0) && resets[7:3] === 5'h1F && rx_rst_n[1:0] === 2'b11
              && rx_rst_n[3] === 1'b1, "other domains run without the receive clock");
        soft_reset[6] = 1'b0;
        rx_on[2] = broken != "never";
        #40;
        check(rx_rst_n[2] === 1'b1, "receive reset released when its clock returns");
        others_quiet = 1'b1;
        for (d = 0; d < 8; d = d + 1)
            if (d != 2 && asserted[d] != count_before[d]) others_quiet = 1'b0;
        check(others_quiet, "other domains untouched by a lost receive clock");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal;
        $finish;
    end
endmodule
