`timescale 1ns/1ps

module usb_fifo_model #(
    parameter TCO_PS      = 5000,
    parameter QUEUE_BYTES = 65536,
    parameter PENDING     = 256
) (
    output reg        clkout,
    inout  wire [7:0] data,
    output reg        rxf_n,
    output reg        txe_n,
    input  wire       rd_n,
    input  wire       wr_n,
    input  wire       oe_n,
    input  wire       siwu_n
);

    // settings
    integer rx_throttle_rate;
    integer tx_throttle_rate;
    integer reply_timeout_cycles;
    reg [31:0] random_state;
    reg        verbose;

    // statistics
    integer errors;
    integer bytes_to_design;
    integer bytes_from_design;
    integer wakeups;
    integer writes_not_applied;

    // host to design
    reg [7:0] down_data [0:QUEUE_BYTES-1];
    integer   down_head;
    integer   down_tail;

    // design to host
    reg [7:0] up_data [0:QUEUE_BYTES-1];
    integer   up_head;
    integer   up_tail;

    // commands waiting for their reply
    reg [7:0]  pending_command [0:PENDING-1];
    reg [31:0] reply_value     [0:PENDING-1];
    reg [7:0]  reply_status    [0:PENDING-1];
    integer    commands_sent;
    integer    replies_done;
    integer    last_id;
    reg        timed_out;
    integer    idle_cycles;
    integer    reply_log;

    initial begin
        rx_throttle_rate = 0;
        tx_throttle_rate = 0;
        reply_timeout_cycles = 60000;
        random_state = 32'h6b8b4567;
        verbose = 1'b0;
        errors = 0;
        bytes_to_design = 0;
        bytes_from_design = 0;
        wakeups = 0;
        writes_not_applied = 0;
        down_head = 0;
        down_tail = 0;
        up_head = 0;
        up_tail = 0;
        commands_sent = 0;
        replies_done = 0;
        last_id = 0;
        timed_out = 1'b0;
        idle_cycles = 0;
        reply_log = 0;
        clkout = 1'b0;
        rxf_n = 1'b1;
        txe_n = 1'b1;
    end

    // 60 MHz, 16.667 ns as 8.333 and 8.334 ns halves
    initial begin
        #5;
        forever begin
            #8.333 clkout = 1'b1;
            #8.334 clkout = 1'b0;
        end
    end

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

    // pins: inputs taken at the falling edge, where they are stable for the next rising edge
    reg       rd_sample;
    reg       wr_sample;
    reg       oe_sample;
    reg       oe_before;
    reg [7:0] data_sample;
    reg       wr_before;
    reg [7:0] data_before;
    reg       drive_before;
    reg       drive;
    reg [7:0] drive_value;

    assign data = drive ? drive_value : 8'bz;

    always @(oe_n) drive <= #1 (oe_n === 1'b0);

    initial begin
        drive = 1'b0;
        drive_value = 8'h00;
        rd_sample = 1'b1;
        wr_sample = 1'b1;
        oe_sample = 1'b1;
        oe_before = 1'b1;
        data_sample = 8'h00;
        wr_before = 1'b1;
        data_before = 8'h00;
        drive_before = 1'b0;
    end

    always @(negedge clkout) begin
        wr_before = wr_sample;
        data_before = data_sample;
        drive_before = drive;
        rd_sample = rd_n;
        wr_sample = wr_n;
        oe_before = oe_sample;
        oe_sample = oe_n;
        data_sample = data;
        if (siwu_n === 1'b0)
            wakeups = wakeups + 1;
        if (rd_n === 1'bx || wr_n === 1'bx || oe_n === 1'bx) begin
            if ($realtime > 2000.0) begin
                errors = errors + 1;
                $display("USB ERROR %0t: unknown control (rd %b wr %b oe %b)", $realtime, rd_n, wr_n, oe_n);
            end
        end
    end

    reg rx_hold;
    reg tx_hold;

    always @(posedge clkout) begin
        // reply time-out, counted before this edge takes a byte
        if (replies_done < commands_sent && !timed_out) begin
            idle_cycles = idle_cycles + 1;
            if (idle_cycles > reply_timeout_cycles) begin
                timed_out = 1'b1;
                errors = errors + 1;
                $display("USB ERROR %0t: no reply to command %h within %0d cycles", $realtime,
                         pending_command[replies_done % PENDING], reply_timeout_cycles);
            end
        end else begin
            idle_cycles = 0;
        end

        if (rd_sample === 1'b0 && rxf_n === 1'b0) begin
            // OE# must lead RD# by one clock
            if (oe_sample !== 1'b0 || oe_before !== 1'b0) begin
                errors = errors + 1;
                $display("USB ERROR %0t: RD# asserted without OE# a clock ahead", $realtime);
            end
            down_head = down_head + 1;
            bytes_to_design = bytes_to_design + 1;
        end
        // the design's data enable must be up a clock ahead of the first
        // strobe, so the byte is on the pins before WR# can take it
        if (wr_sample === 1'b0 && wr_before !== 1'b0 && (drive_before || ^data_before === 1'bx)) begin
            errors = errors + 1;
            $display("USB ERROR %0t: data not driven by the design a clock before the first WR# (data %h)",
                     $realtime, data_before);
        end
        if (wr_sample === 1'b0 && txe_n === 1'b0) begin
            if (oe_sample === 1'b0 || ^data_sample === 1'bx) begin
                errors = errors + 1;
                $display("USB ERROR %0t: write with the bus not driven by the design (data %h oe %b)",
                         $realtime, data_sample, oe_sample);
            end
            if (up_tail - up_head >= QUEUE_BYTES) begin
                errors = errors + 1;
                $display("USB ERROR %0t: host receive queue overflow", $realtime);
            end else begin
                up_data[up_tail % QUEUE_BYTES] = data_sample;
                up_tail = up_tail + 1;
                bytes_from_design = bytes_from_design + 1;
            end
        end
        random_state = next_random(random_state);
        rx_hold = rx_throttle_rate > 0 && random_state[15:0] < rx_throttle_rate;
        random_state = next_random(random_state);
        tx_hold = tx_throttle_rate > 0 && random_state[15:0] < tx_throttle_rate;
    end

    // outputs change TCO after the edge, from a delayed copy of the clock
    reg clkout_late = 1'b0;

    always @(clkout) clkout_late <= #(TCO_PS * 1.0e-3) clkout;

    always @(posedge clkout_late) begin
        rxf_n <= !(down_tail != down_head && !rx_hold);
        txe_n <= !(up_tail - up_head < QUEUE_BYTES - 64 && !tx_hold);
        drive_value <= (down_head != down_tail) ? down_data[down_head % QUEUE_BYTES] : 8'h00;
    end

    // reply parser
    reg [7:0]  reply_byte;
    reg [31:0] reply_word;
    integer    reply_left;

    task take_reply_byte(output [7:0] value);
        begin
            wait (up_tail != up_head);
            value = up_data[up_head % QUEUE_BYTES];
            up_head = up_head + 1;
            if (reply_log != 0)
                $fwrite(reply_log, "%h\n", value);
        end
    endtask

    function integer reply_length(input [7:0] command);
        case (command)
            8'h01: reply_length = 1;
            8'h02: reply_length = 4;
            8'h03: reply_length = 1;
            8'h04: reply_length = 5;
            8'h06: reply_length = 1;
            default: reply_length = 0;
        endcase
    endfunction

    initial begin
        #0;
        forever begin
            take_reply_byte(reply_byte);
            if (replies_done >= commands_sent) begin
                errors = errors + 1;
                $display("USB ERROR %0t: reply byte %h with no command pending", $realtime, reply_byte);
            end else begin
                reply_word = 32'd0;
                reply_status[replies_done % PENDING] = 8'd0;
                if (reply_byte == 8'hEE && pending_command[replies_done % PENDING] != 8'hEE) begin
                    errors = errors + 1;
                    $display("USB ERROR %0t: command %h answered as unknown", $realtime,
                             pending_command[replies_done % PENDING]);
                end else if (reply_byte != pending_command[replies_done % PENDING]) begin
                    errors = errors + 1;
                    $display("USB ERROR %0t: reply %h to command %h", $realtime, reply_byte,
                             pending_command[replies_done % PENDING]);
                end else begin
                    reply_left = reply_length(reply_byte);
                    if (reply_byte == 8'h01 || reply_byte == 8'h03 || reply_byte == 8'h04) begin
                        take_reply_byte(reply_byte);
                        reply_status[replies_done % PENDING] = reply_byte;
                        reply_left = reply_left - 1;
                        if (pending_command[replies_done % PENDING] == 8'h01 && reply_byte != 8'h00)
                            writes_not_applied = writes_not_applied + 1;
                    end
                    while (reply_left > 0) begin
                        take_reply_byte(reply_byte);
                        reply_word = {reply_word[23:0], reply_byte};
                        reply_left = reply_left - 1;
                    end
                end
                reply_value[replies_done % PENDING] = reply_word;
                replies_done = replies_done + 1;
                idle_cycles = 0;
            end
        end
    end

    // host side
    task put(input [7:0] value);
        begin
            down_data[down_tail % QUEUE_BYTES] = value;
            down_tail = down_tail + 1;
        end
    endtask

    task put_word(input [31:0] value);
        begin
            put(value[31:24]);
            put(value[23:16]);
            put(value[15:8]);
            put(value[7:0]);
        end
    endtask

    task begin_command(input [7:0] command, output integer id);
        begin
            wait (commands_sent - replies_done < PENDING - 1 || timed_out);
            id = commands_sent;
            last_id = id;
            pending_command[id % PENDING] = command;
            commands_sent = commands_sent + 1;
            if (command != 8'hEE)
                put(command);
        end
    endtask

    task finish(input integer id);
        begin
            wait (replies_done > id || timed_out);
        end
    endtask

    task sync;
        begin
            wait (replies_done == commands_sent || timed_out);
        end
    endtask

    task reg_write_posted(input [15:0] address, input [31:0] value);
        integer id;
        begin
            begin_command(8'h01, id);
            put(address[15:8]);
            put(address[7:0]);
            put_word(value);
            if (verbose)
                $display("USB %0t: register write %h = %h", $realtime, address, value);
        end
    endtask

    task reg_write(input [15:0] address, input [31:0] value);
        begin
            reg_write_posted(address, value);
            sync;
        end
    endtask

    task reg_write_status(input [15:0] address, input [31:0] value, output [7:0] status);
        integer id;
        begin
            begin_command(8'h01, id);
            put(address[15:8]);
            put(address[7:0]);
            put_word(value);
            finish(id);
            status = timed_out ? 8'hff : reply_status[id % PENDING];
        end
    endtask

    task reg_read(input [15:0] address, output [31:0] value);
        integer id;
        begin
            begin_command(8'h02, id);
            put(address[15:8]);
            put(address[7:0]);
            finish(id);
            value = timed_out ? 32'hxxxxxxxx : reply_value[id % PENDING];
        end
    endtask

    task mem_write_posted(input [31:0] address, input [31:0] value);
        integer id;
        begin
            begin_command(8'h03, id);
            put_word(address);
            put_word(value);
        end
    endtask

    task mem_write(input [31:0] address, input [31:0] value, output [7:0] status);
        integer id;
        begin
            begin_command(8'h03, id);
            put_word(address);
            put_word(value);
            finish(id);
            status = timed_out ? 8'hff : reply_status[id % PENDING];
        end
    endtask

    task mem_read(input [31:0] address, output [31:0] value, output [7:0] status);
        integer id;
        begin
            begin_command(8'h04, id);
            put_word(address);
            finish(id);
            value = timed_out ? 32'hxxxxxxxx : reply_value[id % PENDING];
            status = timed_out ? 8'hff : reply_status[id % PENDING];
        end
    endtask

    task soft_reset_posted(input [7:0] bits);
        integer id;
        begin
            begin_command(8'h05, id);
            put(bits);
        end
    endtask

    task soft_reset(input [7:0] bits);
        begin
            soft_reset_posted(bits);
            sync;
        end
    endtask

    task reset_bits(output [7:0] bits);
        integer id;
        begin
            begin_command(8'h06, id);
            finish(id);
            bits = timed_out ? 8'hff : reply_value[id % PENDING];
        end
    endtask

    // an unknown command byte, answered with 0xEE
    task unknown_command(input [7:0] command);
        integer id;
        begin
            begin_command(8'hEE, id);
            put(command);
            finish(id);
        end
    endtask

    // A command that a host-domain reset cut off gets no reply, so the host
    // forgets it and drops any of its bytes that the design has not taken.
    integer abandoned;

    initial abandoned = 0;

    task abandon(input integer id);
        begin
            if (id != replies_done || id != commands_sent - 1) begin
                errors = errors + 1;
                $display("USB ERROR %0t: command %0d abandoned behind another without a reply", $realtime, id);
            end else begin
                down_tail = down_head;
                replies_done = replies_done + 1;
                abandoned = abandoned + 1;
                idle_cycles = 0;
            end
        end
    endtask

    task set_throttle(input integer rx_rate, input integer tx_rate);
        begin
            rx_throttle_rate = rx_rate;
            tx_throttle_rate = tx_rate;
        end
    endtask

endmodule
