`timescale 1ns/1ps
`include "arouca_defs.vh"

module rx_parser_tb;

    localparam PORT = 2;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #10 clk = ~clk;

    // clock gate enable; partners on the same gated clock complete a transfer only when it is high
    reg         gate = 1'b1;
    integer     gate_random = 0;
    reg  [31:0] gate_prng = 32'h0000_BEEF;

    always @(posedge clk) begin
        gate_prng = {gate_prng[30:0], gate_prng[31] ^ gate_prng[21] ^ gate_prng[1] ^ gate_prng[0]};
        gate <= !gate_random || gate_prng[2:0] > 3'd2;
    end

    reg  [47:0] local_mac = 48'h02_1A_2B_3C_4D_5E;
    reg  [31:0] local_ip  = 32'hC0A8_0A02;

    reg         lane_valid = 1'b0;
    wire        lane_ready;
    reg  [31:0] lane_data  = 32'd0;
    reg         lane_last  = 1'b0;
    reg  [1:0]  lane_empty = 2'd0;
    wire        hdr_valid;
    reg         hdr_ready  = 1'b1;
    wire [`HDR_W-1:0] hdr;
    wire [127:0] counters;

    rx_parser #(.PORT(PORT)) dut (
        .clk        (clk),
        .clk_en     (gate),
        .gate_open  (1'b1),
        .rst_n      (rst_n),
        .local_mac  (local_mac),
        .local_ip   (local_ip),
        .lane_valid (lane_valid),
        .lane_ready (lane_ready),
        .lane_data  (lane_data),
        .lane_last  (lane_last),
        .lane_empty (lane_empty),
        .hdr_valid  (hdr_valid),
        .hdr_ready  (hdr_ready),
        .hdr        (hdr),
        .counters   (counters)
    );

    integer passed = 0;
    integer failed = 0;
    integer break_case = 0;
    integer seed = 1;
    reg [31:0] prng = 32'h2545F491;

    // xorshift, so that both simulators draw the same sequence
    function [31:0] draw;
        input dummy;
        begin
            prng = prng ^ (prng << 13);
            prng = prng ^ (prng >> 17);
            prng = prng ^ (prng << 5);
            draw = prng;
        end
    endfunction

    // a hung case is a failure
    initial begin
        #(1000000);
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

    // byte-wise crc-32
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

    // frame under construction
    reg [7:0] frame [0:255];
    integer   frame_len;

    task put16;
        input integer at;
        input [15:0] value;
        begin
            frame[at]     = value[15:8];
            frame[at + 1] = value[7:0];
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

    task put64;
        input integer at;
        input [63:0] value;
        begin
            put32(at, value[63:32]);
            put32(at + 4, value[31:0]);
        end
    endtask

    task ip_checksum;
        integer k;
        reg [31:0] sum;
        begin
            put16(24, 16'h0000);
            sum = 0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + {frame[k], frame[k + 1]};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            put16(24, ~sum[15:0]);
        end
    endtask

    // icrc over the bytes before the last four, variant bytes taken as ones
    task icrc_append;
        integer k;
        reg [31:0] crc;
        reg [7:0]  octet;
        begin
            crc = 32'hFFFFFFFF;
            for (k = 0; k < 8; k = k + 1)
                crc = crc_byte(crc, 8'hFF);
            for (k = 14; k < frame_len - 4; k = k + 1) begin
                octet = frame[k];
                if (k == 15 || k == 22 || k == 24 || k == 25 || k == 40 || k == 41 || k == 46)
                    octet = 8'hFF;
                crc = crc_byte(crc, octet);
            end
            crc = ~crc;
            frame[frame_len - 4] = crc[7:0];
            frame[frame_len - 3] = crc[15:8];
            frame[frame_len - 2] = crc[23:16];
            frame[frame_len - 1] = crc[31:24];
        end
    endtask

    // request fields
    reg [7:0]  opcode;
    reg [23:0] dest_qp;
    reg [23:0] psn;
    reg [63:0] va;
    reg [31:0] rkey;
    reg [31:0] dma_len;
    reg [63:0] swap;
    reg [63:0] compare;

    task random_fields;
        begin
            dest_qp = draw(0) & 24'hFF;
            psn     = draw(0);
            va[63:32] = draw(0);
            va[31:0]  = draw(0);
            rkey    = draw(0);
            dma_len = draw(0) & 32'h000F_FFFF;
            swap[63:32]    = draw(0);
            swap[31:0]     = draw(0);
            compare[63:32] = draw(0);
            compare[31:0]  = draw(0);
        end
    endtask

    task build;
        input [7:0] op;
        integer ext;
        begin
            opcode = op;
            ext = (op == 8'h0C) ? 16 : 28;
            frame_len = 14 + 20 + 8 + 12 + ext + 4;
            put32(0, local_mac[47:16]);
            put16(4, local_mac[15:0]);
            put32(6, 32'h0260_8C11);
            put16(10, 16'h2233);
            put16(12, 16'h0800);
            frame[14] = 8'h45;
            frame[15] = 8'h00;
            put16(16, frame_len - 14);
            put16(18, 16'h0000);
            put16(20, 16'h4000);
            frame[22] = 8'd64;
            frame[23] = 8'd17;
            put32(26, 32'hC0A8_0A63);
            put32(30, local_ip);
            put16(34, 16'hC351);
            put16(36, 16'd4791);
            put16(38, frame_len - 34);
            put16(40, 16'h0000);
            frame[42] = op;
            frame[43] = 8'h00;
            put16(44, 16'hFFFF);
            frame[46] = 8'h00;
            frame[47] = dest_qp[23:16];
            put16(48, dest_qp[15:0]);
            frame[50] = 8'h80;
            frame[51] = psn[23:16];
            put16(52, psn[15:0]);
            put64(54, va);
            put32(62, rkey);
            if (op == 8'h0C)
                put32(66, dma_len);
            else begin
                put64(66, swap);
                put64(74, compare);
            end
            ip_checksum;
            icrc_append;
        end
    endtask

    // expected headers
    reg [`HDR_W-1:0] expected [0:255];
    integer expect_write = 0;
    integer expect_read = 0;
    integer expect_queued = 0;
    integer expect_format = 0;
    integer expect_icrc = 0;

    task expect_header;
        reg [`HDR_W-1:0] record;
        begin
            record = {`HDR_W{1'b0}};
            record[`HDR_KIND] = opcode == 8'h0C ? `KIND_READ : (opcode == 8'h13 ? `KIND_CMP_SWAP : `KIND_FETCH_ADD);
            record[`HDR_QP]   = dest_qp[7:0];
            record[`HDR_PSN]  = psn;
            record[`HDR_VA]   = va;
            record[`HDR_RKEY] = rkey;
            record[`HDR_LEN]  = opcode == 8'h0C ? dma_len : 32'd8;
            record[`HDR_SWAP] = opcode == 8'h0C ? 64'd0 : swap;
            record[`HDR_CMP]  = opcode == 8'h0C ? 64'd0 : compare;
            record[`HDR_PORT] = PORT;
            expected[expect_write % 256] = record;
            expect_write  = expect_write + 1;
            expect_queued = expect_queued + 1;
        end
    endtask

    always @(posedge clk)
        if (rst_n && hdr_valid && hdr_ready && gate) begin
            if (expect_read == expect_write)
                check(1'b0, "unexpected header");
            else begin
                check(hdr === expected[expect_read % 256], "header record");
                if (hdr !== expected[expect_read % 256])
                    $display("  got %h\n  exp %h", hdr, expected[expect_read % 256]);
                expect_read = expect_read + 1;
            end
        end

    // lane driver
    integer gap_percent = 0;
    integer stalls = 0;

    // the lane is driven and lane_ready sampled at the falling edge, clear of the rising-edge updates
    task send;
        integer w, words, k;
        reg [31:0] word;
        begin
            words = (frame_len + 3) / 4;
            for (w = 0; w < words; w = w + 1) begin
                @(negedge clk);
                while ((draw(0) & 32'h7FFF_FFFF) % 100 < gap_percent) begin
                    lane_valid = 1'b0;
                    @(negedge clk);
                end
                for (k = 0; k < 4; k = k + 1)
                    word[31 - 8 * k -: 8] = (4 * w + k < frame_len) ? frame[4 * w + k] : 8'h00;
                lane_valid = 1'b1;
                lane_data  = word;
                lane_last  = (w == words - 1);
                lane_empty = 4 * words - frame_len;
                while (!(lane_ready && (gate || gate_random == 2))) begin
                    stalls = stalls + 1;
                    @(negedge clk);
                end
                @(posedge clk);
            end
            @(negedge clk);
            lane_valid = 1'b0;
            lane_last  = 1'b0;
        end
    endtask

    task settle;
        integer wait_cycles;
        begin
            repeat (40) @(posedge clk);
            wait_cycles = 0;
            while (expect_read != expect_write && wait_cycles < 2000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
        end
    endtask

    task check_counters;
        input [8*48-1:0] what;
        begin
            settle;
            check(counters[31:0] == expect_queued && counters[63:32] == expect_format &&
                  counters[95:64] == expect_icrc && counters[127:96] == 0, what);
            if (counters[31:0] != expect_queued || counters[63:32] != expect_format || counters[95:64] != expect_icrc)
                $display("  counters %0d %0d %0d %0d, expected %0d %0d %0d 0", counters[31:0], counters[63:32],
                         counters[95:64], counters[127:96], expect_queued, expect_format, expect_icrc);
        end
    endtask

    // frame faults; case 1 to 3 are good frames
    localparam FAULTS = 21;

    task apply_fault;
        input integer fault;
        begin
            case (fault)
                4:  begin frame[5] = frame[5] ^ 8'h01; icrc_append; end  // destination mac
                5:  begin put32(0, 32'hFFFF_FFFF); put16(4, 16'hFFFF); icrc_append; end  // broadcast
                6:  begin put16(12, 16'h86DD); icrc_append; end  // ethertype
                7:  begin frame[14] = 8'h46; ip_checksum; icrc_append; end  // ihl
                8:  begin put16(20, 16'h6000); ip_checksum; icrc_append; end  // more fragments
                9:  begin put16(20, 16'h4001); ip_checksum; icrc_append; end  // fragment offset
                10: begin frame[23] = 8'd6; ip_checksum; icrc_append; end  // protocol
                11: begin frame[25] = frame[25] ^ 8'h40; end  // header checksum
                12: begin put32(30, local_ip ^ 32'h0000_0100); ip_checksum; icrc_append; end  // destination ip
                13: begin put16(16, frame_len - 14 + 4); ip_checksum; icrc_append; end  // total length
                14: begin frame_len = frame_len + 4; icrc_append; end  // frame longer than the datagram
                15: begin frame_len = frame_len - 4; end  // frame cut short
                16: begin put16(36, 16'd4792); icrc_append; end  // udp port
                17: begin frame[42] = 8'h04; icrc_append; end  // opcode
                18: begin frame[43] = 8'h01; icrc_append; end  // transport version
                19: begin put16(44, 16'h7FFF); icrc_append; end  // partition key
                20: begin frame[47] = 8'h01; icrc_append; end  // qpn of 256 or above
                21: begin frame[frame_len - 2] = frame[frame_len - 2] ^ 8'h10; end  // icrc
                default: ;
            endcase
        end
    endtask

    task tally_fault;
        input integer fault;
        begin
            if (fault <= 3)
                expect_header;
            else if (fault == 21)
                expect_icrc = expect_icrc + 1;
            else
                expect_format = expect_format + 1;
        end
    endtask

    // one directed case; +break=N turns the input of case N the other way, so its check must fail
    task directed;
        input integer fault;
        reg [7:0] op;
        begin
            random_fields;
            op = fault == 2 ? 8'h13 : (fault == 3 || fault == 9 ? 8'h14 : 8'h0C);
            build(op);
            tally_fault(fault);
            if (break_case == fault) begin
                if (fault <= 3) begin
                    frame[53] = frame[53] ^ 8'h01;
                    icrc_append;
                end
            end else
                apply_fault(fault);
            send;
            check_counters("directed case counters");
            check(expect_read == expect_write, "directed case header delivered");
        end
    endtask

    // fields that are ignored on receive and excluded from the icrc
    task variant_fields;
        begin
            random_fields;
            build(8'h0C);
            frame[43] = 8'hF0;
            frame[50] = 8'h7F;
            icrc_append;
            frame[15] = 8'hB8;
            frame[22] = 8'd3;
            ip_checksum;
            put16(40, 16'h5A5A);
            frame[46] = 8'hC0;
            if (break_case == 22)
                frame[49] = frame[49] ^ 8'h01;
            expect_header;
            send;
            check_counters("ignored fields accepted");
            check(expect_read == expect_write, "ignored fields header delivered");
        end
    endtask

    // double error injection into the second row of a header
    reg  inject_armed = 1'b0;
    reg  header_inject = 1'b0;

    always @(posedge clk)
        header_inject <= inject_armed && dut.write_busy && dut.write_row == 3'd0;

    initial force dut.queue.inject_double = header_inject;

    integer n, k, fault, held_base;
    integer broken = 0;
    integer ready_mode = 0;
    integer held_cycles = 0;
    reg [31:0] ready_prng = 32'h1;

    initial begin
        if ($value$plusargs("break=%d", break_case))
            $display("break case %0d", break_case);
        if ($value$plusargs("seed=%d", seed))
            prng = prng ^ seed;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // good requests and every drop reason
        for (fault = 1; fault <= FAULTS; fault = fault + 1)
            directed(fault);
        variant_fields;

        // back-to-back frames without gaps
        for (n = 0; n < 12; n = n + 1) begin
            random_fields;
            build(n % 3 == 0 ? 8'h0C : (n % 3 == 1 ? 8'h13 : 8'h14));
            if (break_case == 23 && n == 6)
                frame[60] = frame[60] ^ 8'h20;
            expect_header;
            send;
        end
        check_counters("back-to-back counters");
        check(expect_read == expect_write, "back-to-back headers delivered");

        // queue full holds the lane
        stalls = 0;
        held_base = expect_queued;
        ready_mode = 1;
        for (n = 0; n < 40; n = n + 1) begin
            random_fields;
            build(8'h0C);
            if (break_case == 24 && n == 3)
                frame[70] = frame[70] ^ 8'h01;
            expect_header;
            send;
        end
        check(stalls > 0, "driver saw the lane held");
        check_counters("queue full counters");
        check(expect_read == expect_write, "queue full headers delivered");

        // random mix with gaps and header backpressure
        gap_percent = 30;
        ready_mode = 2;
        for (n = 0; n < 300; n = n + 1) begin
            random_fields;
            k = (draw(0) & 32'h7FFF_FFFF) % 30;
            fault = k < 10 ? 1 + k % 3 : 4 + k % (FAULTS - 3);
            build(fault == 2 ? 8'h13 : (fault == 3 ? 8'h14 : 8'h0C));
            tally_fault(fault);
            apply_fault(fault);
            if (break_case == 25 && n >= 100 && fault <= 3 && !broken) begin
                frame[frame_len - 1] = frame[frame_len - 1] ^ 8'h01;
                broken = 1;
            end
            send;
        end
        ready_mode = 0;
        check_counters("random mix counters");
        check(expect_read == expect_write, "random mix headers delivered");

        // gated clock with random enable
        gate_random = break_case == 26 ? 2 : 1;
        ready_mode = 2;
        for (n = 0; n < 60; n = n + 1) begin
            random_fields;
            k = (draw(0) & 32'h7FFF_FFFF) % 30;
            fault = k < 15 ? 1 + k % 3 : 4 + k % (FAULTS - 3);
            build(fault == 2 ? 8'h13 : (fault == 3 ? 8'h14 : 8'h0C));
            tally_fault(fault);
            apply_fault(fault);
            send;
        end
        ready_mode = 0;
        check_counters("gated clock counters");
        check(expect_read == expect_write, "gated clock headers delivered");
        gate_random = 0;
        gap_percent = 0;

        // a header row with a double error is dropped from the queue
        inject_armed = break_case != 27;
        random_fields;
        build(8'h14);
        expect_queued = expect_queued + 1;
        send;
        settle;
        inject_armed = 0;
        random_fields;
        build(8'h0C);
        expect_header;
        send;
        check_counters("double error counters");
        check(expect_read == expect_write, "double error header dropped");

        // reset in mid-frame with headers queued, then a frame offered in the first cycle after it
        gap_percent = 0;
        hdr_ready <= 1'b0;
        ready_mode = 3;
        for (n = 0; n < 3; n = n + 1) begin
            random_fields;
            build(8'h13);
            send;
        end
        random_fields;
        build(8'h0C);
        for (n = 0; n < 9; n = n + 1) begin
            @(negedge clk);
            lane_valid = 1'b1;
            lane_last  = 1'b0;
            lane_data  = {frame[4 * n], frame[4 * n + 1], frame[4 * n + 2], frame[4 * n + 3]};
        end
        @(negedge clk);
        rst_n = 1'b0;
        random_fields;
        build(8'h14);
        lane_data = {frame[0], frame[1], frame[2], frame[3]};
        repeat (6) begin
            @(negedge clk);
            check(!lane_ready && !hdr_valid && counters == 128'd0, "nothing taken or shown in reset");
        end
        if (break_case != 28)
            rst_n = 1'b1;
        expect_write = 0;
        expect_read = 0;
        expect_queued = 0;
        expect_format = 0;
        expect_icrc = 0;
        ready_mode = 0;
        expect_header;
        send;
        check_counters("counters after reset");
        check(expect_read == expect_write, "header after reset delivered");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "rx_parser_tb failed");
        $finish;
    end

    // header consumer: always ready, held for the queue full case, or random

    always @(posedge clk)
        case (ready_mode)
            1: begin
                held_cycles = held_cycles + 1;
                hdr_ready <= 1'b0;
                if (held_cycles == 1500) begin
                    check(!lane_ready, "lane held while the queue is full");
                    check(counters[31:0] == held_base + 33, "queue takes 33 headers");
                    if (counters[31:0] != held_base + 33)
                        $display("  queued %0d", counters[31:0] - held_base);
                    ready_mode = 0;
                end
            end
            3: hdr_ready <= 1'b0;
            2: begin
                ready_prng = {ready_prng[30:0], ready_prng[31] ^ ready_prng[21] ^ ready_prng[1] ^ ready_prng[0]};
                hdr_ready <= ready_prng[1:0] != 2'b00;
            end
            default: hdr_ready <= 1'b1;
        endcase

    // header rows must be written before the next frame reaches its captured fields
    always @(posedge clk)
        if (rst_n && dut.write_busy && dut.ip_valid && dut.ip_index >= 5'd7)
            check(1'b0, "header fields changed during the queue write");

endmodule
