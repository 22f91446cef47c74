module rgmii_rx_bridge (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire        frame_start,
    input  wire        data_valid,
    input  wire [7:0]  data_byte,
    input  wire        frame_end,
    input  wire        frame_good,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        hold,
    output wire        presenting,

    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,
    output wire        rx_last,
    output wire [1:0]  rx_empty,

    output reg         count_good,
    output reg         count_bad,
    output reg  [13:0] count_drops
);
    localparam [1:0] KIND_NONE    = 2'd0;
    localparam [1:0] KIND_COMMIT  = 2'd1;
    localparam [1:0] KIND_DISCARD = 2'd2;

    // room for the longest frame (1,518 bytes without FCS) and its last word
    localparam [10:0] RESERVE = 11'd384;

    // crossings
    reg         crossing_rst_n;
    wire        rx_alive;

    reg         data_wvalid;
    reg  [34:0] data_wdata;
    wire        data_wready;
    wire [10:0] data_wfree;
    wire        data_rvalid;
    wire        data_rready;
    wire [34:0] data_rdata;

    reg         status_wvalid;
    reg  [15:0] status_wdata;
    wire        status_wready;
    wire [4:0]  status_wfree;
    wire        status_rvalid;
    wire        status_rready;
    wire [15:0] status_rdata;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            crossing_rst_n <= 1'b0;
        else
            crossing_rst_n <= !hold;
    end

    reset_sync #(.SYNC_ASSERT(1)) rx_reset_seen (.clk(core_clk), .arst_n(rx_rst_n), .rst_n(rx_alive));

    cdc_fifo #(.WIDTH(35), .ADDR_W(10)) frame_fifo (
        .wclk(rx_clk), .wrst_n(rx_rst_n), .wvalid(data_wvalid), .wready(data_wready),
        .wdata(data_wdata), .wfree(data_wfree),
        .rclk(core_clk), .rrst_n(crossing_rst_n), .rvalid(data_rvalid), .rready(data_rready),
        .rdata(data_rdata)
    );

    cdc_fifo #(.WIDTH(16), .ADDR_W(4)) status_fifo (
        .wclk(rx_clk), .wrst_n(rx_rst_n), .wvalid(status_wvalid), .wready(status_wready),
        .wdata(status_wdata), .wfree(status_wfree),
        .rclk(core_clk), .rrst_n(crossing_rst_n), .rvalid(status_rvalid), .rready(status_rready),
        .rdata(status_rdata)
    );

    // frame writer
    localparam W_IDLE  = 2'd0;
    localparam W_FRAME = 2'd1;
    localparam W_SKIP  = 2'd2;

    reg  [1:0]  w_state;
    reg  [31:0] word;
    reg  [2:0]  fill;
    reg  [13:0] pending_drops;
    reg         drops_waiting;
    reg         room;

    // one clock old, which is safe because the last writes of a frame land
    // at least twenty clocks before the next frame starts
    always @(posedge rx_clk)
        room <= data_wready && status_wready && data_wfree >= RESERVE && status_wfree != 5'd0;

    // A frame is only written while both crossings run. Ready falls during a
    // frame only when a reset starts, and the frame is then abandoned without
    // a status entry because the reset flushes its words anyway. A frame_end
    // in the cycle in which ready falls still ends the frame, so the skip
    // never waits for the next frame's end.
    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            w_state       <= W_IDLE;
            word          <= 32'd0;
            fill          <= 3'd0;
            pending_drops <= 14'd0;
            drops_waiting <= 1'b0;
            data_wvalid   <= 1'b0;
            data_wdata    <= 35'd0;
            status_wvalid <= 1'b0;
            status_wdata  <= 16'd0;
        end else begin
            data_wvalid   <= 1'b0;
            status_wvalid <= 1'b0;

            case (w_state)
                W_IDLE:
                    if (frame_start) begin
                        fill <= 3'd0;
                        if (room) begin
                            w_state <= W_FRAME;
                        end else begin
                            // the count stops at 8,192 until it is reported
                            w_state       <= W_SKIP;
                            drops_waiting <= 1'b1;
                            if (!pending_drops[13])
                                pending_drops <= pending_drops + 1'b1;
                        end
                    end else if (drops_waiting && status_wfree > 5'd1) begin
                        // a drop report leaves one status entry free, because room is
                        // sampled two clocks early and a frame may start behind the report
                        status_wvalid <= 1'b1;
                        status_wdata  <= {KIND_NONE, pending_drops};
                        pending_drops <= 14'd0;
                        drops_waiting <= 1'b0;
                    end

                W_FRAME:
                    if (frame_end) begin
                        w_state <= W_IDLE;
                        if (data_wready && status_wready) begin
                            data_wvalid   <= 1'b1;
                            data_wdata    <= {1'b1, 2'd0 - fill[1:0], word};
                            status_wvalid <= 1'b1;
                            status_wdata  <= {frame_good ? KIND_COMMIT : KIND_DISCARD, pending_drops};
                            pending_drops <= 14'd0;
                            drops_waiting <= 1'b0;
                        end
                    end else if (!data_wready || !status_wready) begin
                        w_state <= W_SKIP;
                    end else if (data_valid) begin
                        if (fill == 3'd4) begin
                            data_wvalid <= 1'b1;
                            data_wdata  <= {3'b000, word};
                            word        <= {data_byte, 24'd0};
                            fill        <= 3'd1;
                        end else begin
                            word[31 - 8 * fill[1:0] -: 8] <= data_byte;
                            fill <= fill + 1'b1;
                        end
                    end

                default:
                    if (frame_end)
                        w_state <= W_IDLE;
            endcase
        end
    end

    // frame reader
    localparam R_IDLE    = 2'd0;
    localparam R_PRESENT = 2'd1;
    localparam R_SKIP    = 2'd2;
    localparam R_CLOSE   = 2'd3;

    reg  [1:0]  r_state;
    reg         out_valid;
    reg  [31:0] out_data;
    reg         out_last;
    reg  [1:0]  out_empty;
    reg         fresh;
    wire        out_free  = !out_valid || rx_ready;
    wire        abandoned = !rx_alive || !crossing_rst_n || hold;

    assign status_rready = r_state == R_IDLE && !abandoned;
    assign data_rready   = (r_state == R_PRESENT && out_free && !abandoned) || r_state == R_SKIP;

    // A receive-domain reset in the middle of a frame flushes the rest of its
    // words, so the lane frame is closed with a zero word marked last, which
    // the parser rejects on its ICRC. A frame is counted with its first word,
    // because the view of the reset falls an edge after the crossing's own
    // flags, and a status taken at that edge belongs to a frame whose words
    // are flushed. Such a frame is left without a count and without a close.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            r_state     <= R_IDLE;
            out_valid   <= 1'b0;
            out_data    <= 32'd0;
            out_last    <= 1'b0;
            out_empty   <= 2'd0;
            fresh       <= 1'b0;
            count_good  <= 1'b0;
            count_bad   <= 1'b0;
            count_drops <= 14'd0;
        end else begin
            count_good  <= 1'b0;
            count_bad   <= 1'b0;
            count_drops <= 14'd0;
            if (rx_ready)
                out_valid <= 1'b0;

            case (r_state)
                R_IDLE:
                    if (status_rvalid && !abandoned) begin
                        count_drops <= status_rdata[13:0];
                        case (status_rdata[15:14])
                            KIND_COMMIT: begin
                                r_state <= R_PRESENT;
                                fresh   <= 1'b1;
                            end
                            KIND_DISCARD: begin
                                r_state   <= R_SKIP;
                                count_bad <= 1'b1;
                            end
                            default: ;
                        endcase
                    end

                R_PRESENT:
                    if (abandoned) begin
                        r_state <= fresh ? R_IDLE : R_CLOSE;
                        fresh   <= 1'b0;
                    end else if (data_rvalid && out_free) begin
                        count_good <= fresh;
                        fresh      <= 1'b0;
                        out_valid  <= 1'b1;
                        out_data  <= data_rdata[31:0];
                        out_empty <= data_rdata[33:32];
                        out_last  <= data_rdata[34];
                        if (data_rdata[34])
                            r_state <= R_IDLE;
                    end

                R_SKIP:
                    if (abandoned || (data_rvalid && data_rdata[34]))
                        r_state <= R_IDLE;

                default:
                    if (out_free) begin
                        r_state   <= R_IDLE;
                        out_valid <= 1'b1;
                        out_data  <= 32'd0;
                        out_empty <= 2'd0;
                        out_last  <= 1'b1;
                    end
            endcase
        end
    end

    assign presenting = r_state == R_PRESENT || r_state == R_CLOSE;
    assign rx_valid   = out_valid;
    assign rx_data    = out_data;
    assign rx_last    = out_last;
    assign rx_empty   = out_empty;
endmodule
