`timescale 1ns / 1ps

module start_check;
    // register clocks of the watched pins
    wire host_clock = tb_top.usb_clk;
    wire sdram_clock = tb_top.dut.sdram_clk;
    wire core_clock = tb_top.dut.core_clk;

    // strobes, enables and resets, each with the level it holds until its
    // register clock first rises
    wire [4:0] host_pins = {tb_top.usb_rd_n, tb_top.usb_wr_n, tb_top.usb_oe_n, tb_top.usb_siwu_n,
                            &tb_top.dut.usb_data_released};
    wire [11:0] sdram_pins = {tb_top.sda_cke, tb_top.sda_cs_n, tb_top.sda_ras_n, tb_top.sda_cas_n, tb_top.sda_we_n,
                              tb_top.sdb_cke, tb_top.sdb_cs_n, tb_top.sdb_ras_n, tb_top.sdb_cas_n, tb_top.sdb_we_n,
                              &tb_top.dut.sdb_dq_released, &tb_top.dut.sda_dq_released};
    wire [4:0] phy_pins = {tb_top.phy_rst_n, tb_top.dut.mdio_released};

    reg     host_started = 1'b0;
    reg     sdram_started = 1'b0;
    reg     core_started = 1'b0;
    real    host_start = 0.0;
    real    sdram_start = 0.0;
    real    core_start = 0.0;
    integer checks = 0;
    integer wrong = 0;
    reg [21:0] reported = 22'd0;

    always @(posedge host_clock)
        if (!host_started) begin
            host_started = 1'b1;
            host_start = $realtime;
        end

    always @(posedge sdram_clock)
        if (!sdram_started) begin
            sdram_started = 1'b1;
            sdram_start = $realtime;
        end

    always @(posedge core_clock)
        if (!core_started) begin
            core_started = 1'b1;
            core_start = $realtime;
        end

    task judge(input [8*16-1:0] name, input integer index, input value, input idle, input started);
        if (!started) begin
            checks = checks + 1;
            if (value !== idle) begin
                wrong = wrong + 1;
                if (!reported[index])
                    $display("start: %0s is %b before the first edge of its clock, at %0.3f ns", name, value, $realtime);
                reported[index] = 1'b1;
            end
        end
    endtask

    task check;
        begin
            judge("usb_rd_n", 0, host_pins[4], 1'b1, host_started);
            judge("usb_wr_n", 1, host_pins[3], 1'b1, host_started);
            judge("usb_oe_n", 2, host_pins[2], 1'b1, host_started);
            judge("usb_siwu_n", 3, host_pins[1], 1'b1, host_started);
            judge("usb_data released", 4, host_pins[0], 1'b1, host_started);
            judge("sda_cke", 5, sdram_pins[11], 1'b0, sdram_started);
            judge("sda_cs_n", 6, sdram_pins[10], 1'b1, sdram_started);
            judge("sda_ras_n", 7, sdram_pins[9], 1'b1, sdram_started);
            judge("sda_cas_n", 8, sdram_pins[8], 1'b1, sdram_started);
            judge("sda_we_n", 9, sdram_pins[7], 1'b1, sdram_started);
            judge("sdb_cke", 10, sdram_pins[6], 1'b0, sdram_started);
            judge("sdb_cs_n", 11, sdram_pins[5], 1'b1, sdram_started);
            judge("sdb_ras_n", 12, sdram_pins[4], 1'b1, sdram_started);
            judge("sdb_cas_n", 13, sdram_pins[3], 1'b1, sdram_started);
            judge("sdb_we_n", 14, sdram_pins[2], 1'b1, sdram_started);
            judge("sda_dq released", 15, sdram_pins[0], 1'b1, sdram_started);
            judge("sdb_dq released", 16, sdram_pins[1], 1'b1, sdram_started);
            judge("phy_rst_n[3]", 17, phy_pins[4], 1'b1, core_started);
            judge("phy_rst_n[2]", 18, phy_pins[3], 1'b1, core_started);
            judge("phy_rst_n[1]", 19, phy_pins[2], 1'b1, core_started);
            judge("phy_rst_n[0]", 20, phy_pins[1], 1'b1, core_started);
            judge("phy_mdio released", 21, phy_pins[0], 1'b1, core_started);
        end
    endtask

    // Time zero is checked once its initial values have settled, and every
    // later change 1 ps after it, when a clock edge in the same step has
    // already been seen.
    initial #0.001 check;

    always @(host_pins or sdram_pins or phy_pins)
        if ($realtime > 0.0) begin
            #0.001;
            check;
        end

    // The summary is printed once the last clock has started, since Verilator
    // runs no final block after the testbench's closing $fatal.
    reg summarized = 1'b0;

    task summary;
        $display("start: %0d checks, %0d at the wrong level, first edges usb_clk %0.3f ns, sdram_clk %0.3f ns, core_clk %0.3f ns",
                 checks, wrong, host_start, sdram_start, core_start);
    endtask

    always @(host_started or sdram_started or core_started)
        if (host_started && sdram_started && core_started && !summarized) begin
            #0.002;
            summarized = 1'b1;
            summary;
        end

    final
        if (!summarized) begin
            $display("start: a register clock never rose (usb_clk %0d, sdram_clk %0d, core_clk %0d)",
                     host_started, sdram_started, core_started);
            $display("start: %0d checks, %0d at the wrong level", checks, wrong);
        end
endmodule
