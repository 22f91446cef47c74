`timescale 1ns/1ps

module usb_host_port_tb;

    integer passed = 0;
    integer failed = 0;
    integer fault  = 0;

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

    // clocks and resets
    reg core_clk = 1'b0;
    always #10 core_clk = ~core_clk;

    reg host_rst_n = 1'b1;
    reg core_hold_n = 1'b1;
    initial #1 host_rst_n = 1'b0;
    initial #1 core_hold_n = 1'b0;

    wire       usb_clk;
    wire [7:0] soft_reset;
    wire       core_rst_n;

    reset_sync u_core_reset (.clk(core_clk), .arst_n(core_hold_n & ~soft_reset[0]), .rst_n(core_rst_n));

    // pins, registered as in the top
    wire [7:0] usb_data;
    wire       usb_rxf_n;
    wire       usb_txe_n;
    wire       usb_rd_n;
    wire       usb_wr_n;
    wire       usb_oe_n;
    wire       usb_siwu_n;

    wire [7:0] ft_data_in;
    wire [7:0] ft_data_out;
    wire       ft_data_oe;
    wire       ft_rxf_n;
    wire       ft_txe_n;
    wire       ft_rd_n;
    wire       ft_wr_n;
    wire       ft_oe_n;
    wire       ft_siwu_n;
    wire [7:0] data_released;

    io_in_reg  u_rxf  (.clk(usb_clk), .pad(usb_rxf_n), .q(ft_rxf_n));
    io_in_reg  u_txe  (.clk(usb_clk), .pad(usb_txe_n), .q(ft_txe_n));
    io_out_reg u_rd   (.clk(usb_clk), .d(ft_rd_n), .pad(usb_rd_n));
    io_out_reg u_wr   (.clk(usb_clk), .d(ft_wr_n), .pad(usb_wr_n));
    io_out_reg u_oe   (.clk(usb_clk), .d(ft_oe_n), .pad(usb_oe_n));
    io_out_reg u_siwu (.clk(usb_clk), .d(ft_siwu_n), .pad(usb_siwu_n));

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_data
            io_bidir_reg u_data (.clk(usb_clk), .pad(usb_data[b]), .d(ft_data_out[b]),
                                 .oe(ft_data_oe), .q(ft_data_in[b]), .released(data_released[b]));
        end
    endgenerate

    usb_fifo_chip chip (
        .clkout(usb_clk), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
        .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n | fault == 7), .siwu_n(usb_siwu_n),
        .design_drives(!(&data_released))
    );

    // register bus on the divided clock
    wire reg_clk;
    wire reg_clk_en;
    wire reg_phase;

    clock_divider #(.RATIO(2)) u_divider (
        .clk(core_clk), .rst_n(core_rst_n), .dclk(reg_clk), .dclk_en(reg_clk_en), .phase(reg_phase)
    );

    wire        reg_req_valid;
    wire        reg_req_ready;
    wire        reg_req_write;
    wire [15:0] reg_req_addr;
    wire [31:0] reg_req_wdata;
    wire        reg_rsp_valid;
    wire [31:0] reg_rsp_rdata;
    wire        qpc_valid;
    reg         qpc_ready = 1'b0;
    reg         qpc_refused = 1'b0;
    reg [32*96-1:0] counters;

    integer i;
    initial
        for (i = 0; i < 96; i = i + 1)
            counters[32*i +: 32] = 32'hC000_0000 + i;

    reg_bus #(.COUNTERS(96)) u_regs (
        .clk(reg_clk), .clk_en(reg_clk_en), .rst_n(core_rst_n),
        .req_valid(reg_req_valid), .req_ready(reg_req_ready), .req_write(reg_req_write),
        .req_addr(reg_req_addr), .req_wdata(reg_req_wdata),
        .rsp_valid(reg_rsp_valid), .rsp_rdata(reg_rsp_rdata),
        .port_mac(), .port_ip(), .gate_enable(), .inject_single(), .inject_double(),
        .status(32'h0000_0053), .counters(counters),
        .qpc_valid(qpc_valid), .qpc_ready(qpc_ready), .qpc_refused(qpc_refused), .qpc_op(), .qpc_qp(), .qpc_epsn(), .qpc_port(),
        .mrw_valid(), .mrw_ready(1'b0), .mrw_refused(1'b0), .mrw_index(), .mrw_enable(), .mrw_rkey(), .mrw_va(),
        .mrw_length(), .mrw_phys(), .mrw_access(),
        .conw_valid(), .conw_ready(1'b0), .conw_qp(), .conw_mac(), .conw_ip(), .conw_qpn(),
        .conw_sport(),
        .mdc(), .mdio_out(), .mdio_oe(), .mdio_in(1'b1), .phy_reset_n(),
        .trace_config(), .trace_status(64'd0)
    );

    // SCRATCH writes taken by the register bus
    integer scratch_taken = 0;
    always @(posedge core_clk)
        if (core_rst_n && reg_req_valid && reg_req_ready && reg_phase && reg_req_write && reg_req_addr == 16'h0004)
            scratch_taken <= scratch_taken + 1;

    // the QP command unit takes a command in a phase cycle, some cycles late
    integer qpc_wait = 0;
    integer qpc_taken = 0;
    always @(posedge core_clk) begin
        if (qpc_valid && qpc_ready)
            qpc_taken <= qpc_taken + 1;
        qpc_wait <= qpc_valid ? qpc_wait + 1 : 0;
    end
    always @(*) qpc_ready = qpc_valid && reg_phase && qpc_wait >= 20;

    // memory window
    wire        mw_valid;
    reg         mw_ready = 1'b0;
    wire        mw_write;
    wire [26:0] mw_addr;
    wire [31:0] mw_wdata;
    reg         mw_rsp_valid = 1'b0;
    reg  [31:0] mw_rsp_data = 32'd0;
    reg         mw_rsp_error = 1'b0;
    reg  [31:0] memory [0:255];
    integer     mw_requests = 0;
    integer     mw_delay = -1;
    reg  [31:0] mw_random = 32'h0BAD_F00D;
    reg         mw_pending_write;
    reg  [26:0] mw_pending_addr;

    initial
        for (i = 0; i < 256; i = i + 1)
            memory[i] = 32'h5000_0000 + i;

    always @(posedge core_clk) begin
        mw_random = mw_random ^ (mw_random << 13);
        mw_random = mw_random ^ (mw_random >> 17);
        mw_random = mw_random ^ (mw_random << 5);
        mw_rsp_valid <= 1'b0;
        if (!core_rst_n) begin
            mw_delay = -1;
        end else if (mw_valid && mw_ready) begin
            mw_requests = mw_requests + 1;
            mw_pending_write = mw_write;
            mw_pending_addr = mw_addr;
            if (mw_write)
                memory[mw_addr[9:2]] = mw_wdata;
            mw_delay = 3 + mw_random[3:0];
        end else if (mw_delay > 0) begin
            mw_delay = mw_delay - 1;
        end else if (mw_delay == 0) begin
            mw_delay = -1;
            mw_rsp_valid <= 1'b1;
            mw_rsp_error <= fault == 3 || mw_pending_addr == 27'h600_0000;
            mw_rsp_data  <= mw_pending_write ? 32'd0 : memory[mw_pending_addr[9:2]];
        end
        mw_ready <= mw_random[4] && mw_delay < 0 && core_rst_n;
    end

    // sdram quiesce handshake
    wire    sdram_quiesce;
    reg     sdram_quiesced = 1'b0;
    integer quiesce_delay = 40;
    realtime quiesced_at = 0.0;
    realtime reset_set_at = 0.0;
    realtime reset_clear_at = 0.0;
    realtime quiesce_clear_at = 0.0;

    always @(posedge sdram_quiesce) begin
        repeat (quiesce_delay) @(posedge core_clk);
        sdram_quiesced <= 1'b1;
        quiesced_at = $realtime;
    end
    always @(negedge sdram_quiesce) begin
        quiesce_clear_at = $realtime;
        repeat (5) @(posedge core_clk);
        sdram_quiesced <= 1'b0;
    end
    always @(posedge soft_reset[1]) reset_set_at = $realtime;
    always @(negedge soft_reset[1]) reset_clear_at = $realtime;

    // unit under test
    usb_host_port dut (
        .host_clk(usb_clk), .host_rst_n(host_rst_n),
        .ft_data_in(ft_data_in), .ft_data_out(ft_data_out), .ft_data_oe(ft_data_oe),
        .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n), .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n),
        .ft_oe_n(ft_oe_n), .ft_siwu_n(ft_siwu_n),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_clk_en(reg_clk_en), .reg_phase(reg_phase),
        .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req_write(reg_req_write),
        .reg_req_addr(reg_req_addr), .reg_req_wdata(reg_req_wdata),
        .reg_rsp_valid(reg_rsp_valid), .reg_rsp_rdata(reg_rsp_rdata),
        .mw_valid(mw_valid), .mw_ready(mw_ready), .mw_write(mw_write), .mw_addr(mw_addr),
        .mw_wdata(mw_wdata), .mw_rsp_valid(mw_rsp_valid), .mw_rsp_data(mw_rsp_data),
        .mw_rsp_error(mw_rsp_error),
        .soft_reset(soft_reset), .sdram_quiesce(sdram_quiesce), .sdram_quiesced(sdram_quiesced)
    );

    // host commands
    reg [7:0]  byte_in;
    reg        got;
    reg [31:0] word_in;
    reg [7:0]  status_in;

    task put_word(input [31:0] value);
        begin
            chip.put(value[31:24]);
            chip.put(value[23:16]);
            chip.put(value[15:8]);
            chip.put(value[7:0]);
        end
    endtask

    task send_reg_write(input [15:0] address, input [31:0] value);
        begin
            chip.put(8'h01);
            chip.put(address[15:8]);
            chip.put(address[7:0]);
            put_word(value);
        end
    endtask

    task send_reg_read(input [15:0] address);
        begin
            chip.put(8'h02);
            chip.put(address[15:8]);
            chip.put(address[7:0]);
        end
    endtask

    task send_mem_write(input [31:0] address, input [31:0] value);
        begin
            chip.put(8'h03);
            put_word(address);
            put_word(value);
        end
    endtask

    task send_mem_read(input [31:0] address);
        begin
            chip.put(8'h04);
            put_word(address);
        end
    endtask

    task get_byte(output [7:0] value, output ok);
        begin
            chip.take(value, ok);
        end
    endtask

    task get_word(output [31:0] value, output ok);
        reg [7:0] part;
        reg       part_ok;
        integer k;
        begin
            ok = 1'b1;
            value = 32'd0;
            for (k = 0; k < 4; k = k + 1) begin
                chip.take(part, part_ok);
                ok = ok & part_ok;
                value = {value[23:0], part};
            end
        end
    endtask

    task expect_ack(input [7:0] command, input [8*48-1:0] what);
        begin
            get_byte(byte_in, got);
            check(got && byte_in == command, what);
            if (!(got && byte_in == command))
                $display("     reply %h (got %b), expected %h", byte_in, got, command);
        end
    endtask

    task expect_write(input [7:0] status, input [8*48-1:0] what);
        reg ok_status;
        begin
            get_byte(byte_in, got);
            get_byte(status_in, ok_status);
            check(got && ok_status && byte_in == 8'h01 && status_in == status, what);
            if (!(got && ok_status && byte_in == 8'h01 && status_in == status))
                $display("     reply %h %h, expected 01 %h", byte_in, status_in, status);
        end
    endtask

    task expect_reg_value(input [31:0] value, input [8*48-1:0] what);
        reg ok_word;
        begin
            get_byte(byte_in, got);
            get_word(word_in, ok_word);
            check(got && ok_word && byte_in == 8'h02 && word_in == value, what);
            if (!(got && ok_word && byte_in == 8'h02 && word_in == value))
                $display("     reply %h %h, expected 02 %h", byte_in, word_in, value);
        end
    endtask

    task expect_mem(input [7:0] command, input [7:0] status, input [31:0] value, input [8*48-1:0] what);
        reg ok_status;
        reg ok_word;
        begin
            get_byte(byte_in, got);
            chip.take(status_in, ok_status);
            ok_word = 1'b1;
            word_in = value;
            if (command == 8'h04)
                get_word(word_in, ok_word);
            check(got && ok_status && ok_word && byte_in == command && status_in == status && word_in == value, what);
            if (!(got && ok_status && ok_word && byte_in == command && status_in == status && word_in == value))
                $display("     reply %h %h %h, expected %h %h %h", byte_in, status_in, word_in, command, status, value);
        end
    endtask

    task quiet(input integer cycles);
        begin
            repeat (cycles) @(posedge usb_clk);
        end
    endtask

    // core reset from the testbench, released on a core edge
    task core_reset_pulse(input integer cycles);
        begin
            @(negedge core_clk);
            core_hold_n = 1'b0;
            repeat (cycles) @(negedge core_clk);
            core_hold_n = 1'b1;
        end
    endtask

    // a write and a core reset pulse after it, then the write's reply
    task write_across_pulse(input memory_write, input [31:0] address, input [31:0] value, input integer delay);
        begin
            if (memory_write)
                send_mem_write(address, value);
            else
                send_reg_write(address[15:0], value);
            repeat (delay) @(posedge core_clk);
            core_reset_pulse(1 + delay % 3);
            get_byte(byte_in, got);
            get_byte(status_in, got);
        end
    endtask

    integer n;
    integer requests_before;
    integer offset;
    reg [7:0] applied;

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        chip.fault = fault;
        if (fault == 4)
            sdram_quiesced = 1'b1;

        repeat (6) @(posedge core_clk);
        core_hold_n = 1'b1;
        @(negedge usb_clk);
        host_rst_n = 1'b1;
        quiet(20);
        check((usb_siwu_n & (fault != 9)) === 1'b1, "SIWU# held high");

        // register access
        send_reg_read(16'h0000);
        expect_reg_value(32'h41524E31, "read ID");
        send_reg_write(16'h0004, 32'h1234_ABCD);
        expect_write(8'h00, "register write reply");
        send_reg_read(16'h0004);
        expect_reg_value(32'h1234_ABCD, "read back SCRATCH");
        send_reg_read(16'h0008);
        expect_reg_value(32'h0000_0053, "read STATUS");
        send_reg_read(16'h0800 + 4*17);
        expect_reg_value(32'hC000_0011, "read counter 17");

        // a GO write is answered only after the unit took the command
        n = qpc_taken;
        send_reg_write(16'h0208, 32'h0000_0105);
        expect_write(8'h00, "QPC_GO reply");
        check(qpc_taken == n + 1, "QPC_GO applied before its reply");

        // a command the unit refuses is answered with status 1
        qpc_refused = 1'b1;
        send_reg_write(16'h0208, 32'h0000_0105);
        expect_write(8'h01, "QPC_GO refused by the unit");
        qpc_refused = 1'b0;

        // host memory
        requests_before = mw_requests;
        send_mem_write(32'h0000_0040, 32'hCAFE_F00D);
        expect_mem(8'h03, 8'd0, 32'd0, "memory write reply");
        check(memory[16] == 32'hCAFE_F00D, "memory written");
        send_mem_read(32'h0000_0040);
        expect_mem(8'h04, 8'd0, 32'hCAFE_F00D, "memory read reply");
        send_mem_read(32'h0000_0088);
        expect_mem(8'h04, 8'd0, 32'h5000_0022, "memory read untouched word");
        send_mem_read(32'h0600_0000);
        expect_mem(8'h04, 8'd1, 32'd0, "memory error status");
        check(mw_requests == requests_before + 4, "four window accesses");
        send_mem_read(32'h0800_0000);
        expect_mem(8'h04, 8'd1, 32'd0, "address above 2^27 refused");
        send_mem_write(32'h0000_0042, 32'h1);
        expect_mem(8'h03, 8'd1, 32'd0, "unaligned address refused");
        check(mw_requests == requests_before + 4, "refused addresses not issued");

        // the memory bridge, not the host port, decides on writes into the trace region
        send_mem_write(32'h0700_0000, 32'h2);
        expect_mem(8'h03, 8'd0, 32'd0, "write into the trace region issued");
        send_mem_write(32'h07FF_FFFC, 32'h3);
        expect_mem(8'h03, 8'd0, 32'd0, "write to the top of the trace region issued");
        check(mw_requests == requests_before + 6, "trace region writes issued");
        send_mem_read(32'h0700_0000);
        expect_mem(8'h04, 8'd0, memory[0], "trace region read");

        // unknown command
        chip.put(fault == 6 ? 8'h06 : 8'h07);
        expect_ack(8'hEE, "unknown command answered 0xEE");
        send_reg_read(16'h0004);
        expect_reg_value(32'h1234_ABCD, "stream in step after 0xEE");

        // software resets with the sdram handshake
        chip.put(8'h05);
        chip.put(8'hFE);
        expect_ack(8'h05, "reset set reply");
        check(soft_reset == 8'h7E, "reset bits applied, bit 7 unused");
        check(sdram_quiesce && sdram_quiesced, "sdram quiesced before its reset");
        check(reset_set_at > quiesced_at && quiesced_at > 0.0, "sdram reset after quiesced");
        chip.put(8'h06);
        get_byte(byte_in, got);
        get_byte(applied, got);
        check(byte_in == 8'h06 && applied == 8'h7E, "reset bits read back");
        chip.put(8'h05);
        chip.put(fault == 10 ? 8'h08 : 8'h00);
        expect_ack(8'h05, "reset clear reply");
        check(soft_reset == 8'h00 && !sdram_quiesce, "reset bits cleared");
        check(reset_clear_at < quiesce_clear_at, "sdram reset dropped before quiesce");

        // a register access while the core domain is held in reset waits, then
        // returns the reset value
        send_reg_write(16'h0004, 32'h0BAD_0BAD);
        expect_write(8'h00, "SCRATCH written before the reset");
        @(negedge core_clk);
        if (fault != 5)
            core_hold_n = 1'b0;
        quiet(4);
        send_reg_read(16'h0004);
        quiet(600);
        check(chip.waiting(0) == 0, "no reply while the core is in reset");
        @(negedge core_clk) core_hold_n = 1'b1;
        expect_reg_value(32'd0, "reset value after the core reset");

        // an access in the first cycles after a core reset ends
        send_reg_write(16'h0004, 32'h7777_0001);
        expect_write(8'h00, "write right after the reset");
        send_reg_read(16'h0004);
        expect_reg_value(32'h7777_0001, "read right after the reset");

        // a short core reset anywhere in a register access never leaves a stale reply behind
        for (offset = 0; offset < 40; offset = offset + 3) begin
            send_reg_write(16'h0004, 32'hA000_0000 + offset);
            expect_write(8'h00, "scratch set");
            send_reg_read(16'h0004);
            repeat (offset) @(posedge core_clk);
            core_reset_pulse(1);
            get_byte(byte_in, got);
            get_word(word_in, got);
            check(byte_in == 8'h02 && (word_in == 32'hA000_0000 + offset || word_in == 32'd0),
                  "read across a short core reset");
            send_reg_read(16'h0000);
            expect_reg_value(32'h41524E31, "next read in step");
        end

        // a short core reset anywhere in a register write or a memory write, each
        // taken at most once and with a status that says whether it took effect
        for (offset = 0; offset < 60; offset = offset + 2) begin
            n = scratch_taken;
            write_across_pulse(1'b0, 32'h0000_0004, 32'hB000_0000 + offset, offset);
            check(byte_in == 8'h01 && scratch_taken - n <= 1, "write across a core reset taken at most once");
            check(status_in != 8'h00 || scratch_taken - n == 1, "write reported applied only when taken");
            send_reg_read(16'h0004);
            get_byte(byte_in, got);
            get_word(word_in, got);
            check(byte_in == 8'h02 && (word_in == 32'd0 || (status_in == 8'h00 && word_in == 32'hB000_0000 + offset)),
                  "register after a write across a short core reset");
            if (scratch_taken - n > 1 || (status_in != 8'h00 && word_in != 32'd0))
                $display("     offset %0d: status %h, taken %0d times, register %h", offset, status_in,
                         scratch_taken - n, word_in);

            // a memory write is issued at most once too
            if (offset < 40) begin
                n = mw_requests;
                write_across_pulse(1'b1, 32'h0000_0300 + 2 * offset, 32'h7700_0000 + offset, offset);
                check(byte_in == 8'h03 && (status_in == 8'h00 || status_in == 8'h01) && mw_requests - n <= 1,
                      "memory write across a reset issued at most once");
                check(status_in != 8'h00 || mw_requests - n == 1, "memory write reported done only when issued");
                if (mw_requests - n > 1)
                    $display("     offset %0d: memory write status %h, issued %0d times", offset, status_in,
                             mw_requests - n);
            end
        end

        // a short core reset in a memory access
        for (offset = 0; offset < 40; offset = offset + 4) begin
            send_mem_read(32'h0000_0088);
            repeat (offset) @(posedge core_clk);
            core_reset_pulse(2);
            expect_mem(8'h04, 8'd0, 32'h5000_0022, "memory read across a core reset");
        end

        // back to back commands with throttled flags
        chip.rx_stall = 40;
        chip.tx_stall = 40;
        chip.up_room = 3;
        for (n = 0; n < 12; n = n + 1) begin
            send_reg_write(16'h0004, 32'h5500_0000 + n);
            send_reg_read(16'h0004);
            send_mem_write(32'h0000_0100 + 4*n, 32'h6600_0000 + n);
            send_mem_read(32'h0000_0100 + 4*n);
        end
        for (n = 0; n < 12; n = n + 1) begin
            expect_write(8'h00, "throttled write");
            expect_reg_value(32'h5500_0000 + n, "throttled read");
            expect_mem(8'h03, 8'd0, 32'd0, "throttled memory write");
            expect_mem(8'h04, 8'd0, 32'h6600_0000 + n, "throttled memory read");
        end

        // TXE# changing at every edge
        chip.rx_stall = 0;
        chip.tx_stall = 0;
        chip.tx_flicker = fault != 8;
        n = chip.refused;
        chip.up_room = 64;
        requests_before = n;
        for (n = 0; n < 8; n = n + 1)
            send_reg_read(16'h0800 + 4*n);
        for (n = 0; n < 8; n = n + 1)
            expect_reg_value(32'hC000_0000 + n, "read with TXE# flickering");
        check(chip.refused > requests_before, "refused writes were repeated");
        chip.tx_flicker = 1'b0;

        quiet(50);
        check(chip.errors == 0, "FIFO chip protocol");
        check(chip.waiting(0) == 0, "no extra reply bytes");

        $display("usb_host_port_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "usb_host_port_tb failed");
        $finish;
    end

    initial begin
        #30_000_000;
        $display("usb_host_port_tb: time-out");
        $display("usb_host_port_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
