`include "arouca_defs.vh"

module atomic_exec #(
    parameter CREDITS   = 16,
    parameter START_GAP = 50
) (
    input  wire                   clk,
    input  wire                   clk_en,
    input  wire                   rst_n,
    output wire                   idle,

    input  wire                   atm_valid,
    input  wire [`ATM_W-1:0]      atm,
    output wire                   atm_credit_return,

    output wire                   res_valid,
    input  wire                   res_ready,
    output wire [7:0]             res_qp,
    output wire [3:0]             res_seq,
    output wire                   res_epoch,
    output wire                   res_poison,
    output wire [63:0]            res_data,

    output wire                   mreq_valid,
    input  wire                   mreq_ready,
    output wire                   mreq_write,
    output wire [26:0]            mreq_addr,
    output wire [63:0]            mreq_data,
    output wire [3:0]             mreq_tag,
    input  wire                   mrsp_valid,
    input  wire [3:0]             mrsp_tag,
    input  wire [63:0]            mrsp_data,
    input  wire                   mrsp_error,

    output wire [3:0]             hold_valid,
    output wire [4*24-1:0]        hold_addr,

    output wire [32*4-1:0]        counters,
    output wire [31:0]            ecc_count
);

    localparam       QUEUE_W    = 5;
    localparam [6:0] START_LOAD = START_GAP - 1;

    // operation states
    localparam OP_HOLD   = 3'd0;
    localparam OP_READ   = 3'd1;
    localparam OP_RWAIT  = 3'd2;
    localparam OP_WRITE  = 3'd3;
    localparam OP_WWAIT  = 3'd4;
    localparam OP_DONE   = 3'd5;
    localparam OP_REPORT = 3'd6;

    integer i, j, scan, free_index, after_index, pick_index, done_index;

    // command queue
    reg  [3:0]          queue_wr;
    reg  [3:0]          queue_rd;
    reg  [QUEUE_W-1:0]  queue_count;
    reg                 queue_ask_1, queue_ask_2;
    wire [191:0]        queue_rdata;

    reg                 head_valid;
    reg                 head_poison;
    reg  [`ATM_W-1:0]   head;
    wire [2:0]          queue_single, queue_double;
    reg                 halted;

    wire queue_ask = clk_en && queue_count != {QUEUE_W{1'b0}} && !head_valid &&
                     !queue_ask_1 && !queue_ask_2 && !halted;

    sram_ecc #(
        .DEPTH   (CREDITS),
        .WORDS   (3),
        .LATENCY (2),
        .ADDR_W  (4)
    ) u_queue (
        .clk           (clk),
        .clk_en        (clk_en),
        .we            (atm_valid),
        .wmask         (3'b111),
        .waddr         (queue_wr),
        .wdata         ({{(180-`ATM_W){1'b0}}, atm[`ATM_SEQ], atm[`ATM_QP], atm}),
        .inject_single (3'b000),
        .inject_double (3'b000),
        .re            (queue_ask),
        .raddr         (queue_rd),
        .rdata         (queue_rdata),
        .err_single    (queue_single),
        .err_double    (queue_double)
    );

    // A command with an uncorrectable word may carry any address, so it is
    // not executed and returns a poisoned result instead. Its qp and
    // sequence number are kept in word 0 and again in word 2; only when both
    // are lost does the executor stop taking commands until a core reset.
    wire queue_bad  = queue_ask_2 && |queue_double;
    wire queue_lost = queue_ask_2 && queue_double[0] && queue_double[2];

    wire [`ATM_W-1:0] queue_command;
    assign queue_command[`ATM_W-1:13] = queue_rdata[`ATM_W-1:13];
    assign queue_command[12:0]        = queue_double[0] ? {queue_rdata[`ATM_W +: 12], queue_rdata[0]}
                                                        : queue_rdata[12:0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            halted <= 1'b0;
        else if (clk_en && queue_lost)
            halted <= 1'b1;

    ecc_counter u_ecc (
        .clk(clk), .clk_en(clk_en), .rst_n(rst_n),
        .single(queue_ask_2 && |queue_single), .double(queue_bad),
        .count(ecc_count)
    );

    // operations in flight; op_original holds the compare data until the
    // read and the original value after it, which a successful compare
    // leaves unchanged, and op_write_value holds the swap data or the sum
    reg  [3:0]   op_valid;
    reg  [2:0]   op_state       [0:3];
    reg          op_add         [0:3];
    reg  [7:0]   op_qp          [0:3];
    reg  [3:0]   op_seq         [0:3];
    reg          op_epoch       [0:3];
    reg  [23:0]  op_addr        [0:3];
    reg  [63:0]  op_write_value [0:3];
    reg  [63:0]  op_original    [0:3];
    reg  [3:0]   op_after       [0:3];
    reg  [3:0]   op_retry;
    reg  [3:0]   op_poison;

    // an operation is done with memory once its write is acknowledged,
    // or once its read shows a failed compare
    reg  [3:0]   mem_done;
    reg  [3:0]   done_now;
    always @* begin
        for (scan = 0; scan < 4; scan = scan + 1)
            mem_done[scan] = op_valid[scan] && (op_state[scan] == OP_DONE || op_state[scan] == OP_REPORT);
    end

    // words held from the read request to the write acknowledge, for the
    // host window in the memory bridge
    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : hold_view
            assign hold_valid[h]         = op_valid[h] && (op_state[h] == OP_RWAIT || op_state[h] == OP_WRITE ||
                                                           op_state[h] == OP_WWAIT);
            assign hold_addr[24*h +: 24] = op_addr[h];
        end
    endgenerate

    // insertion
    reg        free_found;
    reg  [1:0] free_slot;
    always @* begin
        free_found = 1'b0;
        free_slot  = 2'd0;
        for (free_index = 3; free_index >= 0; free_index = free_index - 1)
            if (!op_valid[free_index]) begin
                free_found = 1'b1;
                free_slot  = free_index[1:0];
            end
    end

    // at most one atomic starts every START_GAP cycles, which keeps the
    // executor inside its share of the sdram time
    reg  [6:0]  start_wait;
    wire        insert     = clk_en && head_valid && free_found && start_wait == 7'd0;
    wire [31:0] head_byte  = head[`ATM_ADDR];
    wire [23:0] head_addr  = head_byte[26:3];
    reg  [3:0]  head_after;
    always @* begin
        for (after_index = 0; after_index < 4; after_index = after_index + 1)
            head_after[after_index] = op_valid[after_index] && !mem_done[after_index] &&
                                      !done_now[after_index] && op_addr[after_index] == head_addr;
    end

    // memory request register
    reg         req_full;
    reg         req_write;
    reg  [23:0] req_addr;
    reg  [63:0] req_data;
    reg  [1:0]  req_slot;
    reg  [1:0]  req_last;
    reg         req_pick_found;
    reg  [1:0]  req_pick;
    reg  [1:0]  candidate;

    wire req_take = clk_en && req_full && mreq_ready;
    wire req_load = clk_en && (!req_full || mreq_ready) && req_pick_found;

    always @* begin
        req_pick_found = 1'b0;
        req_pick       = 2'd0;
        candidate      = 2'd0;
        for (pick_index = 4; pick_index >= 1; pick_index = pick_index - 1) begin
            candidate = req_last + pick_index[1:0];
            if (op_valid[candidate] && op_after[candidate] == 4'd0 &&
                (op_state[candidate] == OP_READ || op_state[candidate] == OP_WRITE)) begin
                req_pick_found = 1'b1;
                req_pick       = candidate;
            end
        end
    end

    assign mreq_valid = req_full && clk_en;
    assign mreq_write = req_write;
    assign mreq_addr  = {req_addr, 3'b000};
    assign mreq_data  = req_data;
    assign mreq_tag   = {1'b0, req_write, req_slot};

    // responses
    wire        rsp       = clk_en && mrsp_valid;
    wire [1:0]  rsp_slot  = mrsp_tag[1:0];
    wire        rsp_write = mrsp_tag[2];
    wire        rsp_match = rsp && op_valid[rsp_slot] &&
                            op_state[rsp_slot] == (rsp_write ? OP_WWAIT : OP_RWAIT);
    wire        rsp_equal = mrsp_data == op_original[rsp_slot];

    always @* begin
        done_now = 4'd0;
        if (rsp_match && !mrsp_error && (rsp_write || (!op_add[rsp_slot] && !rsp_equal)))
            done_now[rsp_slot] = 1'b1;
    end

    // result register
    reg         res_full;
    reg  [1:0]  res_slot;
    reg  [7:0]  res_qp_r;
    reg  [3:0]  res_seq_r;
    reg         res_epoch_r;
    reg         res_poison_r;
    reg  [63:0] res_data_r;
    reg         res_pick_found;
    reg  [1:0]  res_pick;

    wire res_take = clk_en && res_full && res_ready;
    wire res_load = clk_en && (!res_full || res_ready) && res_pick_found;

    always @* begin
        res_pick_found = 1'b0;
        res_pick       = 2'd0;
        for (done_index = 3; done_index >= 0; done_index = done_index - 1)
            if (op_valid[done_index] && op_state[done_index] == OP_DONE) begin
                res_pick_found = 1'b1;
                res_pick       = done_index[1:0];
            end
    end

    assign res_valid = res_full && clk_en;
    assign res_qp    = res_qp_r;
    assign res_seq   = res_seq_r;
    assign res_epoch  = res_epoch_r;
    assign res_poison = res_poison_r;
    assign res_data  = res_data_r;

    // the credit goes back once the result has been taken, so that the
    // validator's count of atomics held per qp covers the whole execution
    reg credit_pulse;
    reg [3:0] count_step;
    assign atm_credit_return = credit_pulse && clk_en;

    // nothing queued, in flight or owed, and no start spacing running
    assign idle = queue_count == {QUEUE_W{1'b0}} && !queue_ask_1 && !queue_ask_2 && !head_valid &&
                  op_valid == 4'd0 && !req_full && !res_full && !credit_pulse && start_wait == 7'd0 &&
                  count_step == 4'd0;

    // counters 72 to 75
    reg  [31:0] count_mem [0:3];
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : counter_view
            assign counters[32*g +: 32] = count_mem[g];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wr    <= 4'd0;
            queue_rd    <= 4'd0;
            queue_count <= {QUEUE_W{1'b0}};
            queue_ask_1 <= 1'b0;
            queue_ask_2 <= 1'b0;
            head_valid  <= 1'b0;
            head_poison <= 1'b0;
            head        <= {`ATM_W{1'b0}};
            op_valid    <= 4'd0;
            op_retry    <= 4'd0;
            op_poison   <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                op_state[i]       <= OP_HOLD;
                op_add[i]         <= 1'b0;
                op_qp[i]          <= 8'd0;
                op_seq[i]         <= 4'd0;
                op_epoch[i]       <= 1'b0;
                op_addr[i]        <= 24'd0;
                op_write_value[i] <= 64'd0;
                op_original[i]    <= 64'd0;
                op_after[i]       <= 4'd0;
                count_mem[i]      <= 32'd0;
            end
            count_step   <= 4'd0;
            req_full     <= 1'b0;
            req_write    <= 1'b0;
            req_addr     <= 24'd0;
            req_data     <= 64'd0;
            req_slot     <= 2'd0;
            req_last     <= 2'd3;
            res_full     <= 1'b0;
            res_slot     <= 2'd0;
            res_qp_r     <= 8'd0;
            res_seq_r    <= 4'd0;
            res_epoch_r  <= 1'b0;
            res_poison_r <= 1'b0;
            res_data_r   <= 64'd0;
            credit_pulse <= 1'b0;
            start_wait   <= 7'd0;
        end else if (clk_en) begin
            // queue
            if (atm_valid)
                queue_wr <= queue_wr + 4'd1;
            if (queue_ask)
                queue_rd <= queue_rd + 4'd1;
            queue_count <= queue_count + {{(QUEUE_W-1){1'b0}}, atm_valid}
                                       - {{(QUEUE_W-1){1'b0}}, queue_ask};
            queue_ask_1 <= queue_ask;
            queue_ask_2 <= queue_ask_1;
            if (queue_ask_2 && !queue_lost) begin
                head_valid  <= 1'b1;
                head_poison <= queue_bad;
                head        <= queue_command;
            end

            credit_pulse <= res_take;

            // counters, a cycle after their events
            count_step <= {rsp_match && mrsp_error, insert && head_after != 4'd0 && !head_poison,
                           req_load && op_retry[req_pick], res_take && !res_poison_r};
            for (i = 0; i < 4; i = i + 1)
                if (count_step[i])
                    count_mem[i] <= count_mem[i] + 32'd1;
            if (insert)
                start_wait <= START_LOAD;
            else if (start_wait != 7'd0)
                start_wait <= start_wait - 7'd1;
            if (insert) begin
                head_valid                <= 1'b0;
                op_valid[free_slot]       <= 1'b1;
                op_state[free_slot]       <= head_poison ? OP_DONE : OP_READ;
                op_poison[free_slot]      <= head_poison;
                op_add[free_slot]         <= head[`ATM_OP];
                op_qp[free_slot]          <= head[`ATM_QP];
                op_seq[free_slot]         <= head[`ATM_SEQ];
                op_epoch[free_slot]       <= head[`ATM_EPOCH];
                op_addr[free_slot]        <= head_addr;
                op_write_value[free_slot] <= head[`ATM_SWAP];
                op_original[free_slot]    <= head[`ATM_CMP];
                op_after[free_slot]       <= head_poison ? 4'd0 : head_after;
                op_retry[free_slot]       <= 1'b0;
            end

            // an operation waits until every older one on its address is done
            for (i = 0; i < 4; i = i + 1)
                for (j = 0; j < 4; j = j + 1)
                    if (done_now[j])
                        op_after[i][j] <= 1'b0;

            // memory requests
            if (req_take)
                req_full <= 1'b0;
            if (req_load) begin
                req_full           <= 1'b1;
                req_write          <= op_state[req_pick] == OP_WRITE;
                req_addr           <= op_addr[req_pick];
                req_data           <= op_write_value[req_pick];
                req_slot           <= req_pick;
                req_last           <= req_pick;
                op_state[req_pick] <= (op_state[req_pick] == OP_WRITE) ? OP_WWAIT : OP_RWAIT;
                if (op_retry[req_pick])
                    op_retry[req_pick] <= 1'b0;
            end

            // memory responses
            if (rsp_match) begin
                if (mrsp_error) begin
                    op_state[rsp_slot] <= rsp_write ? OP_WRITE : OP_READ;
                    op_retry[rsp_slot] <= 1'b1;
                end else if (rsp_write) begin
                    op_state[rsp_slot] <= OP_DONE;
                end else begin
                    op_original[rsp_slot] <= mrsp_data;
                    if (op_add[rsp_slot]) begin
                        op_write_value[rsp_slot] <= mrsp_data + op_write_value[rsp_slot];
                        op_state[rsp_slot]       <= OP_WRITE;
                    end else if (rsp_equal) begin
                        op_state[rsp_slot] <= OP_WRITE;
                    end else begin
                        op_state[rsp_slot] <= OP_DONE;
                    end
                end
            end

            // results
            if (res_take) begin
                res_full           <= 1'b0;
                op_valid[res_slot] <= 1'b0;
                op_state[res_slot] <= OP_HOLD;
            end
            if (res_load) begin
                res_full           <= 1'b1;
                res_slot           <= res_pick;
                res_qp_r           <= op_qp[res_pick];
                res_seq_r          <= op_seq[res_pick];
                res_epoch_r        <= op_epoch[res_pick];
                res_poison_r       <= op_poison[res_pick];
                res_data_r         <= op_original[res_pick];
                op_state[res_pick] <= OP_REPORT;
            end
        end
    end

`ifndef SYNTHESIS
    // simulation checks, counted so that a testbench can fail on them
    integer assert_count = 0;

    task report;
        input [8*64-1:0] text;
        begin
            $display("%t atomic_exec: %0s", $time, text);
            assert_count = assert_count + 1;
        end
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (rst_n && clk_en) begin
            if (atm_valid && queue_count == CREDITS)
                report("command beyond the credited depth");
            if (mrsp_valid && !rsp_match)
                report("response without a request");
        end
    end
`endif

endmodule
