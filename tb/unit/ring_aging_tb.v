`timescale 1ns/1ps
`include "arouca_defs.vh"

module ring_aging_tb;

    localparam ROUND = 2048 * 8;
    localparam [1:0] IDLE = 2'd0, FRESH = 2'd1, STAMPED = 2'd2, AGED = 2'd3;

    reg clk = 1'b0;
    always #10 clk = ~clk;
    reg rst_n;

    integer passed, failed;
    integer cycle;

    // the validator's cycle parity
    reg odd;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) odd <= 1'b0;
        else        odd <= ~odd;

    reg         us_tick;
    reg  [3:0]  port_run;
    reg  [14:0] timeout;
    reg         command_valid;
    reg  [2:0]  command_kind;
    reg  [7:0]  command_qp;
    reg  [3:0]  command_seq;
    reg  [3:0]  command_tail;
    reg         answer_valid;
    reg  [7:0]  answer_qp;
    reg  [3:0]  answer_seq;
    reg  [1:0]  answer_port;
    reg         lookup_valid;
    reg  [7:0]  lookup_qp;
    wire [7:0]  lookup_aged;
    reg         inject_armed;
    reg  [8:0]  inject_word;
    wire        inject_double;
    wire        ev_valid;
    wire [`TEV_W-1:0] ev;
    wire [95:0] counters;
    wire [31:0] ecc_count;

    ring_aging dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .odd           (odd),
        .us_tick       (us_tick),
        .port_run      (port_run),
        .timeout       (timeout),
        .command_valid (command_valid),
        .command_kind  (command_kind),
        .command_qp    (command_qp),
        .command_seq   (command_seq),
        .command_tail  (command_tail),
        .answer_valid  (answer_valid),
        .answer_qp     (answer_qp),
        .answer_seq    (answer_seq),
        .answer_port   (answer_port),
        .lookup_valid  (lookup_valid),
        .lookup_qp     (lookup_qp),
        .lookup_aged   (lookup_aged),
        .inject_double (inject_double),
        .ev_valid      (ev_valid),
        .ev            (ev),
        .counters      (counters),
        .ecc_count     (ecc_count)
    );

    // a double error written into one stamp word the next time the sweep writes it
    assign inject_double = inject_armed && !dut.init_busy && dut.stamp_write && dut.stamp_waddr == inject_word;

    always @(posedge clk)
        if (inject_double)
            inject_armed <= 1'b0;

    task check;
        input            ok;
        input [8*64-1:0] what;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("%0t cycle %0d: FAIL %0s", $time, cycle, what);
            end
        end
    endtask

    always @(posedge clk)
        cycle <= rst_n ? cycle + 1 : 0;

    // aging events: one per mark, in even cycles only
    integer    events;
    reg [7:0]  event_qp;
    reg [47:0] event_data;

    always @(posedge clk)
        if (rst_n && ev_valid) begin
            events     <= events + 1;
            event_qp   <= ev[`TEV_QP];
            event_data <= ev[`TEV_DATA];
            check(!odd && ev[`TEV_CODE] == 8'h1d && ev[`TEV_PSN] == 24'd0, "aging event code, parity and psn");
        end

    function [1:0] state_of(input [7:0] qp, input [2:0] slot);
        reg [17:0] row;
        begin
            row = dut.rows[qp];
            state_of = row[2*slot +: 2];
        end
    endfunction

    task set_count(input integer port, input [15:0] value);
        begin
            @(negedge clk);
            dut.tick_count[16*port +: 16] = value;
        end
    endtask

    function [15:0] count_of(input integer port);
        count_of = dut.tick_count[16*port +: 16];
    endfunction

    task wait_cycles(input integer n);
        repeat (n) @(negedge clk);
    endtask

    // commands are presented in odd cycles, as the validator does in cycle 11
    task to_odd;
        begin
            @(negedge clk);
            if (!odd)
                @(negedge clk);
        end
    endtask

    task command(input [2:0] kind, input [7:0] qp, input [3:0] seq, input [3:0] tail, input with_answer,
                 input [1:0] port);
        begin
            to_odd;
            command_valid = 1'b1;
            command_kind  = kind;
            command_qp    = qp;
            command_seq   = seq;
            command_tail  = tail;
            answer_valid  = with_answer;
            answer_qp     = qp;
            answer_seq    = seq;
            answer_port   = port;
            @(negedge clk);
            command_valid = 1'b0;
            answer_valid  = 1'b0;
            wait_cycles(3);
        end
    endtask

    // an answer from the scheduler's own turns, which arrive in even cycles
    task answer(input [7:0] qp, input [3:0] seq, input [1:0] port);
        begin
            to_odd;
            @(negedge clk);
            answer_valid = 1'b1;
            answer_qp    = qp;
            answer_seq   = seq;
            answer_port  = port;
            @(negedge clk);
            answer_valid = 1'b0;
            wait_cycles(3);
        end
    endtask

    task lookup(input [7:0] qp, output [7:0] aged);
        begin
            to_odd;
            lookup_valid = 1'b1;
            lookup_qp    = qp;
            @(negedge clk);
            lookup_valid = 1'b0;
            @(negedge clk);
            @(negedge clk);
            aged = lookup_aged;
        end
    endtask


    reg [7:0]  aged;
    reg [31:0] errors_before;
    integer    events_before;
    integer    n;

    // wait for the cycle at the given offset from step 0 of the sweep's visit of
    // an entry; offsets from -1 (step 7 of the visit before) to 6
    task at_visit(input [10:0] entry, input integer offset);
        begin
            @(negedge clk);
            while (!(dut.sweep_entry == entry - 11'd1 && dut.step == 3'd7))
                @(negedge clk);
            repeat (offset + 1)
                @(negedge clk);
        end
    endtask

    // a visit that meets an update of its entry, which is answered on port 3
    // and due to be marked: kind 0 a duplicate, 1 an allocation of the slot,
    // 2 a turn's answer, 3 nothing
    task meet_visit(input integer kind, input [7:0] qp, input [2:0] slot, input integer offset,
                    input [1:0] expected);
        begin
            set_count(3, 16'd1000);
            command(`CMD_NEW_READ, qp, {1'b0, slot}, {1'b0, slot} + 4'd1, 1'b1, 2'd3);
            wait_cycles(ROUND + 100);
            at_visit({qp, slot} - 11'd1, -1);
            dut.tick_count[16*3 +: 16] = 16'd1000 + {1'b0, timeout};
            at_visit({qp, slot}, offset);
            case (kind)
                0, 1: begin
                    command_valid = 1'b1;
                    command_kind  = kind == 0 ? `CMD_DUPLICATE : `CMD_NEW_READ;
                    command_qp    = qp;
                    command_seq   = {kind == 1, slot};
                    command_tail  = {kind == 1, slot} + 4'd1;
                end
                2: begin
                    answer_valid = 1'b1;
                    answer_qp    = qp;
                    answer_seq   = {1'b0, slot};
                    answer_port  = 2'd3;
                end
                default: ;
            endcase
            @(negedge clk);
            command_valid = 1'b0;
            answer_valid  = 1'b0;
            wait_cycles(16);
            lookup(qp, aged);
            check(state_of(qp, slot) == expected && aged == (expected == AGED ? 8'd1 << slot : 8'h00),
                  kind == 0 ? "duplicate clear in the visit leaves no mark" :
                  kind == 1 ? "allocation in the visit leaves no mark" :
                  kind == 2 ? "answer in the visit leaves no mark" : "visit alone marks");
            if (state_of(qp, slot) != expected)
                $display("  kind %0d at offset %0d: state %0d", kind, offset, state_of(qp, slot));
        end
    endtask

    initial begin
        passed        = 0;
        failed        = 0;
        cycle         = 0;
        events        = 0;
        rst_n         = 1'b0;
        us_tick       = 1'b0;
        port_run      = 4'h0;
        timeout       = 15'd0;
        command_valid = 1'b0;
        command_kind  = 3'd0;
        command_qp    = 8'd0;
        command_seq   = 4'd0;
        command_tail  = 4'd0;
        answer_valid  = 1'b0;
        answer_qp     = 8'd0;
        answer_seq    = 4'd0;
        answer_port   = 2'd0;
        lookup_valid  = 1'b0;
        lookup_qp     = 8'd0;
        inject_armed  = 1'b0;
        inject_word   = 9'd0;
        #95 rst_n = 1'b1;
        wait_cycles(600);
        port_run = 4'hF;
        timeout  = 15'd3;

        // answered entry: stamped on the next visit, marked once its age reaches the timeout
        set_count(1, 16'd100);
        command(`CMD_NEW_READ, 8'd5, 4'd2, 4'd2, 1'b0, 2'd0);
        check(state_of(5, 2) == IDLE, "new entry idle");
        answer(8'd5, 4'd2, 2'd1);
        check(state_of(5, 2) == FRESH, "answered entry fresh");
        wait_cycles(ROUND + 100);
        check(state_of(5, 2) == STAMPED, "answered entry stamped within a round");
        set_count(1, 16'd102);
        wait_cycles(2 * ROUND);
        lookup(8'd5, aged);
        check(aged == 8'h00 && state_of(5, 2) == STAMPED, "no mark below the timeout");
        events_before = events;
        set_count(1, 16'd103);
        wait_cycles(ROUND + 100);
        lookup(8'd5, aged);
        check(aged == 8'h04 && state_of(5, 2) == AGED, "marked at the timeout");
        check(counters[31:0] == 32'd1, "aged counter");
        check(events == events_before + 1 && event_qp == 8'd5 && event_data[40:39] == 2'd1
              && event_data[38:36] == 3'd2 && event_data[35:20] == 16'd100, "aging event fields");

        // a duplicate clears its target to the tail; an answer in the same cycle is applied after it
        answer(8'd5, 4'd3, 2'd1);
        command(`CMD_DUPLICATE, 8'd5, 4'd2, 4'd4, 1'b1, 2'd1);
        check(state_of(5, 2) == FRESH && state_of(5, 3) == IDLE, "duplicate clears to the tail, answer after it");
        lookup(8'd5, aged);
        check(aged == 8'h00, "no mark after the duplicate");
        command(`CMD_DUPLICATE, 8'd5, 4'd10, 4'd2, 1'b0, 2'd0);
        check(state_of(5, 2) == IDLE, "duplicate of the oldest entry of a full ring clears all");
        answer(8'd5, 4'd0, 2'd1);
        answer(8'd5, 4'd1, 2'd1);
        command(`CMD_NEW_ATOMIC, 8'd5, 4'd9, 4'd9, 1'b0, 2'd0);
        check(state_of(5, 0) == FRESH && state_of(5, 1) == IDLE, "allocation clears its slot only");
        command(`CMD_REARM, 8'd5, 4'd0, 4'd0, 1'b0, 2'd0);
        for (n = 0; n < 8; n = n + 1)
            check(state_of(5, n) == IDLE, "rearm clears every entry");

        // timeout zero masks the marks at once and the sweep clears them (A4)
        set_count(0, 16'd2000);
        command(`CMD_NEW_READ, 8'd7, 4'd1, 4'd1, 1'b1, 2'd0);
        wait_cycles(ROUND + 100);
        set_count(0, 16'd2010);
        wait_cycles(ROUND + 100);
        lookup(8'd7, aged);
        check(aged == 8'h02, "entry aged before the disable");
        timeout = 15'd0;
        lookup(8'd7, aged);
        check(aged == 8'h00, "marks masked while the timeout is zero");
        wait_cycles(ROUND + 100);
        check(state_of(7, 1) == STAMPED, "sweep clears the marks while the timeout is zero");
        timeout = 15'd3;

        // a port that is not running does not count (A2)
        set_count(1, 16'd500);
        command(`CMD_NEW_READ, 8'd9, 4'd0, 4'd0, 1'b1, 2'd1);
        wait_cycles(ROUND + 100);
        port_run = 4'b1101;
        n = count_of(0);
        us_tick = 1'b1;
        wait_cycles(64 * 10 + 8);
        us_tick = 1'b0;
        check(count_of(1) == 16'd500 && count_of(0) - n >= 10, "count of a stopped port holds");
        wait_cycles(ROUND + 100);
        lookup(8'd9, aged);
        check(aged == 8'h00, "no aging while the port is stopped");
        port_run = 4'hF;
        us_tick = 1'b1;
        wait_cycles(64 * 4 + 8);
        us_tick = 1'b0;
        wait_cycles(ROUND + 100);
        lookup(8'd9, aged);
        check(aged == 8'h01, "aging resumes with the port");

        // the largest timeout, stamps and counts across the wrap (A5)
        timeout = 15'h7fff;
        set_count(2, 16'hfff0);
        command(`CMD_NEW_READ, 8'd11, 4'd6, 4'd6, 1'b1, 2'd2);
        command(`CMD_NEW_READ, 8'd11, 4'd5, 4'd5, 1'b1, 2'd2);
        wait_cycles(ROUND + 100);
        check(state_of(11, 6) == STAMPED && state_of(11, 5) == STAMPED, "stamped near the wrap");
        set_count(2, 16'hfff0 + 16'h7ffe);
        wait_cycles(2 * ROUND);
        lookup(8'd11, aged);
        check(aged == 8'h00, "no mark one tick below the largest timeout");
        set_count(2, 16'hfff0 + 16'h7fff);
        wait_cycles(ROUND + 100);
        lookup(8'd11, aged);
        check(aged == 8'h60, "marked at the largest timeout across the wrap");
        set_count(2, 16'hfff0);
        wait_cycles(2 * ROUND);
        lookup(8'd11, aged);
        check(aged == 8'h60, "marks stay when the age wraps");

        // a count that runs through the timeout at full speed is caught in the window
        command(`CMD_NEW_READ, 8'd12, 4'd3, 4'd3, 1'b1, 2'd2);
        wait_cycles(ROUND + 100);
        set_count(2, 16'hfff0 + 16'h7fff - 16'd300);
        us_tick = 1'b1;
        wait_cycles(3 * ROUND);
        us_tick = 1'b0;
        lookup(8'd12, aged);
        check(aged == 8'h08, "marked while the count runs through the timeout");

        // a stamp word with a double error: counted once, rewritten, its entry not marked (A3)
        timeout = 15'd3;
        errors_before = counters[63:32];
        set_count(3, 16'd40);
        command(`CMD_NEW_READ, 8'd13, 4'd0, 4'd0, 1'b0, 2'd0);
        inject_word  = {8'd13, 1'b0};
        inject_armed = 1'b1;
        answer(8'd13, 4'd0, 2'd3);
        wait_cycles(ROUND + 100);
        check(!inject_armed && state_of(13, 0) == STAMPED, "stamp written with a double error");
        set_count(3, 16'd90);
        wait_cycles(ROUND + 100);
        lookup(8'd13, aged);
        check(aged == 8'h00 && counters[63:32] == errors_before + 1, "damaged stamp counted, entry not marked");
        check(ecc_count == 32'h0001_0000, "damaged stamp in the ecc count");
        wait_cycles(ROUND + 100);
        lookup(8'd13, aged);
        check(aged == 8'h00 && counters[63:32] == errors_before + 1, "rewritten stamp counted once");
        check(ecc_count == 32'h0001_0000, "rewritten stamp in the ecc count once");
        set_count(3, 16'd93);
        wait_cycles(ROUND + 100);
        lookup(8'd13, aged);
        check(aged == 8'h01, "rewritten stamp ages again");


        // the sweep's visit meets a duplicate clear, an allocation or an answer of
        // its entry in any cycle of the visit, and leaves no mark on it
        timeout = 15'd3;
        port_run = 4'h0;
        meet_visit(3, 8'd40, 3'd2, 0, AGED);
        for (n = 0; n < 4; n = n + 1) begin
            meet_visit(0, 8'd42 + n, 3'd3, 2 * n - 1, IDLE);
            meet_visit(1, 8'd50 + n, 3'd4, 2 * n - 1, IDLE);
            meet_visit(2, 8'd58 + n, 3'd5, 2 * n, FRESH);
        end

        // a turn's answer of an entry in the cycle before the command that
        // allocates its slot to a new entry leaves the new entry unanswered
        set_count(3, 16'd2000);
        command(`CMD_NEW_READ, 8'd70, 4'd6, 4'd7, 1'b1, 2'd3);
        to_odd;
        @(negedge clk);
        answer_valid  = 1'b1;
        answer_qp     = 8'd70;
        answer_seq    = 4'd6;
        answer_port   = 2'd3;
        @(negedge clk);
        answer_valid  = 1'b0;
        command_valid = 1'b1;
        command_kind  = `CMD_NEW_READ;
        command_qp    = 8'd70;
        command_seq   = 4'd14;
        command_tail  = 4'd15;
        @(negedge clk);
        command_valid = 1'b0;
        wait_cycles(3);
        check(state_of(70, 6) == IDLE, "answer before the allocation leaves the new entry idle");
        set_count(3, 16'd2100);
        wait_cycles(2 * ROUND + 100);
        lookup(8'd70, aged);
        check(aged == 8'h00 && state_of(70, 6) == IDLE, "reallocated entry never stamped or marked");

        // an aged entry's slot taken by a new request loses its mark
        command(`CMD_NEW_READ, 8'd72, 4'd1, 4'd2, 1'b1, 2'd3);
        wait_cycles(ROUND + 100);
        set_count(3, 16'd2200);
        wait_cycles(ROUND + 100);
        lookup(8'd72, aged);
        check(aged == 8'h02, "entry aged before its slot is reused");
        command(`CMD_NEW_READ, 8'd72, 4'd9, 4'd10, 1'b0, 2'd3);
        lookup(8'd72, aged);
        check(aged == 8'h00 && state_of(72, 1) == IDLE, "reused slot loses its mark");
        command(`CMD_DUPLICATE, 8'd72, 4'd9, 4'd10, 1'b0, 2'd3);
        lookup(8'd72, aged);
        check(aged == 8'h00, "duplicate of the new entry not aged");

        // an answer that meets a lookup is dropped and counted
        errors_before = counters[95:64];
        to_odd;
        @(negedge clk);
        answer_valid = 1'b1;
        answer_qp    = 8'd74;
        answer_seq   = 4'd0;
        answer_port  = 2'd3;
        @(negedge clk);
        answer_valid = 1'b0;
        lookup_valid = 1'b1;
        lookup_qp    = 8'd75;
        @(negedge clk);
        lookup_valid = 1'b0;
        wait_cycles(3);
        check(counters[95:64] == errors_before + 1 && state_of(74, 0) == IDLE, "answer met by a lookup counted");
        answer(8'd74, 4'd0, 2'd3);
        check(counters[95:64] == errors_before + 1, "answer alone not counted");

        $display("ring_aging_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "ring_aging_tb failed");
        $finish;
    end

    initial begin
        #60_000_000;
        $display("ring_aging_tb: time-out");
        $display("ring_aging_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
