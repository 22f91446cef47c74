`timescale 1ns/1ps
`include "arouca_defs.vh"

module scheduler_tb;

`ifdef GEN_LATENCY
    localparam GEN_LAT = `GEN_LATENCY;
`else
    localparam GEN_LAT = 2;
`endif

    reg clk = 1'b0;
    always #10 clk = !clk;

    reg  rst_n = 1'b0;
    reg  [31:0] cyc = 32'd0;
    wire [31:0] next_cyc = cyc + 32'd1;
    always @(posedge clk) cyc <= rst_n ? cyc + 32'd1 : 32'd0;

    // fault selects one broken input, so each check can be seen to fail:
    //  1 connection MAC of qp 1      7 descriptor error not returned  13 slot kept after release
    //  2 entry address off by 16     8 extra rewinding duplicate      14 invalid NAK instead of sequence
    //  3 first row of every fetch    9 link held up on port 1         15 atomic result written early
    //    not recorded               10 fetch address misread          16 read in place of an atomic
    //  4 link down at a fast read   11 fetch beats misread            17 NAK in place of set error
    //  5 ans_qp off by one          12 fetch slot misread             18 one descriptor read uncounted
    //  6 MR generation unchanged                                      19 cycle-9 QP wrong once
    // 20 GEN_OK of duplicates       21 MR generation unchanged       24 atomic result not poisoned
    //    inverted                      after a cycle-12 rewind         25 list link injection single
    // 22 rearm names another qp      23 context row not damaged
    integer fault;
    initial if (!$value$plusargs("fault=%d", fault)) fault = 0;

    integer passed = 0;
    integer failed = 0;

    task check;
        input         ok;
        input [511:0] name;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t cycle %0d: %0s", $time, cyc, name);
            end
        end
    endtask

    // dut
    reg                  reg_phase = 1'b0;
    reg                  cmd_valid = 1'b0;
    reg  [`CMD_W-1:0]    cmd = {`CMD_W{1'b0}};
    reg  [7:0]           ans_qp = 8'd0;
    wire [3:0]           ans_ptr;
    reg                  done_valid = 1'b0;
    reg  [7:0]           done_qp = 8'd0;
    reg  [3:0]           done_seq = 4'd0;
    reg                  done_poison = 1'b0;
    wire                 drd_valid;
    reg                  drd_ready = 1'b0;
    wire [7:0]           drd_qp;
    wire [2:0]           drd_slot;
    reg                  drt_valid = 1'b0;
    reg  [`ENT_W-1:0]    drt_entry = {`ENT_W{1'b0}};
    reg                  drt_error = 1'b0;
    wire [7:0]           gen_index;
    wire [7:0]           gen_value;
    wire                 qerr_valid;
    reg                  qerr_ready = 1'b0;
    wire [7:0]           qerr_qp;
    reg                  conw_valid = 1'b0;
    wire                 conw_ready;
    reg  [7:0]           conw_qp = 8'd0;
    reg  [47:0]          conw_mac = 48'd0;
    reg  [31:0]          conw_ip = 32'd0;
    reg  [23:0]          conw_qpn = 24'd0;
    reg  [15:0]          conw_sport = 16'd0;
    wire [3:0]           pkt_valid;
    reg  [3:0]           pkt_ready = 4'b0000;
    wire [4*`PKT_W-1:0]  pkt;
    reg  [4*`SLOTS-1:0]  slot_release = {4*`SLOTS{1'b0}};
    reg  [3:0]           link_up = 4'b1111;
    reg  [3:0]           link_view = 4'b1111;
    wire                 fetch_valid;
    reg                  fetch_ready = 1'b0;
    wire [26:0]          fetch_addr;
    wire [5:0]           fetch_beats;
    wire [`TAG_W-1:0]    fetch_tag;
    wire                 ev_valid;
    wire [`TEV_W-1:0]    ev;
    wire [32*8-1:0]      counters;
    wire [31:0]          ecc_count;

    scheduler #(.GEN_LATENCY(GEN_LAT)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_phase    (reg_phase),
        .cmd_valid    (cmd_valid),
        .cmd          (cmd),
        .ans_qp       (ans_qp),
        .ans_ptr      (ans_ptr),
        .done_valid   (done_valid),
        .done_qp      (done_qp),
        .done_seq     (done_seq),
        .done_poison  (done_poison),
        .drd_valid    (drd_valid),
        .drd_ready    (drd_ready),
        .drd_qp       (drd_qp),
        .drd_slot     (drd_slot),
        .drt_valid    (drt_valid),
        .drt_entry    (drt_entry),
        .drt_error    (drt_error),
        .gen_index    (gen_index),
        .gen_value    (gen_value),
        .qerr_valid   (qerr_valid),
        .qerr_ready   (qerr_ready),
        .qerr_qp      (qerr_qp),
        .conw_valid   (conw_valid),
        .conw_ready   (conw_ready),
        .conw_qp      (conw_qp),
        .conw_mac     (conw_mac),
        .conw_ip      (conw_ip),
        .conw_qpn     (conw_qpn),
        .conw_sport   (conw_sport),
        .pkt_valid    (pkt_valid),
        .pkt_ready    (pkt_ready),
        .pkt          (pkt),
        .slot_release (slot_release),
        .link_up      (link_up),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (fetch_ready),
        .fetch_addr   (fetch_addr),
        .fetch_beats  (fetch_beats),
        .fetch_tag    (fetch_tag),
        .ret_valid    (1'b0),
        .ret_tag      ({`TAG_W{1'b0}}),
        .mr_epoch     (1'b0),
        .reads_epoch  (),
        .reads_drained(),
        .ev_valid     (ev_valid),
        .ev           (ev),
        .counters     (counters),
        .ecc_count    (ecc_count)
    );

    always @(posedge clk) reg_phase <= !reg_phase;

    // mr generations
    reg [7:0] gen_table [0:255];
    reg [7:0] gen_index_1 = 8'd0, gen_index_2 = 8'd0;
    always @(posedge clk) begin
        gen_index_1 <= gen_index;
        gen_index_2 <= gen_index_1;
    end
    assign gen_value = gen_table[(GEN_LAT == 0) ? gen_index : (GEN_LAT == 1) ? gen_index_1 : gen_index_2];

    // connection contents expected in every packet
    function [47:0] conn_mac;  input [7:0] qp; conn_mac  = {32'h02aa_0000, 8'h00, qp}; endfunction
    function [31:0] conn_ip;   input [7:0] qp; conn_ip   = {24'h0a0001, qp}; endfunction
    function [23:0] conn_qpn;  input [7:0] qp; conn_qpn  = {16'h0400, qp}; endfunction
    function [15:0] conn_sport; input [7:0] qp; conn_sport = {8'hc0, qp}; endfunction

    // ring model
    reg [255:0] ring     [0:2047];
    reg         ring_bad [0:2047];
    reg [3:0]   tail_seq [0:255];
    reg [3:0]   expect_ans [0:255];

    // expected packets per qp
    localparam QDEPTH = 128;
    reg [2:0]   exp_kind   [0:256*QDEPTH-1];
    reg [23:0]  exp_psn    [0:256*QDEPTH-1];
    reg [10:0]  exp_len    [0:256*QDEPTH-1];
    reg [26:0]  exp_start  [0:256*QDEPTH-1];
    reg [7:0]   exp_syn    [0:256*QDEPTH-1];
    reg [63:0]  exp_atomic [0:256*QDEPTH-1];
    integer     exp_rd [0:255];
    integer     seen_by_qp [0:255];
    integer     exp_wr [0:255];

    integer e_pkts = 0, e_rewinds = 0, e_drops = 0, e_opnak = 0, e_gen = 0, e_acknak = 0, e_atomic = 0;
    integer seen_pkts = 0, seen_ev_issue = 0, seen_ev_rewind = 0, seen_ev_drop = 0;

    task expect_packet;
        input [7:0]  qp;
        input [2:0]  kind;
        input [23:0] psn;
        input [10:0] len;
        input [26:0] start;
        input [7:0]  syn;
        input [63:0] atomic;
        integer slot;
        begin
            slot = qp * QDEPTH + (exp_wr[qp] % QDEPTH);
            exp_kind[slot]   = kind;
            exp_psn[slot]    = psn;
            exp_len[slot]    = len;
            exp_start[slot]  = start;
            exp_syn[slot]    = syn;
            exp_atomic[slot] = atomic;
            exp_wr[qp] = exp_wr[qp] + 1;
            e_pkts = e_pkts + 1;
            if (kind == `PKT_ACK) e_acknak = e_acknak + 1;
            if (kind == `PKT_ATOMIC_ACK) e_atomic = e_atomic + 1;
        end
    endtask

    task expect_read;
        input [7:0]  qp;
        input [23:0] psn;
        input [26:0] addr;
        input [31:0] len;
        input integer from;
        integer count, k;
        reg [2:0] kind;
        reg [10:0] plen;
        begin
            count = (len == 0) ? 1 : (len + 1023) / 1024;
            for (k = from; k < count; k = k + 1) begin
                kind = (count == 1) ? `PKT_READ_ONLY : (k == 0) ? `PKT_READ_FIRST :
                       (k == count - 1) ? `PKT_READ_LAST : `PKT_READ_MIDDLE;
                plen = (k == count - 1) ? len - 1024 * (count - 1) : 11'd1024;
                expect_packet(qp, kind, psn + k, plen, addr + 1024 * k, `SYN_ACK, 64'd0);
            end
        end
    endtask

    // command driver, cycle 9 address then cycle 11 command, both odd cycles
    reg [`CMD_W-1:0] cq      [0:63];
    reg [1:0]        cq_fast [0:63];
    integer          cq_rd = 0, cq_wr = 0;
    reg              staged = 1'b0;
    reg [`CMD_W-1:0] staged_cmd;
    reg [1:0]        staged_fast;
    integer          fast_cycle = -1;
    reg [1:0]        fast_port;
    reg              fast_pkt;
    integer          last_cmd_cycle = 0;

    always @(posedge clk) begin
        cmd_valid <= 1'b0;
        if (rst_n && next_cyc[0]) begin
            if (staged) begin
                cmd_valid      <= 1'b1;
                cmd            <= staged_cmd;
                staged         <= 1'b0;
                last_cmd_cycle <= next_cyc;
                if (staged_fast != 2'd0) begin
                    fast_cycle <= next_cyc;
                    fast_port  <= staged_cmd[`CMD_PORT];
                    fast_pkt   <= staged_fast == 2'd2;
                end
            end
            if (cq_rd != cq_wr) begin
                ans_qp      <= cq[cq_rd % 64][`CMD_QP] ^ ((fault == 19 && cq_rd == 3) ? 8'h80 : 8'h00);
                staged      <= 1'b1;
                staged_cmd  <= cq[cq_rd % 64];
                staged_fast <= cq_fast[cq_rd % 64];
                cq_rd       <= cq_rd + 1;
            end
        end
    end

    // the 12-cycle check: port clear in cycle 11, issue in cycle 12; an MR
    // named by bump_mr steps its generation right after that issue
    integer fast_checked = 0;
    integer bump_mr = -1;
    always @(posedge clk) begin
        if (fast_cycle >= 0 && cyc == fast_cycle) begin
            check(dut.port_clear[fast_port], "fast path: port_clear in cycle 11");
            fast_checked = fast_checked + 1;
        end
        if (fast_cycle >= 0 && cyc == fast_cycle + 1) begin
            if (bump_mr >= 0 && fault != 21)
                gen_table[bump_mr] = gen_table[bump_mr] + 8'd1;
            bump_mr = -1;
            if (fast_pkt)
                check(pkt_valid[fast_port], "fast path: pkt_valid in cycle 12");
            else
                check(fetch_valid && fetch_tag[`TAG_PORT] == fast_port && fetch_tag[`TAG_ROW] == 7'd0,
                      "fast path: first fetch in cycle 12");
        end
    end

    task send;
        input [2:0]   kind;
        input [7:0]   qp;
        input [1:0]   port;
        input [3:0]   seq;
        input [23:0]  psn;
        input [7:0]   syn;
        input [255:0] entry;
        input [1:0]   fast;
        reg [`CMD_W-1:0] c;
        begin
            c = {`CMD_W{1'b0}};
            c[`CMD_KIND]     = kind;
            c[`CMD_QP]       = qp;
            c[`CMD_PORT]     = port;
            c[`CMD_SEQ]      = seq;
            c[`CMD_PSN]      = psn;
            c[`CMD_SYNDROME] = syn;
            c[`CMD_ENTRY]    = entry;
            c[`CMD_GEN_OK]   = (kind == `CMD_NEW_READ || kind == `CMD_NEW_ATOMIC) ||
                               (kind == `CMD_DUPLICATE && (gen_table[entry[`ENT_MR]] == entry[`ENT_GEN]) != (fault == 20));
            cq[cq_wr % 64]      = c;
            cq_fast[cq_wr % 64] = fast;
            cq_wr = cq_wr + 1;
        end
    endtask

    function [255:0] make_entry;
        input [23:0] psn;
        input [1:0]  kind;
        input [26:0] addr;
        input [31:0] len;
        input [7:0]  mr;
        input [7:0]  gen;
        reg [255:0] e;
        begin
            e = 256'd0;
            e[`ENT_PSN]   = psn;
            e[`ENT_COUNT] = (kind != 2'd1 || len == 0) ? 16'd1 : (len + 1023) / 1024;
            e[`ENT_KIND]  = kind;
            e[`ENT_ADDR]  = {5'd0, addr};
            e[`ENT_LEN]   = len;
            e[`ENT_MR]    = mr;
            e[`ENT_GEN]   = gen;
            make_entry = e;
        end
    endfunction

    // new read as the validator would issue it
    task new_read;
        input [7:0]  qp;
        input [1:0]  port;
        input [23:0] psn;
        input [26:0] addr;
        input [31:0] len;
        input [7:0]  mr;
        input [1:0]  fast;
        reg [255:0] e;
        reg [3:0]   s;
        begin
            s = tail_seq[qp];
            e = make_entry(psn, 2'd1, addr, len, mr, gen_table[mr]);
            ring[qp * 8 + s[2:0]] = e;
            ring_bad[qp * 8 + s[2:0]] = 1'b0;
            tail_seq[qp] = s + 4'd1;
            if (fault == 2) e[`ENT_ADDR] = e[`ENT_ADDR] + 32'd16;
            send(`CMD_NEW_READ, qp, port, s, psn, 8'd0, e, fast);
        end
    endtask

    task new_atomic;
        input [7:0]  qp;
        input [1:0]  port;
        input [23:0] psn;
        input [26:0] addr;
        reg [255:0] e;
        reg [3:0]   s;
        begin
            s = tail_seq[qp];
            e = make_entry(psn, 2'd2, addr, 32'd8, 8'd0, gen_table[0]);
            ring[qp * 8 + s[2:0]] = e;
            ring_bad[qp * 8 + s[2:0]] = 1'b0;
            tail_seq[qp] = s + 4'd1;
            send(`CMD_NEW_ATOMIC, qp, port, s, psn, 8'd0, e, 2'd0);
        end
    endtask

    task duplicate;
        input [7:0]  qp;
        input [1:0]  port;
        input [3:0]  seq;
        input [23:0] psn;
        input [1:0]  fast;
        begin
            send(`CMD_DUPLICATE, qp, port, seq, psn, 8'd0, ring[qp * 8 + seq[2:0]], fast);
        end
    endtask

    task wait_cycles;
        input integer n;
        integer k;
        begin
            for (k = 0; k < n; k = k + 1) @(posedge clk);
        end
    endtask

    task wait_commands;
        begin
            while (cq_rd != cq_wr || staged) @(posedge clk);
            wait_cycles(2);
        end
    endtask

    // descriptor port, served on even cycles with the ring's four-cycle latency
    integer     drt_at = -1;
    reg [255:0] drt_hold;
    reg         drt_hold_bad;
    integer     drd_seen = 0;

    always @(posedge clk) begin
        drd_ready <= rst_n && !next_cyc[0];
        drt_valid <= 1'b0;
        if (drd_valid && drd_ready) begin
            drd_seen     <= drd_seen + ((fault == 18 && drd_seen == 2) ? 0 : 1);
            drt_at       <= cyc + 4;
            drt_hold     <= ring[drd_qp * 8 + drd_slot];
            drt_hold_bad <= ring_bad[drd_qp * 8 + drd_slot] && fault != 7;
        end
        if (drt_at >= 0 && next_cyc == drt_at) begin
            drt_valid <= 1'b1;
            drt_entry <= drt_hold;
            drt_error <= drt_hold_bad;
            drt_at    <= -1;
        end
    end

    // qp errors
    reg [7:0] qerr_log [0:15];
    integer   qerr_count = 0;
    reg qerr_hold = 1'b0;
    always @(posedge clk) begin
        qerr_ready <= !qerr_hold && $random % 3 != 0;
        if (qerr_valid && qerr_ready) begin
            qerr_log[qerr_count % 16] <= qerr_qp;
            qerr_count <= qerr_count + 1;
        end
    end

    // builder model
    reg  [3:0]   stall = 4'b0000;
    reg          slot_used  [0:27];
    reg          slot_pkt   [0:27];
    reg  [26:0]  slot_start [0:27];
    reg  [6:0]   slot_beats [0:27];
    reg  [127:0] slot_rows  [0:27];
    reg          slot_based [0:27];
    reg  [26:0]  slot_base  [0:27];
    integer      slot_timer [0:27];
    integer      fetch_cover_errors = 0;
    reg  [`PKT_W-1:0] p;
    integer      q, idx, s_id, b, r;
    reg  [11:0]  span;
    reg  [26:0]  seen_addr;
    reg  [5:0]   seen_beats;
    reg  [`TAG_W-1:0] seen_tag;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1)
            pkt_ready[b] <= !stall[b] && ($random % 4 != 0);
        slot_release <= {4*`SLOTS{1'b0}};

        for (b = 0; b < 4; b = b + 1) begin
            if (pkt_valid[b] && pkt_ready[b]) begin
                p   = pkt[b*`PKT_W +: `PKT_W];
                q   = p[`PKT_QP];
                seen_pkts = seen_pkts + 1;
                seen_by_qp[q] = seen_by_qp[q] + 1;
                check(link_view[b], "no packet on a port whose link is down");
                if (exp_rd[q] == exp_wr[q]) begin
                    check(1'b0, "unexpected packet");
                    $display("     qp %0d kind %0d psn %0d len %0d", q, p[`PKT_KIND], p[`PKT_PSN], p[`PKT_LEN]);
                end else begin
                    idx = q * QDEPTH + (exp_rd[q] % QDEPTH);
                    exp_rd[q] = exp_rd[q] + 1;
                    check(p[`PKT_KIND] == exp_kind[idx] && p[`PKT_PSN] == exp_psn[idx] &&
                          p[`PKT_LEN] == exp_len[idx] && p[`PKT_SYNDROME] == exp_syn[idx] &&
                          p[`PKT_MSN] == 24'd0 && p[`PKT_ATOMIC] == exp_atomic[idx] &&
                          p[`PKT_OFFSET] == (exp_kind[idx] <= `PKT_READ_ONLY ? exp_start[idx][3:0] : 4'd0),
                          "packet command fields");
                    check(p[`PKT_DMAC] == conn_mac(q) && p[`PKT_DIP] == conn_ip(q) &&
                          p[`PKT_DQPN] == conn_qpn(q) && p[`PKT_SPORT] == conn_sport(q),
                          "packet connection fields");
                    if (p[`PKT_KIND] != exp_kind[idx] || p[`PKT_PSN] != exp_psn[idx] || p[`PKT_LEN] != exp_len[idx] ||
                        p[`PKT_SYNDROME] != exp_syn[idx] || p[`PKT_ATOMIC] != exp_atomic[idx])
                        $display("     qp %0d got kind %0d psn %0d len %0d syn %h, expected kind %0d psn %0d len %0d syn %h",
                                 q, p[`PKT_KIND], p[`PKT_PSN], p[`PKT_LEN], p[`PKT_SYNDROME],
                                 exp_kind[idx], exp_psn[idx], exp_len[idx], exp_syn[idx]);
                    if (p[`PKT_KIND] <= `PKT_READ_ONLY) begin
                        s_id = b * 7 + p[`PKT_SLOT];
                        check(!slot_pkt[s_id], "read packet names a slot without a packet");
                        slot_used[s_id]  = 1'b1;
                        slot_pkt[s_id]   = 1'b1;
                        slot_start[s_id] = exp_start[idx];
                        span = exp_start[idx][3:0] + exp_len[idx] + 12'd15;
                        slot_beats[s_id] = (exp_len[idx] == 0) ? 7'd0 : span[10:4];
                        if (slot_based[s_id])
                            check(slot_base[s_id] == {exp_start[idx][26:4], 4'd0},
                                  "fetch address matches slot row");
                    end
                end
            end
        end

        // fetch requests
        fetch_ready <= ($random % 3) != 0;
        seen_addr  = fetch_addr | ((fault == 10) ? 27'h8 : 27'h0);
        seen_beats = fetch_beats + ((fault == 11) ? 6'd1 : 6'd0);
        seen_tag   = fetch_tag | ((fault == 12) ? {2'b00, 3'b111, 7'd0} : {`TAG_W{1'b0}});
        if (fetch_valid && fetch_ready) begin
            s_id = seen_tag[`TAG_PORT] * 7 + seen_tag[`TAG_SLOT];
            check(seen_beats >= 6'd1 && seen_beats <= 6'd32 && seen_addr[3:0] == 4'd0,
                  "fetch request size and alignment");
            check({1'b0, seen_addr[8:4]} + {1'b0, seen_beats} <= 7'd32,
                  "fetch request stays inside one 512-byte stripe");
            check(seen_tag[`TAG_SLOT] != 3'd7 && seen_tag[`TAG_ROW] + seen_beats <= 7'd65,
                  "fetch tag slot and rows in range");
            slot_used[s_id] = 1'b1;
            for (r = 0; r < seen_beats; r = r + 1) begin
                if (slot_rows[s_id][seen_tag[`TAG_ROW] + r]) fetch_cover_errors = fetch_cover_errors + 1;
                if (!(fault == 3 && r == 0))
                    slot_rows[s_id][seen_tag[`TAG_ROW] + r] = 1'b1;
            end
            if (slot_pkt[s_id])
                check(seen_addr == {slot_start[s_id][26:4], 4'd0} + 16 * seen_tag[`TAG_ROW],
                      "fetch address matches slot row");
            else if (slot_based[s_id])
                check(seen_addr == slot_base[s_id] + 16 * seen_tag[`TAG_ROW],
                      "fetch address matches slot row");
            else begin
                slot_based[s_id] = 1'b1;
                slot_base[s_id]  = seen_addr - 16 * seen_tag[`TAG_ROW];
            end
        end

        // release a slot once its packet and every row have been seen
        for (s_id = 0; s_id < 28; s_id = s_id + 1) begin
            if (slot_used[s_id] && slot_pkt[s_id] && slot_timer[s_id] < 0 &&
                slot_rows[s_id] == ((128'd1 << slot_beats[s_id]) - 128'd1))
                slot_timer[s_id] = 6 + ($random & 15);
            if (slot_timer[s_id] == 0) begin
                slot_release[s_id] <= 1'b1;
                slot_used[s_id]  = 1'b0;
                slot_pkt[s_id]   = fault == 13;
                slot_rows[s_id]  = 128'd0;
                slot_based[s_id] = 1'b0;
                slot_timer[s_id] = -1;
            end else if (slot_timer[s_id] > 0) begin
                slot_timer[s_id] = slot_timer[s_id] - 1;
            end
        end
    end

    // trace events
    always @(posedge clk)
        if (ev_valid) begin
            if (ev[`TEV_CODE] >= 8'h20 && ev[`TEV_CODE] <= 8'h25) seen_ev_issue  = seen_ev_issue + 1;
            if (ev[`TEV_CODE] == 8'h30)                          seen_ev_rewind = seen_ev_rewind + 1;
            if (ev[`TEV_CODE] == 8'h31)                          seen_ev_drop   = seen_ev_drop + 1;
        end

    // wait until every expected packet has been seen
    task drain;
        input integer limit;
        integer k, n, left;
        begin
            n = 0;
            left = 1;
            while (left != 0 && n < limit) begin
                @(posedge clk);
                n = n + 1;
                left = 0;
                for (k = 0; k < 256; k = k + 1)
                    if (exp_rd[k] != exp_wr[k]) left = left + 1;
            end
            wait_cycles(40);
            check(left == 0, "every expected packet sent");
            if (left != 0)
                for (k = 0; k < 256; k = k + 1)
                    if (exp_rd[k] != exp_wr[k])
                        $display("     qp %0d waits for %0d packets, next psn %0d", k, exp_wr[k] - exp_rd[k],
                                 exp_psn[k * QDEPTH + exp_rd[k] % QDEPTH]);
        end
    endtask

    task write_connection;
        input [7:0] qp;
        begin
            @(posedge clk);
            while (!reg_phase) @(posedge clk);
            conw_valid <= 1'b1;
            conw_qp    <= qp;
            conw_mac   <= conn_mac(qp) ^ ((fault == 1 && qp == 8'd1) ? 48'h1 : 48'h0);
            conw_ip    <= conn_ip(qp);
            conw_qpn   <= conn_qpn(qp);
            conw_sport <= conn_sport(qp);
            @(posedge clk);
            while (!(conw_valid && conw_ready)) @(posedge clk);
            conw_valid <= 1'b0;
        end
    endtask

    task done_notify;
        input [7:0] qp;
        input [3:0] seq;
        input       poison;
        begin
            @(posedge clk);
            while (!next_cyc[0]) @(posedge clk);
            done_valid  <= 1'b1;
            done_poison <= poison;
            done_qp     <= qp;
            done_seq    <= seq;
            @(posedge clk);
            done_valid  <= 1'b0;
            done_poison <= 1'b0;
        end
    endtask

    task atomic_done;
        input [7:0]  qp;
        input [3:0]  seq;
        input [63:0] result;
        begin
            ring[qp * 8 + seq[2:0]][`ENT_RESULT] = result;
            done_notify(qp, seq, 1'b0);
        end
    endtask

    // a double error on the next write of a context row, a connection row or
    // a list link. The port is forced to zero before the release, because a
    // constant-tied port keeps its forced value after a release in Verilator.
    task damage_context;
        input [7:0] qp;
        input [1:0] words;
        begin
            @(negedge clk);
            while (!(dut.u_context.we && dut.u_context.waddr == qp)) @(negedge clk);
            if (fault != 23) force dut.u_context.inject_double = words;
            @(posedge clk);
            #1 force dut.u_context.inject_double = 2'b00;
            release dut.u_context.inject_double;
        end
    endtask

    task damage_connection;
        input [7:0] qp;
        begin
            @(negedge clk);
            while (!(dut.u_connection.we && dut.u_connection.waddr == qp)) @(negedge clk);
            force dut.u_connection.inject_double = 2'b01;
            while (dut.u_connection.we && dut.u_connection.waddr == qp) @(negedge clk);
            force dut.u_connection.inject_double = 2'b00;
            release dut.u_connection.inject_double;
        end
    endtask

    task damage_link;
        begin
            @(negedge clk);
            while (!dut.u_lists.u_next.we) @(negedge clk);
            if (fault == 25) force dut.u_lists.u_next.inject_single = 1'b1;
            else             force dut.u_lists.u_next.inject_double = 1'b1;
            @(posedge clk);
            #1 force dut.u_lists.u_next.inject_single = 1'b0;
            force dut.u_lists.u_next.inject_double = 1'b0;
            release dut.u_lists.u_next.inject_single;
            release dut.u_lists.u_next.inject_double;
        end
    endtask

    task check_counter;
        input integer index;
        input integer value;
        input [511:0] name;
        begin
            check(counters[32*(index-64) +: 32] == value, name);
            if (counters[32*(index-64) +: 32] != value)
                $display("     counter %0d is %0d, expected %0d", index, counters[32*(index-64) +: 32], value);
        end
    endtask

    integer i, j;
    reg [3:0] s0, s1;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            gen_table[i]  = i[7:0] ^ 8'h5a;
            tail_seq[i]   = 4'd0;
            expect_ans[i] = 4'd0;
            exp_rd[i]     = 0;
            exp_wr[i]     = 0;
            seen_by_qp[i] = 0;
        end
        for (i = 0; i < 2048; i = i + 1) begin
            ring[i]     = 256'd0;
            ring_bad[i] = 1'b0;
        end
        for (i = 0; i < 28; i = i + 1) begin
            slot_used[i]  = 1'b0;
            slot_pkt[i]   = 1'b0;
            slot_rows[i]  = 128'd0;
            slot_based[i] = 1'b0;
            slot_timer[i] = -1;
        end

        wait_cycles(3);
        rst_n <= 1'b1;
        wait_cycles(270);
        for (i = 0; i < 16; i = i + 1)
            write_connection(i[7:0]);
        write_connection(8'd40);
        write_connection(8'd41);

        // segmentation of unaligned packets across stripes, every one on the fast path
        if (fault == 4) link_up[0] = 1'b0;
        new_read(8'd1, 2'd0, 24'd100, 27'h00001f8, 32'd3000, 8'd3, 2'd1);
        expect_read(8'd1, 24'd100, 27'h00001f8, 32'd3000, 0);
        wait_commands;
        link_up[0] = 1'b1;
        drain(3000);
        new_read(8'd1, 2'd0, 24'd103, 27'h00001ff, 32'd1024, 8'd3, 2'd1);
        expect_read(8'd1, 24'd103, 27'h00001ff, 32'd1024, 0);
        wait_commands;
        drain(3000);
        new_read(8'd1, 2'd0, 24'd104, 27'h0003403, 32'd1, 8'd3, 2'd1);
        expect_read(8'd1, 24'd104, 27'h0003403, 32'd1, 0);
        wait_commands;
        drain(3000);
        new_read(8'd1, 2'd0, 24'd105, 27'h0005000, 32'd0, 8'd3, 2'd0);
        expect_read(8'd1, 24'd105, 27'h0005000, 32'd0, 0);
        wait_commands;
        drain(3000);
        new_read(8'd1, 2'd0, 24'd106, 27'h6fffc10, 32'd5000, 8'd3, 2'd1);
        expect_read(8'd1, 24'd106, 27'h6fffc10, 32'd5000, 0);
        wait_commands;
        drain(6000);
        check_answered(8'd1, 4'd5, "answered-once pointer after five reads");

        // two qps of one port interleave, and a third on another port
        new_read(8'd2, 2'd1, 24'd500, 27'h0010000, 32'd4096, 8'd3, 2'd1);
        new_read(8'd3, 2'd1, 24'd900, 27'h0020010, 32'd4000, 8'd3, 2'd0);
        new_read(8'd2, 2'd1, 24'd504, 27'h0030000, 32'd100, 8'd3, 2'd0);
        new_read(8'd14, 2'd3, 24'd10, 27'h0040000, 32'd2048, 8'd3, 2'd1);
        expect_read(8'd2, 24'd500, 27'h0010000, 32'd4096, 0);
        expect_read(8'd3, 24'd900, 27'h0020010, 32'd4000, 0);
        expect_read(8'd2, 24'd504, 27'h0030000, 32'd100, 0);
        expect_read(8'd14, 24'd10, 27'h0040000, 32'd2048, 0);
        wait_commands;
        drain(6000);

        // go-back-N: three reads answered, then a duplicate inside the first
        new_read(8'd4, 2'd2, 24'd200, 27'h0050000, 32'd2048, 8'd3, 2'd1);
        new_read(8'd4, 2'd2, 24'd202, 27'h0051000, 32'd1000, 8'd3, 2'd0);
        new_read(8'd4, 2'd2, 24'd203, 27'h0052000, 32'd3072, 8'd3, 2'd0);
        expect_read(8'd4, 24'd200, 27'h0050000, 32'd2048, 0);
        expect_read(8'd4, 24'd202, 27'h0051000, 32'd1000, 0);
        expect_read(8'd4, 24'd203, 27'h0052000, 32'd3072, 0);
        wait_commands;
        drain(6000);
        duplicate(8'd4, 2'd2, 4'd0, 24'd201, 2'd1);
        e_rewinds = e_rewinds + 1;
        expect_read(8'd4, 24'd200, 27'h0050000, 32'd2048, 1);
        expect_read(8'd4, 24'd202, 27'h0051000, 32'd1000, 0);
        expect_read(8'd4, 24'd203, 27'h0052000, 32'd3072, 0);
        wait_commands;
        drain(6000);
        if (fault == 8) begin
            duplicate(8'd4, 2'd2, 4'd2, 24'd205, 2'd0);
            wait_commands;
            drain(2000);
        end

        // a duplicate at or after the cursor is dropped while the port stalls
        stall[2] = 1'b1;
        duplicate(8'd4, 2'd2, 4'd0, 24'd200, 2'd1);
        e_rewinds = e_rewinds + 1;
        wait_commands;
        wait_cycles(30);
        duplicate(8'd4, 2'd2, 4'd2, 24'd204, 2'd0);
        e_drops = e_drops + 1;
        duplicate(8'd4, 2'd2, 4'd1, 24'd202, 2'd0);
        e_drops = e_drops + 1;
        wait_commands;
        expect_read(8'd4, 24'd200, 27'h0050000, 32'd2048, 0);
        expect_read(8'd4, 24'd202, 27'h0051000, 32'd1000, 0);
        expect_read(8'd4, 24'd203, 27'h0052000, 32'd3072, 0);
        stall[2] = 1'b0;
        drain(6000);

        // a nak waits behind the answers accepted before it
        stall[3] = 1'b1;
        new_read(8'd5, 2'd3, 24'd300, 27'h0060000, 32'd5120, 8'd3, 2'd1);
        send(`CMD_NAK, 8'd5, 2'd3, 4'd0, 24'd305, `SYN_PSN_SEQ, 256'd0, 2'd0);
        expect_read(8'd5, 24'd300, 27'h0060000, 32'd5120, 0);
        expect_packet(8'd5, `PKT_ACK, 24'd305, 11'd0, 27'd0, `SYN_PSN_SEQ, 64'd0);
        wait_commands;
        wait_cycles(20);
        stall[3] = 1'b0;
        drain(6000);

        // a new request clears a pending sequence error nak
        stall[3] = 1'b1;
        new_read(8'd5, 2'd3, 24'd310, 27'h0061000, 32'd16384, 8'd3, 2'd1);
        send(`CMD_NAK, 8'd5, 2'd3, 4'd0, 24'd326, (fault == 14) ? `SYN_INVALID : `SYN_PSN_SEQ, 256'd0, 2'd0);
        new_read(8'd5, 2'd3, 24'd326, 27'h0066000, 32'd1024, 8'd3, 2'd0);
        new_read(8'd5, 2'd3, 24'd327, 27'h0067000, 32'd1024, 8'd3, 2'd0);
        expect_read(8'd5, 24'd310, 27'h0061000, 32'd16384, 0);
        expect_read(8'd5, 24'd326, 27'h0066000, 32'd1024, 0);
        expect_read(8'd5, 24'd327, 27'h0067000, 32'd1024, 0);
        wait_commands;
        wait_cycles(20);
        stall[3] = 1'b0;
        drain(6000);

        // a nak on an idle qp goes out in cycle 12
        send(`CMD_NAK, 8'd6, 2'd0, 4'd0, 24'd77, `SYN_PSN_SEQ, 256'd0, 2'd2);
        expect_packet(8'd6, `PKT_ACK, 24'd77, 11'd0, 27'd0, `SYN_PSN_SEQ, 64'd0);
        wait_commands;
        drain(2000);

        // descriptor double error on the second entry
        stall[1] = 1'b1;
        new_read(8'd7, 2'd1, 24'd700, 27'h0070000, 32'd2048, 8'd3, 2'd1);
        new_read(8'd7, 2'd1, 24'd702, 27'h0071000, 32'd1024, 8'd3, 2'd0);
        ring_bad[7 * 8 + 1] = 1'b1;
        expect_read(8'd7, 24'd700, 27'h0070000, 32'd2048, 0);
        expect_packet(8'd7, `PKT_ACK, 24'd702, 11'd0, 27'd0, `SYN_OPERATIONAL, 64'd0);
        e_opnak = e_opnak + 1;
        wait_commands;
        wait_cycles(10);
        stall[1] = 1'b0;
        drain(4000);
        check(qerr_count == 1 && qerr_log[0] == 8'd7, "descriptor double error reports the qp");

        // mr generation change between a read and its duplicate, a NAK in cycle 12
        new_read(8'd8, 2'd2, 24'd800, 27'h0080000, 32'd2048, 8'd9, 2'd1);
        expect_read(8'd8, 24'd800, 27'h0080000, 32'd2048, 0);
        wait_commands;
        drain(4000);
        if (fault != 6) gen_table[9] = gen_table[9] + 8'd1;
        duplicate(8'd8, 2'd2, 4'd0, 24'd801, 2'd2);
        e_rewinds = e_rewinds + 1;
        expect_packet(8'd8, `PKT_ACK, 24'd801, 11'd0, 27'd0, `SYN_ACCESS, 64'd0);
        e_gen = e_gen + 1;
        wait_commands;
        drain(2000);
        check(qerr_count == 2 && qerr_log[1] == 8'd8, "mr generation change reports the qp");

        // a rewind issued in cycle 12 on GEN_OK, and a generation change before its next packet
        new_read(8'd0, 2'd2, 24'd50, 27'h0180000, 32'd3072, 8'd10, 2'd1);
        expect_read(8'd0, 24'd50, 27'h0180000, 32'd3072, 0);
        wait_commands;
        drain(4000);
        bump_mr = 10;
        duplicate(8'd0, 2'd2, 4'd0, 24'd50, 2'd1);
        e_rewinds = e_rewinds + 1;
        expect_packet(8'd0, `PKT_READ_FIRST, 24'd50, 11'd1024, 27'h0180000, `SYN_ACK, 64'd0);
        expect_packet(8'd0, `PKT_ACK, 24'd51, 11'd0, 27'd0, `SYN_ACCESS, 64'd0);
        e_gen = e_gen + 1;
        wait_commands;
        drain(2000);
        check(qerr_count == 3 && qerr_log[2] == 8'd0, "generation change before a later packet reports the qp");

        // atomic: answered once its result is valid, replayed from the ring
        new_atomic(8'd9, 2'd3, 24'd900, 27'h0090008);
        wait_commands;
        if (fault == 15) atomic_done(8'd9, 4'd0, 64'h0123_4567_89ab_cdef);
        wait_cycles(40);
        check(seen_by_qp[9] == 0, "no atomic acknowledge before the result");
        expect_packet(8'd9, `PKT_ATOMIC_ACK, 24'd900, 11'd0, 27'd0, `SYN_ACK, 64'h0123_4567_89ab_cdef);
        atomic_done(8'd9, 4'd0, 64'h0123_4567_89ab_cdef);
        drain(2000);
        duplicate(8'd9, 2'd3, 4'd0, 24'd900, 2'd2);
        e_rewinds = e_rewinds + 1;
        expect_packet(8'd9, `PKT_ATOMIC_ACK, 24'd900, 11'd0, 27'd0, `SYN_ACK, 64'h0123_4567_89ab_cdef);
        wait_commands;
        drain(2000);

        // a read behind an atomic waits for the result
        if (fault == 16)
            new_read(8'd9, 2'd3, 24'd901, 27'h0090010, 32'd8, 8'd3, 2'd0);
        else
            new_atomic(8'd9, 2'd3, 24'd901, 27'h0090010);
        new_read(8'd9, 2'd3, 24'd902, 27'h0091000, 32'd1024, 8'd3, 2'd0);
        wait_commands;
        wait_cycles(30);
        duplicate(8'd9, 2'd3, 4'd1, 24'd901, 2'd0);
        e_drops = e_drops + 1;
        wait_commands;
        wait_cycles(30);
        check(seen_by_qp[9] == 2, "read waits behind an unanswered atomic");
        expect_packet(8'd9, `PKT_ATOMIC_ACK, 24'd901, 11'd0, 27'd0, `SYN_ACK, 64'h5555);
        expect_read(8'd9, 24'd902, 27'h0091000, 32'd1024, 0);
        atomic_done(8'd9, 4'd1, 64'h5555);
        drain(2000);

        // link down holds the port, the other ports go on
        link_view[1] = 1'b0;
        link_up[1] = fault == 9;
        new_read(8'd10, 2'd1, 24'd1000, 27'h00a0000, 32'd3000, 8'd3, 2'd0);
        new_read(8'd11, 2'd0, 24'd1100, 27'h00b0000, 32'd2000, 8'd3, 2'd1);
        expect_read(8'd11, 24'd1100, 27'h00b0000, 32'd2000, 0);
        wait_commands;
        drain(4000);
        check(seen_by_qp[10] == 0, "no packet while the link is down");
        expect_read(8'd10, 24'd1000, 27'h00a0000, 32'd3000, 0);
        link_up[1] = 1'b1;
        link_view[1] = 1'b1;
        drain(4000);

        // the entry under the cursor is overwritten by a new request
        for (i = 0; i < 8; i = i + 1) begin
            new_read(8'd12, 2'd0, 24'd1200 + i, 27'h00c0000 + 27'h100 * i, 32'd64, 8'd3, 2'd0);
            expect_read(8'd12, 24'd1200 + i, 27'h00c0000 + 27'h100 * i, 32'd64, 0);
            wait_commands;
            drain(2000);
        end
        check_answered(8'd12, 4'd8, "answered-once pointer after eight entries");
        link_up[0] = 1'b0;
        link_view[0] = 1'b0;
        duplicate(8'd12, 2'd0, 4'd0, 24'd1200, 2'd0);
        e_rewinds = e_rewinds + 1;
        new_read(8'd12, 2'd0, 24'd1208, 27'h00c1000, 32'd64, 8'd3, 2'd0);
        wait_commands;
        for (i = 1; i < 9; i = i + 1)
            expect_read(8'd12, 24'd1200 + i, (i == 8) ? 27'h00c1000 : 27'h00c0000 + 27'h100 * i, 32'd64, 0);
        link_up[0] = 1'b1;
        link_view[0] = 1'b1;
        drain(4000);
        check_answered(8'd12, 4'd9, "answered-once pointer never moves back");

        // rearm clears cursor and pointer
        send(`CMD_REARM, 8'd4, 2'd1, 4'd0, 24'd0, 8'd0, 256'd0, 2'd0);
        tail_seq[4] = 4'd0;
        wait_commands;
        wait_cycles(4);
        check_answered(8'd4, 4'd0, "rearm clears the answered-once pointer");
        new_read(8'd4, 2'd1, 24'd4000, 27'h00d0000, 32'd2048, 8'd3, 2'd1);
        expect_read(8'd4, 24'd4000, 27'h00d0000, 32'd2048, 0);
        wait_commands;
        drain(4000);
        check_answered(8'd4, 4'd1, "answered-once pointer after rearm and one read");

        // rearm onto another port while queued on a stalled one
        write_connection(8'd20);
        write_connection(8'd21);
        stall[2] = 1'b1;
        new_read(8'd20, 2'd2, 24'd4000, 27'h0200000, 32'd3072, 8'd3, 2'd1);
        expect_packet(8'd20, `PKT_READ_FIRST, 24'd4000, 11'd1024, 27'h0200000, `SYN_ACK, 64'd0);
        wait_commands;
        send(`CMD_REARM, 8'd20, 2'd1, 4'd0, 24'd0, 8'd0, 256'd0, 2'd0);
        tail_seq[20] = 4'd0;
        new_read(8'd20, 2'd1, 24'd5000, 27'h0210000, 32'd512, 8'd3, 2'd0);
        expect_read(8'd20, 24'd5000, 27'h0210000, 32'd512, 0);
        wait_commands;
        wait_cycles(30);
        stall[2] = 1'b0;
        drain(4000);

        // set error stops the answers and drops the pending nak
        stall[0] = 1'b1;
        new_read(8'd21, 2'd0, 24'd6000, 27'h0220000, 32'd4096, 8'd3, 2'd1);
        send(`CMD_NAK, 8'd21, 2'd0, 4'd0, 24'd6004, `SYN_PSN_SEQ, 256'd0, 2'd0);
        expect_packet(8'd21, `PKT_READ_FIRST, 24'd6000, 11'd1024, 27'h0220000, `SYN_ACK, 64'd0);
        wait_commands;
        send((fault == 17) ? `CMD_NAK : `CMD_ERROR, 8'd21, 2'd0, 4'd0, 24'd6004, `SYN_PSN_SEQ, 256'd0, 2'd0);
        wait_commands;
        wait_cycles(10);
        stall[0] = 1'b0;
        drain(2000);
        wait_cycles(200);
        check(seen_by_qp[21] == 1, "no answer after set error");

        // commands every second cycle, two of them for one qp
        new_read(8'd13, 2'd2, 24'd1300, 27'h00e0000, 32'd2048, 8'd3, 2'd1);
        new_read(8'd13, 2'd2, 24'd1302, 27'h00e1000, 32'd1024, 8'd3, 2'd0);
        new_read(8'd15, 2'd3, 24'd1500, 27'h00f0000, 32'd1024, 8'd3, 2'd0);
        send(`CMD_NAK, 8'd13, 2'd2, 4'd0, 24'd1310, `SYN_INVALID, 256'd0, 2'd0);
        expect_read(8'd13, 24'd1300, 27'h00e0000, 32'd2048, 0);
        expect_read(8'd13, 24'd1302, 27'h00e1000, 32'd1024, 0);
        expect_read(8'd15, 24'd1500, 27'h00f0000, 32'd1024, 0);
        expect_packet(8'd13, `PKT_ACK, 24'd1310, 11'd0, 27'd0, `SYN_INVALID, 64'd0);
        wait_commands;
        drain(4000);

        // eight qps over the four ports, commands every second cycle
        for (i = 0; i < 8; i = i + 1)
            write_connection(8'd40 + i[7:0]);
        for (j = 0; j < 3; j = j + 1)
            for (i = 0; i < 8; i = i + 1) begin
                new_read(8'd40 + i[7:0], i[1:0], 24'h fffff0 + 24'd8 * j[23:0],
                         27'h0100000 + 27'h10000 * i[26:0] + 27'h2000 * j[26:0] + 27'd37 * j[26:0],
                         32'd1024 * j + 32'd700 + 32'd13 * i, 8'd20 + i[7:0], 2'd0);
                expect_read(8'd40 + i[7:0], 24'h fffff0 + 24'd8 * j[23:0],
                            27'h0100000 + 27'h10000 * i[26:0] + 27'h2000 * j[26:0] + 27'd37 * j[26:0],
                            32'd1024 * j + 32'd700 + 32'd13 * i, 0);
            end
        wait_commands;
        drain(20000);

        // queued error reports: a rearm or error drops those of its qp, and a
        // report made after the rearm is kept
        write_connection(8'd30);
        write_connection(8'd31);
        write_connection(8'd32);
        qerr_hold = 1'b1;
        wait_cycles(4);
        j = qerr_count;
        new_read(8'd30, 2'd1, 24'd3000, 27'h0300000, 32'd100, 8'd3, 2'd1);
        new_read(8'd31, 2'd2, 24'd3100, 27'h0310000, 32'd100, 8'd3, 2'd1);
        new_read(8'd32, 2'd3, 24'd3200, 27'h0320000, 32'd100, 8'd3, 2'd1);
        expect_read(8'd30, 24'd3000, 27'h0300000, 32'd100, 0);
        expect_read(8'd31, 24'd3100, 27'h0310000, 32'd100, 0);
        expect_read(8'd32, 24'd3200, 27'h0320000, 32'd100, 0);
        wait_commands;
        drain(2000);
        gen_table[3] = gen_table[3] + 8'd1;
        duplicate(8'd30, 2'd1, 4'd0, 24'd3000, 2'd2);
        duplicate(8'd31, 2'd2, 4'd0, 24'd3100, 2'd2);
        duplicate(8'd32, 2'd3, 4'd0, 24'd3200, 2'd2);
        e_rewinds = e_rewinds + 3;
        e_gen = e_gen + 3;
        expect_packet(8'd30, `PKT_ACK, 24'd3000, 11'd0, 27'd0, `SYN_ACCESS, 64'd0);
        expect_packet(8'd31, `PKT_ACK, 24'd3100, 11'd0, 27'd0, `SYN_ACCESS, 64'd0);
        expect_packet(8'd32, `PKT_ACK, 24'd3200, 11'd0, 27'd0, `SYN_ACCESS, 64'd0);
        wait_commands;
        drain(2000);
        gen_table[3] = gen_table[3] - 8'd1;
        check(dut.qerr_count == 3'd3, "three reports queued while the port is held");
        send(`CMD_REARM, (fault == 22) ? 8'd29 : 8'd30, 2'd1, 4'd0, 24'd0, 8'd0, 256'd0, 2'd0);
        send(`CMD_ERROR, 8'd32, 2'd3, 4'd0, 24'd0, 8'd0, 256'd0, 2'd0);
        tail_seq[30] = 4'd0;
        wait_commands;
        qerr_hold = 1'b0;
        wait_cycles(40);
        check(qerr_count == j + 1 && qerr_log[j % 16] == 8'd31,
              "reports queued before a rearm or error of their qp are dropped");
        new_read(8'd30, 2'd1, 24'd3010, 27'h0301000, 32'd2048, 8'd3, 2'd1);
        expect_read(8'd30, 24'd3010, 27'h0301000, 32'd2048, 0);
        wait_commands;
        drain(3000);
        gen_table[3] = gen_table[3] + 8'd1;
        duplicate(8'd30, 2'd1, 4'd0, 24'd3010, 2'd2);
        e_rewinds = e_rewinds + 1;
        e_gen = e_gen + 1;
        expect_packet(8'd30, `PKT_ACK, 24'd3010, 11'd0, 27'd0, `SYN_ACCESS, 64'd0);
        wait_commands;
        drain(2000);
        gen_table[3] = gen_table[3] - 8'd1;
        wait_cycles(20);
        check(qerr_count == j + 2 && qerr_log[(j + 1) % 16] == 8'd30, "a report made after the rearm is kept");

        // damaged context rows, word 0 and word 1: the next command sends
        // nothing and the qp's turn sends the owed operational nak
        write_connection(8'd33);
        write_connection(8'd34);
        j = qerr_count;
        i = ecc_count[31:16];
        expect_read(8'd33, 24'd3300, 27'h0330000, 32'd100, 0);
        expect_read(8'd34, 24'd3400, 27'h0340000, 32'd100, 0);
        fork
            damage_context(8'd33, 2'b01);
            new_read(8'd33, 2'd0, 24'd3300, 27'h0330000, 32'd100, 8'd3, 2'd1);
        join
        fork
            damage_context(8'd34, 2'b10);
            new_read(8'd34, 2'd1, 24'd3400, 27'h0340000, 32'd100, 8'd3, 2'd1);
        join
        wait_commands;
        drain(2000);
        new_read(8'd33, 2'd0, 24'd3301, 27'h0331000, 32'd3000, 8'd3, (fault == 23) ? 2'd1 : 2'd0);
        new_read(8'd34, 2'd1, 24'd3401, 27'h0341000, 32'd3000, 8'd3, 2'd0);
        expect_packet(8'd33, `PKT_ACK, 24'd3301, 11'd0, 27'd0, `SYN_OPERATIONAL, 64'd0);
        expect_packet(8'd34, `PKT_ACK, 24'd3401, 11'd0, 27'd0, `SYN_OPERATIONAL, 64'd0);
        e_opnak = e_opnak + 2;
        wait_commands;
        drain(2000);
        wait_cycles(20);
        check(qerr_count == j + 2 && ecc_count[31:16] == i + 2, "damaged context rows reported and counted");
        send(`CMD_REARM, 8'd33, 2'd0, 4'd0, 24'd0, 8'd0, 256'd0, 2'd0);
        tail_seq[33] = 4'd0;
        new_read(8'd33, 2'd0, 24'd3310, 27'h0332000, 32'd2048, 8'd3, 2'd1);
        expect_read(8'd33, 24'd3310, 27'h0332000, 32'd2048, 0);
        wait_commands;
        drain(3000);

        // damaged connection row: the qp goes to error without a nak. Left out
        // of Verilator 5.046 builds, where the forced inject port does not reach
        // the connection row.
`ifndef VERILATOR
        j = qerr_count;
        i = seen_by_qp[35];
        fork
            damage_connection(8'd35);
            write_connection(8'd35);
        join
        new_read(8'd35, 2'd2, 24'd3500, 27'h0350000, 32'd100, 8'd3, 2'd0);
        wait_commands;
        wait_cycles(60);
        check(seen_by_qp[35] == i && qerr_count == j + 1 && qerr_log[j % 16] == 8'd35,
              "damaged connection row: no packet, qp reported");
        write_connection(8'd35);
        send(`CMD_REARM, 8'd35, 2'd2, 4'd0, 24'd0, 8'd0, 256'd0, 2'd0);
        tail_seq[35] = 4'd0;
        new_read(8'd35, 2'd2, 24'd3510, 27'h0351000, 32'd100, 8'd3, 2'd1);
        expect_read(8'd35, 24'd3510, 27'h0351000, 32'd100, 0);
        wait_commands;
        drain(3000);
`endif

        // uncorrectable list link: the pop takes the majority of its copies
        write_connection(8'd36);
        write_connection(8'd37);
        write_connection(8'd38);
        i = ecc_count[31:16];
        stall[1] = 1'b1;
        fork
            damage_link;
            begin
                new_read(8'd36, 2'd1, 24'd3600, 27'h0360000, 32'd3072, 8'd3, 2'd1);
                new_read(8'd37, 2'd1, 24'd3700, 27'h0370000, 32'd2048, 8'd3, 2'd0);
                new_read(8'd38, 2'd1, 24'd3800, 27'h0380000, 32'd2048, 8'd3, 2'd0);
            end
        join
        expect_read(8'd36, 24'd3600, 27'h0360000, 32'd3072, 0);
        expect_read(8'd37, 24'd3700, 27'h0370000, 32'd2048, 0);
        expect_read(8'd38, 24'd3800, 27'h0380000, 32'd2048, 0);
        wait_commands;
        wait_cycles(20);
        stall[1] = 1'b0;
        drain(6000);
        check(ecc_count[31:16] == i + 1, "uncorrectable list link counted once and recovered");

        // poisoned atomic result: no acknowledge, the owed nak at the atomic's psn
        write_connection(8'd39);
        j = qerr_count;
        new_atomic(8'd39, 2'd2, 24'd3900, 27'h0390008);
        wait_commands;
        wait_cycles(20);
        if (fault == 24)
            expect_packet(8'd39, `PKT_ATOMIC_ACK, 24'd3900, 11'd0, 27'd0, `SYN_ACK, 64'd0);
        expect_packet(8'd39, `PKT_ACK, 24'd3900, 11'd0, 27'd0, `SYN_OPERATIONAL, 64'd0);
        e_opnak = e_opnak + 1;
        done_notify(8'd39, 4'd0, fault != 24);
        drain(2000);
        wait_cycles(20);
        check(qerr_count == j + 1 && qerr_log[j % 16] == 8'd39, "poisoned atomic reports the qp");
        check(dut.parked[0] == 9'd0 && dut.parked[1] == 9'd0 && dut.parked[2] == 9'd0 && dut.parked[3] == 9'd0,
              "parked counts back to zero");

        // totals
        wait_cycles(50);
        check(fetch_cover_errors == 0, "no row fetched twice");
        check(dut.assert_count + dut.u_lists.assert_count + dut.u_fetch.assert_count == 0,
              "no simulation check inside the scheduler fired");
        j = 0;
        for (i = 0; i < 28; i = i + 1)
            if (slot_used[i]) j = j + 1;
        check(j == 0, "every slot released after all its rows arrived");
        check_counter(64, e_pkts, "counter 64 packets issued");
        check_counter(65, e_rewinds, "counter 65 rewinds");
        check_counter(66, e_drops, "counter 66 duplicates dropped");
        check_counter(67, e_opnak, "counter 67 operational naks");
        check_counter(68, e_gen, "counter 68 generation changes");
        check_counter(69, e_acknak, "counter 69 ack and nak packets");
        check_counter(70, e_atomic, "counter 70 atomic acknowledges");
        check_counter(71, drd_seen, "counter 71 descriptor reads");
        check(seen_pkts == e_pkts && seen_ev_issue == e_pkts, "one trace event per packet");
        check(seen_ev_rewind == e_rewinds && seen_ev_drop == e_drops, "trace events for rewinds and drops");

        $display("generation lookup latency %0d, %0d commands checked for the 12-cycle path", GEN_LAT, fast_checked);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "scheduler_tb failed");
        $finish;
    end

    task check_answered;
        input [7:0]   qp;
        input [3:0]   value;
        input [511:0] name;
        begin
            while (cq_rd != cq_wr || staged) @(posedge clk);
            @(posedge clk);
            ans_qp <= (fault == 5) ? qp + 8'd1 : qp;
            @(negedge clk);
            check(ans_ptr == value, name);
        end
    endtask

    initial begin
        #50_000_000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "scheduler_tb timeout");
    end

endmodule
