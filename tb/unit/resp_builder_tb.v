`timescale 1ns/1ps
`include "arouca_defs.vh"

module resp_builder_tb;

    localparam PORT = 1;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #10 clk = ~clk;

    // clock gate enable
    reg        gate = 1'b1;
    reg        gate_next;
    integer    gate_random = 0;
    reg [31:0] gate_prng = 32'h0000_BEEF;

    reg  [47:0] local_mac = 48'h02_00_5E_10_20_31;
    reg  [31:0] local_ip  = 32'h0A00_0102;
    reg         link_up   = 1'b1;

    reg                 pkt_valid = 1'b0;
    wire                pkt_ready;
    reg  [`PKT_W-1:0]   pkt = {`PKT_W{1'b0}};
    wire [`SLOTS-1:0]   slot_release;
    reg                 ret_valid = 1'b0;
    reg  [`TAG_W-1:0]   ret_tag = {`TAG_W{1'b0}};
    reg  [5:0]          ret_beat = 6'd0;
    reg  [127:0]        ret_data = 128'd0;
    reg                 ret_error = 1'b0;
    wire                lane_valid;
    reg                 lane_ready = 1'b1;
    wire [31:0]         lane_data;
    wire                lane_last;
    wire [1:0]          lane_empty;
    reg                 lane_room = 1'b1;
    wire [95:0]         counters;

    resp_builder #(.PORT(PORT)) dut (
        .clk          (clk),
        .clk_en       (gate),
        .gate_open    (1'b1),
        .rst_n        (rst_n),
        .local_mac    (local_mac),
        .local_ip     (local_ip),
        .link_up      (link_up),
        .pkt_valid    (pkt_valid),
        .pkt_ready    (pkt_ready),
        .pkt          (pkt),
        .slot_release (slot_release),
        .ret_valid    (ret_valid),
        .ret_tag      (ret_tag),
        .ret_beat     (ret_beat),
        .ret_data     (ret_data),
        .ret_error    (ret_error),
        .lane_valid   (lane_valid),
        .lane_ready   (lane_ready),
        .lane_data    (lane_data),
        .lane_last    (lane_last),
        .lane_empty   (lane_empty),
        .lane_room    (lane_room),
        .counters     (counters)
    );

    integer passed = 0;
    integer failed = 0;
    integer break_case = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // a hung case is a failure
    initial begin
        #(5000000);
        failed = failed + 1;
        $display("FAIL watchdog at %0t", $time);
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "watchdog");
    end

    task check;
        input        ok;
        input [8*48-1:0] what;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // xorshift draws; the memory and lane processes keep their own generators
    reg [31:0] prng = 32'h2545F491;

    function [31:0] draw;
        input dummy;
        begin
            prng = prng ^ (prng << 13);
            prng = prng ^ (prng >> 17);
            prng = prng ^ (prng << 5);
            draw = prng;
        end
    endfunction

    function [31:0] step;
        input [31:0] state;
        reg   [31:0] next;
        begin
            next = state ^ (state << 13);
            next = next ^ (next >> 17);
            step = next ^ (next << 5);
        end
    endfunction

    function integer below;
        input integer limit;
        begin
            below = (draw(0) & 32'h7FFF_FFFF) % limit;
        end
    endfunction

    // host memory test content
    function [7:0] host_byte;
        input [26:0] address;
        reg   [31:0] word, value;
        begin
            word  = {7'd0, address[9], address[26:10], address[8:2]};
            value = word * 32'h9E3779B1 + 32'h7F4A7C15;
            host_byte = value[8 * address[1:0] +: 8];
        end
    endfunction

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  octet;
        integer b;
        begin
            crc_byte = crc ^ {24'd0, octet};
            for (b = 0; b < 8; b = b + 1)
                crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // expected frames
    reg [7:0] expect_bytes [0:16*1200-1];
    integer   expect_len [0:15];
    integer   expect_write = 0;
    integer   expect_read = 0;
    integer   expect_built = 0;
    integer   expect_error = 0;
    integer   expect_link = 0;

    task put;
        input integer at;
        input [7:0] value;
        begin
            expect_bytes[(expect_write % 16) * 1200 + at] = value;
        end
    endtask

    task put16;
        input integer at;
        input [15:0] value;
        begin
            put(at, value[15:8]);
            put(at + 1, value[7:0]);
        end
    endtask

    task put32;
        input integer at;
        input [31:0] value;
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    function [7:0] got;
        input integer at;
        begin
            got = expect_bytes[(expect_write % 16) * 1200 + at];
        end
    endfunction

    task model_frame;
        input [2:0]  kind;
        input [23:0] psn;
        input integer length;
        input [26:0] address;
        input [7:0]  syndrome;
        input [23:0] msn;
        input [63:0] atomic;
        input [47:0] dmac;
        input [31:0] dip;
        input [23:0] dqpn;
        input [15:0] sport;
        integer at, k, total, pay, pad;
        reg [31:0] sum, crc;
        reg [7:0]  octet;
        begin
            pay = kind <= `PKT_READ_ONLY ? length : 0;
            pad = (4 - pay % 4) % 4;
            total = 20 + 8 + 12 + (kind == `PKT_READ_MIDDLE ? 0 : 4) + (kind == `PKT_ATOMIC_ACK ? 8 : 0) + pay + pad + 4;
            put32(0, dmac[47:16]);
            put16(4, dmac[15:0]);
            put32(6, local_mac[47:16]);
            put16(10, local_mac[15:0]);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, total);
            put32(18, 32'h0000_4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, local_ip);
            put32(30, dip);
            sum = 0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + {got(k), got(k + 1)};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            put16(24, ~sum[15:0]);
            put16(34, sport);
            put16(36, 16'd4791);
            put16(38, total - 20);
            put16(40, 16'h0000);
            put(42, 8'h0D + kind);
            put(43, pad << 4);
            put16(44, 16'hFFFF);
            put(46, 8'h00);
            put(47, dqpn[23:16]);
            put16(48, dqpn[15:0]);
            put(50, 8'h00);
            put(51, psn[23:16]);
            put16(52, psn[15:0]);
            at = 54;
            if (kind != `PKT_READ_MIDDLE) begin
                put(at, syndrome);
                put(at + 1, msn[23:16]);
                put16(at + 2, msn[15:0]);
                at = at + 4;
            end
            if (kind == `PKT_ATOMIC_ACK) begin
                put32(at, atomic[63:32]);
                put32(at + 4, atomic[31:0]);
                at = at + 8;
            end
            for (k = 0; k < pay; k = k + 1)
                put(at + k, host_byte(address + k));
            for (k = 0; k < pad; k = k + 1)
                put(at + pay + k, 8'h00);
            at = at + pay + pad;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < 8; k = k + 1)
                crc = crc_byte(crc, 8'hFF);
            for (k = 14; k < at; k = k + 1) begin
                octet = got(k);
                if (k == 15 || k == 22 || k == 24 || k == 25 || k == 40 || k == 41 || k == 46)
                    octet = 8'hFF;
                crc = crc_byte(crc, octet);
            end
            crc = ~crc;
            put(at, crc[7:0]);
            put(at + 1, crc[15:8]);
            put(at + 2, crc[23:16]);
            put(at + 3, crc[31:24]);
            expect_len[expect_write % 16] = at + 4;
            expect_write = expect_write + 1;
            expect_built = expect_built + 1;
        end
    endtask

    // memory requests waiting to return
    localparam REQUESTS = 64;
    reg        request_active [0:REQUESTS-1];
    reg [2:0]  request_slot   [0:REQUESTS-1];
    reg [6:0]  request_row    [0:REQUESTS-1];
    reg [26:0] request_base   [0:REQUESTS-1];
    integer    request_beats  [0:REQUESTS-1];
    integer    request_sent   [0:REQUESTS-1];
    integer    request_time   [0:REQUESTS-1];
    integer    request_fault  [0:REQUESTS-1];
    integer    requests_open = 0;

    integer return_percent = 60;
    integer return_delay = 40;
    integer noise_percent = 5;

    task add_request;
        input [2:0]  slot;
        input [6:0]  row;
        input integer beats;
        input [26:0] base;
        input integer fault;
        integer k, found;
        begin
            found = -1;
            for (k = 0; k < REQUESTS; k = k + 1)
                if (found < 0 && !request_active[k])
                    found = k;
            if (found < 0) begin
                check(1'b0, "memory request pool overflow");
            end else begin
                request_active[found] = 1'b1;
                request_slot[found]   = slot;
                request_row[found]    = row;
                request_base[found]   = base;
                request_beats[found]  = beats;
                request_sent[found]   = 0;
                request_time[found]   = cycle + (return_delay > 0 ? below(return_delay) : 0);
                request_fault[found]  = fault;
                requests_open = requests_open + 1;
            end
        end
    endtask

    // beat faults: 1 ret_error, 2 ecc double error, 16 plus offset corrupt the first payload byte
    reg        inject_mark = 1'b0;
    reg [1:0]  inject_vector = 2'b00;
    reg [31:0] memory_prng = 32'h1234_5677;

    always @(posedge clk)
        inject_vector <= {2{inject_mark && ret_valid}};

    initial force dut.payload.inject_double = inject_vector;

    integer pick, scan, chosen, beat_fault;
    reg [127:0] beat_data;

    // the clock gate enable is drawn here so that a beat is only offered in an enabled cycle
    always @(posedge clk) begin
        gate_prng = step(gate_prng);
        gate_next = !gate_random || gate_prng[2:0] > 3'd2;
        gate <= gate_next;
        ret_valid   <= 1'b0;
        ret_error   <= 1'b0;
        inject_mark <= 1'b0;
        memory_prng = step(memory_prng);
        if (rst_n && (gate_next || gate_random == 2) && (memory_prng & 32'h7FFF_FFFF) % 100 < return_percent) begin
            memory_prng = step(memory_prng);
            pick = (memory_prng & 32'h7FFF_FFFF) % REQUESTS;
            chosen = -1;
            for (scan = 0; scan < REQUESTS; scan = scan + 1)
                if (chosen < 0 && request_active[(pick + scan) % REQUESTS] &&
                    request_time[(pick + scan) % REQUESTS] <= cycle)
                    chosen = (pick + scan) % REQUESTS;
            if (chosen >= 0) begin
                for (scan = 0; scan < 16; scan = scan + 1)
                    beat_data[8 * scan +: 8] = host_byte(request_base[chosen] +
                        16 * (request_row[chosen] + request_sent[chosen]) + scan);
                beat_fault = request_fault[chosen] >= 16 ? (request_sent[chosen] == 0 ? request_fault[chosen] : 0) :
                             (request_sent[chosen] == request_beats[chosen] - 1 ? request_fault[chosen] : 0);
                if (beat_fault >= 16)
                    beat_data[8 * (beat_fault - 16) + 2] = ~beat_data[8 * (beat_fault - 16) + 2];
                ret_valid   <= 1'b1;
                ret_tag     <= {PORT[1:0], request_slot[chosen], request_row[chosen]};
                ret_beat    <= request_sent[chosen];
                ret_data    <= beat_data;
                ret_error   <= beat_fault == 1;
                inject_mark <= beat_fault == 2;
                request_sent[chosen] = request_sent[chosen] + 1;
                if (request_sent[chosen] == request_beats[chosen]) begin
                    request_active[chosen] = 1'b0;
                    requests_open = requests_open - 1;
                end
            end else if ((memory_prng & 32'h7FFF_FFFF) % 100 < noise_percent) begin
                // a beat for another port must leave this buffer alone
                memory_prng = step(memory_prng);
                ret_valid <= 1'b1;
                ret_tag   <= {PORT[1:0] ^ 2'b10, memory_prng[9:0]};
                ret_beat  <= memory_prng[15:10];
                ret_data  <= {4{memory_prng}};
                ret_error <= memory_prng[16];
            end
        end
    end

    // slots and their expected release order
    reg [`SLOTS-1:0] slot_busy = {`SLOTS{1'b0}};
    reg [2:0] release_order [0:255];
    integer   release_write = 0;
    integer   release_read = 0;

    always @(posedge clk)
        if (rst_n && gate && slot_release != {`SLOTS{1'b0}}) begin
            if (release_read == release_write)
                check(1'b0, "unexpected slot release");
            else begin
                check(slot_release == (7'd1 << release_order[release_read % 256]), "slot release order");
                release_read = release_read + 1;
            end
            slot_busy = slot_busy & ~slot_release;
        end

    // command queue toward the builder
    reg [`PKT_W-1:0] commands [0:255];
    integer command_write = 0;
    integer command_read = 0;

    always @(posedge clk) begin
        if (pkt_valid && pkt_ready && gate)
            command_read = command_read + 1;
        if (command_read != command_write) begin
            pkt_valid <= 1'b1;
            pkt       <= commands[command_read % 256];
        end else
            pkt_valid <= 1'b0;
    end

    // packet fields for the next issue
    reg [2:0]  kind;
    reg [23:0] psn;
    integer    length;
    reg [26:0] address;
    reg [7:0]  syndrome;
    reg [23:0] msn;
    reg [63:0] atomic;
    reg [47:0] dmac;
    reg [31:0] dip;
    reg [23:0] dqpn;
    reg [15:0] sport;

    task random_fields;
        begin
            psn         = draw(0);
            address     = draw(0) & 27'h3FF_FFFF;
            syndrome    = draw(0);
            msn         = draw(0);
            atomic[63:32] = draw(0);
            atomic[31:0]  = draw(0);
            dmac[47:16] = draw(0);
            dmac[15:0]  = draw(0);
            dip         = draw(0);
            dqpn        = draw(0);
            sport       = draw(0);
        end
    endtask

    reg suppress = 1'b0;

    // fault: 0 none, 1 ret_error, 2 ecc double error, 3 corrupt data unseen by the model,
    // 4 command differs from the model, 5 discarded at link down
    task issue;
        input integer fault;
        reg [`PKT_W-1:0] command;
        reg [2:0]  slot;
        integer    rows, row, beats, offset, k, found;
        reg [26:0] base;
        begin
            command = {`PKT_W{1'b0}};
            slot = 3'd0;
            if (kind <= `PKT_READ_ONLY) begin
                while (slot_busy == 7'h7F)
                    @(posedge clk);
                found = -1;
                k = below(7);
                while (found < 0) begin
                    if (!slot_busy[k])
                        found = k;
                    k = (k + 1) % 7;
                end
                slot = found;
                slot_busy[slot] = 1'b1;
                release_order[release_write % 256] = slot;
                release_write = release_write + 1;
                offset = address[3:0];
                base = {address[26:4], 4'd0};
                rows = length == 0 ? 0 : (offset + length + 15) / 16;
                row = 0;
                while (row < rows) begin
                    beats = 32 - ((base[8:4] + row) % 32);
                    if (beats > rows - row)
                        beats = rows - row;
                    if (fault == 3)
                        add_request(slot, row, beats, base, row == 0 ? 16 + offset : 0);
                    else
                        add_request(slot, row, beats, base, row + beats == rows && !suppress ? fault : 0);
                    row = row + beats;
                end
            end
            command[`PKT_KIND]     = kind;
            command[`PKT_SLOT]     = slot;
            command[`PKT_QP]       = draw(0);
            command[`PKT_PSN]      = psn;
            command[`PKT_LEN]      = kind <= `PKT_READ_ONLY ? length : draw(0);
            command[`PKT_OFFSET]   = address[3:0];
            command[`PKT_SYNDROME] = syndrome;
            command[`PKT_MSN]      = msn;
            command[`PKT_ATOMIC]   = atomic;
            command[`PKT_DMAC]     = dmac;
            command[`PKT_DIP]      = dip;
            command[`PKT_DQPN]     = dqpn;
            command[`PKT_SPORT]    = sport;
            if (fault == 4)
                command[`PKT_PSN] = psn ^ 24'h000100;
            commands[command_write % 256] = command;
            command_write = command_write + 1;
            if (fault == 1 || fault == 2)
                expect_error = expect_error + 1;
            else if (fault == 5)
                expect_link = expect_link + 1;
            else
                model_frame(kind, psn, length, address, syndrome, msn, atomic, dmac, dip, dqpn, sport);
        end
    endtask

    // lane monitor
    reg [7:0] frame [0:2047];
    integer   frame_len = 0;
    integer   in_frame = 0;
    integer   frame_start = 0;
    integer   last_start = -1;
    integer   longest_interval = 0;
    integer   rx_break = 0;
    integer   k2, mismatch;
    reg [31:0] rx_crc, rx_sum;
    reg [7:0]  rx_octet;
    reg [31:0] lane_prng = 32'h0BAD_F00D;
    integer    ready_percent = 100;

    reg [31:0] room_prng = 32'h7777_0001;
    integer    room_toggle = 0;

    always @(posedge clk) begin
        lane_prng = step(lane_prng);
        lane_ready <= (lane_prng & 32'h7FFF_FFFF) % 100 < ready_percent;
        room_prng = step(room_prng);
        if (room_toggle && room_prng[7:0] < 8'd16)
            lane_room <= room_prng[9:8] != 2'b00;
    end

    always @(posedge clk)
        if (rst_n) begin
            if (in_frame && !lane_valid && gate)
                check(1'b0, "lane gap inside a frame");
            if (lane_valid && lane_ready && gate) begin
                if (!in_frame) begin
                    in_frame = 1;
                    frame_len = 0;
                    if (last_start >= 0 && cycle - last_start > longest_interval)
                        longest_interval = cycle - last_start;
                    last_start = cycle;
                end
                for (k2 = 0; k2 < 4; k2 = k2 + 1)
                    frame[frame_len + k2] = lane_data[31 - 8 * k2 -: 8];
                frame_len = frame_len + 4;
                if (lane_last) begin
                    in_frame = 0;
                    frame_len = frame_len - lane_empty;
                    if (rx_break == 1)
                        frame[70] = frame[70] ^ 8'h04;
                    if (rx_break == 2)
                        frame[22] = frame[22] ^ 8'h01;
                    rx_break = 0;
                    received_frame;
                end
            end
        end

    task received_frame;
        integer k, base;
        begin
            if (expect_read == expect_write)
                check(1'b0, "unexpected frame");
            else begin
                base = (expect_read % 16) * 1200;
                mismatch = -1;
                if (frame_len != expect_len[expect_read % 16])
                    mismatch = frame_len;
                for (k = 0; k < frame_len && k < expect_len[expect_read % 16]; k = k + 1)
                    if (mismatch < 0 && frame[k] !== expect_bytes[base + k])
                        mismatch = k;
                check(mismatch < 0, "frame matches the model");
                if (mismatch >= 0)
                    $display("  frame %0d differs at byte %0d, length %0d expected %0d", expect_read, mismatch,
                             frame_len, expect_len[expect_read % 16]);
                expect_read = expect_read + 1;
            end

            // the received bytes on their own
            rx_sum = 0;
            for (k = 14; k < 34; k = k + 2)
                rx_sum = rx_sum + {frame[k], frame[k + 1]};
            rx_sum = rx_sum[15:0] + rx_sum[31:16];
            rx_sum = rx_sum[15:0] + rx_sum[31:16];
            check(rx_sum[15:0] == 16'hFFFF, "ipv4 header checksum");
            rx_crc = 32'hFFFFFFFF;
            for (k = 0; k < 8; k = k + 1)
                rx_crc = crc_byte(rx_crc, 8'hFF);
            for (k = 14; k < frame_len - 4; k = k + 1) begin
                rx_octet = frame[k];
                if (k == 15 || k == 22 || k == 24 || k == 25 || k == 40 || k == 41 || k == 46)
                    rx_octet = 8'hFF;
                rx_crc = crc_byte(rx_crc, rx_octet);
            end
            rx_crc = ~rx_crc;
            check(frame[frame_len - 4] == rx_crc[7:0] && frame[frame_len - 3] == rx_crc[15:8] &&
                  frame[frame_len - 2] == rx_crc[23:16] && frame[frame_len - 1] == rx_crc[31:24], "icrc");
        end
    endtask

    // lane_valid must not rise while lane_room is low and the builder is idle
    integer room_watch = 0;

    always @(posedge clk)
        if (rst_n && room_watch && lane_valid && !in_frame)
            check(1'b0, "frame started without lane room");

    task wait_idle;
        input [8*48-1:0] what;
        integer limit;
        begin
            limit = 0;
            while ((command_read != command_write || requests_open != 0 || expect_read != expect_write ||
                    release_read != release_write || in_frame) && limit < 200000) begin
                @(posedge clk);
                limit = limit + 1;
            end
            repeat (20) @(posedge clk);
            @(negedge clk);
            check(limit < 200000, "builder drained");
            check(expect_read == expect_write, "every expected frame received");
            check(release_read == release_write, "every slot released");
            check(counters[31:0] == expect_built && counters[63:32] == expect_error &&
                  counters[95:64] == expect_link, what);
            if (counters[31:0] != expect_built || counters[63:32] != expect_error || counters[95:64] != expect_link)
                $display("  counters %0d %0d %0d, expected %0d %0d %0d", counters[31:0], counters[63:32],
                         counters[95:64], expect_built, expect_error, expect_link);
        end
    endtask

    integer n, k, o, fault;

    initial begin
        for (k = 0; k < REQUESTS; k = k + 1)
            request_active[k] = 1'b0;
        if ($value$plusargs("break=%d", break_case))
            $display("break case %0d", break_case);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // 1: acknowledges with every syndrome
        $display("case 1 at %0t", $time);
        for (n = 0; n < 5; n = n + 1) begin
            random_fields;
            kind = `PKT_ACK;
            syndrome = n == 0 ? `SYN_ACK : 8'h5F + n;
            issue(break_case == 1 && n == 2 ? 4 : 0);
        end
        wait_idle("acknowledge counters");

        // 2: atomic acknowledge
        $display("case 2 at %0t", $time);
        for (n = 0; n < 3; n = n + 1) begin
            random_fields;
            kind = `PKT_ATOMIC_ACK;
            issue(break_case == 2 ? 4 : 0);
        end
        wait_idle("atomic acknowledge counters");

        // 3: read only at every offset and every length class
        $display("case 3 at %0t", $time);
        for (o = 0; o < 16; o = o + 1)
            for (n = 1; n <= 8; n = n + 1) begin
                random_fields;
                kind = `PKT_READ_ONLY;
                address = {address[26:4], o[3:0]};
                length = n <= 4 ? n : (n == 5 ? 13 : (n == 6 ? 64 : (n == 7 ? 250 + o : 1024)));
                issue(break_case == 3 && o == 9 && n == 6 ? 3 : 0);
            end
        wait_idle("read only counters");

        // 4: first, middle and last of one read
        $display("case 4 at %0t", $time);
        for (n = 0; n < 4; n = n + 1) begin
            random_fields;
            address = 27'h12345 + 1024 * n + 27'h3;
            kind = n == 0 ? `PKT_READ_FIRST : (n == 3 ? `PKT_READ_LAST : `PKT_READ_MIDDLE);
            length = n == 3 ? 331 : 1024;
            issue(break_case == 4 && n == 1 ? 3 : 0);
        end
        wait_idle("segmented read counters");

        // 5: zero-length reads
        $display("case 5 at %0t", $time);
        for (o = 0; o < 16; o = o + 5) begin
            random_fields;
            kind = `PKT_READ_ONLY;
            address = {address[26:4], o[3:0]};
            length = 0;
            issue(break_case == 5 && o == 5 ? 4 : 0);
        end
        wait_idle("zero-length read counters");

        // 6: many slots outstanding, later slots returning first
        $display("case 6 at %0t", $time);
        return_delay = 2000;
        for (n = 0; n < 7; n = n + 1) begin
            random_fields;
            kind = `PKT_READ_ONLY;
            length = 300 + 97 * n;
            issue(break_case == 6 && n == 4 ? 3 : 0);
        end
        wait_idle("out-of-order return counters");
        return_delay = 40;

        // 7: memory error drops the packet whole
        $display("case 7 at %0t", $time);
        for (n = 0; n < 4; n = n + 1) begin
            random_fields;
            kind = n == 1 ? `PKT_READ_FIRST : `PKT_READ_ONLY;
            length = n == 1 ? 1024 : 200;
            suppress = break_case == 7;
            issue(n == 1 ? 1 : 0);
            suppress = 1'b0;
        end
        wait_idle("memory error counters");

        // 8: payload double error drops the packet whole
        $display("case 8 at %0t", $time);
        for (n = 0; n < 4; n = n + 1) begin
            random_fields;
            kind = `PKT_READ_ONLY;
            length = 500;
            suppress = break_case == 8;
            issue(n == 2 ? 2 : 0);
            suppress = 1'b0;
        end
        wait_idle("double error counters");

        // 9: link down discards queued packets and frees their slots
        $display("case 9 at %0t", $time);
        link_up = break_case == 9;
        for (n = 0; n < 6; n = n + 1) begin
            random_fields;
            kind = n % 3 == 0 ? `PKT_ACK : `PKT_READ_ONLY;
            length = 100 * n;
            issue(5);
        end
        wait_idle("link down counters");
        link_up = 1'b1;

        // 10: no frame starts without lane room
        $display("case 10 at %0t", $time);
        lane_room = break_case == 10;
        room_watch = 1;
        random_fields;
        kind = `PKT_ACK;
        issue(0);
        repeat (300) @(negedge clk);
        check(expect_read != expect_write, "frame held for lane room");
        room_watch = 0;
        lane_room = 1'b1;
        wait_idle("lane room counters");

        // 11: lane backpressure
        $display("case 11 at %0t", $time);
        ready_percent = 60;
        for (n = 0; n < 8; n = n + 1) begin
            random_fields;
            kind = n % 4 == 1 ? `PKT_ATOMIC_ACK : `PKT_READ_ONLY;
            length = 1 + below(1024);
            issue(break_case == 11 && n == 6 ? 3 : 0);
        end
        wait_idle("lane backpressure counters");
        ready_percent = 100;

        // 12: full-size packets back to back keep up with the wire
        $display("case 12 at %0t", $time);
        return_percent = 100;
        return_delay = 0;
        noise_percent = 0;
        longest_interval = 0;
        last_start = -1;
        for (n = 0; n < 8; n = n + 1) begin
            random_fields;
            kind = n == 0 ? `PKT_READ_FIRST : `PKT_READ_MIDDLE;
            length = 1024;
            if (break_case == 12 && n == 4)
                rx_break = 1;
            issue(0);
        end
        if (break_case == 13)
            begin
                repeat (2000) @(negedge clk);
                force dut.row_valid = 1'b0;
                repeat (3) @(negedge clk);
                release dut.row_valid;
            end
        wait_idle("line rate counters");
        $display("longest frame start interval %0d cycles for 1,024-byte payloads", longest_interval);
        check(longest_interval <= 442, "builder keeps up with 1,106 wire bytes a frame");
        return_percent = 60;
        return_delay = 40;
        noise_percent = 5;

        // 14: ipv4 checksum checked on its own
        $display("case 14 at %0t", $time);
        random_fields;
        kind = `PKT_ACK;
        if (break_case == 14)
            rx_break = 2;
        issue(0);
        wait_idle("checksum case counters");

        // 15: random mix
        $display("case 15 at %0t", $time);
        ready_percent = 80;
        room_toggle = 1;
        for (n = 0; n < 150; n = n + 1) begin
            random_fields;
            k = below(100);
            kind = k < 10 ? `PKT_ACK : (k < 20 ? `PKT_ATOMIC_ACK : (k < 35 ? `PKT_READ_FIRST :
                   (k < 50 ? `PKT_READ_MIDDLE : (k < 65 ? `PKT_READ_LAST : `PKT_READ_ONLY))));
            length = kind <= `PKT_READ_MIDDLE ? 1024 : below(1025);
            k = below(100);
            fault = kind > `PKT_READ_ONLY ? 0 : (k < 4 ? 1 : (k < 8 ? 2 : 0));
            if (break_case == 15 && n == 77) begin
                kind = `PKT_READ_ONLY;
                length = 40;
                fault = 3;
            end
            issue(fault);
        end
        room_toggle = 0;
        lane_room = 1'b1;
        wait_idle("random mix counters");
        ready_percent = 100;

        // 16: gated clock with random enable
        $display("case 16 at %0t", $time);
        gate_random = break_case == 16 ? 2 : 1;
        ready_percent = 80;
        for (n = 0; n < 40; n = n + 1) begin
            random_fields;
            k = below(100);
            kind = k < 15 ? `PKT_ACK : (k < 30 ? `PKT_ATOMIC_ACK : (k < 50 ? `PKT_READ_FIRST : `PKT_READ_ONLY));
            length = kind == `PKT_READ_FIRST ? 1024 : below(1025);
            issue(kind <= `PKT_READ_ONLY && below(10) == 0 ? 1 : 0);
        end
        wait_idle("gated clock counters");
        gate_random = 0;
        ready_percent = 100;

        // 17: reset in mid-frame, then a command offered in the first cycle after it
        $display("case 17 at %0t", $time);
        for (n = 0; n < 4; n = n + 1) begin
            random_fields;
            kind = `PKT_READ_MIDDLE;
            length = 1024;
            issue(0);
        end
        while (!(in_frame && frame_len > 400))
            @(negedge clk);
        rst_n = 1'b0;
        in_frame = 0;
        for (k = 0; k < REQUESTS; k = k + 1)
            request_active[k] = 1'b0;
        requests_open = 0;
        command_read = command_write;
        expect_read = expect_write;
        release_read = release_write;
        slot_busy = {`SLOTS{1'b0}};
        expect_built = 0;
        expect_error = 0;
        expect_link = 0;
        random_fields;
        kind = `PKT_ATOMIC_ACK;
        issue(0);
        repeat (5) begin
            @(negedge clk);
            check(!pkt_ready && !lane_valid && slot_release == 0 && counters == 96'd0, "nothing taken or shown in reset");
        end
        if (break_case != 17)
            rst_n = 1'b1;
        random_fields;
        kind = `PKT_READ_ONLY;
        length = 77;
        issue(0);
        wait_idle("counters after reset");

        check(slot_busy == {`SLOTS{1'b0}}, "all slots free at the end");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "resp_builder_tb failed");
        $finish;
    end

endmodule
