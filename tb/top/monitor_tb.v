`timescale 1ns/1ps
`include "arouca_defs.vh"

module monitor_tb;

    reg clk;
    reg rst_n;

    reg  [3:0]            hdr_valid;
    reg  [3:0]            hdr_ready;
    reg  [4*`HDR_W-1:0]   hdr;
    reg                   cmd_valid;
    reg  [`CMD_W-1:0]     cmd;
    reg                   atm_valid;
    reg  [`ATM_W-1:0]     atm;
    reg                   fetch_valid;
    reg  [`TAG_W-1:0]     fetch_tag;
    reg  [3:0]            pkt_valid;
    reg  [4*`PKT_W-1:0]   pkt;
    reg  [3:0]            port_clear;

    core_monitor u_monitor (
        .clk(clk), .rst_n(rst_n),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr(hdr),
        .cmd_valid(cmd_valid), .cmd(cmd), .atm_valid(atm_valid), .atm(atm),
        .fetch_valid(fetch_valid), .fetch_ready(1'b1), .fetch_addr(27'h0123450), .fetch_beats(6'd32),
        .fetch_tag(fetch_tag), .pkt_valid(pkt_valid), .pkt_ready(4'hF), .pkt(pkt),
        .port_clear(port_clear), .gate_on(10'h3FF), .gate_outputs(10'h000),
        .load_into_full(1'b0), .early_check(5'd0), .early_locked(5'd0), .direct_locked(5'd0), .early_held(1'b0), .direct_held(1'b0)
    );

    initial begin
        clk = 1'b0;
        forever #10 clk = ~clk;
    end

    // a pipeline that keeps the chip's timing: accept at t, command at t+11, issue at t+12
    localparam DEPTH = 16;
    reg        stage_valid [0:DEPTH-1];
    reg [2:0]  stage_action [0:DEPTH-1];
    reg [7:0]  stage_qp [0:DEPTH-1];
    reg [1:0]  stage_port [0:DEPTH-1];
    reg [23:0] stage_psn [0:DEPTH-1];
    integer    cycle;
    integer    i;
    reg [31:0] random_state;
    reg [`HDR_W-1:0] header;
    reg [`ENT_W-1:0] entry;
    reg [2:0] action;
    integer port;

    function [31:0] next_random(input [31:0] state);
        reg [31:0] s;
        begin
            s = state;
            s = s ^ (s << 13);
            s = s ^ (s >> 17);
            s = s ^ (s << 5);
            next_random = s;
        end
    endfunction

    initial begin
        rst_n = 1'b0;
        hdr_valid = 4'd0;
        hdr_ready = 4'd0;
        hdr = 0;
        cmd_valid = 1'b0;
        cmd = 0;
        atm_valid = 1'b0;
        atm = 0;
        fetch_valid = 1'b0;
        fetch_tag = 0;
        pkt_valid = 4'd0;
        pkt = 0;
        port_clear = 4'd0;
        cycle = 0;
        random_state = 32'h1357_9BDF;
        for (i = 0; i < DEPTH; i = i + 1)
            stage_valid[i] = 1'b0;
        #45 rst_n = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            hdr_valid <= 4'd0;
            hdr_ready <= 4'd0;
            cmd_valid <= 1'b0;
            atm_valid <= 1'b0;
            fetch_valid <= 1'b0;
            pkt_valid <= 4'd0;
            port_clear <= 4'd0;

            // issue for the command of the cycle before
            if (cmd_valid && port_clear[cmd[`CMD_PORT]]) begin
                if (cmd[`CMD_KIND] == `CMD_NAK) begin
                    pkt_valid[cmd[`CMD_PORT]] <= 1'b1;
                end else if (cmd[`CMD_KIND] != `CMD_NEW_ATOMIC) begin
                    fetch_valid <= 1'b1;
                    fetch_tag <= {cmd[`CMD_PORT], 3'd1, 7'd0};
                end
            end
            if (cmd_valid && cmd[`CMD_KIND] == `CMD_NEW_ATOMIC) begin
                atm_valid <= 1'b1;
                atm <= 0;
                atm[`ATM_QP] <= cmd[`CMD_QP];
            end

            // command for the header accepted 11 cycles ago
            i = (cycle + 1) % DEPTH;
            if (stage_valid[i] && stage_action[i] != 0) begin
                cmd_valid <= 1'b1;
                entry = 0;
                entry[`ENT_KIND] = 2'd1;
                entry[`ENT_LEN] = 32'd2048;
                cmd <= 0;
                cmd[`CMD_KIND] <= stage_action[i];
                cmd[`CMD_QP] <= stage_qp[i];
                cmd[`CMD_PORT] <= stage_port[i];
                cmd[`CMD_PSN] <= stage_psn[i];
                cmd[`CMD_ENTRY] <= entry;
                port_clear[stage_port[i]] <= stage_action[i] != `CMD_NEW_ATOMIC;
            end
            stage_valid[i] = 1'b0;

            // a header every other cycle, some of them dropped later
            if (cycle % 2 == 0 && cycle < 400) begin
                random_state = next_random(random_state);
                port = random_state[1:0];
                header = 0;
                header[`HDR_KIND] = `KIND_READ;
                header[`HDR_QP] = random_state[15:8];
                header[`HDR_PSN] = random_state[31:8];
                header[`HDR_PORT] = port;
                hdr <= 0;
                hdr[port * `HDR_W +: `HDR_W] <= header;
                hdr_valid[port] <= 1'b1;
                hdr_ready[port] <= 1'b1;
                case (random_state[18:16])
                    3'd0: action = 3'd0;
                    3'd1: action = `CMD_NEW_ATOMIC;
                    3'd2: action = `CMD_NAK;
                    3'd3: action = `CMD_DUPLICATE;
                    default: action = `CMD_NEW_READ;
                endcase
                // the monitor sees the header one cycle later and its command 11 after that
                stage_valid[(cycle + 12) % DEPTH] = 1'b1;
                stage_action[(cycle + 12) % DEPTH] = action;
                stage_qp[(cycle + 12) % DEPTH] = random_state[15:8];
                stage_port[(cycle + 12) % DEPTH] = port;
                stage_psn[(cycle + 12) % DEPTH] = random_state[31:8];
            end
            cycle = cycle + 1;
        end
    end

    integer failed;

    initial begin
        #9000;
        failed = u_monitor.failed;
        if (u_monitor.issue_checks < 50 || u_monitor.atomic_checks < 10)
            failed = failed + 1;
        $display("accepts %0d, commands %0d, issue checks %0d, atomic checks %0d", u_monitor.accepts,
                 u_monitor.commands, u_monitor.issue_checks, u_monitor.atomic_checks);
        u_monitor.close_log;
        $display("%0d passed, %0d failed", u_monitor.passed, failed);
        if (failed != 0)
            $fatal(1, "monitor test failed");
        $finish;
    end

endmodule
