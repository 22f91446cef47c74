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
    input  wire [3:0]           atomic_hold,
    input  wire [4*24-1:0]      atomic_hold_addr,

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
    output wire                 tack_valid,
    output wire                 tack_device,
    output wire                 tack_error,
    input  wire                 trace_region_open,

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
    output wire [1:0]           sd_dq_oe_ahead,
    input  wire [2*32-1:0]      sd_dq_in,

    output wire [32*6-1:0]      counters
);

    // Each pin signal passes through OUT_STAGES registers on its way out and
    // IN_STAGES on its way in, so that a controller placed near its crossings
    // can reach a bank on the far side of the device. The controller's read
    // delay counts them.
    localparam OUT_STAGES = 2;
    localparam IN_STAGES  = 1;

    // The core view of the SDRAM reset. Each controller has its own views of
    // the core reset and of the quiesce request, whose two spare stages let
    // the placer carry it from the host port to a controller at the edge.
    wire sdram_live;

    reset_sync #(.SYNC_ASSERT(1)) core_view (.clk(core_clk), .arst_n(sdram_rst_n), .rst_n(sdram_live));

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
    reg          refresh_armed;

    cdc_sync #(.WIDTH(2)) refresh_cross (.clk(core_clk), .d(refresh_toggle), .q(refresh_sync));

    // the toggles survive both resets, so the first cycle after a core reset
    // compares against a cleared refresh_last and is not counted
    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            refresh_last  <= 2'b00;
            refresh_armed <= 1'b0;
        end else begin
            refresh_last  <= refresh_sync;
            refresh_armed <= 1'b1;
        end

    membridge_core front (
        .clk(core_clk), .rst_n(core_rst_n), .sdram_live(sdram_live),
        .fetch_valid(fetch_valid), .fetch_ready(fetch_ready), .fetch_addr(fetch_addr),
        .fetch_beats(fetch_beats), .fetch_tag(fetch_tag),
        .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_beat(ret_beat), .ret_data(ret_data),
        .ret_error(ret_error),
        .areq_valid(areq_valid), .areq_ready(areq_ready), .areq_write(areq_write), .areq_addr(areq_addr),
        .areq_data(areq_data), .areq_tag(areq_tag),
        .arsp_valid(arsp_valid), .arsp_tag(arsp_tag), .arsp_data(arsp_data), .arsp_error(arsp_error),
        .atomic_hold(atomic_hold), .atomic_hold_addr(atomic_hold_addr),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write), .hreq_addr(hreq_addr),
        .hreq_data(hreq_data),
        .hrsp_valid(hrsp_valid), .hrsp_data(hrsp_data), .hrsp_error(hrsp_error),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .tack_valid(tack_valid), .tack_device(tack_device), .tack_error(tack_error),
        .trace_region_open(trace_region_open),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
        .wdata_valid(wdata_valid), .wdata_ready(wdata_ready), .wdata(wdata),
        .ret_fifo_valid(ret_fifo_valid), .ret_fifo_ready(ret_fifo_ready), .ret_fifo_data(ret_fifo_data),
        .refresh_seen((refresh_sync ^ refresh_last) & {2{refresh_armed}}), .counters(counters)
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

            cdc_fifo #(.WIDTH(128), .ADDR_W(4), .STAGED_WRITE(1)) return_fifo (
                .wclk(sdram_clk), .wrst_n(sdram_rst_n), .wvalid(return_valid), .wready(return_ready),
                .wdata(return_data), .wfree(return_free),
                .rclk(core_clk), .rrst_n(core_rst_n), .rvalid(ret_fifo_valid[d]), .rready(ret_fifo_ready[d]),
                .rdata(ret_fifo_data[128*d +: 128])
            );

            wire         core_live;
            wire         lane_live;
            wire         quiesce_seen;

            reset_sync #(.SYNC_ASSERT(1)) sdram_view (.clk(sdram_clk), .arst_n(core_rst_n), .rst_n(core_live));
            reset_sync #(.SYNC_ASSERT(1)) lane_view  (.clk(sdram_clk), .arst_n(core_rst_n), .rst_n(lane_live));
            cdc_sync #(.STAGES(4)) quiesce_sync (.clk(sdram_clk), .d(quiesce_request), .q(quiesce_seen));

            wire         pin_cke;
            wire         pin_cs_n;
            wire         pin_ras_n;
            wire         pin_cas_n;
            wire         pin_we_n;
            wire [1:0]   pin_ba;
            wire [12:0]  pin_a;
            wire [3:0]   pin_dqm;
            wire [31:0]  pin_dq_out;
            wire         pin_dq_oe;
            wire [31:0]  pin_dq_in;

            sdram_ctrl #(
                .INIT_CYCLES(INIT_CYCLES), .READ_DELAY(READ_DELAY + OUT_STAGES + IN_STAGES),
                .REFRESH_INTERVAL(REFRESH_INTERVAL)
            ) control (
                .clk(sdram_clk), .rst_n(sdram_rst_n), .flush(!core_live), .lane_flush(!lane_live),
                .quiesce_request(quiesce_seen), .quiesced(device_quiesced[d]),
                .cmd_valid(command_valid), .cmd_ready(command_ready), .cmd_data(command),
                .wdata_valid(beat_valid), .wdata_ready(beat_ready), .wdata(beat),
                .ret_valid(return_valid), .ret_data(return_data),
                .ret_free(return_free),
                .sd_cke(pin_cke), .sd_cs_n(pin_cs_n), .sd_ras_n(pin_ras_n), .sd_cas_n(pin_cas_n),
                .sd_we_n(pin_we_n), .sd_ba(pin_ba), .sd_a(pin_a),
                .sd_dqm(pin_dqm), .sd_dq_out(pin_dq_out), .sd_dq_oe(pin_dq_oe),
                .sd_dq_in(pin_dq_in)
            );

            // pin pipelines, which reset to the idle pin levels with the controller
            sdram_delay #(.WIDTH(56), .STAGES(OUT_STAGES), .RESET({1'b0, 4'hf, 32'd0, 4'hf, 13'd0, 2'd0}))
            outward (
                .clk(sdram_clk), .rst_n(sdram_rst_n),
                .d({pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_out, pin_dqm, pin_a, pin_ba}),
                .q({sd_cke[d], sd_cs_n[d], sd_ras_n[d], sd_cas_n[d], sd_we_n[d],
                    sd_dq_out[32*d +: 32], sd_dqm[4*d +: 4], sd_a[13*d +: 13], sd_ba[2*d +: 2]})
            );

            // The DQ enable leaves a stage early, because its last stage is
            // one copy per byte lane beside the pads (io_enable_copy).
            sdram_delay #(.WIDTH(1), .STAGES(OUT_STAGES - 1)) enable_lane (
                .clk(sdram_clk), .rst_n(sdram_rst_n), .d(pin_dq_oe), .q(sd_dq_oe_ahead[d])
            );

            // Auto refreshes are counted as they leave the pin pipeline, so a
            // refresh that a reset clears from the pipeline is not counted. The
            // toggle has no reset and keeps its value through sdram_rst_n.
            /* verilator lint_off PROCASSINIT */
            reg refresh_flip = 1'b0;
            /* verilator lint_on PROCASSINIT */

            always @(posedge sdram_clk)
                if (sd_cke[d] && !sd_cs_n[d] && !sd_ras_n[d] && !sd_cas_n[d] && sd_we_n[d])
                    refresh_flip <= !refresh_flip;

            assign refresh_toggle[d] = refresh_flip;

            sdram_delay #(.WIDTH(32), .STAGES(IN_STAGES), .RESET(32'd0)) inward (
                .clk(sdram_clk), .rst_n(sdram_rst_n), .d(sd_dq_in[32*d +: 32]), .q(pin_dq_in)
            );
        end
    endgenerate

    // The host port synchronizes this flop into its own domain. It waits for
    // the self-refresh commands to pass the pin pipelines.
    sdram_delay #(.WIDTH(1), .STAGES(OUT_STAGES + 1)) quiesce_report (
        .clk(sdram_clk), .rst_n(sdram_rst_n), .d(&device_quiesced), .q(quiesced)
    );

    assign sd_clk_en = 2'b11;

endmodule

module sdram_delay #(
    parameter             WIDTH = 1,
    parameter             STAGES = 1,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);
    // simulation starts the stages at their reset value, as the device
    // does after configuration
    /* verilator lint_off PROCASSINIT */
    reg [WIDTH*STAGES-1:0] stages = {STAGES{RESET}};
    /* verilator lint_on PROCASSINIT */

    wire [WIDTH*(STAGES+1)-1:0] shifted = {stages, d};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stages <= {STAGES{RESET}};
        else
            stages <= shifted[WIDTH*STAGES-1:0];

    assign q = stages[WIDTH*STAGES-1 -: WIDTH];
endmodule
