`timescale 1ns/1ps
`include "arouca_defs.vh"

module trace_unit_tb;

    integer passed = 0;
    integer failed = 0;
    integer fault  = 0;
    reg     full_wrap = 1'b0;

    task check(input condition, input [8*48-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $realtime, what);
            end
        end
    endtask

    // clocks, gate and reset
    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg gate_on = 1'b1;

    always #10 clk = ~clk;
    initial #1 rst_n = $test$plusargs("fault=9") ? 1'b1 : 1'b0;

    wire trace_clk;
    wire trace_clk_en;

    clock_gate u_gate (
        .clk(clk), .enable(gate_on), .test_enable(1'b0), .gclk(trace_clk), .gclk_en(trace_clk_en)
    );

    // unit under test
    reg  [2:0]            ev_valid = 3'd0;
    reg  [3*`TEV_W-1:0]   ev = {3*`TEV_W{1'b0}};
    reg  [1:0]            issue_valid = 2'd0;
    reg  [2*`TEV_W-1:0]   issue_ev = {2*`TEV_W{1'b0}};
    reg  [255:0]          config_bits = 256'd0;
    wire [63:0]           status;
    wire                  treq_valid;
    reg                   treq_ready = 1'b0;
    wire [26:0]           treq_addr;
    wire                  twd_valid;
    reg                   twd_ready = 1'b0;
    wire [127:0]          twd_data;
    reg                   tack_valid = 1'b0;
    reg                   tack_device = 1'b0;

    trace_unit dut (
        .clk(trace_clk), .clk_en(trace_clk_en), .rst_n(rst_n),
        .ev_valid(ev_valid), .ev(ev), .issue_valid(issue_valid), .issue_ev(issue_ev),
        .config_bits(config_bits), .status(status),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .tack_valid(tack_valid), .tack_device(tack_device), .tack_error(1'b0)
    );

    wire [2:0]  state_now     = status[2:0];
    wire        drained_now   = status[3];
    wire        wrapped_now   = status[4];
    wire [23:0] dropped_now   = status[31:8];
    wire [26:0] next_address  = status[58:32];

    // time base: enabled edges since reset
    reg [37:0] edges = 38'd0;
    always @(posedge clk)
        if (rst_n && gate_on)
            edges <= edges + 38'd1;

    // random source
    reg [31:0] random_state = 32'h1234_5678;
    function [31:0] step_random(input [31:0] value);
        reg [31:0] x;
        begin
            x = value ^ (value << 13);
            x = x ^ (x >> 17);
            step_random = x ^ (x << 5);
        end
    endfunction
    task roll(output [31:0] value);
        begin
            random_state = step_random(random_state);
            value = random_state;
        end
    endtask

    // host memory side
    integer treq_rate = 100;
    integer twd_rate  = 100;
    integer address_count = 0;
    integer beat_count = 0;
    reg [26:0] stripe_address [0:65535];
    reg [31:0] r_treq;
    reg [31:0] r_twd;

    always @(negedge clk) begin
        roll(r_treq);
        roll(r_twd);
        treq_ready <= (r_treq % 100) < treq_rate;
        twd_ready  <= (r_twd % 100) < twd_rate;
    end

    // reference: the records that the unit must account for, in order
    // a gap marker reaches the spill a full FIFO after it is written, 24,576 cycles
    // at the spill rate, and the events it covers wait here until then
    localparam QUEUE = 262144;
    reg [127:0] expected [0:QUEUE-1];
    integer expected_tail = 0;
    integer expected_head = 0;

    integer record_errors = 0;
    integer order_errors  = 0;
    integer address_errors = 0;
    integer pad_errors = 0;
    integer gap_total = 0;
    integer gap_markers = 0;
    integer records_seen = 0;
    integer pads_seen = 0;
    reg     in_pad = 1'b0;
    reg [37:0] last_stamp = 38'd0;
    reg [127:0] first_record;
    integer first_index = 0;
    integer stripes_expected = 0;
    reg [26:0] address_wanted;
    reg        wrap_step_seen = 1'b0;
    reg        swap_held = 1'b0;
    reg [127:0] swap_beat;

    always @(posedge clk) begin
        if (treq_valid && treq_ready) begin
            address_wanted = 27'h700_0000 + ((stripes_expected % 32768) * 512);
            if (treq_addr !== address_wanted) begin
                address_errors = address_errors + 1;
                if (address_errors < 5)
                    $display("     stripe %0d at %h, expected %h", stripes_expected, treq_addr, address_wanted);
            end
            if (address_count > 0 && stripe_address[(address_count - 1) % 65536] == 27'h7FF_FE00 &&
                treq_addr == 27'h700_0000)
                wrap_step_seen = 1'b1;
            stripe_address[address_count % 65536] = treq_addr;
            address_count = address_count + 1;
            stripes_expected = stripes_expected + 1;
        end
        if (twd_valid && twd_ready && !(fault == 2 && beat_count == 70)) begin
            if (fault == 11 && !swap_held) begin
                swap_beat = twd_data;
                swap_held = 1'b1;
            end else begin
                take_beat(twd_data);
                beat_count = beat_count + 1;
                if (swap_held) begin
                    take_beat(swap_beat);
                    beat_count = beat_count + 1;
                    swap_held = 1'b0;
                end
            end
        end
    end

    // write acknowledges, one for each stripe once its last beat is taken
    integer acks_sent = 0;

    always @(posedge clk) begin
        tack_valid <= 1'b0;
        if (gate_on && !tack_valid && acks_sent < beat_count / 32) begin
            tack_valid  <= 1'b1;
            tack_device <= stripe_address[acks_sent % 65536][9];
            acks_sent = acks_sent + 1;
        end
    end

    // the spill offers a stripe at most once every 256 enabled cycles
    reg        offer_open = 1'b0;
    reg [37:0] offer_edge = 38'd0;
    integer    offers = 0;
    integer    rate_errors = 0;

    always @(posedge clk) begin
        if (treq_valid && !offer_open) begin
            if (offers > 0 && edges - offer_edge < 38'd256)
                rate_errors = rate_errors + 1;
            offer_edge = edges;
            offers = offers + 1;
        end
        if (treq_valid)
            offer_open = !treq_ready;
    end

    task take_beat(input [127:0] beat);
        begin
            if (beat[89:88] == 2'd3 && beat[87:80] == 8'd1) begin
                in_pad = 1'b1;
                pads_seen = pads_seen + 1;
                if (beat[79:0] != 80'd0)
                    pad_errors = pad_errors + 1;
            end else begin
                if (in_pad)
                    pad_errors = pad_errors + 1;
                if (beat[127:90] < last_stamp)
                    order_errors = order_errors + 1;
                last_stamp = beat[127:90];
                if (beat[89:88] == 2'd3) begin
                    if (beat[87:48] != 40'd0 || beat[47:0] == 48'd0)
                        record_errors = record_errors + 1;
                    gap_total = gap_total + beat[47:0];
                    gap_markers = gap_markers + 1;
                    expected_head = expected_head + beat[47:0];
                end else begin
                    if (records_seen == first_index)
                        first_record = beat;
                    records_seen = records_seen + 1;
                    if (expected_head >= expected_tail || beat !== expected[expected_head % QUEUE]) begin
                        record_errors = record_errors + 1;
                        if (record_errors < 5)
                            $display("     record %h expected %h", beat, expected[expected_head % QUEUE]);
                    end
                    expected_head = expected_head + 1;
                end
            end
            if (beat_count % 32 == 31)
                in_pad = 1'b0;
        end
    endtask

    // reference capture control, one step per presented cycle
    localparam R_IDLE = 0, R_ARMED = 2, R_CAPTURE = 3, R_STOPPED = 4;
    integer    ref_state = R_IDLE;
    reg [31:0] ref_remaining;

    reg [19:0] cfg_start;
    reg [19:0] cfg_stop;
    reg        cfg_stop_event;
    reg        cfg_stop_count;
    reg [31:0] cfg_limit;
    reg [95:0] cfg_mask;
    reg [8:0]  cfg_filter;

    function trigger_hit(input [19:0] match, input integer stream, input [`TEV_W-1:0] bits);
        trigger_hit = match[17 + stream] && bits[`TEV_CODE] == match[7:0]
                   && (!match[16] || bits[`TEV_QP] == match[15:8]);
    endfunction

    // issue queues of the reference, fetch requests (0) and atomic commands (1),
    // with full issue times
    reg [`TEV_W-1:0] issue_queue [0:1][0:3];
    reg [37:0]       issue_time [0:1][0:3];
    integer          issue_depth [0:1];
    integer          issue_held [0:1];
    integer          issue_count = 0;
    integer          issue_max_delay = 0;
    integer          issue_recorded = 0;
    integer          issue_missed = 0;
    integer          atomic_waits = 0;

    initial begin
        issue_depth[0] = 4;
        issue_depth[1] = 2;
        issue_held[0] = 0;
        issue_held[1] = 0;
    end

    task reference_step(input [2:0] valid_in, input [3*`TEV_W-1:0] bits_in, input [37:0] stamp,
                        input [1:0] issue_in, input [2*`TEV_W-1:0] issue_bits);
        integer s;
        integer q;
        integer k;
        reg start_hit;
        reg stop_hit;
        reg capturing;
        reg wanted;
        reg [`TEV_W-1:0] one;
        reg [2:0] valid;
        reg [3*`TEV_W-1:0] bits;
        reg [1:0] missed;
        reg got;
        begin
            valid = valid_in;
            bits = bits_in;
            if (!config_bits[0]) begin
                issue_held[0] = 0;
                issue_held[1] = 0;
                issue_count = 0;
            end
            got = !valid[0] && issue_count != 0;
            if (got) begin
                // the older head first, the fetch request at equal age
                q = issue_held[0] == 0 || (issue_held[1] != 0 && issue_time[1][0] < issue_time[0][0]) ? 1 : 0;
                one = issue_queue[q][0];
                one[`TEV_DATA] = one[`TEV_DATA] | ({44'd0, stamp[3:0] - issue_time[q][0][3:0]} << 44);
                if (stamp - issue_time[q][0] > issue_max_delay)
                    issue_max_delay = stamp - issue_time[q][0];
                if (q == 1 && stamp - issue_time[q][0] > 1)
                    atomic_waits = atomic_waits + 1;
                valid[0] = 1'b1;
                bits[0 +: `TEV_W] = one;
                for (k = 0; k < 3; k = k + 1) begin
                    issue_queue[q][k] = issue_queue[q][k + 1];
                    issue_time[q][k] = issue_time[q][k + 1];
                end
                issue_held[q] = issue_held[q] - 1;
                issue_count = issue_count - 1;
            end
            missed = 2'd0;
            for (q = 0; q < 2; q = q + 1) begin
                one = issue_bits[`TEV_W*q +: `TEV_W];
                if (issue_in[q] && config_bits[0] && cfg_mask[2 + q] &&
                        (!cfg_filter[8] || one[`TEV_QP] == cfg_filter[7:0])) begin
                    if (issue_held[q] < issue_depth[q]) begin
                        issue_queue[q][issue_held[q]] = one;
                        issue_time[q][issue_held[q]] = stamp;
                        issue_held[q] = issue_held[q] + 1;
                        issue_count = issue_count + 1;
                    end else begin
                        missed[q] = 1'b1;
                    end
                end
            end
            start_hit = 1'b0;
            stop_hit  = 1'b0;
            for (s = 0; s < 3; s = s + 1) begin
                one = bits[`TEV_W*s +: `TEV_W];
                if (valid[s] && ref_state == R_ARMED && trigger_hit(cfg_start, s, one))
                    start_hit = 1'b1;
                if (valid[s] && ref_state == R_CAPTURE && cfg_stop_event && trigger_hit(cfg_stop, s, one))
                    stop_hit = 1'b1;
            end
            capturing = ref_state == R_CAPTURE || start_hit;
            for (s = 0; s < 3; s = s + 1) begin
                one = bits[`TEV_W*s +: `TEV_W];
                wanted = valid[s] && (
                           (cfg_mask[32*s + one[4:0]] && (!cfg_filter[8] || one[`TEV_QP] == cfg_filter[7:0]))
                        || (ref_state == R_ARMED && trigger_hit(cfg_start, s, one))
                        || (ref_state == R_CAPTURE && cfg_stop_event && trigger_hit(cfg_stop, s, one)));
                if (capturing && wanted && (!cfg_stop_count || ref_remaining != 0)) begin
                    expected[expected_tail % QUEUE] = {stamp, s[1:0], one[`TEV_CODE], one[`TEV_QP],
                                                       one[`TEV_PSN], one[`TEV_DATA]};
                    expected_tail = expected_tail + 1;
                    ref_remaining = ref_remaining - 1;
                    if (s == 0 && got)
                        issue_recorded = issue_recorded + 1;
                end
            end
            // a lost issue event is owed a place in the gap count, after the records of its cycle
            for (q = 0; q < 2; q = q + 1)
                if (capturing && missed[q]) begin
                    expected[expected_tail % QUEUE] = 128'd0;
                    expected_tail = expected_tail + 1;
                    issue_missed = issue_missed + 1;
                end
            if (capturing && cfg_stop_count && ref_remaining == 0)
                stop_hit = 1'b1;
            if (capturing)
                ref_state = stop_hit ? R_STOPPED : R_CAPTURE;
        end
    endtask

    // event source
    integer event_rate = 30;
    // With every stream loaded and the fifo still empty, a lost issue event
    // starts a chain of gap markers, each costing a slot, so the stalled run
    // that counts slots presents no issue events.
    integer issue_share = 25;
    reg [7:0] avoid_a;
    reg [7:0] avoid_b;

    task random_event(output [`TEV_W-1:0] bits);
        reg [31:0] r1;
        reg [31:0] r2;
        reg [31:0] r3;
        begin
            roll(r1);
            roll(r2);
            roll(r3);
            bits = {r3[15:0], r2, r1[31:16], r1[7:0] % 8'd6, 8'd0};
            bits[`TEV_CODE] = r2[31:28] == 4'hF ? 8'd32 + r1[12:8] : {3'd0, r1[12:8]};
            if (bits[`TEV_CODE] == avoid_a || bits[`TEV_CODE] == avoid_b)
                bits[`TEV_CODE] = 8'd9;
        end
    endtask

    // issue events as the fetch engine and the validator form them
    reg [7:0] issue_qp_limit = 8'd255;

    task random_issue(input integer kind, output [`TEV_W-1:0] bits);
        reg [31:0] r1;
        reg [31:0] r2;
        begin
            roll(r1);
            roll(r2);
            bits = {6'd0, r2[9:0], r1, 24'd0, 8'd0, kind ? `TRC_ATOMIC_COMMAND : `TRC_FETCH};
            bits[`TEV_QP] = r2[31:24] % issue_qp_limit;
            if (kind)
                bits[`TEV_W - 1 -: 11] = 11'd0;
        end
    endtask

    // the reference steps on every enabled edge, since the issue queue drains
    // in cycles without events too
    reg [2:0]          ref_valid = 3'd0;
    reg [3*`TEV_W-1:0] ref_bits;
    reg [1:0]          ref_issues = 2'd0;
    reg [2*`TEV_W-1:0] ref_issue_bits;

    always @(posedge clk)
        if (rst_n && (gate_on || fault == 5))
            reference_step(ref_valid, ref_bits, edges, ref_issues, ref_issue_bits);

    task present_all(input [2:0] valid, input [3*`TEV_W-1:0] bits, input [1:0] issues,
                     input [2*`TEV_W-1:0] issue_bits);
        reg [3*`TEV_W-1:0] sent;
        begin
            @(negedge clk);
            ev_valid = valid;
            sent = bits;
            if (fault == 1 && expected_tail == 20)
                sent = sent ^ {1'b1, {`TEV_W-1{1'b0}}, 1'b1, {`TEV_W-1{1'b0}}, 1'b1, {`TEV_W-1{1'b0}}};
            ev = sent;
            issue_valid = issues;
            issue_ev = issue_bits;
            ref_valid = valid;
            ref_bits = bits;
            ref_issues = issues;
            ref_issue_bits = issue_bits;
        end
    endtask

    task present(input [2:0] valid, input [3*`TEV_W-1:0] bits);
        present_all(valid, bits, 2'd0, {2*`TEV_W{1'b0}});
    endtask

    task idle_event;
        integer guard;
        begin
            @(negedge clk);
            ev_valid = 3'd0;
            issue_valid = 2'd0;
            ref_valid = 3'd0;
            ref_issues = 2'd0;
            // let the issue queue drain while the unit can still record it
            guard = 0;
            while (issue_count != 0 && guard < 20) begin
                @(negedge clk);
                guard = guard + 1;
            end
            repeat (2) @(negedge clk);
        end
    endtask

    // flood: headers in every even cycle, a fetch request of flood_qp in every
    // cycle and an atomic command of QP 7 in half the even cycles
    reg       issue_flood = 1'b0;
    reg [7:0] flood_qp = 8'd0;

    task run_random(input integer cycles, input integer rate);
        integer c;
        integer s;
        reg [2:0] valid;
        reg [3*`TEV_W-1:0] bits;
        reg [1:0] issues;
        reg [2*`TEV_W-1:0] issue_bits;
        reg [`TEV_W-1:0] one;
        reg [31:0] r;
        begin
            for (c = 0; c < cycles; c = c + 1) begin
                for (s = 0; s < 3; s = s + 1) begin
                    roll(r);
                    valid[s] = (r % 100) < rate;
                    random_event(one);
                    bits[`TEV_W*s +: `TEV_W] = one;
                end
                // headers only in even cycles, as the validator accepts them
                if (edges[0])
                    valid[0] = 1'b0;
                for (s = 0; s < 2; s = s + 1) begin
                    roll(r);
                    issues[s] = (r % 100) < rate * issue_share / 100;
                    random_issue(s, one);
                    issue_bits[`TEV_W*s +: `TEV_W] = one;
                end
                if (issue_flood) begin
                    valid[0] = !edges[0];
                    issues = {!edges[0] && r[0], 1'b1};
                    issue_bits[15:8] = flood_qp;
                    issue_bits[`TEV_W + 15 -: 8] = 8'd7;
                end
                present_all(valid, bits, issues, issue_bits);
            end
            idle_event;
        end
    endtask

    // the clock gate may close only with both issue queues empty
    integer gate_errors = 0;
    always @(posedge clk)
        if (rst_n && dut.idle && (dut.fetch_count != 3'd0 || dut.atomic_count != 2'd0))
            gate_errors = gate_errors + 1;

    // configuration
    task configure(input start_at_once, input stop_event, input stop_count, input [19:0] start,
                   input [19:0] stop, input [31:0] limit, input [95:0] mask, input [8:0] filter);
        begin
            cfg_start      = start;
            cfg_stop       = stop;
            cfg_stop_event = stop_event;
            cfg_stop_count = stop_count;
            cfg_limit      = limit;
            cfg_mask       = mask;
            cfg_filter     = filter;
            @(negedge clk);
            config_bits[3:1]     = {stop_count, stop_event, start_at_once};
            config_bits[63:32]   = {12'd0, (fault == 3) ? start ^ 20'h1 : start};
            config_bits[95:64]   = {12'd0, stop};
            config_bits[127:96]  = (fault == 4) ? limit + 32'd1 : limit;
            config_bits[223:128] = mask;
            config_bits[255:224] = {23'd0, filter};
        end
    endtask

    task wait_state(input [2:0] wanted, input integer limit, input [8*48-1:0] what);
        integer guard;
        begin
            guard = 0;
            while (state_now != wanted && guard < limit) begin
                @(negedge clk);
                guard = guard + 1;
            end
            check(state_now == wanted, what);
        end
    endtask

    task arm;
        begin
            @(negedge clk) config_bits[0] = fault == 16 && config_bits[0];
            repeat (3) @(negedge clk);
            config_bits[0] = fault != 10;
            ref_state = config_bits[1] ? R_CAPTURE : R_ARMED;
            ref_remaining = cfg_limit;
            stripes_expected = 0;
            repeat (2) @(negedge clk);
        end
    endtask

    task disarm_and_drain(input integer limit);
        integer guard;
        begin
            @(negedge clk) config_bits[0] = fault == 16;
            ref_state = R_IDLE;
            guard = 0;
            while (!(drained_now && state_now == 3'd0) && guard < limit) begin
                @(negedge clk);
                guard = guard + 1;
            end
            check(drained_now && state_now == 3'd0, "drained after disarm");
            repeat (4) @(negedge clk);
        end
    endtask

    task settle(input integer limit);
        integer guard;
        begin
            guard = 0;
            while (!drained_now && guard < limit) begin
                @(negedge clk);
                guard = guard + 1;
            end
            repeat (4) @(negedge clk);
        end
    endtask

    task account(input [8*48-1:0] what);
        begin
            check(record_errors == 0, "records match the reference");
            check(order_errors == 0, "timestamps in order");
            check(pad_errors == 0, "pads only at a stripe end");
            check(address_errors == 0, "stripe addresses");
            check(rate_errors == 0, "stripes within the spill rate");
            check(expected_head == expected_tail, what);
            if (expected_head != expected_tail)
                $display("     accounted %0d of %0d", expected_head, expected_tail);
            check(beat_count == 32 * address_count, "32 beats per stripe");
        end
    endtask

    // layout of one record, checked field by field
    reg [`TEV_W-1:0] trigger_event;
    reg [37:0]       trigger_time;
    integer          dropped_before;
    integer          events_offered;
    integer          guard;
    integer          c;
    reg [`TEV_W-1:0] blocker;
    reg [`TEV_W-1:0] fetch_one;
    reg [`TEV_W-1:0] atomic_one;

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        if ($test$plusargs("full_wrap"))
            full_wrap = 1'b1;
        avoid_a = fault == 8 ? 8'd255 : 8'd17;
        avoid_b = fault == 8 ? 8'd255 : 8'd23;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        check(state_now == 3'd0 && drained_now && !treq_valid && !twd_valid, "idle after reset");
        check(next_address == 27'h700_0000, "spill pointer at reset");

        // 1: start on a ring event of one QP, masks and filter, stop on a scheduler event
        configure(1'b0, 1'b1, 1'b0,
                  {3'b010, 1'b1, 8'd4, 8'd17},
                  {3'b100, 1'b0, 8'd0, 8'd23},
                  32'd0, {32'h0000_00FF, 32'h0F0F_0F0F, 32'hFFFF_0000}, {1'b0, 8'd0});
        arm;
        wait_state(3'd2, 100, "armed");
        if (fault == 8)
            present(3'b010, {{`TEV_W{1'b0}}, {48'd1, 24'd2, 8'd4, 8'd17}, {`TEV_W{1'b0}}});
        run_random(200, 40);
        check(expected_tail == 0 && records_seen == 0, "nothing before the start trigger");

        trigger_event = {48'hA1B2_C3D4_E5F6, 24'hABCDEF, 8'd4, fault == 7 ? 8'd18 : 8'd17};
        present(3'b010, {{`TEV_W{1'b0}}, trigger_event, {`TEV_W{1'b0}}});
        trigger_time = edges;
        idle_event;
        if (fault == 5) begin
            gate_on = 1'b0;
            run_random(10, 40);
            gate_on = 1'b1;
        end
        if (fault == 14)
            twd_rate = 0;
        run_random(400, 40);
        check(state_now == 3'd3, "capturing after the start trigger");
        present(3'b100, {{48'd5, 24'd6, 8'd0, fault == 7 ? 8'd24 : 8'd23}, {2*`TEV_W{1'b0}}});
        run_random(100, 40);
        check(state_now == 3'd4, "stopped on the second trigger");
        settle(5000);
        check(drained_now, "drained after the stop");
        check(next_address[8:0] == 9'd0 && next_address == 27'h700_0000 + 512 * address_count,
              "status spill address");
        check(first_record[47:0] == 48'hA1B2_C3D4_E5F6 && first_record[71:48] == 24'hABCDEF &&
              first_record[79:72] == 8'd4 && first_record[87:80] == 8'd17 &&
              first_record[89:88] == 2'd1 && first_record[127:90] == trigger_time, "record layout");
        check(pads_seen > 0 && beat_count % 32 == 0, "partial stripe padded");
        account("every captured event spilled");
        disarm_and_drain(1000);

        // 2: start at once, stop after a count, overload with a slow memory
        treq_rate = 50;
        twd_rate = 8;
        configure(1'b1, 1'b0, 1'b1, 20'd0, 20'd0, 32'd12000,
                  {96{1'b1}}, {1'b0, 8'd0});
        arm;
        wait_state(3'd3, 100, "capturing at once");
        dropped_before = gap_total;
        events_offered = expected_tail;
        run_random(6000, fault == 15 ? 0 : 90);
        check(state_now == 3'd4, "stopped after the count");
        check(expected_tail > events_offered, "count scenario produced events");
        twd_rate = 100;
        settle(40000);
        check(gap_markers > 0, "overflow wrote gap markers");
        check(dropped_now == gap_total - dropped_before, "drop total matches the gap markers");
        account("every event written or counted");
        disarm_and_drain(1000);

        // 3: wrap of the 16 MB ring, from a fresh arm
        treq_rate = 100;
        twd_rate = 100;
        configure(1'b1, 1'b0, 1'b0, 20'd0, 20'd0, 32'd0, {96{1'b1}}, {1'b0, 8'd0});
        arm;
        wait_state(3'd3, 100, "capturing for the wrap");
        check(next_address == 27'h700_0000 && dropped_now == 0, "arm restarts the ring");
        if (full_wrap) begin
            while (stripes_expected < 32768 + 24)
                run_random(1000, 100);
        end else begin
            // nothing is in flight yet, so the stripe counter can be preloaded
            // close to the end of the region
            if (fault != 12)
                dut.u_spill.stripe_index = (fault == 6) ? 15'h7FF1 : 15'h7FF0;
            stripes_expected = 32768 - 16;
            @(negedge clk);
            check(next_address == 27'h7FF_E000, "stripe counter preloaded");
            while (stripes_expected < 32768 + 24)
                run_random(200, 100);
        end
        check(wrapped_now, "wrapped status");
        disarm_and_drain(40000);
        account("wrap run accounted");
        check(wrap_step_seen, "stripe after 0x7FFFE00 went to 0x7000000");

        // 4: the unit never holds a source, so a stalled memory only costs records
        treq_rate = fault == 13 ? 100 : 0;
        twd_rate = fault == 13 ? 100 : 0;
        configure(fault != 17, 1'b0, fault == 13, 20'd0, 20'd0, 32'd100, {96{1'b1}}, {1'b0, 8'd0});
        arm;
        wait_state(3'd3, 100, "capturing with memory stalled");
        dropped_before = expected_tail;
        issue_share = 0;
        run_random(1500, 100);
        issue_share = 25;
        repeat (4) @(negedge clk);
        events_offered = expected_tail - dropped_before;
        check(events_offered > 3072 && dropped_now <= events_offered - 3072 &&
              dropped_now + 3080 >= events_offered, "full fifo drops and counts");
        check(state_now == 3'd3, "still capturing with memory stalled");
        $display("     stalled: %0d events, %0d dropped", expected_tail - dropped_before, dropped_now);
        twd_rate = 100;
        treq_rate = 100;
        disarm_and_drain(40000);
        account("stalled run accounted");

        // 5: start on an atomic command of one QP, stop on a fetch request of another,
        // with only the header stream enabled
        avoid_a = 8'd2;
        avoid_b = 8'd3;
        issue_qp_limit = 8'd200;
        configure(1'b0, 1'b1, 1'b0,
                  {3'b001, 1'b1, 8'd200, `TRC_ATOMIC_COMMAND},
                  {3'b001, 1'b1, 8'd201, `TRC_FETCH},
                  32'd0, {64'd0, 32'hFFFF_FFFF}, {1'b0, 8'd0});
        arm;
        wait_state(3'd2, 100, "armed on an atomic command");
        events_offered = expected_tail;
        first_index = records_seen;
        run_random(300, 40);
        check(expected_tail == events_offered, "nothing before the atomic command trigger");
        trigger_event = {11'd0, 1'b1, 4'd5, 32'h0008_0040, 24'd0, 8'd200, `TRC_ATOMIC_COMMAND};
        present_all(3'b000, {3*`TEV_W{1'b0}}, 2'b10, {trigger_event, {`TEV_W{1'b0}}});
        trigger_time = edges;
        idle_event;
        run_random(300, 40);
        check(state_now == 3'd3, "capturing after the atomic command");
        present_all(3'b000, {3*`TEV_W{1'b0}}, 2'b01,
                    {{`TEV_W{1'b0}}, {6'd0, 1'b1, 2'd2, 3'd4, 7'd0, 6'd32, 23'h01_2340, 24'd0, 8'd201, `TRC_FETCH}});
        run_random(100, 40);
        check(state_now == 3'd4, "stopped on the fetch request");
        settle(5000);
        check(first_record[87:80] == `TRC_ATOMIC_COMMAND && first_record[79:72] == 8'd200 &&
              first_record[89:88] == 2'd0 && first_record[127:90] - first_record[47:44] == trigger_time &&
              first_record[43:0] == trigger_event[40 +: 44], "atomic command record with its issue time");
        account("issue trigger run accounted");
        disarm_and_drain(1000);

        // 6: masked or filtered fetch requests take no queue room, so an atomic
        // command beside a flood of them waits one cycle
        avoid_a = 8'd17;
        avoid_b = 8'd23;
        configure(1'b1, 1'b0, 1'b0, 20'd0, 20'd0, 32'd0, {64'hFFFF_FFFF_FFFF_FFFF, 32'hFFFF_FFFB}, {1'b0, 8'd0});
        arm;
        wait_state(3'd3, 100, "capturing with fetch requests masked");
        events_offered = issue_missed;
        dropped_before = atomic_waits;
        issue_flood = 1'b1;
        flood_qp = 8'd9;
        run_random(400, 30);
        check(issue_missed == events_offered && atomic_waits == dropped_before,
              "masked fetch requests delay no atomic command");
        disarm_and_drain(40000);
        account("masked fetch run accounted");

        configure(1'b1, 1'b0, 1'b0, 20'd0, 20'd0, 32'd0, {96{1'b1}}, {1'b1, 8'd7});
        arm;
        wait_state(3'd3, 100, "capturing with QP 7 filtered");
        run_random(400, 30);
        issue_flood = 1'b0;
        check(issue_missed == events_offered && atomic_waits == dropped_before,
              "filtered fetch requests delay no atomic command");
        disarm_and_drain(40000);
        account("filtered fetch run accounted");

        // 7: entries left in the issue queues at a rearm are flushed, so a
        // capture started at once records nothing issued before it. Headers of
        // a masked code hold stream 0 so that the queues cannot drain.
        configure(1'b1, 1'b1, 1'b0, 20'd0, {3'b100, 1'b0, 8'd0, 8'd23}, 32'd0,
                  {64'hFFFF_FFFF_FFFF_FFFF, 32'hFFFF_FDFF}, {1'b0, 8'd0});
        arm;
        wait_state(3'd3, 100, "capturing before the rearm");
        run_random(100, 30);
        blocker = {48'd0, 24'd0, 8'd0, 8'd9};
        for (c = 0; c < 8; c = c + 1) begin
            random_issue(0, fetch_one);
            random_issue(1, atomic_one);
            present_all(3'b001, {{2*`TEV_W{1'b0}}, blocker}, 2'b11, {atomic_one, fetch_one});
        end
        present(3'b101, {{48'd5, 24'd6, 8'd0, 8'd23}, {`TEV_W{1'b0}}, blocker});
        guard = 0;
        while (!(drained_now && state_now == 3'd4) && guard < 5000) begin
            present(3'b001, {{2*`TEV_W{1'b0}}, blocker});
            guard = guard + 1;
        end
        check(drained_now && state_now == 3'd4, "stopped and drained before the rearm");
        check(dut.fetch_count == 3'd4 && dut.atomic_count == 2'd2, "issue queues full at the rearm");
        config_bits[0] = 1'b0;
        ref_state = R_IDLE;
        repeat (3) @(negedge clk);
        config_bits[0] = 1'b1;
        ref_state = R_CAPTURE;
        ref_remaining = cfg_limit;
        stripes_expected = 0;
        wait_state(3'd3, 100, "capturing at once after the rearm");
        repeat (2) @(negedge clk);
        idle_event;
        run_random(200, 30);
        present(3'b100, {{48'd5, 24'd6, 8'd0, 8'd23}, {2*`TEV_W{1'b0}}});
        run_random(50, 30);
        check(state_now == 3'd4, "stopped after the rearm");
        settle(5000);
        account("rearm run accounted");
        disarm_and_drain(1000);
        check(gate_errors == 0, "gate closed only with the issue queues empty");

        $display("     issue events: %0d recorded, %0d lost and counted, longest wait %0d cycles",
                 issue_recorded, issue_missed, issue_max_delay);
        check(issue_recorded > 1000 && issue_missed > 0, "issue events recorded and lost");
        check(issue_max_delay <= 12, "issue wait within 12 cycles");

        $display("trace_unit_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "trace_unit_tb failed");
        $finish;
    end

    initial begin
        #400_000_000;
        $display("trace_unit_tb: time-out");
        $display("trace_unit_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
