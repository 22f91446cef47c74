`include "arouca_defs.vh"

module validator #(
    parameter EXEC_CREDITS = 16
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   reg_phase,
    input  wire                   mem_live,

    input  wire [3:0]             hdr_valid,
    output wire [3:0]             hdr_ready,
    input  wire [4*`HDR_W-1:0]    hdr,

    input  wire                   qpc_valid,
    output wire                   qpc_ready,
    output wire                   qpc_refused,
    input  wire [2:0]             qpc_op,
    input  wire [7:0]             qpc_qp,
    input  wire [2:0]             qpc_op_next,
    input  wire [7:0]             qpc_qp_next,
    input  wire [23:0]            qpc_epsn,
    input  wire [1:0]             qpc_port,

    input  wire                   mrw_valid,
    output wire                   mrw_ready,
    output wire                   mrw_refused,
    input  wire [7:0]             mrw_index,
    input  wire                   mrw_enable,
    input  wire [31:0]            mrw_rkey,
    input  wire [63:0]            mrw_va,
    input  wire [31:0]            mrw_length,
    input  wire [31:0]            mrw_phys,
    input  wire [1:0]             mrw_access,
    output wire                   mr_epoch,
    input  wire                   reads_epoch,
    input  wire                   reads_drained,

    input  wire                   qerr_valid,
    output wire                   qerr_ready,
    input  wire [7:0]             qerr_qp,

    output wire                   cmd_valid,
    output wire [`CMD_W-1:0]      cmd,
    output wire [7:0]             ans_qp,
    input  wire [3:0]             ans_ptr,

    output wire                   atm_valid,
    output wire [`ATM_W-1:0]      atm,
    input  wire                   atm_credit_return,

    input  wire                   res_valid,
    output wire                   res_ready,
    input  wire [7:0]             res_qp,
    input  wire [3:0]             res_seq,
    input  wire                   res_epoch,
    input  wire                   res_poison,
    input  wire [63:0]            res_data,
    output wire                   done_valid,
    output wire [7:0]             done_qp,
    output wire [3:0]             done_seq,
    output wire                   done_poison,

    input  wire                   drd_valid,
    output wire                   drd_ready,
    input  wire [7:0]             drd_qp,
    input  wire [2:0]             drd_slot,
    output wire                   drt_valid,
    output wire [`ENT_W-1:0]      drt_entry,
    output wire                   drt_error,

    input  wire [7:0]             gen_index,
    output wire [7:0]             gen_value,
    input  wire                   gen_used,

    input  wire [7:0]             inject_single,
    input  wire [7:0]             inject_double,

    input  wire                   us_tick,
    input  wire [3:0]             port_run,
    input  wire [14:0]            aging_timeout,
    input  wire                   answer_valid,
    input  wire [7:0]             answer_qp,
    input  wire [3:0]             answer_seq,
    input  wire [1:0]             answer_port,

    output wire [1:0]             ev_valid,
    output wire [2*`TEV_W-1:0]    ev,
    output wire [32*12-1:0]       counters,
    output wire [95:0]            aging_counters,
    output wire [63:0]            ecc_counts,
    output wire [31:0]            aging_ecc
);

    localparam TRACK_W  = EXEC_CREDITS > 2 ? $clog2(EXEC_CREDITS) : 1;
    localparam CREDIT_W = $clog2(EXEC_CREDITS + 1);

    // pipeline operations
    localparam [2:0] OP_HEADER    = 3'd0;
    localparam [2:0] OP_REARM     = 3'd1;
    localparam [2:0] OP_SET_ERROR = 3'd2;
    localparam [2:0] OP_RESET     = 3'd3;
    localparam [2:0] OP_NONE      = 3'd4;

    // qp states
    localparam [1:0] QP_RESET = 2'd0;
    localparam [1:0] QP_READY = 2'd1;
    localparam [1:0] QP_ERROR = 2'd2;

    // psn classes
    localparam [1:0] CLASS_NEW = 2'd0;
    localparam [1:0] CLASS_GAP = 2'd1;
    localparam [1:0] CLASS_DUP = 2'd2;

    // actions, traced as code TRC_DROP + action
    localparam [3:0] ACT_DROP      = 4'd0;
    localparam [3:0] ACT_NEW_READ  = 4'd1;
    localparam [3:0] ACT_NEW_ATOM  = 4'd2;
    localparam [3:0] ACT_DUP_HIT   = 4'd3;
    localparam [3:0] ACT_DUP_MISS  = 4'd4;
    localparam [3:0] ACT_SEQ_NAK   = 4'd5;
    localparam [3:0] ACT_GAP_DROP  = 4'd6;
    localparam [3:0] ACT_INVALID   = 4'd7;
    localparam [3:0] ACT_ACCESS    = 4'd8;
    localparam [3:0] ACT_REARM     = 4'd9;
    localparam [3:0] ACT_ERROR     = 4'd10;
    localparam [3:0] ACT_RESET     = 4'd11;
    localparam [3:0] ACT_NONE      = 4'd12;

    // pipeline record, filled in as the header moves down the stages
    localparam R_OP     = 0;
    localparam R_QP     = 3;
    localparam R_KIND   = 11;
    localparam R_PSN    = 14;
    localparam R_VA     = 38;
    localparam R_RKEY   = 102;
    localparam R_LEN    = 134;
    localparam R_SWAP   = 166;
    localparam R_CMP    = 230;
    localparam R_PORT   = 294;
    localparam R_HOST   = 296;
    localparam R_ATOMIC = 297;
    localparam R_EPOCH  = 298;
    localparam R_TRACK  = 299;
    // from cycle 4
    localparam R_CLASS  = 307;
    localparam R_USABLE = 309;
    localparam R_BAD    = 310;
    localparam R_DENIED = 311;
    localparam R_COUNT  = 312;
    localparam R_PHYS   = 328;
    localparam R_GEN    = 360;
    localparam R_STATE  = 368;
    localparam R_EPSN   = 370;
    localparam R_TAIL   = 394;
    localparam R_FILLED = 398;
    localparam R_GAP    = 402;
    localparam R_QPORT  = 403;
    localparam R_VALID  = 405;
    // from cycle 8
    localparam R_HIT    = 413;
    localparam R_HITSEQ = 414;
    localparam R_ENTRY  = 418;
    // from cycle 10
    localparam R_ISSUE  = 674;
    localparam REC_W    = 675;

    // qp state word
    localparam Q_STATE  = 0;
    localparam Q_EPSN   = 2;
    localparam Q_TAIL   = 26;
    localparam Q_FILLED = 30;
    localparam Q_GAP    = 34;
    localparam Q_PORT   = 35;

    // cycle parity and table initialisation
    reg       odd;
    reg       init_busy;
    reg [7:0] init_index;

    // Copies of the parity for the ring columns and their shared address and
    // data selects. Each toggles from its own output, so synthesis keeps them
    // apart and the placer can put one beside each column.
    (* keep *) reg [7:0] odd_column;
    (* keep *) reg       odd_ring;
    (* keep *) reg       odd_aging;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            odd        <= 1'b0;
            odd_column <= 8'd0;
            odd_ring   <= 1'b0;
            odd_aging  <= 1'b0;
            init_busy  <= 1'b1;
            init_index <= 8'd0;
        end else begin
            odd        <= ~odd;
            odd_column <= ~odd_column;
            odd_ring   <= ~odd_ring;
            odd_aging  <= ~odd_aging;
            if (init_busy) begin
                init_index <= init_index + 1'b1;
                if (init_index == 8'hff)
                    init_busy <= 1'b0;
            end
        end

    wire even = ~odd;

    // pipeline registers; stage n holds a header in cycles 2n-1 and 2n
    reg             v1, v2, v3, v4, v5, v6;
    reg [REC_W-1:0] rec1;
    reg [REC_W-1:0] rec2, rec3, rec4, rec5, rec6;

    // executor credits and the atomics they cover
    reg  [CREDIT_W-1:0]       credits;
    reg  [EXEC_CREDITS-1:0]   track_used;
    reg  [EXEC_CREDITS-1:0]   track_issued;
    reg  [EXEC_CREDITS-1:0]   track_epoch;
    reg  [8*EXEC_CREDITS-1:0] track_qp;
    reg  [4*EXEC_CREDITS-1:0] track_seq;
    reg                       epoch;

    // credit check for the next even cycle, taken at the odd edge before it so
    // that it stays off the arbitration path; odd cycles only return credits
    wire [EXEC_CREDITS-1:0] track_done;
    wire [EXEC_CREDITS-1:0] used_after = track_used & ~track_done;
    wire [CREDIT_W-1:0]     credits_after = credits + {{(CREDIT_W-1){1'b0}}, atm_credit_return};

    reg  [TRACK_W-1:0] free_after;
    reg                any_free_after;
    integer t;
    always @(*) begin
        free_after     = {TRACK_W{1'b0}};
        any_free_after = 1'b0;
        for (t = EXEC_CREDITS - 1; t >= 0; t = t - 1)
            if (!used_after[t]) begin
                free_after     = t[TRACK_W-1:0];
                any_free_after = 1'b1;
            end
    end

    reg               credit_ok;
    reg [TRACK_W-1:0] track_free;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            credit_ok  <= 1'b1;
            track_free <= {TRACK_W{1'b0}};
        end else if (odd) begin
            credit_ok  <= credits_after != {CREDIT_W{1'b0}} && any_free_after;
            track_free <= free_after;
        end

    // qp held by the executor, for rearm
    reg qpc_qp_held;
    reg qpc_qp_held_after;
    reg old_epoch_held;
    integer u;
    always @(*) begin
        qpc_qp_held       = 1'b0;
        qpc_qp_held_after = 1'b0;
        old_epoch_held    = 1'b0;
        for (u = 0; u < EXEC_CREDITS; u = u + 1) begin
            if (track_used[u] && track_qp[8*u +: 8] == qpc_qp)
                qpc_qp_held = 1'b1;
            if (used_after[u] && track_qp[8*u +: 8] == qpc_qp_next)
                qpc_qp_held_after = 1'b1;
            if (track_used[u] && track_epoch[u] != epoch)
                old_epoch_held = 1'b1;
        end
    end

    // sources: four header queues, host qp commands, scheduler qp errors
    localparam [1:0] QPC_IDLE = 2'd0;
    localparam [1:0] QPC_BUSY = 2'd1;
    localparam [1:0] QPC_DONE = 2'd2;
    reg [1:0] qpc_state;
    reg       qpc_skipped;

    wire [5:0]  source_valid;
    wire [47:0] source_qp;
    wire [5:0]  source_locked;
    wire [5:0]  source_atomic;

    genvar p, k;
    generate
        for (p = 0; p < 4; p = p + 1) begin : queue
            wire [`HDR_W-1:0] head = hdr[p*`HDR_W +: `HDR_W];
            assign source_valid[p]     = hdr_valid[p];
            assign source_qp[8*p +: 8] = head[`HDR_QP];
            assign source_atomic[p]    = head[`HDR_KIND] == `KIND_CMP_SWAP || head[`HDR_KIND] == `KIND_FETCH_ADD;
        end
    endgenerate

    assign source_valid[4]     = qpc_valid && qpc_state == QPC_IDLE;
    assign source_qp[39:32]    = qpc_qp;
    assign source_atomic[4]    = 1'b0;
    assign source_valid[5]     = qerr_valid;
    assign source_qp[47:40]    = qerr_qp;
    assign source_atomic[5]    = 1'b0;

    // interlock against cycles 1 to 10
    generate
        for (p = 0; p < 6; p = p + 1) begin : lock
            wire [7:0] qp = source_qp[8*p +: 8];
            assign source_locked[p] = (v1 && rec1[R_QP +: 8] == qp) || (v2 && rec2[R_QP +: 8] == qp)
                                   || (v3 && rec3[R_QP +: 8] == qp) || (v4 && rec4[R_QP +: 8] == qp)
                                   || (v5 && rec5[R_QP +: 8] == qp);
        end
    endgenerate

    wire qpc_locked_next = (v1 && rec1[R_QP +: 8] == qpc_qp_next) || (v2 && rec2[R_QP +: 8] == qpc_qp_next)
                        || (v3 && rec3[R_QP +: 8] == qpc_qp_next) || (v4 && rec4[R_QP +: 8] == qpc_qp_next)
                        || (v5 && rec5[R_QP +: 8] == qpc_qp_next);

    // The interlock of the header queues and the host command, and the
    // rearm's executor check, are taken at the odd edge before the even cycle
    // that uses them, to keep them off the arbitration path. The records move
    // only at even edges, a queue head's qp is loaded before its valid rises
    // and held until it is taken, the host command's qp and op are taken as
    // they will stand after the edge (they load with qpc_valid), and between
    // that edge and the acceptance only credit returns change the tracker
    // (used_after covers them). The registered
    // values therefore equal the direct ones whenever the source is valid;
    // the core monitor asserts this.
    reg [4:0] locked_early;
    reg       qpc_held_early;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            locked_early   <= 5'd0;
            qpc_held_early <= 1'b0;
        end else if (odd) begin
            locked_early   <= {qpc_locked_next, source_locked[3:0]};
            qpc_held_early <= qpc_op_next == 3'd1 && qpc_qp_held_after;
        end

    // While host memory is in reset an atomic in the executor can wait for
    // ever, and the host cannot release the reset behind a register command
    // that waits. A rearm that would wait for the executor, and every MR
    // write, are then answered as refused without effect.
    reg mem_down;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            mem_down <= 1'b0;
        else
            mem_down <= !mem_live;

    wire qpc_refuse = even && source_valid[4] && qpc_held_early && mem_down;

    wire [5:0] request;
    assign request[3:0] = source_valid[3:0] & ~locked_early[3:0] & ~(source_atomic[3:0] & {4{~credit_ok}});
    assign request[4]   = source_valid[4] && !locked_early[4] && !qpc_held_early;
    assign request[5]   = source_valid[5] && !source_locked[5];

    // an mr write takes one acceptance slot for its read-modify-write of the generation
    localparam [2:0] MR_IDLE  = 3'd0;
    localparam [2:0] MR_READ  = 3'd1;
    localparam [2:0] MR_WAIT  = 3'd2;
    localparam [2:0] MR_DATA  = 3'd3;
    localparam [2:0] MR_WRITE = 3'd4;
    localparam [2:0] MR_DRAIN = 3'd5;
    localparam [2:0] MR_SKIP  = 3'd6;
    reg [2:0] mr_state;

    wire mr_start = mr_state == MR_IDLE && mrw_valid && !init_busy && even;
    wire allow    = even && !init_busy && !mr_start;

    // round robin
    reg [2:0] last_source;
    reg [5:0] grant;
    reg [2:0] source;
    reg [3:0] candidate;
    integer step;
    always @(*) begin
        grant  = 6'd0;
        source = 3'd0;
        for (step = 6; step >= 1; step = step - 1) begin
            candidate = {1'b0, last_source} + step[3:0];
            if (candidate >= 4'd6)
                candidate = candidate - 4'd6;
            if (allow && request[candidate[2:0]]) begin
                grant  = 6'd0;
                grant[candidate[2:0]] = 1'b1;
                source = candidate[2:0];
            end
        end
    end

    wire accept = |grant;

    // accepted record: every head is captured as it stands and the accepted one
    // is selected in cycle 1, which keeps the wide mux off the arbitration path
    reg  [4*`HDR_W-1:0] heads;
    reg  [36:0]         host_command;
    reg  [7:0]          error_qp;
    reg  [2:0]          source1;
    reg  [7:0]          qp1;
    reg                 epoch1;
    reg  [TRACK_W-1:0]  track1;

    wire [7:0] accept_qp = source_qp[8*source +: 8];
    wire       take_credit = |(grant[3:0] & source_atomic[3:0]);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            heads        <= {4*`HDR_W{1'b0}};
            host_command <= 37'd0;
            error_qp     <= 8'd0;
            source1      <= 3'd0;
            qp1          <= 8'd0;
            epoch1       <= 1'b0;
            track1       <= {TRACK_W{1'b0}};
        end else if (even) begin
            heads        <= hdr;
            host_command <= {qpc_op, qpc_port, qpc_epsn, qpc_qp};
            error_qp     <= qerr_qp;
            source1      <= source;
            qp1          <= accept_qp;
            epoch1       <= epoch;
            track1       <= track_free;
        end

    wire [`HDR_W-1:0] head1 = heads[source1[1:0]*`HDR_W +: `HDR_W];
    wire [2:0]        host_op = host_command[36:34];

    always @(*) begin
        rec1 = {REC_W{1'b0}};
        if (source1 < 3'd4) begin
            rec1[R_OP +: 3]     = OP_HEADER;
            rec1[R_KIND +: 3]   = head1[`HDR_KIND];
            rec1[R_PSN +: 24]   = head1[`HDR_PSN];
            rec1[R_VA +: 64]    = head1[`HDR_VA];
            rec1[R_RKEY +: 32]  = head1[`HDR_RKEY];
            rec1[R_LEN +: 32]   = head1[`HDR_LEN];
            rec1[R_SWAP +: 64]  = head1[`HDR_SWAP];
            rec1[R_CMP +: 64]   = head1[`HDR_CMP];
            rec1[R_PORT +: 2]   = head1[`HDR_PORT];
            rec1[R_ATOMIC]      = head1[`HDR_KIND] == `KIND_CMP_SWAP || head1[`HDR_KIND] == `KIND_FETCH_ADD;
        end else if (source1 == 3'd4) begin
            case (host_op)
                3'd1:    rec1[R_OP +: 3] = OP_REARM;
                3'd2:    rec1[R_OP +: 3] = OP_SET_ERROR;
                3'd3:    rec1[R_OP +: 3] = OP_RESET;
                default: rec1[R_OP +: 3] = OP_NONE;
            endcase
            rec1[R_PSN +: 24] = host_command[31:8];
            rec1[R_PORT +: 2] = host_command[33:32];
            rec1[R_HOST]      = 1'b1;
        end else
            rec1[R_OP +: 3] = OP_SET_ERROR;
        rec1[R_QP +: 8]          = qp1;
        rec1[R_EPOCH]            = epoch1;
        rec1[R_TRACK +: TRACK_W] = track1;
    end

    // trace of the acceptance, from the unregistered heads
    wire [`HDR_W-1:0] head0   = hdr[source[1:0]*`HDR_W +: `HDR_W];
    wire [23:0]       psn0    = source < 3'd4 ? head0[`HDR_PSN] : source == 3'd4 ? qpc_epsn : 24'd0;
    wire [2:0]        kind0   = source < 3'd4 ? head0[`HDR_KIND] : 3'd0;
    wire [2:0]        op0     = source < 3'd4 ? OP_HEADER : source == 3'd5 ? OP_SET_ERROR
                              : qpc_op == 3'd1 ? OP_REARM : qpc_op == 3'd2 ? OP_SET_ERROR
                              : qpc_op == 3'd3 ? OP_RESET : OP_NONE;

    assign hdr_ready  = grant[3:0];
    assign qerr_ready = grant[5];
    assign qpc_ready  = qpc_state == QPC_DONE && reg_phase;
    assign qpc_refused = qpc_skipped;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            last_source <= 3'd5;
            qpc_state   <= QPC_IDLE;
            qpc_skipped <= 1'b0;
        end else begin
            if (accept)
                last_source <= source;
            if (grant[4]) begin
                qpc_state   <= QPC_BUSY;
                qpc_skipped <= 1'b0;
            end else if (qpc_refuse) begin
                qpc_state   <= QPC_DONE;
                qpc_skipped <= 1'b1;
            end else if (qpc_state == QPC_BUSY && v5 && rec5[R_HOST] && even)
                qpc_state <= QPC_DONE;
            else if (qpc_state == QPC_DONE && reg_phase && qpc_valid)
                qpc_state <= QPC_IDLE;
        end

    // qp state table
    wire [63:0] state_rdata;
    wire        state_single;
    wire        state_double;
    wire [63:0] state_wdata;
    wire        state_we;
    wire [7:0]  state_waddr;

    sram_ecc #(.DEPTH(256), .WORDS(1), .LATENCY(2), .ADDR_W(8)) state_table (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (state_we),
        .wmask         (1'b1),
        .waddr         (state_waddr),
        .wdata         (state_wdata),
        .inject_single (1'b0),
        .inject_double (1'b0),
        .re            (v1 && odd),
        .raddr         (rec1[R_QP +: 8]),
        .rdata         (state_rdata),
        .err_single    (state_single),
        .err_double    (state_double)
    );

    // mr table, indexed by rkey[7:0]
    wire [191:0] mr_rdata;
    wire [2:0]   mr_single;
    wire [2:0]   mr_double;
    wire [191:0] mr_wdata;
    wire         mr_we;
    reg  [7:0]   mr_generation;

    sram_ecc #(.DEPTH(256), .WORDS(3), .LATENCY(2), .ADDR_W(8)) mr_table (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (mr_we),
        .wmask         (3'b111),
        .waddr         (init_busy ? init_index : mrw_index),
        .wdata         (mr_wdata),
        .inject_single (3'b000),
        .inject_double (3'b000),
        .re            ((v1 && odd && rec1[R_OP +: 3] == OP_HEADER) || mr_state == MR_READ),
        .raddr         (mr_state == MR_READ ? mrw_index : rec1[R_RKEY +: 8]),
        .rdata         (mr_rdata),
        .err_single    (mr_single),
        .err_double    (mr_double)
    );

    wire [63:0] mr_va     = mr_rdata[63:0];
    wire [31:0] mr_rkey   = mr_rdata[95:64];
    wire [31:0] mr_length = mr_rdata[127:96];
    wire [31:0] mr_phys   = mr_rdata[159:128];
    wire [1:0]  mr_access = mr_rdata[161:160];
    wire        mr_enable = mr_rdata[162];
    wire [7:0]  mr_gen    = mr_rdata[170:163];

    assign mr_we    = init_busy || mr_state == MR_WRITE;
    // the initial sweep only needs enable and generation cleared, and the
    // generation register is still zero then
    assign mr_wdata = {21'd0, mr_generation, mrw_enable && !init_busy, mrw_access, mrw_phys, mrw_length, mrw_rkey, mrw_va};

    // the scheduler reports its read count for the epoch it has taken over, so
    // a report from before the flip is never mistaken for a drained one
    wire drained = !old_epoch_held && reads_drained && reads_epoch == epoch;

    // mr write sequence: acceptance blocked in the start cycle, so the odd cycle
    // after it has the read port free; the write and the epoch flip share one
    // even cycle, and the host is answered once no atomic and no read fetch of the
    // old epoch is held
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            mr_state      <= MR_IDLE;
            mr_generation <= 8'd0;
            epoch         <= 1'b0;
        end else
            case (mr_state)
                MR_IDLE:  if (mr_start) mr_state <= mem_down ? MR_SKIP : MR_READ;
                MR_SKIP:  if (reg_phase) mr_state <= MR_IDLE;
                MR_READ:  mr_state <= MR_WAIT;
                MR_WAIT:  mr_state <= MR_DATA;
                MR_DATA: begin
                    mr_generation <= mr_gen + 1'b1;
                    mr_state      <= MR_WRITE;
                end
                MR_WRITE: begin
                    epoch    <= ~epoch;
                    mr_state <= MR_DRAIN;
                end
                default:  if (reg_phase && drained) mr_state <= MR_IDLE;
            endcase

    assign mrw_ready   = (mr_state == MR_DRAIN && drained || mr_state == MR_SKIP) && reg_phase;
    assign mrw_refused = mr_state == MR_SKIP;
    assign mr_epoch  = epoch;

    // Generation copy for the fetch engine. It is read in every cycle, also
    // while its row is written, so that the scheduler's index reaches only the
    // read address. The macro then gives no data, and the written value is
    // forwarded in its place with its error flags masked.
    wire [63:0] gen_rdata;
    wire        gen_single;
    wire        gen_double;
    wire        gen_we      = init_busy || mr_state == MR_WRITE;
    wire [7:0]  gen_waddr   = init_busy ? init_index : mrw_index;
    wire [7:0]  gen_wvalue  = mr_generation;
    reg         gen_we1;
    reg  [7:0]  gen_waddr1, gen_index1;
    reg         gen_forward2;
    reg  [7:0]  gen_value1, gen_value2;

    // a write and a read of one entry in the same cycle forward the written
    // value, compared a cycle later from registers to keep the compare off
    // the scheduler's port pick
    wire        gen_collide1 = gen_we1 && gen_waddr1 == gen_index1;

    sram_ecc #(.DEPTH(256), .WORDS(1), .LATENCY(2), .ADDR_W(8)) generation (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (gen_we),
        .wmask         (1'b1),
        .waddr         (gen_waddr),
        .wdata         ({56'd0, gen_wvalue}),
        .inject_single (1'b0),
        .inject_double (1'b0),
        .re            (1'b1),
        .raddr         (gen_index),
        .rdata         (gen_rdata),
        .err_single    (gen_single),
        .err_double    (gen_double)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            gen_we1      <= 1'b0;
            gen_waddr1   <= 8'd0;
            gen_index1   <= 8'd0;
            gen_forward2 <= 1'b0;
            gen_value1   <= 8'd0;
            gen_value2   <= 8'd0;
        end else begin
            gen_we1      <= gen_we;
            gen_waddr1   <= gen_waddr;
            gen_index1   <= gen_index;
            gen_forward2 <= gen_collide1;
            gen_value1   <= gen_wvalue;
            gen_value2   <= gen_value1;
        end

    assign gen_value = gen_forward2 ? gen_value2 : gen_rdata[7:0];

    // cycle 3: classify against the qp state, check the mr entry
    wire [1:0]  qp_state  = state_rdata[Q_STATE +: 2];
    wire [23:0] qp_epsn   = state_rdata[Q_EPSN +: 24];
    wire [23:0] distance  = rec2[R_PSN +: 24] - qp_epsn;
    wire [2:0]  kind2     = rec2[R_KIND +: 3];
    wire        atomic2   = kind2 == `KIND_CMP_SWAP || kind2 == `KIND_FETCH_ADD;
    wire [32:0] len_up    = {1'b0, rec2[R_LEN +: 32]} + 33'd1023;
    wire [64:0] offset    = {1'b0, rec2[R_VA +: 64]} - {1'b0, mr_va};

    reg  [1:0]  class3;
    reg         usable3, bad3, denied3, below3, high3;
    reg  [15:0] count3;
    reg  [31:0] offset3;
    reg  [36:0] state3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            class3     <= CLASS_NEW;
            usable3    <= 1'b0;
            bad3       <= 1'b0;
            denied3    <= 1'b0;
            below3     <= 1'b0;
            high3      <= 1'b0;
            count3     <= 16'd0;
            offset3    <= 32'd0;
            state3     <= 37'd0;
        end else if (odd) begin
            class3     <= distance == 24'd0 ? CLASS_NEW : distance[23] ? CLASS_DUP : CLASS_GAP;
            usable3    <= qp_state == QP_READY && state_rdata[Q_PORT +: 2] == rec2[R_PORT +: 2] && !state_double
                       && (kind2 == `KIND_READ || atomic2);
            bad3       <= atomic2 ? rec2[R_VA +: 3] != 3'd0 : len_up[32:26] != 7'd0;
            denied3    <= rec2[R_RKEY +: 32] != mr_rkey || !mr_enable || |mr_double
                       || !(atomic2 ? mr_access[1] : mr_access[0]);
            below3     <= offset[64];
            high3      <= offset[63:32] != 32'd0;
            count3     <= len_up[25:10] == 16'd0 ? 16'd1 : len_up[25:10];
            offset3    <= offset[31:0];
            state3     <= state_rdata[36:0];
        end

    // cycle 4: bounds and translation, with the mr entry still held at the wrapper output
    wire [32:0] end_offset = {1'b0, offset3} + {1'b0, rec2[R_LEN +: 32]};
    wire        in_bounds  = !below3 && !high3 && end_offset <= {1'b0, mr_length};
    wire [3:0]  tail2      = state3[Q_TAIL +: 4];
    wire [3:0]  filled2    = state3[Q_FILLED +: 4];

    wire [7:0] valid_mask;
    generate
        for (k = 0; k < 8; k = k + 1) begin : valid
            wire [2:0] age = tail2[2:0] - 3'd1 - k;
            assign valid_mask[k] = {1'b0, age} < filled2;
        end
    endgenerate

    reg [REC_W-1:0] computed3;
    always @(*) begin
        computed3 = rec2;
        computed3[R_CLASS +: 2]   = class3;
        computed3[R_USABLE]       = usable3;
        computed3[R_BAD]          = bad3;
        computed3[R_DENIED]       = denied3 || !in_bounds;
        computed3[R_COUNT +: 16]  = count3;
        computed3[R_PHYS +: 32]   = mr_phys + offset3;
        computed3[R_GEN +: 8]     = mr_gen;
        computed3[R_STATE +: 2]   = state3[Q_STATE +: 2];
        computed3[R_EPSN +: 24]   = state3[Q_EPSN +: 24];
        computed3[R_TAIL +: 4]    = tail2;
        computed3[R_FILLED +: 4]  = filled2;
        computed3[R_GAP]          = state3[Q_GAP];
        computed3[R_QPORT +: 2]   = state3[Q_PORT +: 2];
        computed3[R_VALID +: 8]   = valid_mask;
    end

    // ring: eight columns, column k holds entry k of every qp; a poisoned
    // result writes nothing and patches no header in flight
    wire        res_fire  = res_valid && res_ready;
    wire        res_write = res_fire && !res_poison;
    wire        drd_fire  = drd_valid && drd_ready;
    wire        ring_read = v2 && odd && rec2[R_OP +: 3] == OP_HEADER;

    reg         alloc9;
    reg  [2:0]  alloc_slot9;
    reg  [255:0] entry9;
    reg  [7:0]  qp9;

    wire [255:0]  ring_wdata = {odd_ring ? res_data : 64'd0, entry9[191:0]};
    wire [7:0]    ring_waddr = odd_ring ? res_qp : qp9;
    wire [7:0]    ring_raddr = odd_ring ? rec2[R_QP +: 8] : drd_qp;
    wire [2047:0] ring_rdata;
    wire [31:0]   ring_single;
    wire [31:0]   ring_double;

    generate
        for (k = 0; k < 8; k = k + 1) begin : column
            wire parity = odd_column[k];
            wire write  = parity ? res_write && res_seq[2:0] == k : alloc9 && alloc_slot9 == k;
            wire read   = parity ? v2 && rec2[R_OP +: 3] == OP_HEADER : drd_fire && drd_slot == k;

            sram_ecc #(.DEPTH(256), .WORDS(4), .LATENCY(4), .ADDR_W(8)) ring (
                .clk           (clk),
                .clk_en        (1'b1),
                .we            (write),
                .wmask         (parity ? 4'b1000 : 4'b1111),
                .waddr         (ring_waddr),
                .wdata         (ring_wdata),
                .inject_single ({4{even & inject_single[k]}}),
                .inject_double ({4{even & inject_double[k]}}),
                .re            (read),
                .raddr         (ring_raddr),
                .rdata         (ring_rdata[256*k +: 256]),
                .err_single    (ring_single[4*k +: 4]),
                .err_double    (ring_double[4*k +: 4])
            );
        end
    endgenerate

    // descriptor reads: issued in even cycles, data at the wrapper output 4 cycles later
    reg [4:1] drd_pending;
    reg [2:0] drd_slot1, drd_slot2, drd_slot3, drd_slot4, drd_slot5;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            drd_pending <= 4'd0;
            drd_slot1   <= 3'd0;
            drd_slot2   <= 3'd0;
            drd_slot3   <= 3'd0;
            drd_slot4   <= 3'd0;
            drd_slot5   <= 3'd0;
        end else begin
            drd_pending <= {drd_pending[3:1], drd_fire};
            drd_slot1   <= drd_slot;
            drd_slot2   <= drd_slot1;
            drd_slot3   <= drd_slot2;
            drd_slot4   <= drd_slot3;
            drd_slot5   <= drd_slot4;
        end

    reg drt_pending;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            drt_pending <= 1'b0;
        else
            drt_pending <= drd_pending[4];

    // result bypass: a result written in cycle 5 missed this header's ring read
    reg        bypass_valid;
    reg [2:0]  bypass_slot;
    reg [63:0] bypass_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bypass_valid <= 1'b0;
            bypass_slot  <= 3'd0;
            bypass_data  <= 64'd0;
        end else if (odd) begin
            bypass_valid <= res_write && v3 && rec3[R_OP +: 3] == OP_HEADER && rec3[R_QP +: 8] == res_qp;
            bypass_slot  <= res_seq[2:0];
            bypass_data  <= res_data;
        end

    // cycle 7: capture the decoded columns, range compares
    wire capture_pipe = v4 && odd && rec4[R_OP +: 3] == OP_HEADER;
    wire capture_drd  = even && drd_pending[4];
    wire res_now      = res_write && rec4[R_QP +: 8] == res_qp;

    reg [2047:0] ring_held;
    reg [7:0]    ring_held_double;
    wire [7:0]   column_single;
    wire [7:0]   column_double;
    wire [7:0]   in_range;

    generate
        for (k = 0; k < 8; k = k + 1) begin : compare
            wire [23:0] psn_offset = rec4[R_PSN +: 24] - ring_rdata[256*k +: 24];
            wire        patched    = (res_now && res_seq[2:0] == k) || (bypass_valid && bypass_slot == k);
            wire        load       = capture_pipe || (capture_drd && drd_slot4 == k);

            assign in_range[k]      = psn_offset < {8'd0, ring_rdata[256*k + 24 +: 16]};
            assign column_single[k] = |ring_single[4*k +: 3] || (!patched && ring_single[4*k + 3]);
            assign column_double[k] = |ring_double[4*k +: 3] || (!patched && ring_double[4*k + 3]);

            always @(posedge clk)
                if (load) begin
                    ring_held[256*k +: 256] <= ring_rdata[256*k +: 256];
                    ring_held_double[k]     <= capture_pipe ? column_double[k] : |ring_double[4*k +: 4];
                end
        end
    endgenerate


    // results that missed the ring read, applied to word 3 after the pick
    reg        patch_early, patch_late;
    reg [2:0]  patch_early_slot, patch_late_slot;
    reg [63:0] patch_early_data, patch_late_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            patch_early      <= 1'b0;
            patch_late       <= 1'b0;
            patch_early_slot <= 3'd0;
            patch_late_slot  <= 3'd0;
            patch_early_data <= 64'd0;
            patch_late_data  <= 64'd0;
        end else if (odd) begin
            patch_early      <= bypass_valid;
            patch_early_slot <= bypass_slot;
            patch_early_data <= bypass_data;
            patch_late       <= res_now;
            patch_late_slot  <= res_seq[2:0];
            patch_late_data  <= res_data;
        end

    // ecc events on valid entries and descriptor reads
    wire [7:0] pipe_single = {8{capture_pipe}} & rec4[R_VALID +: 8] & column_single & ~column_double;
    wire [7:0] pipe_double = {8{capture_pipe}} & rec4[R_VALID +: 8] & column_double;
    wire       drd_single  = capture_drd && |ring_single[4*drd_slot4 +: 4] && !(|ring_double[4*drd_slot4 +: 4]);
    wire       drd_double  = capture_drd && |ring_double[4*drd_slot4 +: 4];

    reg [3:0] ecc_single_count;
    reg [3:0] ecc_double_count;
    integer e;
    always @(*) begin
        ecc_single_count = {3'd0, drd_single};
        ecc_double_count = {3'd0, drd_double};
        for (e = 0; e < 8; e = e + 1) begin
            ecc_single_count = ecc_single_count + {3'd0, pipe_single[e]};
            ecc_double_count = ecc_double_count + {3'd0, pipe_double[e]};
        end
    end

    // youngest match, found in cycle 7 and registered as a one-hot pick, so
    // that cycle 8 holds only the entry mux and its fanout. In odd cycles the
    // mux serves descriptor returns.
    wire [7:0] match7 = {8{capture_pipe}} & rec4[R_VALID +: 8] & ~column_double & in_range;
    wire [7:0] by_age;
    generate
        for (k = 0; k < 8; k = k + 1) begin : ages
            wire [2:0] slot = rec4[R_TAIL +: 3] - 3'd1 - k;
            assign by_age[k] = match7[slot];
        end
    endgenerate

    reg [2:0] youngest;
    integer g;
    always @(*) begin
        youngest = 3'd0;
        for (g = 7; g >= 0; g = g - 1)
            if (by_age[g])
                youngest = g[2:0];
    end

    wire [3:0] hit_seq7 = rec4[R_TAIL +: 4] - 4'd1 - {1'b0, youngest};

    reg       hit;
    reg [3:0] hit_seq;
    reg [7:0] pick_select;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            hit         <= 1'b0;
            hit_seq     <= 4'd0;
            pick_select <= 8'd0;
        end else begin
            if (odd) begin
                hit     <= |by_age;
                hit_seq <= hit_seq7;
            end
            pick_select <= 8'd1 << (odd ? hit_seq7[2:0] : drd_slot4);
        end

    // the spare and unused entry bits are always written as zero, so they are
    // not carried through the mux
    reg [255:0] selected;
    integer     c;
    always @(*) begin
        selected = 256'd0;
        for (c = 0; c < 8; c = c + 1)
            selected = selected | (ring_held[256*c +: 256] & {256{pick_select[c]}});
    end

    wire [255:0] picked    = {selected[255:192], 48'd0, selected[143:64], 22'd0, selected[41:0]};

    assign drt_valid = drt_pending;
    assign drt_entry = picked;
    assign drt_error = ring_held_double[drd_slot5];

    wire [63:0] hit_result = patch_late && patch_late_slot == hit_seq[2:0] ? patch_late_data
                           : patch_early && patch_early_slot == hit_seq[2:0] ? patch_early_data
                           : picked[255:192];

    // ring-entry aging: state of every entry, stamps and the sweep
    wire [7:0]        lookup_aged;
    wire              aging_ev_valid;
    wire [`TEV_W-1:0] aging_ev;

    // an aged entry's match is dropped like a duplicate without a match; the
    // ranges of one qp never overlap, so the gate acts on the one match
    reg [REC_W-1:0] computed5;
    always @(*) begin
        computed5 = rec4;
        computed5[R_HIT]         = hit && !lookup_aged[hit_seq[2:0]];
        computed5[R_HITSEQ +: 4] = hit_seq;
        computed5[R_ENTRY +: 256] = {hit_result, picked[191:0]};
    end

    // cycle 8: generation of the picked entry's mr, from the pipeline's own copy.
    // The write address is compared with every column before the pick, which
    // keeps the compare off the path from the pick to the read enable.
    wire [7:0] column_written;
    generate
        for (k = 0; k < 8; k = k + 1) begin : written
            wire [255:0] held = ring_held[256*k +: 256];
            assign column_written[k] = held[`ENT_MR] == gen_waddr;
        end
    endgenerate

    wire [7:0]  pick_mr      = picked[`ENT_MR];
    wire        pick_collide = gen_we && |(column_written & pick_select);
    wire [63:0] pick_gen_rdata;
    wire        pick_gen_single;
    wire        pick_gen_double;

    sram_ecc #(.DEPTH(256), .WORDS(1), .LATENCY(2), .ADDR_W(8)) pipe_generation (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (gen_we),
        .wmask         (1'b1),
        .waddr         (gen_waddr),
        .wdata         ({56'd0, gen_wvalue}),
        .inject_single (1'b0),
        .inject_double (1'b0),
        .re            (even && v4 && !pick_collide),
        .raddr         (pick_mr),
        .rdata         (pick_gen_rdata),
        .err_single    (pick_gen_single),
        .err_double    (pick_gen_double)
    );

    // pipeline advance on even edges
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            v1 <= 1'b0; v2 <= 1'b0; v3 <= 1'b0; v4 <= 1'b0; v5 <= 1'b0; v6 <= 1'b0;
            rec2 <= {REC_W{1'b0}}; rec3 <= {REC_W{1'b0}};
            rec4 <= {REC_W{1'b0}}; rec5 <= {REC_W{1'b0}}; rec6 <= {REC_W{1'b0}};
        end else if (even) begin
            v1 <= accept;
            v2 <= v1;
            v3 <= v2;
            v4 <= v3;
            v5 <= v4;
            v6 <= v5;
            rec2 <= rec1;
            rec3 <= computed3;
            rec4 <= rec3;
            rec5 <= computed5;
            rec6 <= rec5;
            rec6[R_ISSUE] <= alloc9 && (rec5[R_KIND +: 3] == `KIND_CMP_SWAP || rec5[R_KIND +: 3] == `KIND_FETCH_ADD);
        end

    // cycle 9: decide
    wire [3:0]   tail5     = rec5[R_TAIL +: 4];
    wire [3:0]   filled5   = rec5[R_FILLED +: 4];
    wire [3:0]   in_ring   = tail5 - ans_ptr;
    wire [2:0]   kind5     = rec5[R_KIND +: 3];
    wire         atomic5   = kind5 == `KIND_CMP_SWAP || kind5 == `KIND_FETCH_ADD;
    wire [23:0]  epsn5     = rec5[R_EPSN +: 24];
    wire [23:0]  psn5      = rec5[R_PSN +: 24];
    wire         res_late  = res_write && res_qp == rec5[R_QP +: 8] && res_seq == rec5[R_HITSEQ +: 4];

    wire [255:0] new_entry = {112'd0, rec5[R_GEN +: 8], rec5[R_RKEY +: 8], rec5[R_LEN +: 32],
                              rec5[R_PHYS +: 32], 22'd0, kind5[1:0], rec5[R_COUNT +: 16], psn5};

    reg  [3:0]   action;
    reg  [36:0]  next_state;
    reg  [`CMD_W-1:0] next_cmd;
    reg          send;
    reg          write_state;
    reg          allocate;

    always @(*) begin
        action      = ACT_NONE;
        send        = 1'b0;
        write_state = 1'b1;
        allocate    = 1'b0;
        next_state  = {rec5[R_QPORT +: 2], rec5[R_GAP], filled5, tail5, epsn5, rec5[R_STATE +: 2]};
        next_cmd    = {`CMD_W{1'b0}};
        next_cmd[`CMD_QP]   = rec5[R_QP +: 8];
        next_cmd[`CMD_PORT] = rec5[R_QPORT +: 2];
        next_cmd[`CMD_PSN]  = psn5;

        case (rec5[R_OP +: 3])
            OP_REARM: begin
                action = ACT_REARM;
                send   = 1'b1;
                next_state = {rec5[R_PORT +: 2], 1'b0, 4'd0, 4'd0, psn5, QP_READY};
                next_cmd[`CMD_KIND] = `CMD_REARM;
                next_cmd[`CMD_PORT] = rec5[R_PORT +: 2];
            end
            OP_SET_ERROR: begin
                action = ACT_ERROR;
                send   = 1'b1;
                next_state[Q_STATE +: 2] = QP_ERROR;
                next_cmd[`CMD_KIND] = `CMD_ERROR;
            end
            OP_RESET: begin
                action = ACT_RESET;
                send   = 1'b1;
                next_state = 37'd0;
                next_cmd[`CMD_KIND] = `CMD_ERROR;
            end
            OP_HEADER: begin
                if (!rec5[R_USABLE]) begin
                    action      = ACT_DROP;
                    write_state = 1'b0;
                end else if (rec5[R_CLASS +: 2] == CLASS_NEW) begin
                    send = 1'b1;
                    next_cmd[`CMD_KIND] = `CMD_NAK;
                    if (rec5[R_BAD] || (!rec5[R_DENIED] && in_ring[3])) begin
                        action = ACT_INVALID;
                        next_cmd[`CMD_SYNDROME] = `SYN_INVALID;
                        next_state[Q_STATE +: 2] = QP_ERROR;
                    end else if (rec5[R_DENIED]) begin
                        action = ACT_ACCESS;
                        next_cmd[`CMD_SYNDROME] = `SYN_ACCESS;
                        next_state[Q_STATE +: 2] = QP_ERROR;
                    end else begin
                        action   = atomic5 ? ACT_NEW_ATOM : ACT_NEW_READ;
                        allocate = 1'b1;
                        next_cmd[`CMD_KIND]  = atomic5 ? `CMD_NEW_ATOMIC : `CMD_NEW_READ;
                        next_cmd[`CMD_SEQ]   = tail5;
                        next_cmd[`CMD_ENTRY] = new_entry;
                        next_state[Q_TAIL +: 4]   = tail5 + 1'b1;
                        next_state[Q_FILLED +: 4] = filled5[3] ? 4'd8 : filled5 + 1'b1;
                        next_state[Q_EPSN +: 24]  = epsn5 + (atomic5 ? 24'd1 : {8'd0, rec5[R_COUNT +: 16]});
                        next_state[Q_GAP]         = 1'b0;
                    end
                end else if (rec5[R_CLASS +: 2] == CLASS_GAP) begin
                    if (!rec5[R_GAP]) begin
                        action = ACT_SEQ_NAK;
                        send   = 1'b1;
                        next_cmd[`CMD_KIND]     = `CMD_NAK;
                        next_cmd[`CMD_SYNDROME] = `SYN_PSN_SEQ;
                        next_cmd[`CMD_PSN]      = epsn5;
                        next_state[Q_GAP]       = 1'b1;
                    end else begin
                        action      = ACT_GAP_DROP;
                        write_state = 1'b0;
                    end
                end else begin
                    write_state = 1'b0;
                    if (rec5[R_HIT]) begin
                        action = ACT_DUP_HIT;
                        send   = 1'b1;
                        next_cmd[`CMD_KIND]  = `CMD_DUPLICATE;
                        next_cmd[`CMD_SEQ]   = rec5[R_HITSEQ +: 4];
                        next_cmd[`CMD_ENTRY] = res_late ? {res_data, rec5[R_ENTRY +: 192]} : rec5[R_ENTRY +: 256];
                    end else
                        action = ACT_DUP_MISS;
                end
            end
            default: write_state = 1'b0;
        endcase
    end

    // cycle 9 results, held through cycles 10 and 11
    reg              send9;
    reg              write_state9;
    reg [36:0]       state9;
    reg [`CMD_W-1:0] cmd9;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            send9        <= 1'b0;
            write_state9 <= 1'b0;
            alloc9       <= 1'b0;
            alloc_slot9  <= 3'd0;
            state9       <= 37'd0;
            cmd9         <= {`CMD_W{1'b0}};
            entry9       <= 256'd0;
            qp9          <= 8'd0;
        end else if (odd) begin
            send9        <= v5 && send;
            write_state9 <= v5 && write_state;
            alloc9       <= v5 && allocate;
            alloc_slot9  <= tail5[2:0];
            state9       <= next_state;
            cmd9         <= next_cmd;
            entry9       <= next_cmd[`CMD_ENTRY];
            qp9          <= rec5[R_QP +: 8];
        end

    // cycle 10: generation check. A write to the entry's mr in cycles 8 to 10
    // is taken as a change, since the cycle 8 read missed it or was skipped.
    wire [255:0] entry5           = rec5[R_ENTRY +: 256];
    wire         entry_mr_written = gen_we && gen_waddr == entry5[`ENT_MR];
    wire         cmd9_new         = cmd9[`CMD_KIND] == `CMD_NEW_READ || cmd9[`CMD_KIND] == `CMD_NEW_ATOMIC;
    wire         cmd9_dup         = cmd9[`CMD_KIND] == `CMD_DUPLICATE;
    reg          gen_changed;
    reg          gen_ok;

    // A new request read its mr entry in cycle 1, so a write to that mr in
    // cycles 2 to 10 leaves it with the old translation. Writes fall on even
    // cycles only, and each is compared with the stage that holds the header.
    reg moved2, moved3, moved4, moved5;
    wire new_mr_written = gen_we && gen_waddr == rec5[R_RKEY +: 8];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            moved2 <= 1'b0;
            moved3 <= 1'b0;
            moved4 <= 1'b0;
            moved5 <= 1'b0;
        end else if (even) begin
            moved2 <= gen_we && gen_waddr == rec1[R_RKEY +: 8];
            moved3 <= moved2 || (gen_we && gen_waddr == rec2[R_RKEY +: 8]);
            moved4 <= moved3 || (gen_we && gen_waddr == rec3[R_RKEY +: 8]);
            moved5 <= moved4 || (gen_we && gen_waddr == rec4[R_RKEY +: 8]);
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            gen_changed <= 1'b0;
            gen_ok      <= 1'b0;
        end else if (even) begin
            gen_changed <= pick_collide;
            gen_ok      <= (cmd9_new && !moved5 && !new_mr_written)
                        || (cmd9_dup && !gen_changed && !entry_mr_written
                            && pick_gen_rdata[7:0] == entry5[`ENT_GEN]);
        end else
            gen_changed <= gen_changed || entry_mr_written;

    // cycle 10: write back
    assign state_we    = init_busy || (even && write_state9);
    assign state_waddr = init_busy ? init_index : qp9;
    assign state_wdata = init_busy ? 64'd0 : {27'd0, state9};

    // descriptor reads wait while cycle 10 writes the same row of the same column
    assign drd_ready = even && !init_busy && !(alloc9 && qp9 == drd_qp && alloc_slot9 == drd_slot);

    // result writes wait while cycle 3 reads the same qp's row
    assign res_ready  = odd && !init_busy && !(ring_read && rec2[R_QP +: 8] == res_qp);
    assign done_valid = res_fire;
    assign done_qp    = res_qp;
    assign done_seq   = res_seq;
    assign done_poison = res_poison;

    // cycle 11: command
    assign cmd_valid = odd && send9;
    assign cmd       = {gen_ok, cmd9[`CMD_GEN_OK-1:0]};
    assign ans_qp    = rec5[R_QP +: 8];

    // ring-entry aging
    ring_aging u_aging (
        .clk           (clk),
        .rst_n         (rst_n),
        .odd           (odd_aging),
        .us_tick       (us_tick),
        .port_run      (port_run),
        .timeout       (aging_timeout),
        .command_valid (cmd_valid),
        .command_kind  (cmd9[`CMD_KIND]),
        .command_qp    (cmd9[`CMD_QP]),
        .command_seq   (cmd9[`CMD_SEQ]),
        .command_tail  (rec6[R_TAIL +: 4]),
        .answer_valid  (answer_valid),
        .answer_qp     (answer_qp),
        .answer_seq    (answer_seq),
        .answer_port   (answer_port),
        .lookup_valid  (v3 && rec3[R_OP +: 3] == OP_HEADER && rec3[R_CLASS +: 2] == CLASS_DUP),
        .lookup_qp     (rec3[R_QP +: 8]),
        .lookup_aged   (lookup_aged),
        .inject_double (1'b0),
        .ev_valid      (aging_ev_valid),
        .ev            (aging_ev),
        .counters      (aging_counters),
        .ecc_count     (aging_ecc)
    );

    // cycle 12: atomic command, or the unused credit comes back
    wire issue_now  = even && v6 && rec6[R_ISSUE];
    wire unused_now = even && v6 && rec6[R_ATOMIC] && !rec6[R_ISSUE];
    wire [TRACK_W-1:0] track6 = rec6[R_TRACK +: TRACK_W];

    assign atm_valid          = issue_now;
    assign atm[`ATM_OP]       = rec6[R_KIND +: 3] == `KIND_FETCH_ADD;
    assign atm[`ATM_QP]       = rec6[R_QP +: 8];
    assign atm[`ATM_SEQ]      = rec6[R_TAIL +: 4];
    assign atm[`ATM_ADDR]     = rec6[R_PHYS +: 32];
    assign atm[`ATM_SWAP]     = rec6[R_SWAP +: 64];
    assign atm[`ATM_CMP]      = rec6[R_CMP +: 64];
    assign atm[`ATM_EPOCH]    = rec6[R_EPOCH];


    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            credits <= EXEC_CREDITS[CREDIT_W-1:0];
        else
            credits <= credits - {{(CREDIT_W-1){1'b0}}, take_credit}
                     + {{(CREDIT_W-1){1'b0}}, atm_credit_return}
                     + {{(CREDIT_W-1){1'b0}}, unused_now};

    // executor tracking: taken at acceptance, freed when the result is written
    // or in cycle 12 when no atomic command goes out
    generate
        for (k = 0; k < EXEC_CREDITS; k = k + 1) begin : track
            assign track_done[k] = res_fire && track_issued[k] && track_qp[8*k +: 8] == res_qp
                                && track_seq[4*k +: 4] == res_seq;

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    track_used[k]         <= 1'b0;
                    track_issued[k]       <= 1'b0;
                    track_epoch[k]        <= 1'b0;
                    track_qp[8*k +: 8]    <= 8'd0;
                    track_seq[4*k +: 4]   <= 4'd0;
                end else if (take_credit && track_free == k) begin
                    track_used[k]         <= 1'b1;
                    track_issued[k]       <= 1'b0;
                    track_epoch[k]        <= epoch;
                    track_qp[8*k +: 8]    <= accept_qp;
                end else if (issue_now && track6 == k) begin
                    track_issued[k]       <= 1'b1;
                    track_seq[4*k +: 4]   <= rec6[R_TAIL +: 4];
                end else if (unused_now && track6 == k)
                    track_used[k]         <= 1'b0;
                else if (track_done[k])
                    track_used[k]         <= 1'b0;
        end
    endgenerate

    // trace
    assign ev_valid[0] = accept;
    assign ev[`TEV_CODE]  = `TRC_HEADER;
    assign ev[`TEV_QP]    = accept_qp;
    assign ev[`TEV_PSN]   = psn0;
    assign ev[`TEV_DATA]  = {39'd0, op0, source, kind0};

    wire [3:0] trace_seq = rec5[R_CLASS +: 2] == CLASS_DUP ? rec5[R_HITSEQ +: 4] : tail5;

    assign ev_valid[1] = (odd && v5) || aging_ev_valid;
    assign ev[`TEV_W + 0 +: 8]  = odd ? `TRC_DROP + {4'd0, action} : aging_ev[`TEV_CODE];
    assign ev[`TEV_W + 8 +: 8]  = odd ? rec5[R_QP +: 8] : aging_ev[`TEV_QP];
    assign ev[`TEV_W + 16 +: 24] = odd ? psn5 : aging_ev[`TEV_PSN];
    // the aging fields are zero in odd cycles, so its upper data bits need no select
    wire [47:0] aging_data = aging_ev[`TEV_DATA];
    assign ev[`TEV_W + 40 +: 48] = {aging_data[47:20],
                                    odd ? {next_cmd[`CMD_SYNDROME], ans_ptr, tail5, trace_seq} : 20'd0};

    // counters 52 to 63
    wire decide = odd && v5;
    wire [12*4-1:0] increment = {
        ecc_double_count,
        ecc_single_count,
        {3'd0, decide && action == ACT_DROP},
        {3'd0, decide && action == ACT_ACCESS},
        {3'd0, decide && action == ACT_INVALID},
        {3'd0, decide && action == ACT_GAP_DROP},
        {3'd0, decide && action == ACT_SEQ_NAK},
        {3'd0, decide && action == ACT_DUP_MISS},
        {3'd0, decide && action == ACT_DUP_HIT},
        {3'd0, decide && action == ACT_NEW_ATOM},
        {3'd0, decide && action == ACT_NEW_READ},
        {3'd0, accept && source < 3'd4}
    };

    // each count is added a cycle after its event
    reg [12*4-1:0]  increment_1;
    reg [32*12-1:0] count;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) increment_1 <= {12*4{1'b0}};
        else        increment_1 <= increment;

    generate
        for (k = 0; k < 12; k = k + 1) begin : counter
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    count[32*k +: 32] <= 32'd0;
                else
                    count[32*k +: 32] <= count[32*k +: 32] + {28'd0, increment_1[4*k +: 4]};
        end
    endgenerate

    assign counters = count;

    // ecc events of the qp state and mr tables. The state and mr rows count
    // in cycle 3 and an mr write counts its read of the old generation. The
    // generation copies count only where their value is compared: the
    // pipeline's copy in cycle 10 of a duplicate, the fetch engine's copy a
    // cycle after a turn checked it (gen_used), since that copy is read every
    // cycle whether a turn needs it or not.
    wire state_taken    = odd && v2;
    wire mr_taken       = (odd && v2 && rec2[R_OP +: 3] == OP_HEADER) || mr_state == MR_DATA;
    wire pick_gen_taken = even && send9 && cmd9_dup && !gen_changed;

    reg  fetch_gen_single, fetch_gen_double;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fetch_gen_single <= 1'b0;
            fetch_gen_double <= 1'b0;
        end else begin
            fetch_gen_single <= gen_single && !gen_forward2;
            fetch_gen_double <= gen_double && !gen_forward2;
        end

    ecc_counter u_state_ecc (
        .clk(clk), .clk_en(1'b1), .rst_n(rst_n),
        .single(state_taken && state_single), .double(state_taken && state_double),
        .count(ecc_counts[31:0])
    );

    ecc_counter u_mr_ecc (
        .clk(clk), .clk_en(1'b1), .rst_n(rst_n),
        .single((mr_taken && |mr_single) || (pick_gen_taken && pick_gen_single)
                || (gen_used && fetch_gen_single)),
        .double((mr_taken && |mr_double) || (pick_gen_taken && pick_gen_double)
                || (gen_used && fetch_gen_double)),
        .count(ecc_counts[63:32])
    );

endmodule
