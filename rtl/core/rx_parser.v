`include "arouca_defs.vh"

module rx_parser #(
    parameter PORT = 0
) (
    input  wire                   clk,
    input  wire                   clk_en,
    input  wire                   rst_n,
    input  wire                   gate_open,
    output wire                   idle,
    input  wire [47:0]            local_mac,
    input  wire [31:0]            local_ip,

    input  wire                   lane_valid,
    output wire                   lane_ready,
    input  wire [31:0]            lane_data,
    input  wire                   lane_last,
    input  wire [1:0]             lane_empty,

    output wire                   hdr_valid,
    input  wire                   hdr_ready,
    output wire [`HDR_W-1:0]      hdr,

    output wire [32*4-1:0]        counters,
    output wire [1:0]             ecc_toggle
);

    localparam HEADERS = 32;
    localparam LATENCY = 2;

    // crc state after the eight 0xff bytes that open the icrc
    localparam [31:0] ICRC_SEED = 32'hDEBB20E3;

    wire accept = lane_valid && lane_ready;

    // lane word position
    reg  [4:0]  word_index;
    reg  [15:0] prev_low;
    wire        first = (word_index == 5'd0);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_index <= 5'd0;
            prev_low   <= 16'd0;
        end else if (clk_en && accept) begin
            prev_low <= lane_data[15:0];
            if (lane_last)
                word_index <= 5'd0;
            else if (word_index != 5'd31)
                word_index <= word_index + 5'd1;
        end

    // words realigned to the ipv4 header
    reg        ip_valid;
    reg [4:0]  ip_index;
    reg [31:0] ip_word;
    reg [31:0] crc_word;

    wire [31:0] aligned = {prev_low, lane_data[31:16]};

    // bytes that the icrc takes as ones: dscp, ttl, header checksum, udp checksum, bth byte 4
    reg  [3:0]  icrc_ones;

    always @* begin
        case (word_index)
            5'd4:    icrc_ones = 4'b0100;
            5'd6:    icrc_ones = 4'b1011;
            5'd10:   icrc_ones = 4'b0011;
            5'd12:   icrc_ones = 4'b1000;
            default: icrc_ones = 4'b0000;
        endcase
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ip_valid <= 1'b0;
            ip_index <= 5'd0;
            ip_word  <= 32'd0;
            crc_word <= 32'd0;
        end else if (clk_en) begin
            ip_valid <= accept && word_index >= 5'd4;
            if (accept && word_index >= 5'd4) begin
                ip_index <= word_index - 5'd4;
                ip_word  <= aligned;
                crc_word <= aligned | {{8{icrc_ones[3]}}, {8{icrc_ones[2]}}, {8{icrc_ones[1]}}, {8{icrc_ones[0]}}};
            end
        end

    // captured fields
    reg [15:0] total_length;
    reg [7:0]  opcode;
    reg [7:0]  qp;
    reg [23:0] psn;
    reg [63:0] va;
    reg [31:0] rkey;
    reg [127:0] payload;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            total_length <= 16'd0;
            opcode       <= 8'd0;
            qp           <= 8'd0;
            psn          <= 24'd0;
            va           <= 64'd0;
            rkey         <= 32'd0;
            payload      <= 128'd0;
        end else if (clk_en && ip_valid) begin
            case (ip_index)
                5'd0:  total_length    <= ip_word[15:0];
                5'd7:  opcode          <= ip_word[31:24];
                5'd8:  qp              <= ip_word[7:0];
                5'd9:  psn             <= ip_word[23:0];
                5'd10: va[63:32]       <= ip_word;
                5'd11: va[31:0]        <= ip_word;
                5'd12: rkey            <= ip_word;
                5'd13: payload[127:96] <= ip_word;
                5'd14: payload[95:64]  <= ip_word;
                5'd15: payload[63:32]  <= ip_word;
                5'd16: payload[31:0]   <= ip_word;
                default: ;
            endcase
        end

    wire read_op   = (opcode == 8'h0C);
    wire atomic_op = (opcode == 8'h13) || (opcode == 8'h14);
    wire [4:0] covered = atomic_op ? 5'd17 : 5'd14;

    // ipv4 header checksum
    reg [19:0] checksum;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            checksum <= 20'd0;
        else if (clk_en && ip_valid) begin
            case (ip_index)
                5'd0:                   checksum <= {4'd0, ip_word[31:16]} + {4'd0, ip_word[15:0]};
                5'd1, 5'd2, 5'd3, 5'd4: checksum <= checksum + {4'd0, ip_word[31:16]} + {4'd0, ip_word[15:0]};
                5'd5:                   checksum <= {4'd0, checksum[15:0]} + {16'd0, checksum[19:16]};
                5'd6:                   checksum <= {4'd0, checksum[15:0]} + {19'd0, checksum[16]};
                default: ;
            endcase
        end

    // address and format checks
    wire eth_bad = accept && (
        (word_index == 5'd0 && lane_data != local_mac[47:16]) ||
        (word_index == 5'd1 && lane_data[31:16] != local_mac[15:0]) ||
        (word_index == 5'd3 && lane_data[31:16] != 16'h0800));

    wire opcode_known = (ip_word[31:24] == 8'h0C) || (ip_word[31:24] == 8'h13) || (ip_word[31:24] == 8'h14);

    wire ip_bad = ip_valid && (
        (ip_index == 5'd0 && ip_word[31:24] != 8'h45) ||
        (ip_index == 5'd1 && ip_word[13:0] != 14'd0) ||
        (ip_index == 5'd2 && ip_word[23:16] != 8'd17) ||
        (ip_index == 5'd4 && ip_word != local_ip) ||
        (ip_index == 5'd5 && ip_word[15:0] != 16'd4791) ||
        (ip_index == 5'd7 && (!opcode_known || ip_word[19:16] != 4'd0 || ip_word[15:0] != 16'hFFFF)) ||
        (ip_index == 5'd7 && checksum[15:0] != 16'hFFFF) ||
        (ip_index == 5'd8 && ip_word[23:8] != 16'd0));

    reg format_bad;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            format_bad <= 1'b0;
        else if (clk_en) begin
            if (accept && first)
                format_bad <= eth_bad;
            else
                format_bad <= format_bad | eth_bad | ip_bad;
        end

    wire length_ok = lane_empty == 2'd2 &&
        ((read_op   && word_index == 5'd18 && total_length == 16'd60) ||
         (atomic_op && word_index == 5'd21 && total_length == 16'd72));

    // icrc over the realigned words
    reg  [31:0] crc_state;
    wire [31:0] crc_next;
    reg         icrc_ok;

    crc32_step icrc_step (
        .crc  (crc_state),
        .data (crc_word),
        .next (crc_next)
    );

    wire [31:0] icrc_expect = ~{crc_state[7:0], crc_state[15:8], crc_state[23:16], crc_state[31:24]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            crc_state <= ICRC_SEED;
            icrc_ok   <= 1'b0;
        end else if (clk_en) begin
            if (accept && first)
                crc_state <= ICRC_SEED;
            else if (ip_valid && ip_index < covered)
                crc_state <= crc_next;
            if (ip_valid)
                icrc_ok <= (ip_index == covered) && (ip_word == icrc_expect);
        end

    // frame decision two cycles after the last word
    reg end1_valid, end1_ok;
    reg end2_valid, end2_ok;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            end1_valid <= 1'b0;
            end1_ok    <= 1'b0;
            end2_valid <= 1'b0;
            end2_ok    <= 1'b0;
        end else if (clk_en) begin
            end1_valid <= accept && lane_last;
            end1_ok    <= !(format_bad || ip_bad) && length_ok;
            end2_valid <= end1_valid;
            end2_ok    <= end1_ok;
        end

    wire push         = end2_valid && end2_ok && icrc_ok;
    wire drop_format  = end2_valid && !end2_ok;
    wire drop_icrc    = end2_valid && end2_ok && !icrc_ok;

    // header queue occupancy
    reg  [5:0] used;
    reg  [5:0] filled;
    wire       pending = (end1_valid && end1_ok) || (end2_valid && end2_ok);

    // no word is taken in reset, and the lane is held while a frame could find no room,
    // so no header is ever dropped for a full queue
    reg alive;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            alive <= 1'b0;
        else if (clk_en)
            alive <= 1'b1;

    assign lane_ready = alive && gate_open && ({1'b0, used} + {6'd0, pending}) < HEADERS;

    // write sequence, five rows per header
    reg        write_busy;
    reg [2:0]  write_row;
    reg [4:0]  write_slot;
    reg [1:0]  kind;
    reg [63:0] write_data;

    always @* begin
        case (write_row)
            3'd0:    write_data = va;
            3'd1:    write_data = {rkey, psn, qp};
            3'd2:    write_data = kind == 2'd1 ? 64'd0 : payload[127:64];
            3'd3:    write_data = kind == 2'd1 ? 64'd0 : payload[63:0];
            default: write_data = {kind == 2'd1 ? payload[127:96] : 32'd8, 30'd0, kind};
        endcase
    end

    wire write_done = write_busy && write_row == 3'd4;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_busy <= 1'b0;
            write_row  <= 3'd0;
            write_slot <= 5'd0;
            kind       <= 2'd0;
        end else if (clk_en) begin
            if (push) begin
                write_busy <= 1'b1;
                write_row  <= 3'd0;
                kind       <= read_op ? 2'd1 : (opcode == 8'h13 ? 2'd2 : 2'd3);
            end else if (write_busy) begin
                write_row <= write_row + 3'd1;
                if (write_done) begin
                    write_busy <= 1'b0;
                    write_slot <= write_slot + 5'd1;
                end
            end
        end

    // read sequence into the header register
    reg                read_busy;
    reg  [2:0]         read_row;
    reg  [4:0]         read_slot;
    reg  [LATENCY-1:0] land_valid;
    reg  [3*LATENCY-1:0] land_row;
    reg                land_error;
    reg                out_valid;

    wire        read_start = !read_busy && filled != 6'd0 && (!out_valid || hdr_ready);
    wire        read_issue = read_busy && read_row <= 3'd4;
    wire [63:0] read_data;
    wire [0:0]  read_single, read_double;
    wire        landing    = land_valid[LATENCY-1];
    wire [2:0]  landing_row = land_row[3*LATENCY-1 -: 3];
    wire        read_done  = landing && landing_row == 3'd4;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_busy  <= 1'b0;
            read_row   <= 3'd0;
            read_slot  <= 5'd0;
            land_valid <= {LATENCY{1'b0}};
            land_row   <= {3*LATENCY{1'b0}};
            land_error <= 1'b0;
        end else if (clk_en) begin
            land_valid <= {land_valid[LATENCY-2:0], read_issue};
            land_row   <= {land_row[3*LATENCY-4:0], read_row};
            if (read_start) begin
                read_busy  <= 1'b1;
                read_row   <= 3'd0;
                land_error <= 1'b0;
            end else begin
                if (read_issue)
                    read_row <= read_row + 3'd1;
                if (landing)
                    land_error <= land_error | read_double[0];
                if (read_done) begin
                    read_busy <= 1'b0;
                    read_slot <= read_slot + 5'd1;
                end
            end
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            used   <= 6'd0;
            filled <= 6'd0;
        end else if (clk_en) begin
            used   <= used + {5'd0, push} - {5'd0, read_done};
            filled <= filled + {5'd0, write_done} - {5'd0, read_start};
        end

    sram_ecc #(
        .DEPTH   (256),
        .WORDS   (1),
        .LATENCY (LATENCY),
        .ADDR_W  (8)
    ) queue (
        .clk           (clk),
        .clk_en        (clk_en),
        .we            (write_busy),
        .wmask         (1'b1),
        .waddr         ({write_slot, write_row}),
        .wdata         (write_data),
        .inject_single (1'b0),
        .inject_double (1'b0),
        .re            (read_issue),
        .raddr         ({read_slot, read_row}),
        .rdata         (read_data),
        .err_single    (read_single),
        .err_double    (read_double)
    );

    // header register
    reg [63:0] out_va;
    reg [31:0] out_rkey;
    reg [23:0] out_psn;
    reg [7:0]  out_qp;
    reg [63:0] out_swap;
    reg [63:0] out_cmp;
    reg [31:0] out_len;
    reg [1:0]  out_kind;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_va    <= 64'd0;
            out_rkey  <= 32'd0;
            out_psn   <= 24'd0;
            out_qp    <= 8'd0;
            out_swap  <= 64'd0;
            out_cmp   <= 64'd0;
            out_len   <= 32'd0;
            out_kind  <= 2'd0;
        end else if (clk_en) begin
            if (out_valid && hdr_ready)
                out_valid <= 1'b0;
            if (landing) begin
                case (landing_row)
                    3'd0: out_va <= read_data;
                    3'd1: {out_rkey, out_psn, out_qp} <= read_data;
                    3'd2: out_swap <= read_data;
                    3'd3: out_cmp <= read_data;
                    default: begin
                        out_len  <= read_data[63:32];
                        out_kind <= read_data[1:0];
                    end
                endcase
            end
            // a header with an uncorrectable word is dropped
            if (read_done)
                out_valid <= !(land_error || read_double[0]);
        end

    reg [`HDR_W-1:0] record;

    always @* begin
        record            = {`HDR_W{1'b0}};
        record[`HDR_KIND] = {1'b0, out_kind};
        record[`HDR_QP]   = out_qp;
        record[`HDR_PSN]  = out_psn;
        record[`HDR_VA]   = out_va;
        record[`HDR_RKEY] = out_rkey;
        record[`HDR_LEN]  = out_len;
        record[`HDR_SWAP] = out_swap;
        record[`HDR_CMP]  = out_cmp;
        record[`HDR_PORT] = PORT;
    end

    assign hdr       = record;
    assign hdr_valid = out_valid;

    // counters
    reg [31:0] count_queued;
    reg [31:0] count_format;
    reg [31:0] count_icrc;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count_queued <= 32'd0;
            count_format <= 32'd0;
            count_icrc   <= 32'd0;
        end else if (clk_en) begin
            if (push)
                count_queued <= count_queued + 32'd1;
            if (drop_format)
                count_format <= count_format + 32'd1;
            if (drop_icrc)
                count_icrc <= count_icrc + 32'd1;
        end

    assign counters = {32'd0, count_icrc, count_format, count_queued};

    // nothing in a frame, the queue or the header register
    assign idle = word_index == 5'd0 && !ip_valid && !end1_valid && !end2_valid &&
                  used == 6'd0 && !write_busy && !read_busy && land_valid == {LATENCY{1'b0}} && !out_valid;

    // every row of a header counts as it lands. The events leave the gated
    // clock as toggles ([0] corrected, [1] uncorrectable), so a stopped clock
    // can never make the core count one twice.
    reg [1:0] ecc_flips;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            ecc_flips <= 2'b00;
        else if (clk_en && landing)
            ecc_flips <= ecc_flips ^ {read_double[0], read_single[0] & ~read_double[0]};

    assign ecc_toggle = ecc_flips;

endmodule
