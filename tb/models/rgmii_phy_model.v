`timescale 1ns/1ps

module rgmii_phy_model #(
    parameter PORT         = 0,
    parameter QUEUE_BYTES  = 65536,
    parameter QUEUE_FRAMES = 1024
) (
    output reg        rxc,
    output reg  [3:0] rxd,
    output reg        rx_ctl,
    input  wire       txc,
    input  wire [3:0] txd,
    input  wire       tx_ctl
);

    // settings, changed through the control tasks
    integer ppm;
    integer ifg_bytes;
    integer tx_sample_ps;
    integer rx_drop_rate;
    integer rx_dup_rate;
    integer tx_drop_rate;
    integer tx_dup_rate;
    integer rx_drop_next;
    integer rx_dup_next;
    integer tx_drop_next;
    integer tx_dup_next;
    integer bad_fcs_next;
    reg     link_up;
    reg     clock_run;
    reg     duplex;
    reg [1:0] speed;
    reg [31:0] random_state;

    // statistics
    integer errors;
    integer rx_frames_sent;
    integer rx_frames_dropped;
    integer rx_frames_duplicated;
    integer rx_frames_cut;
    integer rx_frames_filler;
    integer tx_frames_good;
    integer tx_frames_bad;
    integer tx_frames_dropped;
    integer tx_frames_duplicated;
    integer tx_frames_ignored;
    integer tx_timing_errors;

    reg [31:0] crc_table [0:255];

    // queue toward the design
    reg [7:0] queue_data  [0:QUEUE_BYTES-1];
    integer   queue_start [0:QUEUE_FRAMES-1];
    integer   queue_length[0:QUEUE_FRAMES-1];
    reg       queue_bad   [0:QUEUE_FRAMES-1];
    reg       queue_filler[0:QUEUE_FRAMES-1];
    integer   queue_head;
    integer   queue_tail;
    integer   byte_tail;
    integer   byte_used;
    integer   staged;

    // filler frame, sent whenever the queue is empty, outside the fault draws
    reg [7:0] filler_data [0:127];
    integer   filler_length;

    // frames from the design, handed to the testbench
    localparam SLOT_BYTES = 2048;
    localparam SLOTS = 8;
    reg [7:0]  rx_buffer [0:SLOT_BYTES*SLOTS-1];
    integer    rx_length [0:SLOTS-1];
    integer    rx_frames;

    // receive clock phase accumulator in femtoseconds
    reg [63:0] phase_fs;
    reg [63:0] emitted_ps;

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
        ppm = 0;
        ifg_bytes = 12;
        tx_sample_ps = 2000;
        rx_drop_rate = 0;
        rx_dup_rate = 0;
        tx_drop_rate = 0;
        tx_dup_rate = 0;
        rx_drop_next = 0;
        rx_dup_next = 0;
        tx_drop_next = 0;
        tx_dup_next = 0;
        bad_fcs_next = 0;
        link_up = 1'b1;
        clock_run = 1'b1;
        duplex = 1'b1;
        speed = 2'b10;
        random_state = 32'h1234_5678 ^ (PORT * 32'h0101_0101 + 32'h55);
        errors = 0;
        rx_frames_sent = 0;
        rx_frames_dropped = 0;
        rx_frames_duplicated = 0;
        rx_frames_cut = 0;
        rx_frames_filler = 0;
        filler_length = 0;
        tx_frames_good = 0;
        tx_frames_bad = 0;
        tx_frames_dropped = 0;
        tx_frames_duplicated = 0;
        tx_frames_ignored = 0;
        tx_timing_errors = 0;
        queue_head = 0;
        queue_tail = 0;
        byte_tail = 0;
        byte_used = 0;
        staged = 0;
        rx_frames = 0;
        phase_fs = 64'd0;
        emitted_ps = 64'd0;
        rxc = 1'b0;
        rxd = 4'd0;
        rx_ctl = 1'b0;
    end

    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        crc_step = (crc >> 8) ^ crc_table[(crc[7:0] ^ data)];
    endfunction

    // xorshift32, identical on every simulator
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

    task draw(input integer rate, output hit);
        begin
            random_state = next_random(random_state);
            hit = rate > 0 && random_state[15:0] < rate;
        end
    endtask

    // control tasks
    task set_drift(input integer value);
        ppm = value;
    endtask

    task set_seed(input [31:0] value);
        random_state = (value == 0) ? 32'h1 : value;
    endtask

    task set_rates(input integer rx_drop, input integer rx_dup, input integer tx_drop, input integer tx_dup);
        begin
            rx_drop_rate = rx_drop;
            rx_dup_rate = rx_dup;
            tx_drop_rate = tx_drop;
            tx_dup_rate = tx_dup;
        end
    endtask

    task drop_next(input integer toward_design, input integer from_design);
        begin
            rx_drop_next = rx_drop_next + toward_design;
            tx_drop_next = tx_drop_next + from_design;
        end
    endtask

    task duplicate_next(input integer toward_design, input integer from_design);
        begin
            rx_dup_next = rx_dup_next + toward_design;
            tx_dup_next = tx_dup_next + from_design;
        end
    endtask

    task corrupt_next;
        bad_fcs_next = bad_fcs_next + 1;
    endtask

    // mode bit 0 drops the in-band link bit, bit 1 stops the receive clock
    task link_down(input integer mode);
        begin
            if (mode & 1) link_up = 1'b0;
            if (mode & 2) clock_run = 1'b0;
        end
    endtask

    task link_restore;
        begin
            link_up = 1'b1;
            clock_run = 1'b1;
        end
    endtask

    function link_ok(input dummy);
        link_ok = link_up && clock_run && duplex && speed == 2'b10;
    endfunction

    // frame queue toward the design
    task queue_byte(input [7:0] value);
        begin
            if (byte_used + staged >= QUEUE_BYTES) begin
                $display("PHY%0d ERROR %0t: transmit queue overflow", PORT, $realtime);
                errors = errors + 1;
            end else begin
                queue_data[(byte_tail + staged) % QUEUE_BYTES] = value;
                staged = staged + 1;
            end
        end
    endtask

    task queue_end(input bad_fcs);
        begin
            if (queue_tail - queue_head >= QUEUE_FRAMES) begin
                $display("PHY%0d ERROR %0t: transmit frame queue overflow", PORT, $realtime);
                errors = errors + 1;
            end else begin
                queue_start[queue_tail % QUEUE_FRAMES] = byte_tail;
                queue_length[queue_tail % QUEUE_FRAMES] = staged;
                queue_bad[queue_tail % QUEUE_FRAMES] = bad_fcs;
                queue_filler[queue_tail % QUEUE_FRAMES] = 1'b0;
                queue_tail = queue_tail + 1;
                byte_tail = (byte_tail + staged) % QUEUE_BYTES;
                byte_used = byte_used + staged;
            end
            staged = 0;
        end
    endtask

    task set_filler_byte(input integer index, input [7:0] value);
        filler_data[index] = value;
    endtask

    // a length of zero stops the filler
    task set_filler(input integer length);
        filler_length = length;
    endtask

    task queue_filler_frame;
        integer n;
        begin
            for (n = 0; n < filler_length; n = n + 1)
                queue_byte(filler_data[n]);
            queue_end(1'b0);
            queue_filler[(queue_tail - 1) % QUEUE_FRAMES] = 1'b1;
        end
    endtask

    function integer queued_frames(input dummy);
        queued_frames = queue_tail - queue_head;
    endfunction

    // receive side timing
    task quarter;
        reg [63:0] target_ps;
        reg [63:0] step;
        integer quarter_fs;
        begin
            quarter_fs = 2000000 - 2 * ppm;
            phase_fs = phase_fs + quarter_fs;
            target_ps = phase_fs / 1000;
            step = target_ps - emitted_ps;
            emitted_ps = target_ps;
            #(step * 1.0e-3);
        end
    endtask

    // one byte time: data set a quarter period ahead of each edge
    task send_byte(input [3:0] low, input [3:0] high, input dv, input er);
        begin
            rxd = low;
            rx_ctl = dv;
            quarter;
            rxc = clock_run;
            quarter;
            rxd = high;
            rx_ctl = dv ^ er;
            quarter;
            rxc = 1'b0;
            quarter;
        end
    endtask

    task send_idle;
        reg [3:0] status;
        begin
            status = {duplex, speed, link_up};
            send_byte(status, status, 1'b0, 1'b0);
        end
    endtask

    task send_frame(input integer index, output cut);
        integer n;
        integer start;
        integer length;
        reg [31:0] crc;
        reg [7:0] value;
        begin
            start = queue_start[index % QUEUE_FRAMES];
            length = queue_length[index % QUEUE_FRAMES];
            crc = 32'hFFFFFFFF;
            cut = 1'b0;
            for (n = 0; n < 8 && !cut; n = n + 1) begin
                value = (n == 7) ? 8'hD5 : 8'h55;
                send_byte(value[3:0], value[7:4], 1'b1, 1'b0);
                cut = !link_up || !clock_run;
            end
            for (n = 0; n < length && !cut; n = n + 1) begin
                value = queue_data[(start + n) % QUEUE_BYTES];
                crc = crc_step(crc, value);
                send_byte(value[3:0], value[7:4], 1'b1, 1'b0);
                cut = !link_up || !clock_run;
            end
            crc = ~crc;
            if (queue_bad[index % QUEUE_FRAMES] || bad_fcs_next > 0) begin
                crc = crc ^ 32'h0000_0100;
                if (bad_fcs_next > 0 && !queue_bad[index % QUEUE_FRAMES])
                    bad_fcs_next = bad_fcs_next - 1;
            end
            for (n = 0; n < 4 && !cut; n = n + 1) begin
                value = crc[8*n +: 8];
                send_byte(value[3:0], value[7:4], 1'b1, 1'b0);
                cut = !link_up || !clock_run;
            end
            for (n = 0; n < ifg_bytes; n = n + 1)
                send_idle;
        end
    endtask

    reg send_drop;
    reg send_dup;
    reg send_cut;
    integer send_index;

    initial begin
        #0;
        forever begin
            if (queue_head == queue_tail && filler_length > 0 && link_ok(1'b0))
                queue_filler_frame;
            if (queue_head != queue_tail && link_ok(1'b0) && queue_filler[queue_head % QUEUE_FRAMES]) begin
                send_frame(queue_head, send_cut);
                if (send_cut)
                    rx_frames_cut = rx_frames_cut + 1;
                else
                    rx_frames_filler = rx_frames_filler + 1;
                byte_used = byte_used - queue_length[queue_head % QUEUE_FRAMES];
                queue_head = queue_head + 1;
            end else if (queue_head != queue_tail && link_ok(1'b0)) begin
                send_index = queue_head;
                draw(rx_drop_rate, send_drop);
                draw(rx_dup_rate, send_dup);
                if (rx_drop_next > 0) begin
                    send_drop = 1'b1;
                    rx_drop_next = rx_drop_next - 1;
                end
                if (rx_dup_next > 0) begin
                    send_dup = 1'b1;
                    rx_dup_next = rx_dup_next - 1;
                end
                if (send_drop) begin
                    rx_frames_dropped = rx_frames_dropped + 1;
                end else begin
                    send_frame(send_index, send_cut);
                    if (send_cut) begin
                        rx_frames_cut = rx_frames_cut + 1;
                    end else begin
                        rx_frames_sent = rx_frames_sent + 1;
                        if (send_dup) begin
                            send_frame(send_index, send_cut);
                            rx_frames_duplicated = rx_frames_duplicated + 1;
                        end
                    end
                end
                byte_used = byte_used - queue_length[send_index % QUEUE_FRAMES];
                queue_head = queue_head + 1;
            end else begin
                // a dead link loses whatever was queued for it
                if (!link_ok(1'b0) && queue_head != queue_tail) begin
                    rx_frames_cut = rx_frames_cut + (queue_tail - queue_head);
                    queue_head = queue_tail;
                    byte_used = 0;
                end
                send_idle;
            end
        end
    end

    // transmit side: the internal delay of the PHY puts the sampling point
    // tx_sample_ps after each TXC edge
    reg [3:0]  rise_nibble;
    reg        rise_ctl;
    reg [3:0]  fall_nibble;
    reg        fall_ctl;
    realtime   tx_change_time;
    realtime   tx_sample_time;
    reg        in_frame;
    integer    frame_bytes;
    integer    idle_bytes;
    reg [7:0]  frame_data [0:SLOT_BYTES+15];
    reg        frame_error;

    initial begin
        tx_change_time = 0.0;
        tx_sample_time = -100.0;
        in_frame = 1'b0;
        frame_bytes = 0;
        idle_bytes = 100;
        frame_error = 1'b0;
    end

    always @(txd or tx_ctl) begin
        if ($realtime - tx_sample_time < 0.5) begin
            tx_timing_errors = tx_timing_errors + 1;
            errors = errors + 1;
            if (tx_timing_errors <= 4)
                $display("PHY%0d ERROR %0t: TXD changed %0.3f ns after the sampling point", PORT,
                         $realtime, $realtime - tx_sample_time);
        end
        tx_change_time = $realtime;
    end

    task check_setup;
        begin
            if ($realtime - tx_change_time < 0.5 && $realtime > 1000.0) begin
                tx_timing_errors = tx_timing_errors + 1;
                errors = errors + 1;
                if (tx_timing_errors <= 4)
                    $display("PHY%0d ERROR %0t: TXD changed %0.3f ns before the sampling point", PORT,
                             $realtime, $realtime - tx_change_time);
            end
            tx_sample_time = $realtime;
        end
    endtask

    // sampling points on a delayed copy of TXC, so that no process here
    // waits on a design clock and then on a delay
    reg txc_sample = 1'b0;

    always @(txc) txc_sample <= #(tx_sample_ps * 1.0e-3) txc;

    always @(posedge txc_sample) begin
        check_setup;
        rise_nibble = txd;
        rise_ctl = tx_ctl;
    end

    always @(negedge txc_sample) begin
        check_setup;
        fall_nibble = txd;
        fall_ctl = tx_ctl;
        take_byte({fall_nibble, rise_nibble}, rise_ctl, rise_ctl ^ fall_ctl);
    end

    task take_byte(input [7:0] value, input en, input er);
        begin
            if (en) begin
                if (!in_frame) begin
                    in_frame = 1'b1;
                    frame_bytes = 0;
                    frame_error = 1'b0;
                    if (idle_bytes < 12) begin
                        $display("PHY%0d ERROR %0t: interframe gap of %0d bytes", PORT, $realtime, idle_bytes);
                        errors = errors + 1;
                    end
                end
                if (er)
                    frame_error = 1'b1;
                if (frame_bytes < SLOT_BYTES + 16)
                    frame_data[frame_bytes] = value;
                frame_bytes = frame_bytes + 1;
                idle_bytes = 0;
            end else begin
                if (in_frame) begin
                    in_frame = 1'b0;
                    finish_frame;
                end
                if (er) begin
                    $display("PHY%0d ERROR %0t: TX_ER outside a frame", PORT, $realtime);
                    errors = errors + 1;
                end
                idle_bytes = idle_bytes + 1;
            end
        end
    endtask

    task finish_frame;
        integer n;
        integer length;
        integer slot;
        reg [31:0] crc;
        reg good;
        reg drop;
        reg dup;
        begin
            good = !frame_error && frame_bytes >= 8 + 64 && frame_bytes <= SLOT_BYTES + 12;
            for (n = 0; n < 8 && good; n = n + 1)
                if (frame_data[n] != ((n == 7) ? 8'hD5 : 8'h55))
                    good = 1'b0;
            length = frame_bytes - 12;
            if (good) begin
                crc = 32'hFFFFFFFF;
                for (n = 0; n < length; n = n + 1)
                    crc = crc_step(crc, frame_data[8 + n]);
                crc = ~crc;
                if (crc != {frame_data[8 + length + 3], frame_data[8 + length + 2],
                            frame_data[8 + length + 1], frame_data[8 + length]})
                    good = 1'b0;
            end
            if (!link_ok(1'b0)) begin
                tx_frames_ignored = tx_frames_ignored + 1;
            end else if (!good) begin
                tx_frames_bad = tx_frames_bad + 1;
                errors = errors + 1;
                $display("PHY%0d ERROR %0t: bad frame from the design (%0d bytes, preamble %h %h, error %b)",
                         PORT, $realtime, frame_bytes, frame_data[0], frame_data[7], frame_error);
            end else begin
                tx_frames_good = tx_frames_good + 1;
                draw(tx_drop_rate, drop);
                draw(tx_dup_rate, dup);
                if (tx_drop_next > 0) begin
                    drop = 1'b1;
                    tx_drop_next = tx_drop_next - 1;
                end
                if (tx_dup_next > 0) begin
                    dup = 1'b1;
                    tx_dup_next = tx_dup_next - 1;
                end
                if (drop) begin
                    tx_frames_dropped = tx_frames_dropped + 1;
                end else begin
                    slot = rx_frames % SLOTS;
                    for (n = 0; n < length; n = n + 1)
                        rx_buffer[slot * SLOT_BYTES + n] = frame_data[8 + n];
                    rx_length[slot] = length;
                    if (dup) begin
                        slot = (rx_frames + 1) % SLOTS;
                        for (n = 0; n < length; n = n + 1)
                            rx_buffer[slot * SLOT_BYTES + n] = frame_data[8 + n];
                        rx_length[slot] = length;
                        tx_frames_duplicated = tx_frames_duplicated + 1;
                        rx_frames = rx_frames + 2;
                    end else begin
                        rx_frames = rx_frames + 1;
                    end
                end
            end
        end
    endtask

endmodule
