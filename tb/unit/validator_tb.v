`timescale 1ns/1ps
`include "arouca_defs.vh"

module validator_tb;

    localparam CREDITS = 4;
    localparam [1:0] QP_RESET = 2'd0, QP_READY = 2'd1, QP_ERROR = 2'd2;

    reg clk = 1'b0;
    always #10 clk = ~clk;
    reg rst_n;

    // +fault=N breaks one input or expectation so that its check can be seen to fail:
    //  1 header psn bit flipped on the way in (command contents)
    //  2 expected pipeline and descriptor timing moved one cycle later
    //  3 swap data bit flipped on the way in (atomic command)
    //  4 ans_ptr offset by 8 (ring full decision)
    //  5 result data bit flipped on the way in (saved result, bypass and descriptor)
    //  6 double injection delivered as single (ecc exclusion)
    //  7 descriptor slot offset by one (descriptor return)
    //  8 one spurious credit return (credit check)
    //  9 gen_index offset by one (generation copy)
    // 10 interlock window widened to 12 cycles (interlock check)
    // 11 done results sent for the wrong qp (rearm and mr drain waits time out)
    // 12 cycle parity expected the other way round (acceptance and port slots)
    // 13 counter model off by one (counters)
    // 14 phantom result write for a held atomic (rearm and mr write waits)
    // 15 reg_phase inverted (register-side handshakes)
    // 16 descriptor qp offset by one (descriptor hold against cycle 10)
    // 17 phantom scheduler qp error (acceptance trace)
    // 18 random traffic and the aimed descriptor read left out (coverage)
    // 19 first credit return withheld (credit conservation)
    // 20 result qp offset by one while results race cycle 3 (result hold)
    // 21 port 0 reads seen as atomics while credits run out (credit skip per port)
    // 22 GEN_OK expected without the mr write bypass (generation check)
    // 23 mr write racing a duplicate left out (coverage)
    // 24 poison flag of the done notification expected inverted (poisoned results)
    // 25 memory reset hidden from the validator (refusals while memory is in reset)
    integer fault;
    integer passed, failed;
    integer cycle;

    // holds seen, and a descriptor read aimed at a cycle 10 write
    integer rearm_interlocked, rearm_held, drd_held, res_held;
    integer qpc_state_tb;
    reg     collide_mode, collide_go;
    reg     hold_section;
    reg     credit_section;
    reg [7:0] collide_qp;
    reg [2:0] collide_slot;

    // dut inputs
    reg  [3:0]             hdr_valid_tb;
    wire [3:0]             hdr_ready;
    reg  [4*`HDR_W-1:0]    hdr_tb;
    reg  [4*`HDR_W-1:0]    hdr_dut;

    reg                    qpc_valid;
    wire                   qpc_ready;
    reg  [2:0]             qpc_op;
    reg  [7:0]             qpc_qp;
    reg  [23:0]            qpc_epsn;
    reg  [1:0]             qpc_port;

    reg                    mrw_valid;
    wire                   mrw_ready;
    wire                   mrw_refused;
    wire                   qpc_refused;
    reg                    mem_live;
    reg                    qpc_answer_refused;
    reg                    mrw_answer_refused;
    reg                    m_mr_skip;
    reg  [7:0]             mrw_index;
    reg                    mrw_enable;
    reg  [31:0]            mrw_rkey;
    reg  [63:0]            mrw_va;
    reg  [31:0]            mrw_length;
    reg  [31:0]            mrw_phys;
    reg  [1:0]             mrw_access;

    reg                    qerr_valid;
    wire                   qerr_ready;
    reg  [7:0]             qerr_qp;

    wire                   cmd_valid;
    wire [`CMD_W-1:0]      cmd;
    wire [7:0]             ans_qp;
    reg  [3:0]             ans_ptr;

    wire                   atm_valid;
    wire [`ATM_W-1:0]      atm;
    reg                    atm_credit_return;

    reg                    res_valid;
    wire                   res_ready;
    reg  [7:0]             res_qp;
    reg  [3:0]             res_seq;
    reg                    res_epoch;
    reg                    res_poison;
    reg  [63:0]            res_data;
    wire                   done_valid;
    wire [7:0]             done_qp;
    wire [3:0]             done_seq;
    wire                   done_poison;

    reg                    drd_valid;
    wire                   drd_ready;
    reg  [7:0]             drd_qp;
    reg  [2:0]             drd_slot;
    wire                   drt_valid;
    wire [`ENT_W-1:0]      drt_entry;
    wire                   drt_error;

    reg  [7:0]             gen_index;
    wire [7:0]             gen_value;

    reg  [7:0]             inject_single;
    reg  [7:0]             inject_double;

    wire [1:0]             ev_valid;
    wire [2*`TEV_W-1:0]    ev;
    wire [32*12-1:0]       counters;

    wire reg_phase;

    clock_divider #(.RATIO(2)) register_clock (
        .clk     (clk),
        .rst_n   (rst_n),
        .dclk    (),
        .dclk_en (),
        .phase   (reg_phase)
    );

    reg [3:0] ans [0:255];

    // executor
    reg [`ATM_W-1:0]  exec_queue [0:63];
    integer           exec_head, exec_tail;
    reg               exec_hold;
    integer           exec_delay;
    integer           exec_wait;
    reg [63:0]        exec_value;
    wire              phantom = fault == 14 && exec_hold && exec_head != exec_tail && !res_valid && cycle % 16 == 1;
    always @(*)
        ans_ptr = (fault == 4) ? ans[ans_qp] + 4'd8 : ans[ans_qp];

    // the scheduler's side of the mr write: its epoch a cycle late, and reads held while reads_hold is set
    wire mr_epoch;
    reg  reads_epoch_tb;
    reg  reads_hold;
    always @(posedge clk)
        reads_epoch_tb <= mr_epoch;

    validator #(.EXEC_CREDITS(CREDITS)) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .reg_phase         (fault == 15 ? !reg_phase : reg_phase),
        .mem_live          (mem_live || fault == 25),
        .hdr_valid         (hdr_valid_tb),
        .hdr_ready         (hdr_ready),
        .hdr               (hdr_dut),
        .qpc_valid         (qpc_valid),
        .qpc_ready         (qpc_ready),
        .qpc_refused       (qpc_refused),
        .qpc_op            (qpc_op),
        .qpc_qp            (qpc_qp),
        .qpc_op_next       (qpc_op),
        .qpc_qp_next       (qpc_qp),
        .qpc_epsn          (qpc_epsn),
        .qpc_port          (qpc_port),
        .mrw_valid         (mrw_valid),
        .mrw_ready         (mrw_ready),
        .mrw_refused       (mrw_refused),
        .mrw_index         (mrw_index),
        .mrw_enable        (mrw_enable),
        .mrw_rkey          (mrw_rkey),
        .mrw_va            (mrw_va),
        .mrw_length        (mrw_length),
        .mrw_phys          (mrw_phys),
        .mrw_access        (mrw_access),
        .mr_epoch          (mr_epoch),
        .reads_epoch       (reads_epoch_tb),
        .reads_drained     (!reads_hold),
        .qerr_valid        (qerr_valid || (fault == 17 && cycle == 700)),
        .qerr_ready        (qerr_ready),
        .qerr_qp           (qerr_qp),
        .cmd_valid         (cmd_valid),
        .cmd               (cmd),
        .ans_qp            (ans_qp),
        .ans_ptr           (ans_ptr),
        .atm_valid         (atm_valid),
        .atm               (atm),
        .atm_credit_return (atm_credit_return || (fault == 8 && cycle == 400)),
        .res_valid         (res_valid || phantom),
        .res_ready         (res_ready),
        .res_qp            (phantom ? exec_queue[exec_head % 64][`ATM_QP]
                            : fault == 11 || (fault == 20 && hold_section) ? res_qp + 8'd1 : res_qp),
        .res_seq           (phantom ? exec_queue[exec_head % 64][`ATM_SEQ] : res_seq),
        .res_epoch         (res_epoch),
        .res_poison        (res_poison),
        .res_data          (fault == 5 ? res_data ^ 64'd1 : res_data),
        .done_valid        (done_valid),
        .done_qp           (done_qp),
        .done_seq          (done_seq),
        .done_poison       (done_poison),
        .drd_valid         (drd_valid),
        .drd_ready         (drd_ready),
        .drd_qp            (fault == 16 ? drd_qp + 8'd1 : drd_qp),
        .drd_slot          (fault == 7 ? drd_slot + 3'd1 : drd_slot),
        .drt_valid         (drt_valid),
        .drt_entry         (drt_entry),
        .drt_error         (drt_error),
        .gen_index         (fault == 9 ? gen_index + 8'd1 : gen_index),
        .gen_value         (gen_value),
        .inject_single     (fault == 6 ? inject_single | inject_double : inject_single),
        .inject_double     (fault == 6 ? 8'd0 : inject_double),
        .us_tick           (1'b0),
        .port_run          (4'h0),
        .aging_timeout     (15'd0),
        .answer_valid      (1'b0),
        .answer_qp         (8'd0),
        .answer_seq        (4'd0),
        .answer_port       (2'd0),
        .ev_valid          (ev_valid),
        .ev                (ev),
        .counters          (counters),
        .aging_counters    ()
    );

    // every failure of a check not seen before is printed, then the first 20 of any
    reg [8*64-1:0] failed_names [0:63];
    integer        failed_kinds;
    integer        f;
    reg            known;

    task check;
        input       ok;
        input [8*64-1:0] what;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                known = 1'b0;
                for (f = 0; f < failed_kinds; f = f + 1)
                    if (failed_names[f] == what)
                        known = 1'b1;
                if (!known && failed_kinds < 64) begin
                    failed_names[failed_kinds] = what;
                    failed_kinds = failed_kinds + 1;
                end
                if (failed <= 20 || !known)
                    $display("%0t cycle %0d: FAIL %0s", $time, cycle, what);
            end
        end
    endtask

    // header queues
    reg [`HDR_W-1:0] queue [0:1023];
    reg [7:0]        queue_head [0:3];
    reg [7:0]        queue_tail [0:3];
    integer p;

    // a parser loads its head's fields before its valid rises, so a pushed
    // header is shown one edge after its push
    reg [7:0] tail_seen [0:3];
    integer s;
    always @(posedge clk)
        for (s = 0; s < 4; s = s + 1)
            tail_seen[s] <= queue_tail[s];

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            hdr_valid_tb[p] = queue_head[p] != tail_seen[p];
            hdr_tb[p*`HDR_W +: `HDR_W] = queue[256*p + queue_head[p]];
        end
        hdr_dut = hdr_tb;
        for (p = 0; p < 4; p = p + 1) begin
            if (fault == 1)
                hdr_dut[p*`HDR_W + 11] = ~hdr_tb[p*`HDR_W + 11];
            if (fault == 3)
                hdr_dut[p*`HDR_W + 163] = ~hdr_tb[p*`HDR_W + 163];
            if (fault == 21 && credit_section && p == 0)
                hdr_dut[p*`HDR_W +: 3] = `KIND_FETCH_ADD;
        end
    end

    function [`HDR_W-1:0] header;
        input [2:0]  kind;
        input [7:0]  qp;
        input [23:0] psn;
        input [63:0] va;
        input [31:0] rkey;
        input [31:0] len;
        input [63:0] swap;
        input [63:0] compare;
        input [1:0]  port;
        begin
            header = {port, compare, swap, len, rkey, va, psn, qp, kind};
        end
    endfunction

    task send;
        input [1:0]          port;
        input [`HDR_W-1:0]   record;
        begin
            queue[256*port + queue_tail[port]] = record;
            queue_tail[port] = queue_tail[port] + 1'b1;
        end
    endtask

    // reference state
    reg [1:0]   m_state  [0:255];
    reg [23:0]  m_epsn   [0:255];
    reg [3:0]   m_tail   [0:255];
    reg [3:0]   m_filled [0:255];
    reg         m_gap    [0:255];
    reg [1:0]   m_port   [0:255];
    reg [255:0] m_entry  [0:2047];
    reg [1:0]   m_flag   [0:2047];
    reg [31:0]  m_rkey   [0:255];
    reg [63:0]  m_va     [0:255];
    reg [31:0]  m_length [0:255];
    reg [31:0]  m_phys   [0:255];
    reg [1:0]   m_access [0:255];
    reg         m_enable [0:255];
    reg [7:0]   m_gen    [0:255];
    reg [31:0]  m_count  [0:11];
    integer     m_credits;
    integer     m_held   [0:255];
    integer     m_epoch_held [0:1];
    reg         m_epoch;

    // generation steps, made four cycles after the mr write is taken
    reg         m_mr_busy;
    integer     m_step_at;
    reg [7:0]   m_step_index;
    reg [7:0]   m_gen_now    [0:255];
    reg [7:0]   m_gen_before [0:255];
    integer     m_step_cycle [0:255];
    integer     race_seen    [0:3];
    integer     dup_current, dup_stale;

    // accepted items by acceptance cycle
    localparam SRC_HOST = 4, SRC_QERR = 5;
    reg               s_valid  [0:31];
    reg [2:0]         s_source [0:31];
    reg [`HDR_W-1:0]  s_header [0:31];
    reg [2:0]         s_op     [0:31];
    reg               s_epoch  [0:31];
    reg               e_cmd_valid [0:31];
    reg [`CMD_W-1:0]  e_cmd       [0:31];
    reg               e_atm_valid [0:31];
    reg [`ATM_W-1:0]  e_atm       [0:31];
    reg [3:0]         e_action    [0:31];
    reg               e_alloc     [0:31];
    reg [2:0]         e_slot      [0:31];
    integer           last_accept [0:255];
    integer           last_any_accept;

    // descriptor returns expected
    reg               d_valid [0:31];
    reg [255:0]       d_entry [0:31];
    reg               d_error [0:31];

    integer i, j;

    function [1:0] classify;
        input [23:0] distance;
        begin
            classify = distance == 24'd0 ? 2'd0 : distance[23] ? 2'd2 : 2'd1;
        end
    endfunction

    // a new request keeps the generation it read in cycle 1, and GEN_OK is
    // cleared when its mr is written in cycles 2 to 10
    integer decide_cycle;
    integer new_moved;

    // decision for the item accepted at cycle index a, taken in its cycle 9
    reg [`HDR_W-1:0] h;
    reg [7:0]   qp;
    reg [2:0]   kind;
    reg [23:0]  psn;
    reg         atomic;
    reg [32:0]  len_up;
    reg [15:0]  count;
    reg         bad, denied, full, found;
    reg [95:0]  span;
    reg [7:0]   mr;
    reg [255:0] entry;
    reg [3:0]   seq;
    reg [23:0]  offset;
    integer     age, slot, singles, doubles;
    reg [`CMD_W-1:0] c;
    reg [3:0]   action;

    task decide;
        input integer a;
        begin
            h = s_header[a];
            qp = s_source[a] < 4 ? h[`HDR_QP] : h[`HDR_QP];
            c = {`CMD_W{1'b0}};
            c[`CMD_QP]   = qp;
            c[`CMD_PORT] = m_port[qp];
            c[`CMD_PSN]  = h[`HDR_PSN];
            e_cmd_valid[a] = 1'b0;
            e_alloc[a] = 1'b0;
            e_atm_valid[a] = 1'b0;
            e_atm[a] = {`ATM_W{1'b0}};
            action = 4'd12;
            if (s_source[a] >= 4) begin
                case (s_op[a])
                    3'd1: begin
                        action = 4'd9;
                        m_state[qp] = QP_READY; m_epsn[qp] = h[`HDR_PSN]; m_port[qp] = h[`HDR_PORT];
                        m_tail[qp] = 4'd0; m_filled[qp] = 4'd0; m_gap[qp] = 1'b0;
                        ans[qp] = 4'd0;
                        c[`CMD_KIND] = `CMD_REARM; c[`CMD_PORT] = h[`HDR_PORT]; c[`CMD_PSN] = h[`HDR_PSN];
                        e_cmd_valid[a] = 1'b1;
                    end
                    3'd2: begin
                        action = 4'd10;
                        m_state[qp] = QP_ERROR;
                        c[`CMD_KIND] = `CMD_ERROR;
                        e_cmd_valid[a] = 1'b1;
                    end
                    3'd3: begin
                        action = 4'd11;
                        c[`CMD_KIND] = `CMD_ERROR;
                        m_state[qp] = QP_RESET; m_epsn[qp] = 24'd0; m_port[qp] = 2'd0;
                        m_tail[qp] = 4'd0; m_filled[qp] = 4'd0; m_gap[qp] = 1'b0;
                        e_cmd_valid[a] = 1'b1;
                    end
                    default: ;
                endcase
            end else begin
                kind = h[`HDR_KIND];
                psn  = h[`HDR_PSN];
                atomic = kind == `KIND_CMP_SWAP || kind == `KIND_FETCH_ADD;
                c[`CMD_PSN] = psn;

                // ring ecc events on valid entries
                singles = 0; doubles = 0;
                for (age = 0; age < 8; age = age + 1)
                    if (age < m_filled[qp]) begin
                        slot = (m_tail[qp] - 1 - age) & 7;
                        if (m_flag[8*qp + slot] == 2'd1) singles = singles + 1;
                        if (m_flag[8*qp + slot] == 2'd2) doubles = doubles + 1;
                    end
                m_count[10] = m_count[10] + singles;
                m_count[11] = m_count[11] + doubles;

                if (m_state[qp] != QP_READY || m_port[qp] != h[`HDR_PORT] || !(kind == `KIND_READ || atomic))
                    action = 4'd0;
                else if (classify(psn - m_epsn[qp]) == 2'd0) begin
                    len_up = {1'b0, h[`HDR_LEN]} + 33'd1023;
                    count  = len_up[25:10] == 16'd0 ? 16'd1 : len_up[25:10];
                    bad    = atomic ? h[`HDR_VA] % 8 != 0 : len_up[32:26] != 0;
                    mr     = h[`HDR_RKEY] & 8'hff;
                    span   = {32'd0, h[`HDR_VA]} - {32'd0, m_va[mr]} + {64'd0, h[`HDR_LEN]};
                    denied = h[`HDR_RKEY] != m_rkey[mr] || !m_enable[mr]
                          || !(atomic ? m_access[mr][1] : m_access[mr][0])
                          || h[`HDR_VA] < m_va[mr] || span > {64'd0, m_length[mr]};
                    full   = ((m_tail[qp] - ans[qp]) & 4'hf) >= 8;
                    e_cmd_valid[a] = 1'b1;
                    c[`CMD_KIND] = `CMD_NAK;
                    if (bad || (!denied && full)) begin
                        action = 4'd7; c[`CMD_SYNDROME] = `SYN_INVALID; m_state[qp] = QP_ERROR;
                    end else if (denied) begin
                        action = 4'd8; c[`CMD_SYNDROME] = `SYN_ACCESS; m_state[qp] = QP_ERROR;
                    end else begin
                        action = atomic ? 4'd2 : 4'd1;
                        entry = 256'd0;
                        entry[`ENT_PSN]   = psn;
                        entry[`ENT_COUNT] = count;
                        entry[`ENT_KIND]  = kind[1:0];
                        entry[`ENT_ADDR]  = m_phys[mr] + (h[`HDR_VA] - m_va[mr]);
                        entry[`ENT_LEN]   = h[`HDR_LEN];
                        entry[`ENT_MR]    = mr;
                        entry[`ENT_GEN]   = m_gen[mr] + (m_mr_busy && m_step_index == mr && m_step_at <= cycle)
                                          - (m_step_cycle[mr] - decide_cycle >= 2);
                        c[`CMD_KIND]   = atomic ? `CMD_NEW_ATOMIC : `CMD_NEW_READ;
                        c[`CMD_SEQ]    = m_tail[qp];
                        c[`CMD_ENTRY]  = entry;
                        c[`CMD_GEN_OK] = 1'b1;
                        slot = m_tail[qp] & 7;
                        e_alloc[a] = 1'b1;
                        e_slot[a]  = slot;
                        m_entry[8*qp + slot] = entry;
                        m_flag[8*qp + slot]  = inject_double[slot] ? 2'd2 : inject_single[slot] ? 2'd1 : 2'd0;
                        if (atomic) begin
                            e_atm_valid[a] = 1'b1;
                            e_atm[a][`ATM_OP]    = kind == `KIND_FETCH_ADD;
                            e_atm[a][`ATM_QP]    = qp;
                            e_atm[a][`ATM_SEQ]   = m_tail[qp];
                            e_atm[a][`ATM_ADDR]  = entry[`ENT_ADDR];
                            e_atm[a][`ATM_SWAP]  = h[`HDR_SWAP];
                            e_atm[a][`ATM_CMP]   = h[`HDR_CMP];
                            e_atm[a][`ATM_EPOCH] = s_epoch[a];
                        end
                        m_tail[qp]   = m_tail[qp] + 1'b1;
                        m_filled[qp] = m_filled[qp] == 4'd8 ? 4'd8 : m_filled[qp] + 1'b1;
                        m_epsn[qp]   = m_epsn[qp] + (atomic ? 24'd1 : {8'd0, count});
                        m_gap[qp]    = 1'b0;
                    end
                end else if (classify(psn - m_epsn[qp]) == 2'd1) begin
                    if (!m_gap[qp]) begin
                        action = 4'd5;
                        e_cmd_valid[a] = 1'b1;
                        c[`CMD_KIND] = `CMD_NAK; c[`CMD_SYNDROME] = `SYN_PSN_SEQ; c[`CMD_PSN] = m_epsn[qp];
                        m_gap[qp] = 1'b1;
                    end else
                        action = 4'd6;
                end else begin
                    found = 1'b0;
                    for (age = 7; age >= 0; age = age - 1)
                        if (age < m_filled[qp]) begin
                            seq  = m_tail[qp] - 1 - age;
                            slot = seq & 7;
                            offset = psn - m_entry[8*qp + slot][`ENT_PSN];
                            if (m_flag[8*qp + slot] != 2'd2 && offset < {8'd0, m_entry[8*qp + slot][`ENT_COUNT]}) begin
                                found = 1'b1;
                                c[`CMD_SEQ]   = seq;
                                c[`CMD_ENTRY] = m_entry[8*qp + slot];
                            end
                        end
                    if (found) begin
                        action = 4'd3;
                        e_cmd_valid[a] = 1'b1;
                        c[`CMD_KIND] = `CMD_DUPLICATE;
                    end else begin
                        action = 4'd4;
                        c[`CMD_SEQ] = 4'd0;
                    end
                end
            end
            if (action >= 4'd1 && action <= 4'd8)
                m_count[action] = m_count[action] + 1;
            if (action == 4'd0)
                m_count[9] = m_count[9] + 1;
            if (!e_cmd_valid[a])
                c = {`CMD_W{1'b0}};
            e_cmd[a] = c;
            e_action[a] = action;
        end
    endtask

    // GEN_OK of a duplicate accepted in cycle a, completed in its cycle 11: the
    // generation read in cycle 8 equals the entry's and no step fell in cycles 8 to 10
    reg [255:0] gen_entry;
    reg [7:0]   gen_read;
    integer     step_offset;

    task expect_gen_ok;
        input integer a;
        begin
            gen_entry   = e_cmd[a % 32][`CMD_ENTRY];
            step_offset = m_step_cycle[gen_entry[`ENT_MR]] - a;
            gen_read    = step_offset >= 8 ? m_gen_before[gen_entry[`ENT_MR]] : m_gen_now[gen_entry[`ENT_MR]];
            e_cmd[a % 32][`CMD_GEN_OK] = gen_read == gen_entry[`ENT_GEN] && !(fault != 22 && step_offset >= 8);
            if (step_offset == 6 || step_offset == 8 || step_offset == 10)
                race_seen[(step_offset - 6) / 2] = race_seen[(step_offset - 6) / 2] + 1;
            if (e_cmd[a % 32][`CMD_GEN_OK])
                dup_current = dup_current + 1;
            else if (step_offset < 6)
                dup_stale = dup_stale + 1;
        end
    endtask

    // GEN_OK of a new request accepted in cycle a, completed in its cycle 11
    task expect_new_gen_ok;
        input integer a;
        begin
            gen_entry   = e_cmd[a % 32][`CMD_ENTRY];
            step_offset = m_step_cycle[gen_entry[`ENT_MR]] - a;
            if (step_offset >= 2 && step_offset <= 10) begin
                e_cmd[a % 32][`CMD_GEN_OK] = 1'b0;
                new_moved = new_moved + 1;
            end
        end
    endtask

    // per-cycle scoreboard
    reg [`HDR_W-1:0] accepted;
    reg              any_accept;
    integer          source;
    integer          a9, a11, a12;
    integer          window;
    integer          late;

    always @(posedge clk)
        if (rst_n) begin
            late = fault == 2 ? 1 : 0;

            // descriptor read issued this cycle
            if (drd_valid && drd_ready) begin
                d_valid[(cycle + late + 5) % 32] = 1'b1;
                d_entry[(cycle + late + 5) % 32] = m_entry[8*drd_qp + drd_slot];
                d_error[(cycle + late + 5) % 32] = m_flag[8*drd_qp + drd_slot] == 2'd2;
                if (m_flag[8*drd_qp + drd_slot] == 2'd1) m_count[10] = m_count[10] + 1;
                if (m_flag[8*drd_qp + drd_slot] == 2'd2) m_count[11] = m_count[11] + 1;
            end
            if (drt_valid !== d_valid[cycle % 32])
                check(1'b0, "descriptor return at the wrong cycle");
            else if (drt_valid) begin
                check((d_error[cycle % 32] || drt_entry === d_entry[cycle % 32]) && drt_error === d_error[cycle % 32],
                      "descriptor return contents");
                if (!d_error[cycle % 32] && drt_entry !== d_entry[cycle % 32] && failed < 12)
                    $display("    got %h error %b, expected %h error %b", drt_entry, drt_error, d_entry[cycle % 32], d_error[cycle % 32]);
            end
            d_valid[cycle % 32] = 1'b0;

            // no read and write of one ring row in one cycle
            a9 = (cycle + 32 - 3) % 32;
            if (res_valid && res_ready && cycle >= 3 && s_valid[a9] && s_source[a9] < 4)
                check(s_header[a9][`HDR_QP] != res_qp, "result write held off by cycle 3 of its qp");
            a9 = (cycle + 32 - 10) % 32;
            if (drd_valid && drd_ready && cycle >= 10 && s_valid[a9] && e_alloc[a9])
                check(!(s_header[a9][`HDR_QP] == drd_qp && e_slot[a9] == drd_slot),
                      "descriptor read held off by the cycle 10 write");

            // no read and write of one generation row in one cycle
            check(!(dut.pipe_generation.re && dut.pipe_generation.we
                    && dut.pipe_generation.raddr == dut.pipe_generation.waddr), "generation row read while written");

            // result writes
            if (res_valid && res_ready) begin
                check(done_valid && done_qp == res_qp && done_seq == res_seq &&
                      done_poison == (res_poison ^ (fault == 24)), "done notification");
                // a poisoned result leaves the ring as it was
                if (!res_poison)
                    m_entry[8*res_qp + (res_seq & 7)][`ENT_RESULT] = res_data;
                m_held[res_qp] = m_held[res_qp] - 1;
                m_epoch_held[res_epoch] = m_epoch_held[res_epoch] - 1;
            end else
                check(!done_valid, "done without a result write");
            if (res_ready)
                check(cycle % 2 == (fault == 12 ? 0 : 1), "result write in an even cycle");
            if (drd_ready)
                check(cycle % 2 == (fault == 12 ? 1 : 0), "descriptor read in an odd cycle");

            // credit check against the start-of-cycle count
            any_accept = 1'b0;
            source = -1;
            for (p = 0; p < 4; p = p + 1)
                if (hdr_valid_tb[p] && hdr_ready[p]) begin
                    source = source == -1 ? p : 9;
                    accepted = hdr_tb[p*`HDR_W +: `HDR_W];
                end
            if (qerr_valid && qerr_ready) begin
                source = source == -1 ? SRC_QERR : 9;
                accepted = header(3'd0, qerr_qp, 24'd0, 64'd0, 32'd0, 32'd0, 64'd0, 64'd0, 2'd0);
            end
            if (ev_valid[0] && ((ev[`TEV_DATA] >> 3) & 7) == 4) begin
                source = source == -1 ? SRC_HOST : 9;
                accepted = header(3'd0, qpc_qp, qpc_epsn, 64'd0, 32'd0, 32'd0, 64'd0, 64'd0, qpc_port);
            end
            check((source == -1) == !ev_valid[0] && source != 9, "accept trace event");

            if (source >= 0 && source != 9) begin
                any_accept = 1'b1;
                check(cycle % 2 == (fault == 12 ? 1 : 0), "acceptance in an even cycle");
                check(ev[`TEV_CODE] == 8'h01 && ev[`TEV_QP] == accepted[`HDR_QP]
                      && (source >= 4 || ev[`TEV_PSN] == accepted[`HDR_PSN]), "accept trace contents");
                window = fault == 10 ? 12 : 10;
                check(last_accept[accepted[`HDR_QP]] < 0 || cycle - last_accept[accepted[`HDR_QP]] > window,
                      "interlock");
                last_accept[accepted[`HDR_QP]] = cycle;
                last_any_accept = cycle;
                s_valid[cycle % 32]  = 1'b1;
                s_source[cycle % 32] = source;
                s_header[cycle % 32] = accepted;
                s_op[cycle % 32]     = source == SRC_HOST ? qpc_op : 3'd2;
                s_epoch[cycle % 32]  = m_epoch;
                if (source < 4 && (accepted[`HDR_KIND] == `KIND_CMP_SWAP || accepted[`HDR_KIND] == `KIND_FETCH_ADD)) begin
                    check(m_credits > 0, "atomic accepted without a credit");
                    m_credits = m_credits - 1;
                    m_held[accepted[`HDR_QP]] = m_held[accepted[`HDR_QP]] + 1;
                    m_epoch_held[m_epoch] = m_epoch_held[m_epoch] + 1;
                end
                if (source == SRC_HOST && qpc_op == 3'd1)
                    check(m_held[accepted[`HDR_QP]] == 0, "rearm accepted while the executor holds an atomic");
            end else
                s_valid[cycle % 32] = 1'b0;
            if (atm_credit_return)
                m_credits = m_credits + 1;

            // cycle 9 of an earlier acceptance
            a9 = (cycle + 32 - 9 - late) % 32;
            if (cycle >= 10 && s_valid[a9]) begin
                decide_cycle = cycle - 9 - late;
                decide(a9);
                if (collide_mode && e_alloc[a9]) begin
                    collide_go   = 1'b1;
                    collide_qp   = s_header[a9][`HDR_QP];
                    collide_slot = e_slot[a9];
                end
                check(ev_valid[1] && ev[`TEV_W +: 8] == 8'h10 + e_action[a9] && ev[`TEV_W + 8 +: 8] == s_header[a9][`HDR_QP],
                      "action trace event");
            end else
                check(!ev_valid[1], "action trace without a header");

            // cycle 11: command
            a11 = (cycle + 32 - 11 - late) % 32;
            if (cycle >= 11 && s_valid[a11] && e_cmd_valid[a11]) begin
                if (e_cmd[a11][`CMD_KIND] == `CMD_DUPLICATE)
                    expect_gen_ok(cycle - 11 - late);
                else if (e_cmd[a11][`CMD_KIND] == `CMD_NEW_READ || e_cmd[a11][`CMD_KIND] == `CMD_NEW_ATOMIC)
                    expect_new_gen_ok(cycle - 11 - late);
                check(cmd_valid, "command in cycle 11");
                if (cmd_valid) begin
                    check(cmd === e_cmd[a11], "command contents");
                    if (cmd !== e_cmd[a11] && failed < 12)
                        $display("    got kind %0d seq %0d psn %h syn %h gen_ok %b, expected kind %0d seq %0d psn %h syn %h gen_ok %b",
                                 cmd[`CMD_KIND], cmd[`CMD_SEQ], cmd[`CMD_PSN], cmd[`CMD_SYNDROME], cmd[`CMD_GEN_OK],
                                 e_cmd[a11][`CMD_KIND], e_cmd[a11][`CMD_SEQ], e_cmd[a11][`CMD_PSN], e_cmd[a11][`CMD_SYNDROME],
                                 e_cmd[a11][`CMD_GEN_OK]);
                end
            end else
                check(!cmd_valid, "no command outside cycle 11");

            // cycle 12: atomic command
            a12 = (cycle + 32 - 12 - late) % 32;
            if (cycle >= 12 && s_valid[a12] && e_atm_valid[a12]) begin
                check(atm_valid && atm === e_atm[a12], "atomic command in cycle 12");
                if (atm_valid) begin
                    exec_queue[exec_tail % 64] = atm;
                    exec_tail = exec_tail + 1;
                end
            end else begin
                check(!atm_valid, "no atomic command outside cycle 12");
                if (cycle >= 12 && s_valid[a12] && s_source[a12] < 4
                    && (s_header[a12][`HDR_KIND] == `KIND_CMP_SWAP || s_header[a12][`HDR_KIND] == `KIND_FETCH_ADD)) begin
                    m_credits = m_credits + 1;
                    m_held[s_header[a12][`HDR_QP]] = m_held[s_header[a12][`HDR_QP]] - 1;
                    m_epoch_held[s_epoch[a12]] = m_epoch_held[s_epoch[a12]] - 1;
                end
            end

            // waits seen, for coverage
            if (qpc_valid && qpc_op == 3'd1 && qpc_state_tb == 0 && cycle - last_accept[qpc_qp] <= 10 && !(ev_valid[0] && source == SRC_HOST))
                rearm_interlocked = rearm_interlocked + 1;
            if (qpc_valid && qpc_op == 3'd1 && qpc_state_tb == 0 && m_held[qpc_qp] > 0)
                rearm_held = rearm_held + 1;
            if (drd_valid && !drd_ready && cycle % 2 == 0 && cycle > 300)
                drd_held = drd_held + 1;
            if (res_valid && !res_ready && cycle % 2 == 1)
                res_held = res_held + 1;
            if (ev_valid[0] && source == SRC_HOST)
                qpc_state_tb = 1;

            if (qpc_valid && qpc_ready) begin
                check(reg_phase, "qp command completed outside reg_phase");
                check(!qpc_refused || (!mem_live && qpc_op == 3'd1 && m_held[qpc_qp] > 0), "qp command refused without cause");
                qpc_answer_refused = qpc_refused;
                qpc_state_tb = 0;
            end
            if (mrw_valid && mrw_ready) begin
                check(reg_phase, "mr write completed outside reg_phase");
                check(mrw_refused == m_mr_skip, "mr write refused only while memory is in reset");
                mrw_answer_refused = mrw_refused;
            end
            if (mrw_valid && mrw_ready && m_mr_skip)
                m_mr_busy = 1'b0;
            if (mrw_valid && mrw_ready && !m_mr_skip) begin
                check(m_epoch_held[m_epoch] == 0, "mr write completed with an old-epoch atomic held");
                m_rkey[mrw_index] = mrw_rkey; m_va[mrw_index] = mrw_va; m_length[mrw_index] = mrw_length;
                m_phys[mrw_index] = mrw_phys; m_access[mrw_index] = mrw_access; m_enable[mrw_index] = mrw_enable;
                m_gen[mrw_index] = m_gen[mrw_index] + 1'b1;
                m_epoch = ~m_epoch;
                check(m_mr_busy && m_step_at < cycle, "mr write completed after its generation step");
                m_mr_busy = 1'b0;
            end

            // generation steps; a duplicate whose cycle 12 meets one is counted here
            if (m_mr_busy && !m_mr_skip && cycle == m_step_at) begin
                m_gen_before[m_step_index] = m_gen_now[m_step_index];
                m_gen_now[m_step_index]    = m_gen_now[m_step_index] + 1'b1;
                m_step_cycle[m_step_index] = cycle;
                gen_entry = e_cmd[a12][`CMD_ENTRY];
                if (s_valid[a12] && e_cmd_valid[a12] && e_cmd[a12][`CMD_KIND] == `CMD_DUPLICATE
                    && gen_entry[`ENT_MR] == m_step_index)
                    race_seen[3] = race_seen[3] + 1;
            end
            if (!m_mr_busy && mrw_valid && cycle % 2 == 0 && cycle >= 256) begin
                m_mr_busy    = 1'b1;
                m_mr_skip    = !mem_live && fault != 25;
                m_step_at    = cycle + 4;
                m_step_index = mrw_index;
            end

            // header queue pops
            for (p = 0; p < 4; p = p + 1)
                if (hdr_valid_tb[p] && hdr_ready[p])
                    queue_head[p] = queue_head[p] + 1'b1;

            cycle = cycle + 1;
        end

    // executor: answers in order after a delay, credit back with the result
    reg res_ready_sampled;
    always @(posedge clk)
        res_ready_sampled <= res_valid && res_ready;

    always @(negedge clk)
        if (rst_n) begin
            atm_credit_return = 1'b0;
            if (res_valid && res_ready_sampled) begin
                res_valid = 1'b0;
                atm_credit_return = !(fault == 19 && exec_head == 0);
                exec_head = exec_head + 1;
                exec_wait = 0;
            end
            if (!res_valid && exec_head != exec_tail && !exec_hold) begin
                exec_wait = exec_wait + 1;
                if (exec_wait >= exec_delay) begin
                    res_valid = 1'b1;
                    res_qp    = exec_queue[exec_head % 64][`ATM_QP];
                    res_seq   = exec_queue[exec_head % 64][`ATM_SEQ];
                    res_epoch = exec_queue[exec_head % 64][`ATM_EPOCH];
                    res_poison = exec_head % 5 == 2;
                    exec_value = exec_value * 64'd6364136223846793005 + 64'd1442695040888963407;
                    res_data  = exec_value;
                end
            end
        end

    // generation copy, latency 2, checked while no mr write is in progress
    reg [7:0] gen_asked1, gen_asked2;
    reg       gen_quiet1, gen_quiet2;
    always @(posedge clk)
        if (rst_n) begin
            if (gen_quiet2 && !mrw_valid && cycle > 300)
                check(gen_value === m_gen[gen_asked2], "generation copy");
            gen_asked2 <= gen_asked1;
            gen_asked1 <= gen_index;
            gen_quiet2 <= gen_quiet1 && !mrw_valid;
            gen_quiet1 <= !mrw_valid;
        end

    always @(negedge clk)
        gen_index = $random;

    // host side
    task host_qp;
        input [2:0]  op;
        input [7:0]  qp_in;
        input [23:0] epsn;
        input [1:0]  port;
        begin
            @(negedge clk);
            qpc_op = op; qpc_qp = qp_in; qpc_epsn = epsn; qpc_port = port;
            @(negedge clk);
            qpc_valid = 1'b1;
            @(posedge clk);
            while (!qpc_ready) @(posedge clk);
            @(negedge clk);
            qpc_valid = 1'b0;
        end
    endtask

    task host_mr;
        input [7:0]  index;
        input        enable;
        input [31:0] rkey;
        input [63:0] va;
        input [31:0] length;
        input [31:0] phys;
        input [1:0]  access;
        begin
            @(negedge clk);
            mrw_valid = 1'b1; mrw_index = index; mrw_enable = enable; mrw_rkey = rkey;
            mrw_va = va; mrw_length = length; mrw_phys = phys; mrw_access = access;
            @(posedge clk);
            while (!mrw_ready) @(posedge clk);
            @(negedge clk);
            mrw_valid = 1'b0;
        end
    endtask

    task scheduler_error;
        input [7:0] qp_in;
        begin
            @(negedge clk);
            qerr_valid = 1'b1; qerr_qp = qp_in;
            @(posedge clk);
            while (!qerr_ready) @(posedge clk);
            @(negedge clk);
            qerr_valid = 1'b0;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    // wait for the queues and the pipeline to drain
    task drain;
        begin
            @(negedge clk);
            while (queue_head[0] != queue_tail[0] || queue_head[1] != queue_tail[1]
                   || queue_head[2] != queue_tail[2] || queue_head[3] != queue_tail[3]
                   || cycle - last_any_accept < 16)
                @(negedge clk);
        end
    endtask

    task drain_executor;
        begin
            while (exec_head != exec_tail || res_valid) @(negedge clk);
            idle(2);
        end
    endtask

    task descriptor;
        input [7:0] qp_in;
        input [2:0] slot_in;
        begin
            @(negedge clk);
            drd_valid = 1'b1; drd_qp = qp_in; drd_slot = slot_in;
            @(posedge clk);
            while (!drd_ready) @(posedge clk);
            @(negedge clk);
            drd_valid = 1'b0;
        end
    endtask

    task read_header;
        input [1:0]  port;
        input [7:0]  qp_in;
        input [23:0] psn_in;
        input [63:0] va;
        input [31:0] rkey;
        input [31:0] len;
        begin
            send(port, header(`KIND_READ, qp_in, psn_in, va, rkey, len, 64'd0, 64'd0, port));
        end
    endtask

    task fadd_header;
        input [1:0]  port;
        input [7:0]  qp_in;
        input [23:0] psn_in;
        input [63:0] va;
        input [31:0] rkey;
        input [63:0] add;
        begin
            send(port, header(`KIND_FETCH_ADD, qp_in, psn_in, va, rkey, 32'd8, add, 64'd0, port));
        end
    endtask

    task cas_header;
        input [1:0]  port;
        input [7:0]  qp_in;
        input [23:0] psn_in;
        input [63:0] va;
        input [31:0] rkey;
        input [63:0] swap;
        input [63:0] compare;
        begin
            send(port, header(`KIND_CMP_SWAP, qp_in, psn_in, va, rkey, 32'd8, swap, compare, port));
        end
    endtask

    // directed sequences
    integer n, r, q;
    reg [63:0] random;
    reg [23:0] base;
    integer seen_hit, seen_miss, seen_gap, seen_invalid, seen_access;

    initial begin
        fault = 0;
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        passed = 0; failed = 0; cycle = 0; failed_kinds = 0;
        rearm_interlocked = 0; rearm_held = 0; drd_held = 0; res_held = 0; qpc_state_tb = 0;
        collide_mode = 1'b0; collide_go = 1'b0; collide_qp = 0; collide_slot = 0; hold_section = 1'b0; credit_section = 1'b0;
        rst_n = 1'b0;
        qpc_valid = 0; qpc_op = 0; qpc_qp = 0; qpc_epsn = 0; qpc_port = 0;
        mem_live = 1; qpc_answer_refused = 0; mrw_answer_refused = 0; m_mr_skip = 0;
        mrw_valid = 0; mrw_index = 0; mrw_enable = 0; mrw_rkey = 0; mrw_va = 0; mrw_length = 0; mrw_phys = 0; mrw_access = 0;
        qerr_valid = 0; qerr_qp = 0;
        atm_credit_return = 0;
        res_valid = 0; res_qp = 0; res_seq = 0; res_epoch = 0; res_poison = 0; res_data = 0;
        drd_valid = 0; drd_qp = 0; drd_slot = 0;
        gen_index = 0; inject_single = 0; inject_double = 0;
        exec_head = 0; exec_tail = 0; exec_hold = 0; exec_delay = 6; exec_wait = 0;
        exec_value = 64'h1234_5678_9abc_def0;
        m_credits = CREDITS; m_epoch = 1'b0; m_epoch_held[0] = 0; m_epoch_held[1] = 0;
        m_mr_busy = 1'b0; m_step_at = 0; m_step_index = 0; dup_current = 0; dup_stale = 0;
        reads_hold = 1'b0; new_moved = 0; decide_cycle = 0;
        for (i = 0; i < 4; i = i + 1) race_seen[i] = 0;
        last_any_accept = -100;
        for (i = 0; i < 4; i = i + 1) begin queue_head[i] = 0; queue_tail[i] = 0; end
        for (i = 0; i < 256; i = i + 1) begin
            m_state[i] = QP_RESET; m_epsn[i] = 0; m_tail[i] = 0; m_filled[i] = 0; m_gap[i] = 0; m_port[i] = 0;
            m_rkey[i] = 0; m_va[i] = 0; m_length[i] = 0; m_phys[i] = 0; m_access[i] = 0; m_enable[i] = 0; m_gen[i] = 0;
            m_held[i] = 0; ans[i] = 0; last_accept[i] = -100;
            m_gen_now[i] = 0; m_gen_before[i] = 0; m_step_cycle[i] = -100;
        end
        for (i = 0; i < 2048; i = i + 1) begin m_entry[i] = 256'd0; m_flag[i] = 2'd0; end
        for (i = 0; i < 12; i = i + 1) m_count[i] = 0;
        for (i = 0; i < 32; i = i + 1) begin s_valid[i] = 0; d_valid[i] = 0; e_cmd_valid[i] = 0; e_atm_valid[i] = 0; end

        #55 rst_n = 1'b1;
        idle(270);

        // memory regions: mr 1 read and atomic, mr 2 read only, mr 3 disabled
        host_mr(8'd1, 1'b1, 32'h5a5a0001, 64'h0000_7f00_0000_0000, 32'h0010_0000, 32'h0020_0000, 2'b11);
        host_mr(8'd2, 1'b1, 32'h33330002, 64'h0000_0000_4000_0000, 32'h0000_4000, 32'h0040_0000, 2'b01);
        host_mr(8'd3, 1'b0, 32'h77770003, 64'h0000_0000_8000_0000, 32'h0001_0000, 32'h0050_0000, 2'b11);

        // new reads and ring contents (qp 1, port 0)
        host_qp(3'd1, 8'd1, 24'd100, 2'd0);
        read_header(0, 1, 24'd100, 64'h0000_7f00_0000_0100, 32'h5a5a0001, 32'd4096);
        read_header(0, 1, 24'd104, 64'h0000_7f00_0000_2000, 32'h5a5a0001, 32'd0);
        read_header(0, 1, 24'd105, 64'h0000_7f00_0000_3000, 32'h5a5a0001, 32'd1025);
        drain;
        descriptor(8'd1, 3'd0);
        descriptor(8'd1, 3'd1);
        descriptor(8'd1, 3'd2);
        idle(8);

        // duplicates: hit inside an entry, hit on the first psn, miss before the ring
        read_header(0, 1, 24'd102, 64'h0000_7f00_0000_0100, 32'h5a5a0001, 32'd4096);
        read_header(0, 1, 24'd105, 64'h0000_7f00_0000_3000, 32'h5a5a0001, 32'd1025);
        read_header(0, 1, 24'd99, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd1024);
        drain;

        // gaps: first naks with the epsn, later ones drop, a new request clears the flag
        read_header(0, 1, 24'd120, 64'h0000_7f00_0000_0100, 32'h5a5a0001, 32'd64);
        read_header(0, 1, 24'd121, 64'h0000_7f00_0000_0100, 32'h5a5a0001, 32'd64);
        read_header(0, 1, 24'd107, 64'h0000_7f00_0000_0100, 32'h5a5a0001, 32'd64);
        read_header(0, 1, 24'd130, 64'h0000_7f00_0000_0100, 32'h5a5a0001, 32'd64);
        drain;

        // descriptor read of the row that cycle 10 is writing
        collide_mode = fault != 18;
        read_header(0, 1, 24'd108, 64'h0000_7f00_0000_0100, 32'h5a5a0001, 32'd2000);
        if (collide_mode) begin
            wait (collide_go);
            collide_mode = 1'b0;
            @(negedge clk);
            drd_valid = 1'b1; drd_qp = collide_qp; drd_slot = collide_slot;
            @(posedge clk);
            while (!drd_ready) @(posedge clk);
            @(negedge clk);
            drd_valid = 1'b0; collide_go = 1'b0;
        end
        drain;

        // atomics with the executor answering, then a duplicate returns the saved result
        host_qp(3'd1, 8'd2, 24'd0, 2'd1);
        fadd_header(1, 2, 24'd0, 64'h0000_7f00_0000_1000, 32'h5a5a0001, 64'd1);
        cas_header(1, 2, 24'd1, 64'h0000_7f00_0000_1008, 32'h5a5a0001, 64'd9, 64'd7);
        drain;
        drain_executor;
        fadd_header(1, 2, 24'd0, 64'h0000_7f00_0000_1000, 32'h5a5a0001, 64'd1);
        cas_header(1, 2, 24'd1, 64'h0000_7f00_0000_1008, 32'h5a5a0001, 64'd9, 64'd7);
        drain;
        descriptor(8'd2, 3'd0);
        idle(8);

        // access errors, each on its own qp
        host_qp(3'd1, 8'd3, 24'd0, 2'd2);
        read_header(2, 3, 24'd0, 64'h0000_7f00_0000_0000, 32'h5a5a0101, 32'd16);
        host_qp(3'd1, 8'd4, 24'd0, 2'd2);
        read_header(2, 4, 24'd0, 64'h0000_7f00_000f_ff00, 32'h5a5a0001, 32'd512);
        host_qp(3'd1, 8'd5, 24'd0, 2'd2);
        read_header(2, 5, 24'd0, 64'h0000_0000_8000_0000, 32'h77770003, 32'd16);
        host_qp(3'd1, 8'd6, 24'd0, 2'd2);
        fadd_header(2, 6, 24'd0, 64'h0000_0000_4000_0000, 32'h33330002, 64'd1);
        host_qp(3'd1, 8'd7, 24'd0, 2'd2);
        read_header(2, 7, 24'd0, 64'h0000_7eff_ffff_fff0, 32'h5a5a0001, 32'd16);
        drain;
        // a qp in error drops, and so does a header on the wrong port
        read_header(2, 3, 24'd1, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd16);
        read_header(3, 1, 24'd107, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd16);
        drain;

        // invalid requests: misaligned atomic, read of more than 65,535 packets
        host_qp(3'd1, 8'd8, 24'd0, 2'd3);
        fadd_header(3, 8, 24'd0, 64'h0000_7f00_0000_1004, 32'h5a5a0001, 64'd1);
        host_qp(3'd1, 8'd9, 24'd0, 2'd3);
        read_header(3, 9, 24'd0, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'h0400_0001);
        drain;
        drain_executor;

        // ring full after eight unanswered entries, then room once answered
        host_qp(3'd1, 8'd10, 24'hfffffc, 2'd0);
        for (n = 0; n < 9; n = n + 1)
            read_header(0, 10, 24'hfffffc + n * 2, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd2048);
        drain;
        host_qp(3'd1, 8'd11, 24'hfffff0, 2'd0);
        for (n = 0; n < 8; n = n + 1)
            read_header(0, 11, 24'hfffff0 + n * 4, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd4096);
        drain;
        ans[11] = 4'd3;
        for (n = 8; n < 11; n = n + 1)
            read_header(0, 11, 24'hfffff0 + n * 4, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd4096);
        // duplicates across the psn wrap: old entry evicted, live ones hit
        read_header(0, 11, 24'hfffff1, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd4096);
        read_header(0, 11, 24'h000003, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd4096);
        read_header(0, 11, 24'h00000c, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd4096);
        read_header(0, 11, 24'hfffffe, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd4096);
        drain;
        for (n = 0; n < 8; n = n + 1)
            descriptor(8'd11, n);
        idle(8);

        // full rate: four ports, different qps, one header every second cycle
        for (q = 20; q < 28; q = q + 1)
            host_qp(3'd1, q, 24'd1000, q % 4);
        for (n = 0; n < 4; n = n + 1)
            for (q = 20; q < 28; q = q + 1)
                read_header(q % 4, q, 24'd1000 + n, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd100);
        drain;

        // interlock: one qp back to back on two ports
        host_qp(3'd1, 8'd30, 24'd0, 2'd1);
        for (n = 0; n < 6; n = n + 1) begin
            read_header(1, 30, n, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd8);
            read_header(2, 30, n, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd8);
        end
        drain;

        // ecc: single error corrected and counted, double error excludes the entry
        host_qp(3'd1, 8'd40, 24'd500, 2'd0);
        inject_single = 8'h01;
        read_header(0, 40, 24'd500, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd8192);
        drain;
        inject_single = 8'h00; inject_double = 8'h02;
        read_header(0, 40, 24'd508, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd2048);
        drain;
        inject_double = 8'h00;
        read_header(0, 40, 24'd510, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd1024);
        read_header(0, 40, 24'd503, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd8192);
        read_header(0, 40, 24'd509, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd2048);
        read_header(0, 40, 24'd510, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd1024);
        drain;
        descriptor(8'd40, 3'd0);
        descriptor(8'd40, 3'd1);
        idle(8);

        // rearm racing a header: the header reads error state, the rearm waits behind it
        host_qp(3'd1, 8'd50, 24'd0, 2'd1);
        host_qp(3'd2, 8'd50, 24'd0, 2'd1);
        read_header(1, 50, 24'd0, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd64);
        idle(1);
        host_qp(3'd1, 8'd50, 24'd50, 2'd1);
        read_header(1, 50, 24'd50, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd64);
        drain;

        // rearm waits while the executor holds an atomic of the qp
        host_qp(3'd1, 8'd51, 24'd0, 2'd2);
        exec_hold = 1'b1;
        fadd_header(2, 51, 24'd0, 64'h0000_7f00_0000_2000, 32'h5a5a0001, 64'd5);
        drain;
        fork
            host_qp(3'd1, 8'd51, 24'd10, 2'd2);
            begin idle(40); exec_hold = 1'b0; end
        join
        drain_executor;

        // credits: atomics beyond the credits wait on their port while reads go on
        host_qp(3'd1, 8'd52, 24'd0, 2'd3);
        host_qp(3'd1, 8'd53, 24'd0, 2'd0);
        exec_hold = 1'b1;
        credit_section = 1'b1;
        for (n = 0; n < CREDITS + 2; n = n + 1)
            fadd_header(3, 52, n, 64'h0000_7f00_0000_3000 + 8 * n, 32'h5a5a0001, 64'd1);
        for (n = 0; n < 6; n = n + 1)
            read_header(0, 53, n, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd8);
        idle(150);
        check(queue_head[3] != queue_tail[3], "atomics held back without credit");
        check(queue_head[0] == queue_tail[0], "reads pass a port stalled on credit");
        credit_section = 1'b0;
        exec_hold = 1'b0;
        drain;
        drain_executor;
        ans[52] = 4'd6;

        // mr write waits for atomics of the old epoch, and the generation steps
        host_qp(3'd1, 8'd54, 24'd0, 2'd1);
        exec_hold = 1'b1;
        fadd_header(1, 54, 24'd0, 64'h0000_7f00_0000_4000, 32'h5a5a0001, 64'd3);
        drain;
        fork
            host_mr(8'd1, 1'b1, 32'h5a5a0001, 64'h0000_7f00_0000_0000, 32'h0010_0000, 32'h0060_0000, 2'b11);
            begin
                idle(30);
                check(!mrw_ready && mrw_valid, "mr write held while an old-epoch atomic is out");
                exec_hold = 1'b0;
            end
        join
        drain_executor;
        read_header(1, 54, 24'd1, 64'h0000_7f00_0000_0040, 32'h5a5a0001, 32'd64);
        drain;

        // mr write waits for the reads that the scheduler counted under the old epoch
        reads_hold = 1'b1;
        fork
            host_mr(8'd1, 1'b1, 32'h5a5a0001, 64'h0000_7f00_0000_0000, 32'h0010_0000, 32'h0060_0000, 2'b11);
            begin
                idle(30);
                check(!mrw_ready && mrw_valid, "mr write held while old-epoch reads are out");
                reads_hold = 1'b0;
            end
        join

        // while memory is in reset, a rearm that would wait for the executor and
        // an mr write are refused, and a rearm of a qp that holds nothing goes ahead
        host_qp(3'd1, 8'd57, 24'd0, 2'd2);
        host_qp(3'd1, 8'd58, 24'd0, 2'd3);
        exec_hold = 1'b1;
        fadd_header(2, 57, 24'd0, 64'h0000_7f00_0000_6000, 32'h5a5a0001, 64'd7);
        drain;
        mem_live = 1'b0;
        idle(4);
        fork
            host_qp(3'd1, 8'd57, 24'd20, 2'd2);
            begin
                idle(200);
                check(!qpc_valid && qpc_answer_refused, "rearm of a held qp refused while memory is in reset");
                exec_hold = 1'b0;
            end
        join
        exec_hold = 1'b1;
        host_qp(3'd1, 8'd58, 24'd30, 2'd3);
        check(!qpc_answer_refused, "rearm of a qp that holds nothing goes ahead while memory is in reset");
        host_mr(8'd1, 1'b1, 32'h5a5a0001, 64'h0000_7f00_0000_0000, 32'h0010_0000, 32'h0060_0000, 2'b11);
        check(mrw_answer_refused, "mr write refused while memory is in reset");
        mem_live = 1'b1;
        idle(4);
        exec_hold = 1'b0;
        drain_executor;
        host_mr(8'd1, 1'b1, 32'h5a5a0001, 64'h0000_7f00_0000_0000, 32'h0010_0000, 32'h0060_0000, 2'b11);
        check(!mrw_answer_refused, "mr write goes ahead once memory is out of reset");
        read_header(2, 57, 24'd1, 64'h0000_7f00_0000_0040, 32'h5a5a0001, 32'd64);
        read_header(3, 58, 24'd30, 64'h0000_7f00_0000_0040, 32'h5a5a0001, 32'd64);
        drain;

        // mr write racing a new read: the generation steps in cycles 0 to 14 of it
        host_qp(3'd1, 8'd56, 24'd0, 2'd1);
        for (n = 0; n < 8; n = n + 1) begin
            read_header(1, 56, 24'd0 + 2 * n, 64'h0000_0000_4000_0000, 32'h33330002, 32'd2048);
            idle(n);
            host_mr(8'd2, 1'b1, 32'h33330002, 64'h0000_0000_4000_0000, 32'h0000_4000, 32'h0040_0000, 2'b01);
            drain;
        end

        // mr write racing a duplicate: the generation steps in cycles 6 to 18 of it,
        // then a duplicate after the last write finds its entry stale
        host_qp(3'd1, 8'd55, 24'd0, 2'd1);
        for (n = 0; n < (fault == 23 ? 0 : 7); n = n + 1) begin
            read_header(1, 55, 2 * n, 64'h0000_0000_4000_0000, 32'h33330002, 32'd2048);
            drain;
            ans[55] = m_tail[55];
            read_header(1, 55, 2 * n + 1, 64'h0000_0000_4000_0000, 32'h33330002, 32'd2048);
            idle(2 * n);
            host_mr(8'd2, 1'b1, 32'h33330002, 64'h0000_0000_4000_0000, 32'h0000_4000, 32'h0040_0000, 2'b01);
            drain;
        end
        read_header(1, 55, 24'd1, 64'h0000_0000_4000_0000, 32'h33330002, 32'd2048);
        drain;

        // saved result racing a duplicate: the result lands in cycles 1 to 11
        host_qp(3'd1, 8'd60, 24'd0, 2'd2);
        for (n = 0; n < 12; n = n + 1) begin
            exec_hold = 1'b1;
            fadd_header(2, 60, n, 64'h0000_7f00_0000_5000, 32'h5a5a0001, 64'd1);
            drain;
            exec_delay = 1;
            fadd_header(2, 60, n, 64'h0000_7f00_0000_5000, 32'h5a5a0001, 64'd1);
            idle(n);
            exec_hold = 1'b0;
            drain;
            drain_executor;
            ans[60] = n + 1 - 7 > 0 ? n + 1 - 7 : 0;
        end
        exec_delay = 6;

        // result write held off by cycle 3 of the same qp
        exec_hold = 1'b1;
        fadd_header(2, 60, 12, 64'h0000_7f00_0000_5000, 32'h5a5a0001, 64'd1);
        drain;
        ans[60] = 4'd6;
        exec_delay = 0;
        for (n = 0; n < 6; n = n + 1)
            read_header(2, 60, 12, 64'h0000_7f00_0000_5000, 32'h5a5a0001, 32'd8);
        idle(3);
        hold_section = 1'b1;
        exec_hold = 1'b0;
        drain;
        drain_executor;
        hold_section = 1'b0;
        exec_delay = 6;

        // scheduler qp error and host reset
        scheduler_error(8'd20);
        host_qp(3'd3, 8'd21, 24'd0, 2'd0);
        host_qp(3'd0, 8'd22, 24'd0, 2'd0);
        read_header(0, 20, 24'd1004, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd100);
        read_header(1, 21, 24'd1004, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd100);
        read_header(2, 22, 24'd1004, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd100);
        drain;

        // random traffic: sixteen qps on four ports, duplicates, gaps, answers
        for (q = 100; q < 116; q = q + 1)
            host_qp(3'd1, q, (q * 24'h13579) & 24'hffffff, q % 4);
        for (n = 0; n < (fault == 18 ? 0 : 1200); n = n + 1) begin
            random = {$random, $random};
            q = 100 + random[3:0];
            r = random[7:4];
            if (r < 8) begin
                if (random[9:8] == 0)
                    fadd_header(q % 4, q, m_epsn[q], 64'h0000_7f00_0000_6000 + 8 * random[14:10], 32'h5a5a0001, 64'd1);
                else
                    read_header(q % 4, q, m_epsn[q] + (random[50:47] == 0 ? 20 : 0),
                                64'h0000_7f00_0000_0000 + random[30:16], 32'h5a5a0001, random[44:32] & 32'h1fff);
            end else if (r < 13)
                read_header(q % 4, q, m_epsn[q] - 1 - random[19:16] * 3, 64'h0000_7f00_0000_0000, 32'h5a5a0001, 32'd64);
            else if (ans[q] != m_tail[q])
                ans[q] = ans[q] + 1'b1;
            if (random[22:20] == 0) begin
                drd_valid = 1'b0;
                if (m_filled[q] != 0)
                    descriptor(q, (m_tail[q] - 1) & 7);
            end
            if (random[25:23] == 0)
                idle(random[29:26]);
            else
                @(negedge clk);
            if (m_state[q] == QP_ERROR)
                host_qp(3'd1, q, m_epsn[q], q % 4);
            while (queue_tail[0] - queue_head[0] > 8 || queue_tail[1] - queue_head[1] > 8
                   || queue_tail[2] - queue_head[2] > 8 || queue_tail[3] - queue_head[3] > 8)
                @(negedge clk);
        end
        drain;
        drain_executor;
        idle(20);

        // coverage of the decisions
        seen_hit = m_count[3]; seen_miss = m_count[4]; seen_gap = m_count[5];
        seen_invalid = m_count[7]; seen_access = m_count[8];
        check(seen_hit > 10 && seen_miss > 3 && seen_gap > 3 && seen_invalid > 2 && seen_access > 3 && m_count[6] > 0
              && m_count[2] > 5 && m_count[9] > 2 && m_count[10] > 0 && m_count[11] > 0, "every decision exercised");

        // counters 52 to 63
        for (i = 0; i < 12; i = i + 1) begin
            if (i == 0)
                check(counters[31:0] == m_count[0] + (fault == 13 ? 1 : 0), "counter");
            else
                check(counters[32*i +: 32] == m_count[i], "counter");
            if (counters[32*i +: 32] != m_count[i])
                $display("    counter %0d: %0d, expected %0d", 52 + i, counters[32*i +: 32], m_count[i]);
        end
        check(m_credits == CREDITS, "credits all returned");
        check(new_moved >= 2, "new reads racing an mr write refused");
        $display("%0d new reads saw their mr written in cycles 2 to 10", new_moved);
        check(race_seen[0] > 0 && race_seen[1] > 0 && race_seen[2] > 0 && race_seen[3] > 0
              && dup_current > 10 && dup_stale > 0, "every generation race exercised");
        $display("generation: steps in duplicate cycles 6, 8, 10 and 12 seen %0d, %0d, %0d, %0d; current %0d, stale %0d",
                 race_seen[0], race_seen[1], race_seen[2], race_seen[3], dup_current, dup_stale);
        check(rearm_interlocked > 0 && rearm_held > 0 && drd_held > 0 && res_held > 0, "every hold exercised");
        $display("holds: rearm behind interlock %0d, rearm behind executor %0d, descriptor %0d, result %0d",
                 rearm_interlocked, rearm_held, drd_held, res_held);

        $display("accepted %0d, new reads %0d, new atomics %0d, duplicates %0d/%0d, gap naks %0d/%0d, invalid %0d, access %0d, dropped %0d, ecc %0d/%0d",
                 m_count[0], m_count[1], m_count[2], m_count[3], m_count[4], m_count[5], m_count[6], m_count[7], m_count[8], m_count[9], m_count[10], m_count[11]);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    // header count for counter 52
    always @(posedge clk)
        if (rst_n)
            for (p = 0; p < 4; p = p + 1)
                if (hdr_valid_tb[p] && hdr_ready[p])
                    m_count[0] = m_count[0] + 1;

    initial begin
        #4_000_000;
        $display("validator_tb: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
