`timescale 1ns/1ps
`include "arouca_defs.vh"

module tb_top;

    reg         clk25;
    reg         button_n;
    wire [2:0]  led;
    wire        phy_mdc;
    wire        phy_mdio;
    wire [3:0]  phy_rst_n;
    wire [3:0]  rgmii_rxc;
    wire [15:0] rgmii_rxd;
    wire [3:0]  rgmii_rx_ctl;
    wire [3:0]  rgmii_txc;
    wire [15:0] rgmii_txd;
    wire [3:0]  rgmii_tx_ctl;

    wire        sda_clk;
    wire        sda_cke;
    wire        sda_cs_n;
    wire        sda_ras_n;
    wire        sda_cas_n;
    wire        sda_we_n;
    wire [1:0]  sda_ba;
    wire [12:0] sda_a;
    wire [3:0]  sda_dqm;
    wire [31:0] sda_dq;

    wire        sdb_clk;
    wire        sdb_cke;
    wire        sdb_cs_n;
    wire        sdb_ras_n;
    wire        sdb_cas_n;
    wire        sdb_we_n;
    wire [1:0]  sdb_ba;
    wire [12:0] sdb_a;
    wire [3:0]  sdb_dqm;
    wire [31:0] sdb_dq;

    wire        usb_clk;
    wire [7:0]  usb_data;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;
    wire        usb_siwu_n;

    pullup (phy_mdio);

    arouca_top #(
        .SDRAM_INIT_CYCLES(200)
    ) dut (
        .clk25(clk25), .button_n(button_n), .led(led),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n),
        .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .sda_clk(sda_clk), .sda_cke(sda_cke), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n),
        .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n), .sda_ba(sda_ba), .sda_a(sda_a),
        .sda_dqm(sda_dqm), .sda_dq(sda_dq),
        .sdb_clk(sdb_clk), .sdb_cke(sdb_cke), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n),
        .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n), .sdb_ba(sdb_ba), .sdb_a(sdb_a),
        .sdb_dqm(sdb_dqm), .sdb_dq(sdb_dq),
        .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
    );

    rgmii_phy_model #(.PORT(0)) u_phy0 (
        .rxc(rgmii_rxc[0]), .rxd(rgmii_rxd[3:0]), .rx_ctl(rgmii_rx_ctl[0]),
        .txc(rgmii_txc[0]), .txd(rgmii_txd[3:0]), .tx_ctl(rgmii_tx_ctl[0])
    );
    rgmii_phy_model #(.PORT(1)) u_phy1 (
        .rxc(rgmii_rxc[1]), .rxd(rgmii_rxd[7:4]), .rx_ctl(rgmii_rx_ctl[1]),
        .txc(rgmii_txc[1]), .txd(rgmii_txd[7:4]), .tx_ctl(rgmii_tx_ctl[1])
    );
    rgmii_phy_model #(.PORT(2)) u_phy2 (
        .rxc(rgmii_rxc[2]), .rxd(rgmii_rxd[11:8]), .rx_ctl(rgmii_rx_ctl[2]),
        .txc(rgmii_txc[2]), .txd(rgmii_txd[11:8]), .tx_ctl(rgmii_tx_ctl[2])
    );
    rgmii_phy_model #(.PORT(3)) u_phy3 (
        .rxc(rgmii_rxc[3]), .rxd(rgmii_rxd[15:12]), .rx_ctl(rgmii_rx_ctl[3]),
        .txc(rgmii_txc[3]), .txd(rgmii_txd[15:12]), .tx_ctl(rgmii_tx_ctl[3])
    );

    usb_fifo_model u_usb (
        .clkout(usb_clk), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
        .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
    );

    // the design holds off the devices far shorter than a real part needs; the
    // traces and I/O buffers add 2.5 ns towards the devices and 1.0 ns back

    wire        a_dev_clk, a_dev_cke, a_dev_cs_n, a_dev_ras_n, a_dev_cas_n, a_dev_we_n;
    wire [1:0]  a_dev_ba;
    wire [12:0] a_dev_a;
    wire [3:0]  a_dev_dqm;
    assign #(2.5) a_dev_clk = sda_clk;
    assign #(2.5) a_dev_cke = sda_cke;
    assign #(2.5) a_dev_cs_n = sda_cs_n;
    assign #(2.5) a_dev_ras_n = sda_ras_n;
    assign #(2.5) a_dev_cas_n = sda_cas_n;
    assign #(2.5) a_dev_we_n = sda_we_n;
    assign #(2.5) a_dev_ba = sda_ba;
    assign #(2.5) a_dev_a = sda_a;
    assign #(2.5) a_dev_dqm = sda_dqm;
    sdram_model #(.DEVICE(0), .POWERUP_NS(1000.0), .BOARD_NS(1.0)) u_sdram_a (
        .clk(a_dev_clk), .cke(a_dev_cke), .cs_n(a_dev_cs_n), .ras_n(a_dev_ras_n), .cas_n(a_dev_cas_n),
        .we_n(a_dev_we_n), .ba(a_dev_ba), .a(a_dev_a), .dqm(a_dev_dqm), .dq(sda_dq)
    );

    wire        b_dev_clk, b_dev_cke, b_dev_cs_n, b_dev_ras_n, b_dev_cas_n, b_dev_we_n;
    wire [1:0]  b_dev_ba;
    wire [12:0] b_dev_a;
    wire [3:0]  b_dev_dqm;
    assign #(2.5) b_dev_clk = sdb_clk;
    assign #(2.5) b_dev_cke = sdb_cke;
    assign #(2.5) b_dev_cs_n = sdb_cs_n;
    assign #(2.5) b_dev_ras_n = sdb_ras_n;
    assign #(2.5) b_dev_cas_n = sdb_cas_n;
    assign #(2.5) b_dev_we_n = sdb_we_n;
    assign #(2.5) b_dev_ba = sdb_ba;
    assign #(2.5) b_dev_a = sdb_a;
    assign #(2.5) b_dev_dqm = sdb_dqm;
    sdram_model #(.DEVICE(1), .POWERUP_NS(1000.0), .BOARD_NS(1.0)) u_sdram_b (
        .clk(b_dev_clk), .cke(b_dev_cke), .cs_n(b_dev_cs_n), .ras_n(b_dev_ras_n), .cas_n(b_dev_cas_n),
        .we_n(b_dev_we_n), .ba(b_dev_ba), .a(b_dev_a), .dqm(b_dev_dqm), .dq(sdb_dq)
    );

    // Synthesis keeps only the buffered, active-high core and SDRAM resets,
    // so a netlist build watches those.
