`timescale 1ns/1ps
`include "arouca_defs.vh"

module mem_bridge_tb;

    localparam INIT_CYCLES = 250;
    localparam READ_DELAY  = 6;

    // board: clock, command and address pins reach the devices OUT_NS after
    // their I/O cells, and read data takes IN_NS to come back; DQ is one net,
    // so write data arrives early by OUT_NS, which only adds setup
    localparam real OUT_NS = 2.5;
    localparam real IN_NS  = 1.0;

    // clocks
    reg core_clk = 1'b0;
    reg sdram_clk = 1'b0;
    reg sdram_clk_shift = 1'b0;
    real shift_ns;

    always #10 core_clk = ~core_clk;
    always #4 sdram_clk = ~sdram_clk;
    always @(sdram_clk) sdram_clk_shift <= #(shift_ns) sdram_clk;

    reg core_rst_n = 1'b1;
    reg sdram_rst_n = 1'b1;
    reg quiesce_request = 1'b0;

    // core-side stimulus
    reg                 fetch_valid = 1'b0;
    reg  [26:0]         fetch_addr = 27'd0;
    reg  [5:0]          fetch_beats = 6'd0;
    reg  [`TAG_W-1:0]   fetch_tag = {`TAG_W{1'b0}};
    reg                 areq_valid = 1'b0;
    reg                 areq_write = 1'b0;
    reg  [26:0]         areq_addr = 27'd0;
    reg  [63:0]         areq_data = 64'd0;
    reg  [3:0]          areq_tag = 4'd0;
    reg                 hreq_valid = 1'b0;
    reg                 hreq_write = 1'b0;
    reg  [26:0]         hreq_addr = 27'd0;
    reg  [31:0]         hreq_data = 32'd0;
    reg  [3:0]          atomic_hold = 4'd0;
    reg  [4*24-1:0]     atomic_hold_addr = {4*24{1'b0}};
    reg                 trace_region_open = 1'b1;
    reg                 region_break = 1'b0;
    reg                 treq_valid = 1'b0;
    reg  [26:0]         treq_addr = 27'd0;
    reg                 twd_valid = 1'b0;
    reg  [127:0]        twd_data = 128'd0;

    wire                fetch_ready;
    wire                ret_valid;
    wire [`TAG_W-1:0]   ret_tag;
    wire [5:0]          ret_beat;
    wire [127:0]        ret_data;
    wire                ret_error;
    wire                areq_ready;
    wire                arsp_valid;
    wire [3:0]          arsp_tag;
    wire [63:0]         arsp_data;
    wire                arsp_error;
    wire                hreq_ready;
    wire                hrsp_valid;
    wire [31:0]         hrsp_data;
    wire                hrsp_error;
    wire                treq_ready;
    wire                twd_ready;
    wire                quiesced;
    wire [32*6-1:0]     counters;

    wire [1:0]  sd_clk_en;
    wire [1:0]  sd_cke;
    wire [1:0]  sd_cs_n;
    wire [1:0]  sd_ras_n;
    wire [1:0]  sd_cas_n;
    wire [1:0]  sd_we_n;
    wire [3:0]  sd_ba;
    wire [25:0] sd_a;
    wire [7:0]  sd_dqm;
    wire [63:0] sd_dq_out;
    wire [1:0]  sd_dq_oe_ahead;
    wire [1:0]  sd_dq_oe;
    wire [63:0] sd_dq_in;

    mem_bridge #(.INIT_CYCLES(INIT_CYCLES), .READ_DELAY(READ_DELAY)) dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
        .quiesce_request(quiesce_request), .quiesced(quiesced),
        .fetch_valid(fetch_valid), .fetch_ready(fetch_ready), .fetch_addr(fetch_addr),
        .fetch_beats(fetch_beats), .fetch_tag(fetch_tag),
        .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_beat(ret_beat), .ret_data(ret_data), .ret_error(ret_error),
        .areq_valid(areq_valid), .areq_ready(areq_ready), .areq_write(areq_write), .areq_addr(areq_addr),
        .areq_data(areq_data), .areq_tag(areq_tag),
        .arsp_valid(arsp_valid), .arsp_tag(arsp_tag), .arsp_data(arsp_data), .arsp_error(arsp_error),
        .atomic_hold(atomic_hold), .atomic_hold_addr(atomic_hold_addr),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write), .hreq_addr(hreq_addr),
        .hreq_data(hreq_data), .hrsp_valid(hrsp_valid), .hrsp_data(hrsp_data), .hrsp_error(hrsp_error),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .trace_region_open(trace_region_open || region_break),
        .sd_clk_en(sd_clk_en), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
        .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm), .sd_dq_out(sd_dq_out),
        .sd_dq_oe_ahead(sd_dq_oe_ahead), .sd_dq_in(sd_dq_in), .counters(counters)
    );

    // pins, registered in their I/O cells as in the top level
    wire [1:0]  pin_clk;
    wire [1:0]  pin_cke;
    wire [1:0]  pin_cs_n;
    wire [1:0]  pin_ras_n;
    wire [1:0]  pin_cas_n;
    wire [1:0]  pin_we_n;
    wire [3:0]  pin_ba;
    wire [25:0] pin_a;
    wire [7:0]  pin_dqm;
    wire [63:0] pin_dq;

    genvar d, b;
    generate
        for (d = 0; d < 2; d = d + 1) begin : pins
            io_out_ddr clk_pin (.clk(sdram_clk_shift), .d_rise(sd_clk_en[d]), .d_fall(1'b0), .pad(pin_clk[d]));
            io_out_reg cke_pin (.clk(sdram_clk), .d(sd_cke[d]), .pad(pin_cke[d]));
            io_out_reg cs_pin  (.clk(sdram_clk), .d(sd_cs_n[d]), .pad(pin_cs_n[d]));
            io_out_reg ras_pin (.clk(sdram_clk), .d(sd_ras_n[d]), .pad(pin_ras_n[d]));
            io_out_reg cas_pin (.clk(sdram_clk), .d(sd_cas_n[d]), .pad(pin_cas_n[d]));
            io_out_reg we_pin  (.clk(sdram_clk), .d(sd_we_n[d]), .pad(pin_we_n[d]));
            for (b = 0; b < 2; b = b + 1) begin : ba
                io_out_reg pin (.clk(sdram_clk), .d(sd_ba[2*d+b]), .pad(pin_ba[2*d+b]));
            end
            for (b = 0; b < 13; b = b + 1) begin : a
                io_out_reg pin (.clk(sdram_clk), .d(sd_a[13*d+b]), .pad(pin_a[13*d+b]));
            end
            for (b = 0; b < 4; b = b + 1) begin : dqm
                io_out_reg pin (.clk(sdram_clk), .d(sd_dqm[4*d+b]), .pad(pin_dqm[4*d+b]));
            end
            io_enable_copy enable (.clk(sdram_clk), .rst_n(sdram_rst_n), .d(sd_dq_oe_ahead[d]), .q(sd_dq_oe[d]));
            for (b = 0; b < 32; b = b + 1) begin : dq
                io_bidir_reg pin (.clk(sdram_clk), .pad(pin_dq[32*d+b]), .d(sd_dq_out[32*d+b]),
                                  .oe(sd_dq_oe[d]), .q(sd_dq_in[32*d+b]), .released());
            end
        end
    endgenerate

    // traces to the devices
    wire [1:0]  dev_clk;
    wire [1:0]  dev_cke;
    wire [1:0]  dev_cs_n;
    wire [1:0]  dev_ras_n;
    wire [1:0]  dev_cas_n;
    wire [1:0]  dev_we_n;
    wire [3:0]  dev_ba;
    wire [25:0] dev_a;
    wire [7:0]  dev_dqm;

    assign #(OUT_NS) dev_clk   = pin_clk;
    assign #(OUT_NS) dev_cke   = pin_cke;
    assign #(OUT_NS) dev_cs_n  = pin_cs_n;
    assign #(OUT_NS) dev_ras_n = pin_ras_n;
    assign #(OUT_NS) dev_cas_n = pin_cas_n;
    assign #(OUT_NS) dev_we_n  = pin_we_n;
    assign #(OUT_NS) dev_ba    = pin_ba;
    assign #(OUT_NS) dev_a     = pin_a;
    assign #(OUT_NS) dev_dqm   = pin_dqm;

    sdram_model #(.DEVICE(0), .POWERUP_NS(INIT_CYCLES * 8.0), .BOARD_NS(IN_NS)) device_a (
        .clk(dev_clk[0]), .cke(dev_cke[0]), .cs_n(dev_cs_n[0]), .ras_n(dev_ras_n[0]), .cas_n(dev_cas_n[0]),
        .we_n(dev_we_n[0]), .ba(dev_ba[1:0]), .a(dev_a[12:0]), .dqm(dev_dqm[3:0]), .dq(pin_dq[31:0])
    );

    sdram_model #(.DEVICE(1), .POWERUP_NS(INIT_CYCLES * 8.0), .BOARD_NS(IN_NS)) device_b (
        .clk(dev_clk[1]), .cke(dev_cke[1]), .cs_n(dev_cs_n[1]), .ras_n(dev_ras_n[1]), .cas_n(dev_cas_n[1]),
        .we_n(dev_we_n[1]), .ba(dev_ba[3:2]), .a(dev_a[25:13]), .dqm(dev_dqm[7:4]), .dq(pin_dq[63:32])
    );

    // checks and their failure counts
    localparam CHECKS = 18;
    localparam C_INIT = 0, C_READBACK = 1, C_RETURN = 2, C_RATE = 3, C_ATOMIC = 4, C_HOST = 5, C_TRACE = 6,
               C_SDRAM_READ = 7, C_SDRAM_ATOMIC = 8, C_CORE_RESET = 9, C_QUIESCE = 10, C_PINS = 11,
               C_READY = 12, C_PROTOCOL = 13, C_COUNTERS = 14, C_REGION = 15, C_HOST_HELD = 16,
               C_REFRESH = 17;

    integer fails [0:CHECKS-1];
    integer checked [0:CHECKS-1];
    reg [8*24-1:0] check_name [0:CHECKS-1];
    reg [8*16-1:0] break_case;
    integer i;

    initial begin
        check_name[C_INIT]         = "initialization";
        check_name[C_READBACK]     = "boundary readback";
        check_name[C_RETURN]       = "return order and tags";
        check_name[C_RATE]         = "stripe read rate";
        check_name[C_ATOMIC]       = "atomic port";
        check_name[C_HOST]         = "host window";
        check_name[C_TRACE]        = "trace stripes";
        check_name[C_SDRAM_READ]   = "sdram reset, reads";
        check_name[C_SDRAM_ATOMIC] = "sdram reset, atomics";
        check_name[C_CORE_RESET]   = "core reset pulse";
        check_name[C_QUIESCE]      = "quiesce and long reset";
        check_name[C_PINS]         = "pins held in reset";
        check_name[C_READY]        = "no ready in reset";
        check_name[C_PROTOCOL]     = "device protocol";
        check_name[C_COUNTERS]     = "counters";
        check_name[C_REGION]       = "trace region writes";
        check_name[C_HOST_HELD]    = "host window in reset";
        check_name[C_REFRESH]      = "refreshes at the pins";
        for (i = 0; i < CHECKS; i = i + 1) begin
            fails[i] = 0;
            checked[i] = 0;
        end
        if (!$value$plusargs("break=%s", break_case))
            break_case = "none";
        region_break = break_case == "region";
        if (break_case == "phase")
            shift_ns = 0.0;
        else
            shift_ns = 4.0;
    end

    task fail;
        input integer check;
        input [8*72-1:0] text;
        begin
            if (fails[check] < 5)
                $display("FAIL %0s at %0.1f ns: %0s", check_name[check], $realtime, text);
            fails[check] = fails[check] + 1;
        end
    endtask

    task pass;
        input integer check;
        begin
            checked[check] = checked[check] + 1;
        end
    endtask

    // reference memory: the fill pattern plus every write the testbench made
    // to its scratch regions (the first 64 KiB and the 20 KiB around the trace base)
    reg [31:0] shadow [0:32767];
    reg        shadow_set [0:32767];

    initial
        for (i = 0; i < 32768; i = i + 1)
            shadow_set[i] = 1'b0;

    function integer shadow_index;
        input [26:0] addr;
        begin
            if (addr < 27'h0010000)
                shadow_index = addr[15:2];
            else if (addr >= 27'h6ffc000 && addr < 27'h7001000)
                shadow_index = 16384 + ((addr - 27'h6ffc000) >> 2);
            else
                shadow_index = -1;
        end
    endfunction

    function [31:0] fill_word;
        input [26:0] addr;
        reg   [31:0] base;
        begin
            base = {7'd0, addr[9], addr[26:10], addr[8:2]};
            fill_word = base * 32'h9E3779B1 + 32'h7F4A7C15;
        end
    endfunction

    function [31:0] expect_word;
        input [26:0] addr;
        integer index;
        begin
            index = shadow_index(addr);
            if (index >= 0 && shadow_set[index])
                expect_word = shadow[index];
            else
                expect_word = fill_word(addr);
        end
    endfunction

    function [127:0] expect_beat;
        input [26:0] addr;
        begin
            expect_beat = {expect_word(addr + 27'd12), expect_word(addr + 27'd8),
                           expect_word(addr + 27'd4), expect_word(addr)};
        end
    endfunction

    task shadow_write;
        input [26:0] addr;
        input [31:0] data;
        input [3:0]  keep;
        integer index;
        integer k;
        reg [31:0] word;
        begin
            index = shadow_index(addr);
            if (index < 0) begin
                $display("testbench write outside the scratch regions at %h", addr);
                $fatal(1);
            end
            word = expect_word(addr);
            for (k = 0; k < 4; k = k + 1)
                if (!keep[k])
                    word[8*k +: 8] = data[8*k +: 8];
            shadow[index] = word;
            shadow_set[index] = 1'b1;
        end
    endtask

    // device word behind a host address, read through the model backdoor
    function [31:0] device_word;
        input [26:0] addr;
        begin
            if (addr[9])
                device_word = device_b.read_word({addr[26:10], addr[8:2]});
            else
                device_word = device_a.read_word({addr[26:10], addr[8:2]});
        end
    endfunction

    task corrupt_device;
        input [26:0] addr;
        begin
            if (addr[9])
                device_b.write_word({addr[26:10], addr[8:2]}, ~device_word(addr));
            else
                device_a.write_word({addr[26:10], addr[8:2]}, ~device_word(addr));
        end
    endtask

    // fetch bookkeeping, indexed by tag
    reg [26:0] fetch_base [0:4095];
    reg [5:0]  fetch_count [0:4095];
    reg [5:0]  fetch_next [0:4095];
    reg        fetch_live [0:4095];
    realtime   fetch_time [0:4095];
    reg [11:0] order [0:1023];
    integer    order_head [0:1];
    integer    order_tail [0:1];
    integer    fetch_outstanding;
    integer    beats_good;
    integer    beats_error;
    integer    beats_stale;
    realtime   first_beat_time;
    realtime   last_beat_time;
    integer    window_beats;
    realtime   sdram_reset_time;
    realtime   core_reset_time;
    reg [11:0] next_tag;

    initial begin
        for (i = 0; i < 4096; i = i + 1)
            fetch_live[i] = 1'b0;
        order_head[0] = 0;
        order_head[1] = 0;
        order_tail[0] = 0;
        order_tail[1] = 0;
        fetch_outstanding = 0;
        beats_good = 0;
        beats_error = 0;
        beats_stale = 0;
        window_beats = 0;
        first_beat_time = 0.0;
        last_beat_time = 0.0;
        sdram_reset_time = -1.0e9;
        core_reset_time = -1.0e9;
        next_tag = 12'd0;
    end

    // accepted transfers, sampled at the clock edge that takes them
    reg [11:0] accepted_tag;
    integer    device_index;

    always @(posedge core_clk) begin
        if (core_rst_n && fetch_valid && fetch_ready) begin
            accepted_tag = fetch_tag;
            if (break_case == "tag" && fetch_tag == 12'd7)
                accepted_tag = 12'd4000;
            if (fetch_live[accepted_tag])
                fail(C_RETURN, "testbench reused a live tag");
            fetch_base[accepted_tag]  = fetch_addr;
            fetch_count[accepted_tag] = fetch_beats;
            fetch_next[accepted_tag]  = 6'd0;
            fetch_live[accepted_tag]  = 1'b1;
            fetch_time[accepted_tag]  = $realtime;
            device_index = fetch_addr[9];
            order[device_index * 512 + order_tail[device_index] % 512] = accepted_tag;
            order_tail[device_index] = order_tail[device_index] + 1;
            fetch_outstanding = fetch_outstanding + 1;
        end
    end

    reg [11:0] tag_seen;
    reg [11:0] head_tag;

    always @(posedge core_clk) begin
        if (!core_rst_n && ret_valid)
            fail(C_CORE_RESET, "return beat while the core domain is in reset");
        if (core_rst_n && ret_valid) begin
            tag_seen = ret_tag;
            if (!fetch_live[tag_seen]) begin
                fail(C_RETURN, "beat for a tag with no fetch outstanding");
                if ($realtime - core_reset_time < 20000.0)
                    fail(C_CORE_RESET, "beat from before the core reset");
            end else begin
                device_index = fetch_base[tag_seen][9];
                head_tag = order[device_index * 512 + order_head[device_index] % 512];
                if (head_tag != tag_seen)
                    fail(C_RETURN, "beat out of order for its device");
                if (ret_beat != fetch_next[tag_seen])
                    fail(C_RETURN, "beat number out of sequence");
                if (ret_error) begin
                    beats_error = beats_error + 1;
                    if (ret_data != 128'd0)
                        fail(C_SDRAM_READ, "error beat carries data");
                end else begin
                    // one core edge for the crossing's valid to fall, one for ret_valid
                    if (fetch_time[tag_seen] < sdram_reset_time && $realtime > sdram_reset_time + 40.0) begin
                        beats_stale = beats_stale + 1;
                        fail(C_SDRAM_READ, "good beat of a pre-reset read delivered after the reset");
                    end
                    if (ret_data !== expect_beat(fetch_base[tag_seen] + {ret_beat, 4'd0})) begin
                        if (break_case != "none" || fails[C_READBACK] < 3)
                            $display("  tag %0d beat %0d addr %h got %h expected %h", tag_seen, ret_beat,
                                     fetch_base[tag_seen] + {ret_beat, 4'd0}, ret_data,
                                     expect_beat(fetch_base[tag_seen] + {ret_beat, 4'd0}));
                        fail(C_READBACK, "fetch data differs from the reference");
                    end
                    beats_good = beats_good + 1;
                end
                if (window_beats == 0)
                    first_beat_time = $realtime;
                window_beats = window_beats + 1;
                last_beat_time = $realtime;
                fetch_next[tag_seen] = fetch_next[tag_seen] + 6'd1;
                if (fetch_next[tag_seen] == fetch_count[tag_seen]) begin
                    fetch_live[tag_seen] = 1'b0;
                    order_head[device_index] = order_head[device_index] + 1;
                    fetch_outstanding = fetch_outstanding - 1;
                end
            end
        end
    end

    // atomic and host responses
    reg        arsp_seen;
    reg [3:0]  arsp_seen_tag;
    reg [63:0] arsp_seen_data;
    reg        arsp_seen_error;
    reg        hrsp_seen;
    reg [31:0] hrsp_seen_data;
    reg        hrsp_seen_error;

    initial begin
        arsp_seen = 1'b0;
        hrsp_seen = 1'b0;
    end

    always @(posedge core_clk) begin
        if (core_rst_n && arsp_valid) begin
            arsp_seen       = 1'b1;
            arsp_seen_tag   = arsp_tag;
            arsp_seen_data  = arsp_data;
            arsp_seen_error = arsp_error;
        end
        if (core_rst_n && hrsp_valid) begin
            hrsp_seen       = 1'b1;
            hrsp_seen_data  = hrsp_data;
            hrsp_seen_error = hrsp_error;
        end
    end

    // reset rules at the ports and pins
    reg [1:0] sdram_reset_age = 2'd0;

    always @(posedge sdram_clk or negedge sdram_rst_n)
        if (!sdram_rst_n)
            sdram_reset_age <= 2'd0;
        else if (sdram_reset_age != 2'd3)
            sdram_reset_age <= sdram_reset_age + 2'd1;

    // the host port alone is taken while the sdram domain is in reset. The core
    // side sees the SDRAM reset from the first core edge after it asserts. One
    // that asserts in the time step of an edge counts as too late for that edge.
    reg sdram_reset_seen_core = 1'b0;

    always @(posedge core_clk)
        sdram_reset_seen_core <= !sdram_rst_n && sdram_reset_time < $realtime;

    always @(negedge core_clk) begin
        if ((!core_rst_n || (!sdram_rst_n && sdram_reset_seen_core)) && (fetch_ready || areq_ready || treq_ready || twd_ready)
            || !core_rst_n && hreq_ready)
            fail(C_READY, "a port is ready while a domain behind it is in reset");
    end

    // the pin registers take the reset value on the first sdram_clk edge
    reg sdram_rst_seen = 1'b0;

    always @(posedge sdram_clk) begin
        if (sdram_rst_seen && !sdram_rst_n) begin
            if (pin_cke !== 2'b00 || pin_dqm !== 8'hff || pin_cs_n !== 2'b11) begin
                $display("  pins: CKE %b, DQM %h, CS_n %b", pin_cke, pin_dqm, pin_cs_n);
                fail(C_PINS, "CKE, DQM or CS_n not held safe during the sdram reset");
            end
            else
                pass(C_PINS);
        end
        sdram_rst_seen <= !sdram_rst_n;
    end

    // every pin command the devices see, for the rate measurement
    integer read_commands [0:1];
    reg     counting = 1'b0;

    initial begin
        read_commands[0] = 0;
        read_commands[1] = 0;
    end

    always @(posedge dev_clk[0])
        if (counting && dev_cs_n[0] === 1'b0 && {dev_ras_n[0], dev_cas_n[0], dev_we_n[0]} === 3'b101)
            read_commands[0] = read_commands[0] + 1;

    always @(posedge dev_clk[1])
        if (counting && dev_cs_n[1] === 1'b0 && {dev_ras_n[1], dev_cas_n[1], dev_we_n[1]} === 3'b101)
            read_commands[1] = read_commands[1] + 1;

    // auto refreshes at the device pins, and the time of the last one
    integer  refresh_pins [0:1];
    realtime refresh_time [0:1];

    initial begin
        refresh_pins[0] = 0;
        refresh_pins[1] = 0;
        refresh_time[0] = 0.0;
        refresh_time[1] = 0.0;
    end

    always @(posedge dev_clk[0])
        if (dev_cke[0] === 1'b1 && dev_cs_n[0] === 1'b0 && {dev_ras_n[0], dev_cas_n[0], dev_we_n[0]} === 3'b001) begin
            refresh_pins[0] = refresh_pins[0] + 1;
            refresh_time[0] = $realtime;
        end

    always @(posedge dev_clk[1])
        if (dev_cke[1] === 1'b1 && dev_cs_n[1] === 1'b0 && {dev_ras_n[1], dev_cas_n[1], dev_we_n[1]} === 3'b001) begin
            refresh_pins[1] = refresh_pins[1] + 1;
            refresh_time[1] = $realtime;
        end

    // a point at least 500 ns from every refresh of either device, so that
    // none is on its way between the pins and counter 81
    task refresh_quiet;
        begin
            @(posedge core_clk);
            while ($realtime - refresh_time[0] < 500.0 || $realtime - refresh_time[0] > 6500.0
                   || $realtime - refresh_time[1] < 500.0 || $realtime - refresh_time[1] > 6500.0)
                @(posedge core_clk);
        end
    endtask

    // drivers change inputs mid-cycle and look at ready just before the edge
    task issue_fetch;
        input [26:0] addr;
        input [5:0]  beats;
        begin
            @(negedge core_clk);
            fetch_valid = 1'b1;
            fetch_addr  = addr;
            fetch_beats = beats;
            fetch_tag   = next_tag;
            while (fetch_live[next_tag] || (break_case == "tag" && next_tag == 12'd4000))
                next_tag = next_tag + 12'd1;
            fetch_tag = next_tag;
            #1;
            while (!fetch_ready) begin
                @(negedge core_clk);
                #1;
            end
            @(posedge core_clk);
            next_tag = next_tag + 12'd1;
            #1;
            fetch_valid = 1'b0;
        end
    endtask

    // a fetch presented in the first core cycle after an sdram reset ends;
    // it runs beside the main sequence because Verilator 5.046 ignores the
    // asynchronous reset of a signal driven from a fork branch
    reg        first_access_armed = 1'b0;
    reg [26:0] first_access_addr = 27'd0;

    always @(posedge sdram_rst_n) begin
        if (first_access_armed) begin
            issue_fetch(first_access_addr, 6'd32);
            first_access_armed = 1'b0;
        end
    end

    task wait_fetches;
        input integer limit_us;
        realtime start;
        begin
            start = $realtime;
            while (fetch_outstanding != 0 && $realtime - start < limit_us * 1000.0)
                @(posedge core_clk);
        end
    endtask

    task atomic_access;
        input        write;
        input [26:0] addr;
        input [63:0] data;
        input [3:0]  tag;
        begin
            @(negedge core_clk);
            areq_valid = 1'b1;
            areq_write = write;
            areq_addr  = addr;
            areq_data  = data;
            areq_tag   = tag;
            #1;
            while (!areq_ready) begin
                @(negedge core_clk);
                #1;
            end
            @(posedge core_clk);
            arsp_seen = 1'b0;
            if (write) begin
                shadow_write({addr[26:3], 3'b000}, data[31:0], 4'b0000);
                shadow_write({addr[26:3], 3'b100}, data[63:32], 4'b0000);
            end
            #1;
            areq_valid = 1'b0;
        end
    endtask

    task wait_arsp;
        input integer limit_ns;
        realtime start;
        begin
            start = $realtime;
            while (!arsp_seen && $realtime - start < limit_ns)
                @(posedge core_clk);
            #1;
        end
    endtask

    task host_access;
        input        write;
        input [26:0] addr;
        input [31:0] data;
        realtime start;
        begin
            @(negedge core_clk);
            hreq_valid = 1'b1;
            hreq_write = write;
            hreq_addr  = addr;
            hreq_data  = data;
            #1;
            while (!hreq_ready) begin
                @(negedge core_clk);
                #1;
            end
            @(posedge core_clk);
            hrsp_seen = 1'b0;
            if (write)
                shadow_write(addr, data, 4'b0000);
            #1;
            hreq_valid = 1'b0;
            start = $realtime;
            while (!hrsp_seen && $realtime - start < 20000.0)
                @(posedge core_clk);
            #1;
            if (!hrsp_seen)
                fail(C_HOST, "no host response");
        end
    endtask

    task trace_stripe;
        input [26:0] addr;
        input [31:0] seed;
        integer k;
        reg [31:0] word_index;
        reg [127:0] beat;
        begin
            @(negedge core_clk);
            treq_valid = 1'b1;
            treq_addr  = addr;
            #1;
            while (!treq_ready) begin
                @(negedge core_clk);
                #1;
            end
            @(posedge core_clk);
            #1;
            treq_valid = 1'b0;
            for (k = 0; k < 32; k = k + 1) begin
                word_index = k * 4;
                beat = {seed ^ (word_index + 32'd3), seed ^ (word_index + 32'd2), seed ^ (word_index + 32'd1),
                        seed ^ word_index};
                shadow_write(addr + k * 16,      beat[31:0],   4'b0000);
                shadow_write(addr + k * 16 + 4,  beat[63:32],  4'b0000);
                shadow_write(addr + k * 16 + 8,  beat[95:64],  4'b0000);
                shadow_write(addr + k * 16 + 12, beat[127:96], 4'b0000);
                if (break_case == "trace" && k == 9)
                    beat[40] = ~beat[40];
                @(negedge core_clk);
                twd_valid = 1'b1;
                twd_data  = beat;
                #1;
                while (!twd_ready) begin
                    @(negedge core_clk);
                    #1;
                end
                @(posedge core_clk);
                #1;
                twd_valid = 1'b0;
            end
        end
    endtask

    task wait_core_cycles;
        input integer count;
        begin
            repeat (count) @(posedge core_clk);
        end
    endtask

    // asynchronous assertion, release on a clock edge of the domain
    task pulse_sdram_reset;
        input real hold_ns;
        begin
            #1.3;
            sdram_rst_n = 1'b0;
            sdram_reset_time = $realtime;

            #(hold_ns);
            @(posedge sdram_clk);
            #0.5;
            sdram_rst_n = 1'b1;
        end
    endtask

    task pulse_core_reset;
        input real hold_ns;
        begin
            #1.3;
            core_rst_n = 1'b0;
            core_reset_time = $realtime;
            for (i = 0; i < 4096; i = i + 1)
                fetch_live[i] = 1'b0;
            order_head[0] = order_tail[0];
            order_head[1] = order_tail[1];
            fetch_outstanding = 0;
            #(hold_ns);
            @(posedge core_clk);
            #0.5;
            core_rst_n = 1'b1;
        end
    endtask

    function integer model_errors;
        input dummy;
        begin
            model_errors = device_a.errors + device_b.errors;
        end
    endfunction

    // a read of whole stripes checked against the reference
    task read_region;
        input [26:0] addr;
        input integer bytes;
        integer offset;
        begin
            for (offset = 0; offset < bytes; offset = offset + 512)
                issue_fetch(addr + offset, 6'd32);
            wait_fetches(200);
        end
    endtask

    integer    k;
    integer    errors_before;
    integer    stale_before;
    integer    error_beats_before;
    integer    point;
    realtime   window_start;
    realtime   window_end;
    real       rate;
    real       efficiency;
    real       device_efficiency;
    real       refresh_expected;
    integer    device_commands;
    reg [26:0] addr;
    reg [63:0] value;
    reg [31:0] seed;
    reg [31:0] region_word;
    integer    hold_us;
    integer    pins_before;
    integer    count_before;
    integer    errors_count;
    realtime   host_start;
    reg [31:0] kept_word;
    integer    total_fail;
    integer    total_pass;
    real       watchdog_ns;

    // a hung sequence fails instead of running on
    initial begin
        #1;
        #(watchdog_ns);
        $display("FAIL watchdog at %0.1f ns: the test sequence did not finish", $realtime);
        $display("0 passed, %0d failed", CHECKS);
        $fatal(1);
    end

    initial begin
        if (!$value$plusargs("hold_us=%d", hold_us))
            hold_us = 2000;
        watchdog_ns = 20.0e6 + hold_us * 1000.0;

        if (break_case == "init")
            force dut.device[0].control.powered = 1'b1;
        if (break_case == "pins")
            force dut.device[1].control.sd_cke = 1'b1;
        if (break_case == "count")
            force dut.refresh_toggle = 2'b00;

        // power-up, both resets asserted by an edge so that every flop sees them
        #1;
        core_rst_n = 1'b0;
        sdram_rst_n = 1'b0;
        #100;
        @(posedge sdram_clk);
        #0.5;
        sdram_rst_n = 1'b1;
        @(posedge core_clk);
        #0.5;
        core_rst_n = 1'b1;
        #(INIT_CYCLES * 8.0 + 3000.0);
        if (!device_a.mode_set || !device_b.mode_set || model_errors(0) != 0)
            fail(C_INIT, "devices not initialized cleanly");
        else
            pass(C_INIT);

        // distinct data across row, column, bank and device boundaries
        addr = 27'h0000000;
        for (k = 0; k < 48; k = k + 1) begin
            case (k % 8)
                0: addr = 27'h00001f8 + ((k / 8) % 4) * 27'h4000;
                1: addr = 27'h00003f8 + ((k / 8) % 4) * 27'h4000;
                2: addr = 27'h00007f8 + ((k / 8) % 4) * 27'h4000;
                3: addr = 27'h0000ff8 + ((k / 8) % 4) * 27'h4000;
                4: addr = 27'h0003ff8 + (k / 8) * 27'h1000;
                5: addr = 27'h0000000 + (k / 8) * 27'h0400;
                6: addr = 27'h6fffff8 - (k / 8) * 27'h0800;
                default: addr = 27'h6ffc000 + (k / 8) * 27'h0208;
            endcase
            host_access(1'b1, addr, 32'hc0de0000 + k);
            host_access(1'b1, addr + 4, 32'hface0000 + k);
            atomic_access(1'b1, addr + 8, {32'h0a0b0000 + k, 32'h0c0d0000 + k}, k[3:0]);
            wait_arsp(20000);
        end
        if (break_case == "data")
            corrupt_device(27'h00003fc);
        read_region(27'h0000000, 65536);
        read_region(27'h6ffc000, 16384);
        if (fetch_outstanding != 0)
            fail(C_READBACK, "boundary reads did not complete");
        for (k = 0; k < 16; k = k + 1) begin
            addr = 27'h0003ff0 + k * 4;
            host_access(1'b0, addr, 32'd0);
            if (hrsp_seen_error || hrsp_seen_data !== expect_word(addr))
                fail(C_READBACK, "host read across a row boundary differs");
        end
        pass(C_READBACK);

        // atomic read and write, the write answered only once it is on the device
        for (k = 0; k < 8; k = k + 1) begin
            addr = 27'h0002000 + k * 27'h208;
            value = {32'h5eed0000 + k, 32'h00c0ffee ^ (k << 8)};
            atomic_access(1'b1, addr, value, 4'd3);
            wait_arsp(20000);
            if (!arsp_seen || arsp_seen_error || arsp_seen_tag != 4'd3)
                fail(C_ATOMIC, "atomic write not acknowledged");
            else if ({device_word(addr + 4), device_word(addr)} !== value)
                fail(C_ATOMIC, "atomic write acknowledged before it reached the device");
            if (break_case == "atomic" && k == 5)
                corrupt_device(addr + 4);
            atomic_access(1'b0, addr, 64'd0, 4'd9);
            wait_arsp(20000);
            if (!arsp_seen || arsp_seen_error || arsp_seen_tag != 4'd9 || arsp_seen_data !== value)
                fail(C_ATOMIC, "atomic read differs from the value written");
            atomic_access(1'b0, addr + 27'h1000, 64'd0, 4'd10);
            wait_arsp(20000);
            if (!arsp_seen || arsp_seen_data !== {expect_word(addr + 27'h1004), expect_word(addr + 27'h1000)})
                fail(C_ATOMIC, "atomic read of untouched memory differs from the fill pattern");
        end
        pass(C_ATOMIC);

        // host window
        for (k = 0; k < 8; k = k + 1) begin
            addr = 27'h0005000 + k * 27'h104;
            host_access(1'b1, addr, 32'h600d0000 + k);
            if (hrsp_seen_error)
                fail(C_HOST, "host write failed");
            if (break_case == "host" && k == 2)
                corrupt_device(addr);
            host_access(1'b0, addr, 32'd0);
            if (hrsp_seen_error || hrsp_seen_data !== 32'h600d0000 + k)
                fail(C_HOST, "host read differs from the value written");
            host_access(1'b0, addr + 4, 32'd0);
            if (hrsp_seen_error || hrsp_seen_data !== expect_word(addr + 4))
                fail(C_HOST, "host read of untouched memory differs from the fill pattern");
        end

        // a host write to a word that an atomic holds waits until the hold ends,
        // while a read of it and a write beside it do not
        addr = 27'h0005800;
        atomic_hold_addr[48 +: 24] = (break_case == "hold") ? addr[26:3] + 24'd1 : addr[26:3];
        atomic_hold = 4'b0100;
        host_access(1'b0, addr + 4, 32'd0);
        if (hrsp_seen_error || hrsp_seen_data !== expect_word(addr + 4))
            fail(C_HOST, "host read of a held word");
        host_access(1'b1, addr + 8, 32'h4e1d0008);
        if (hrsp_seen_error || device_word(addr + 8) !== 32'h4e1d0008)
            fail(C_HOST, "host write beside a held word");
        fork
            host_access(1'b1, addr, 32'h4e1d0000);
            begin
                wait_core_cycles(200);
                if (hrsp_seen || device_word(addr) === 32'h4e1d0000)
                    fail(C_HOST, "host write granted while an atomic holds its word");
                atomic_hold = 4'b0000;
            end
        join
        if (hrsp_seen_error || device_word(addr) !== 32'h4e1d0000)
            fail(C_HOST, "host write after the hold ends");
        pass(C_HOST);

        // trace stripes on both devices, read back whole
        for (k = 0; k < 4; k = k + 1)
            trace_stripe(27'h7000000 + k * 512, 32'h7ace0000 + (k << 12));
        errors_before = fails[C_READBACK];
        read_region(27'h7000000, 2048);
        if (fails[C_READBACK] != errors_before)
            fail(C_TRACE, "trace stripe read back differs");
        for (k = 0; k < 128; k = k + 1)
            if (device_word(27'h7000200 + k * 4) !== expect_word(27'h7000200 + k * 4))
                fail(C_TRACE, "trace stripe not on the device as written");
        pass(C_TRACE);

        // host writes into the trace region land only while the trace unit is idle
        addr = 27'h7000c00;
        host_access(1'b1, addr, 32'h7e9e0000);
        if (hrsp_seen_error || device_word(addr) !== 32'h7e9e0000)
            fail(C_REGION, "host write into the idle trace region");
        trace_region_open = 1'b0;
        region_word = device_word(addr + 4);
        host_access(1'b1, addr + 4, 32'h7e9e0004);
        if (!hrsp_seen_error || device_word(addr + 4) !== region_word)
            fail(C_REGION, "host write into a busy trace region refused");
        shadow_write(addr + 4, region_word, 4'b0000);
        host_access(1'b0, addr, 32'd0);
        if (hrsp_seen_error || hrsp_seen_data !== 32'h7e9e0000)
            fail(C_REGION, "host read of a busy trace region");
        host_access(1'b1, 27'h6fffffc, 32'h7e9e6ffc);
        if (hrsp_seen_error || device_word(27'h6fffffc) !== 32'h7e9e6ffc)
            fail(C_REGION, "host write below a busy trace region");

        // the region closes while a write waits behind an atomic's hold
        trace_region_open = 1'b1;
        region_word = device_word(addr + 8);
        atomic_hold_addr[48 +: 24] = addr[26:3] + 24'd1;
        atomic_hold = 4'b0100;
        fork
            host_access(1'b1, addr + 8, 32'h7e9e0008);
            begin
                wait_core_cycles(50);
                trace_region_open = 1'b0;
                wait_core_cycles(10);
                atomic_hold = 4'b0000;
            end
        join
        if (!hrsp_seen_error || device_word(addr + 8) !== region_word)
            fail(C_REGION, "host write refused when the region closes before its grant");
        shadow_write(addr + 8, region_word, 4'b0000);
        trace_region_open = 1'b1;
        pass(C_REGION);

        // stripe reads at full rate, alternating devices over random rows
        wait_fetches(100);
        window_beats = 0;
        read_commands[0] = 0;
        read_commands[1] = 0;
        counting = 1'b1;
        window_start = $realtime;
        for (k = 0; k < 256; k = k + 1) begin
            addr = {$random} % 27'h7000000;
            addr = {addr[26:10], k[0], 9'd0};
            issue_fetch(addr, 6'd32);
            if (break_case == "slow")
                wait_core_cycles(60);
        end
        wait_fetches(200);
        window_end = $realtime;
        counting = 1'b0;
        rate = (window_beats - 1) * 16.0 * 1000.0 / (last_beat_time - first_beat_time);
        efficiency = rate / 1000.0;
        device_commands = read_commands[0] + read_commands[1];
        device_efficiency = device_commands * 4.0 * 8.0 / (2.0 * (window_end - window_start));
        $display("stripe reads: %0d beats in %0.1f ns, %0.1f MB/s delivered, %0.1f%% of the 1000 MB/s peak",
                 window_beats, last_beat_time - first_beat_time, rate, efficiency * 100.0);
        $display("stripe reads: device data buses busy %0.1f%% of the window", device_efficiency * 100.0);
        if (rate < 700.0)
            fail(C_RATE, "stripe reads below 700 MB/s");
        else
            pass(C_RATE);

        // one device alone shows the controller's own efficiency
        window_beats = 0;
        read_commands[0] = 0;
        counting = 1'b1;
        window_start = $realtime;
        for (k = 0; k < 64; k = k + 1) begin
            addr = {$random} % 27'h7000000;
            addr = {addr[26:10], 1'b0, 9'd0};
            issue_fetch(addr, 6'd32);
        end
        wait_fetches(200);
        counting = 1'b0;
        rate = (window_beats - 1) * 16.0 * 1000.0 / (last_beat_time - first_beat_time);
        $display("stripe reads on device A alone: %0.1f MB/s, %0.1f%% of its 500 MB/s peak",
                 rate, rate / 5.0);
        if (rate < 350.0)
            fail(C_RATE, "single-device stripe reads below 70% efficiency");

        // sdram reset at several points of a stripe read
        for (point = 0; point < 7; point = point + 1) begin
            error_beats_before = beats_error;
            errors_before = fails[C_READBACK] + fails[C_RETURN];
            issue_fetch(27'h0001000 + point * 27'h200, 6'd32);
            issue_fetch(27'h0001000 + point * 27'h200 + 27'h400, 6'd32);
            wait_core_cycles(point * 7);
            if (break_case == "fail") begin
                force dut.front.device[0].queue.fail = 1'b0;
                force dut.front.device[1].queue.fail = 1'b0;
            end
            if (break_case == "ready" && point == 3)
                force fetch_ready = 1'b1;
            first_access_addr = 27'h0001000 + point * 27'h200;
            first_access_armed = 1'b1;
            pulse_sdram_reset(point * 37.0 + 3.0);
            while (first_access_armed)
                @(posedge core_clk);
            release fetch_ready;
            wait_fetches(100);
            if (fetch_outstanding != 0)
                fail(C_SDRAM_READ, "reads in flight at the sdram reset never completed");
            else if (point < 5 && beats_error == error_beats_before)
                fail(C_SDRAM_READ, "no error beats from a read cut by the sdram reset");
            else if (fails[C_READBACK] + fails[C_RETURN] != errors_before)
                fail(C_SDRAM_READ, "wrong or stale data around the sdram reset");
            else
                pass(C_SDRAM_READ);
        end
        // sdram reset at several points of an atomic write, then the write again
        for (point = 0; point < 6; point = point + 1) begin
            addr = 27'h0006000 + point * 27'h210;
            value = {32'hdead0000 + point, 32'hbeef0000 + point};
            atomic_access(1'b1, addr, value, point[3:0]);
            wait_core_cycles(point * 3);
            pulse_sdram_reset(25.0 + point * 13.0);
            wait_arsp(20000);
            if (!arsp_seen)
                fail(C_SDRAM_ATOMIC, "atomic write cut by the reset never answered");
            else if (!arsp_seen_error && {device_word(addr + 4), device_word(addr)} !== value)
                fail(C_SDRAM_ATOMIC, "atomic write answered without error but not on the device");
            if (arsp_seen && arsp_seen_error)
                atomic_access(1'b1, addr, value, point[3:0]);
            else
                atomic_access(1'b0, addr, 64'd0, point[3:0]);
            wait_arsp(20000);
            if (!arsp_seen || arsp_seen_error)
                fail(C_SDRAM_ATOMIC, "atomic access after the reset failed");
            atomic_access(1'b0, addr, 64'd0, 4'd15);
            wait_arsp(20000);
            if (!arsp_seen || arsp_seen_error || arsp_seen_data !== value)
                fail(C_SDRAM_ATOMIC, "memory after recovery differs from the value written");
            else
                pass(C_SDRAM_ATOMIC);
        end

        if (break_case == "fail") begin
            release dut.front.device[0].queue.fail;
            release dut.front.device[1].queue.fail;
        end

        // short core reset pulses during stripe reads, then a read in the first cycle after
        for (point = 0; point < 4; point = point + 1) begin
            if (break_case == "flush") begin
                force dut.device[0].control.flush = 1'b0;
                force dut.device[1].control.flush = 1'b0;
            end
            issue_fetch(27'h0008000 + point * 27'h400, 6'd32);
            issue_fetch(27'h0008200 + point * 27'h400, 6'd32);
            wait_core_cycles(12 + point * 5);
            errors_before = fails[C_RETURN] + fails[C_READBACK];
            pulse_core_reset(point == 0 ? 3.0 : point * 20.0);
            issue_fetch(27'h0009000 + point * 27'h200, 6'd32);
            wait_fetches(100);
            wait_core_cycles(200);
            if (fetch_outstanding != 0 || fails[C_RETURN] + fails[C_READBACK] != errors_before)
                fail(C_CORE_RESET, "stale or missing beats after the core reset");
            else
                pass(C_CORE_RESET);
        end
        if (break_case == "flush") begin
            release dut.device[0].control.flush;
            release dut.device[1].control.flush;
        end

        // quiesce, a long sdram reset and recovery
        refresh_quiet;
        pins_before  = refresh_pins[0] + refresh_pins[1];
        count_before = counters[191:160];
        issue_fetch(27'h000a000, 6'd32);
        issue_fetch(27'h000a200, 6'd32);
        issue_fetch(27'h000a400, 6'd32);
        issue_fetch(27'h000a600, 6'd32);
        if (break_case != "noquiesce") begin
            quiesce_request = 1'b1;
            window_start = $realtime;
            while (!quiesced && $realtime - window_start < 20000.0)
                @(posedge core_clk);
            if (!quiesced)
                fail(C_QUIESCE, "quiesced never asserted");
        end
        if (!device_a.self_refresh || !device_b.self_refresh)
            fail(C_QUIESCE, "devices not in self-refresh when the reset is applied");
        sdram_rst_n = 1'b0;
        sdram_reset_time = $realtime;
        for (k = 0; k < hold_us; k = k + 1) begin
            #1000;
            if (k % 1000 == 0 && (!device_a.self_refresh || !device_b.self_refresh))
                fail(C_QUIESCE, "a device left self-refresh during the reset");

            // host reads and writes fail at once, also a write to a word an atomic holds
            if (k == 2) begin
                errors_count = counters[159:128];
                host_start = $realtime;
                host_access(1'b0, 27'h0000004, 32'd0);
                if (!hrsp_seen_error || hrsp_seen_data !== 32'd0)
                    fail(C_HOST_HELD, "host read in the sdram reset not failed");
                kept_word = expect_word(27'h0000100);
                atomic_hold_addr[0 +: 24] = 24'h000020;
                atomic_hold = 4'b0001;
                host_access(1'b1, 27'h0000100, 32'h0bad0100);
                atomic_hold = 4'b0000;
                shadow_write(27'h0000100, kept_word, 4'b0000);
                if (!hrsp_seen_error)
                    fail(C_HOST_HELD, "host write in the sdram reset not failed");
                wait_core_cycles(4);
                if ($realtime - host_start > 1000.0)
                    fail(C_HOST_HELD, "host accesses in the sdram reset answered late");
                else if (counters[159:128] != errors_count + 2)
                    fail(C_HOST_HELD, "failed host accesses not counted in counter 80");
                else
                    pass(C_HOST_HELD);
            end
        end
        @(posedge sdram_clk);
        #0.5;
        sdram_rst_n = 1'b1;
        quiesce_request = 1'b0;
        issue_fetch(27'h000a000, 6'd32);
        host_access(1'b0, 27'h0000004, 32'd0);
        if (hrsp_seen_error || hrsp_seen_data !== expect_word(27'h0000004))
            fail(C_QUIESCE, "host read after the long reset differs");
        wait_fetches(100);
        wait_core_cycles(2000);
        if (fetch_outstanding != 0 || model_errors(0) != 0)
            fail(C_QUIESCE, "recovery after the long reset failed");
        else
            pass(C_QUIESCE);
        $display("long sdram reset held %0d us", hold_us);
        refresh_quiet;
        if (counters[191:160] - count_before != refresh_pins[0] + refresh_pins[1] - pins_before) begin
            $display("  counter 81 rose by %0d, %0d refreshes at the pins", counters[191:160] - count_before,
                     refresh_pins[0] + refresh_pins[1] - pins_before);
            fail(C_REFRESH, "refreshes over the sdram reset differ from the pins");
        end else
            pass(C_REFRESH);

        // counters after a clean core reset
        refresh_quiet;
        pulse_core_reset(40.0);
        pins_before = refresh_pins[0] + refresh_pins[1];
        window_start = $realtime;
        for (k = 0; k < 6; k = k + 1)
            issue_fetch(27'h000c000 + k * 27'h200, 6'd32);
        wait_fetches(50);
        host_access(1'b1, 27'h000c200, 32'h12345678);
        host_access(1'b0, 27'h000c004, 32'd0);
        wait_fetches(50);
        wait_core_cycles(20000);
        refresh_expected = 2.0 * ($realtime - window_start) / 7680.0;
        if (counters[31:0] != 32'd4 || counters[63:32] != 32'd3 || counters[95:64] != 32'd0
            || counters[127:96] != 32'd1 || counters[159:128] != 32'd0
            || counters[191:160] + 3.0 < refresh_expected || counters[191:160] > refresh_expected + 3.0)
            fail(C_COUNTERS, "counters differ from the traffic");
        else
            pass(C_COUNTERS);
        $display("counters: A reads %0d, B reads %0d, A writes %0d, B writes %0d, errors %0d, refreshes %0d",
                 counters[31:0], counters[63:32], counters[95:64], counters[127:96], counters[159:128],
                 counters[191:160]);
        refresh_quiet;
        if (counters[191:160] != refresh_pins[0] + refresh_pins[1] - pins_before) begin
            $display("  counter 81 %0d, %0d refreshes at the pins", counters[191:160],
                     refresh_pins[0] + refresh_pins[1] - pins_before);
            fail(C_REFRESH, "refreshes after the core reset differ from the pins");
        end else
            pass(C_REFRESH);

        // device protocol over the whole run
        if (device_a.errors != 0 || device_b.errors != 0)
            fail(C_PROTOCOL, "the device models reported protocol errors");
        else
            pass(C_PROTOCOL);
        if (fails[C_RETURN] == 0)
            pass(C_RETURN);
        if (checked[C_READY] == 0 && fails[C_READY] == 0)
            pass(C_READY);

        total_fail = 0;
        total_pass = 0;
        for (i = 0; i < CHECKS; i = i + 1) begin
            if (fails[i] != 0)
                total_fail = total_fail + 1;
            else if (checked[i] != 0)
                total_pass = total_pass + 1;
            else begin
                $display("FAIL %0s: never ran", check_name[i]);
                total_fail = total_fail + 1;
            end
        end
        $display("%0d passed, %0d failed", total_pass, total_fail);
        if (total_fail != 0)
            $fatal(1);
        $finish;
    end

endmodule
