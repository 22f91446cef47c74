`timescale 1ns/1ps

module rgmii_port_tb;
    // clocks
    reg  rxc = 1'b0;
    reg  tx_clk = 1'b0;
    reg  core_clk = 1'b0;
    reg  rx_clock_on = 1'b1;
    real rx_half = 4.0;
    real rx_next = 0.0;
    real core_next = 0.0;

    // core clock 50 ppm slow, transmit clock exact, receive clock set per phase
    initial forever begin
        rx_next = rx_next + rx_half;
        #(rx_next - $realtime);
        rxc = rx_clock_on ? ~rxc : 1'b0;
    end

    initial forever begin
        core_next = core_next + 10.0005;
        #(core_next - $realtime);
        core_clk = ~core_clk;
    end

    always #4.0 tx_clk = ~tx_clk;

    // resets, asserted at once and released on the domain's own clock
    reg rx_arst_n = 1'b1;
    reg tx_arst_n = 1'b1;
    reg core_arst_n = 1'b1;
    wire rx_rst_n;
    wire tx_rst_n;
    wire core_rst_n;

    reset_sync rx_reset   (.clk(rxc),      .arst_n(rx_arst_n),   .rst_n(rx_rst_n));
    reset_sync tx_reset   (.clk(tx_clk),   .arst_n(tx_arst_n),   .rst_n(tx_rst_n));
    reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

    // design
    reg  [3:0]  rgmii_rxd = 4'd0;
    reg         rgmii_rx_ctl = 1'b0;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        rx_valid;
    reg         rx_ready = 1'b0;
    wire [31:0] rx_data;
    wire        rx_last;
    wire [1:0]  rx_empty;
    reg         tx_valid = 1'b0;
    wire        tx_ready;
    reg  [31:0] tx_data = 32'd0;
    reg         tx_last = 1'b0;
    reg  [1:0]  tx_empty = 2'd0;
    wire        tx_room;
    wire        link_up;
    wire [191:0] counters;

    rgmii_port #(.PORT(1)) dut (
        .rgmii_rxc(rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .rx_rst_n(rx_rst_n), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last), .rx_empty(rx_empty),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last), .tx_empty(tx_empty),
        .tx_room(tx_room), .link_up(link_up), .counters(counters)
    );

    function [31:0] counter;
        input integer index;
        counter = counters[32 * index +: 32];
    endfunction

    // results
    integer passed = 0;
    integer failed = 0;
    reg [8*16-1:0] broken;
    integer seed = 5;

    task check;
        input            ok;
        input [8*48-1:0] what;
        begin
            if (ok === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("%t FAIL %0s", $realtime, what);
            end
        end
    endtask

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // windows in which a cut frame is expected
    reg truncate_ok = 1'b0;
    reg abort_ok = 1'b0;
    reg tx_cut = 1'b0;

    // receive PHY, center-aligned as the pins see an RGMII-ID PHY
    localparam QUEUE = 65536;
    localparam STRIDE = 1536;
    reg  [9:0] phy_queue [0:QUEUE-1];
    integer    phy_head = 0;
    integer    phy_tail = 0;
    reg  [7:0] idle_status = 8'hDD;
    reg  [9:0] phy_now = 10'd0;

    always @(negedge rxc) begin
        if (phy_head != phy_tail) begin
            phy_now  = phy_queue[phy_head % QUEUE];
            phy_head = phy_head + 1;
        end else begin
            phy_now = {2'b00, idle_status};
        end
        #2.0;
        rgmii_rxd    = phy_now[3:0];
        rgmii_rx_ctl = phy_now[9];
    end

    always @(posedge rxc) begin
        #2.0;
        rgmii_rxd    = phy_now[7:4];
        rgmii_rx_ctl = phy_now[9] ^ phy_now[8];
    end

    task phy_push;
        input       dv;
        input       er;
        input [7:0] value;
        begin
            phy_queue[phy_tail % QUEUE] = {dv, er, value};
            phy_tail = phy_tail + 1;
        end
    endtask

    // receive frames sent and their contents
    integer    rx_next_id = 1;
    integer    rx_len  [0:4095];
    reg        rx_good [0:4095];
    reg  [7:0] rx_mem  [0:4096*STRIDE-1];
    integer    phase_rx_sent = 0;
    integer    phase_rx_bad = 0;

    task phy_frame;
        input integer length;
        input integer good;
        integer i;
        integer id;
        reg [31:0] crc;
        reg [7:0]  value;
        begin
            id = rx_next_id;
            rx_next_id = rx_next_id + 1;
            rx_len[id]  = length;
            rx_good[id] = good != 0 && !(broken == "badmark" && id == 9);
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1) phy_push(1'b1, 1'b0, 8'h55);
            phy_push(1'b1, 1'b0, 8'hD5);
            for (i = 0; i < length; i = i + 1) begin
                if (i < 4)
                    value = id >> (24 - 8 * i);
                else
                    value = $random(seed);
                rx_mem[id * STRIDE + i] = value;
                if (broken == "badid" && id == 7 && i == 0) value = 8'h7F;
                if (broken == "order" && id == 8 && i == 3) value = 8'd7;
                crc = crc_byte(crc, value);
                if (broken == "fcs" && id == 5 && i == 20) value = value ^ 8'h01;
                phy_push(1'b1, 1'b0, value);
            end
            if (broken == "rxdata" && id == 6) rx_mem[id * STRIDE + 30] = rx_mem[id * STRIDE + 30] ^ 8'h80;
            crc = ~crc;
            if (!good) crc = crc ^ 32'h00010000;
            for (i = 0; i < 4; i = i + 1) phy_push(1'b1, 1'b0, crc[8 * i +: 8]);
            for (i = 0; i < 12; i = i + 1) phy_push(1'b0, 1'b0, idle_status);
            phase_rx_sent = phase_rx_sent + 1;
            if (!good) phase_rx_bad = phase_rx_bad + 1;
        end
    endtask

    task phy_drain;
        begin
            while (phy_tail - phy_head > 64) @(posedge core_clk);
        end
    endtask

    function integer pick_length;
        input integer allow_long;
        integer r;
        begin
            r = $random(seed) & 32'h7fffffff;
            if (allow_long != 0 && r % 5 == 0)
                pick_length = 1000 + r % 515;
            else
                pick_length = 60 + r % 200;
        end
    endfunction

    // lane receiver, with random stalls or a slow parser when asked
    reg        rx_hold_lane = 1'b0;
    reg        rx_slow = 1'b0;
    reg        rx_steady = 1'b0;
    integer    rx_draw;

    always @(posedge core_clk) begin
        rx_draw = $random(seed) & 32'h7fffffff;
        rx_ready <= !rx_hold_lane && (rx_steady || (rx_slow ? rx_draw % 8 == 0 : rx_draw % 4 != 0));
    end

    reg  [7:0] lane_buf [0:2047];
    integer    lane_len = 0;
    integer    last_rx_id = 0;
    integer    delivered = 0;
    integer    truncated = 0;
    reg        lane_busy = 1'b0;
    integer    b;

    task check_rx_frame;
        integer id;
        integer i;
        reg     same;
        reg     prefix;
        begin
            id = {lane_buf[0], lane_buf[1], lane_buf[2], lane_buf[3]};
            if (truncate_ok && lane_len == 4 && id == 0) begin
                truncated = truncated + 1;
            end else if (id <= 0 || id >= rx_next_id) begin
                check(1'b0, "lane frame with unknown id");
            end else begin
                check(id > last_rx_id, "lane frame repeated or out of order");
                check(rx_good[id], "lane frame sent with a bad FCS");
                same = lane_len == rx_len[id];
                prefix = lane_len - 4 < rx_len[id];
                for (i = 0; i < lane_len; i = i + 1) begin
                    if (i < rx_len[id] && lane_buf[i] != rx_mem[id * STRIDE + i]) same = 1'b0;
                    if (i < lane_len - 4 && i < rx_len[id] && lane_buf[i] != rx_mem[id * STRIDE + i]) prefix = 1'b0;
                    if (i >= lane_len - 4 && lane_buf[i] != 8'd0) prefix = 1'b0;
                end
                if (!same && prefix && truncate_ok)
                    truncated = truncated + 1;
                else
                    check(same, "lane frame content");
                last_rx_id = id;
            end
            delivered = delivered + 1;
        end
    endtask

    always @(posedge core_clk) begin
        if (rx_valid && rx_ready) begin
            lane_busy = 1'b1;
            for (b = 0; b < 4; b = b + 1) begin
                if (!rx_last || b < 4 - rx_empty) begin
                    lane_buf[lane_len] = rx_data[31 - 8 * b -: 8];
                    lane_len = lane_len + 1;
                end
            end
            if (rx_last) begin
                check_rx_frame;
                lane_len  = 0;
                lane_busy = 1'b0;
            end
        end
    end

    // a core reset drops the lane frames in progress, as the parser and
    // builder would
    always @(negedge core_rst_n) begin
        lane_len  = 0;
        lane_busy = 1'b0;
        tx_cut    = 1'b1;
    end

    // lane transmitter
    integer    tx_next_id = 1;
    integer    tx_len [0:1023];
    reg  [7:0] tx_mem [0:1024*STRIDE-1];
    reg        tx_run = 1'b0;
    reg        tx_quiet = 1'b1;
    integer    tx_written = 0;

    always @(posedge core_clk)
        if (tx_valid && tx_ready && tx_last) tx_written = tx_written + 1;

    // inputs change 1 ns after the clock edge and ready is sampled at the
    // falling edge, so the handshake never races the design's own edge
    task lane_frame;
        input integer length;
        integer id;
        integer i;
        integer w;
        reg [7:0]  value;
        reg [31:0] word;
        reg        accepted;
        begin
            id = tx_next_id;
            tx_next_id = tx_next_id + 1;
            tx_len[id] = length;
            for (i = 0; i < length; i = i + 1) begin
                value = i < 4 ? id >> (24 - 8 * i) : $random(seed);
                if (broken == "wireid" && id == 6 && i == 0) value = 8'h7F;
                if (broken == "wireorder" && id == 7 && i == 3) value = 8'd6;
                tx_mem[id * STRIDE + i] = value;
            end
            tx_cut = 1'b0;
            for (w = 0; w < (length + 3) / 4 && !tx_cut; w = w + 1) begin
                while (($random(seed) & 7) == 0) begin
                    tx_valid = 1'b0;
                    @(posedge core_clk);
                    #1;
                end
                for (i = 0; i < 4; i = i + 1)
                    word[31 - 8 * i -: 8] = 4 * w + i < length ? tx_mem[id * STRIDE + 4 * w + i] : 8'd0;
                tx_valid = 1'b1;
                tx_data  = word;
                tx_last  = w == (length + 3) / 4 - 1;
                tx_empty = w == (length + 3) / 4 - 1 ? (4 - length % 4) % 4 : 0;
                accepted = 1'b0;
                while (!accepted && !tx_cut) begin
                    @(negedge core_clk);
                    accepted = tx_ready;
                    @(posedge core_clk);
                    #1;
                end
            end
            tx_valid = 1'b0;
            tx_last  = 1'b0;
            if (broken == "txdata" && id == 4) tx_mem[id * STRIDE + 40] = tx_mem[id * STRIDE + 40] ^ 8'h04;
        end
    endtask

    initial begin
        forever begin
            @(posedge core_clk);
            #1;
            if (tx_run && tx_room && broken != "idlelane") begin
                tx_quiet = 1'b0;
                lane_frame(16 + (($random(seed) & 32'h7fffffff) % 1071));
            end else begin
                tx_quiet = 1'b1;
            end
        end
    end

    // transmit wire monitor, sampling where an RGMII-ID PHY would
    reg  [7:0] wire_byte;
    reg        wire_en;
    reg        wire_err;
    reg  [7:0] wire_buf [0:2047];
    integer    wire_len = 0;
    integer    wire_idle = 100;
    integer    wire_good = 0;
    integer    wire_aborted = 0;
    integer    last_tx_id = 0;
    integer    min_gap = 12;
    reg        wire_bad;

    task check_wire_frame;
        integer id;
        integer i;
        reg [31:0] crc;
        reg        ok;
        begin
            ok = wire_len >= 8 + 64;
            for (i = 0; i < 8 && i < wire_len; i = i + 1)
                if (wire_buf[i] != (i == 7 ? 8'hD5 : 8'h55)) ok = 1'b0;
            crc = 32'hFFFFFFFF;
            for (i = 8; i < wire_len; i = i + 1) crc = crc_byte(crc, wire_buf[i]);
            if (crc != 32'hDEBB20E3) ok = 1'b0;

            // a transmit-domain reset ends a frame early without an error code
            if (!ok && abort_ok) begin
                wire_aborted = wire_aborted + 1;
            end else begin
                check(ok, "wire preamble, length and FCS");
                id = {wire_buf[8], wire_buf[9], wire_buf[10], wire_buf[11]};
                if (id <= 0 || id >= tx_next_id) begin
                    check(1'b0, "wire frame with unknown id");
                end else begin
                    check(id > last_tx_id, "wire frame repeated or out of order");
                    ok = wire_len - 12 == (tx_len[id] < 60 ? 60 : tx_len[id]);
                    for (i = 0; i < wire_len - 12; i = i + 1)
                        if (wire_buf[8 + i] != (i < tx_len[id] ? tx_mem[id * STRIDE + i] : 8'd0)) ok = 1'b0;
                    check(ok, "wire frame content and padding");
                    last_tx_id = id;
                end
                wire_good = wire_good + 1;
            end
        end
    endtask

    always @(posedge rgmii_txc) begin
        #2.0;
        wire_byte[3:0] = rgmii_txd;
        wire_en = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        #2.0;
        wire_byte[7:4] = rgmii_txd;
        wire_err = rgmii_tx_ctl ^ wire_en;
        if (wire_en) begin
            if (wire_len == 0 && wire_good + wire_aborted > 0)
                check(wire_idle >= min_gap, "wire inter-frame gap");
            if (wire_err) wire_bad = 1'b1;
            if (broken == "wire" && wire_good == 5 && wire_len == 30) wire_byte = wire_byte ^ 8'h10;
            wire_buf[wire_len] = wire_byte;
            wire_len = wire_len + 1;
            wire_idle = 0;
        end else begin
            if (wire_len != 0) begin
                if (wire_bad) begin
                    check(abort_ok, "wire frame aborted outside a link or reset event");
                    wire_aborted = wire_aborted + 1;
                end else begin
                    check_wire_frame;
                end
            end
            wire_len = 0;
            wire_bad = 1'b0;
            wire_idle = wire_idle + 1;
        end
    end

    // phase bookkeeping
    reg [31:0] base [0:5];
    integer    phase_delivered;
    integer    phase_written;
    integer    phase_wire;
    integer    k;

    task phase_start;
        begin
            for (k = 0; k < 6; k = k + 1) base[k] = counter(k);
            phase_rx_sent = 0;
            phase_rx_bad = 0;
            phase_delivered = delivered;
            phase_written = tx_written;
            phase_wire = wire_good;
            if (broken == "count") begin
                phase_rx_sent = 1;
                phase_delivered = delivered - 1;
                phase_written = tx_written - 1;
            end
        end
    endtask

    task settle;
        begin
            phy_drain;
            tx_run = 1'b0;
            while (!tx_quiet) @(posedge core_clk);
            #40000;
        end
    endtask

    function [31:0] delta;
        input integer index;
        delta = counter(index) - base[index];
    endfunction

    task wait_link;
        input         state;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (link_up !== state && waited < limit) begin
                #100;
                waited = waited + 100;
            end
        end
    endtask

    integer n;
    integer offset;
    integer fcs_index;

    // asserts the receive reset between the edges before the one at which
    // the receive bridge takes a status entry
    reg     take_armed = 1'b0;
    integer take_hits = 0;

    always @(negedge core_clk)
        if (take_armed && dut.rx_bridge.r_state == 2'd0 && dut.rx_bridge.status_rvalid
            && !dut.rx_bridge.abandoned) begin
            take_armed = 1'b0;
            take_hits  = take_hits + 1;
            if (broken != "take") rx_arst_n = 1'b0;
        end
    reg     link_dropped = 1'b0;

    always @(negedge link_up) link_dropped = 1'b1;

    // what the receive bridge held when the link state fell
    reg drop_presenting = 1'b0;
    reg drop_waiting = 1'b0;

    always @(negedge link_up) begin
        drop_presenting = dut.rx_bridge.presenting;
        drop_waiting    = dut.rx_bridge.status_rvalid;
    end

    initial begin
        // +break=NAME spoils one input so that a check can be seen to fail
        if (!$value$plusargs("break=%s", broken)) broken = "none";
        if ($value$plusargs("seed=%d", seed)) ;
        if (broken == "gap") min_gap = 13;
        if (broken == "nolink") idle_status = 8'hCC;

        // power-on
        #1;
        rx_arst_n = 1'b0;
        tx_arst_n = 1'b0;
        core_arst_n = 1'b0;
        #200;
        rx_arst_n = 1'b1;
        tx_arst_n = 1'b1;
        core_arst_n = 1'b1;
        rx_half = 4.0 / 1.0001;
        wait_link(1'b1, 20000);
        check(link_up === 1'b1, "link up after power-on");
        #2000;

        // clean traffic at +100 ppm
        phase_start;
        tx_run = 1'b1;
        for (n = 0; n < 40; n = n + 1) begin
            phy_frame(pick_length(1), n % 7 != 3);
            phy_drain;
            if (broken == "stall") rx_hold_lane = n >= 10 && n < 35;
        end
        settle;
        check(delta(0) == delivered - phase_delivered, "good frame counter matches the lane");
        check(delta(2) == phase_rx_bad, "bad FCS counter");
        check(delta(1) == 0, "no drops without overload");
        check(delta(0) + delta(1) + delta(2) == phase_rx_sent, "every received frame counted");
        check(delta(3) == tx_written - phase_written, "sent counter matches the lane");
        check(wire_good - phase_wire == tx_written - phase_written, "every queued frame on the wire");
        check(tx_written - phase_written > 10, "enough frames sent");

        // overload, the parser holds the lane
        phase_start;
        rx_hold_lane = broken != "overload";
        for (n = 0; n < 30; n = n + 1) phy_frame(pick_length(1), 1);
        phy_drain;
        #20000;
        rx_hold_lane = 1'b0;
        settle;
        check(delta(1) > 0, "overload drops frames");
        check(delta(0) == delivered - phase_delivered, "good counter under overload");
        check(delta(0) + delta(1) + delta(2) == phase_rx_sent, "every frame counted under overload");

        // full status queue with drops waiting, then the lane is released and a frame
        // starts at each offset in turn, so that one lands just behind the drop report
        rx_steady = 1'b1;
        for (offset = 0; offset < 80; offset = offset + 1) begin
            phase_start;
            rx_hold_lane = 1'b1;
            for (n = 0; n < 20; n = n + 1) phy_frame(60, 1);
            while (phy_head != phy_tail) @(posedge rxc);
            #1000;
            rx_hold_lane = 1'b0;
            repeat (offset) @(posedge rxc);
            phy_frame(60, 1);
            while (phy_head != phy_tail) @(posedge rxc);
            #6000;
            if (delta(0) + delta(1) + delta(2) != phase_rx_sent)
                $display("%t status queue full, frame start %0d clocks after the lane: %0d of %0d frames counted",
                         $realtime, offset, delta(0) + delta(1) + delta(2), phase_rx_sent);
            check(delta(0) + delta(1) + delta(2) == phase_rx_sent, "every frame counted behind a drop report");
        end
        rx_steady = 1'b0;

        // receive clock lost in the middle of both directions, now at -100 ppm
        phase_start;
        rx_half = 4.0 / 0.9999;
        tx_run = 1'b1;
        #3000;
        phy_frame(1400, 1);
        while (phy_tail - phy_head > 700) @(posedge core_clk);
        abort_ok = 1'b1;
        rx_clock_on = broken == "link";
        wait_link(1'b0, 5000);
        check(link_up === 1'b0, "link down on receive clock loss");
        #4000;
        phy_head = phy_tail;
        rx_clock_on = broken != "dead";
        wait_link(1'b1, 20000);
        check(link_up === 1'b1, "link back after the clock returns");

        // the receive crossing flushes one word per core clock, up to 20.5 us
        #25000;
        for (n = 0; n < 10; n = n + 1) begin
            phy_frame(pick_length(0), 1);
            phy_drain;
        end
        settle;
        abort_ok = 1'b0;
        check(delta(5) == 1, "one link-down event");
        check(delta(3) + delta(4) == tx_written - phase_written, "queued frames sent or discarded");
        check(delta(0) == delivered - phase_delivered && delta(0) == 10, "frames after the link returns");

        // receive clock stopped a given number of cycles after the cycle that
        // carries a frame's last FCS byte, the in-band status still up
        rx_steady = 1'b1;
        for (offset = 0; offset < 8; offset = offset + 1) begin
            phase_start;
            phy_frame(60, 1);
            fcs_index = phy_tail - 13;

            // the byte popped at a falling edge is sampled from the next rising edge
            while (phy_head != fcs_index + 1) @(posedge rxc);
            repeat (offset) @(posedge rxc);
            rx_clock_on = 1'b0;
            wait_link(1'b0, 5000);
            check(link_up === 1'b0, "link down on a stopped receive clock");
            n = offset >= 5;
            if (delta(0) != n || delivered - phase_delivered != n)
                $display("%t receive clock stopped %0d cycles after the last FCS byte: %0d frames counted, %0d delivered",
                         $realtime, offset, delta(0), delivered - phase_delivered);
            check(delta(0) == n && delivered - phase_delivered == n, "frame before the stop taken after 5 cycles only");

            #20000;
            rx_clock_on = 1'b1;
            wait_link(1'b1, 20000);
            check(link_up === 1'b1, "link back after the stopped receive clock");

            #30000;
            phy_frame(60, 1);
            while (phy_head != phy_tail) @(posedge rxc);
            #2000;
            if (delta(0) != n + 1 || last_rx_id != rx_next_id - 1)
                $display("%t receive clock stopped %0d cycles after the last FCS byte: next frame %0d counted, last on the lane %0d",
                         $realtime, offset, delta(0) - n, last_rx_id);
            check(delta(0) == n + 1 && delivered - phase_delivered == n + 1 && last_rx_id == rx_next_id - 1,
                  "first frame after the clock returns taken");
            phy_frame(60, 1);
            settle;
            check(delta(0) == n + 2 && delivered - phase_delivered == n + 2 && last_rx_id == rx_next_id - 1,
                  "second frame after the clock returns taken");
            check(delta(1) == 0 && delta(2) == 0, "no drop or bad count around the stopped clock");
            check(delta(5) == 1, "one link-down event for the stopped clock");
        end
        rx_steady = 1'b0;

        // in-band link down in the middle of a frame
        phase_start;
        tx_run = 1'b1;
        #3000;
        abort_ok = 1'b1;
        if (broken == "inband") begin
            phy_frame(200, 1);
        end else begin
            for (n = 0; n < 8; n = n + 1) phy_push(1'b1, 1'b0, n == 7 ? 8'hD5 : 8'h55);
            for (n = 0; n < 200; n = n + 1) phy_push(1'b1, 1'b0, n);
            for (n = 0; n < 24; n = n + 1) phy_push(1'b0, 1'b0, 8'hDD);
            for (n = 0; n < 400; n = n + 1) phy_push(1'b0, 1'b0, 8'hCC);
            if (broken == "stuckdown") idle_status = 8'hCC;
        end
        wait_link(1'b0, 8000);
        check(link_up === 1'b0, "link down on in-band status");
        wait_link(1'b1, 20000);
        check(link_up === 1'b1, "link back after in-band status");
        #25000;
        for (n = 0; n < 10; n = n + 1) begin
            phy_frame(pick_length(0), 1);
            phy_drain;
        end
        settle;
        abort_ok = 1'b0;
        check(delta(5) == 1, "one in-band link-down event");
        check(delta(2) == 1, "partial frame counted bad");
        check(delta(3) + delta(4) == tx_written - phase_written, "queued frames sent or discarded in-band");
        check(delta(0) == 10, "frames after in-band link returns");

        // receive-domain reset alone, in the middle of a wire frame and of a
        // committed frame that a slow parser is still taking
        phase_start;
        tx_run = 1'b1;
        truncate_ok = 1'b1;
        n = truncated;
        rx_slow = 1'b1;
        link_dropped = 1'b0;
        if (broken != "committed") phy_frame(1200, 1);
        phy_frame(1200, 1);
        while (phy_tail - phy_head > 600) @(posedge core_clk);
        rx_arst_n = 1'b0;
        if (broken == "rxreset") begin
            rx_clock_on = 1'b0;
            #4000;
            rx_clock_on = 1'b1;
        end
        @(posedge rxc);
        rx_arst_n = 1'b1;

        // a frame whose preamble starts in the first receive clock after release
        @(posedge rx_rst_n);
        phy_head = phy_tail;
        phy_frame(100, 1);
        phy_drain;
        rx_slow = 1'b0;
        #25000;
        check(truncated == n + 1, "committed frame closed on a receive reset");
        for (n = 0; n < 10; n = n + 1) begin
            phy_frame(pick_length(0), 1);
            phy_drain;
        end
        settle;
        truncate_ok = 1'b0;
        check(!link_dropped, "receive reset leaves the link up");
        check(delta(5) == 0, "receive reset is no link-down event");
        check(delta(0) >= 11 && delta(0) + delta(1) + delta(2) == phase_rx_sent - 1, "frames after the receive reset");
        check(delta(3) == tx_written - phase_written, "transmit unaffected by the receive reset");

        // receive reset asserted in the core cycle in which the bridge takes a
        // frame's status: the frame's words are flushed, so it is neither
        // counted nor sent to the lane
        for (offset = 0; offset < 2; offset = offset + 1) begin
            phase_start;
            n = delivered;
            take_hits = 0;
            take_armed = 1'b1;
            phy_frame(100, 1);
            while (take_hits == 0 && phy_head != phy_tail) @(posedge core_clk);
            #1000;
            take_armed = 1'b0;
            check(take_hits == 1, "receive reset placed in the status cycle");
            repeat (2) @(posedge rxc);
            rx_arst_n = 1'b1;
            #25000;
            check(delivered == n && delta(0) == 0, "status-cycle frame neither sent nor counted");
            for (n = 0; n < 5; n = n + 1) begin
                phy_frame(pick_length(0), 1);
                phy_drain;
            end
            settle;
            check(delta(0) == 5 && delivered - phase_delivered == 5, "frames after a reset in the status cycle");
        end

        // in-band link loss while a slow parser takes one frame and a second
        // waits in the receive crossing, the link still down when the first
        // ends: the first arrives whole, the second is flushed with the
        // crossing and counted nowhere
        phase_start;
        rx_slow = 1'b1;
        n = delivered;
        link_dropped = 1'b0;
        phy_frame(1200, 1);
        phy_frame(1200, 1);
        for (offset = 0; offset < 9000; offset = offset + 1) phy_push(1'b0, 1'b0, 8'hCC);
        wait_link(1'b0, 60000);
        check(link_up === 1'b0 && drop_presenting && drop_waiting, "link lost with one frame out and one waiting");
        wait_link(1'b1, 120000);
        check(!dut.rx_bridge.presenting, "first frame out before the link returns");
        #40000;
        rx_slow = 1'b0;
        if (delivered != n + 1 || delta(0) != 1)
            $display("%t link loss: %0d frames delivered, %0d counted good, %0d dropped, %0d bad", $realtime,
                     delivered - n, delta(0), delta(1), delta(2));
        check(delivered == n + 1 && delta(0) == 1, "waiting frame neither sent nor counted");
        for (n = 0; n < 5; n = n + 1) begin
            phy_frame(pick_length(0), 1);
            phy_drain;
        end
        settle;
        check(delta(0) == 6 && delivered - phase_delivered == 6, "frames after the link loss");

        // transmit-domain reset alone, with frames queued
        phase_start;
        tx_run = 1'b1;
        abort_ok = broken != "abort";
        #20000;
        tx_arst_n = 1'b0;
        @(posedge tx_clk);
        tx_arst_n = 1'b1;
        for (n = 0; n < 10; n = n + 1) begin
            phy_frame(pick_length(0), 1);
            phy_drain;
        end
        #20000;
        settle;
        abort_ok = 1'b0;
        check(delta(0) == 10 && delta(0) == delivered - phase_delivered, "receive unaffected by the transmit reset");
        check(delta(3) > 0 && delta(3) <= tx_written - phase_written, "frames sent after the transmit reset");
        phase_start;
        tx_run = 1'b1;
        #30000;
        settle;
        check(delta(3) == tx_written - phase_written && delta(3) > 0, "transmit clean after its reset");
        check(wire_good - phase_wire == tx_written - phase_written, "wire clean after the transmit reset");

        // core-domain reset alone, with a lane write in the first cycle after it
        tx_run = 1'b1;
        phy_frame(800, 1);
        #2000;
        abort_ok = 1'b1;
        truncate_ok = 1'b1;
        if (broken != "reset") core_arst_n = 1'b0;
        @(posedge core_clk);
        core_arst_n = 1'b1;
        tx_run = 1'b0;
        if (broken != "reset") @(posedge core_rst_n);
        #1;
        tx_valid = 1'b1;
        tx_last = 1'b1;
        @(negedge core_clk);
        check(!tx_ready && !rx_valid, "no transfer in the first cycle after core reset");
        check(counter(0) == 0 && counter(3) == 0 && counter(5) == 0, "counters cleared by core reset");
        @(posedge core_clk);
        #1;
        tx_valid = 1'b0;
        tx_last = 1'b0;
        wait_link(1'b1, 20000);
        phy_drain;
        #20000;
        abort_ok = 1'b0;
        truncate_ok = 1'b0;
        phase_start;
        tx_run = 1'b1;
        for (n = 0; n < 10; n = n + 1) begin
            phy_frame(pick_length(0), 1);
            phy_drain;
        end
        settle;
        check(delta(0) == 10 && delta(0) == delivered - phase_delivered, "receive after core reset");
        check(delta(3) == tx_written - phase_written && delta(3) > 0, "transmit after core reset");
        check(wire_good - phase_wire == tx_written - phase_written, "wire after core reset");

        $display("rx frames %0d delivered %0d truncated %0d, tx frames written %0d on wire %0d aborted %0d",
                 rx_next_id - 1, delivered, truncated, tx_written, wire_good, wire_aborted);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal;
        $finish;
    end

    initial begin
        #20000000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal;
    end
endmodule
