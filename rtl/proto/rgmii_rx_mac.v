module rgmii_rx_mac (
    input  wire       rx_clk,
    input  wire       rx_rst_n,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,

    output reg        frame_start,
    output reg        data_valid,
    output reg  [7:0] data_byte,
    output reg        frame_end,
    output reg        frame_good,
    output wire       link_inband,
    output wire       clock_toggle
);
    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam FRAME    = 3'd2;
    localparam IGNORE   = 3'd3;
    localparam CLOSE    = 3'd4;

    localparam [31:0] RESIDUE   = 32'hDEBB20E3;
    localparam [10:0] MIN_BYTES = 11'd64;
    localparam [10:0] MAX_BYTES = 11'd1522;

    // pins
    wire [3:0] nibble_rise;
    wire [3:0] nibble_fall;
    wire       ctl_rise;
    wire       ctl_fall;

    // The PHY delays RXC itself (RGMII-ID), and 88 taps of input delay move
    // the data back into the eye behind the clock's own insertion delay.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : rxd_cell
            io_in_ddr #(.DELAY_MODE("USER_DEFINED"), .DELAY_VALUE(88)) rxd_ddr (
                .clk(rx_clk), .pad(rgmii_rxd[i]), .q_rise(nibble_rise[i]), .q_fall(nibble_fall[i])
            );
        end
    endgenerate

    io_in_ddr #(.DELAY_MODE("USER_DEFINED"), .DELAY_VALUE(88)) ctl_cell (
        .clk(rx_clk), .pad(rgmii_rx_ctl), .q_rise(ctl_rise), .q_fall(ctl_fall)
    );

    wire [7:0] byte_in  = {nibble_fall, nibble_rise};
    wire       data_en  = ctl_rise;
    wire       data_err = ctl_rise ^ ctl_fall;

    // Link state and the clock toggle have power-up values and no reset, so
    // a receive-domain reset never looks like a link or clock loss.
    /* verilator lint_off PROCASSINIT */
    reg       link_state = 1'b0;
    reg [3:0] divider    = 4'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge rx_clk) begin
        divider <= divider + 1'b1;
        if (!data_en && !data_err && nibble_rise == nibble_fall)
            link_state <= nibble_rise[0] && nibble_rise[2:1] == 2'b10 && nibble_rise[3];
    end

    assign link_inband  = link_state;
    assign clock_toggle = divider[3];

    // framing
    reg  [2:0]  state;
    reg  [31:0] crc;
    reg  [10:0] count;
    reg         too_long;
    reg         error_seen;
    reg  [31:0] delay;
    reg  [2:0]  fill;
    wire [31:0] crc_next;

    rgmii_crc crc_step (.crc_in(crc), .data(byte_in), .crc_out(crc_next));

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            state       <= IDLE;
            crc         <= 32'hFFFFFFFF;
            count       <= 11'd0;
            too_long    <= 1'b0;
            error_seen  <= 1'b0;
            delay       <= 32'd0;
            fill        <= 3'd0;
            frame_start <= 1'b0;
            data_valid  <= 1'b0;
            data_byte   <= 8'd0;
            frame_end   <= 1'b0;
            frame_good  <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            data_valid  <= 1'b0;
            frame_end   <= 1'b0;

            case (state)
                IDLE:
                    if (data_en) begin
                        crc        <= 32'hFFFFFFFF;
                        count      <= 11'd0;
                        too_long   <= 1'b0;
                        error_seen <= 1'b0;
                        fill       <= 3'd0;
                        if (byte_in == 8'hD5) begin
                            state       <= FRAME;
                            frame_start <= 1'b1;
                        end else if (byte_in == 8'h55) begin
                            state <= PREAMBLE;
                        end else begin
                            state       <= IGNORE;
                            frame_start <= 1'b1;
                        end
                    end

                PREAMBLE:
                    if (!data_en) begin
                        state       <= CLOSE;
                        frame_start <= 1'b1;
                    end else if (byte_in == 8'hD5) begin
                        state       <= FRAME;
                        frame_start <= 1'b1;
                    end else if (byte_in != 8'h55) begin
                        state       <= IGNORE;
                        frame_start <= 1'b1;
                    end

                FRAME:
                    if (!data_en) begin
                        state      <= IDLE;
                        frame_end  <= 1'b1;
                        frame_good <= crc == RESIDUE && count >= MIN_BYTES && !too_long && !error_seen;
                    end else begin
                        if (data_err)
                            error_seen <= 1'b1;
                        if (count == MAX_BYTES)
                            too_long <= 1'b1;
                        else
                            count <= count + 1'b1;
                        crc   <= crc_next;
                        delay <= {delay[23:0], byte_in};

                        // the last four bytes stay in the delay line as the FCS
                        if (fill == 3'd4) begin
                            data_valid <= !too_long;
                            data_byte  <= delay[31:24];
                        end else begin
                            fill <= fill + 1'b1;
                        end
                    end

                IGNORE:
                    if (!data_en) begin
                        state      <= IDLE;
                        frame_end  <= 1'b1;
                        frame_good <= 1'b0;
                    end

                default: begin
                    state      <= IDLE;
                    frame_end  <= 1'b1;
                    frame_good <= 1'b0;
                end
            endcase
        end
    end
endmodule
