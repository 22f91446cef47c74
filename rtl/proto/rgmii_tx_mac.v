module rgmii_tx_mac (
    input  wire        tx_clk,
    input  wire        tx_rst_n,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [34:0] word_data,
    input  wire        frame_valid,
    output wire        frame_ready,

    output reg         frame_sent,

    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl
);
    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam DATA     = 3'd2;
    localparam PAD      = 3'd3;
    localparam FCS      = 3'd4;
    localparam GAP      = 3'd5;

    localparam [5:0] MIN_BYTES = 6'd60;

    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [5:0]  length;
    reg  [31:0] shift;
    reg  [1:0]  bytes_left;
    reg         last_word;
    reg  [31:0] crc;
    reg  [7:0]  out_byte;
    reg         out_en;
    reg         out_err;
    wire [7:0]  data_byte = shift[31:24];
    wire [31:0] crc_data;
    wire [31:0] crc_pad;

    rgmii_crc crc_on_data (.crc_in(crc), .data(data_byte), .crc_out(crc_data));
    rgmii_crc crc_on_pad  (.crc_in(crc), .data(8'h00),     .crc_out(crc_pad));

    // load is registered a cycle ahead, so the crossing's read handshake
    // starts at a flop
    reg  load;
    wire word_done = state == DATA && bytes_left == 2'd0;

    // Every word of a frame is queued before its status entry, so a word
    // missing while the frame is sent means the crossing was reset. The
    // check starts four clocks into the preamble, which covers the skew
    // between the two crossings' pointer synchronizers.
    wire missing   = !word_valid && ((state == PREAMBLE && step >= 4'd4) || (state == DATA && !last_word));

    assign word_ready  = load && word_valid;
    assign frame_ready = state == IDLE && frame_valid;

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            state      <= IDLE;
            step       <= 4'd0;
            length     <= 6'd0;
            shift      <= 32'd0;
            bytes_left <= 2'd0;
            last_word  <= 1'b0;
            crc        <= 32'hFFFFFFFF;
            out_byte   <= 8'd0;
            out_en     <= 1'b0;
            out_err    <= 1'b0;
            frame_sent <= 1'b0;
            load       <= 1'b0;
        end else begin
            frame_sent <= 1'b0;
            out_en     <= 1'b0;
            out_err    <= 1'b0;
            out_byte   <= 8'd0;
            load       <= 1'b0;

            // cut frames end with one error byte, then the gap
            if (missing) begin
                out_en  <= 1'b1;
                out_err <= 1'b1;
                state   <= GAP;
                step    <= 4'd0;
            end else begin
                case (state)
                    IDLE:
                        if (frame_valid) begin
                            state  <= PREAMBLE;
                            step   <= 4'd0;
                            length <= 6'd0;
                            crc    <= 32'hFFFFFFFF;
                        end

                    PREAMBLE: begin
                        out_en   <= 1'b1;
                        out_byte <= step == 4'd7 ? 8'hD5 : 8'h55;
                        step     <= step + 1'b1;
                        load     <= step == 4'd6;
                        if (step == 4'd7)
                            state <= DATA;
                    end

                    DATA: begin
                        out_en   <= 1'b1;
                        out_byte <= data_byte;
                        crc      <= crc_data;
                        shift    <= {shift[23:0], 8'd0};
                        if (length != MIN_BYTES)
                            length <= length + 1'b1;
                        bytes_left <= bytes_left - 1'b1;
                        load       <= bytes_left == 2'd1 && !last_word;
                        if (word_done && last_word) begin
                            step  <= 4'd0;
                            state <= length + 1'b1 >= MIN_BYTES ? FCS : PAD;
                        end
                    end

                    PAD: begin
                        out_en   <= 1'b1;
                        out_byte <= 8'h00;
                        crc      <= crc_pad;
                        length   <= length + 1'b1;
                        if (length + 1'b1 == MIN_BYTES)
                            state <= FCS;
                    end

                    FCS: begin
                        out_en   <= 1'b1;
                        out_byte <= ~crc[7:0];
                        crc      <= {8'd0, crc[31:8]};
                        step     <= step + 1'b1;
                        if (step == 4'd3) begin
                            state      <= GAP;
                            step       <= 4'd0;
                            frame_sent <= 1'b1;
                        end
                    end

                    default: begin
                        step <= step + 1'b1;
                        if (step == 4'd10)
                            state <= IDLE;
                    end
                endcase
            end

            if (word_ready) begin
                shift      <= word_data[31:0];
                bytes_left <= 2'd3 - word_data[33:32];
                last_word  <= word_data[34];
                load       <= word_data[33:32] == 2'd3 && !word_data[34];
            end
        end
    end

    // pins
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : txd_cell
            io_out_ddr txd_ddr (.clk(tx_clk), .d_rise(out_byte[i]), .d_fall(out_byte[i + 4]), .pad(rgmii_txd[i]));
        end
    endgenerate

    io_out_ddr ctl_cell   (.clk(tx_clk), .d_rise(out_en), .d_fall(out_en ^ out_err), .pad(rgmii_tx_ctl));
    io_out_ddr clock_cell (.clk(tx_clk), .d_rise(1'b1), .d_fall(1'b0), .pad(rgmii_txc));
endmodule
