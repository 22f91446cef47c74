`timescale 1ns/1ps

module usb_model_tb;

    wire       clk;
    wire [7:0] data;
    wire       rxf_n;
    wire       txe_n;
    reg        rd_n;
    reg        wr_n;
    reg        oe_n;
    reg        drive;
    reg        late_enable;
    reg  [7:0] drive_value;

    assign data = drive ? drive_value : 8'bz;

    usb_fifo_model u_usb (
        .clkout(clk), .data(data), .rxf_n(rxf_n), .txe_n(txe_n),
        .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(1'b1)
    );

    integer passed;
    integer failed;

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

    // loopback design side: a command parser with a register file and a memory
    reg [31:0] registers [0:255];
    reg [31:0] memory [0:255];
    reg [7:0]  reset_state;
    reg [7:0]  command [0:8];
    integer    command_bytes;
    reg [7:0]  reply [0:255];
    integer    reply_head;
    integer    reply_tail;
    reg        reading;
    reg        break_reply;

    initial begin
        rd_n = 1'b1;
        wr_n = 1'b1;
        oe_n = 1'b1;
        drive = 1'b0;
        late_enable = 1'b0;
        drive_value = 8'h00;
        command_bytes = 0;
        reply_head = 0;
        reply_tail = 0;
        reading = 1'b1;
        reset_state = 8'h00;
        break_reply = $test$plusargs("break_reply");
        passed = 0;
        failed = 0;
    end

    function integer command_length(input [7:0] code);
        case (code)
            8'h01: command_length = 7;
            8'h02: command_length = 3;
            8'h03: command_length = 9;
            8'h04: command_length = 5;
            8'h05: command_length = 2;
            default: command_length = 1;
        endcase
    endfunction

    task push_reply(input [7:0] value);
        begin
            reply[reply_tail % 256] = value;
            reply_tail = reply_tail + 1;
        end
    endtask

    task execute;
        reg [15:0] address;
        reg [31:0] word;
        reg [31:0] value;
        begin
            address = {command[1], command[2]};
            word = {command[1], command[2], command[3], command[4]};
            case (command[0])
                8'h01: begin
                    registers[address[9:2]] = {command[3], command[4], command[5], command[6]};
                    push_reply(8'h01);
                    push_reply(8'h00);
                end
                8'h02: begin
                    value = registers[address[9:2]];
                    if (break_reply && address == 16'h0010)
                        value = value ^ 32'h1;
                    push_reply(8'h02);
                    push_reply(value[31:24]);
                    push_reply(value[23:16]);
                    push_reply(value[15:8]);
                    push_reply(value[7:0]);
                end
                8'h03: begin
                    memory[word[9:2]] = {command[5], command[6], command[7], command[8]};
                    push_reply(8'h03);
                    push_reply(word[26:0] == word ? 8'h00 : 8'h01);
                end
                8'h04: begin
                    value = memory[word[9:2]];
                    push_reply(8'h04);
                    push_reply(8'h00);
                    push_reply(value[31:24]);
                    push_reply(value[23:16]);
                    push_reply(value[15:8]);
                    push_reply(value[7:0]);
                end
                8'h05: begin
                    reset_state = command[1];
                    push_reply(8'h05);
                end
                8'h06: begin
                    push_reply(8'h06);
                    push_reply(reset_state);
                end
                default: push_reply(8'hEE);
            endcase
        end
    endtask

    // registered outputs, as from the design's output cells
    always @(posedge clk) begin
        if (!rd_n && !rxf_n) begin
            command[command_bytes] = data;
            command_bytes = command_bytes + 1;
            if (command_bytes == command_length(command[0])) begin
                execute;
                command_bytes = 0;
            end
        end
        if (!wr_n && !txe_n)
            reply_head = reply_head + 1;

        if (reply_head != reply_tail) begin
            rd_n <= 1'b1;
            oe_n <= 1'b1;
            if (!oe_n) begin
                wr_n <= 1'b1;
                drive <= 1'b0;
            end else if (!drive && !late_enable) begin
                drive <= 1'b1;
                drive_value <= reply[reply_head % 256];
            end else begin
                wr_n <= 1'b0;
                drive <= 1'b1;
                drive_value <= reply[reply_head % 256];
            end
        end else begin
            wr_n <= 1'b1;
            drive <= 1'b0;
            oe_n <= 1'b0;
            rd_n <= oe_n;
        end
    end

    reg [31:0] value;
    reg [7:0]  status;
    reg [7:0]  bits;
    integer    i;
    integer    errors_before;

    initial begin
        #100;
        u_usb.reg_write(16'h0004, 32'hCAFEF00D);
        u_usb.reg_read(16'h0004, value);
        check(value == 32'hCAFEF00D, "register write and read back");

        // posted writes stream without waiting for their replies
        for (i = 0; i < 64; i = i + 1)
            u_usb.reg_write_posted(16'h0100 + 4 * i, 32'h1000_0000 + i * 32'h0101);
        u_usb.sync;
        for (i = 0; i < 64; i = i + 1) begin
            u_usb.reg_read(16'h0100 + 4 * i, value);
            check(value == 32'h1000_0000 + i * 32'h0101, "posted write read back");
        end

        u_usb.mem_write(32'h0000_0040, 32'h89ABCDEF, status);
        check(status == 8'h00, "memory write status");
        u_usb.mem_read(32'h0000_0040, value, status);
        check(value == 32'h89ABCDEF && status == 8'h00, "memory read back");
        u_usb.mem_write(32'h0800_0040, 32'h0, status);
        check(status == 8'h01, "memory error status");

        u_usb.soft_reset(8'h42);
        u_usb.reset_bits(bits);
        check(bits == 8'h42, "reset bits as applied");

        errors_before = u_usb.errors;
        u_usb.unknown_command(8'h7A);
        check(u_usb.errors == errors_before, "unknown command answered with 0xEE");

        // heavy throttling both ways
        u_usb.set_throttle(40000, 40000);
        for (i = 0; i < 32; i = i + 1)
            u_usb.reg_write_posted(16'h0200 + 4 * i, ~(32'h55 * i));
        for (i = 0; i < 32; i = i + 1) begin
            u_usb.reg_read(16'h0200 + 4 * i, value);
            check(value == ~(32'h55 * i), "throttled read back");
        end
        u_usb.set_throttle(0, 0);

        u_usb.reg_write(16'h0010, 32'h5);
        u_usb.reg_read(16'h0010, value);
        check(value == 32'h5, "register 0x10 read back");

        check(u_usb.errors == 0, "no errors in the fifo model");

        // a data enable that rises with the first WR# must be flagged
        late_enable = 1'b1;
        u_usb.reg_read(16'h0010, value);
        late_enable = 1'b0;
        check(u_usb.errors > 0, "data enable late for the first WR# flagged");
        $display("bytes to the design %0d, from the design %0d", u_usb.bytes_to_design, u_usb.bytes_from_design);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "usb model test failed");
        $finish;
    end

    initial begin
        #1000000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "usb model test timed out");
    end

endmodule
