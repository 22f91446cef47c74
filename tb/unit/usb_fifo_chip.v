`timescale 1ns/1ps

module usb_fifo_chip (
    output reg        clkout,
    inout  wire [7:0] data,
    output reg        rxf_n,
    output reg        txe_n,
    input  wire       rd_n,
    input  wire       wr_n,
    input  wire       oe_n,
    input  wire       siwu_n,
    input  wire       design_drives
);

    // throttling, in percent of edges
    integer rx_stall = 0;
    integer tx_stall = 0;
    reg     tx_flicker = 1'b0;
    integer up_room = 64;
    integer fault = 0;

    integer errors = 0;
    integer bytes_in = 0;
    integer bytes_out = 0;
    integer refused = 0;

    reg [7:0] down [0:4095];
    integer   down_head = 0;
    integer   down_tail = 0;
    reg [7:0] up [0:4095];
    integer   up_head = 0;
    integer   up_tail = 0;

    reg [31:0] random_state = 32'h2545_F491;
    reg        drive = 1'b0;
    reg [7:0]  drive_value = 8'h00;
    reg        oe_last = 1'b1;
    reg        toggle = 1'b0;

    assign data = drive ? drive_value : 8'bz;

    initial begin
        clkout = 1'b0;
        rxf_n  = 1'b1;
        txe_n  = 1'b1;
        #3;
        forever #8.333 clkout = ~clkout;
    end

    function [31:0] step(input [31:0] value);
        reg [31:0] x;
        begin
            x = value ^ (value << 13);
            x = x ^ (x >> 17);
            step = x ^ (x << 5);
        end
    endfunction

    // pins are taken at the rising edge; the chip's own outputs change 3 ns later
    reg rd_edge;
    reg wr_edge;
    reg oe_edge;
    reg [7:0] data_edge;
    reg rx_hold;
    reg tx_hold;

    always @(posedge clkout) begin
        rd_edge   = rd_n;
        wr_edge   = wr_n;
        oe_edge   = oe_n;
        data_edge = data;

        if (drive && design_drives) begin
            errors = errors + 1;
            $display("CHIP ERROR %0t: both sides drive the data bus", $realtime);
        end
        if ($realtime > 1000.0 && (rd_edge === 1'bx || wr_edge === 1'bx || oe_edge === 1'bx)) begin
            errors = errors + 1;
            $display("CHIP ERROR %0t: unknown strobe", $realtime);
        end

        if (rd_edge === 1'b0 && rxf_n === 1'b0) begin
            if (oe_edge !== 1'b0 || oe_last !== 1'b0) begin
                errors = errors + 1;
                $display("CHIP ERROR %0t: RD# without OE# one clock ahead", $realtime);
            end
            down_head = down_head + 1;
            bytes_in = bytes_in + 1;
        end

        if (wr_edge === 1'b0) begin
            if (txe_n === 1'b0) begin
                if (oe_edge !== 1'b1 || !design_drives || ^data_edge === 1'bx) begin
                    errors = errors + 1;
                    $display("CHIP ERROR %0t: write without the bus driven (%h)", $realtime, data_edge);
                end
                if (!(fault == 2 && bytes_out == 9)) begin
                    up[up_tail % 4096] = data_edge;
                    up_tail = up_tail + 1;
                end
                bytes_out = bytes_out + 1;
            end else begin
                refused = refused + 1;
            end
        end
        oe_last = oe_edge;

        random_state = step(random_state);
        rx_hold = (random_state % 100) < rx_stall;
        random_state = step(random_state);
        tx_hold = (random_state % 100) < tx_stall;
        toggle = ~toggle;

        #3;
        rxf_n <= !(down_tail != down_head && !rx_hold);
        txe_n <= !(up_tail - up_head < up_room && !tx_hold && !(tx_flicker && toggle));
        drive <= oe_edge === 1'b0;
        drive_value <= down_tail != down_head ? down[down_head % 4096] : 8'bx;
    end

    // host side
    task put(input [7:0] value);
        begin
            down[down_tail % 4096] = (fault == 1 && down_tail == 4) ? value ^ 8'h10 : value;
            down_tail = down_tail + 1;
        end
    endtask

    task take(output [7:0] value, output ok);
        integer waited;
        begin
            waited = 0;
            while (up_head == up_tail && waited < 200000) begin
                @(posedge clkout);
                waited = waited + 1;
            end
            ok = up_head != up_tail;
            value = ok ? up[up_head % 4096] : 8'hxx;
            if (ok)
                up_head = up_head + 1;
        end
    endtask

    function integer waiting;
        input dummy;
        waiting = up_tail - up_head;
    endfunction

endmodule
