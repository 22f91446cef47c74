`timescale 1ns / 1ps

module ram_check_tb;
    reg clk = 1'b0;
    reg read_clk = 1'b0;
    reg rst_n = 1'b0;

    always #10 clk = ~clk;
    always #7.31 read_clk = ~read_clk;

    reg [255:0] random = {8{32'h9E3779B9}};

    always @(negedge clk)
        random <= {random[254:0], random[255] ^ random[253] ^ random[250] ^ random[245]}
                ^ {8{random[31:0] * 32'd1664525 + 32'd1013904223}};

    wire [511:0] rdata;
    wire [13:0]  errors;
    wire [36:0]  fifo_out;

    ram_check dut (
        .clk(clk), .read_clk(read_clk), .rst_n(rst_n),
        .we(random[3:0]), .wmask(random[5:4]), .waddr(random[15:6]), .wdata(random[255:128]),
        .re(random[19:16]), .raddr(random[29:20]), .push(random[30]), .pop(random[31] | random[32]),
        .rdata(rdata), .errors(errors), .fifo_out(fifo_out)
    );

    // outputs are printed on the falling edge, clear of both clocks' launches
    integer cycles = 0;

    always @(negedge clk) begin
        cycles <= cycles + 1;
        $display("%0d %h %h %h", cycles, rdata, errors, fifo_out);
    end

    initial begin
        #95 rst_n = 1'b1;
        #400000 $finish;
    end
endmodule
