`include "arouca_defs.vh"

module arouca_top #(
    parameter SDRAM_INIT_CYCLES = 12500
) (
    input  wire        clk25,
    input  wire        button_n,
    output wire [2:0]  led,

    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire [3:0]  phy_rst_n,
    input  wire [3:0]  rgmii_rxc,
    input  wire [15:0] rgmii_rxd,
    input  wire [3:0]  rgmii_rx_ctl,
    output wire [3:0]  rgmii_txc,
    output wire [15:0] rgmii_txd,
    output wire [3:0]  rgmii_tx_ctl,

    output wire        sda_clk,
    output wire        sda_cke,
    output wire        sda_cs_n,
    output wire        sda_ras_n,
    output wire        sda_cas_n,
    output wire        sda_we_n,
    output wire [1:0]  sda_ba,
    output wire [12:0] sda_a,
    output wire [3:0]  sda_dqm,
    inout  wire [31:0] sda_dq,

    output wire        sdb_clk,
    output wire        sdb_cke,
    output wire        sdb_cs_n,
    output wire        sdb_ras_n,
    output wire        sdb_cas_n,
    output wire        sdb_we_n,
    output wire [1:0]  sdb_ba,
    output wire [12:0] sdb_a,
    output wire [3:0]  sdb_dqm,
    inout  wire [31:0] sdb_dq,

    input  wire        usb_clk,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n
);

    // clocks and resets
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
    wire [7:0] soft_reset;

    clock_reset u_clock_reset (
        .clk25(clk25), .button_n(button_n), .rx_clk(rgmii_rxc), .host_clk(usb_clk),
        .soft_reset(soft_reset),
        .tx_clk(tx_clk), .core_clk(core_clk), .sdram_clk(sdram_clk),
        .sdram_clk_shift(sdram_clk_shift), .pll_locked(pll_locked),
        .rx_rst_n(rx_rst_n), .tx_rst_n(tx_rst_n), .core_rst_n(core_rst_n),
        .sdram_rst_n(sdram_rst_n), .host_rst_n(host_rst_n)
    );

    // ports
    wire [3:0]      rx_valid;
    wire [3:0]      rx_ready;
    wire [4*32-1:0] rx_data;
    wire [3:0]      rx_last;
    wire [4*2-1:0]  rx_empty;
    wire [3:0]      tx_valid;
    wire [3:0]      tx_ready;
    wire [4*32-1:0] tx_data;
    wire [3:0]      tx_last;
    wire [4*2-1:0]  tx_empty;
    wire [3:0]      tx_room;
    wire [3:0]      link_up;
    wire [32*24-1:0] port_counters;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            rgmii_port #(.PORT(p)) u_port (
                .rgmii_rxc(rgmii_rxc[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]), .rgmii_rx_ctl(rgmii_rx_ctl[p]),
                .rgmii_txc(rgmii_txc[p]), .rgmii_txd(rgmii_txd[4*p +: 4]), .rgmii_tx_ctl(rgmii_tx_ctl[p]),
                .rx_rst_n(rx_rst_n[p]), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
                .core_clk(core_clk), .core_rst_n(core_rst_n),
                .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]), .rx_data(rx_data[32*p +: 32]),
                .rx_last(rx_last[p]), .rx_empty(rx_empty[2*p +: 2]),
                .tx_valid(tx_valid[p]), .tx_ready(tx_ready[p]), .tx_data(tx_data[32*p +: 32]),
                .tx_last(tx_last[p]), .tx_empty(tx_empty[2*p +: 2]), .tx_room(tx_room[p]),
                .link_up(link_up[p]), .counters(port_counters[192*p +: 192])
            );
        end
    endgenerate

    // engine
    wire                fetch_valid;
    wire                fetch_ready;
    wire [26:0]         fetch_addr;
    wire [5:0]          fetch_beats;
    wire [`TAG_W-1:0]   fetch_tag;
    wire                ret_valid;
    wire [`TAG_W-1:0]   ret_tag;
    wire [5:0]          ret_beat;
    wire [127:0]        ret_data;
    wire                ret_error;
    wire                areq_valid;
    wire                areq_ready;
    wire                areq_write;
    wire [26:0]         areq_addr;
    wire [63:0]         areq_data;
    wire [3:0]          areq_tag;
    wire                arsp_valid;
    wire [3:0]          arsp_tag;
    wire [63:0]         arsp_data;
    wire                arsp_error;
    wire [3:0]          atomic_hold;
    wire [4*24-1:0]     atomic_hold_addr;
    wire                treq_valid;
    wire                treq_ready;
    wire [26:0]         treq_addr;
    wire                twd_valid;
    wire                twd_ready;
    wire [127:0]        twd_data;
    wire                tack_valid;
    wire                tack_device;
    wire                tack_error;
    wire                trace_region_open;
    wire                reg_clk;
    wire                reg_clk_en;
    wire                reg_phase;
    wire                reg_req_valid;
    wire                reg_req_ready;
    wire                reg_req_write;
    wire [15:0]         reg_req_addr;
    wire [31:0]         reg_req_wdata;
    wire                reg_rsp_valid;
    wire [31:0]         reg_rsp_rdata;
    wire [32*6-1:0]     mem_counters;
    wire                mdc;
    wire                mdio_out;
    wire                mdio_oe;
    wire                mdio_in;
    wire [3:0]          phy_reset_n;
    wire [1:0]          pll_locked_core;

    cdc_sync #(.WIDTH(2)) u_lock_sync (.clk(core_clk), .d(pll_locked), .q(pll_locked_core));

    // receive, transmit and SDRAM domains seen out of reset from the core
    wire [3:0] rx_live;
    wire       tx_live;
    wire       sdram_live;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_rx_live
            reset_sync u_rx_live (.clk(core_clk), .arst_n(rx_rst_n[r]), .rst_n(rx_live[r]));
        end
    endgenerate

    reset_sync u_tx_live (.clk(core_clk), .arst_n(tx_rst_n), .rst_n(tx_live));
    reset_sync u_sdram_live (.clk(core_clk), .arst_n(sdram_rst_n), .rst_n(sdram_live));

    engine_core u_core (
        .clk(core_clk), .rst_n(core_rst_n),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last), .rx_empty(rx_empty),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last), .tx_empty(tx_empty),
        .tx_room(tx_room), .link_up(link_up), .port_live(rx_live & {4{tx_live && sdram_live}}),
        .mem_live(sdram_live),
        .fetch_valid(fetch_valid), .fetch_ready(fetch_ready), .fetch_addr(fetch_addr),
        .fetch_beats(fetch_beats), .fetch_tag(fetch_tag),
        .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_beat(ret_beat), .ret_data(ret_data),
        .ret_error(ret_error),
        .areq_valid(areq_valid), .areq_ready(areq_ready), .areq_write(areq_write), .areq_addr(areq_addr),
        .areq_data(areq_data), .areq_tag(areq_tag),
        .arsp_valid(arsp_valid), .arsp_tag(arsp_tag), .arsp_data(arsp_data), .arsp_error(arsp_error),
        .atomic_hold(atomic_hold), .atomic_hold_addr(atomic_hold_addr),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .tack_valid(tack_valid), .tack_device(tack_device), .tack_error(tack_error),
        .trace_region_open(trace_region_open),
        .reg_clk(reg_clk), .reg_clk_en(reg_clk_en), .reg_phase(reg_phase),
        .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req_write(reg_req_write),
        .reg_req_addr(reg_req_addr), .reg_req_wdata(reg_req_wdata),
        .reg_rsp_valid(reg_rsp_valid), .reg_rsp_rdata(reg_rsp_rdata),
        .status({24'd0, link_up, 2'd0, pll_locked_core}),
        .port_counters(port_counters), .mem_counters(mem_counters),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in), .phy_reset_n(phy_reset_n)
    );

    // host memory bridge
    wire        hreq_valid;
    wire        hreq_ready;
    wire        hreq_write;
    wire [26:0] hreq_addr;
    wire [31:0] hreq_data;
    wire        hrsp_valid;
    wire [31:0] hrsp_data;
    wire        hrsp_error;
    wire        sdram_quiesce;
    wire        sdram_quiesced;
    wire [1:0]  sd_clk_en;
    wire [1:0]  sd_cke;
    wire [1:0]  sd_cs_n;
    wire [1:0]  sd_ras_n;
    wire [1:0]  sd_cas_n;
    wire [1:0]  sd_we_n;
    wire [3:0]  sd_ba;
    wire [25:0] sd_a;
    wire [7:0]  sd_dqm;
    wire [63:0] sd_dq_out;
    wire [1:0]  sd_dq_oe_ahead;
    wire [7:0]  sd_dq_oe;
    wire [63:0] sd_dq_in;

    mem_bridge #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) u_mem (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
        .quiesce_request(sdram_quiesce), .quiesced(sdram_quiesced),
        .fetch_valid(fetch_valid), .fetch_ready(fetch_ready), .fetch_addr(fetch_addr),
        .fetch_beats(fetch_beats), .fetch_tag(fetch_tag),
        .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_beat(ret_beat), .ret_data(ret_data),
        .ret_error(ret_error),
        .areq_valid(areq_valid), .areq_ready(areq_ready), .areq_write(areq_write), .areq_addr(areq_addr),
        .areq_data(areq_data), .areq_tag(areq_tag),
        .arsp_valid(arsp_valid), .arsp_tag(arsp_tag), .arsp_data(arsp_data), .arsp_error(arsp_error),
        .atomic_hold(atomic_hold), .atomic_hold_addr(atomic_hold_addr),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write), .hreq_addr(hreq_addr),
        .hreq_data(hreq_data), .hrsp_valid(hrsp_valid), .hrsp_data(hrsp_data), .hrsp_error(hrsp_error),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .tack_valid(tack_valid), .tack_device(tack_device), .tack_error(tack_error),
        .trace_region_open(trace_region_open),
        .sd_clk_en(sd_clk_en), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n),
        .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm),
        .sd_dq_out(sd_dq_out), .sd_dq_oe_ahead(sd_dq_oe_ahead), .sd_dq_in(sd_dq_in),
        .counters(mem_counters)
    );

    // sdram pins
    wire [31:0] sda_dq_released;
    wire [31:0] sdb_dq_released;

    io_out_ddr u_sda_clk (.clk(sdram_clk_shift), .d_rise(sd_clk_en[0]), .d_fall(1'b0), .pad(sda_clk));
    io_out_ddr u_sdb_clk (.clk(sdram_clk_shift), .d_rise(sd_clk_en[1]), .d_fall(1'b0), .pad(sdb_clk));

    io_out_reg                u_sda_cke   (.clk(sdram_clk), .d(sd_cke[0]),   .pad(sda_cke));
    io_out_reg #(.IDLE(1'b1)) u_sda_cs_n  (.clk(sdram_clk), .d(sd_cs_n[0]),  .pad(sda_cs_n));
    io_out_reg #(.IDLE(1'b1)) u_sda_ras_n (.clk(sdram_clk), .d(sd_ras_n[0]), .pad(sda_ras_n));
    io_out_reg #(.IDLE(1'b1)) u_sda_cas_n (.clk(sdram_clk), .d(sd_cas_n[0]), .pad(sda_cas_n));
    io_out_reg #(.IDLE(1'b1)) u_sda_we_n  (.clk(sdram_clk), .d(sd_we_n[0]),  .pad(sda_we_n));
    io_out_reg                u_sdb_cke   (.clk(sdram_clk), .d(sd_cke[1]),   .pad(sdb_cke));
    io_out_reg #(.IDLE(1'b1)) u_sdb_cs_n  (.clk(sdram_clk), .d(sd_cs_n[1]),  .pad(sdb_cs_n));
    io_out_reg #(.IDLE(1'b1)) u_sdb_ras_n (.clk(sdram_clk), .d(sd_ras_n[1]), .pad(sdb_ras_n));
    io_out_reg #(.IDLE(1'b1)) u_sdb_cas_n (.clk(sdram_clk), .d(sd_cas_n[1]), .pad(sdb_cas_n));
    io_out_reg #(.IDLE(1'b1)) u_sdb_we_n  (.clk(sdram_clk), .d(sd_we_n[1]),  .pad(sdb_we_n));

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_sd_ba
            io_out_reg u_sda (.clk(sdram_clk), .d(sd_ba[b]),   .pad(sda_ba[b]));
            io_out_reg u_sdb (.clk(sdram_clk), .d(sd_ba[2+b]), .pad(sdb_ba[b]));
        end
        for (b = 0; b < 13; b = b + 1) begin : g_sd_a
            io_out_reg u_sda (.clk(sdram_clk), .d(sd_a[b]),    .pad(sda_a[b]));
            io_out_reg u_sdb (.clk(sdram_clk), .d(sd_a[13+b]), .pad(sdb_a[b]));
        end
        for (b = 0; b < 4; b = b + 1) begin : g_sd_dqm
            io_out_reg u_sda (.clk(sdram_clk), .d(sd_dqm[b]),   .pad(sda_dqm[b]));
            io_out_reg u_sdb (.clk(sdram_clk), .d(sd_dqm[4+b]), .pad(sdb_dqm[b]));
        end
        for (b = 0; b < 4; b = b + 1) begin : g_sd_lane
            io_enable_copy u_sda (.clk(sdram_clk), .rst_n(sdram_rst_n), .d(sd_dq_oe_ahead[0]), .q(sd_dq_oe[b]));
            io_enable_copy u_sdb (.clk(sdram_clk), .rst_n(sdram_rst_n), .d(sd_dq_oe_ahead[1]), .q(sd_dq_oe[4+b]));
        end
        for (b = 0; b < 32; b = b + 1) begin : g_sd_dq
            io_bidir_reg u_sda (.clk(sdram_clk), .pad(sda_dq[b]), .d(sd_dq_out[b]),
                                .oe(sd_dq_oe[b / 8]), .q(sd_dq_in[b]), .released(sda_dq_released[b]));
            io_bidir_reg u_sdb (.clk(sdram_clk), .pad(sdb_dq[b]), .d(sd_dq_out[32+b]),
                                .oe(sd_dq_oe[4 + b / 8]), .q(sd_dq_in[32+b]), .released(sdb_dq_released[b]));
        end
    endgenerate

    // host port
    wire [7:0] ft_data_in;
    wire [7:0] ft_data_out;
    wire       ft_data_oe;
    wire       ft_rxf_n;
    wire       ft_txe_n;
    wire       ft_rd_n;
    wire       ft_wr_n;
    wire       ft_oe_n;
    wire       ft_siwu_n;
    wire [7:0] usb_data_released;

    usb_host_port u_host (
        .host_clk(usb_clk), .host_rst_n(host_rst_n),
        .ft_data_in(ft_data_in), .ft_data_out(ft_data_out), .ft_data_oe(ft_data_oe),
        .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n), .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n),
        .ft_oe_n(ft_oe_n), .ft_siwu_n(ft_siwu_n),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_clk_en(reg_clk_en),
        .reg_phase(reg_phase),
        .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req_write(reg_req_write),
        .reg_req_addr(reg_req_addr), .reg_req_wdata(reg_req_wdata),
        .reg_rsp_valid(reg_rsp_valid), .reg_rsp_rdata(reg_rsp_rdata),
        .mw_valid(hreq_valid), .mw_ready(hreq_ready), .mw_write(hreq_write), .mw_addr(hreq_addr),
        .mw_wdata(hreq_data), .mw_rsp_valid(hrsp_valid), .mw_rsp_data(hrsp_data),
        .mw_rsp_error(hrsp_error),
        .soft_reset(soft_reset), .sdram_quiesce(sdram_quiesce), .sdram_quiesced(sdram_quiesced)
    );

    // usb pins
    // the input delay of 88 taps gives the FIFO inputs their hold margin
    io_in_reg #(.DELAY_MODE("USER_DEFINED"), .DELAY_VALUE(88)) u_usb_rxf_n (.clk(usb_clk), .pad(usb_rxf_n), .q(ft_rxf_n));
    io_in_reg #(.DELAY_MODE("USER_DEFINED"), .DELAY_VALUE(88)) u_usb_txe_n (.clk(usb_clk), .pad(usb_txe_n), .q(ft_txe_n));
    io_out_reg #(.IDLE(1'b1)) u_usb_rd_n   (.clk(usb_clk), .d(ft_rd_n),   .pad(usb_rd_n));
    io_out_reg #(.IDLE(1'b1)) u_usb_wr_n   (.clk(usb_clk), .d(ft_wr_n),   .pad(usb_wr_n));
    io_out_reg #(.IDLE(1'b1)) u_usb_oe_n   (.clk(usb_clk), .d(ft_oe_n),   .pad(usb_oe_n));
    io_out_reg #(.IDLE(1'b1)) u_usb_siwu_n (.clk(usb_clk), .d(ft_siwu_n), .pad(usb_siwu_n));

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_usb_data
            io_bidir_reg #(.DELAY_MODE("USER_DEFINED"), .DELAY_VALUE(88)) u_data (
                .clk(usb_clk), .pad(usb_data[b]), .d(ft_data_out[b]), .oe(ft_data_oe), .q(ft_data_in[b]),
                .released(usb_data_released[b])
            );
        end
    endgenerate

    // phy management pins
    wire mdio_released;

    io_out_reg   u_phy_mdc  (.clk(core_clk), .d(mdc), .pad(phy_mdc));
    io_bidir_reg u_phy_mdio (.clk(core_clk), .pad(phy_mdio), .d(mdio_out), .oe(mdio_oe), .q(mdio_in),
                            .released(mdio_released));

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_phy_rst
            io_out_reg #(.IDLE(1'b1)) u_rst (.clk(core_clk), .d(phy_reset_n[b]), .pad(phy_rst_n[b]));
        end
    endgenerate

    // status leds
    reg [24:0] heartbeat;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            heartbeat <= 25'd0;
        else
            heartbeat <= heartbeat + 25'd1;

    io_out_reg u_led_lock (.clk(core_clk), .d(&pll_locked_core), .pad(led[0]));
    io_out_reg u_led_link (.clk(core_clk), .d(&link_up), .pad(led[1]));
    io_out_reg u_led_beat (.clk(core_clk), .d(heartbeat[24]), .pad(led[2]));

endmodule
