module rgmii_port #(
    parameter PORT = 0
) (
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,

    input  wire        rx_rst_n,
    input  wire        tx_clk,
    input  wire        tx_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,

    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,
    output wire        rx_last,
    output wire [1:0]  rx_empty,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,
    input  wire        tx_last,
    input  wire [1:0]  tx_empty,
    output wire        tx_room,

    output wire        link_up,
    output wire [32*6-1:0] counters
);
    wire rx_clk = rgmii_rxc;

    // receive path
    wire       frame_start;
    wire       data_valid;
    wire [7:0] data_byte;
    wire       frame_end;
    wire       frame_good;
    wire       link_inband;
    wire       clock_toggle;

    rgmii_rx_mac rx_mac (
        .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .frame_start(frame_start), .data_valid(data_valid), .data_byte(data_byte),
        .frame_end(frame_end), .frame_good(frame_good),
        .link_inband(link_inband), .clock_toggle(clock_toggle)
    );

    reg         rx_hold;
    wire        presenting;
    wire        count_good;
    wire        count_bad;
    wire [13:0] count_drops;

    rgmii_rx_bridge rx_bridge (
        .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
        .frame_start(frame_start), .data_valid(data_valid), .data_byte(data_byte),
        .frame_end(frame_end), .frame_good(frame_good),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .hold(rx_hold), .presenting(presenting),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last), .rx_empty(rx_empty),
        .count_good(count_good), .count_bad(count_bad), .count_drops(count_drops)
    );

    // The transmit reset is synchronized again beside each port, so the
    // shared one reaches only these two flops and never a whole port
    // across the device.
    wire tx_port_rst_n;

    reset_sync tx_reset (.clk(tx_clk), .arst_n(tx_rst_n), .rst_n(tx_port_rst_n));

    // transmit path
    reg         link_state;
    wire        frame_queued;
    wire        frame_discarded;
    wire        transmit_reset;
    wire        word_valid;
    wire        word_ready;
    wire [34:0] word_data;
    wire        frame_valid;
    wire        frame_ready;
    wire        frame_sent;

    rgmii_tx_bridge tx_bridge (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .hold(!link_state),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
        .tx_empty(tx_empty), .tx_room(tx_room),
        .frame_queued(frame_queued), .frame_discarded(frame_discarded), .transmit_reset(transmit_reset),
        .tx_clk(tx_clk), .tx_rst_n(tx_port_rst_n),
        .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data),
        .frame_valid(frame_valid), .frame_ready(frame_ready)
    );

    rgmii_tx_mac tx_mac (
        .tx_clk(tx_clk), .tx_rst_n(tx_port_rst_n),
        .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data),
        .frame_valid(frame_valid), .frame_ready(frame_ready),
        .frame_sent(frame_sent),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl)
    );

    // sent frames, reported to the core side
    reg  [3:0] sent_pending;
    wire       sent_ready;
    wire       sent_event;
    wire       sent_data;

    always @(posedge tx_clk or negedge tx_port_rst_n) begin
        if (!tx_port_rst_n)
            sent_pending <= 4'd0;
        else
            sent_pending <= sent_pending + (frame_sent ? 4'd1 : 4'd0)
                          - ((sent_pending != 4'd0 && sent_ready) ? 4'd1 : 4'd0);
    end

    cdc_handshake #(.WIDTH(1)) sent_crossing (
        .sclk(tx_clk), .srst_n(tx_port_rst_n), .svalid(sent_pending != 4'd0), .sready(sent_ready), .sdata(1'b1),
        .dclk(core_clk), .drst_n(core_rst_n), .dvalid(sent_event), .dready(1'b1), .ddata(sent_data)
    );

    // receive clock watchdog and in-band link state
    wire toggle_seen;
    wire inband_seen;

    cdc_sync toggle_sync (.clk(core_clk), .d(clock_toggle), .q(toggle_seen));
    cdc_sync inband_sync (.clk(core_clk), .d(link_inband),  .q(inband_seen));

    // the toggle changes every 64 ns, so 63 quiet core clocks (1.26 us)
    // mean the receive clock is gone and 16 changes that it is back
    reg       toggle_last;
    reg [5:0] quiet;
    reg [4:0] lively;
    reg       clock_ok;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_last <= 1'b0;
            quiet       <= 6'd0;
            lively      <= 5'd0;
            clock_ok    <= 1'b0;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_seen != toggle_last) begin
                quiet <= 6'd0;
                if (lively == 5'd15)
                    clock_ok <= 1'b1;
                else
                    lively <= lively + 1'b1;
            end else if (quiet == 6'd63) begin
                clock_ok <= 1'b0;
                lively   <= 5'd0;
            end else begin
                quiet <= quiet + 1'b1;
            end
        end
    end

    // link state, holds and counters
    wire       link_ok   = clock_ok && inband_seen;
    wire       link_lost = link_state && !link_ok;
    reg  [7:0] queued;
    wire [7:0] queued_sum = queued + (frame_queued ? 8'd1 : 8'd0);
    wire       sent_counted = sent_event && link_state;
    wire [7:0] queued_next = (sent_counted && queued_sum != 8'd0) ? queued_sum - 8'd1 : queued_sum;
    reg [31:0] frames_good;
    reg [31:0] frames_dropped;
    reg [31:0] frames_bad;
    reg [31:0] frames_sent;
    reg [31:0] frames_discarded;
    reg [31:0] link_downs;

    // The receive crossing is held only between lane frames, because the
    // words of a committed frame are all queued and can still be delivered.
    // Every frame queued when the link drops is counted as discarded, so a
    // frame that still reaches the pins afterwards is not counted as sent.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_state <= 1'b0;
            rx_hold    <= 1'b1;
            queued     <= 8'd0;
            frames_good      <= 32'd0;
            frames_dropped   <= 32'd0;
            frames_bad       <= 32'd0;
            frames_sent      <= 32'd0;
            frames_discarded <= 32'd0;
            link_downs       <= 32'd0;
        end else begin
            link_state <= link_ok;

            if (link_state)
                rx_hold <= 1'b0;
            else if (!presenting)
                rx_hold <= 1'b1;

            // a transmit-domain reset flushes the queue without counting it
            queued <= (link_lost || transmit_reset) ? 8'd0 : queued_next;

            frames_good      <= frames_good + (count_good ? 32'd1 : 32'd0);
            frames_dropped   <= frames_dropped + {18'd0, count_drops};
            frames_bad       <= frames_bad + (count_bad ? 32'd1 : 32'd0);
            frames_sent      <= frames_sent + (sent_counted ? 32'd1 : 32'd0);
            frames_discarded <= frames_discarded + (link_lost ? {24'd0, queued_next} : 32'd0)
                                                 + (frame_discarded ? 32'd1 : 32'd0);
            link_downs       <= link_downs + (link_lost ? 32'd1 : 32'd0);
        end
    end

    assign link_up  = link_state;
    assign counters = {link_downs, frames_discarded, frames_sent, frames_bad, frames_dropped, frames_good};
endmodule
