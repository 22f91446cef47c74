`include "arouca_defs.vh"

module ring_aging (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                odd,

    input  wire                us_tick,
    input  wire [3:0]          port_run,
    input  wire [14:0]         timeout,

    input  wire                command_valid,
    input  wire [2:0]          command_kind,
    input  wire [7:0]          command_qp,
    input  wire [3:0]          command_seq,
    input  wire [3:0]          command_tail,

    input  wire                answer_valid,
    input  wire [7:0]          answer_qp,
    input  wire [3:0]          answer_seq,
    input  wire [1:0]          answer_port,

    input  wire                lookup_valid,
    input  wire [7:0]          lookup_qp,
    output reg  [7:0]          lookup_aged,

    input  wire                inject_double,

    output wire                ev_valid,
    output wire [`TEV_W-1:0]   ev,
    output wire [95:0]         counters,
    output wire [31:0]         ecc_count
);

    // entry states
    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] FRESH   = 2'd1;
    localparam [1:0] STAMPED = 2'd2;
    localparam [1:0] AGED    = 2'd3;

    integer port, lane, bit_index;
    genvar  k;

    // clear after reset: 256 cycles for the state rows, 512 for the stamps
    reg       init_busy;
    reg [8:0] init_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            init_busy  <= 1'b1;
            init_index <= 9'd0;
        end else if (init_busy) begin
            init_index <= init_index + 1'b1;
            if (init_index == 9'h1ff)
                init_busy <= 1'b0;
        end

    wire enabled = timeout != 15'd0;

    // port ticks: one step per 64 us of running time
    reg [3:0]  running;
    reg [23:0] tick_prescale;
    reg [63:0] tick_count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running       <= 4'd0;
            tick_prescale <= 24'd0;
            tick_count    <= 64'd0;
        end else begin
            running <= port_run;
            for (port = 0; port < 4; port = port + 1)
                if (us_tick && running[port]) begin
                    tick_prescale[6*port +: 6] <= tick_prescale[6*port +: 6] + 1'b1;
                    if (tick_prescale[6*port +: 6] == 6'd63)
                        tick_count[16*port +: 16] <= tick_count[16*port +: 16] + 1'b1;
                end
        end

    // commands of cycle 11, applied in the next (even) cycle
    wire [2:0] command_slot = command_seq[2:0];
    wire [3:0] command_span = command_tail - command_seq;
    wire [7:0] command_range;
    reg  [7:0] command_mask;

    generate
        for (k = 0; k < 8; k = k + 1) begin : range
            wire [2:0] distance = k - command_slot;
            assign command_range[k] = {1'b0, distance} < command_span;
        end
    endgenerate

    always @(*) begin
        command_mask = 8'd0;
        case (command_kind)
            `CMD_NEW_READ, `CMD_NEW_ATOMIC: command_mask[command_slot] = 1'b1;
            `CMD_DUPLICATE:                 command_mask = command_range;
            `CMD_REARM:                     command_mask = 8'hff;
            default:                        ;
        endcase
    end

    reg       clear_valid;
    reg [7:0] clear_qp;
    reg [7:0] clear_mask;
    reg       answered;
    reg [7:0] answered_qp;
    reg [2:0] answered_slot;
    reg [1:0] answered_port;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            clear_valid   <= 1'b0;
            clear_qp      <= 8'd0;
            clear_mask    <= 8'd0;
            answered      <= 1'b0;
            answered_qp   <= 8'd0;
            answered_slot <= 3'd0;
            answered_port <= 2'd0;
        end else begin
            clear_valid   <= command_valid && command_mask != 8'd0;
            clear_qp      <= command_qp;
            clear_mask    <= command_mask;
            answered      <= answer_valid;
            answered_qp   <= answer_qp;
            answered_slot <= answer_seq[2:0];
            answered_port <= answer_port;
        end

    // sweep: one entry every eight cycles, stamp read in step 0, state
    // read-modify-write in steps 4 and 5
    reg  [2:0]  step;
    reg  [10:0] sweep_entry;
    wire [7:0]  sweep_qp   = sweep_entry[10:3];
    wire [2:0]  sweep_slot = sweep_entry[2:0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step        <= 3'd0;
            sweep_entry <= 11'd0;
        end else begin
            step <= step + 1'b1;
            if (!init_busy && step == 3'd7)
                sweep_entry <= sweep_entry + 1'b1;
        end

    // state rows, one per qp: a 2-bit state per slot and the qp's port. The
    // read is registered, so every operation reads in one cycle and writes in
    // the next. The lookup reads in odd cycles, commands and the sweep in even
    // cycles, and an answer in the cycle after it arrives. A read in the cycle
    // that writes its row takes the written row, so synthesis needs no bypass
    // of its own (no_rw_check).
    (* no_rw_check *)
    reg  [17:0] rows [0:255];
    reg  [17:0] row_data;
    reg  [7:0]  read_qp;
    reg         write_row;
    reg  [7:0]  write_qp;
    reg  [17:0] write_data;

    always @(posedge clk)
        if (init_busy && !init_index[8])
            rows[init_index[7:0]] <= 18'd0;
        else if (write_row)
            rows[write_qp] <= write_data;

    always @(posedge clk)
        row_data <= rows[read_qp];

    // an answer that meets a lookup or a command of another qp is dropped.
    // Its entry was unanswered before, so it stays unanswered and never ages.
    wire sweep_port_read = !init_busy && step == 3'd0;
    wire sweep_update    = !init_busy && step == 3'd4;
    wire take_lookup     = odd && lookup_valid;
    wire take_clear      = !odd && clear_valid;
    wire merge_answer    = take_clear && answered && answered_qp == clear_qp;
    wire take_answer     = odd && !lookup_valid && answered;
    wire take_sweep      = !odd && !clear_valid && (sweep_port_read || sweep_update);

    always @(*)
        read_qp = take_lookup ? lookup_qp : take_clear ? clear_qp : take_answer ? answered_qp : sweep_qp;

    // the operation whose row arrives in the next cycle
    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_CLEAR  = 3'd1;
    localparam [2:0] OP_ANSWER = 3'd2;
    localparam [2:0] OP_PORT   = 3'd3;
    localparam [2:0] OP_SWEEP  = 3'd4;
    localparam [2:0] OP_LOOKUP = 3'd5;

    reg [2:0]  op;
    reg [7:0]  op_qp;
    reg [7:0]  op_mask;
    reg        op_answer;
    reg [2:0]  op_slot;
    reg [1:0]  op_port;
    reg        op_forward;
    reg [17:0] op_forward_row;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            op             <= OP_NONE;
            op_qp          <= 8'd0;
            op_mask        <= 8'd0;
            op_answer      <= 1'b0;
            op_slot        <= 3'd0;
            op_port        <= 2'd0;
            op_forward     <= 1'b0;
            op_forward_row <= 18'd0;
        end else begin
            op             <= take_lookup ? OP_LOOKUP : take_clear ? OP_CLEAR : take_answer ? OP_ANSWER
                            : take_sweep ? (sweep_update ? OP_SWEEP : OP_PORT) : OP_NONE;
            op_qp          <= read_qp;
            op_mask        <= clear_mask;
            op_answer      <= merge_answer || take_answer;
            op_slot        <= answered_slot;
            op_port        <= answered_port;
            op_forward     <= write_row && write_qp == read_qp;
            op_forward_row <= write_data;
        end

    wire [17:0] row = op_forward ? op_forward_row : row_data;

    // lookup: aged marks of the qp, held from the even edge
    wire [7:0] aged_marks;

    generate
        for (k = 0; k < 8; k = k + 1) begin : marks
            assign aged_marks[k] = row[2*k +: 2] == AGED;
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            lookup_aged <= 8'd0;
        else if (op == OP_LOOKUP)
            lookup_aged <= enabled ? aged_marks : 8'd0;

    // stamp table: four 16-bit stamps a word, word {qp, slot[2]}
    wire        stamp_write;
    wire [8:0]  stamp_waddr;
    wire [63:0] stamp_wdata;
    wire [63:0] stamp_rdata;
    wire        stamp_single;
    wire        stamp_double;

    sram_ecc #(.DEPTH(512), .WORDS(1), .LATENCY(2), .ADDR_W(9)) stamp_table (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (stamp_write),
        .wmask         (1'b1),
        .waddr         (stamp_waddr),
        .wdata         (stamp_wdata),
        .inject_single (1'b0),
        .inject_double (inject_double),
        .re            (!init_busy && step == 3'd0),
        .raddr         ({sweep_qp, sweep_slot[2]}),
        .rdata         (stamp_rdata),
        .err_single    (stamp_single),
        .err_double    (stamp_double)
    );

    // step 1: count of the qp's port. The visit stays closed when a command
    // took the row port in step 0 or the row is written before step 5.
    reg        visit_open;
    reg [1:0]  sweep_port;
    reg [15:0] sweep_now;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            visit_open <= 1'b0;
            sweep_port <= 2'd0;
            sweep_now  <= 16'd0;
        end else begin
            if (sweep_port_read)
                visit_open <= take_sweep;
            else if (write_row && write_qp == sweep_qp)
                visit_open <= 1'b0;
            if (op == OP_PORT) begin
                sweep_port <= row[17:16];
                sweep_now  <= tick_count[16*row[17:16] +: 16];
            end
        end

    // step 2: the stamp against the count
    wire [15:0] stamp = stamp_rdata[16*sweep_slot[1:0] +: 16];
    wire [15:0] age   = sweep_now - stamp;
    reg         expired;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            expired <= 1'b0;
        else if (step == 3'd2)
            expired <= age >= {1'b0, timeout};

    // step 5: decide on the row read in step 4. A row written since step 0
    // may hold an answer later than the count of step 1, so the entry is left
    // for the next round.
    wire [1:0] state    = row[2*sweep_slot +: 2];
    wire       visit    = op == OP_SWEEP && visit_open && state != IDLE;
    wire       repair   = visit && stamp_double;
    wire       due      = visit && state == FRESH;
    wire       marked   = visit && !stamp_double && state == STAMPED && enabled && expired;
    wire       released = visit && state == AGED && !enabled;

    reg [17:0] updated;

    always @(*) begin
        updated = row;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            if (op == OP_CLEAR && op_mask[bit_index])
                updated[2*bit_index +: 2] = IDLE;
        if (op == OP_SWEEP)
            updated[2*sweep_slot +: 2] = marked ? AGED : STAMPED;
        if (op_answer) begin
            updated[2*op_slot +: 2] = FRESH;
            updated[17:16]          = op_port;
        end
    end

    always @(*) begin
        write_row  = op == OP_CLEAR || op == OP_ANSWER || due || marked || released;
        write_qp   = op_qp;
        write_data = updated;
    end

    // a damaged stamp word is rewritten with the count in every lane, which
    // restarts the age of its entries and counts the error once
    reg [63:0] new_word;

    always @(*)
        for (lane = 0; lane < 4; lane = lane + 1)
            new_word[16*lane +: 16] = stamp_double || lane[1:0] == sweep_slot[1:0] ? sweep_now : stamp_rdata[16*lane +: 16];

    assign stamp_write = init_busy || repair || due;
    assign stamp_waddr = init_busy ? init_index : {sweep_qp, sweep_slot[2]};
    assign stamp_wdata = init_busy ? 64'd0 : new_word;

    // aging event, presented in the even cycle after the mark, where the ring
    // stream carries no decision. Its fields are zero in every other cycle.
    reg        event_valid;
    reg [20:0] event_fields;
    reg [7:0]  event_qp;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            event_valid  <= 1'b0;
            event_fields <= 21'd0;
            event_qp     <= 8'd0;
        end else begin
            event_valid  <= marked;
            event_fields <= marked ? {sweep_port, sweep_slot, stamp} : 21'd0;
            event_qp     <= marked ? sweep_qp : 8'd0;
        end

    assign ev_valid      = event_valid;
    assign ev[`TEV_CODE] = event_valid ? `TRC_AGED : 8'h00;
    assign ev[`TEV_QP]   = event_qp;
    assign ev[`TEV_PSN]  = 24'd0;
    assign ev[`TEV_DATA] = {7'd0, event_fields, 20'd0};

    // counters: entries aged, stamp words found with a double error, answers
    // not recorded
    wire answer_lost = answered && !merge_answer && !take_answer;

    reg [31:0] aged_count;
    reg [31:0] error_count;
    reg [31:0] lost_count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            aged_count  <= 32'd0;
            error_count <= 32'd0;
            lost_count  <= 32'd0;
        end else begin
            aged_count  <= aged_count + {31'd0, marked};
            error_count <= error_count + {31'd0, repair};
            lost_count  <= lost_count + {31'd0, answer_lost};
        end

    assign counters = {lost_count, error_count, aged_count};

    // the stamp word counts only at a visit that uses it
    ecc_counter u_stamp_ecc (
        .clk(clk), .clk_en(1'b1), .rst_n(rst_n),
        .single(visit && stamp_single), .double(repair),
        .count(ecc_count)
    );

endmodule
