`timescale 1ns/1ps
`include "arouca_defs.vh"

module reg_bus_tb;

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

    // clocks and reset
    reg clk = 1'b0;
    reg rst_n = 1'b1;

    real half_period = 10.0;
    always #(half_period) clk = ~clk;

    // a real falling edge, so that the reset reaches flops whose clock is gated off
    initial begin
        #1;
        if (!$test$plusargs("fault=6"))
            rst_n = 1'b0;
        if ($test$plusargs("fault=7"))
            half_period = 4.0;
    end


    wire reg_clk;
    wire reg_clk_en;
    wire reg_phase;

    clock_divider #(.RATIO(2)) u_divider (
        .clk(clk), .rst_n(rst_n), .dclk(reg_clk), .dclk_en(reg_clk_en), .phase(reg_phase)
    );

    // unit under test
    reg          req_valid = 1'b0;
    wire         req_ready;
    reg          req_write = 1'b0;
    reg  [15:0]  req_addr  = 16'd0;
    reg  [31:0]  req_wdata = 32'd0;
    wire         rsp_valid;
    wire [31:0]  rsp_rdata;

    wire [4*48-1:0] port_mac;
    wire [4*32-1:0] port_ip;
    wire [9:0]      gate_enable;
    wire [7:0]      inject_single;
    wire [7:0]      inject_double;
    reg  [31:0]     status = 32'h0000_00F3;
    reg  [32*96-1:0] counters;
    reg  [32*7-1:0]  ecc_counters;

    wire        qpc_valid;
    reg         qpc_ready = 1'b0;
    reg         qpc_refused = 1'b0;
    wire [2:0]  qpc_op;
    wire [7:0]  qpc_qp;
    wire [23:0] qpc_epsn;
    wire [1:0]  qpc_port;

    wire        mrw_valid;
    reg         mrw_ready = 1'b0;
    reg         mrw_refused = 1'b0;
    wire [7:0]  mrw_index;
    wire        mrw_enable;
    wire [31:0] mrw_rkey;
    wire [63:0] mrw_va;
    wire [31:0] mrw_length;
    wire [31:0] mrw_phys;
    wire [1:0]  mrw_access;

    wire        conw_valid;
    reg         conw_ready = 1'b0;
    wire [7:0]  conw_qp;
    wire [47:0] conw_mac;
    wire [31:0] conw_ip;
    wire [23:0] conw_qpn;
    wire [15:0] conw_sport;

    wire        mdc;
    wire        mdio_out;
    wire        mdio_oe;
    reg         mdio_phy = 1'b1;
    wire [3:0]  phy_reset_n;

    wire [255:0] trace_config;
    reg  [63:0]  trace_status = 64'h0123_4567_89AB_CDEF;

    // TRACE_CONTROL [3:0], START and STOP [19:0], COUNT and the masks [31:0], FILTER [8:0]
    wire [255:0] trace_bits = {32'h0000_01FF, {4{32'hFFFF_FFFF}}, 32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_000F};

    wire mdio_line = mdio_oe ? mdio_out : mdio_phy;


    reg_bus #(.COUNTERS(96), .ECC_WORDS(7)) dut (
        .clk(reg_clk), .clk_en(reg_clk_en), .rst_n(rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
        .req_addr(req_addr), .req_wdata(req_wdata),
        .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata),
        .port_mac(port_mac), .port_ip(port_ip), .gate_enable(gate_enable),
        .inject_single(inject_single), .inject_double(inject_double),
        .status(status), .counters(counters), .ecc_counters(ecc_counters),
        .qpc_valid(qpc_valid), .qpc_ready(qpc_ready), .qpc_refused(qpc_refused), .qpc_op(qpc_op), .qpc_qp(qpc_qp),
        .qpc_epsn(qpc_epsn), .qpc_port(qpc_port),
        .mrw_valid(mrw_valid), .mrw_ready(mrw_ready), .mrw_refused(mrw_refused), .mrw_index(mrw_index), .mrw_enable(mrw_enable),
        .mrw_rkey(mrw_rkey), .mrw_va(mrw_va), .mrw_length(mrw_length), .mrw_phys(mrw_phys),
        .mrw_access(mrw_access),
        .conw_valid(conw_valid), .conw_ready(conw_ready), .conw_qp(conw_qp), .conw_mac(conw_mac),
        .conw_ip(conw_ip), .conw_qpn(conw_qpn), .conw_sport(conw_sport),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line),
        .phy_reset_n(phy_reset_n),
        .trace_config(trace_config), .trace_status(trace_status)
    );

    // the register bus moves only on core edges that close a phase cycle
    reg phase_seen = 1'b0;
    always @(posedge clk) phase_seen <= reg_phase;

    // counters
    integer i;
    function [31:0] counter_value(input integer index, input integer round);
        counter_value = (index * 32'h0101_0101) ^ (round * 32'h5A00_0000) ^ 32'h0000_A5A5;
    endfunction

    task load_counters(input integer round);
        begin
            for (i = 0; i < 96; i = i + 1)
                counters[32*i +: 32] = counter_value(i, round);
            for (i = 0; i < 7; i = i + 1)
                ecc_counters[32*i +: 32] = ~counter_value(i, round);
            if (fault == 2)
                counters[32*40 + 7] = ~counters[32*40 + 7];
        end
    endtask

    // host side of the bus
    reg        reply_seen;
    reg [31:0] reply_value;
    integer    reply_time;
    integer    cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(posedge clk)
        if (reg_phase && rsp_valid) begin
            reply_seen  <= 1'b1;
            reply_value <= (fault == 8) ? rsp_rdata ^ 32'd1 : rsp_rdata;
            reply_time  <= cycle;
        end

    task access(input write, input [15:0] address, input [31:0] value, output [31:0] result,
                output ok);
        integer waited;
        begin
            @(negedge clk);
            req_valid  = 1'b1;
            req_write  = write;
            req_addr   = address;
            req_wdata  = (fault == 5 && write) ? value ^ 32'h0000_0101 : value;
            reply_seen = 1'b0;
            waited = 0;
            @(posedge clk);
            while (!(reg_phase && req_ready) && waited < 4000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            @(negedge clk);
            req_valid = 1'b0;
            waited = 0;
            while (!reply_seen && waited < 4000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            ok     = reply_seen;
            result = reply_value;
        end
    endtask

    reg [31:0] value;
    reg        ok;

    task write_reg(input [15:0] address, input [31:0] data);
        begin
            access(1'b1, address, data, value, ok);
            check(ok, "write reply");
        end
    endtask

    task expect_reg(input [15:0] address, input [31:0] expected, input [8*48-1:0] what);
        begin
            access(1'b0, address, 32'd0, value, ok);
            check(ok && value === expected, what);
            if (!(ok && value === expected))
                $display("     address %h read %h expected %h", address, value, expected);
        end
    endtask

    // command units: each takes a GO only in a phase cycle, after a delay
    integer go_delay;
    integer go_time;
    integer go_count;
    reg [2:0] go_unit;
    integer countdown;

    always @(posedge clk) begin
        if (qpc_valid && qpc_ready) begin go_time <= cycle; go_count <= go_count + 1; go_unit <= 3'd1; end
        if (mrw_valid && mrw_ready) begin go_time <= cycle; go_count <= go_count + 1; go_unit <= 3'd2; end
        if (conw_valid && conw_ready) begin go_time <= cycle; go_count <= go_count + 1; go_unit <= 3'd4; end
    end

    always @(posedge clk) begin
        if (qpc_valid || mrw_valid || conw_valid) begin
            if (countdown > 0)
                countdown <= countdown - 1;
        end else begin
            countdown <= go_delay;
        end
    end

    always @(*) begin
        if (fault == 3) begin
            qpc_ready  = qpc_valid  && !reg_phase && countdown == 0;
            mrw_ready  = mrw_valid  && !reg_phase && countdown == 0;
            conw_ready = conw_valid && !reg_phase && countdown == 0;
        end else begin
            qpc_ready  = qpc_valid  && reg_phase && countdown == 0;
            mrw_ready  = mrw_valid  && reg_phase && countdown == 0;
            conw_ready = conw_valid && reg_phase && countdown == 0;
        end
    end

    task go_command(input [15:0] address, input [31:0] data, input [2:0] target, input [8*48-1:0] what);
        integer count_before;
        begin
            count_before = go_count;
            access(1'b1, address, data, value, ok);
            check(ok && go_count == count_before + 1 && go_unit == target && reply_time > go_time, what);
        end
    endtask

    // phy on the management bus
    reg  [63:0] mdio_bits;
    integer     mdio_count;
    realtime    last_rise;
    realtime    last_fall;
    realtime    shortest_half;
    reg  [15:0] phy_data = 16'h3C5A;
    reg         phy_reading;

    initial begin
        mdio_count = 0;
        last_rise = 0;
        last_fall = 0;
        shortest_half = 1.0e9;
        phy_reading = 1'b0;
    end

    wire mdio_seen = mdio_line ^ (fault == 10 && mdio_oe);
    wire mdc_seen  = mdc & !(fault == 11 && mdio_count == 20);

    always @(posedge mdc_seen) begin
        if (last_fall > 0 && $realtime - last_fall < shortest_half)
            shortest_half = $realtime - last_fall;
        last_rise = $realtime;
        if (mdio_count < 64) begin
            mdio_bits = {mdio_bits[62:0], mdio_seen};
            mdio_count = mdio_count + 1;
        end
        // a read frame: the phy drives the second turnaround bit and the data
        if (mdio_count == 36 && mdio_bits[1:0] == 2'b10)
            phy_reading = 1'b1;
        if (phy_reading && mdio_count == 47) begin
            #100 mdio_phy = 1'b0;
        end else if (phy_reading && mdio_count >= 48 && mdio_count < 64) begin
            #100 mdio_phy = (fault == 4) ? ~phy_data[63 - mdio_count] : phy_data[63 - mdio_count];
        end else if (phy_reading && mdio_count == 64) begin
            #100 mdio_phy = 1'b1;
            phy_reading = 1'b0;
        end
    end

    always @(negedge mdc) begin
        if (last_rise > 0 && $realtime - last_rise < shortest_half)
            shortest_half = $realtime - last_rise;
        last_fall = $realtime;
    end

    task mdio_frame_reset;
        begin
            mdio_count = 0;
            mdio_bits = 64'd0;
            phy_reading = 1'b0;
            mdio_phy = fault != 12;
        end
    endtask

    task wait_mdio_idle;
        integer guard;
        begin
            guard = 0;
            value = 32'd1;
            while (value[0] && guard < 2000) begin
                access(1'b0, 16'h0504, 32'd0, value, ok);
                guard = guard + 1;
            end
        end
    endtask

    // sequence
    integer p;
    reg [31:0] expected;

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        go_delay = 3;
        go_count = 0;
        go_time = 0;
        go_unit = 3'd0;
        countdown = 0;
        load_counters(0);
        if (fault == 1)
            status = 32'h0000_00F2;

        repeat (5) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // reset values
        expect_reg(16'h0000, 32'h41524E31, "ID");
        expect_reg(16'h0004, 32'd0, "SCRATCH reset");
        expect_reg(16'h0008, 32'h0000_00F3, "STATUS");
        expect_reg(16'h000C, 32'h0000_03FF, "GATE_ENABLE reset");
        check(gate_enable == 10'h3FF, "gate_enable output at reset");
        expect_reg(16'h0010, 32'd0, "ECC_INJECT reset");
        for (p = 0; p < 4; p = p + 1) begin
            expect_reg(16'h0100 + 16*p, 32'd0, "PORT_MAC_HI reset");
            expect_reg(16'h0104 + 16*p, 32'd0, "PORT_MAC_LO reset");
            expect_reg(16'h0108 + 16*p, 32'd0, "PORT_IP reset");
        end
        for (p = 0; p < 7; p = p + 1)
            expect_reg(16'h0300 + 4*p, 32'd0, "MR register reset");
        for (p = 0; p < 6; p = p + 1)
            expect_reg(16'h0400 + 4*p, 32'd0, "CONN register reset");
        expect_reg(16'h0504, 32'd0, "MDIO_STATUS reset");
        expect_reg(16'h0508, 32'd0, "PHY_RESET reset");
        check(phy_reset_n == 4'hF, "phy_reset_n at reset");
        for (p = 0; p < 8; p = p + 1)
            expect_reg(16'h0600 + 4*p, 32'd0, "TRACE config reset");
        expect_reg(16'h0620, 32'h89AB_CDEF, "TRACE status low");
        expect_reg(16'h0624, 32'h0123_4567, "TRACE status high");
        expect_reg(16'h0014, 32'd0, "unmapped read");
        expect_reg(16'h0530, 32'd0, "unmapped read");

        // read and write
        write_reg(16'h0004, 32'hDEAD_BEEF);
        expect_reg(16'h0004, 32'hDEAD_BEEF, "SCRATCH readback");
        expect_reg(16'h0006, 32'hDEAD_BEEF, "low address bits ignored");
        write_reg(16'h000C, 32'hFFFF_F155);
        expect_reg(16'h000C, 32'h0000_0155, "GATE_ENABLE readback");
        check(gate_enable == 10'h155, "gate_enable output");
        write_reg(16'h0010, 32'h0000_A53C);
        expect_reg(16'h0010, 32'h0000_A53C, "ECC_INJECT readback");
        check(inject_single == 8'h3C && inject_double == 8'hA5, "inject outputs");
        write_reg(16'h0000, 32'h1234_5678);
        expect_reg(16'h0000, 32'h41524E31, "ID is read only");
        write_reg(16'h0008, 32'h1234_5678);
        expect_reg(16'h0008, 32'h0000_00F3, "STATUS is read only");

        for (p = 0; p < 4; p = p + 1) begin
            write_reg(16'h0100 + 16*p, 32'hAB00_1100 + p);
            write_reg(16'h0104 + 16*p, 32'h0203_0400 + p);
            write_reg(16'h0108 + 16*p, 32'h0A00_0010 + p);
        end
        for (p = 0; p < 4; p = p + 1) begin
            expect_reg(16'h0100 + 16*p, 32'h0000_1100 + p, "PORT_MAC_HI readback");
            expect_reg(16'h0104 + 16*p, 32'h0203_0400 + p, "PORT_MAC_LO readback");
            expect_reg(16'h0108 + 16*p, 32'h0A00_0010 + p, "PORT_IP readback");
            check(port_mac[48*p +: 48] == {16'h1100 + p[15:0], 32'h0203_0400 + p} &&
                  port_ip[32*p +: 32] == 32'h0A00_0010 + p, "port outputs");
        end

        write_reg(16'h0200, 32'hFF12_3456);
        write_reg(16'h0204, 32'hFFFF_FFFE);
        expect_reg(16'h0200, 32'h0012_3456, "QPC_EPSN readback");
        expect_reg(16'h0204, 32'h0000_0002, "QPC_PORT readback");

        write_reg(16'h0300, 32'h1111_2207);
        write_reg(16'h0304, 32'h3333_4444);
        write_reg(16'h0308, 32'h5555_6666);
        write_reg(16'h030C, 32'h0010_0000);
        write_reg(16'h0310, 32'h0040_0000);
        write_reg(16'h0314, 32'hFFFF_FFFF);
        expect_reg(16'h0300, 32'h1111_2207, "MR_RKEY readback");
        expect_reg(16'h0304, 32'h3333_4444, "MR_VA_LO readback");
        expect_reg(16'h0308, 32'h5555_6666, "MR_VA_HI readback");
        expect_reg(16'h030C, 32'h0010_0000, "MR_LENGTH readback");
        expect_reg(16'h0310, 32'h0040_0000, "MR_PHYS readback");
        expect_reg(16'h0314, 32'h0000_0003, "MR_ACCESS readback");

        write_reg(16'h0400, 32'hFFFF_0A0B);
        write_reg(16'h0404, 32'h0C0D_0E0F);
        write_reg(16'h0408, 32'hC0A8_0102);
        write_reg(16'h040C, 32'hFF00_0123);
        write_reg(16'h0410, 32'hFFFF_C000);
        expect_reg(16'h0400, 32'h0000_0A0B, "CONN_MAC_HI readback");
        expect_reg(16'h0404, 32'h0C0D_0E0F, "CONN_MAC_LO readback");
        expect_reg(16'h0408, 32'hC0A8_0102, "CONN_IP readback");
        expect_reg(16'h040C, 32'h0000_0123, "CONN_QPN readback");
        expect_reg(16'h0410, 32'h0000_C000, "CONN_SPORT readback");

        write_reg(16'h0508, 32'h0000_0005);
        expect_reg(16'h0508, 32'h0000_0005, "PHY_RESET readback");
        check(phy_reset_n == 4'b1010, "phy_reset_n output");

        for (p = 0; p < 8; p = p + 1)
            write_reg(16'h0600 + 4*p, 32'h7000_0000 + 32'h0101_0101 * p);
        for (p = 0; p < 8; p = p + 1) begin
            expect_reg(16'h0600 + 4*p, (32'h7000_0000 + 32'h0101_0101 * p) & trace_bits[32*p +: 32],
                       "TRACE config readback");
            check(trace_config[32*p +: 32] == ((32'h7000_0000 + 32'h0101_0101 * p) & trace_bits[32*p +: 32]),
                  "trace_config output");
        end

        // undefined bits of the trace words are neither kept nor read back
        for (p = 0; p < 8; p = p + 1)
            write_reg(16'h0600 + 4*p, 32'hFFFF_FFFF);
        for (p = 0; p < 8; p = p + 1) begin
            expect_reg(16'h0600 + 4*p, trace_bits[32*p +: 32], "TRACE config keeps its defined bits only");
            check(trace_config[32*p +: 32] == trace_bits[32*p +: 32], "trace_config output masked");
        end
        write_reg(16'h0620, 32'hFFFF_FFFF);
        expect_reg(16'h0620, 32'h89AB_CDEF, "TRACE status is read only");

        // go commands complete only after the unit has taken them
        go_delay = 0;
        go_command(16'h0208, 32'h0000_0245, 3'd1, "QPC_GO immediate");
        check(qpc_qp == 8'h45 && qpc_op == 3'd2 && qpc_epsn == 24'h123456 && qpc_port == 2'd2,
              "QPC fields");
        go_delay = 9;
        go_command(16'h0208, 32'h0000_0317, 3'd1, "QPC_GO delayed");
        check(qpc_qp == 8'h17 && qpc_op == 3'd3, "QPC fields delayed");
        go_delay = 6;
        go_command(16'h0318, 32'h0000_0107, 3'd2, "MR_GO");
        check(mrw_index == 8'h07 && mrw_enable && mrw_rkey == 32'h1111_2207 &&
              mrw_va == 64'h5555_6666_3333_4444 && mrw_length == 32'h0010_0000 &&
              mrw_phys == 32'h0040_0000 && mrw_access == 2'd3, "MR fields");
        check(value == 32'd0, "MR_GO in effect replies status 0");

        // a unit's refusal comes back as bit 0 of the reply
        qpc_refused = 1'b1;
        go_command(16'h0208, 32'h0000_0145, 3'd1, "QPC_GO refused");
        check(value == 32'd1, "QPC_GO refused replies status 1");
        qpc_refused = 1'b0;
        mrw_refused = 1'b1;
        go_command(16'h0318, 32'h0000_0107, 3'd2, "MR_GO refused");
        check(value == 32'd1, "MR_GO refused replies status 1");
        mrw_refused = 1'b0;

        go_delay = 13;
        go_command(16'h0414, 32'h0000_0099, 3'd4, "CONN_GO");
        check(conw_qp == 8'h99 && conw_mac == 48'h0A0B_0C0D_0E0F && conw_ip == 32'hC0A8_0102 &&
              conw_qpn == 24'h000123 && conw_sport == 16'hC000, "CONN fields");
        check(!qpc_valid && !mrw_valid && !conw_valid, "GO valids dropped");
        expect_reg(16'h0208, 32'd0, "QPC_GO reads zero");

        // counters
        for (p = 0; p < 96; p = p + 1)
            expect_reg(16'h0800 + 4*p, counter_value(p, 0), "counter read");
        for (p = 96; p < 128; p = p + 1)
            expect_reg(16'h0800 + 4*p, 32'd0, "counter beyond 95");
        load_counters(1);
        expect_reg(16'h0800, counter_value(0, 1), "counter 0 updated");
        expect_reg(16'h0800 + 4*95, counter_value(95, 1), "counter 95 updated");

        // ecc counts
        for (p = 0; p < 7; p = p + 1)
            expect_reg(16'h0A00 + 4*p, ~counter_value(p, 1), "ECC count read");
        expect_reg(16'h0A1C, 32'd0, "ECC count beyond 6");
        expect_reg(16'h0A20, 32'd0, "unmapped read after the ECC counts");

        // mdio write frame
        mdio_frame_reset;
        shortest_half = 1.0e9;
        write_reg(16'h0500, {16'hBEEF, 5'd0, 1'b0, 5'd5, 5'd17});
        expect_reg(16'h0504, 32'h0000_0001, "MDIO busy");
        wait_mdio_idle;
        check(mdio_count == 64, "MDIO write frame length");
        expected = {2'b01, 2'b01, 5'd5, 5'd17, 2'b10, 16'hBEEF};
        check(mdio_bits[63:32] == 32'hFFFF_FFFF, "MDIO preamble");
        check(mdio_bits[31:0] == expected, "MDIO write frame");
        check(shortest_half >= 200.0, "MDC at most 2.5 MHz");
        check(!mdio_oe && mdio_line, "MDIO released after write");

        // mdio read frame, the second command waits for the first
        mdio_frame_reset;
        write_reg(16'h0500, {16'h0000, 5'd0, 1'b1, 5'd3, 5'd2});
        wait_mdio_idle;
        check(mdio_count == 64, "MDIO read frame length");
        check(mdio_bits[63:32] == 32'hFFFF_FFFF && mdio_bits[31:18] == {2'b01, 2'b10, 5'd3, 5'd2},
              "MDIO read frame header");
        check(mdio_bits[16:0] == {1'b0, phy_data}, "MDIO read turnaround and data seen");
        expect_reg(16'h0504, {phy_data, 16'd0}, "MDIO read data");

        mdio_frame_reset;
        write_reg(fault == 13 ? 16'h0504 : 16'h0500, {16'h1234, 5'd0, 1'b0, 5'd1, 5'd1});
        write_reg(16'h0500, {16'h5678, 5'd0, 1'b0, 5'd1, 5'd1});
        check(mdio_count >= 60, "second MDIO command waited for the first");
        wait_mdio_idle;

        // reset returns every register to its reset value
        @(negedge clk) rst_n = 1'b0;
        #3;
        check(gate_enable == 10'h3FF && phy_reset_n == 4'hF && trace_config == 256'd0 &&
              port_mac == 192'd0 && !qpc_valid, "outputs at reset");
        repeat (3) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        expect_reg(16'h0004, 32'd0, "SCRATCH after reset");

        $display("reg_bus_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "reg_bus_tb failed");
        $finish;
    end

    initial begin
        #40_000_000;
        $display("reg_bus_tb: time-out");
        $display("reg_bus_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
