`timescale 1ns/1ps
`include "arouca_defs.vh"

module atomic_exec_tb;

    reg clk = 1'b0;
    always #10 clk = !clk;

    reg rst_n = 1'b0;
    reg clk_en = 1'b1;
    reg gate_next = 1'b1;
    reg gating = 1'b0;
    always @(posedge clk) begin
        clk_en    <= gate_next;
        gate_next <= !gating || ($random % 4 != 0);
    end
    integer now = 0;
    always @(posedge clk) now <= now + 1;

    // fault selects one broken input, so each check can be seen to fail:
    //  1 wrong expected value once      6 no memory errors           11 wrong expected epoch once
    //  2 sequence number changed once   7 one credit ignored         12 request address misread
    //  3 writes counted done late       8 stalled request misread    13 start gap expected as 51
    //  4 one write dropped by memory    9 one command at a time      14 one result uncounted
    //  5 memory serves one at a time   10 one error uncounted        15 results counted late
    // 17 poisoned command expected    18 final command damaged in      16 response without a request
    //    as a normal one                 one word only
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
                $display("FAIL %0t: %0s", $time, name);
            end
        end
    endtask

    reg                atm_valid = 1'b0;
    reg  [`ATM_W-1:0]  atm = {`ATM_W{1'b0}};
    wire               atm_credit_return;
    wire               res_valid;
    reg                res_ready = 1'b0;
    wire [7:0]         res_qp;
    wire [3:0]         res_seq;
    wire               res_epoch;
    wire               res_poison;
    wire [63:0]        res_data;
    wire               mreq_valid;
    reg                mreq_ready = 1'b0;
    wire               mreq_write;
    wire [26:0]        mreq_addr;
    wire [63:0]        mreq_data;
    wire [3:0]         mreq_tag;
    reg                mrsp_valid = 1'b0;
    reg  [3:0]         mrsp_tag = 4'd0;
    reg  [63:0]        mrsp_data = 64'd0;
    reg                mrsp_error = 1'b0;
    wire [32*4-1:0]    counters;
    wire [31:0]        ecc_count;

    atomic_exec #(.CREDITS(16), .START_GAP(50)) dut (
        .clk               (clk),
        .clk_en            (clk_en),
        .rst_n             (rst_n),
        .atm_valid         (atm_valid),
        .atm               (atm),
        .atm_credit_return (atm_credit_return),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_qp            (res_qp),
        .res_seq           (res_seq),
        .res_epoch         (res_epoch),
        .res_poison        (res_poison),
        .res_data          (res_data),
        .mreq_valid        (mreq_valid),
        .mreq_ready        (mreq_ready),
        .mreq_write        (mreq_write),
        .mreq_addr         (mreq_addr),
        .mreq_data         (mreq_data),
        .mreq_tag          (mreq_tag),
        .mrsp_valid        (mrsp_valid),
        .mrsp_tag          (mrsp_tag),
        .mrsp_data         (mrsp_data),
        .mrsp_error        (mrsp_error),
        .counters          (counters),
        .ecc_count         (ecc_count)
    );


    // eight operand addresses, four on each device
    function [26:0] addr_of;
        input [2:0] k;
        addr_of = 27'h0001000 + {22'd0, k[1:0], 3'b000} + (k[2] ? 27'h200 : 27'h0);
    endfunction

    function [2:0] index_of;
        input [26:0] a;
        index_of = {a[9], a[4:3]};
    endfunction

    // reference memory, updated in arrival order
    localparam N = 400;
    reg  [63:0] ref_mem     [0:7];
    reg  [63:0] dev_mem     [0:7];
    integer     writes_done [0:7];
    reg  [63:0] exp_old     [0:N-1];
    integer     exp_writes  [0:N-1];
    reg  [2:0]  exp_index   [0:N-1];
    reg         exp_epoch   [0:N-1];
    reg         answered    [0:N-1];
    reg         poisoned    [0:N-1];

    // Commands written with a double error in one word of the queue, and a
    // final one with two words lost. Verilator 5.046 builds leave them out,
    // because a force on the queue's constant-tied inject port does not reach
    // the written word there.
`ifdef VERILATOR
    localparam INJECT = 0;
`else
    localparam INJECT = 1;
`endif

    function [2:0] poison_of;
        input integer command;
        poison_of = !INJECT ? 3'b000 : (command == 100) ? 3'b001 : (command == 101) ? 3'b100 :
                    (command == 250) ? 3'b010 : (command == N) ? ((fault == 18) ? 3'b001 : 3'b101) : 3'b000;
    endfunction

    // the port is forced to zero before the release, because Verilator keeps
    // a forced value on a constant-tied port after a release
    always @(negedge clk)
        if (atm_valid && clk_en && poison_of({atm[`ATM_SEQ], atm[`ATM_QP]}) != 3'b000) begin
            case (poison_of({atm[`ATM_SEQ], atm[`ATM_QP]}))
                3'b001:  force dut.u_queue.inject_double = 3'b001;
                3'b010:  force dut.u_queue.inject_double = 3'b010;
                3'b100:  force dut.u_queue.inject_double = 3'b100;
                default: force dut.u_queue.inject_double = 3'b101;
            endcase
            @(posedge clk);
            #1 force dut.u_queue.inject_double = 3'b000;
            release dut.u_queue.inject_double;
        end
    integer     writes_planned [0:7];

    integer sent = 0, results = 0, handshakes = 0, credits = 16, credit_total = 0;
    integer errors_sent = 0, max_busy = 0, held_expected = 0;

    // command source, honouring credits and the gate
    integer id;
    reg [2:0]  k;
    reg        op;
    reg [63:0] swap, cmpv;

    always @(posedge clk) begin
        if (atm_valid && clk_en)
            atm_valid <= 1'b0;
        if (clk_en && atm_credit_return)
            credits = credits + ((fault == 7 && credit_total == 5) ? 0 : 1);
        if (clk_en && atm_credit_return) begin
            credit_total = credit_total + 1;
            check(credit_total <= results - ((fault == 15) ? 1 : 0), "credit returned only after the result");
        end
        if (rst_n && (!atm_valid || clk_en) && sent < N && credits > 0 && (fault != 9 || results == sent) &&
            ($random % 3 == 0)) begin
            id = sent;
            k  = ($random % 2 == 0) ? 3'd0 : $random;
            op = $random;
            swap = {$random, $random};
            cmpv = ($random % 2 == 0) ? ref_mem[k] : {$random, $random};
            exp_old[id]   = ref_mem[k] ^ ((fault == 1 && id == 77) ? 64'h1 : 64'h0);
            exp_index[id] = k;
            exp_epoch[id] = id[3] ^ (fault == 11 && id == 5);
            answered[id]  = 1'b0;
            poisoned[id]  = poison_of(id) != 3'b000 && !(fault == 17 && id == 100);
            // a damaged command changes no memory
            if (poison_of(id) == 3'b000 && op) begin
                ref_mem[k] = ref_mem[k] + swap;
                writes_planned[k] = writes_planned[k] + 1;
            end else if (poison_of(id) == 3'b000 && cmpv == ref_mem[k]) begin
                ref_mem[k] = swap;
                writes_planned[k] = writes_planned[k] + 1;
            end
            exp_writes[id] = writes_planned[k];
            atm_valid <= 1'b1;
            atm[`ATM_OP]    <= op;
            atm[`ATM_QP]    <= id[7:0];
            atm[`ATM_SEQ]   <= id[11:8] ^ ((fault == 2 && id == 33) ? 4'd1 : 4'd0);
            atm[`ATM_ADDR]  <= {5'd0, addr_of(k)};
            atm[`ATM_SWAP]  <= swap;
            atm[`ATM_CMP]   <= cmpv;
            atm[`ATM_EPOCH] <= id[3];
            sent = sent + 1;
            credits = credits - 1;
        end
    end

    // results
    integer rid;
    always @(posedge clk) begin
        res_ready <= $random % 4 != 0;
        if (clk_en && res_valid && res_ready) begin
            rid = {res_seq, res_qp};
            results = results + 1;
            if (!(fault == 14 && results == 10) && !res_poison)
                handshakes = handshakes + 1;
            if (rid >= sent || answered[rid]) begin
                check(1'b0, "result for a command sent and not yet answered");
            end else if (poisoned[rid] || res_poison) begin
                answered[rid] = 1'b1;
                check(poisoned[rid] && res_poison, "poisoned result for exactly the damaged commands");
            end else begin
                answered[rid] = 1'b1;
                check(1'b1, "result for a command sent and not yet answered");
                check(res_data == exp_old[rid], "result holds the original value in arrival order");
                if (res_data != exp_old[rid])
                    $display("     command %0d got %h expected %h", rid, res_data, exp_old[rid]);
                check(res_epoch == exp_epoch[rid], "result carries the command epoch");
                check(writes_done[exp_index[rid]] >= exp_writes[rid],
                      "result only after the write is done on the device");
            end
        end
    end

    // memory model: two devices, each in order, with random latency and errors
    reg         q_write [0:1][0:7];
    reg  [26:0] q_addr  [0:1][0:7];
    reg  [63:0] q_data  [0:1][0:7];
    reg  [3:0]  q_tag   [0:1][0:7];
    integer     q_time  [0:1][0:7];
    integer     q_rd [0:1];
    integer     q_wr [0:1];
    integer     d, turn = 0, busy;
    reg  [2:0]  ix;
    reg         err;
    reg         answer;
    reg         late_valid = 1'b0;
    reg  [2:0]  late_index;
    reg  [63:0] late_data;

    reg         seen_hold = 1'b0;
    reg  [26:0] seen_addr;
    reg  [3:0]  seen_tag;
    reg  [63:0] seen_data;
    reg         seen_write;

    always @(posedge clk) begin
        mrsp_valid <= 1'b0;
        if (late_valid) begin
            dev_mem[late_index] = late_data;
            late_valid = 1'b0;
        end

        // a stalled request must hold
        if (seen_hold && clk_en)
            check(mreq_valid && mreq_addr == (seen_addr ^ ((fault == 8) ? 27'h8 : 27'h0)) &&
                  mreq_tag == seen_tag && mreq_data == seen_data && mreq_write == seen_write,
                  "stalled memory request holds its fields");
        if (clk_en) begin
            seen_hold  = mreq_valid && !mreq_ready;
            seen_addr  = mreq_addr;
            seen_tag   = mreq_tag;
            seen_data  = mreq_data;
            seen_write = mreq_write;
        end

        if (clk_en && mreq_valid && mreq_ready) begin
            check((mreq_addr[2:0] | ((fault == 12) ? 3'd4 : 3'd0)) == 3'd0 && mreq_addr[26:10] == 17'd4,
                  "memory request address aligned and in range");
            d = mreq_addr[9];
            q_write[d][q_wr[d] % 8] = mreq_write;
            q_addr[d][q_wr[d] % 8]  = mreq_addr;
            q_data[d][q_wr[d] % 8]  = mreq_data;
            q_tag[d][q_wr[d] % 8]   = mreq_tag;
            q_time[d][q_wr[d] % 8]  = now + 4 + ($random & 127);
            q_wr[d] = q_wr[d] + 1;
        end
        busy = (q_wr[0] - q_rd[0]) + (q_wr[1] - q_rd[1]);
        if (busy > max_busy) max_busy = busy;

        answer = 1'b0;
        if (gate_next) begin
            for (d = 0; d < 2; d = d + 1) begin
                if (!answer && q_rd[turn] != q_wr[turn] && q_time[turn][q_rd[turn] % 8] <= now) begin
                    ix  = index_of(q_addr[turn][q_rd[turn] % 8]);
                    err = (fault != 6) && ($random % 6 == 0);
                    answer = 1'b1;
                    mrsp_valid <= 1'b1;
                    mrsp_tag   <= q_tag[turn][q_rd[turn] % 8];
                    mrsp_error <= err;
                    mrsp_data  <= err ? {$random, $random} : dev_mem[ix];
                    if (err)
                        errors_sent = errors_sent + ((fault == 10 && errors_sent == 3) ? 0 : 1);
                    if (!err && q_write[turn][q_rd[turn] % 8]) begin
                        if (fault == 3) begin
                            late_valid = 1'b1;
                            late_index = ix;
                            late_data  = q_data[turn][q_rd[turn] % 8];
                        end else if (!(fault == 4 && ix == 3'd0 && writes_done[0] == 10)) begin
                            dev_mem[ix] = q_data[turn][q_rd[turn] % 8];
                        end
                        writes_done[ix] = writes_done[ix] + ((fault == 3) ? 0 : 1);
                    end
                    q_rd[turn] = q_rd[turn] + 1;
                end
                turn = 1 - turn;
            end
        end

        if (fault == 16 && now == 3000 && !answer) begin
            mrsp_valid <= 1'b1;
            mrsp_tag   <= 4'd7;
            mrsp_error <= 1'b0;
        end

        mreq_ready <= (q_wr[0] - q_rd[0] < 6) && (q_wr[1] - q_rd[1] < 6) && ($random % 3 != 0) &&
                      !(fault == 5 && busy != 0);
    end

    // starts at least START_GAP enabled cycles apart
    integer last_start = -1000;
    integer enabled = 0;
    always @(posedge clk) begin
        if (clk_en) enabled <= enabled + 1;
        if (dut.insert) begin
            check(enabled - last_start >= ((fault == 13) ? 51 : 50), "atomics start at least 50 cycles apart");
            last_start <= enabled;
        end
    end

    // fault 3 counts a write as done one cycle after it has been acknowledged
    always @(posedge clk)
        if (fault == 3 && late_valid)
            writes_done[late_index] <= writes_done[late_index] + 1;

    task check_counter;
        input integer index;
        input integer value;
        input [511:0] name;
        begin
            check(counters[32*(index-72) +: 32] == value, name);
            if (counters[32*(index-72) +: 32] != value)
                $display("     counter %0d is %0d, expected %0d", index, counters[32*(index-72) +: 32], value);
        end
    endtask

    integer i, n, missing;

    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            ref_mem[i]        = {32'hfeed0000 + i, 32'h1000 * i};
            dev_mem[i]        = ref_mem[i];
            writes_done[i]    = 0;
            writes_planned[i] = 0;
        end
        q_rd[0] = 0; q_wr[0] = 0; q_rd[1] = 0; q_wr[1] = 0;

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;

        // half the run with the gate open, half with it toggling
        n = 0;
        while (results < N && n < 200000) begin
            @(posedge clk);
            n = n + 1;
            gating = sent >= N / 2;
        end
        gating = 1'b0;
        repeat (50) @(posedge clk);

        missing = 0;
        for (i = 0; i < N; i = i + 1)
            if (!answered[i]) missing = missing + 1;
        check(missing == 0 && results == N, "every command answered exactly once");
        missing = 0;
        for (i = 0; i < 8; i = i + 1)
            if (dev_mem[i] !== ref_mem[i]) missing = missing + 1;
        check(missing == 0, "memory holds the arrival-order result");
        check(credit_total == N && credits == 16, "one credit returned per command");
        check(max_busy >= 2, "operations to different addresses overlap");
        check(errors_sent > 0, "memory errors injected and retried");
        check(dut.assert_count == 0, "no simulation check inside the executor fired");
        check_counter(72, handshakes, "counter 72 atomics executed");
        check_counter(73, errors_sent, "counter 73 reissued after an error");
        check_counter(75, errors_sent, "counter 75 memory errors");
        check(counters[32*2 +: 32] > 0, "counter 74 atomics held behind another");
        check(ecc_count == (INJECT ? 32'h0003_0000 : 32'd0), "three uncorrectable commands counted");

        // a command with two words lost stops the executor
        if (INJECT) begin
        @(posedge clk);
        while (!clk_en) @(posedge clk);
        atm_valid <= 1'b1;
        atm[`ATM_QP]  <= N % 256;
        atm[`ATM_SEQ] <= N / 256;
        @(posedge clk);
        while (!clk_en) @(posedge clk);
        atm_valid <= 1'b0;
        n = results;
        repeat (400) @(posedge clk);
        check(results == n && dut.halted, "two lost words stop the executor");
        check(ecc_count == 32'h0004_0000, "the lost command counted");
        end

        $display("commands %0d, memory errors %0d, most requests in flight %0d, held %0d",
                 results, errors_sent, max_busy, counters[32*2 +: 32]);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "atomic_exec_tb failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "atomic_exec_tb timeout");
    end

endmodule
