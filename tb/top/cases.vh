    // scenario cases from tests/cases, replayed against one QP
    reg [8*256-1:0] case_name;
    integer         case_fd;
    integer         effect_cycle;
    reg [8*64-1:0]  token;
    reg [8*64-1:0]  pushed_token;
    reg             has_pushed;

    // every response the design sent for the case QP
    integer    sent_count;
    reg [7:0]  sent_opcode   [0:4095];
    reg [23:0] sent_psn      [0:4095];
    reg [7:0]  sent_syndrome [0:4095];
    reg [63:0] sent_value    [0:4095];

    // checks, evaluated at the end
    localparam CHECK_SENDS   = 1;
    localparam CHECK_NEVER   = 2;
    localparam CHECK_READ    = 3;
    localparam CHECK_COUNTER = 4;

    integer    case_checks;
    integer    check_kind   [0:127];
    reg [7:0]  check_opcode [0:127];
    reg [23:0] check_psn    [0:127];
    reg [63:0] check_value  [0:127];
    reg        check_valued [0:127];
    reg [31:0] check_address [0:127];
    integer    check_line   [0:127];

    // settings of the current line
    integer    line_number;
    reg [63:0] set_qp;
    reg [63:0] set_port;
    reg [63:0] set_epsn;
    reg [63:0] set_address;
    reg [63:0] set_data;
    reg [63:0] set_psn;
    reg [63:0] set_packets;
    reg [63:0] set_va;
    reg [63:0] set_add;
    reg [63:0] set_compare;
    reg [63:0] set_swap;
    reg [63:0] set_repeat;
    reg [63:0] set_cycles;
    reg [63:0] set_result;
    reg        set_has_result;
    integer    set_at;

    // host QP commands held in front of the validator
    reg        host_held;
    reg        rearm_deferred;
    reg [23:0] rearm_psn;

    initial begin
        drop_request_psn = -1;
        dup_request_psn = -1;
        drop_response_psn = -1;
        dup_response_psn = -1;
        request_dropped = 1'b0;
        sent_count = 0;
        case_checks = 0;
        case_qp = -1;
        has_pushed = 1'b0;
        host_held = 1'b0;
        rearm_deferred = 1'b0;
        rearm_psn = 24'd0;
    end

    function integer token_length(input [8*64-1:0] word);
        integer n;
        begin
            token_length = 0;
            for (n = 0; n < 64; n = n + 1)
                if (word[8 * n +: 8] != 8'd0)
                    token_length = n + 1;
        end
    endfunction

    // position of '=' counted from the left, or -1
    function integer equals_at(input [8*64-1:0] word);
        integer n;
        integer length;
        begin
            length = token_length(word);
            equals_at = -1;
            for (n = length - 1; n >= 0; n = n - 1)
                if (word[8 * n +: 8] == "=" && equals_at < 0)
                    equals_at = length - 1 - n;
        end
    endfunction

    function [63:0] token_number(input [8*64-1:0] word);
        integer n;
        integer length;
        integer start;
        reg [7:0] c;
        reg hex;
        begin
            length = token_length(word);
            hex = length > 2 && word[8 * (length - 1) +: 8] == "0" &&
                  (word[8 * (length - 2) +: 8] == "x" || word[8 * (length - 2) +: 8] == "X");
            start = hex ? length - 3 : length - 1;
            token_number = 64'd0;
            for (n = start; n >= 0; n = n - 1) begin
                c = word[8 * n +: 8];
                if (hex)
                    token_number = token_number * 16 + ((c >= "a") ? c - "a" + 10 : (c >= "A") ? c - "A" + 10 : c - "0");
                else
                    token_number = token_number * 10 + (c - "0");
            end
        end
    endfunction

    task read_token(output found);
        integer status;
        begin
            if (has_pushed) begin
                token = pushed_token;
                has_pushed = 1'b0;
                found = 1'b1;
            end else begin
                token = 0;
                status = $fscanf(case_fd, "%s", token);
                found = status == 1;
            end
        end
    endtask

    task push_token;
        begin
            pushed_token = token;
            has_pushed = 1'b1;
        end
    endtask

    // name=value settings up to the next line
    task read_settings;
        reg found;
        reg [8*64-1:0] name;
        reg [63:0] value;
        integer split;
        integer length;
        begin
            set_at = -1;
            set_has_result = 1'b0;
            set_repeat = 1;
            found = 1'b1;
            while (found) begin
                read_token(found);
                if (found) begin
                    split = equals_at(token);
                    if (split < 0) begin
                        push_token;
                        found = 1'b0;
                    end else begin
                        length = token_length(token);
                        name = token >> (8 * (length - split));
                        value = token_number(token & ((512'd1 << (8 * (length - split - 1))) - 1));
                        if (name == "qp") set_qp = value;
                        else if (name == "port") set_port = value;
                        else if (name == "epsn") set_epsn = value;
                        else if (name == "address") set_address = value;
                        else if (name == "data") set_data = value;
                        else if (name == "psn") set_psn = value;
                        else if (name == "packets") set_packets = value;
                        else if (name == "va") set_va = value;
                        else if (name == "add") set_add = value;
                        else if (name == "compare") set_compare = value;
                        else if (name == "swap") set_swap = value;
                        else if (name == "repeat") set_repeat = value;
                        else if (name == "cycles") set_cycles = value;
                        else if (name == "result") begin
                            set_result = value;
                            set_has_result = 1'b1;
                        end else if (name == "at") begin
                            // "+N" parses as a number once the sign is dropped
                            set_at = token_number(token & ((512'd1 << (8 * (length - split - 2))) - 1));
                        end else begin
                            fail("case setting not understood");
                            if (fail_prints <= 40) $display("  line %0d: %0s", line_number, token);
                        end
                    end
                end
            end
        end
    endtask

    function [7:0] opcode_of(input [8*64-1:0] word);
        if (word == "read_first") opcode_of = 8'h0D;
        else if (word == "read_middle") opcode_of = 8'h0E;
        else if (word == "read_last") opcode_of = 8'h0F;
        else if (word == "read_only") opcode_of = 8'h10;
        else if (word == "ack") opcode_of = 8'h11;
        else if (word == "atomic_ack") opcode_of = 8'h12;
        else if (word == "nak") opcode_of = 8'hFF;
        else opcode_of = 8'h00;
    endfunction

`ifndef NETLIST
    task wait_cycle(input integer target);
        begin
            while (u_monitor.cycle < target)
                @(posedge dut.u_core.clk);
        end
    endtask

    task wait_at;
        begin
            if (set_at >= 0)
                wait_cycle(effect_cycle + set_at);
        end
    endtask

    // a register write whose last byte is held until the line takes effect
    task case_register_write(input [15:0] address, input [31:0] value, input hold_last);
        integer id;
        begin
            u_usb.begin_command(8'h01, id);
            u_usb.put(address[15:8]);
            u_usb.put(address[7:0]);
            u_usb.put(value[31:24]);
            u_usb.put(value[23:16]);
            u_usb.put(value[15:8]);
            if (hold_last)
                wait_at;
            u_usb.put(value[7:0]);
        end
    endtask

    task case_qp_command(input [2:0] operation, input [23:0] psn);
        begin
            case_register_write(REG_QPC_EPSN, psn, 1'b0);
            case_register_write(REG_QPC_PORT, qp_port[case_qp], 1'b0);
            case_register_write(REG_QPC_GO, {21'd0, operation, case_qp[7:0]}, 1'b1);
            effect_cycle = u_monitor.cycle;
        end
    endtask

    // send one request and wait for the validator to take it or the link to lose it
    task case_send(input integer seq, input integer from_packet);
        integer start;
        integer index;
        integer waited;
        reg [23:0] psn;
        reg taken;
        begin
            psn = rq_psn[slot_of(case_qp, seq)] + from_packet;
            start = u_monitor.recent_count;
            request_dropped = 1'b0;
            queue_send(case_qp, seq, from_packet);
            taken = 1'b0;
            waited = 0;
            while (!taken && !request_dropped && waited < 5000) begin
                @(posedge dut.u_core.clk);
                waited = waited + 1;
                for (index = start; index < u_monitor.recent_count; index = index + 1)
                    if (u_monitor.recent_qp[index % 64] == case_qp && u_monitor.recent_psn[index % 64] == psn &&
                        !taken) begin
                        taken = 1'b1;
                        effect_cycle = u_monitor.recent_cycle[index % 64];
                    end
            end
            if (request_dropped)
                effect_cycle = u_monitor.cycle;
            if (!taken && !request_dropped) begin
                fail("case request never accepted");
                if (fail_prints <= 40) $display("  line %0d: psn %h", line_number, psn);
                effect_cycle = u_monitor.cycle;
            end
        end
    endtask

    task set_hold(input integer what, input hold);
        begin
            wait_at;
            if (what == 0) begin
                // the executor keeps a finished result until the hold ends, so the
                // ring write can be placed in a given cycle whatever the sdram latency
                if (hold) begin
                    force dut.u_core.res_valid = 1'b0;
                    force dut.u_core.res_ready = 1'b0;
                end else begin
                    release dut.u_core.res_valid;
                    release dut.u_core.res_ready;
                end
            end else if (what == 2) begin
                // a host QP command waits in front of the validator until the release, so
                // that it meets a header in a given cycle whatever the host port latency
                host_held = hold;
                if (hold) begin
                    force dut.u_core.qpc_valid = 1'b0;
                end else begin
                    release dut.u_core.qpc_valid;
                    if (rearm_deferred) begin
                        rearm_deferred = 1'b0;
                        qp_start(case_qp, rearm_psn);
                        qp_grace[case_qp] = $time + grace_ns;
                    end
                end
            end else begin
                // the lane's valid and ready are both held low, so neither side sees a transfer
                case (qp_port[case_qp])
                    0: if (hold) begin
                        force dut.g_port[0].u_port.tx_valid = 1'b0;
                        force dut.g_port[0].u_port.tx_ready = 1'b0;
                    end else begin
                        release dut.g_port[0].u_port.tx_valid;
                        release dut.g_port[0].u_port.tx_ready;
                    end
                    1: if (hold) begin
                        force dut.g_port[1].u_port.tx_valid = 1'b0;
                        force dut.g_port[1].u_port.tx_ready = 1'b0;
                    end else begin
                        release dut.g_port[1].u_port.tx_valid;
                        release dut.g_port[1].u_port.tx_ready;
                    end
                    2: if (hold) begin
                        force dut.g_port[2].u_port.tx_valid = 1'b0;
                        force dut.g_port[2].u_port.tx_ready = 1'b0;
                    end else begin
                        release dut.g_port[2].u_port.tx_valid;
                        release dut.g_port[2].u_port.tx_ready;
                    end
                    default: if (hold) begin
                        force dut.g_port[3].u_port.tx_valid = 1'b0;
                        force dut.g_port[3].u_port.tx_ready = 1'b0;
                    end else begin
                        release dut.g_port[3].u_port.tx_valid;
                        release dut.g_port[3].u_port.tx_ready;
                    end
                endcase
            end
            effect_cycle = u_monitor.cycle;
        end
    endtask

    task add_check(input integer kind, input [7:0] opcode);
        begin
            check_kind[case_checks] = kind;
            check_opcode[case_checks] = opcode;
            check_psn[case_checks] = set_psn;
            check_value[case_checks] = set_result;
            check_valued[case_checks] = set_has_result;
            check_line[case_checks] = line_number;
            case_checks = case_checks + 1;
        end
    endtask

    task case_line(input [8*64-1:0] actor);
        reg [8*64-1:0] action;
        reg [8*64-1:0] what;
        reg found;
        integer seq;
        integer index;
        integer n;
        integer waited;
        reg [63:0] first_number;
        begin
            line_number = line_number + 1;
            read_token(found);
            action = token;
            if (actor == "counter") begin
                first_number = token_number(action);
                read_token(found);
                set_address = first_number;
                set_result = token_number(token);
                check_kind[case_checks] = CHECK_COUNTER;
                check_address[case_checks] = first_number;
                check_value[case_checks] = set_result;
                check_line[case_checks] = line_number;
                case_checks = case_checks + 1;
            end else if (actor == "responder") begin
                read_token(found);
                what = token;
                read_settings;
                if (opcode_of(what) == 8'h00) begin
                    fail("case opcode not understood");
                    if (fail_prints <= 40) $display("  line %0d: %0s", line_number, what);
                end
                add_check(action == "never" ? CHECK_NEVER : CHECK_SENDS, opcode_of(what));
            end else if (actor == "link") begin
                read_token(found);
                what = token;
                read_settings;
                if (action == "drop" && what == "request") drop_request_psn = set_psn;
                else if (action == "drop") drop_response_psn = set_psn;
                else if (what == "request") dup_request_psn = set_psn;
                else dup_response_psn = set_psn;
            end else begin
                if (equals_at(action) >= 0) begin
                    // "wait cycles=N" has no action word
                    push_token;
                    action = 0;
                end
                read_settings;
                if (actor == "host" && action == "connect") begin
                    case_qp = set_qp;
                    qp_port[case_qp] = set_port;
                    case_mode = 1'b1;
                    case_base = case_qp * 27'h010_0000;
                    configure_ports;
                    configure_mr(case_qp, case_qp, 64'd0, 32'h0010_0000, case_qp * 32'h0010_0000, 2'b11, 1'b1);
                    configure_connection(case_qp);
                    host_qp_command(case_qp, 3'd1, set_epsn);
                    host_sync;
                    host_wait_links(4'd1 << set_port);
                    qp_passive[case_qp] = 1'b1;
                    qp_posts[case_qp] = 0;
                    qp_start(case_qp, set_epsn);
                    effect_cycle = u_monitor.cycle;
                end else if (actor == "host" && action == "rearm") begin
                    case_qp_command(3'd1, set_epsn);
                    // a held rearm restarts the requester when it is let go
                    if (host_held) begin
                        rearm_deferred = 1'b1;
                        rearm_psn = set_epsn;
                    end else begin
                        qp_start(case_qp, set_epsn);
                        qp_grace[case_qp] = $time + grace_ns;
                    end
                end else if (actor == "host" && action == "set-error") begin
                    case_qp_command(3'd2, 24'd0);
                end else if (actor == "host" && (action == "hold" || action == "release")) begin
                    set_hold(2, action == "hold");
                end else if (actor == "host" && action == "write") begin
                    wait_at;
                    host_write(set_address, set_data);
                    effect_cycle = u_monitor.cycle;
                end else if (actor == "host" && action == "read") begin
                    check_kind[case_checks] = CHECK_READ;
                    check_address[case_checks] = set_address;
                    check_value[case_checks] = set_data;
                    check_line[case_checks] = line_number;
                    case_checks = case_checks + 1;
                end else if (actor == "requester" && (action == "read" || action == "fadd" || action == "cas")) begin
                    wait_at;
                    qp_npsn[case_qp] = set_psn;
                    if (action == "read")
                        script_request(case_qp, `KIND_READ, MTU * set_psn, MTU * set_packets, case_qp, 64'd0, 64'd0,
                                       8'h00, 1'b0);
                    else if (action == "fadd")
                        script_request(case_qp, `KIND_FETCH_ADD, set_va, 8, case_qp, set_add, 64'd0, 8'h00, 1'b0);
                    else
                        script_request(case_qp, `KIND_CMP_SWAP, set_va, 8, case_qp, set_swap, set_compare, 8'h00, 1'b0);
                    case_send(qp_next[case_qp] - 1, 0);
                end else if (actor == "requester" && action == "retry") begin
                    wait_at;
                    find_request(case_qp, set_psn, seq, index);
                    if (seq < 0) begin
                        fail("case retry of a PSN never requested");
                    end else begin
                        for (n = 0; n < set_repeat; n = n + 1)
                            case_send(seq, index);
                    end
                end else if (actor == "requester" && action == "completes") begin
                    find_request(case_qp, set_psn, seq, index);
                    waited = 0;
                    while (seq >= qp_first[case_qp] && waited < 3000) begin
                        #1000;
                        waited = waited + 1;
                    end
                    check(seq >= 0 && seq < qp_first[case_qp], "case request completed");
                    if (seq < 0 || seq >= qp_first[case_qp])
                        if (fail_prints <= 40) $display("  line %0d: psn %h", line_number, set_psn[23:0]);
                    effect_cycle = u_monitor.cycle;
                end else if (actor == "port") begin
                    set_hold(1, action == "hold");
                end else if (actor == "memory") begin
                    set_hold(0, action == "hold");
                end else if (actor == "wait") begin
                    wait_at;
                    wait_cycle(u_monitor.cycle + set_cycles);
                    effect_cycle = u_monitor.cycle;
                end else begin
                    fail("case line not understood");
                    if (fail_prints <= 40) $display("  line %0d: %0s %0s", line_number, actor, action);
                end
            end
        end
    endtask
`endif

    // responses seen at the PHY, before any loss the case injects
    task note_case_response;
        reg [7:0] opcode;
        begin
            opcode = rx_frame[42];
            sent_opcode[sent_count % 4096] = opcode;
            sent_psn[sent_count % 4096] = {rx_frame[51], rx_frame[52], rx_frame[53]};
            sent_syndrome[sent_count % 4096] = (opcode == 8'h0E) ? 8'h1F : rx_frame[54];
            sent_value[sent_count % 4096] = (opcode == 8'h12) ? get64(58) : 64'd0;
            sent_count = sent_count + 1;
        end
    endtask

    function response_matches(input integer index, input integer c);
        begin
            if (check_opcode[c] == 8'hFF)
                response_matches = sent_opcode[index] == 8'h11 && sent_syndrome[index] != 8'h1F;
            else
                response_matches = sent_opcode[index] == check_opcode[c] && sent_psn[index] == check_psn[c] &&
                                   (!check_valued[c] || sent_value[index] == check_value[c]);
        end
    endfunction

    task evaluate_case;
        integer c;
        integer index;
        integer position;
        integer hits;
        reg [31:0] value;
        reg [7:0] status;
        begin
            position = 0;
            for (c = 0; c < case_checks; c = c + 1) begin
                case (check_kind[c])
                    CHECK_SENDS: begin
                        hits = -1;
                        for (index = position; index < sent_count && hits < 0; index = index + 1)
                            if (response_matches(index, c))
                                hits = index;
                        check(hits >= 0, "case: responder sends");
                        if (hits >= 0)
                            position = hits + 1;
                        else
                            if (fail_prints <= 40) $display("  line %0d: opcode %h psn %h not sent in order", check_line[c], check_opcode[c],
                                     check_psn[c]);
                    end
                    CHECK_NEVER: begin
                        hits = 0;
                        for (index = 0; index < sent_count; index = index + 1)
                            if (response_matches(index, c))
                                hits = hits + 1;
                        check(hits == 0, "case: responder never sends");
                        if (hits != 0)
                            if (fail_prints <= 40) $display("  line %0d: opcode %h psn %h sent %0d times", check_line[c], check_opcode[c],
                                     check_psn[c], hits);
                    end
                    CHECK_READ: begin
                        host_call(HOST_MEM_READ, check_address[c], 0);
                        check(host_status == 8'h00 && host_result == check_value[c][31:0], "case: host read");
                        if (host_result != check_value[c][31:0])
                            if (fail_prints <= 40) $display("  line %0d: %h reads %h, expected %h", check_line[c], check_address[c],
                                     host_result, check_value[c][31:0]);
                    end
                    default: begin
                        read_counter(check_address[c], value);
                        check(value == check_value[c][31:0], "case: counter");
                        if (value != check_value[c][31:0])
                            if (fail_prints <= 40) $display("  line %0d: counter %0d reads %0d, expected %0d", check_line[c],
                                     check_address[c], value, check_value[c][31:0]);
                    end
                endcase
            end
            $display("case %0s: %0d lines, %0d checks, %0d responses", case_name, line_number, case_checks, sent_count);
        end
    endtask

`ifndef NETLIST
    task test_case;
        reg found;
        reg [8*64-1:0] actor;
        begin
            if (!$value$plusargs("case=%s", case_name))
                case_name = "";
            case_fd = $fopen(case_name, "r");
            if (case_fd == 0) begin
                fail("case file not found");
                if (fail_prints <= 40) $display("  %0s", case_name);
            end else begin
                line_number = 0;
                effect_cycle = 0;
                found = 1'b1;
                while (found) begin
                    read_token(found);
                    if (found) begin
                        actor = token;
                        case_line(actor);
                    end
                end
                $fclose(case_fd);
                run_for(20000);
                evaluate_case;
            end
        end
    endtask
`endif
