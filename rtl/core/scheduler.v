`include "arouca_defs.vh"

module scheduler #(
    parameter GEN_LATENCY = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   reg_phase,

    input  wire                   cmd_valid,
    input  wire [`CMD_W-1:0]      cmd,
    input  wire [7:0]             ans_qp,
    output wire [3:0]             ans_ptr,

    input  wire                   done_valid,
    input  wire [7:0]             done_qp,
    input  wire [3:0]             done_seq,
    input  wire                   done_poison,

    output wire                   drd_valid,
    input  wire                   drd_ready,
    output wire [7:0]             drd_qp,
    output wire [2:0]             drd_slot,
    input  wire                   drt_valid,
    input  wire [`ENT_W-1:0]      drt_entry,
    input  wire                   drt_error,

    output wire [7:0]             gen_index,
    input  wire [7:0]             gen_value,
    output wire                   gen_used,

    output wire                   qerr_valid,
    input  wire                   qerr_ready,
    output wire [7:0]             qerr_qp,

    input  wire                   conw_valid,
    output wire                   conw_ready,
    input  wire [7:0]             conw_qp,
    input  wire [47:0]            conw_mac,
    input  wire [31:0]            conw_ip,
    input  wire [23:0]            conw_qpn,
    input  wire [15:0]            conw_sport,

    output wire [3:0]             pkt_valid,
    input  wire [3:0]             pkt_ready,
    output wire [4*`PKT_W-1:0]    pkt,
    input  wire [4*`SLOTS-1:0]    slot_release,
    input  wire [3:0]             link_up,

    output wire                   fetch_valid,
    input  wire                   fetch_ready,
    output wire [26:0]            fetch_addr,
    output wire [5:0]             fetch_beats,
    output wire [`TAG_W-1:0]      fetch_tag,
    input  wire                   ret_valid,
    input  wire [`TAG_W-1:0]      ret_tag,

    input  wire                   mr_epoch,
    output reg                    reads_epoch,
    output reg                    reads_drained,

    output wire                   answer_valid,
    output wire [7:0]             answer_qp,
    output wire [3:0]             answer_seq,
    output wire [1:0]             answer_port,

    output wire                   ev_valid,
    output wire [`TEV_W-1:0]      ev,
    output wire                   fetch_ev_valid,
    output wire [`TEV_W-1:0]      fetch_ev,
    output wire [32*8-1:0]        counters,
    output wire [31:0]            ecc_count
);

    // port engine states
    localparam S_IDLE  = 2'd0;
    localparam S_TURN  = 2'd1;
    localparam S_WAIT  = 2'd2;
    localparam S_RETRY = 2'd3;

    integer i, slot_index, port_index, pick_index, k;
    genvar  g;

    // cycle parity, odd cycles carry pipeline cycles 9 and 11
    reg odd_cycle;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) odd_cycle <= 1'b0;
        else        odd_cycle <= !odd_cycle;

    // link state, registered here because it comes from the ports' corner of the die
    reg [3:0] link_live;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) link_live <= 4'd0;
        else        link_live <= link_up;

    // context clear after reset
    reg       init_busy;
    reg [7:0] init_addr;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy <= 1'b1;
            init_addr <= 8'd0;
        end else if (init_busy) begin
            init_addr <= init_addr + 8'd1;
            if (init_addr == 8'hff)
                init_busy <= 1'b0;
        end
    end

    // command fields
    wire [2:0]   cmd_kind   = cmd[`CMD_KIND];
    wire [7:0]   cmd_qp     = cmd[`CMD_QP];
    wire [1:0]   cmd_port   = cmd[`CMD_PORT];
    wire [3:0]   cmd_seq    = cmd[`CMD_SEQ];
    wire [23:0]  cmd_psn    = cmd[`CMD_PSN];
    wire [7:0]   cmd_syn    = cmd[`CMD_SYNDROME];
    wire [255:0] cmd_entry  = cmd[`CMD_ENTRY];
    wire         cmd_gen_ok = cmd[`CMD_GEN_OK];

    wire cmd_new_read = cmd_kind == `CMD_NEW_READ;
    wire cmd_new_atom = cmd_kind == `CMD_NEW_ATOMIC;
    wire cmd_dup      = cmd_kind == `CMD_DUPLICATE;
    wire cmd_nak      = cmd_kind == `CMD_NAK;
    wire cmd_rearm    = cmd_kind == `CMD_REARM;
    wire cmd_error    = cmd_kind == `CMD_ERROR;
    wire cmd_new      = cmd_new_read || cmd_new_atom;

    wire apply_cmd = odd_cycle && cmd_valid && !init_busy;

    // engine ops read on even cycles and apply two cycles later
    reg        eng1_valid, eng2_valid;
    reg        eng1_done,  eng2_done;
    reg        eng1_poison, eng2_poison;
    reg [1:0]  eng1_port,  eng2_port;
    reg [7:0]  eng1_qp,    eng2_qp;
    reg [3:0]  eng1_seq,   eng2_seq;

    wire       apply_eng = !odd_cycle && eng2_valid;
    wire       apply_any = apply_cmd || apply_eng;
    wire [7:0] apply_qp  = odd_cycle ? cmd_qp : eng2_qp;
    wire [1:0] turn_port = eng2_port;

    reg        sel_valid;
    reg        sel_done;
    reg  [1:0] sel_port;
    reg  [7:0] sel_qp;
    reg  [3:0] sel_seq;
    reg        sel_pop;

    // context and connection rows share one read schedule
    wire         ctx_re    = odd_cycle ? 1'b1 : sel_valid;
    wire [7:0]   ctx_raddr = odd_cycle ? ans_qp : sel_qp;
    reg          ctx_we;
    reg  [7:0]   ctx_waddr;
    reg  [127:0] ctx_wdata;
    wire [127:0] ctx_rdata;
    wire [1:0]   ctx_single, ctx_double;

    sram_ecc #(
        .DEPTH   (256),
        .WORDS   (2),
        .LATENCY (2),
        .ADDR_W  (8)
    ) u_context (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (ctx_we),
        .wmask         (2'b11),
        .waddr         (ctx_waddr),
        .wdata         (ctx_wdata),
        .inject_single (2'b00),
        .inject_double (2'b00),
        .re            (ctx_re),
        .raddr         (ctx_raddr),
        .rdata         (ctx_rdata),
        .err_single    (ctx_single),
        .err_double    (ctx_double)
    );

    wire         conn_we    = conw_valid && reg_phase;
    wire [127:0] conn_wdata = {8'd0, conw_qpn, conw_ip, conw_mac, conw_sport};
    wire [127:0] conn_rdata;
    wire [1:0]   conn_single, conn_double;

    assign conw_ready = reg_phase;

    sram_ecc #(
        .DEPTH   (256),
        .WORDS   (2),
        .LATENCY (2),
        .ADDR_W  (8)
    ) u_connection (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (conn_we),
        .wmask         (2'b11),
        .waddr         (conw_qp),
        .wdata         (conn_wdata),
        .inject_single (2'b00),
        .inject_double (2'b00),
        .re            (ctx_re),
        .raddr         (ctx_raddr),
        .rdata         (conn_rdata),
        .err_single    (conn_single),
        .err_double    (conn_double)
    );

    // an apply reaches the row one cycle later, from a register, to keep the
    // ecc encoder off the apply path; the three applies made between a read
    // and its own apply override the row, and their address matches are
    // registered as they happen
    reg         apply_we_1;
    reg [7:0]   apply_addr_1;
    reg [127:0] apply_data_1, apply_data_2, apply_data_3;
    reg         hit_1, hit_2, hit_2_early, hit_3, hit_3_early;
    reg [7:0]   read_addr_1;
    wire [127:0] apply_data;

    // a connection write that meets a read of its own row replaces the
    // read data, because the row read in that cycle is undefined
    reg         conn_hit1, conn_hit2;
    reg [127:0] conn_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr_1  <= 8'd0;
            apply_we_1   <= 1'b0;
            apply_addr_1 <= 8'd0;
            apply_data_1 <= 128'd0;
            apply_data_2 <= 128'd0;
            apply_data_3 <= 128'd0;
            hit_1        <= 1'b0;
            hit_2_early  <= 1'b0;
            hit_2        <= 1'b0;
            hit_3_early  <= 1'b0;
            hit_3        <= 1'b0;
            conn_hit1    <= 1'b0;
            conn_hit2    <= 1'b0;
            conn_last    <= 128'd0;
        end else begin
            read_addr_1  <= ctx_raddr;
            apply_we_1   <= apply_any;
            apply_addr_1 <= apply_qp;
            apply_data_1 <= apply_data;
            apply_data_2 <= apply_data_1;
            apply_data_3 <= apply_data_2;
            hit_1        <= apply_any && apply_qp == read_addr_1;
            hit_2_early  <= apply_any && apply_qp == ctx_raddr;
            hit_2        <= hit_2_early;
            hit_3_early  <= apply_we_1 && apply_addr_1 == ctx_raddr;
            hit_3        <= hit_3_early;
            conn_hit1    <= conn_we && ctx_re && conw_qp == ctx_raddr;
            conn_hit2    <= conn_hit1;
            if (conn_we)
                conn_last <= conn_wdata;
        end
    end

    wire [127:0] ctx_in  = hit_1 ? apply_data_1 :
                           hit_2 ? apply_data_2 :
                           hit_3 ? apply_data_3 : ctx_rdata;
    wire [127:0] conn_in = conn_hit2 ? conn_last : conn_rdata;

    // context fields
    // context fields; the placing flags (listed, parked, error, port) are
    // kept in both words, so that a row with one uncorrectable word still
    // tells where its qp is held
    wire [3:0]  ctx_cur          = ctx_in[3:0];
    wire [15:0] ctx_pkt          = ctx_in[19:4];
    wire [3:0]  ctx_tail         = ctx_in[23:20];
    wire [7:0]  ctx_done         = ctx_in[31:24];
    wire [3:0]  ctx_ans          = ctx_in[35:32];
    wire        ctx_nak_pending  = ctx_in[36];
    wire [7:0]  ctx_nak_syn      = ctx_in[44:37];
    wire [23:0] ctx_nak_psn      = ctx_in[87:64];
    wire        ctx_listed       = ctx_in[88];
    wire        ctx_parked       = ctx_in[89];
    wire        ctx_error        = ctx_in[90];
    wire [1:0]  ctx_port         = ctx_in[92:91];
    wire [23:0] ctx_cursor_psn   = ctx_in[116:93];
    wire        ctx_cursor_known = ctx_in[117];

    wire        clean_listed     = ctx_double[1] ? ctx_in[45]    : ctx_listed;
    wire        clean_parked     = ctx_double[1] ? ctx_in[46]    : ctx_parked;
    wire [1:0]  clean_port       = ctx_double[1] ? ctx_in[49:48] : ctx_port;

    // an owed nak: a remote operational error nak pending on a qp in error,
    // which no validator command carries
    wire        ctx_owed         = ctx_error && ctx_nak_pending && ctx_nak_syn == `SYN_OPERATIONAL;

    // rows taken by an apply, not replaced by a newer row in flight
    wire        ctx_taken        = apply_any && !hit_1 && !hit_2 && !hit_3;
    wire        conn_taken       = apply_any && !conn_hit2;
    wire        ctx_damaged      = ctx_taken && |ctx_double;
    wire        conn_damaged     = conn_taken && |conn_double;
    wire        owe;

    // answered-once pointers, one per qp, in a register file without reset
    // that the initialisation sweep clears, so that it maps to lut ram
    reg  [3:0] ans_mem [0:255];
    wire [3:0] new_ans;

    always @(posedge clk)
        if (init_busy)
            ans_mem[init_addr] <= 4'd0;
        else if (apply_any && !owe)
            ans_mem[apply_qp] <= new_ans;

    assign ans_ptr = ans_mem[ans_qp];

    // per-port state
    reg  [1:0]   port_state [0:3];
    reg  [7:0]   retry_qp   [0:3];
    reg  [6:0]   slot_busy  [0:3];
    reg  [8:0]   parked     [0:3];
    reg  [3:0]   desc_req;
    reg  [3:0]   desc_seq   [0:3];
    reg  [3:0]   desc_result_seen;

    // descriptor held per port
    reg  [3:0]   cache_valid;
    reg  [7:0]   cache_qp     [0:3];
    reg  [3:0]   cache_seq    [0:3];
    reg  [3:0]   cache_err;
    reg  [3:0]   cache_result_seen;
    reg  [3:0]   cache_read;
    reg  [3:0]   cache_only;
    reg  [23:0]  cache_psn    [0:3];
    reg  [15:0]  cache_final  [0:3];
    reg  [26:0]  cache_addr   [0:3];
    reg  [10:0]  cache_last   [0:3];
    reg  [6:0]   cache_tail   [0:3];
    reg  [7:0]   cache_mr     [0:3];
    reg  [7:0]   cache_gen    [0:3];
    reg  [63:0]  cache_result [0:3];

    // packet outputs
    reg  [3:0]         pkt_full;
    reg  [`PKT_W-1:0]  pkt_hold [0:3];

    // active lists
    wire [31:0] list_heads;
    wire [3:0]  list_ready;
    wire [3:0]  list_empty;
    wire        list_single;
    wire        list_double;
    wire        push_valid;
    wire [1:0]  push_port;

    sched_lists u_lists (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (push_valid),
        .push_port  (push_port),
        .push_qp    (apply_qp),
        .pop_valid  (sel_pop),
        .pop_port   (sel_port),
        .heads      (list_heads),
        .ready      (list_ready),
        .empty      (list_empty),
        .err_single (list_single),
        .err_double (list_double)
    );

    // fetch engine
    wire        direct_load;
    wire [5:0]  direct_first;
    wire [6:0]  direct_left;
    wire        job_load;
    wire [22:0] job_beat;
    wire [6:0]  job_beats;
    wire [3:0]  job_busy;
    wire        fetch_free;
    wire [1:0]  op_port = odd_cycle ? cmd_port : turn_port;
    reg  [2:0]  free_slot;
    wire [26:0] first_start;

    fetch_engine u_fetch (
        .clk          (clk),
        .rst_n        (rst_n),
        .direct_valid (direct_load),
        .direct_port  (cmd_port),
        .direct_beat  (first_start[26:4]),
        .direct_first (direct_first),
        .direct_left  (direct_left),
        .direct_slot  (free_slot),
        .direct_qp    (cmd_qp),
        .job_valid    (job_load),
        .job_port     (turn_port),
        .job_beat     (job_beat),
        .job_beats    (job_beats),
        .job_slot     (free_slot),
        .job_qp       (eng2_qp),
        .busy         (job_busy),
        .out_free     (fetch_free),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (fetch_ready),
        .fetch_addr   (fetch_addr),
        .fetch_beats  (fetch_beats),
        .fetch_tag    (fetch_tag),
        .ev_valid     (fetch_ev_valid),
        .ev           (fetch_ev)
    );

    // qp error queue
    reg  [7:0] qerr_mem [0:3];
    reg  [1:0] qerr_rd, qerr_wr;
    reg  [2:0] qerr_count;
    reg  [3:0] qerr_live;
    wire       qerr_skip = qerr_count != 3'd0 && !qerr_live[qerr_rd];
    wire       qerr_pop  = (qerr_valid && qerr_ready) || qerr_skip;
    assign qerr_valid = qerr_count != 3'd0 && qerr_live[qerr_rd];
    assign qerr_qp    = qerr_mem[qerr_rd];

    // a command applied in this cycle on a clear port issues in the next one
    wire [3:0] port_clear;
    wire [3:0] port_slot_free;
    generate
        for (g = 0; g < 4; g = g + 1) begin : clear_view
            assign port_slot_free[g] = slot_busy[g] != 7'h7f;
            assign port_clear[g]     = !init_busy && link_live[g] && list_empty[g] &&
                                       port_state[g] == S_IDLE && parked[g] == 9'd0 &&
                                       !pkt_full[g] && !job_busy[g] && port_slot_free[g] &&
                                       fetch_free && qerr_count != 3'd4;
            assign pkt_valid[g]            = pkt_full[g];
            assign pkt[g*`PKT_W +: `PKT_W] = pkt_hold[g];
        end
    endgenerate

    always @* begin
        free_slot = 3'd0;
        for (slot_index = 6; slot_index >= 0; slot_index = slot_index - 1)
            if (!slot_busy[op_port][slot_index])
                free_slot = slot_index[2:0];
    end

    // a turn presents its index from its selection to its apply and
    // compares in the apply cycle. With a registered lookup a packet issued
    // in cycle 12 takes the check that the validator made for the command.
    wire   gen_ok;
    generate
        if (GEN_LATENCY == 0) begin : gen_now
            assign gen_index = odd_cycle ? cmd_entry[`ENT_MR] : cache_mr[turn_port];
            assign gen_ok    = gen_value == (odd_cycle ? cmd_entry[`ENT_GEN] : cache_gen[turn_port]);
        end else begin : gen_registered
            reg [1:0] gen_port;
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    gen_port <= 2'd0;
                else if (sel_valid && !sel_done)
                    gen_port <= sel_port;
            assign gen_index = cache_mr[(sel_valid && !sel_done) ? sel_port : gen_port];
            assign gen_ok    = odd_cycle ? cmd_gen_ok : gen_value == cache_gen[turn_port];
        end
    endgenerate

    // later of two sequence numbers, seen from the tail
    function [3:0] seq_max;
        input [3:0] tail;
        input [3:0] a;
        input [3:0] b;
        reg   [3:0] dist_a, dist_b;
        begin
            dist_a  = tail - a;
            dist_b  = tail - b;
            seq_max = (dist_b < dist_a) ? b : a;
        end
    endfunction

    // packet beats from the entry; every packet of an entry starts at the
    // same offset in its row and stripe, since packets are 1,024 bytes apart
    function [6:0] last_beats;
        input [3:0]  offset;
        input [10:0] length;
        reg   [11:0] span;
        begin
            span       = {8'd0, offset} + {1'b0, length} + 12'd15;
            last_beats = (length == 11'd0) ? 7'd0 : span[10:4];
        end
    endfunction

    // command path, from the command alone
    wire [23:0] entry_psn       = cmd_entry[`ENT_PSN];
    wire [15:0] entry_count     = cmd_entry[`ENT_COUNT];
    wire        entry_read      = !cmd_entry[41];
    wire [26:0] entry_addr      = cmd_entry[90:64];
    wire [10:0] entry_last      = cmd_entry[106:96] - {cmd_entry[24] ^ 1'b1, 10'd0};
    wire [23:0] dup_index       = cmd_psn - entry_psn;
    wire [15:0] first_pkt       = cmd_dup ? dup_index[15:0] : 16'd0;
    wire        first_final     = first_pkt == entry_count - 16'd1;
    wire [10:0] first_len       = first_final ? entry_last : 11'd1024;
    wire [6:0]  first_full      = 7'd64 + {6'd0, entry_addr[3:0] != 4'd0};
    wire [6:0]  first_tail      = last_beats(entry_addr[3:0], entry_last);
    wire [6:0]  first_room      = 7'd32 - {2'b00, entry_addr[8:4]};
    wire [6:0]  first_tail_room = (first_tail < first_room) ? first_tail : first_room;
    wire [23:0] first_psn       = cmd_dup ? cmd_psn : entry_psn;
    wire [2:0]  first_kind      = (entry_count == 16'd1) ? `PKT_READ_ONLY :
                                  (first_pkt == 16'd0)   ? `PKT_READ_FIRST :
                                  first_final            ? `PKT_READ_LAST : `PKT_READ_MIDDLE;
    wire [3:0]  s_next          = cmd_seq + 4'd1;

    assign first_start  = {entry_addr[26:10] + {1'b0, first_pkt}, entry_addr[9:0]};
    assign direct_first = first_final ? first_tail_room[5:0] : first_room[5:0];
    assign direct_left  = first_final ? first_tail - first_tail_room : first_full - first_room;

    // command path, against the context
    wire        c_at_tail      = ctx_cur == ctx_tail;
    wire        c_on_s         = ctx_cur == cmd_seq;
    wire        c_overrun      = ctx_cur == (cmd_seq ^ 4'd8);
    wire [3:0]  c_dist_s       = ctx_tail - cmd_seq;
    wire [3:0]  c_dist_c       = ctx_tail - ctx_cur;
    wire        c_before       = (c_dist_s > c_dist_c) || (c_on_s && dup_index[15:0] < ctx_pkt);
    wire        c_free         = !ctx_listed && !ctx_parked && !ctx_error;
    wire        c_result_valid = ctx_done[cmd_seq[2:0]];
    wire        c_clear        = port_clear[cmd_port];
    wire [3:0]  c_ans_step     = cmd_new ? s_next : seq_max(ctx_tail, ctx_ans, s_next);
    wire [3:0]  c_ans_skip     = seq_max(s_next, ctx_ans, cmd_seq - 4'd7);

    reg  [3:0]  c_cur, c_tail, c_ans;
    reg  [15:0] c_pkt;
    reg  [7:0]  c_done;
    reg         c_nak_pending, c_listed, c_parked, c_error, c_cursor_known;
    reg  [1:0]  c_port;
    reg  [23:0] c_cursor_psn;
    reg         c_send_read, c_send_ack, c_send_nak, c_send_access, c_push, c_park_inc, c_park_dec;
    reg         c_rewind, c_drop, c_cache, c_more;

    always @* begin
        c_cur          = ctx_cur;
        c_pkt          = ctx_pkt;
        c_tail         = ctx_tail;
        c_done         = ctx_done;
        c_ans          = ctx_ans;
        c_nak_pending  = ctx_nak_pending;
        c_listed       = ctx_listed;
        c_parked       = ctx_parked;
        c_error        = ctx_error;
        c_port         = ctx_parked ? ctx_port : cmd_port;
        c_cursor_psn   = ctx_cursor_psn;
        c_cursor_known = ctx_cursor_known;

        c_send_read   = 1'b0;
        c_send_ack    = 1'b0;
        c_send_nak    = 1'b0;
        c_send_access = 1'b0;
        c_push        = 1'b0;
        c_park_inc    = 1'b0;
        c_park_dec    = 1'b0;
        c_rewind      = 1'b0;
        c_drop        = 1'b0;
        c_cache       = 1'b0;
        c_more        = 1'b0;

        if (cmd_new) begin
            c_tail               = s_next;
            c_done[cmd_seq[2:0]] = 1'b0;
            // the expected psn has arrived, so a sequence error nak would
            // only follow the answer of its own psn
            if (ctx_nak_syn == `SYN_PSN_SEQ)
                c_nak_pending = 1'b0;
            if (c_at_tail) begin
                c_cursor_psn   = entry_psn;
                c_cursor_known = 1'b1;
            end
            // the requester completed the entry under the cursor before
            // posting the one that overwrites it
            if (c_overrun) begin
                c_cur          = cmd_seq - 4'd7;
                c_pkt          = 16'd0;
                c_cursor_known = 1'b0;
                c_ans          = c_ans_skip;
            end
            if (cmd_new_read && c_free && c_at_tail && c_on_s && c_clear) begin
                c_send_read   = gen_ok;
                c_send_access = !gen_ok;
            end else if (cmd_new_atom && c_free && c_on_s) begin
                c_parked   = 1'b1;
                c_park_inc = 1'b1;
            end else if (c_free) begin
                c_push = 1'b1;
            end
            c_cache = cmd_new_read && c_on_s;
        end

        if (cmd_dup) begin
            if (c_before) begin
                c_rewind       = 1'b1;
                c_cur          = cmd_seq;
                c_pkt          = dup_index[15:0];
                c_cursor_psn   = cmd_psn;
                c_cursor_known = 1'b1;
                c_cache        = 1'b1;
                if (!ctx_listed && !ctx_error) begin
                    c_parked   = 1'b0;
                    c_park_dec = ctx_parked;
                    c_port     = cmd_port;
                    if (entry_read) begin
                        if (c_clear) begin
                            c_send_read   = gen_ok;
                            c_send_access = !gen_ok;
                        end else begin
                            c_push = 1'b1;
                        end
                    end else if (!c_result_valid) begin
                        c_parked   = 1'b1;
                        c_park_inc = 1'b1;
                    end else if (c_clear) begin
                        c_send_ack = 1'b1;
                    end else begin
                        c_push = 1'b1;
                    end
                end
            end else begin
                c_drop = 1'b1;
            end
        end

        if (cmd_nak) begin
            c_nak_pending = 1'b1;
            if (c_free && c_at_tail && c_clear)
                c_send_nak = 1'b1;
            else if (c_free)
                c_push = 1'b1;
        end

        if (cmd_rearm || cmd_error) begin
            c_nak_pending = 1'b0;
            c_parked      = 1'b0;
            c_park_dec    = ctx_parked;
            c_port        = cmd_port;
        end
        if (cmd_rearm) begin
            c_cur          = 4'd0;
            c_pkt          = 16'd0;
            c_tail         = 4'd0;
            c_ans          = 4'd0;
            c_done         = 8'd0;
            c_error        = 1'b0;
            c_cursor_known = 1'b0;
        end
        if (cmd_error)
            c_error = 1'b1;

        // outcome of a packet sent in this cycle
        if (c_send_read) begin
            c_cur        = first_final ? s_next : cmd_seq;
            c_pkt        = first_final ? 16'd0 : first_pkt + 16'd1;
            c_ans        = first_final ? c_ans_step : c_ans;
            c_cursor_psn = first_psn + 24'd1;
            c_more       = !first_final || s_next != c_tail || c_nak_pending;
        end
        if (c_send_ack) begin
            c_cur        = s_next;
            c_pkt        = 16'd0;
            c_ans        = c_ans_step;
            c_cursor_psn = cmd_psn + 24'd1;
            c_more       = s_next != c_tail || c_nak_pending;
        end
        if (c_send_nak || c_send_access)
            c_nak_pending = 1'b0;
        if (c_send_access)
            c_error = 1'b1;
        if (c_send_read || c_send_ack)
            c_push = c_more;
        if (c_push)
            c_listed = 1'b1;
    end

    // engine path, a done notification or one turn of a port
    wire        turn_hit          = cache_valid[turn_port] && cache_qp[turn_port] == eng2_qp &&
                                    cache_seq[turn_port] == ctx_cur;
    wire        turn_at_tail      = ctx_cur == ctx_tail;
    wire        turn_moved        = ctx_port != turn_port;
    wire        turn_final        = ctx_pkt == cache_final[turn_port];
    wire [3:0]  turn_cur_up       = ctx_cur + 4'd1;
    wire [3:0]  turn_ans          = seq_max(ctx_tail, ctx_ans, turn_cur_up);
    wire        turn_result_valid = ctx_done[ctx_cur[2:0]];
    wire [26:0] turn_start        = {cache_addr[turn_port][26:10] + {1'b0, ctx_pkt},
                                     cache_addr[turn_port][9:0]};
    wire [10:0] turn_len          = turn_final ? cache_last[turn_port] : 11'd1024;
    wire [6:0]  turn_beats        = turn_final ? cache_tail[turn_port] :
                                    7'd64 + {6'd0, cache_addr[turn_port][3:0] != 4'd0};
    wire [23:0] turn_psn          = cache_psn[turn_port] + {8'd0, ctx_pkt};
    wire [2:0]  turn_kind         = cache_only[turn_port] ? `PKT_READ_ONLY :
                                    (ctx_pkt == 16'd0)    ? `PKT_READ_FIRST :
                                    turn_final            ? `PKT_READ_LAST : `PKT_READ_MIDDLE;

    reg  [3:0]  e_cur, e_ans;
    reg  [15:0] e_pkt;
    reg  [7:0]  e_done;
    reg         e_nak_pending, e_listed, e_parked, e_error;
    reg  [23:0] e_cursor_psn;
    reg         e_send_read, e_send_ack, e_send_nak, e_send_operational, e_send_access, e_park;
    reg         e_push, e_unpark, e_wait, e_more, e_report;
    reg  [1:0]  e_push_port;

    always @* begin
        e_cur         = ctx_cur;
        e_pkt         = ctx_pkt;
        e_done        = ctx_done;
        e_ans         = ctx_ans;
        e_nak_pending = ctx_nak_pending;
        e_listed      = ctx_listed;
        e_parked      = ctx_parked;
        e_error       = ctx_error;
        e_cursor_psn  = ctx_cursor_psn;

        e_send_read        = 1'b0;
        e_send_ack         = 1'b0;
        e_send_nak         = 1'b0;
        e_send_operational = 1'b0;
        e_send_access      = 1'b0;
        e_park             = 1'b0;
        e_push             = 1'b0;
        e_unpark           = 1'b0;
        e_wait             = 1'b0;
        e_more             = 1'b0;
        e_report           = 1'b0;
        e_push_port        = turn_port;

        if (eng2_done) begin
            if (!eng2_poison) begin
                e_done[eng2_seq[2:0]] = 1'b1;
                if (ctx_parked && ctx_cur == eng2_seq) begin
                    e_parked    = 1'b0;
                    e_unpark    = 1'b1;
                    e_listed    = 1'b1;
                    e_push      = 1'b1;
                    e_push_port = ctx_port;
                end
            end
        end else if (ctx_error) begin
            e_listed = 1'b0;
            // the owed nak is addressed from the connection row, so a row
            // that is still uncorrectable sends none
            if (ctx_owed) begin
                e_send_nak    = !conn_damaged;
                e_nak_pending = 1'b0;
                e_report      = 1'b1;
            end
        end else if (turn_moved) begin
            // queued on a port that the qp left at a rearm
            e_listed    = !turn_at_tail || ctx_nak_pending;
            e_push      = e_listed;
            e_push_port = ctx_port;
        end else if (turn_at_tail) begin
            e_send_nak    = ctx_nak_pending;
            e_nak_pending = 1'b0;
            e_listed      = 1'b0;
        end else if (!turn_hit) begin
            e_wait = 1'b1;
        end else if (cache_err[turn_port]) begin
            e_send_operational = 1'b1;
            e_nak_pending      = 1'b0;
            e_error            = 1'b1;
            e_listed           = 1'b0;
        end else if (cache_read[turn_port]) begin
            if (gen_ok) begin
                e_send_read  = 1'b1;
                e_cur        = turn_final ? turn_cur_up : ctx_cur;
                e_pkt        = turn_final ? 16'd0 : ctx_pkt + 16'd1;
                e_ans        = turn_final ? turn_ans : ctx_ans;
                e_cursor_psn = ctx_cursor_psn + 24'd1;
                e_more       = !turn_final || turn_cur_up != ctx_tail || ctx_nak_pending;
                e_listed     = e_more;
                e_push       = e_more;
            end else begin
                e_send_access = 1'b1;
                e_nak_pending = 1'b0;
                e_error       = 1'b1;
                e_listed      = 1'b0;
            end
        end else if (!turn_result_valid) begin
            e_park   = 1'b1;
            e_parked = 1'b1;
            e_listed = 1'b0;
        end else if (!cache_result_seen[turn_port]) begin
            e_wait = 1'b1;
        end else begin
            e_send_ack   = 1'b1;
            e_cur        = turn_cur_up;
            e_pkt        = 16'd0;
            e_ans        = turn_ans;
            e_cursor_psn = ctx_cursor_psn + 24'd1;
            e_more       = turn_cur_up != ctx_tail || ctx_nak_pending;
            e_listed     = e_more;
            e_push       = e_more;
        end
    end

    // Damaged applies. An apply whose context row, or whose connection row
    // on a qp not in error, has an uncorrectable word acts on nothing in it
    // and writes the qp back in error with an owed nak, listed on the
    // apply's port; a poisoned atomic result does the same to a good row.
    // Rearm and error rewrite the row themselves and take only the clean
    // listed and parked flags.
    wire        cmd_rebuild  = odd_cycle && (cmd_rearm || cmd_error);
    wire        poisoned     = !odd_cycle && eng2_done && eng2_poison && !ctx_error;
    assign      owe          = apply_any && !cmd_rebuild &&
                               (ctx_damaged || (conn_damaged && !ctx_error) || poisoned);
    wire        fix_flags    = owe || ctx_damaged;
    wire        apply_cmd_ok = apply_cmd && !owe;
    wire        apply_eng_ok = apply_eng && !owe;
    wire [1:0]  owe_port     = odd_cycle ? cmd_port : eng2_done ? clean_port : turn_port;
    wire        owe_push     = (!odd_cycle && !eng2_done) || !clean_listed;
    wire [23:0] owe_psn      = ctx_cursor_known ? ctx_cursor_psn : odd_cycle ? cmd_psn : turn_psn;

    // merge of the two paths, which never apply in the same cycle
    wire       act_read        = odd_cycle ? apply_cmd_ok && c_send_read   : apply_eng_ok && e_send_read;
    wire       act_ack         = odd_cycle ? apply_cmd_ok && c_send_ack    : apply_eng_ok && e_send_ack;
    wire       act_nak         = odd_cycle ? apply_cmd_ok && c_send_nak    : apply_eng_ok && e_send_nak;
    wire       act_access      = odd_cycle ? apply_cmd_ok && c_send_access : apply_eng_ok && e_send_access;
    wire       act_operational = apply_eng_ok && !odd_cycle && e_send_operational;
    wire       act_report      = apply_eng_ok && !odd_cycle && e_report;
    wire       turn_apply      = apply_eng && !eng2_done;
    wire       turn_wait       = turn_apply && e_wait && !owe;
    wire       pkt_load        = act_read || act_ack || act_nak || act_access || act_operational;
    wire       qerr_push       = act_access || act_operational || act_report;
    wire       park_inc        = odd_cycle ? apply_cmd_ok && c_park_inc : apply_eng_ok && e_park;
    wire       park_dec        = fix_flags ? apply_any && clean_parked :
                                 odd_cycle ? apply_cmd && c_park_dec : apply_eng && e_unpark;
    wire [1:0] park_inc_port   = op_port;
    wire [1:0] park_dec_port   = fix_flags ? clean_port : ctx_port;

    assign push_valid  = owe ? owe_push : odd_cycle ? apply_cmd && c_push : apply_eng && e_push;
    assign push_port   = owe ? owe_port : odd_cycle ? cmd_port : e_push_port;
    assign direct_load = apply_cmd_ok && c_send_read;
    assign job_load    = apply_eng_ok && !odd_cycle && e_send_read;
    assign job_beat    = turn_start[26:4];
    assign job_beats   = turn_beats;

    function [127:0] context_row;
        input        row_known;
        input [23:0] row_cursor_psn;
        input [1:0]  row_port;
        input        row_error, row_parked, row_listed;
        input [23:0] row_nak_psn;
        input [7:0]  row_nak_syn;
        input        row_nak_pending;
        input [3:0]  row_ans;
        input [7:0]  row_done;
        input [3:0]  row_tail;
        input [15:0] row_pkt;
        input [3:0]  row_cur;
        context_row = {10'd0, row_known, row_cursor_psn, row_port, row_error, row_parked, row_listed,
                       row_nak_psn, 14'd0, row_port, row_error, row_parked, row_listed, row_nak_syn,
                       row_nak_pending, row_ans, row_done, row_tail, row_pkt, row_cur};
    endfunction

    // a nak command never replaces an owed nak
    wire nak_replace = cmd_nak && !ctx_owed;

    wire [127:0] c_next = context_row(
        c_cursor_known, c_cursor_psn, c_port, c_error, c_parked, ctx_damaged ? clean_listed : c_listed,
        nak_replace ? cmd_psn : ctx_nak_psn, nak_replace ? cmd_syn : ctx_nak_syn,
        c_nak_pending, c_ans, c_done, c_tail, c_pkt, c_cur);
    wire [127:0] e_next = context_row(
        ctx_cursor_known, e_cursor_psn, ctx_port, e_error, e_parked, e_listed,
        ctx_nak_psn, ctx_nak_syn, e_nak_pending, e_ans, e_done, ctx_tail, e_pkt, e_cur);
    wire [127:0] owe_next = context_row(
        ctx_cursor_known, ctx_cursor_psn, owe_port, 1'b1, 1'b0, 1'b1,
        owe_psn, `SYN_OPERATIONAL, 1'b1, ctx_ans, ctx_done, ctx_tail, ctx_pkt, ctx_cur);

    assign apply_data = owe ? owe_next : odd_cycle ? c_next : e_next;

    always @* begin
        ctx_we    = init_busy || apply_we_1;
        ctx_waddr = init_busy ? init_addr : apply_addr_1;
        ctx_wdata = init_busy ? 128'd0 : apply_data_1;
    end

    assign new_ans = odd_cycle ? c_ans : e_ans;

    // the cursor leaves an entry with its last packet or its atomic acknowledge
    assign answer_valid = (act_read && (odd_cycle ? first_final : turn_final)) || act_ack;
    assign answer_qp    = apply_qp;
    assign answer_seq   = odd_cycle ? cmd_seq : ctx_cur;
    assign answer_port  = op_port;

    // packet command
    reg  [2:0]  pkt_kind;
    reg  [23:0] pkt_psn;
    reg  [10:0] pkt_len;
    reg  [7:0]  pkt_syn;
    reg  [3:0]  pkt_offset;
    reg  [63:0] pkt_atomic;
    reg  [2:0]  pkt_slot;

    always @* begin
        pkt_kind   = `PKT_ACK;
        pkt_psn    = odd_cycle ? cmd_psn : ctx_nak_psn;
        pkt_len    = 11'd0;
        pkt_syn    = odd_cycle ? cmd_syn : ctx_nak_syn;
        pkt_offset = 4'd0;
        pkt_atomic = 64'd0;
        pkt_slot   = 3'd0;
        if (act_read) begin
            pkt_kind   = odd_cycle ? first_kind : turn_kind;
            pkt_psn    = odd_cycle ? first_psn : turn_psn;
            pkt_len    = odd_cycle ? first_len : turn_len;
            pkt_offset = odd_cycle ? first_start[3:0] : turn_start[3:0];
            pkt_syn    = `SYN_ACK;
            pkt_slot   = free_slot;
        end
        if (act_ack) begin
            pkt_kind   = `PKT_ATOMIC_ACK;
            pkt_psn    = odd_cycle ? entry_psn : cache_psn[turn_port];
            pkt_syn    = `SYN_ACK;
            pkt_atomic = odd_cycle ? cmd_entry[`ENT_RESULT] : cache_result[turn_port];
        end
        if (act_access) begin
            pkt_syn = `SYN_ACCESS;
            pkt_psn = odd_cycle ? first_psn : turn_psn;
        end
        if (act_operational) begin
            pkt_syn = `SYN_OPERATIONAL;
            pkt_psn = ctx_cursor_known ? ctx_cursor_psn : turn_psn;
        end
    end

    wire [`PKT_W-1:0] pkt_next = {
        conn_in[15:0],
        conn_in[119:96],
        conn_in[95:64],
        conn_in[63:16],
        pkt_atomic,
        24'd0,
        pkt_syn,
        pkt_offset,
        pkt_len,
        pkt_psn,
        apply_qp,
        pkt_slot,
        pkt_kind
    };

    // Read beats are counted per mr epoch from the packet's generation check
    // until they return, so that an mr write can wait for the fetches checked
    // against the old translation. The epoch is taken a cycle late because a
    // turn applies a generation read two cycles before, and the count is kept
    // a cycle behind the packet to stay off the apply path.
    reg        read_epoch;
    reg        note_valid;
    reg        note_epoch;
    reg [4:0]  note_slot;
    reg [6:0]  note_beats;
    reg [27:0] slot_epoch;
    reg        back_valid;
    reg        back_epoch;
    reg [11:0] beats_held [0:1];

    wire [6:0] act_beats = odd_cycle ? (first_final ? first_tail : first_full) : turn_beats;
    wire [4:0] ret_slot  = {2'd0, ret_tag[`TAG_SLOT]} + {ret_tag[`TAG_PORT], 3'd0} - {3'd0, ret_tag[`TAG_PORT]};
    wire [4:0] act_slot  = {2'd0, free_slot} + {op_port, 3'd0} - {3'd0, op_port};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_epoch    <= 1'b0;
            note_valid    <= 1'b0;
            note_epoch    <= 1'b0;
            note_slot     <= 5'd0;
            note_beats    <= 7'd0;
            slot_epoch    <= 28'd0;
            back_valid    <= 1'b0;
            back_epoch    <= 1'b0;
            beats_held[0] <= 12'd0;
            beats_held[1] <= 12'd0;
            reads_epoch   <= 1'b0;
            reads_drained <= 1'b1;
        end else begin
            read_epoch <= mr_epoch;
            note_valid <= act_read;
            note_epoch <= read_epoch;
            note_slot  <= act_slot;
            note_beats <= act_beats;
            if (note_valid)
                slot_epoch[note_slot] <= note_epoch;
            back_valid <= ret_valid;
            back_epoch <= slot_epoch[ret_slot];

            beats_held[0] <= beats_held[0] + ((note_valid && !note_epoch) ? {5'd0, note_beats} : 12'd0)
                                           - {11'd0, back_valid && !back_epoch};
            beats_held[1] <= beats_held[1] + ((note_valid && note_epoch) ? {5'd0, note_beats} : 12'd0)
                                           - {11'd0, back_valid && back_epoch};

            reads_epoch   <= read_epoch;
            reads_drained <= beats_held[!read_epoch] == 12'd0 && !(note_valid && note_epoch != read_epoch);
        end

    // engine op selection on even cycles, done notifications first
    reg  [7:0]  done_queue_qp   [0:3];
    reg  [3:0]  done_queue_seq  [0:3];
    reg  [3:0]  done_queue_poison;
    reg  [1:0]  done_queue_rd, done_queue_wr;
    reg  [2:0]  done_queue_count;
    reg  [1:0]  turn_last;
    reg  [3:0]  turn_ok;
    reg  [1:0]  candidate;

    always @* begin
        for (port_index = 0; port_index < 4; port_index = port_index + 1)
            turn_ok[port_index] = link_live[port_index] && port_slot_free[port_index] &&
                                  !pkt_full[port_index] && !job_busy[port_index] && qerr_count <= 3'd2 &&
                                  ((port_state[port_index] == S_IDLE && list_ready[port_index]) ||
                                   port_state[port_index] == S_RETRY);

        k         = 0;
        candidate = 2'd0;
        sel_valid = 1'b0;
        sel_done  = 1'b0;
        sel_port  = 2'd0;
        sel_qp    = 8'd0;
        sel_seq   = 4'd0;
        sel_pop   = 1'b0;
        if (!odd_cycle && !init_busy) begin
            if (done_queue_count != 3'd0) begin
                sel_valid = 1'b1;
                sel_done  = 1'b1;
                sel_qp    = done_queue_qp[done_queue_rd];
                sel_seq   = done_queue_seq[done_queue_rd];
            end else begin
                for (k = 4; k >= 1; k = k - 1) begin
                    candidate = turn_last + k[1:0];
                    if (turn_ok[candidate]) begin
                        sel_valid = 1'b1;
                        sel_port  = candidate;
                    end
                end
                if (sel_valid) begin
                    sel_pop = port_state[sel_port] == S_IDLE;
                    sel_qp  = sel_pop ? list_heads[8*sel_port +: 8] : retry_qp[sel_port];
                end
            end
        end
    end

    // descriptor port, one read outstanding
    reg        drd_ask;
    reg        drd_wait;
    reg  [1:0] drd_port;
    reg  [7:0] drd_qp_r;
    reg  [3:0] drd_seq_r;
    reg        drd_result_seen;
    reg        drd_stale;
    reg        drd_pick_valid;
    reg  [1:0] drd_pick;

    assign drd_valid = drd_ask;
    assign drd_qp    = drd_qp_r;
    assign drd_slot  = drd_seq_r[2:0];

    always @* begin
        drd_pick_valid = 1'b0;
        drd_pick       = 2'd0;
        for (pick_index = 3; pick_index >= 0; pick_index = pick_index - 1)
            if (desc_req[pick_index]) begin
                drd_pick_valid = 1'b1;
                drd_pick       = pick_index[1:0];
            end
    end

    wire drd_take  = drd_ask && drd_ready;
    wire cmd_kills = apply_cmd && (cmd_new || cmd_rearm || cmd_error);

    // one load path into the descriptor caches, a return wins over the command
    wire         load_from_drt    = drt_valid && drd_wait;
    wire         cache_load       = load_from_drt ||
                                    (apply_cmd_ok && c_cache && port_state[cmd_port] == S_IDLE);
    wire [1:0]   cache_port       = load_from_drt ? drd_port : cmd_port;
    wire [255:0] load_entry       = load_from_drt ? drt_entry : cmd_entry;
    wire [7:0]   load_qp          = load_from_drt ? drd_qp_r : cmd_qp;
    wire [3:0]   load_seq         = load_from_drt ? drd_seq_r : cmd_seq;
    wire         load_err         = load_from_drt && drt_error;
    wire         load_result_seen = load_from_drt ? drd_result_seen : c_result_valid;
    wire         load_valid       = !load_from_drt || (!drd_stale && !(cmd_kills && drd_qp_r == cmd_qp));
    wire [15:0]  load_count       = load_entry[`ENT_COUNT];
    wire [10:0]  load_last        = load_entry[106:96] - {load_count[0] ^ 1'b1, 10'd0};

    // trace events, queued as 55-bit records and widened at the output
    wire [54:0] event_first  = {c_rewind ? 3'd6 : 3'd7, cmd_qp, cmd_psn, cmd_seq, dup_index[15:0]};
    wire [54:0] event_second = {pkt_kind, apply_qp, pkt_psn, 6'd0, pkt_slot, pkt_len};

    reg  [54:0] event_mem [0:3];
    reg  [1:0]  event_rd, event_wr;
    reg  [2:0]  event_count;
    reg         event_out_valid;
    reg  [54:0] event_out;

    wire       event_cursor     = apply_cmd_ok && (c_rewind || c_drop);
    wire       event_put_first  = event_cursor && event_count != 3'd4;
    wire       event_put_second = pkt_load && (event_count + {2'd0, event_put_first}) != 3'd4;
    wire       event_get        = event_count != 3'd0;

    wire [2:0] event_out_kind = event_out[54:52];

    assign ev_valid      = event_out_valid;
    assign ev[`TEV_CODE] = (event_out_kind == 3'd6) ? `TRC_REWIND :
                           (event_out_kind == 3'd7) ? `TRC_DUP_DROPPED : `TRC_READ_FIRST + {5'd0, event_out_kind};
    assign ev[`TEV_QP]   = event_out[51:44];
    assign ev[`TEV_PSN]  = event_out[43:20];
    assign ev[`TEV_DATA] = (event_out_kind[2:1] == 2'b11) ? {28'd0, event_out[19:0]} :
                                                            {29'd0, event_out[13:11], 5'd0, event_out[10:0]};

    // counters 64 to 71, a cycle after their events, so that the apply
    // decision drives one flop per counter instead of the counters' enables
    reg [31:0] count_mem [0:7];
    reg [7:0]  count_step;
    generate
        for (g = 0; g < 8; g = g + 1) begin : counter_view
            assign counters[32*g +: 32] = count_mem[g];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng1_valid <= 1'b0; eng2_valid <= 1'b0;
            eng1_done  <= 1'b0; eng2_done  <= 1'b0;
            eng1_poison <= 1'b0; eng2_poison <= 1'b0;
            done_queue_poison <= 4'd0;
            eng1_port  <= 2'd0; eng2_port  <= 2'd0;
            eng1_qp    <= 8'd0; eng2_qp    <= 8'd0;
            eng1_seq   <= 4'd0; eng2_seq   <= 4'd0;
            turn_last  <= 2'd3;
            for (i = 0; i < 4; i = i + 1) begin
                port_state[i]     <= S_IDLE;
                retry_qp[i]       <= 8'd0;
                slot_busy[i]      <= 7'd0;
                parked[i]         <= 9'd0;
                desc_seq[i]       <= 4'd0;
                cache_qp[i]       <= 8'd0;
                cache_seq[i]      <= 4'd0;
                cache_psn[i]      <= 24'd0;
                cache_final[i]    <= 16'd0;
                cache_addr[i]     <= 27'd0;
                cache_last[i]     <= 11'd0;
                cache_tail[i]     <= 7'd0;
                cache_mr[i]       <= 8'd0;
                cache_gen[i]      <= 8'd0;
                cache_result[i]   <= 64'd0;
                pkt_hold[i]       <= {`PKT_W{1'b0}};
                qerr_mem[i]       <= 8'd0;
                done_queue_qp[i]  <= 8'd0;
                done_queue_seq[i] <= 4'd0;
                event_mem[i]      <= 55'd0;
            end
            for (i = 0; i < 8; i = i + 1)
                count_mem[i] <= 32'd0;
            count_step        <= 8'd0;
            desc_req          <= 4'd0;
            desc_result_seen  <= 4'd0;
            cache_valid       <= 4'd0;
            cache_err         <= 4'd0;
            cache_result_seen <= 4'd0;
            cache_read        <= 4'd0;
            cache_only        <= 4'd0;
            pkt_full          <= 4'd0;
            qerr_rd           <= 2'd0;
            qerr_wr           <= 2'd0;
            qerr_count        <= 3'd0;
            qerr_live         <= 4'd0;
            done_queue_rd     <= 2'd0;
            done_queue_wr     <= 2'd0;
            done_queue_count  <= 3'd0;
            drd_ask           <= 1'b0;
            drd_wait          <= 1'b0;
            drd_port          <= 2'd0;
            drd_qp_r          <= 8'd0;
            drd_seq_r         <= 4'd0;
            drd_result_seen   <= 1'b0;
            drd_stale         <= 1'b0;
            event_rd          <= 2'd0;
            event_wr          <= 2'd0;
            event_count       <= 3'd0;
            event_out_valid   <= 1'b0;
            event_out         <= 55'd0;
        end else begin
            // engine op pipeline
            eng1_valid <= sel_valid;
            eng1_done  <= sel_done;
            eng1_poison <= done_queue_poison[done_queue_rd];
            eng2_poison <= eng1_poison;
            eng1_port  <= sel_port;
            eng1_qp    <= sel_qp;
            eng1_seq   <= sel_seq;
            eng2_valid <= eng1_valid;
            eng2_done  <= eng1_done;
            eng2_port  <= eng1_port;
            eng2_qp    <= eng1_qp;
            eng2_seq   <= eng1_seq;

            if (sel_valid && !sel_done) begin
                port_state[sel_port] <= S_TURN;
                turn_last            <= sel_port;
            end

            // turn outcome
            if (turn_apply) begin
                if (turn_wait) begin
                    port_state[turn_port]       <= S_WAIT;
                    retry_qp[turn_port]         <= eng2_qp;
                    desc_req[turn_port]         <= 1'b1;
                    desc_seq[turn_port]         <= ctx_cur;
                    desc_result_seen[turn_port] <= turn_result_valid;
                end else begin
                    port_state[turn_port] <= S_IDLE;
                end
            end

            // parked qps per port
            for (i = 0; i < 4; i = i + 1)
                parked[i] <= parked[i]
                             + {8'd0, park_inc && park_inc_port == i[1:0]}
                             - {8'd0, park_dec && park_dec_port == i[1:0]};

            // payload slots
            for (i = 0; i < 4; i = i + 1)
                slot_busy[i] <= (slot_busy[i] & ~slot_release[i*`SLOTS +: `SLOTS]) |
                                ((act_read && op_port == i[1:0]) ? (7'd1 << free_slot) : 7'd0);

            // packet outputs. An empty slot takes pkt_next in every cycle,
            // so its enable is its own flag rather than the apply decision;
            // a packet is loaded only into an empty slot (the core monitor
            // asserts this), so a full slot keeps its packet.
            for (i = 0; i < 4; i = i + 1) begin
                if (pkt_full[i] && pkt_ready[i])
                    pkt_full[i] <= 1'b0;
                if (!pkt_full[i])
                    pkt_hold[i] <= pkt_next;
            end
            if (pkt_load)
                pkt_full[op_port] <= 1'b1;

            // descriptor caches
            for (i = 0; i < 4; i = i + 1)
                if (apply_cmd && cache_qp[i] == cmd_qp &&
                    (cmd_rearm || cmd_error || (cmd_new && cache_seq[i] == cmd_seq)))
                    cache_valid[i] <= 1'b0;
            if (cache_load) begin
                cache_valid[cache_port]       <= load_valid;
                cache_qp[cache_port]          <= load_qp;
                cache_seq[cache_port]         <= load_seq;
                cache_err[cache_port]         <= load_err;
                cache_result_seen[cache_port] <= load_result_seen;
                cache_read[cache_port]        <= !load_entry[41];
                cache_only[cache_port]        <= load_count == 16'd1;
                cache_psn[cache_port]         <= load_entry[`ENT_PSN];
                cache_final[cache_port]       <= load_count - 16'd1;
                cache_addr[cache_port]        <= load_entry[90:64];
                cache_last[cache_port]        <= load_last;
                cache_tail[cache_port]        <= last_beats(load_entry[67:64], load_last);
                cache_mr[cache_port]          <= load_entry[`ENT_MR];
                cache_gen[cache_port]         <= load_entry[`ENT_GEN];
                cache_result[cache_port]      <= load_entry[`ENT_RESULT];
            end

            // descriptor reads
            if (drd_ask || drd_wait)
                if (cmd_kills && drd_qp_r == cmd_qp)
                    drd_stale <= 1'b1;
            if (!drd_ask && !drd_wait && drd_pick_valid) begin
                drd_ask            <= 1'b1;
                drd_port           <= drd_pick;
                drd_qp_r           <= retry_qp[drd_pick];
                drd_seq_r          <= desc_seq[drd_pick];
                drd_result_seen    <= desc_result_seen[drd_pick];
                drd_stale          <= 1'b0;
                desc_req[drd_pick] <= 1'b0;
            end
            if (drd_take) begin
                drd_ask  <= 1'b0;
                drd_wait <= 1'b1;
            end
            if (load_from_drt) begin
                drd_wait             <= 1'b0;
                port_state[drd_port] <= S_RETRY;
            end

            // qp errors; a rearm or error command drops the reports of its qp
            // still queued, since they were made under the state it replaces
            if (apply_cmd && (cmd_rearm || cmd_error))
                for (i = 0; i < 4; i = i + 1)
                    if (qerr_mem[i] == cmd_qp)
                        qerr_live[i] <= 1'b0;
            if (qerr_push) begin
                qerr_mem[qerr_wr]  <= apply_qp;
                qerr_live[qerr_wr] <= 1'b1;
                qerr_wr            <= qerr_wr + 2'd1;
            end
            if (qerr_pop)
                qerr_rd <= qerr_rd + 2'd1;
            qerr_count <= qerr_count + {2'd0, qerr_push} - {2'd0, qerr_pop};

            // done notifications
            if (done_valid) begin
                done_queue_qp[done_queue_wr]  <= done_qp;
                done_queue_seq[done_queue_wr] <= done_seq;
                done_queue_poison[done_queue_wr] <= done_poison;
                done_queue_wr                 <= done_queue_wr + 2'd1;
            end
            if (sel_done)
                done_queue_rd <= done_queue_rd + 2'd1;
            done_queue_count <= done_queue_count + {2'd0, done_valid} - {2'd0, sel_done};

            // trace
            if (event_put_first) event_mem[event_wr] <= event_first;
            if (event_put_second) event_mem[event_wr + {1'b0, event_put_first}] <= event_second;
            event_wr        <= event_wr + {1'b0, event_put_first} + {1'b0, event_put_second};
            event_rd        <= event_rd + {1'b0, event_get};
            event_count     <= event_count + {2'd0, event_put_first} + {2'd0, event_put_second} - {2'd0, event_get};
            event_out_valid <= event_get;
            event_out       <= event_mem[event_rd];

            // counters
            count_step <= {drd_take, act_ack, act_nak || act_operational || act_access, act_access,
                           act_operational || (act_report && act_nak), apply_cmd_ok && c_drop,
                           apply_cmd_ok && c_rewind, pkt_load};
            for (i = 0; i < 8; i = i + 1)
                if (count_step[i])
                    count_mem[i] <= count_mem[i] + 32'd1;
        end
    end

    // ecc events: context and connection rows count when an apply takes them
    // from the wrapper, a list link when a pop lands
    ecc_counter u_ecc (
        .clk(clk), .clk_en(1'b1), .rst_n(rst_n),
        .single((ctx_taken && |ctx_single) || (conn_taken && |conn_single) || list_single),
        .double((ctx_taken && |ctx_double) || (conn_taken && |conn_double) || list_double),
        .count(ecc_count)
    );

    // a turn that checked the fetch engine's generation copy, one cycle late
    reg gen_checked;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) gen_checked <= 1'b0;
        else        gen_checked <= !odd_cycle && (act_read || act_access);

    assign gen_used = gen_checked;

`ifndef SYNTHESIS
    // simulation checks, counted so that a testbench can fail on them
    integer assert_count = 0;

    task report;
        input [8*64-1:0] text;
        begin
            $display("%t scheduler: %0s", $time, text);
            assert_count = assert_count + 1;
        end
    endtask

    // the cycle-11 command must meet its own cycle-9 read
    reg [7:0] early_qp_1, early_qp_2;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_qp_1 <= 8'd0;
            early_qp_2 <= 8'd0;
        end else begin
            early_qp_1 <= ans_qp;
            early_qp_2 <= early_qp_1;
            if (cmd_valid && !odd_cycle)
                report("command on an even cycle");
            if (cmd_valid && init_busy)
                report("command during context clear");
            if (cmd_valid && odd_cycle && early_qp_2 !== cmd_qp)
                report("command QP differs from ans_qp two cycles earlier");
            if (drt_valid && !drd_wait)
                report("descriptor return without a read");
            if (done_valid && done_queue_count == 3'd4)
                report("done queue overflow");
            if ((event_cursor && !event_put_first) || (pkt_load && !event_put_second))
                report("trace event dropped");
        end
    end
`endif

endmodule