`ifdef NETLIST
    wire core_running = ~dut.u_clock_reset.core_rst_global;
    wire sdram_running = ~dut.u_clock_reset.sdram_rst_global;
`else
    wire core_running = dut.core_rst_n;
    wire sdram_running = dut.sdram_rst_n;
`endif

    // synthesis flattens the core, so a netlist build has no monitor
`ifndef NETLIST
    core_monitor u_monitor (
        .clk(dut.u_core.clk),
        .rst_n(dut.u_core.rst_n),
        .hdr_valid(dut.u_core.u_validator.hdr_valid),
        .hdr_ready(dut.u_core.u_validator.hdr_ready),
        .hdr(dut.u_core.u_validator.hdr),
        .cmd_valid(dut.u_core.u_validator.cmd_valid),
        .cmd(dut.u_core.u_validator.cmd),
        .atm_valid(dut.u_core.u_validator.atm_valid),
        .atm(dut.u_core.u_validator.atm),
        .fetch_valid(dut.u_core.u_scheduler.fetch_valid),
        .fetch_ready(dut.u_core.u_scheduler.fetch_ready),
        .fetch_addr(dut.u_core.u_scheduler.fetch_addr),
        .fetch_beats(dut.u_core.u_scheduler.fetch_beats),
        .fetch_tag(dut.u_core.u_scheduler.fetch_tag),
        .pkt_valid(dut.u_core.u_scheduler.pkt_valid),
        .pkt_ready(dut.u_core.u_scheduler.pkt_ready),
        .pkt(dut.u_core.u_scheduler.pkt),
        .port_clear(dut.u_core.u_scheduler.port_clear),
        .gate_on(dut.u_core.gate_on),
        .gate_outputs({
            dut.u_core.treq_valid | dut.u_core.twd_valid,
            dut.u_core.res_valid | dut.u_core.areq_valid | dut.u_core.atm_credit_return,
            dut.u_core.pkt_ready[3] | dut.u_core.tx_valid[3] | (|dut.u_core.slot_release[3*`SLOTS +: `SLOTS]),
            dut.u_core.pkt_ready[2] | dut.u_core.tx_valid[2] | (|dut.u_core.slot_release[2*`SLOTS +: `SLOTS]),
            dut.u_core.pkt_ready[1] | dut.u_core.tx_valid[1] | (|dut.u_core.slot_release[1*`SLOTS +: `SLOTS]),
            dut.u_core.pkt_ready[0] | dut.u_core.tx_valid[0] | (|dut.u_core.slot_release[0 +: `SLOTS]),
            dut.u_core.rx_ready[3] | dut.u_core.hdr_valid[3],
            dut.u_core.rx_ready[2] | dut.u_core.hdr_valid[2],
            dut.u_core.rx_ready[1] | dut.u_core.hdr_valid[1],
            dut.u_core.rx_ready[0] | dut.u_core.hdr_valid[0]
        }),
        .load_into_full(dut.u_core.u_scheduler.pkt_load && dut.u_core.u_scheduler.pkt_full[dut.u_core.u_scheduler.op_port]),
        .early_check(dut.u_core.u_validator.even ? dut.u_core.u_validator.source_valid[4:0] : 5'd0),
        .early_locked(dut.u_core.u_validator.locked_early),
        .direct_locked(dut.u_core.u_validator.source_locked[4:0]),
        .early_held(dut.u_core.u_validator.qpc_held_early),
        .direct_held(dut.u_core.u_validator.qpc_op == 3'd1 && dut.u_core.u_validator.qpc_qp_held)
    );
`endif

    initial begin
        clk25 = 1'b0;
        forever #20 clk25 = ~clk25;
    end

    initial begin
        button_n = 1'b0;
        #200 button_n = 1'b1;
    end

`include "wire.vh"
`include "reference.vh"
`include "requester.vh"

    // frames from the design, in arrival order per port
    integer frames_taken [0:3];

    initial begin : taken_init
        integer p;
        for (p = 0; p < 4; p = p + 1)
            frames_taken[p] = 0;
    end

    function integer frames_of(input integer port);
        case (port)
            0: frames_of = u_phy0.rx_frames;
            1: frames_of = u_phy1.rx_frames;
            2: frames_of = u_phy2.rx_frames;
            default: frames_of = u_phy3.rx_frames;
        endcase
    endfunction

    task copy_frame(input integer port, input integer slot);
        integer n;
        begin
            case (port)
                0: begin
                    rx_length = u_phy0.rx_length[slot];
                    for (n = 0; n < rx_length; n = n + 1) rx_frame[n] = u_phy0.rx_buffer[slot * 2048 + n];
                end
                1: begin
                    rx_length = u_phy1.rx_length[slot];
                    for (n = 0; n < rx_length; n = n + 1) rx_frame[n] = u_phy1.rx_buffer[slot * 2048 + n];
                end
                2: begin
                    rx_length = u_phy2.rx_length[slot];
                    for (n = 0; n < rx_length; n = n + 1) rx_frame[n] = u_phy2.rx_buffer[slot * 2048 + n];
                end
                default: begin
                    rx_length = u_phy3.rx_length[slot];
                    for (n = 0; n < rx_length; n = n + 1) rx_frame[n] = u_phy3.rx_buffer[slot * 2048 + n];
                end
            endcase
        end
    endtask

    // a response that a test drops here counts as lost on the wire
    task take_frames(input integer port);
        reg [23:0] qpn;
        integer qp;
        begin
            while (frames_taken[port] < frames_of(port)) begin
                copy_frame(port, frames_taken[port] % 8);
                frames_taken[port] = frames_taken[port] + 1;
                qpn = {rx_frame[47], rx_frame[48], rx_frame[49]};
                qp = (qpn - 24'h001000) / 7;
                if (case_mode && qp == case_qp)
                    note_case_response;
                if (case_mode && qp == case_qp && {rx_frame[51], rx_frame[52], rx_frame[53]} == drop_response_psn) begin
                    drop_response_psn = -1;
                    port_frames[port] = port_frames[port] + 1;
                end else if (case_mode && qp == case_qp &&
                             {rx_frame[51], rx_frame[52], rx_frame[53]} == dup_response_psn) begin
                    dup_response_psn = -1;
                    handle_frame(port);
                    handle_frame(port);
                end else if (qp >= 0 && qp < QPS && qp_lose_response[qp] >= 0 &&
                    {rx_frame[51], rx_frame[52], rx_frame[53]} == qp_lose_response[qp]) begin
                    qp_lose_response[qp] = -1;
                    port_frames[port] = port_frames[port] + 1;
                end else begin
                    handle_frame(port);
                end
            end
        end
    endtask

    always @(u_phy0.rx_frames or u_phy1.rx_frames or u_phy2.rx_frames or u_phy3.rx_frames) begin : take_all
        integer p;
        for (p = 0; p < 4; p = p + 1)
            take_frames(p);
    end

    // no unknown control output once the design is out of reset
    wire [85:0] control_pins = {
        led, phy_mdc, phy_rst_n, rgmii_txc, rgmii_txd, rgmii_tx_ctl,
        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_ba, sda_a, sda_dqm,
        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_ba, sdb_a, sdb_dqm,
        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
    };
    reg     pins_armed;
    integer unknown_pins;

    initial begin
        pins_armed = 1'b0;
        unknown_pins = 0;
    end

    always #7.3 begin
        if (pins_armed && ^control_pins === 1'bx) begin
            unknown_pins = unknown_pins + 1;
            if (unknown_pins <= 4)
                $display("FAIL %0t: unknown control output %b", $realtime, control_pins);
        end
    end

    initial begin
        #0;
        forever begin
            #1000;
            scan_qps;
        end
    end

`ifdef TB_BREAK_GRAY
    // two bits of one gray pointer flipped at once, to show the crossing check firing
    reg [10:0] gray_jump;

    initial begin
        #20000;
        gray_jump = dut.g_port[0].u_port.rx_bridge.frame_fifo.wptr_gray ^ 11'd3;
        force dut.g_port[0].u_port.rx_bridge.frame_fifo.wptr_gray = gray_jump;
    end
`endif

`include "host.vh"
`include "cases.vh"
`include "tests.vh"

endmodule
