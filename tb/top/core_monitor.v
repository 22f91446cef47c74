`timescale 1ns/1ps
`include "arouca_defs.vh"

module core_monitor (
    input wire                   clk,
    input wire                   rst_n,

    input wire [3:0]             hdr_valid,
    input wire [3:0]             hdr_ready,
    input wire [4*`HDR_W-1:0]    hdr,
    input wire                   cmd_valid,
    input wire [`CMD_W-1:0]      cmd,
    input wire                   atm_valid,
    input wire [`ATM_W-1:0]      atm,

    input wire                   fetch_valid,
    input wire                   fetch_ready,
    input wire [26:0]            fetch_addr,
    input wire [5:0]             fetch_beats,
    input wire [`TAG_W-1:0]      fetch_tag,
    input wire [3:0]             pkt_valid,
    input wire [3:0]             pkt_ready,
    input wire [4*`PKT_W-1:0]    pkt,
    input wire [3:0]             port_clear,
    input wire                   apply_damaged,

    // per gate: parsers 0 to 3, builders 0 to 3, executor, trace
    input wire [9:0]             gate_on,
    input wire [9:0]             gate_outputs,

    // the validator's acceptance checks taken a cycle early, against the
    // direct ones, for each source valid in an even cycle
    input wire                   load_into_full,
    input wire [4:0]             early_check,
    input wire [4:0]             early_locked,
    input wire [4:0]             direct_locked,
    input wire                   early_held,
    input wire                   direct_held
);

    // counts
    integer cycle;
    integer releases;
    integer passed;
    integer failed;
    integer accepts;
    integer commands;
    integer issue_checks;
    integer atomic_checks;
    integer fetches;
    integer packets;
    integer gate_closed [0:9];
    integer gate_faults;
    integer early_checks;

    // deliberate faults that show each check failing
    integer command_delay;
    integer issue_delay;
    integer atomic_delay;

    integer log;
    reg [8*256-1:0] log_name;
    reg [8*32-1:0] break_name;

    // accepted headers by cycle, 16 deep
    reg        accept_seen  [0:15];
    integer    accept_cycle [0:15];
    reg [1:0]  accept_port  [0:15];
    reg [7:0]  accept_qp    [0:15];
    reg [23:0] accept_psn   [0:15];

    // issues expected by cycle
    reg        expect_fetch [0:15];
    reg        expect_packet [0:15];
    reg [1:0]  expect_port  [0:15];
    reg        expect_atomic [0:15];
    reg [7:0]  expect_qp    [0:15];
    integer    expect_cycle [0:15];

    // recent accepts, for the scenario replay
    integer    recent_count;
    reg [7:0]  recent_qp    [0:63];
    reg [23:0] recent_psn   [0:63];
    integer    recent_cycle [0:63];
    integer    recent_release [0:63];

    integer i;
    integer p;
    integer last_accept;
    reg     in_reset;

    initial begin
        cycle = 0;
        releases = 0;
        passed = 0;
        failed = 0;
        accepts = 0;
        commands = 0;
        issue_checks = 0;
        atomic_checks = 0;
        fetches = 0;
        packets = 0;
        gate_faults = 0;
        early_checks = 0;
        for (i = 0; i < 10; i = i + 1)
            gate_closed[i] = 0;
        in_reset = 1'b1;
        last_accept = -10;
        recent_count = 0;
        command_delay = 11;
        issue_delay = 1;
        atomic_delay = 1;
        if ($value$plusargs("break=%s", break_name)) begin
            if (break_name == "latency") issue_delay = 2;
            if (break_name == "command") command_delay = 10;
            if (break_name == "atomic") atomic_delay = 2;
        end
        log = 0;
        if ($value$plusargs("events=%s", log_name))
            log = $fopen(log_name, "w");
        clear_history;
    end

    task clear_history;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                accept_seen[i] = 1'b0;
                accept_cycle[i] = -100;
                expect_fetch[i] = 1'b0;
                expect_packet[i] = 1'b0;
                expect_atomic[i] = 1'b0;
                expect_cycle[i] = -100;
            end
        end
    endtask

    task fail(input [8*80-1:0] text);
        begin
            failed = failed + 1;
            if (failed <= 20)
                $display("FAIL %0t: core cycle %0d: %0s", $realtime, cycle, text);
        end
    endtask

    function [`HDR_W-1:0] header_of(input integer port);
        header_of = hdr[port * `HDR_W +: `HDR_W];
    endfunction

    function [`PKT_W-1:0] packet_of(input integer port);
        packet_of = pkt[port * `PKT_W +: `PKT_W];
    endfunction

    reg [`HDR_W-1:0] h;
    reg [`PKT_W-1:0] k;
    reg [`ENT_W-1:0] entry;
    reg [2:0]        kind;
    reg [1:0]        port;
    reg [7:0]        qp;
    integer          slot;
    integer          target;
    integer          ports_accepted;

    // an unknown reset counts as reset, so the four-state run sees one release
    always @(posedge clk or negedge rst_n) begin
        if (rst_n !== 1'b1) begin
            if (!in_reset)
                clear_history;
            in_reset = 1'b1;
            cycle = 0;
        end else begin
            if (in_reset) begin
                in_reset = 1'b0;
                releases = releases + 1;
                cycle = 0;
                last_accept = -10;
                $display("core reset release %0d at %0t", releases, $realtime);
                if (log != 0)
                    $fwrite(log, "0 release %0d\n", releases);
            end

            // gated units stay silent while their clock is stopped
            for (i = 0; i < 10; i = i + 1)
                if (gate_on[i] === 1'b0) begin
                    gate_closed[i] = gate_closed[i] + 1;
                    if (gate_outputs[i] !== 1'b0) begin
                        gate_faults = gate_faults + 1;
                        fail("handshake output of a unit whose gate is closed");
                        if (gate_faults <= 10)
                            $display("  gate %0d, outputs %b", i, gate_outputs[i]);
                    end
                end

            // header accept
            ports_accepted = 0;
            for (p = 0; p < 4; p = p + 1) begin
                if (hdr_valid[p] && hdr_ready[p]) begin
                    ports_accepted = ports_accepted + 1;
                    h = header_of(p);
                    accepts = accepts + 1;
                    slot = cycle % 16;
                    accept_seen[slot] = 1'b1;
                    accept_cycle[slot] = cycle;
                    accept_port[slot] = p;
                    accept_qp[slot] = h[`HDR_QP];
                    accept_psn[slot] = h[`HDR_PSN];
                    recent_qp[recent_count % 64] = h[`HDR_QP];
                    recent_psn[recent_count % 64] = h[`HDR_PSN];
                    recent_cycle[recent_count % 64] = cycle;
                    recent_release[recent_count % 64] = releases;
                    recent_count = recent_count + 1;
                    if (log != 0)
                        $fwrite(log, "%0d hdr port=%0d kind=%0d qp=%0d psn=%06h va=%016h rkey=%08h len=%0d swap=%016h cmp=%016h\n",
                                cycle, p, h[`HDR_KIND], h[`HDR_QP], h[`HDR_PSN], h[`HDR_VA], h[`HDR_RKEY],
                                h[`HDR_LEN], h[`HDR_SWAP], h[`HDR_CMP]);
                end
            end
            if (load_into_full)
                fail("packet loaded into a full scheduler slot");
            early_checks = early_checks + (early_check != 5'd0);
            if (((early_locked ^ direct_locked) & early_check) != 5'd0
                || (early_check[4] && early_held !== direct_held))
                fail("acceptance check taken early differs from the direct one");
            if (ports_accepted > 1)
                fail("more than one header accepted in a cycle");
            if (ports_accepted > 0) begin
                if (cycle - last_accept < 2)
                    fail("headers accepted in consecutive cycles");
                last_accept = cycle;
            end

            // issues due in this cycle
            slot = cycle % 16;
            if (expect_cycle[slot] == cycle) begin
                if (expect_fetch[slot] || expect_packet[slot]) begin
                    issue_checks = issue_checks + 1;
                    if ((expect_fetch[slot] && fetch_valid && fetch_tag[`TAG_PORT] == expect_port[slot]) ||
                        (expect_packet[slot] && pkt_valid[expect_port[slot]])) begin
                        passed = passed + 1;
                    end else begin
                        fail("no issue 12 cycles after the accept");
                        $display("  port %0d qp %0d, fetch expected %b valid %b tag port %0d, packet expected %b valid %b",
                                 expect_port[slot], expect_qp[slot], expect_fetch[slot], fetch_valid,
                                 fetch_tag[`TAG_PORT], expect_packet[slot], pkt_valid[expect_port[slot]]);
                    end
                end
                if (expect_atomic[slot]) begin
                    atomic_checks = atomic_checks + 1;
                    if (atm_valid && atm[`ATM_QP] == expect_qp[slot]) begin
                        passed = passed + 1;
                    end else begin
                        fail("no atomic command 12 cycles after the accept");
                        $display("  qp %0d, atm_valid %b qp %0d", expect_qp[slot], atm_valid, atm[`ATM_QP]);
                    end
                end
            end
            if (atm_valid) begin
                if (!(expect_atomic[cycle % 16] && expect_cycle[cycle % 16] == cycle))
                    fail("atomic command without a new atomic in the cycle before");
                if (log != 0)
                    $fwrite(log, "%0d atm op=%0d qp=%0d seq=%0d addr=%08h swap=%016h cmp=%016h\n", cycle,
                            atm[`ATM_OP], atm[`ATM_QP], atm[`ATM_SEQ], atm[`ATM_ADDR], atm[`ATM_SWAP],
                            atm[`ATM_CMP]);
            end

            // scheduler command
            if (cmd_valid) begin
                commands = commands + 1;
                kind = cmd[`CMD_KIND];
                port = cmd[`CMD_PORT];
                qp = cmd[`CMD_QP];
                entry = cmd[`CMD_ENTRY];
                if (log != 0)
                    $fwrite(log, "%0d cmd kind=%0d qp=%0d port=%0d seq=%0d psn=%06h syn=%02h entry=%064h\n",
                            cycle, kind, qp, port, cmd[`CMD_SEQ], cmd[`CMD_PSN], cmd[`CMD_SYNDROME], entry);
                // a rearm, set error or reset was accepted in cycle - 11, and no header of
                // its QP may then have been in cycles 1 to 10
                if (kind == `CMD_REARM || kind == `CMD_ERROR)
                    for (i = 0; i < 64 && i < recent_count; i = i + 1)
                        if (recent_release[(recent_count - 1 - i) % 64] == releases &&
                            recent_qp[(recent_count - 1 - i) % 64] == qp &&
                            cycle - 11 - recent_cycle[(recent_count - 1 - i) % 64] >= 1 &&
                            cycle - 11 - recent_cycle[(recent_count - 1 - i) % 64] <= 10) begin
                            fail("QP command accepted while a header of its QP was in cycles 1 to 10");
                            $display("  kind %0d qp %0d, header accepted in cycle %0d", kind, qp,
                                     recent_cycle[(recent_count - 1 - i) % 64]);
                        end
                if (kind >= `CMD_NEW_READ && kind <= `CMD_NAK) begin
                    slot = (cycle - command_delay) % 16;
                    if (!(accept_seen[slot] && accept_cycle[slot] == cycle - command_delay &&
                          accept_qp[slot] == qp && accept_port[slot] == port)) begin
                        fail("command not 11 cycles after its header");
                        $display("  kind %0d qp %0d port %0d", kind, qp, port);
                    end else begin
                        passed = passed + 1;
                    end
                    target = (cycle + issue_delay) % 16;
                    if (kind == `CMD_NEW_ATOMIC) begin
                        target = (cycle + atomic_delay) % 16;
                        expect_atomic[target] = 1'b1;
                        expect_fetch[target] = 1'b0;
                        expect_packet[target] = 1'b0;
                        expect_qp[target] = qp;
                        expect_cycle[target] = cycle + atomic_delay;
                    end else if (port_clear[port] && !apply_damaged) begin
                        expect_atomic[target] = 1'b0;
                        expect_port[target] = port;
                        expect_qp[target] = qp;
                        expect_cycle[target] = cycle + issue_delay;
                        if (kind == `CMD_NAK ||
                            (kind == `CMD_DUPLICATE && entry[`ENT_KIND] != 2'd1)) begin
                            expect_fetch[target] = 1'b0;
                            expect_packet[target] = 1'b1;
                        end else begin
                            // a read may issue its NAK instead when its MR has changed,
                            // and a zero-length read has nothing to fetch
                            expect_fetch[target] = 1'b1;
                            expect_packet[target] = 1'b1;
                        end
                    end
                end
            end

            // fetch requests and packet commands
            if (fetch_valid && fetch_ready) begin
                fetches = fetches + 1;
                if (log != 0)
                    $fwrite(log, "%0d fetch addr=%07h beats=%0d row=%0d slot=%0d port=%0d\n", cycle, fetch_addr,
                            fetch_beats, fetch_tag[`TAG_ROW], fetch_tag[`TAG_SLOT], fetch_tag[`TAG_PORT]);
            end
            for (p = 0; p < 4; p = p + 1) begin
                if (pkt_valid[p] && pkt_ready[p]) begin
                    packets = packets + 1;
                    k = packet_of(p);
                    if (log != 0)
                        $fwrite(log, "%0d pkt port=%0d kind=%0d slot=%0d qp=%0d psn=%06h len=%0d offset=%0d syn=%02h atomic=%016h\n",
                                cycle, p, k[`PKT_KIND], k[`PKT_SLOT], k[`PKT_QP], k[`PKT_PSN], k[`PKT_LEN],
                                k[`PKT_OFFSET], k[`PKT_SYNDROME], k[`PKT_ATOMIC]);
                end
            end

            cycle = cycle + 1;
        end
    end

    task close_log;
        if (log != 0)
            $fclose(log);
    endtask

endmodule
