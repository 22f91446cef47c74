    localparam QPS     = 256;
    localparam HISTORY = 16;
    localparam MTU     = 1024;

    localparam QP_OFF       = 0;
    localparam QP_RUNNING   = 1;
    localparam QP_ERROR     = 2;
    localparam QP_ABANDONED = 3;

    localparam MODE_READ   = 1;
    localparam MODE_MTU    = 2;
    localparam MODE_ATOMIC = 3;
    localparam MODE_MIX    = 4;
    localparam MODE_MTU_MIX = 5;

    localparam FORCE_NONE     = 0;
    localparam FORCE_SKIP     = 1;
    localparam FORCE_BAD_RKEY = 2;
    localparam FORCE_BEYOND   = 3;
    localparam FORCE_OUTSIDE  = 4;
    localparam FORCE_HOLD     = 5;

    // memory regions
    localparam [63:0] READ_VA     = 64'h0000_7F12_3400_0000;
    localparam [26:0] READ_PHYS   = 27'h010_0000;
    localparam [31:0] READ_LENGTH = 32'h0100_0000;
    localparam [63:0] ATOMIC_VA   = 64'h0000_0000_4000_0000;
    localparam [26:0] ATOMIC_PHYS = 27'h008_0000;
    localparam [31:0] ATOMIC_LENGTH = 32'h0001_0000;
    localparam [31:0] READ_RKEY   = 32'h5EED_0100;
    localparam [31:0] ATOMIC_RKEY = 32'hA70C_0101;
    localparam [63:0] FLAT_VA     = 64'h0000_0002_0000_0000;
    localparam [31:0] FLAT_LENGTH = 32'h0700_0000;
    localparam [31:0] FLAT_RKEY   = 32'h0F1A_7002;
    localparam [63:0] MOVING_VA   = 64'h0000_0003_0000_0000;
    localparam [31:0] MOVING_LENGTH = 32'h0010_0000;
    localparam [31:0] MOVING_RKEY = 32'h30BE_0003;
    localparam [63:0] SHARED_VA   = ATOMIC_VA + 64'h8000;

    reg [26:0] moving_phys;

    // scenario replay, and the link faults it injects on its QP
    reg        case_mode;
    reg [26:0] case_base;
    integer    case_qp;
    integer    drop_request_psn;
    integer    dup_request_psn;
    integer    drop_response_psn;
    integer    dup_response_psn;
    reg        request_dropped;

    // per QP
    integer    qp_state    [0:QPS-1];
    integer    qp_port     [0:QPS-1];
    reg        qp_passive  [0:QPS-1];
    integer    qp_mode     [0:QPS-1];
    reg [23:0] qp_npsn     [0:QPS-1];
    integer    qp_first    [0:QPS-1];
    integer    qp_next     [0:QPS-1];
    integer    qp_oldest   [0:QPS-1];
    integer    qp_limit    [0:QPS-1];
    integer    qp_posts    [0:QPS-1];
    integer    qp_min_len  [0:QPS-1];
    integer    qp_max_len  [0:QPS-1];
    integer    qp_force    [0:QPS-1];
    integer    qp_force_count [0:QPS-1];
    reg        qp_retry    [0:QPS-1];
    reg        qp_auto_rearm [0:QPS-1];
    reg        qp_rearm_wanted [0:QPS-1];
    reg [63:0] qp_progress [0:QPS-1];
    reg [63:0] qp_resent   [0:QPS-1];
    reg [63:0] qp_grace    [0:QPS-1];
    reg [63:0] qp_moved    [0:QPS-1];
    integer    qp_completed [0:QPS-1];
    integer    qp_last_nak [0:QPS-1];
    integer    qp_seq_naks [0:QPS-1];
    integer    qp_fatal_naks [0:QPS-1];
    integer    qp_lose_response [0:QPS-1];
    integer    qp_echo_every [0:QPS-1];
    integer    qp_late_nak [0:QPS-1];
    reg [23:0] qp_late_nak_psn [0:QPS-1];
    reg [31:0] qp_random   [0:QPS-1];
    reg        qp_shared   [0:QPS-1];
    integer    qp_retries  [0:QPS-1];

    // first acknowledges of atomics on the shared word, checked as one history
    localparam SHARED_LOG = 8192;
    reg [2:0]  shared_kind    [0:SHARED_LOG-1];
    reg [63:0] shared_value   [0:SHARED_LOG-1];
    reg [63:0] shared_swap    [0:SHARED_LOG-1];
    reg [63:0] shared_compare [0:SHARED_LOG-1];
    integer    shared_count;
    reg [63:0] shared_latest;

    // per request, indexed by QP and sequence number
    reg        rq_valid  [0:QPS*HISTORY-1];
    reg [2:0]  rq_kind   [0:QPS*HISTORY-1];
    reg [23:0] rq_psn    [0:QPS*HISTORY-1];
    integer    rq_count  [0:QPS*HISTORY-1];
    reg [63:0] rq_va     [0:QPS*HISTORY-1];
    reg [31:0] rq_length [0:QPS*HISTORY-1];
    reg [31:0] rq_rkey   [0:QPS*HISTORY-1];
    reg [26:0] rq_phys   [0:QPS*HISTORY-1];
    reg [63:0] rq_swap   [0:QPS*HISTORY-1];
    reg [63:0] rq_compare [0:QPS*HISTORY-1];
    reg [7:0]  rq_expect [0:QPS*HISTORY-1];
    integer    rq_received [0:QPS*HISTORY-1];
    reg [63:0] rq_result [0:QPS*HISTORY-1];
    integer    rq_sends  [0:QPS*HISTORY-1];

    // statistics
    integer    port_bytes      [0:3];
    integer    port_packets    [0:3];
    integer    port_duplicates [0:3];
    integer    port_gaps       [0:3];
    integer    port_frames     [0:3];
    integer    port_stale      [0:3];
    integer    port_atomics    [0:3];
    integer    timeouts;
    integer    resends;
    integer    retries_deepest;
    integer    retries_exhausted;
    integer    responses_checked;
    integer    requests_sent;
    integer    atomics_done;
    integer    atomic_replays;
    integer    seq_naks;
    integer    fatal_naks;
    integer    unexpected;

    // settings
    reg [63:0] timeout_ns;
    integer    retry_limit;
    reg [63:0] grace_ns;
    integer    corrupt_packet;
    reg        quiet;
    integer    trace_qp;

    integer    passed;
    integer    failed;
    integer    fail_prints;

    task pass_check;
        passed = passed + 1;
    endtask

    // distinct failure texts and their counts, for the closing summary
    reg [8*96-1:0] fail_text  [0:31];
    integer        fail_count [0:31];
    integer        fail_kinds;

    task fail(input [8*96-1:0] text);
        integer k;
        integer found;
        begin
            found = -1;
            for (k = 0; k < fail_kinds; k = k + 1)
                if (fail_text[k] == text)
                    found = k;
            if (found < 0 && fail_kinds < 32) begin
                found = fail_kinds;
                fail_text[found] = text;
                fail_count[found] = 0;
                fail_kinds = fail_kinds + 1;
            end
            if (found >= 0)
                fail_count[found] = fail_count[found] + 1;
            failed = failed + 1;
            if (fail_prints < 40)
                $display("FAIL %0t: %0s", $realtime, text);
            else if (fail_prints == 40)
                $display("FAIL: further failures not printed");
            fail_prints = fail_prints + 1;
        end
    endtask

    task check(input condition, input [8*96-1:0] text);
        if (condition)
            pass_check;
        else
            fail(text);
    endtask

    initial begin : requester_init
        integer q;
        integer p;
        for (q = 0; q < QPS; q = q + 1) begin
            qp_state[q] = QP_OFF;
            qp_port[q] = q % 4;
            qp_passive[q] = 1'b0;
            qp_mode[q] = MODE_READ;
            qp_npsn[q] = 24'd0;
            qp_first[q] = 0;
            qp_next[q] = 0;
            qp_oldest[q] = 0;
            qp_limit[q] = 8;
            qp_posts[q] = 0;
            qp_min_len[q] = 0;
            qp_max_len[q] = 2048;
            qp_force[q] = FORCE_NONE;
            qp_force_count[q] = 0;
            qp_retry[q] = 1'b0;
            qp_auto_rearm[q] = 1'b0;
            qp_rearm_wanted[q] = 1'b0;
            qp_progress[q] = 64'd0;
            qp_resent[q] = 64'd0;
            qp_grace[q] = 64'd0;
            qp_moved[q] = 64'd0;
            qp_completed[q] = 0;
            qp_last_nak[q] = 0;
            qp_seq_naks[q] = 0;
            qp_fatal_naks[q] = 0;
            qp_lose_response[q] = -1;
            qp_echo_every[q] = 0;
            qp_late_nak[q] = 0;
            qp_late_nak_psn[q] = 24'd0;
            qp_random[q] = 32'h9E37_79B9 ^ (q * 32'h0001_0193) ^ 32'h1;
            qp_shared[q] = 1'b0;
            qp_retries[q] = 0;
        end
        for (q = 0; q < QPS * HISTORY; q = q + 1)
            rq_valid[q] = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            port_bytes[p] = 0;
            port_packets[p] = 0;
            port_duplicates[p] = 0;
            port_gaps[p] = 0;
            port_frames[p] = 0;
            port_stale[p] = 0;
            port_atomics[p] = 0;
        end
        shared_count = 0;
        shared_latest = 64'd0;
        timeouts = 0;
        resends = 0;
        retries_deepest = 0;
        retries_exhausted = 0;
        retry_limit = 0;
        responses_checked = 0;
        requests_sent = 0;
        atomics_done = 0;
        atomic_replays = 0;
        seq_naks = 0;
        fatal_naks = 0;
        unexpected = 0;
        timeout_ns = answer_bound_ns(4, 16);
        grace_ns = 64'd60000;
        corrupt_packet = -1;
        quiet = 1'b1;
        trace_qp = -1;
        moving_phys = 27'h040_0000;
        case_mode = 1'b0;
        case_base = 27'd0;
        passed = 0;
        failed = 0;
        fail_prints = 0;
        fail_kinds = 0;
        break_icrc = 1'b0;
        bad_icrc_next = 1'b0;
    end

    function integer slot_of(input integer qp, input integer seq);
        slot_of = qp * HISTORY + seq % HISTORY;
    endfunction

    function integer packet_count(input [31:0] length);
        packet_count = (length == 0) ? 1 : (length + MTU - 1) / MTU;
    endfunction

    task draw(input integer qp, output [31:0] value);
        begin
            qp_random[qp] = next_random(qp_random[qp]);
            value = qp_random[qp];
        end
    endtask

    // physical address of a VA in the two fixed regions

    function [26:0] phys_of(input [63:0] va);
        if (case_mode && va < 64'h0010_0000)
            phys_of = case_base + va;
        else if (va >= ATOMIC_VA && va < ATOMIC_VA + ATOMIC_LENGTH)
            phys_of = ATOMIC_PHYS + (va - ATOMIC_VA);
        else if (va >= FLAT_VA && va < FLAT_VA + FLAT_LENGTH)
            phys_of = va - FLAT_VA;
        else if (va >= MOVING_VA && va < MOVING_VA + MOVING_LENGTH)
            phys_of = moving_phys + (va - MOVING_VA);
        else
            phys_of = READ_PHYS + (va - READ_VA);
    endfunction

    function [63:0] atomic_va_of(input integer qp);
        atomic_va_of = ATOMIC_VA + qp * 32;
    endfunction

    // original value an atomic will see, given the atomics of this QP still open before it
    function [63:0] atomic_expect(input integer qp, input integer seq);
        integer s;
        integer r;
        integer target;
        reg [63:0] value;
        begin
            target = slot_of(qp, seq);
            value = ref_dword(rq_phys[target]);
            for (s = qp_first[qp]; s < seq; s = s + 1) begin
                r = slot_of(qp, s);
                if (rq_valid[r] && rq_kind[r] != `KIND_READ && rq_phys[r] == rq_phys[target])
                    value = atomic_apply(rq_kind[r], value, rq_swap[r], rq_compare[r]);
            end
            atomic_expect = value;
        end
    endfunction

    // next request of a QP, by its traffic mode
    task make_request(input integer qp);
        integer r;
        integer window;
        reg [31:0] value;
        reg [31:0] length;
        reg [2:0] kind;
        reg [63:0] predicted;
        begin
            r = slot_of(qp, qp_next[qp]);
            draw(qp, value);
            kind = `KIND_READ;
            if (qp_mode[qp] == MODE_ATOMIC || (qp_mode[qp] == MODE_MIX && value[1:0] == 2'd0) ||
                (qp_mode[qp] == MODE_MTU_MIX && value[5:3] == 3'd0))
                kind = value[2] ? `KIND_CMP_SWAP : `KIND_FETCH_ADD;
            rq_valid[r] = 1'b1;
            rq_kind[r] = kind;
            rq_psn[r] = qp_npsn[qp];
            rq_expect[r] = 8'h00;
            rq_received[r] = 0;
            rq_result[r] = 64'd0;
            rq_sends[r] = 0;
            if (kind == `KIND_READ) begin
                draw(qp, value);
                if (qp_force[qp] == FORCE_BEYOND)
                    length = (qp_force_count[qp] >= 9) ? 16 * MTU : 0;
                else if (qp_mode[qp] == MODE_MTU || qp_mode[qp] == MODE_MTU_MIX)
                    length = MTU * (1 + value % (qp_max_len[qp] / MTU));
                else
                    length = qp_min_len[qp] + value % (qp_max_len[qp] - qp_min_len[qp] + 1);
                window = 65536;
                draw(qp, value);
                rq_va[r] = READ_VA + qp * window + value % (window - length + 1);
                rq_length[r] = length;
                rq_rkey[r] = READ_RKEY;
                rq_count[r] = packet_count(length);
                rq_swap[r] = 64'd0;
                rq_compare[r] = 64'd0;
            end else begin
                rq_va[r] = atomic_va_of(qp);
                rq_length[r] = 8;
                rq_rkey[r] = ATOMIC_RKEY;
                rq_count[r] = 1;
                draw(qp, value);
                rq_swap[r] = {value, 32'h0} | (qp * 64'h101 + qp_next[qp]);
                rq_phys[r] = phys_of(rq_va[r]);
                predicted = atomic_expect(qp, qp_next[qp]);
                rq_compare[r] = value[3] ? predicted : predicted ^ 64'h10;
                // the shared word only grows, so that its history can be put in order
                if (qp_shared[qp]) begin
                    rq_va[r] = SHARED_VA;
                    rq_swap[r] = 64'd1 + value[11:4];
                    rq_compare[r] = value[3] ? shared_latest : shared_latest + 64'd1;
                    if (kind == `KIND_CMP_SWAP)
                        rq_swap[r] = rq_compare[r] + 64'd1 + value[11:4];
                end
            end
            rq_phys[r] = phys_of(rq_va[r]);

            case (qp_force[qp])
                FORCE_BAD_RKEY: begin
                    rq_rkey[r] = rq_rkey[r] ^ 32'h0100_0000;
                    rq_expect[r] = `SYN_ACCESS;
                end
                FORCE_OUTSIDE: begin
                    rq_kind[r] = `KIND_READ;
                    rq_va[r] = READ_VA + READ_LENGTH - 100;
                    rq_length[r] = 200;
                    rq_rkey[r] = READ_RKEY;
                    rq_count[r] = 1;
                    rq_expect[r] = `SYN_ACCESS;
                end
                default: ;
            endcase

            qp_npsn[qp] = qp_npsn[qp] + rq_count[r];
            qp_next[qp] = qp_next[qp] + 1;
        end
    endtask

    // a request chosen by the test, posted outside the QP's own traffic
    task script_request(input integer qp, input [2:0] kind, input [63:0] va, input [31:0] length,
                        input [31:0] rkey, input [63:0] swap, input [63:0] compare,
                        input [7:0] expect_syndrome, input send);
        integer r;
        begin
            r = slot_of(qp, qp_next[qp]);
            rq_valid[r] = 1'b1;
            rq_kind[r] = kind;
            rq_psn[r] = qp_npsn[qp];
            rq_va[r] = va;
            rq_length[r] = (kind == `KIND_READ) ? length : 32'd8;
            rq_rkey[r] = rkey;
            rq_phys[r] = phys_of(va);
            rq_swap[r] = swap;
            rq_compare[r] = compare;
            rq_expect[r] = expect_syndrome;
            rq_received[r] = 0;
            rq_result[r] = 64'd0;
            rq_sends[r] = 0;
            rq_count[r] = (kind == `KIND_READ) ? packet_count(length) : 1;
            qp_npsn[qp] = qp_npsn[qp] + rq_count[r];
            qp_next[qp] = qp_next[qp] + 1;
            if (send)
                queue_send(qp, qp_next[qp] - 1, 0);
        end
    endtask

    task phy_queue_frame(input integer port);
        integer n;
        begin
            case (port)
                0: begin
                    for (n = 0; n < frame_length; n = n + 1) u_phy0.queue_byte(frame[n]);
                    u_phy0.queue_end(1'b0);
                end
                1: begin
                    for (n = 0; n < frame_length; n = n + 1) u_phy1.queue_byte(frame[n]);
                    u_phy1.queue_end(1'b0);
                end
                2: begin
                    for (n = 0; n < frame_length; n = n + 1) u_phy2.queue_byte(frame[n]);
                    u_phy2.queue_end(1'b0);
                end
                default: begin
                    for (n = 0; n < frame_length; n = n + 1) u_phy3.queue_byte(frame[n]);
                    u_phy3.queue_end(1'b0);
                end
            endcase
        end
    endtask

    // a read resent from a later packet asks for the rest of the request only
    task send_request(input integer qp, input integer seq, input integer from_packet);
        integer r;
        reg [23:0] psn;
        reg [7:0] opcode;
        reg [31:0] length;
        begin
            r = slot_of(qp, seq);
            if (rq_kind[r] == `KIND_READ) begin
                opcode = 8'h0C;
                length = rq_length[r] - MTU * from_packet;
                build_request(qp, qp_port[qp], opcode, rq_psn[r] + from_packet, rq_va[r] + MTU * from_packet,
                              rq_rkey[r], length, 64'd0, 64'd0);
            end else begin
                opcode = (rq_kind[r] == `KIND_CMP_SWAP) ? 8'h13 : 8'h14;
                build_request(qp, qp_port[qp], opcode, rq_psn[r], rq_va[r], rq_rkey[r], 32'd8,
                              rq_swap[r], rq_compare[r]);
            end
            psn = rq_psn[r] + from_packet;
            if (case_mode && qp == case_qp && psn == drop_request_psn) begin
                drop_request_psn = -1;
                request_dropped = 1'b1;
            end else begin
                phy_queue_frame(qp_port[qp]);
                if (case_mode && qp == case_qp && psn == dup_request_psn) begin
                    dup_request_psn = -1;
                    phy_queue_frame(qp_port[qp]);
                end
            end
            if (qp == trace_qp)
                $display("%0t: qp %0d sends %0s psn %h length %0d (seq %0d, first %0d, next %0d)", $realtime, qp,
                         rq_kind[r] == `KIND_READ ? "read" : "atomic", rq_psn[r] + from_packet, rq_length[r],
                         seq, qp_first[qp], qp_next[qp]);
            requests_sent = requests_sent + 1;
            rq_sends[r] = rq_sends[r] + 1;
        end
    endtask

    // requests are built and sent by one process, so that the large tasks
    // below have a single caller and the simulators keep one copy of them
    event   work;
    reg     qp_kicked [0:QPS-1];
    reg     any_kicked;
    integer send_qp   [0:1023];
    integer send_seq  [0:1023];
    integer send_from [0:1023];
    integer send_head;
    integer send_tail;

    initial begin : work_init
        integer q;
        for (q = 0; q < QPS; q = q + 1)
            qp_kicked[q] = 1'b0;
        any_kicked = 1'b0;
        send_head = 0;
        send_tail = 0;
    end

    task kick(input integer qp);
        begin
            qp_kicked[qp] = 1'b1;
            any_kicked = 1'b1;
            -> work;
        end
    endtask

    task queue_send(input integer qp, input integer seq, input integer from_packet);
        begin
            if (send_tail - send_head >= 1024) begin
                $display("ERROR: request send queue overflow");
                $fatal(1, "request send queue overflow");
            end
            send_qp[send_tail % 1024] = qp;
            send_seq[send_tail % 1024] = seq;
            send_from[send_tail % 1024] = from_packet;
            send_tail = send_tail + 1;
            -> work;
        end
    endtask

    always begin : worker
        integer q;
        if (!any_kicked && send_head == send_tail)
            @(work);
        while (any_kicked || send_head != send_tail) begin
            if (any_kicked) begin
                any_kicked = 1'b0;
                for (q = 0; q < QPS; q = q + 1)
                    if (qp_kicked[q]) begin
                        qp_kicked[q] = 1'b0;
                        post_requests(q);
                    end
            end
            while (send_head != send_tail) begin
                send_request(send_qp[send_head % 1024], send_seq[send_head % 1024], send_from[send_head % 1024]);
                send_head = send_head + 1;
            end
        end
    end

    task post_requests(input integer qp);
        reg skip;
        begin
            while (qp_state[qp] == QP_RUNNING && qp_posts[qp] != 0 && qp_force[qp] != FORCE_HOLD &&
                   (qp_next[qp] - qp_first[qp] < qp_limit[qp] || qp_force[qp] == FORCE_BEYOND)) begin
                skip = qp_force[qp] == FORCE_SKIP;
                make_request(qp);
                if (qp_force[qp] == FORCE_BEYOND && qp_next[qp] - qp_first[qp] > 8)
                    rq_expect[slot_of(qp, qp_next[qp] - 1)] = `SYN_INVALID;
                if (!skip)
                    queue_send(qp, qp_next[qp] - 1, 0);
                if (qp_posts[qp] > 0)
                    qp_posts[qp] = qp_posts[qp] - 1;
                if (qp_force[qp] != FORCE_NONE) begin
                    qp_force_count[qp] = qp_force_count[qp] - 1;
                    if (qp_force_count[qp] <= 0)
                        qp_force[qp] = FORCE_NONE;
                end
            end
        end
    endtask

    // go back to the oldest incomplete request and send everything from there.
    // Every resend since the last in-order packet counts against retry_limit,
    // and the QP gives up beyond it, which bounds the aging timeout it needs.
    task resend_from_oldest(input integer qp);
        integer s;
        begin
            if (qp_next[qp] > qp_first[qp] && retry_limit > 0 && qp_retries[qp] >= retry_limit) begin
                retries_exhausted = retries_exhausted + 1;
                fail("requester retry limit reached");
                if (fail_prints <= 40) $display("  qp %0d psn %h after %0d retries", qp, rq_psn[slot_of(qp, qp_first[qp])],
                         qp_retries[qp]);
                qp_abandon(qp);
            end else if (qp_next[qp] > qp_first[qp]) begin
                qp_retries[qp] = qp_retries[qp] + 1;
                if (qp_retries[qp] > retries_deepest)
                    retries_deepest = qp_retries[qp];
                resends = resends + 1;
                queue_send(qp, qp_first[qp], rq_received[slot_of(qp, qp_first[qp])]);
                for (s = qp_first[qp] + 1; s < qp_next[qp]; s = s + 1)
                    queue_send(qp, s, 0);
                qp_retry[qp] = 1'b1;
                qp_resent[qp] = $time;
                qp_progress[qp] = $time;
            end
        end
    endtask

    task qp_start(input integer qp, input [23:0] psn);
        integer s;
        begin
            for (s = qp_oldest[qp]; s < qp_next[qp]; s = s + 1)
                rq_valid[slot_of(qp, s)] = 1'b0;
            qp_first[qp] = qp_next[qp];
            qp_oldest[qp] = qp_next[qp];
            qp_npsn[qp] = psn;
            qp_state[qp] = QP_RUNNING;
            qp_retry[qp] = 1'b0;
            qp_retries[qp] = 0;
            qp_rearm_wanted[qp] = 1'b0;
            qp_progress[qp] = $time;
            kick(qp);
        end
    endtask

    task qp_abandon(input integer qp);
        begin
            if (qp_state[qp] != QP_OFF) begin
                qp_state[qp] = QP_ABANDONED;
                qp_grace[qp] = $time + grace_ns;
            end
        end
    endtask

    // find the request whose PSN range holds a PSN, youngest first
    task find_request(input integer qp, input [23:0] psn, output integer seq, output integer index);
        integer s;
        integer r;
        reg [23:0] d;
        begin
            seq = -1;
            index = 0;
            for (s = qp_next[qp] - 1; s >= qp_oldest[qp] && s >= qp_next[qp] - HISTORY && seq < 0; s = s - 1) begin
                r = slot_of(qp, s);
                d = psn - rq_psn[r];
                if (rq_valid[r] && d < rq_count[r]) begin
                    seq = s;
                    index = d;
                end
            end
        end
    endtask

    task note_progress(input integer qp);
        begin
            qp_progress[qp] = $time;
            qp_moved[qp] = $time;
            qp_retry[qp] = 1'b0;
            qp_retries[qp] = 0;
        end
    endtask

    task complete_oldest(input integer qp);
        integer r;
        begin
            r = slot_of(qp, qp_first[qp]);
            qp_first[qp] = qp_first[qp] + 1;
            qp_completed[qp] = qp_completed[qp] + 1;
            // a stale copy of the request just completed, ahead of the next post
            if (qp_echo_every[qp] > 0 && qp_completed[qp] % qp_echo_every[qp] == 0)
                queue_send(qp, qp_first[qp] - 1, 0);
            kick(qp);
        end
    endtask

    // response classification: in order, duplicate of an answered packet, or ahead of a loss
    localparam ORDER_IN   = 0;
    localparam ORDER_DUP  = 1;
    localparam ORDER_GAP  = 2;

    function integer order_of(input integer qp, input integer seq, input integer index);
        if (seq < qp_first[qp])
            order_of = ORDER_DUP;
        else if (seq > qp_first[qp])
            order_of = ORDER_GAP;
        else if (index < rq_received[slot_of(qp, seq)])
            order_of = ORDER_DUP;
        else if (index == rq_received[slot_of(qp, seq)])
            order_of = ORDER_IN;
        else
            order_of = ORDER_GAP;
    endfunction

    task note_gap(input integer qp, input integer port);
        begin
            port_gaps[port] = port_gaps[port] + 1;
            if (!qp_retry[qp] && qp_state[qp] == QP_RUNNING && !qp_passive[qp])
                resend_from_oldest(qp);
        end
    endtask

    // frame from the design on one port, in rx_frame
    task handle_frame(input integer port);
        reg [47:0] destination;
        reg [23:0] qpn;
        reg [23:0] psn;
        reg [7:0]  opcode;
        reg [7:0]  flags;
        reg [31:0] icrc;
        reg [31:0] icrc_sent;
        integer qp;
        integer pad;
        integer body;
        begin
            port_frames[port] = port_frames[port] + 1;
            qpn = {rx_frame[47], rx_frame[48], rx_frame[49]};
            qp = (qpn - 24'h001000) / 7;
            if (rx_length < 62 || qpn < 24'h001000 || (qpn - 24'h001000) % 7 != 0 || qp >= QPS) begin
                fail("response to an unknown requester QP");
                if (fail_prints <= 40) $display("  port %0d length %0d qpn %h", port, rx_length, qpn);
            end else begin
                opcode = rx_frame[42];
                flags = rx_frame[43];
                psn = {rx_frame[51], rx_frame[52], rx_frame[53]};
                pad = flags[5:4];
                rx_icrc(rx_length - 4, icrc);
                icrc_sent = {rx_frame[rx_length - 1], rx_frame[rx_length - 2],
                             rx_frame[rx_length - 3], rx_frame[rx_length - 4]};
                if (!header_ok(port, qp) || icrc != icrc_sent || flags[7:6] != 2'b00 || flags[3:0] != 4'd0) begin
                    fail("response header or ICRC");
                    if (fail_prints <= 40) $display("  port %0d qp %0d psn %h opcode %h icrc %h sent %h", port, qp, psn, opcode, icrc,
                             icrc_sent);
                end else if (qp_port[qp] != port) begin
                    fail("response on the wrong port");
                end else begin
                    body = rx_length - 54 - 4;
                    if (qp == trace_qp)
                        $display("%0t: qp %0d receives opcode %h psn %h syndrome %h, %0d bytes", $realtime, qp,
                                 opcode, psn, rx_frame[54], body);
                    case (opcode)
                        8'h11: take_acknowledge(port, qp, psn, body);
                        8'h12: take_atomic_ack(port, qp, psn, body);
                        8'h0D, 8'h0E, 8'h0F, 8'h10: take_read_response(port, qp, psn, opcode, pad, body);
                        default: begin
                            fail("response opcode");
                            if (fail_prints <= 40) $display("  qp %0d opcode %h", qp, opcode);
                        end
                    endcase
                end
            end
        end
    endtask

    function header_ok(input integer port, input integer qp);
        reg [159:0] header;
        integer n;
        begin
            for (n = 0; n < 20; n = n + 1)
                header[159 - 8 * n -: 8] = rx_frame[14 + n];
            header_ok = get48(0) == conn_mac(qp) && get48(6) == port_mac(port) && get16(12) == 16'h0800 &&
                        rx_frame[14] == 8'h45 && rx_frame[15] == 8'h00 && get16(16) == rx_length - 14 &&
                        get16(18) == 16'h0000 && get16(20) == 16'h4000 && rx_frame[22] == 8'd64 &&
                        rx_frame[23] == 8'd17 && ip_checksum_of(header) == 16'h0000 &&
                        get32(26) == port_ip(port) && get32(30) == conn_ip(qp) &&
                        get16(34) == conn_sport(qp) && get16(36) == 16'd4791 &&
                        get16(38) == rx_length - 34 && get16(40) == 16'h0000 &&
                        get16(44) == 16'hFFFF && rx_frame[46] == 8'h00 && rx_frame[50] == 8'h00;
        end
    endfunction

    // a response that no current request explains
    task stray(input integer port, input integer qp, input [23:0] psn, input [8*40-1:0] what);
        begin
            if (qp_state[qp] == QP_ABANDONED || $time < qp_grace[qp]) begin
                port_stale[port] = port_stale[port] + 1;
            end else begin
                unexpected = unexpected + 1;
                fail("response that matches no request");
                if (fail_prints <= 40) $display("  %0s qp %0d psn %h state %0d first %0d next %0d", what, qp, psn, qp_state[qp],
                         qp_first[qp], qp_next[qp]);
            end
        end
    endtask

    task take_read_response(input integer port, input integer qp, input [23:0] psn, input [7:0] opcode,
                            input integer pad, input integer body);
        integer seq;
        integer index;
        integer r;
        integer offset;
        integer length;
        integer n;
        integer errors;
        reg [7:0] want;
        reg [26:0] address;
        begin
            find_request(qp, psn, seq, index);
            if (seq < 0) begin
                stray(port, qp, psn, "read response");
            end else begin
                r = slot_of(qp, seq);
                offset = (opcode == 8'h0E) ? 54 : 58;
                length = body - (offset - 54) - pad;
                if (rq_kind[r] != `KIND_READ) begin
                    fail("read response to an atomic");
                end else if (opcode != read_opcode(rq_count[r], index) ||
                             length != read_payload(rq_length[r], rq_count[r], index) ||
                             pad != (4 - length % 4) % 4) begin
                    fail("read response opcode, length or pad");
                    if (fail_prints <= 40) $display("  qp %0d psn %h opcode %h length %0d pad %0d, request psn %h length %0d packet %0d",
                             qp, psn, opcode, length, pad, rq_psn[r], rq_length[r], index);
                end else begin
                    if (offset == 58 && rx_frame[54] != `SYN_ACK)
                        fail("read response syndrome");
                    errors = 0;
                    address = rq_phys[r] + MTU * index;
                    for (n = 0; n < length; n = n + 1) begin
                        want = ref_byte(address + n);
                        if (rx_frame[offset + n] != want) begin
                            if (errors < 4 && fail_prints < 40)
                                $display("  qp %0d psn %h byte %0d at %h: %h, expected %h, device holds %h", qp, psn,
                                         n, address + n, rx_frame[offset + n], want,
                                         device_read(address + n) >> (8 * ((address + n) % 4)));
                            errors = errors + 1;
                        end
                    end
                    for (n = 0; n < pad; n = n + 1)
                        if (rx_frame[offset + length + n] != 8'h00)
                            errors = errors + 1;
                    // +break=payload: one reference byte of an otherwise good packet is wrong
                    if (errors == 0 && length > 0 && corrupt_packet >= 0 && responses_checked >= corrupt_packet) begin
                        if (fail_prints <= 40) $display("  qp %0d psn %h byte 0 at %h: %h, expected %h (reference corrupted)", qp, psn, address,
                                 rx_frame[offset], ref_byte(address) ^ 8'h01);
                        errors = 1;
                        corrupt_packet = -1;
                    end
                    if (errors != 0) begin
                        fail("read response payload");
                    end else begin
                        pass_check;
                        responses_checked = responses_checked + 1;
                    end
                    if (qp_state[qp] == QP_ERROR) begin
                        stray(port, qp, psn, "read response after a NAK");
                    end else if (qp_state[qp] == QP_RUNNING) begin
                        case (order_of(qp, seq, index))
                            ORDER_IN: begin
                                // only correct payload counts as goodput
                                if (errors == 0)
                                    port_bytes[port] = port_bytes[port] + length;
                                port_packets[port] = port_packets[port] + 1;
                                rq_received[r] = rq_received[r] + 1;
                                note_progress(qp);
                                if (rq_received[r] == rq_count[r]) begin
                                    if (rq_expect[r] != 8'h00) begin
                                        fail("read answered that should have been refused");
                                        if (fail_prints <= 40) $display("  qp %0d psn %h expected syndrome %h", qp, rq_psn[r], rq_expect[r]);
                                    end
                                    complete_oldest(qp);
                                end
                            end
                            ORDER_DUP: port_duplicates[port] = port_duplicates[port] + 1;
                            default: note_gap(qp, port);
                        endcase
                    end else begin
                        port_stale[port] = port_stale[port] + 1;
                    end
                end
            end
        end
    endtask

    function [7:0] read_opcode(input integer count, input integer index);
        if (count == 1)
            read_opcode = 8'h10;
        else if (index == 0)
            read_opcode = 8'h0D;
        else if (index == count - 1)
            read_opcode = 8'h0F;
        else
            read_opcode = 8'h0E;
    endfunction

    function integer read_payload(input [31:0] length, input integer count, input integer index);
        if (index < count - 1)
            read_payload = MTU;
        else
            read_payload = length - MTU * (count - 1);
    endfunction

    task take_atomic_ack(input integer port, input integer qp, input [23:0] psn, input integer body);
        integer seq;
        integer index;
        integer r;
        reg [63:0] value;
        reg [63:0] want;
        begin
            find_request(qp, psn, seq, index);
            value = get64(58);
            if (body != 12) begin
                fail("atomic acknowledge length");
            end else if (seq < 0) begin
                stray(port, qp, psn, "atomic acknowledge");
            end else begin
                r = slot_of(qp, seq);
                if (rq_kind[r] == `KIND_READ) begin
                    fail("atomic acknowledge to a read");
                end else if (qp_state[qp] == QP_ERROR) begin
                    stray(port, qp, psn, "atomic acknowledge after a NAK");
                end else if (qp_state[qp] != QP_RUNNING) begin
                    port_stale[port] = port_stale[port] + 1;
                end else begin
                    if (rx_frame[54] != `SYN_ACK)
                        fail("atomic acknowledge syndrome");
                    if (order_of(qp, seq, 0) == ORDER_DUP)
                        want = rq_result[r];
                    else if (qp_shared[qp])
                        want = value;
                    else
                        want = atomic_expect(qp, seq);
                    if (rq_sends[r] > 1 && value == want)
                        atomic_replays = atomic_replays + 1;
                    if (value != want && !qp_passive[qp]) begin
                        fail("atomic original value");
                        if (fail_prints <= 40) $display("  qp %0d psn %h kind %0d at %h: %h, expected %h", qp, psn, rq_kind[r],
                                 rq_phys[r], value, want);
                    end else begin
                        pass_check;
                        responses_checked = responses_checked + 1;
                    end
                    case (order_of(qp, seq, 0))
                        ORDER_IN: begin
                            rq_result[r] = value;
                            if (qp_shared[qp])
                                shared_note(r, value);
                            else if (!qp_passive[qp])
                                ref_write_dword(rq_phys[r], atomic_apply(rq_kind[r], want, rq_swap[r], rq_compare[r]));
                            rq_received[r] = 1;
                            atomics_done = atomics_done + 1;
                            port_atomics[port] = port_atomics[port] + 1;
                            port_packets[port] = port_packets[port] + 1;
                            note_progress(qp);
                            if (rq_expect[r] != 8'h00)
                                fail("atomic answered that should have been refused");
                            complete_oldest(qp);
                        end
                        ORDER_DUP: port_duplicates[port] = port_duplicates[port] + 1;
                        default: note_gap(qp, port);
                    endcase
                end
            end
        end
    endtask

    task shared_note(input integer r, input [63:0] value);
        reg [63:0] after;
        begin
            if (shared_count < SHARED_LOG) begin
                shared_kind[shared_count] = rq_kind[r];
                shared_value[shared_count] = value;
                shared_swap[shared_count] = rq_swap[r];
                shared_compare[shared_count] = rq_compare[r];
            end
            shared_count = shared_count + 1;
            after = atomic_apply(rq_kind[r], value, rq_swap[r], rq_compare[r]);
            if (after > shared_latest)
                shared_latest = after;
        end
    endtask

    task take_acknowledge(input integer port, input integer qp, input [23:0] psn, input integer body);
        reg [7:0] syndrome;
        integer seq;
        integer index;
        integer r;
        begin
            syndrome = rx_frame[54];
            qp_last_nak[qp] = syndrome;
            find_request(qp, psn, seq, index);
            if (body != 4) begin
                fail("acknowledge length");
            end else if (qp_state[qp] != QP_RUNNING) begin
                stray(port, qp, psn, "acknowledge");
            end else if (syndrome == `SYN_PSN_SEQ) begin
                seq_naks = seq_naks + 1;
                qp_seq_naks[qp] = qp_seq_naks[qp] + 1;
                if (seq < qp_first[qp] || index != 0) begin
                    fail("sequence error NAK at a PSN that was not outstanding");
                    if (fail_prints <= 40) $display("  qp %0d psn %h first %0d seq %0d", qp, psn, qp_first[qp], seq);
                end else begin
                    pass_check;
                    if (!qp_passive[qp])
                        resend_from_oldest(qp);
                end
            end else if (syndrome == `SYN_INVALID || syndrome == `SYN_ACCESS || syndrome == `SYN_OPERATIONAL) begin
                fatal_naks = fatal_naks + 1;
                qp_fatal_naks[qp] = qp_fatal_naks[qp] + 1;
                if (seq < 0) begin
                    fail("NAK at a PSN of no request");
                    if (fail_prints <= 40) $display("  qp %0d psn %h syndrome %h", qp, psn, syndrome);
                end else begin
                    r = slot_of(qp, seq);
                    if (qp_late_nak[qp] == syndrome && psn == qp_late_nak_psn[qp]) begin
                        qp_late_nak[qp] = 0;
                        pass_check;
                    end else if (qp_passive[qp]) begin
                        pass_check;
                    end else if (rq_expect[r] != syndrome) begin
                        fail("unexpected NAK");
                        if (fail_prints <= 40) $display("  qp %0d psn %h syndrome %h, expected %h", qp, psn, syndrome, rq_expect[r]);
                    end else if (seq != qp_first[qp] || index != rq_received[r]) begin
                        fail("NAK ahead of earlier answers");
                        if (fail_prints <= 40) $display("  qp %0d psn %h seq %0d first %0d", qp, psn, seq, qp_first[qp]);
                    end else begin
                        pass_check;
                    end
                    qp_state[qp] = QP_ERROR;
                    qp_rearm_wanted[qp] = qp_auto_rearm[qp];
                end
            end else begin
                fail("acknowledge syndrome");
                if (fail_prints <= 40) $display("  qp %0d psn %h syndrome %h", qp, psn, syndrome);
            end
        end
    endtask

    // timeouts, and posting for QPs that have room
    task scan_qps;
        integer q;
        begin
            for (q = 0; q < QPS; q = q + 1) begin
                if (qp_state[q] == QP_RUNNING && !qp_passive[q]) begin
                    kick(q);
                    if (qp_next[q] > qp_first[q] && $time - qp_progress[q] > timeout_ns) begin
                        timeouts = timeouts + 1;
                        check($time - qp_resent[q] > timeout_ns, "no time-out within the time-out of a resend");
                        if (!quiet)
                            $display("%0t: timeout on qp %0d psn %h", $realtime, q,
                                     rq_psn[slot_of(q, qp_first[q])]);
                        resend_from_oldest(q);
                    end
                end
            end
        end
    endtask

    // longest wait for a QP's next in-order packet on a loaded port
    function [63:0] answer_bound_ns(input integer qps_per_port, input integer atomics);
        answer_bound_ns = (qps_per_port + 10) * 64'd8850 + atomics * 64'd1000 + 64'd3000;
    endfunction

    function integer outstanding(input dummy);
        integer q;
        begin
            outstanding = 0;
            for (q = 0; q < QPS; q = q + 1)
                if (qp_state[q] == QP_RUNNING)
                    outstanding = outstanding + qp_next[q] - qp_first[q];
        end
    endfunction
