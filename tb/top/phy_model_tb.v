`timescale 1ns/1ps

module phy_model_tb;

    wire       rxc;
    wire [3:0] rxd;
    wire       rx_ctl;
    reg        txc;
    reg  [3:0] txd;
    reg        tx_ctl;

    rgmii_phy_model #(.PORT(1)) u_phy (
        .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl),
        .txc(txc), .txd(txd), .tx_ctl(tx_ctl)
    );

    integer passed;
    integer failed;
    reg [31:0] crc_table [0:255];
    reg [31:0] random_state;

    task check(input condition, input [8*64-1:0] text);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $realtime, text);
            end
        end
    endtask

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

    // sent frames, kept to compare both directions
    reg [7:0] sent_data [0:65535];
    integer   sent_start [0:255];
    integer   sent_length [0:255];
    integer   sent_count;
    integer   sent_bytes;

    // mac side receiver
    reg [3:0] low_nibble;
    reg       low_ctl;
    reg       mac_in_frame;
    integer   mac_bytes;
    reg [7:0] mac_frame [0:4095];
    integer   mac_good;
    integer   mac_bad;
    integer   mac_checked;
    integer   mac_mismatch;
    integer   mac_expect [0:255];
    reg       inband_link;
    integer   rise_count;
    realtime  first_rise;
    realtime  last_rise;

    // frames to loop back
    reg [7:0] loop_data [0:65535];
    integer   loop_start [0:255];
    integer   loop_length [0:255];
    integer   loop_head;
    integer   loop_tail;
    integer   loop_bytes;
    reg       break_loop_fcs;

    integer i;
    integer k;
    reg [31:0] c;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            c = i;
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_table[i] = c;
        end
        passed = 0;
        failed = 0;
        random_state = 32'h2545F491;
        sent_count = 0;
        sent_bytes = 0;
        mac_in_frame = 1'b0;
        mac_good = 0;
        mac_bad = 0;
        mac_checked = 0;
        mac_mismatch = 0;
        inband_link = 1'b0;
        rise_count = 0;
        loop_head = 0;
        loop_tail = 0;
        loop_bytes = 0;
        break_loop_fcs = $test$plusargs("break_fcs");
        txc = 1'b0;
        txd = 4'd0;
        tx_ctl = 1'b0;
    end

    always @(posedge rxc) begin
        low_nibble = rxd;
        low_ctl = rx_ctl;
        rise_count = rise_count + 1;
        if (rise_count == 1)
            first_rise = $realtime;
        last_rise = $realtime;
    end

    always @(negedge rxc) begin
        if (low_ctl) begin
            if (!mac_in_frame) begin
                mac_in_frame = 1'b1;
                mac_bytes = 0;
            end
            mac_frame[mac_bytes] = {rxd, low_nibble};
            mac_bytes = mac_bytes + 1;
        end else begin
            if (mac_in_frame) begin
                mac_in_frame = 1'b0;
                mac_frame_done;
            end
            if (rx_ctl == 1'b0 && rxd == low_nibble)
                inband_link = low_nibble[0] && low_nibble[3:1] == 3'b110;
        end
    end

    task mac_frame_done;
        integer n;
        integer frame;
        integer length;
        reg [31:0] crc;
        reg good;
        begin
            length = mac_bytes - 12;
            good = mac_bytes >= 12 && mac_frame[7] == 8'hD5;
            for (n = 0; n < 7; n = n + 1)
                if (mac_frame[n] != 8'h55)
                    good = 1'b0;
            crc = 32'hFFFFFFFF;
            for (n = 0; n < length && good; n = n + 1)
                crc = (crc >> 8) ^ crc_table[crc[7:0] ^ mac_frame[8 + n]];
            crc = ~crc;
            if (good && crc != {mac_frame[8 + length + 3], mac_frame[8 + length + 2],
                                mac_frame[8 + length + 1], mac_frame[8 + length]})
                good = 1'b0;
            if (!good) begin
                mac_bad = mac_bad + 1;
            end else begin
                mac_good = mac_good + 1;
                frame = mac_expect[mac_checked];
                if (sent_length[frame] != length) begin
                    mac_mismatch = mac_mismatch + 1;
                end else begin
                    for (n = 0; n < length; n = n + 1)
                        if (sent_data[sent_start[frame] + n] != mac_frame[8 + n])
                            mac_mismatch = mac_mismatch + 1;
                end
                mac_checked = mac_checked + 1;
                loop_start[loop_tail % 256] = loop_bytes;
                loop_length[loop_tail % 256] = mac_bytes;
                for (n = 0; n < mac_bytes; n = n + 1)
                    loop_data[(loop_bytes + n) % 65536] = mac_frame[n];
                if (break_loop_fcs && loop_tail == 3)
                    loop_data[(loop_bytes + mac_bytes - 1) % 65536] = ~mac_frame[mac_bytes - 1];
                loop_bytes = (loop_bytes + mac_bytes) % 65536;
                loop_tail = loop_tail + 1;
            end
        end
    endtask

    // mac side transmitter, edge aligned like the design's output cells
    initial begin
        #3;
        forever begin
            if (loop_head != loop_tail) begin
                for (i = 0; i < loop_length[loop_head % 256]; i = i + 1)
                    mac_send(loop_data[(loop_start[loop_head % 256] + i) % 65536], 1'b1);
                loop_head = loop_head + 1;
                for (i = 0; i < 12; i = i + 1)
                    mac_send(8'h00, 1'b0);
            end else begin
                mac_send(8'h00, 1'b0);
            end
        end
    end

    task mac_send(input [7:0] value, input en);
        begin
            txc = 1'b1;
            txd = value[3:0];
            tx_ctl = en;
            #4;
            txc = 1'b0;
            txd = value[7:4];
            tx_ctl = en;
            #4;
        end
    endtask

    task queue_random_frame;
        integer n;
        integer length;
        reg [7:0] value;
        begin
            random_state = next_random(random_state);
            length = 60 + random_state[31:16] % 1040;
            sent_start[sent_count] = sent_bytes;
            sent_length[sent_count] = length;
            for (n = 0; n < length; n = n + 1) begin
                random_state = next_random(random_state);
                value = random_state[7:0];
                sent_data[sent_bytes + n] = value;
                u_phy.queue_byte(value);
            end
            u_phy.queue_end(1'b0);
            sent_bytes = sent_bytes + length;
            sent_count = sent_count + 1;
        end
    endtask

    // frames looped back through the PHY transmit side
    integer delivered;
    integer delivered_ok;

    always @(u_phy.rx_frames) begin
        while (delivered < u_phy.rx_frames) begin
            if (compare_delivered(delivered % 8, delivered))
                delivered_ok = delivered_ok + 1;
            delivered = delivered + 1;
        end
    end

    integer expect_index [0:255];

    function compare_delivered(input integer slot, input integer index);
        integer n;
        integer frame;
        begin
            frame = expect_index[index];
            compare_delivered = u_phy.rx_length[slot] == sent_length[frame];
            for (n = 0; n < sent_length[frame] && compare_delivered; n = n + 1)
                if (u_phy.rx_buffer[slot * 2048 + n] != sent_data[sent_start[frame] + n])
                    compare_delivered = 1'b0;
        end
    endfunction

    task settle;
        begin
            wait (u_phy.queue_head == u_phy.queue_tail);
            #200;
            wait (loop_head == loop_tail);
            #2000;
        end
    endtask

    integer rises_before;
    realtime span;
    realtime expected_span;

    // random drops and duplicates, counted against the frames that arrive
    integer good_before;
    integer delivered_before;
    integer drawn [0:3];

    task queue_short_frame;
        integer n;
        begin
            for (n = 0; n < 64; n = n + 1) begin
                random_state = next_random(random_state);
                u_phy.queue_byte(random_state[7:0]);
            end
            u_phy.queue_end(1'b0);
        end
    endtask

    initial begin
        delivered = 0;
        delivered_ok = 0;
        for (i = 0; i < 256; i = i + 1)
            expect_index[i] = i;
        u_phy.set_drift(-173);
        for (i = 0; i < 256; i = i + 1)
            mac_expect[i] = i;

        // clean frames, both directions
        for (k = 0; k < 20; k = k + 1)
            queue_random_frame;
        settle;
        check(mac_good == 20 && mac_bad == 0, "20 frames received by the mac side");
        check(mac_mismatch == 0, "frame content toward the design");
        check(delivered == 20 && delivered_ok == 20, "20 frames looped back");
        check(inband_link, "in-band link up");

        // drift, measured over the run so far
        span = last_rise - first_rise;
        expected_span = (rise_count - 1) * 8.0 * (1.0 + 173.0e-6);
        check(span - expected_span < 0.002 && expected_span - span < 0.002, "receive clock drift");
        $display("receive clock: %0d periods in %0.3f ns, expected %0.3f ns", rise_count - 1, span, expected_span);

        // a dropped and a duplicated frame toward the design
        mac_expect[20] = 21;
        mac_expect[21] = 21;
        expect_index[20] = 21;
        expect_index[21] = 21;
        u_phy.drop_next(1, 0);
        queue_random_frame;
        settle;
        u_phy.duplicate_next(1, 0);
        queue_random_frame;
        settle;
        check(mac_good == 22 && mac_mismatch == 0, "drop and duplicate toward the design");
        check(u_phy.rx_frames_dropped == 1 && u_phy.rx_frames_duplicated == 1, "injection counters");

        // a dropped and a duplicated frame from the design
        mac_expect[22] = 22;
        mac_expect[23] = 23;
        expect_index[22] = 23;
        expect_index[23] = 23;
        u_phy.drop_next(0, 1);
        queue_random_frame;
        settle;
        u_phy.duplicate_next(0, 1);
        queue_random_frame;
        settle;
        check(delivered == 24 && delivered_ok == 24, "drop and duplicate from the design");
        check(u_phy.tx_frames_dropped == 1 && u_phy.tx_frames_duplicated == 1, "injection counters from the design");

        // link down in band, then clock stopped
        u_phy.link_down(1);
        #1000;
        check(!inband_link, "in-band link down");
        u_phy.link_restore;
        #1000;
        check(inband_link, "in-band link back");
        rises_before = rise_count;
        u_phy.link_down(2);
        #1000;
        check(rise_count == rises_before, "receive clock stopped");
        u_phy.link_restore;
        #1000;
        check(rise_count > rises_before + 100, "receive clock back");

        // a frame queued while the link is down is lost
        u_phy.link_down(1);
        queue_random_frame;
        #3000;
        u_phy.link_restore;
        #1000;
        check(mac_good == 24 && u_phy.rx_frames_cut == 1, "frame lost on a dead link");
        sent_count = sent_count - 1;
        sent_bytes = sent_bytes - sent_length[sent_count];

        // bad fcs toward the design
        u_phy.corrupt_next;
        queue_random_frame;
        settle;
        check(mac_bad == 1, "bad fcs seen by the mac side");

        // drops and duplicates at random in both directions, at the release rate
        // of requests; the content of these frames is not recorded or compared
        good_before = mac_good;
        delivered_before = delivered;
        drawn[0] = u_phy.rx_frames_dropped;
        drawn[1] = u_phy.rx_frames_duplicated;
        drawn[2] = u_phy.tx_frames_dropped;
        drawn[3] = u_phy.tx_frames_duplicated;
        u_phy.set_rates(9216, 9216, 9216, 9216);
        for (k = 0; k < 160; k = k + 1)
            queue_short_frame;
        settle;
        u_phy.set_rates(0, 0, 0, 0);
        drawn[0] = u_phy.rx_frames_dropped - drawn[0];
        drawn[1] = u_phy.rx_frames_duplicated - drawn[1];
        drawn[2] = u_phy.tx_frames_dropped - drawn[2];
        drawn[3] = u_phy.tx_frames_duplicated - drawn[3];
        $display("random faults of 160 frames: %0d and %0d toward the design, %0d and %0d from it",
                 drawn[0], drawn[1], drawn[2], drawn[3]);
        check(mac_good - good_before == 160 - drawn[0] + drawn[1], "random faults toward the design counted");
        check(delivered - delivered_before == mac_good - good_before - drawn[2] + drawn[3],
              "random faults from the design counted");
        for (k = 0; k < 4; k = k + 1)
            check(drawn[k] > 0 && drawn[k] < 80, "random fault rate applied");

        check(u_phy.errors == 0, "no errors in the PHY model");
        if (u_phy.errors != 0)
            $display("PHY model errors: %0d (bad frames %0d, timing %0d)", u_phy.errors,
                     u_phy.tx_frames_bad, u_phy.tx_timing_errors);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "phy model test failed");
        $finish;
    end

    initial begin
        #2000000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "phy model test timed out");
    end

endmodule
