module rgmii_tx_bridge (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        hold,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,
    input  wire        tx_last,
    input  wire [1:0]  tx_empty,
    output wire        tx_room,

    output wire        frame_queued,
    output reg         frame_discarded,
    output wire        transmit_reset,

    input  wire        tx_clk,
    input  wire        tx_rst_n,
    output wire        word_valid,
    input  wire        word_ready,
    output wire [34:0] word_data,
    output wire        frame_valid,
    input  wire        frame_ready
);
    // one frame of 1,100 bytes
    localparam [10:0] ROOM_WORDS = 11'd275;

    reg         crossing_rst_n;
    wire        tx_alive;

    wire        data_wready;
    wire [10:0] data_wfree;
    wire        status_wready;
    wire [5:0]  status_wfree;
    wire [0:0]  status_rdata;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            crossing_rst_n <= 1'b0;
        else
            crossing_rst_n <= !hold;
    end

    reset_sync #(.SYNC_ASSERT(1)) tx_reset_seen (.clk(core_clk), .arst_n(tx_rst_n), .rst_n(tx_alive));

    // lane writer
    reg  in_frame;
    reg  swallow;
    wire interrupted = hold || !crossing_rst_n || !tx_alive;
    wire accept      = data_wready && status_wready && !interrupted && !swallow;
    wire write       = tx_valid && accept;

    assign tx_ready     = accept || swallow;
    assign tx_room      = !interrupted && !swallow && data_wfree >= ROOM_WORDS && status_wfree != 6'd0;
    assign frame_queued   = write && tx_last;
    assign transmit_reset = !tx_alive;

    // A frame cut by link loss or a transmit-domain reset has lost its
    // queued words, so the rest of it is taken from the lane and dropped
    // to keep the builder from stalling.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_frame        <= 1'b0;
            swallow         <= 1'b0;
            frame_discarded <= 1'b0;
        end else begin
            frame_discarded <= 1'b0;
            if (swallow) begin
                if (tx_valid && tx_last)
                    swallow <= 1'b0;
            end else if (in_frame && interrupted) begin
                in_frame        <= 1'b0;
                swallow         <= 1'b1;
                frame_discarded <= 1'b1;
            end else if (write) begin
                in_frame <= !tx_last;
            end
        end
    end

    cdc_fifo #(.WIDTH(35), .ADDR_W(10)) frame_fifo (
        .wclk(core_clk), .wrst_n(crossing_rst_n), .wvalid(write), .wready(data_wready),
        .wdata({tx_last, tx_empty, tx_data}), .wfree(data_wfree),
        .rclk(tx_clk), .rrst_n(tx_rst_n), .rvalid(word_valid), .rready(word_ready),
        .rdata(word_data)
    );

    cdc_fifo #(.WIDTH(1), .ADDR_W(5)) status_fifo (
        .wclk(core_clk), .wrst_n(crossing_rst_n), .wvalid(write && tx_last), .wready(status_wready),
        .wdata(1'b1), .wfree(status_wfree),
        .rclk(tx_clk), .rrst_n(tx_rst_n), .rvalid(frame_valid), .rready(frame_ready),
        .rdata(status_rdata)
    );
endmodule
