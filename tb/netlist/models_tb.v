`timescale 1ns / 1ps

// Built twice, once on the behavioural branches of clock_reset and io_cells
// and once with SYNTHESIS defined on the primitive models. Every change of
// the observed outputs is printed, and the last line of each time step must
// be the same in both logs.
module models_tb;
    reg       clk25 = 1'b0;
    reg       button_n = 1'b0;
    reg [3:0] rx_clk = 4'd0;
    reg       host_clk = 1'b0;
    reg [7:0] soft_reset = 8'd0;

    always #20 clk25 = ~clk25;
    always #8.333 host_clk = ~host_clk;
    always #4.001 rx_clk[0] = ~rx_clk[0];
    always #3.999 rx_clk[1] = ~rx_clk[1];
    always #4.000 rx_clk[2] = ~rx_clk[2];
    always #4.002 rx_clk[3] = ~rx_clk[3];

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

    clock_reset u_clock_reset (
        .clk25(clk25), .button_n(button_n), .rx_clk(rx_clk), .host_clk(host_clk), .soft_reset(soft_reset),
        .tx_clk(tx_clk), .core_clk(core_clk), .sdram_clk(sdram_clk), .sdram_clk_shift(sdram_clk_shift),
        .pll_locked(pll_locked), .rx_rst_n(rx_rst_n), .tx_rst_n(tx_rst_n), .core_rst_n(core_rst_n),
        .sdram_rst_n(sdram_rst_n), .host_rst_n(host_rst_n)
    );

    // pad data, changing off every clock edge
    reg [15:0] pattern = 16'hACE1;
    reg        pad_in = 1'b0;

    always #1.37 begin
        pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
        pad_in = pattern[0];
    end

    // register data, launched the way the design launches it
    reg [2:0] launch = 3'd0;
    reg       drive = 1'b0;

    always @(posedge sdram_clk) begin
        launch <= {launch[1:0], pattern[3] ^ launch[2]};
        drive <= pattern[7] & pattern[2];
    end

    // cells under test
    wire direct_rise;
    wire direct_fall;
    wire delayed_rise;
    wire delayed_fall;
    wire out_pad;
    wire shift_pad;
    wire bidir_pad;
    wire bidir_q;
    wire bidir_released;
    wire tuned_rise;
    wire tuned_fall;
    wire set_pad;

    io_in_ddr u_in_direct (.clk(rx_clk[0]), .pad(pad_in), .q_rise(direct_rise), .q_fall(direct_fall));
    io_in_ddr #(.DELAY_MODE("SCLK_ZEROHOLD")) u_in_delayed (
        .clk(host_clk), .pad(pad_in), .q_rise(delayed_rise), .q_fall(delayed_fall)
    );
    io_out_ddr u_out (.clk(sdram_clk), .d_rise(launch[0]), .d_fall(launch[1]), .pad(out_pad));
    io_out_ddr u_out_shift (.clk(sdram_clk_shift), .d_rise(launch[2]), .d_fall(1'b0), .pad(shift_pad));
    io_bidir_reg u_bidir (.clk(sdram_clk), .pad(bidir_pad), .d(launch[1]), .oe(drive), .q(bidir_q),
                          .released(bidir_released));
    io_in_ddr #(.DELAY_MODE("USER_DEFINED"), .DELAY_VALUE(88)) u_in_tuned (
        .clk(rx_clk[1]), .pad(pad_in), .q_rise(tuned_rise), .q_fall(tuned_fall)
    );
    io_out_reg #(.IDLE(1'b1)) u_out_set (.clk(sdram_clk), .d(launch[2]), .pad(set_pad));

    // the far end drives the bidirectional pad while the cell does not
    assign bidir_pad = bidir_released ? pattern[5] : 1'bz;

    // observed outputs
    wire [24:0] observed = {
        tx_clk, core_clk, sdram_clk, sdram_clk_shift, pll_locked,
        rx_rst_n, tx_rst_n, core_rst_n, sdram_rst_n, host_rst_n,
        direct_rise, direct_fall, delayed_rise, delayed_fall, out_pad, shift_pad, bidir_pad, bidir_q,
        tuned_rise, tuned_fall, set_pad
    };

    always @(observed) $display("%0t %b", $realtime, observed);

    initial begin
        #200 button_n = 1'b1;
        #6000 soft_reset = 8'h05;
        #500 soft_reset = 8'h00;
        #2000 button_n = 1'b0;
        #300 button_n = 1'b1;
        #3000 $display("end %0t", $realtime);
        $finish;
    end
endmodule
