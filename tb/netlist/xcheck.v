`timescale 1ns / 1ps

module xcheck;
    // output pins
    wire [85:0] outputs = {
        tb_top.led, tb_top.phy_mdc, tb_top.phy_rst_n,
        tb_top.rgmii_txc, tb_top.rgmii_txd, tb_top.rgmii_tx_ctl,
        tb_top.sda_clk, tb_top.sda_cke, tb_top.sda_cs_n, tb_top.sda_ras_n, tb_top.sda_cas_n, tb_top.sda_we_n,
        tb_top.sda_ba, tb_top.sda_a, tb_top.sda_dqm,
        tb_top.sdb_clk, tb_top.sdb_cke, tb_top.sdb_cs_n, tb_top.sdb_ras_n, tb_top.sdb_cas_n, tb_top.sdb_we_n,
        tb_top.sdb_ba, tb_top.sdb_a, tb_top.sdb_dqm,
        tb_top.usb_rd_n, tb_top.usb_wr_n, tb_top.usb_oe_n, tb_top.usb_siwu_n
    };

    // Bidirectional pins count while the design drives them. An unknown
    // enable leaves the bit unknown, so it is reported too.
    wire        mdio_driven = !tb_top.dut.mdio_released;
    wire [31:0] sda_driven = ~tb_top.dut.sda_dq_released;
    wire [31:0] sdb_driven = ~tb_top.dut.sdb_dq_released;
    wire [7:0]  usb_driven = ~tb_top.dut.usb_data_released;

    wire [72:0] driven = {
        tb_top.phy_mdio & mdio_driven,
        tb_top.sda_dq & sda_driven,
        tb_top.sdb_dq & sdb_driven,
        tb_top.usb_data & usb_driven
    };

    wire [158:0] watched = {outputs, driven};

    // armed once every clock domain has left reset
    wire released = &{tb_top.dut.core_rst_n, tb_top.dut.sdram_rst_n, tb_top.dut.tx_rst_n,
                      tb_top.dut.host_rst_n, tb_top.dut.rx_rst_n};
    reg     armed = 1'b0;
    integer checks = 0;
    integer unknown = 0;

    // The first unknown of each pin is reported, and every one is counted.
    reg [31:0] reported = 32'd0;

    task flag(input [8*16-1:0] name, input integer index, input value);
        if (value === 1'bx || value === 1'bz) begin
            unknown = unknown + 1;
            if (!reported[index])
                $display("xcheck: %0s unknown at %0.3f ns", name, $realtime);
            reported[index] = 1'b1;
        end
    endtask

    task check;
        begin
            checks = checks + 1;
            flag("led", 0, ^tb_top.led);
            flag("phy_mdc", 1, tb_top.phy_mdc);
            flag("phy_rst_n", 2, ^tb_top.phy_rst_n);
            flag("rgmii_txc", 3, ^tb_top.rgmii_txc);
            flag("rgmii_txd", 4, ^tb_top.rgmii_txd);
            flag("rgmii_tx_ctl", 5, ^tb_top.rgmii_tx_ctl);
            flag("sda_clk", 6, tb_top.sda_clk);
            flag("sda_cke", 7, tb_top.sda_cke);
            flag("sda_cs_n", 8, tb_top.sda_cs_n);
            flag("sda_ras_n", 9, tb_top.sda_ras_n);
            flag("sda_cas_n", 10, tb_top.sda_cas_n);
            flag("sda_we_n", 11, tb_top.sda_we_n);
            flag("sda_ba", 12, ^tb_top.sda_ba);
            flag("sda_a", 13, ^tb_top.sda_a);
            flag("sda_dqm", 14, ^tb_top.sda_dqm);
            flag("sdb_clk", 15, tb_top.sdb_clk);
            flag("sdb_cke", 16, tb_top.sdb_cke);
            flag("sdb_cs_n", 17, tb_top.sdb_cs_n);
            flag("sdb_ras_n", 18, tb_top.sdb_ras_n);
            flag("sdb_cas_n", 19, tb_top.sdb_cas_n);
            flag("sdb_we_n", 20, tb_top.sdb_we_n);
            flag("sdb_ba", 21, ^tb_top.sdb_ba);
            flag("sdb_a", 22, ^tb_top.sdb_a);
            flag("sdb_dqm", 23, ^tb_top.sdb_dqm);
            flag("usb_rd_n", 24, tb_top.usb_rd_n);
            flag("usb_wr_n", 25, tb_top.usb_wr_n);
            flag("usb_oe_n", 26, tb_top.usb_oe_n);
            flag("usb_siwu_n", 27, tb_top.usb_siwu_n);
            flag("phy_mdio", 28, tb_top.phy_mdio & mdio_driven);
            flag("sda_dq", 29, ^(tb_top.sda_dq & sda_driven));
            flag("sdb_dq", 30, ^(tb_top.sdb_dq & sdb_driven));
            flag("usb_data", 31, ^(tb_top.usb_data & usb_driven));
        end
    endtask

    always @(posedge released)
        if (!armed) begin
            armed = 1'b1;
            $display("xcheck: armed at %0.3f ns", $realtime);
        end

    // A change is checked 1 ps later, once its time step has settled, and a
    // slow scan catches a value that went unknown while a check was pending.
    always @(watched)
        if (armed) begin
            #0.001;
            check;
        end

    always #97.1
        if (armed)
            check;

    // fault for the flow's own test: an unknown on one pin
    initial
        if ($test$plusargs("xcheck_fault")) begin
            wait (armed);
            #1000;
            $display("xcheck: forcing phy_mdc unknown at %0.3f ns", $realtime);
            force tb_top.phy_mdc = 1'bx;
        end

    final
        if (armed)
            $display("xcheck: %0d checks, %0d unknown", checks, unknown);
        else
            $display("xcheck: never armed");
endmodule
