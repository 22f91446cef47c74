`include "arouca_defs.vh"

module mem_bridge #(
    parameter INIT_CYCLES      = 12500,
    parameter READ_DELAY       = 6,
    parameter REFRESH_INTERVAL = 960
) (
    input  wire                 core_clk,
    input  wire                 core_rst_n,
    input  wire                 sdram_clk,
    input  wire                 sdram_rst_n,
    input  wire                 quiesce_request,
    output wire                 quiesced,

    input  wire                 fetch_valid,
    output wire                 fetch_ready,
    input  wire [26:0]          fetch_addr,
    input  wire [5:0]           fetch_beats,
    input  wire [`TAG_W-1:0]    fetch_tag,
    output wire                 ret_valid,
    output wire [`TAG_W-1:0]    ret_tag,
    output wire [5:0]           ret_beat,
    output wire [127:0]         ret_data,
    output wire                 ret_error,

    input  wire                 areq_valid,
    output wire                 areq_ready,
    input  wire                 areq_write,
    input  wire [26:0]          areq_addr,
    input  wire [63:0]          areq_data,
    input  wire [3:0]           areq_tag,
    output wire                 arsp_valid,
    output wire [3:0]           arsp_tag,
    output wire [63:0]          arsp_data,
    output wire                 arsp_error,

    input  wire                 hreq_valid,
    output wire                 hreq_ready,
    input  wire                 hreq_write,
    input  wire [26:0]          hreq_addr,
    input  wire [31:0]          hreq_data,
    output wire                 hrsp_valid,
    output wire [31:0]          hrsp_data,
    output wire                 hrsp_error,

    input  wire                 treq_valid,
    output wire                 treq_ready,
    input  wire [26:0]          treq_addr,
    input  wire                 twd_valid,
    output wire                 twd_ready,
    input  wire [127:0]         twd_data,

    output wire [1:0]           sd_clk_en,
    output wire [1:0]           sd_cke,
    output wire [1:0]           sd_cs_n,
    output wire [1:0]           sd_ras_n,
    output wire [1:0]           sd_cas_n,
    output wire [1:0]           sd_we_n,
    output wire [2*2-1:0]       sd_ba,
    output wire [2*13-1:0]      sd_a,
    output wire [2*4-1:0]       sd_dqm,
    output wire [2*32-1:0]      sd_dq_out,
    output wire [1:0]           sd_dq_oe,
    input  wire [2*32-1:0]      sd_dq_in,

    output wire [32*6-1:0]      counters
);

    // reset views across the two domains
    wire sdram_live;
    wire core_live;

    reset_sync core_view  (.clk(core_clk),  .arst_n(sdram_rst_n), .rst_n(sdram_live));
    reset_sync sdram_view (.clk(sdram_clk), .arst_n(core_rst_n),  .rst_n(core_live));

    wire quiesce_seen;

    cdc_sync quiesce_sync (.clk(sdram_clk), .d(quiesce_request), .q(quiesce_seen));

    // core side
    wire [1:0]   cmd_valid;
    wire [1:0]   cmd_ready;
    wire [27:0]  cmd_data;
    wire [1:0]   wdata_valid;
    wire [1:0]   wdata_ready;
    wire [287:0] wdata;
    wire [1:0]   ret_fifo_valid;
    wire [1:0]   ret_fifo_ready;
    wire [255:0] ret_fifo_data;
    wire [1:0]   refresh_toggle;
    wire [1:0]   refresh_sync;
    reg  [1:0]   refresh_last;

    cdc_sync #(.WIDTH(2)) refresh_cross (.clk(core_clk), .d(refresh_toggle), .q(refresh_sync));

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            refresh_last <= 2'b00;
        else
            refresh_last <= refresh_sync;

    membridge_core front (
        .clk(core_clk), .rst_n(core_rst_n), .sdram_live(sdram_live),
        .fetch_valid(fetch_valid), .fetch_ready(fetch_ready), .fetch_addr(fetch_addr),
        .fetch_beats(fetch_beats), .fetch_tag(fetch_tag),
        .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_beat(ret_beat), .ret_data(ret_data),
        .ret_error(ret_error),
        .areq_valid(areq_valid), .areq_ready(areq_ready), .areq_write(areq_write), .areq_addr(areq_addr),
        .areq_data(areq_data), .areq_tag(areq_tag),
        .arsp_valid(arsp_valid), .arsp_tag(arsp_tag), .arsp_data(arsp_data), .arsp_error(arsp_error),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write), .hreq_addr(hreq_addr),
        .hreq_data(hreq_data),
        .hrsp_valid(hrsp_valid), .hrsp_data(hrsp_data), .hrsp_error(hrsp_error),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
        .wdata_valid(wdata_valid), .wdata_ready(wdata_ready), .wdata(wdata),
        .ret_fifo_valid(ret_fifo_valid), .ret_fifo_ready(ret_fifo_ready), .ret_fifo_data(ret_fifo_data),
        .refresh_seen(refresh_sync ^ refresh_last), .counters(counters)
    );

    // one controller and three crossings per device
    wire [1:0] device_quiesced;

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : device
            wire         command_valid;
            wire         command_ready;
            wire [27:0]  command;
            wire         beat_valid;
            wire         beat_ready;
            wire [143:0] beat;
            wire         return_valid;
            wire         return_ready;
            wire [127:0] return_data;
            wire [4:0]   return_free;

            cdc_fifo #(.WIDTH(28), .ADDR_W(4)) command_fifo (
                .wclk(core_clk), .wrst_n(core_rst_n), .wvalid(cmd_valid[d]), .wready(cmd_ready[d]),
                .wdata(cmd_data), .wfree(),
                .rclk(sdram_clk), .rrst_n(sdram_rst_n), .rvalid(command_valid), .rready(command_ready),
                .rdata(command)
            );

            cdc_fifo #(.WIDTH(144), .ADDR_W(4)) write_fifo (
                .wclk(core_clk), .wrst_n(core_rst_n), .wvalid(wdata_valid[d]), .wready(wdata_ready[d]),
                .wdata(wdata[144*d +: 144]), .wfree(),
                .rclk(sdram_clk), .rrst_n(sdram_rst_n), .rvalid(beat_valid), .rready(beat_ready),
                .rdata(beat)
            );

            cdc_fifo #(.WIDTH(128), .ADDR_W(4)) return_fifo (
                .wclk(sdram_clk), .wrst_n(sdram_rst_n), .wvalid(return_valid), .wready(return_ready),
                .wdata(return_data), .wfree(return_free),
                .rclk(core_clk), .rrst_n(core_rst_n), .rvalid(ret_fifo_valid[d]), .rready(ret_fifo_ready[d]),
                .rdata(ret_fifo_data[128*d +: 128])
            );

            sdram_ctrl #(
                .INIT_CYCLES(INIT_CYCLES), .READ_DELAY(READ_DELAY), .REFRESH_INTERVAL(REFRESH_INTERVAL)
            ) control (
                .clk(sdram_clk), .rst_n(sdram_rst_n), .flush(!core_live),
                .quiesce_request(quiesce_seen), .quiesced(device_quiesced[d]),
                .cmd_valid(command_valid), .cmd_ready(command_ready), .cmd_data(command),
                .wdata_valid(beat_valid), .wdata_ready(beat_ready), .wdata(beat),
                .ret_valid(return_valid), .ret_data(return_data),
                .ret_free(return_free),
                .refresh_toggle(refresh_toggle[d]),
                .sd_cke(sd_cke[d]), .sd_cs_n(sd_cs_n[d]), .sd_ras_n(sd_ras_n[d]), .sd_cas_n(sd_cas_n[d]),
                .sd_we_n(sd_we_n[d]), .sd_ba(sd_ba[2*d +: 2]), .sd_a(sd_a[13*d +: 13]),
                .sd_dqm(sd_dqm[4*d +: 4]), .sd_dq_out(sd_dq_out[32*d +: 32]), .sd_dq_oe(sd_dq_oe[d]),
                .sd_dq_in(sd_dq_in[32*d +: 32])
            );
        end
    endgenerate

    // the host port synchronizes this flop into its own domain
    reg both_quiesced;

    always @(posedge sdram_clk or negedge sdram_rst_n)
        if (!sdram_rst_n)
            both_quiesced <= 1'b0;
        else
            both_quiesced <= &device_quiesced;

    assign quiesced  = both_quiesced;
    assign sd_clk_en = 2'b11;

endmodule
