`include "arouca_defs.vh"

module resp_builder #(
    parameter PORT = 0
) (
    input  wire                   clk,
    input  wire                   clk_en,
    input  wire                   rst_n,
    input  wire                   gate_open,
    output wire                   idle,
    input  wire [47:0]            local_mac,
    input  wire [31:0]            local_ip,
    input  wire                   link_up,

    input  wire                   pkt_valid,
    output wire                   pkt_ready,
    input  wire [`PKT_W-1:0]      pkt,
    output wire [`SLOTS-1:0]      slot_release,

    input  wire                   ret_valid,
    input  wire [`TAG_W-1:0]      ret_tag,
    input  wire [5:0]             ret_beat,
    input  wire [127:0]           ret_data,
    input  wire                   ret_error,

    output wire                   lane_valid,
    input  wire                   lane_ready,
    output wire [31:0]            lane_data,
    output wire                   lane_last,
    output wire [1:0]             lane_empty,
    input  wire                   lane_room,

    output wire [32*3-1:0]        counters,
    output wire [1:0]             ecc_toggle
);

    localparam LATENCY = 2;
    localparam QUEUE   = 4;

    // crc state after the eight 0xff bytes that open the icrc
    localparam [31:0] ICRC_SEED = 32'hDEBB20E3;

    localparam S_IDLE  = 3'd0;
    localparam S_WAIT  = 3'd1;
    localparam S_SCAN  = 3'd2;
    localparam S_CHECK = 3'd3;
    localparam S_SETUP = 3'd4;
    localparam S_FRAME = 3'd5;
    localparam S_DONE  = 3'd6;

    localparam P_ETH  = 3'd0;
    localparam P_HDR  = 3'd1;
    localparam P_PAY  = 3'd2;
    localparam P_ICRC = 3'd3;
    localparam P_TAIL = 3'd4;
    localparam P_END  = 3'd5;

    localparam T_ETH  = 2'd0;
    localparam T_IP   = 2'd1;
    localparam T_ICRC = 2'd2;
    localparam T_TAIL = 2'd3;

    integer i;
    integer k;
    integer r;

    reg [2:0] state;

    function [8:0] slot_base;
        input [2:0] slot;
        case (slot)
            3'd0:    slot_base = 9'd0;
            3'd1:    slot_base = 9'd65;
            3'd2:    slot_base = 9'd130;
            3'd3:    slot_base = 9'd195;
            3'd4:    slot_base = 9'd260;
            3'd5:    slot_base = 9'd325;
            3'd6:    slot_base = 9'd390;
            default: slot_base = 9'd455;
        endcase
    endfunction

    // command queue, a chain of stages that closes up its bubbles
    reg  [QUEUE*`PKT_W-1:0] queue;
    reg  [QUEUE-1:0]        queue_valid;
    wire [QUEUE-1:0]        queue_open;
    wire                    pop = (state == S_DONE);

    assign queue_open[0] = !queue_valid[0] || pop;

    genvar g;
    generate
        for (g = 1; g < QUEUE; g = g + 1) begin : chain
            assign queue_open[g] = !queue_valid[g] || queue_open[g-1];
        end
    endgenerate

    // no command is taken in reset
    reg alive;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            alive <= 1'b0;
        else if (clk_en)
            alive <= 1'b1;

    assign pkt_ready = alive && gate_open && queue_open[QUEUE-1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue       <= {QUEUE*`PKT_W{1'b0}};
            queue_valid <= {QUEUE{1'b0}};
        end else if (clk_en) begin
            for (i = 0; i < QUEUE - 1; i = i + 1)
                if (queue_open[i]) begin
                    queue_valid[i]               <= queue_valid[i+1];
                    queue[i*`PKT_W +: `PKT_W]    <= queue[(i+1)*`PKT_W +: `PKT_W];
                end
            if (queue_open[QUEUE-1]) begin
                queue_valid[QUEUE-1]                   <= pkt_valid && pkt_ready;
                queue[(QUEUE-1)*`PKT_W +: `PKT_W]      <= pkt;
            end
        end

    wire [`PKT_W-1:0] head = queue[`PKT_W-1:0];
    wire              head_valid = queue_valid[0];

    // return beats into the payload buffer
    reg         beat_valid;
    reg [2:0]   beat_slot;
    reg [6:0]   beat_row;
    reg [127:0] beat_data;
    reg         beat_error;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_slot  <= 3'd0;
            beat_row   <= 7'd0;
            beat_data  <= 128'd0;
            beat_error <= 1'b0;
        end else if (clk_en) begin
            beat_valid <= ret_valid && ret_tag[`TAG_PORT] == PORT;
            beat_slot  <= ret_tag[`TAG_SLOT];
            beat_row   <= ret_tag[`TAG_ROW] + {1'b0, ret_beat};
            beat_data  <= ret_data;
            beat_error <= ret_error;
        end

    // rows arrived and error flag per slot
    reg  [7*`SLOTS-1:0] arrived;
    reg  [`SLOTS-1:0]   slot_bad;
    reg  [2:0]          slot;
    reg                 is_read;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            arrived  <= {7*`SLOTS{1'b0}};
            slot_bad <= {`SLOTS{1'b0}};
        end else if (clk_en) begin
            for (k = 0; k < `SLOTS; k = k + 1) begin
                if (pop && is_read && slot == k[2:0]) begin
                    arrived[7*k +: 7] <= 7'd0;
                    slot_bad[k]       <= 1'b0;
                end else if (beat_valid && beat_slot == k[2:0]) begin
                    arrived[7*k +: 7] <= arrived[7*k +: 7] + 7'd1;
                    slot_bad[k]       <= slot_bad[k] | beat_error;
                end
            end
        end

    // packet decode
    reg [6:0]  rows;
    reg [10:0] pay_len;
    reg [1:0]  pad;
    reg [1:0]  shift;
    reg [3:0]  hdr_last;
    reg [7:0]  opcode;
    reg [15:0] ip_total;
    reg [15:0] udp_len;
    reg [8:0]  base;

    wire [2:0]  head_kind   = head[`PKT_KIND];
    wire [10:0] head_len    = head[`PKT_LEN];
    wire [3:0]  head_offset = head[`PKT_OFFSET];
    wire        head_read   = head_kind <= `PKT_READ_ONLY;
    wire        head_atomic = head_kind == `PKT_ATOMIC_ACK;
    wire        head_aeth   = head_kind != `PKT_READ_MIDDLE;
    wire [10:0] head_pay    = head_read ? head_len : 11'd0;
    wire [11:0] head_end    = {8'd0, head_offset} + {1'b0, head_len} + 12'd15;
    wire [10:0] head_round  = head_pay + 11'd3;
    wire [8:0]  head_words  = head_round[10:2];
    wire [31:0] head_dip    = head[`PKT_DIP];
    wire [47:0] head_dmac   = head[`PKT_DMAC];
    wire [63:0] head_atomic_value = head[`PKT_ATOMIC];
    wire [15:0] head_total  = 16'd44 + (head_aeth ? 16'd4 : 16'd0) + (head_atomic ? 16'd8 : 16'd0) + {5'd0, head_words, 2'b00};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            is_read  <= 1'b0;
            slot     <= 3'd0;
            rows     <= 7'd0;
            pay_len  <= 11'd0;
            pad      <= 2'd0;
            shift    <= 2'd0;
            hdr_last <= 4'd0;
            opcode   <= 8'd0;
            ip_total <= 16'd0;
            udp_len  <= 16'd0;
            base     <= 9'd0;
        end else if (clk_en && state == S_IDLE) begin
            is_read  <= head_read;
            slot     <= head[`PKT_SLOT];
            rows     <= head_read && head_len != 11'd0 ? head_end[10:4] : 7'd0;
            pay_len  <= head_pay;
            pad      <= 2'd0 - head_pay[1:0];
            shift    <= head_offset[1:0];
            hdr_last <= 4'd9 + {3'd0, head_aeth} + (head_atomic ? 4'd2 : 4'd0);
            opcode   <= head_kind > `PKT_ATOMIC_ACK ? 8'h11 : 8'h0D + {5'd0, head_kind};
            ip_total <= head_total;
            udp_len  <= head_total - 16'd20;
            base     <= slot_base(head[`PKT_SLOT]);
        end

    // payload buffer
    reg                  read_enable;
    reg  [6:0]           read_row;
    reg  [LATENCY-1:0]   land_valid;
    wire [127:0]         read_data;
    wire [1:0]           read_single, read_double;
    wire                 landing = land_valid[LATENCY-1];

    sram_ecc #(
        .DEPTH   (512),
        .WORDS   (2),
        .LATENCY (LATENCY),
        .ADDR_W  (9)
    ) payload (
        .clk           (clk),
        .clk_en        (clk_en),
        .we            (beat_valid),
        .wmask         (2'b11),
        .waddr         (slot_base(beat_slot) + {2'd0, beat_row}),
        .wdata         (beat_data),
        .inject_single (2'b00),
        .inject_double (2'b00),
        .re            (read_enable),
        .raddr         (base + {2'd0, read_row}),
        .rdata         (read_data),
        .err_single    (read_single),
        .err_double    (read_double)
    );

    // frame stream state
    reg        out_valid;
    reg [31:0] out_data;
    reg        out_last;
    reg [2:0]  phase;
    reg [8:0]  index;
    reg [10:0] pay_left;
    reg        ram_has;
    reg        row_valid;
    reg [127:0] row_cur;
    reg [1:0]  word_ptr;
    reg [31:0] prev;
    reg        prev_valid;
    reg        ecc_bad;
    reg [1:0]  setup_step;
    reg [17:0] sum_a;
    reg [16:0] sum_b;
    reg [18:0] sum_c;
    reg [16:0] sum_d;
    reg [15:0] checksum;

    wire advance   = !out_valid || lane_ready;
    wire ram_idle  = !ram_has && land_valid == {LATENCY{1'b0}};
    wire rows_read = read_row == rows;
    wire frame_end = out_valid && lane_ready && out_last;

    always @* begin
        read_enable = 1'b0;
        if (state == S_SCAN)
            read_enable = !rows_read;
        else if (state == S_FRAME)
            read_enable = !rows_read && ram_idle;
    end

    // slot word under the pointer, host bytes turned to wire order
    wire [31:0] row_word = row_cur[32*word_ptr +: 32];
    wire [31:0] current  = {row_word[7:0], row_word[15:8], row_word[23:16], row_word[31:24]};

    wire pay_ready  = prev_valid && row_valid;
    wire gen_fire   = state == S_FRAME && advance && phase != P_END && (phase != P_PAY || pay_ready);
    wire prime      = state == S_FRAME && !prev_valid && row_valid;
    wire word_take  = prime || (gen_fire && phase == P_PAY);
    wire row_free   = !row_valid || (word_take && word_ptr == 2'd3);

    // payload word realigned from the packet offset, pad bytes zeroed
    reg [31:0] pay_word;

    always @* begin
        case (shift)
            2'd0: pay_word = prev;
            2'd1: pay_word = {prev[23:0], current[31:24]};
            2'd2: pay_word = {prev[15:0], current[31:16]};
            default: pay_word = {prev[7:0], current[31:8]};
        endcase
        if (pay_left < 11'd4) begin
            case (pay_left[1:0])
                2'd1:    pay_word = {pay_word[31:24], 24'd0};
                2'd2:    pay_word = {pay_word[31:16], 16'd0};
                2'd3:    pay_word = {pay_word[31:8], 8'd0};
                default: ;
            endcase
        end
    end

    // header words, with the bytes that the icrc treats as ones
    reg [31:0] hdr_word;
    reg [3:0]  hdr_ones;

    always @* begin
        hdr_ones = 4'b0000;
        case (index[3:0])
            4'd0: begin
                hdr_word = {8'h45, 8'h00, ip_total};
                hdr_ones = 4'b0100;
            end
            4'd1: hdr_word = 32'h0000_4000;
            4'd2: begin
                hdr_word = {8'h40, 8'h11, checksum};
                hdr_ones = 4'b1011;
            end
            4'd3: hdr_word = local_ip;
            4'd4: hdr_word = head_dip;
            4'd5: hdr_word = {head[`PKT_SPORT], 16'd4791};
            4'd6: begin
                hdr_word = {udp_len, 16'h0000};
                hdr_ones = 4'b0011;
            end
            4'd7: hdr_word = {opcode, 2'b00, pad, 4'b0000, 16'hFFFF};
            4'd8: begin
                hdr_word = {8'h00, head[`PKT_DQPN]};
                hdr_ones = 4'b1000;
            end
            4'd9:  hdr_word = {8'h00, head[`PKT_PSN]};
            4'd10: hdr_word = {head[`PKT_SYNDROME], head[`PKT_MSN]};
            4'd11: hdr_word = head_atomic_value[63:32];
            default: hdr_word = head_atomic_value[31:0];
        endcase
    end

    reg [31:0] eth_word;

    always @* begin
        case (index[1:0])
            2'd0:    eth_word = head_dmac[47:16];
            2'd1:    eth_word = {head_dmac[15:0], local_mac[47:32]};
            default: eth_word = local_mac[31:0];
        endcase
    end

    // generated word register
    reg        gen_valid;
    reg [1:0]  gen_type;
    reg [31:0] gen_word;
    reg [31:0] gen_crc;

    // icrc and lane output register
    reg  [31:0] crc_state;
    wire [31:0] crc_next;
    reg  [15:0] carry;

    crc32_step icrc_step (
        .crc  (crc_state),
        .data (gen_crc),
        .next (crc_next)
    );

    wire [31:0] icrc    = ~{crc_state[7:0], crc_state[15:8], crc_state[23:16], crc_state[31:24]};
    wire [31:0] ip_word = gen_type == T_ICRC ? icrc : gen_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state      <= S_IDLE;
            read_row   <= 7'd0;
            land_valid <= {LATENCY{1'b0}};
            ecc_bad    <= 1'b0;
            setup_step <= 2'd0;
            sum_a      <= 18'd0;
            sum_b      <= 17'd0;
            sum_c      <= 19'd0;
            sum_d      <= 17'd0;
            checksum   <= 16'd0;
            phase      <= P_END;
            index      <= 9'd0;
            pay_left   <= 11'd0;
            ram_has    <= 1'b0;
            row_valid  <= 1'b0;
            row_cur    <= 128'd0;
            word_ptr   <= 2'd0;
            prev       <= 32'd0;
            prev_valid <= 1'b0;
            gen_valid  <= 1'b0;
            gen_type   <= T_ETH;
            gen_word   <= 32'd0;
            gen_crc    <= 32'd0;
            crc_state  <= ICRC_SEED;
            carry      <= 16'd0;
            out_valid  <= 1'b0;
            out_data   <= 32'd0;
            out_last   <= 1'b0;
        end else if (clk_en) begin
            land_valid <= {land_valid[LATENCY-2:0], read_enable};
            if (read_enable)
                read_row <= read_row + 7'd1;

            case (state)
                S_IDLE:
                    if (head_valid)
                        state <= S_WAIT;

                // a packet that is dropped or discarded still waits for all its rows,
                // so that no late beat lands in a slot that has been handed back
                S_WAIT: begin
                    read_row <= 7'd0;
                    ecc_bad  <= 1'b0;
                    if (!is_read || arrived[7*slot +: 7] >= rows)
                        state <= rows == 7'd0 ? S_CHECK : S_SCAN;
                end

                // read every row once to find a double error before any word goes out
                S_SCAN: begin
                    if (landing)
                        ecc_bad <= ecc_bad | (|read_double);
                    if (rows_read && land_valid == {LATENCY{1'b0}})
                        state <= S_CHECK;
                end

                S_CHECK: begin
                    setup_step <= 2'd0;
                    if (is_read && (slot_bad[slot] || ecc_bad))
                        state <= S_DONE;
                    else if (!link_up)
                        state <= S_DONE;
                    else if (lane_room)
                        state <= S_SETUP;
                end

                S_SETUP: begin
                    setup_step <= setup_step + 2'd1;
                    case (setup_step)
                        2'd0: begin
                            sum_a <= 18'hC511 + {2'd0, ip_total} + {2'd0, local_ip[31:16]} + {2'd0, local_ip[15:0]};
                            sum_b <= {1'b0, head_dip[31:16]} + {1'b0, head_dip[15:0]};
                        end
                        2'd1: sum_c <= {1'b0, sum_a} + {2'd0, sum_b};
                        2'd2: sum_d <= {1'b0, sum_c[15:0]} + {14'd0, sum_c[18:16]};
                        default: begin
                            checksum <= ~(sum_d[15:0] + {15'd0, sum_d[16]});
                            state    <= S_FRAME;
                        end
                    endcase
                    read_row   <= 7'd0;
                    phase      <= P_ETH;
                    index      <= 9'd0;
                    pay_left   <= pay_len;
                    ram_has    <= 1'b0;
                    row_valid  <= 1'b0;
                    word_ptr   <= head_offset[3:2];
                    prev_valid <= 1'b0;
                    gen_valid  <= 1'b0;
                    crc_state  <= ICRC_SEED;
                end

                S_FRAME: begin
                    // row supply
                    if (row_free) begin
                        if (ram_has || landing) begin
                            row_cur   <= read_data;
                            row_valid <= 1'b1;
                            ram_has   <= 1'b0;
                        end else if (rows_read && ram_idle) begin
                            row_cur   <= 128'd0;
                            row_valid <= 1'b1;
                        end else
                            row_valid <= 1'b0;
                    end else if (landing)
                        ram_has <= 1'b1;

                    if (word_take) begin
                        word_ptr   <= word_ptr + 2'd1;
                        prev       <= current;
                        prev_valid <= 1'b1;
                    end

                    // word generation
                    if (advance) begin
                        gen_valid <= gen_fire;
                        if (gen_fire) begin
                            case (phase)
                                P_ETH: begin
                                    gen_type <= T_ETH;
                                    gen_word <= eth_word;
                                    gen_crc  <= 32'd0;
                                    index    <= index + 9'd1;
                                    if (index == 9'd2) begin
                                        phase <= P_HDR;
                                        index <= 9'd0;
                                    end
                                end
                                P_HDR: begin
                                    gen_type <= T_IP;
                                    gen_word <= hdr_word;
                                    gen_crc  <= hdr_word | {{8{hdr_ones[3]}}, {8{hdr_ones[2]}}, {8{hdr_ones[1]}}, {8{hdr_ones[0]}}};
                                    index    <= index + 9'd1;
                                    if (index[3:0] == hdr_last)
                                        phase <= pay_len != 11'd0 ? P_PAY : P_ICRC;
                                end
                                P_PAY: begin
                                    gen_type <= T_IP;
                                    gen_word <= pay_word;
                                    gen_crc  <= pay_word;
                                    pay_left <= pay_left > 11'd4 ? pay_left - 11'd4 : 11'd0;
                                    if (pay_left <= 11'd4)
                                        phase <= P_ICRC;
                                end
                                P_ICRC: begin
                                    gen_type <= T_ICRC;
                                    phase    <= P_TAIL;
                                end
                                default: begin
                                    gen_type <= T_TAIL;
                                    phase    <= P_END;
                                end
                            endcase
                        end

                        // lane register
                        out_valid <= gen_valid;
                        if (gen_valid) begin
                            case (gen_type)
                                T_ETH: begin
                                    out_data <= gen_word;
                                    out_last <= 1'b0;
                                    carry    <= 16'h0800;
                                end
                                T_TAIL: begin
                                    out_data <= {carry, 16'h0000};
                                    out_last <= 1'b1;
                                end
                                default: begin
                                    out_data <= {carry, ip_word[31:16]};
                                    out_last <= 1'b0;
                                    carry    <= ip_word[15:0];
                                end
                            endcase
                            if (gen_type == T_IP)
                                crc_state <= crc_next;
                        end
                    end

                    if (frame_end)
                        state <= S_DONE;
                end

                default:
                    state <= S_IDLE;
            endcase
        end

    assign lane_valid = out_valid;
    assign lane_data  = out_data;
    assign lane_last  = out_last;
    assign lane_empty = out_last ? 2'd2 : 2'd0;

    // slot release and counters
    reg [`SLOTS-1:0] release_pulse;
    reg [31:0] count_built;
    reg [31:0] count_error;
    reg [31:0] count_link;

    wire drop_error = state == S_CHECK && is_read && (slot_bad[slot] || ecc_bad);
    wire drop_link  = state == S_CHECK && !drop_error && !link_up;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            release_pulse <= {`SLOTS{1'b0}};
            count_built   <= 32'd0;
            count_error   <= 32'd0;
            count_link    <= 32'd0;
        end else if (clk_en) begin
            for (r = 0; r < `SLOTS; r = r + 1)
                release_pulse[r] <= pop && is_read && slot == r[2:0];
            if (frame_end)
                count_built <= count_built + 32'd1;
            if (drop_error)
                count_error <= count_error + 32'd1;
            if (drop_link)
                count_link <= count_link + 32'd1;
        end

    assign slot_release = release_pulse;
    assign counters     = {count_link, count_error, count_built};

    // no command, frame, beat or release pulse left
    assign idle = queue_valid == {QUEUE{1'b0}} && state == S_IDLE && !out_valid && !beat_valid &&
                  land_valid == {LATENCY{1'b0}} && release_pulse == {`SLOTS{1'b0}};

    // rows count on the check pass only, since the frame pass reads them
    // again. The events leave the gated clock as toggles, as in the parser.
    reg [1:0] ecc_flips;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            ecc_flips <= 2'b00;
        else if (clk_en && state == S_SCAN && landing)
            ecc_flips <= ecc_flips ^ {|read_double, |read_single & ~|read_double};

    assign ecc_toggle = ecc_flips;

endmodule
