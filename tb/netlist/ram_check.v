`timescale 1ns / 1ps

// the block RAM shapes of the design, synthesized alone for the model check
module ram_check (
    input  wire         clk,
    input  wire         read_clk,
    input  wire         rst_n,
    input  wire [3:0]   we,
    input  wire [1:0]   wmask,
    input  wire [9:0]   waddr,
    input  wire [127:0] wdata,
    input  wire [3:0]   re,
    input  wire [9:0]   raddr,
    input  wire         push,
    input  wire         pop,
    output wire [511:0] rdata,
    output wire [13:0]  errors,
    output wire [36:0]  fifo_out
);
    // one word, 256 deep
    sram_ecc #(.DEPTH(256), .WORDS(1), .LATENCY(2), .ADDR_W(8)) narrow (
        .clk(clk), .clk_en(1'b1), .we(we[0]), .wmask(wmask[0]), .waddr(waddr[7:0]), .wdata(wdata[63:0]),
        .inject_single(1'b0), .inject_double(1'b0), .re(re[0]), .raddr(raddr[7:0]),
        .rdata(rdata[63:0]), .err_single(errors[0]), .err_double(errors[1])
    );

    // two words, 256, 512 and 1,024 deep
    sram_ecc #(.DEPTH(256), .WORDS(2), .LATENCY(2), .ADDR_W(8)) wide (
        .clk(clk), .clk_en(1'b1), .we(we[1]), .wmask(wmask), .waddr(waddr[7:0]), .wdata(wdata),
        .inject_single(2'b00), .inject_double(2'b00), .re(re[1]), .raddr(raddr[7:0]),
        .rdata(rdata[191:64]), .err_single(errors[3:2]), .err_double(errors[5:4])
    );

    sram_ecc #(.DEPTH(512), .WORDS(2), .LATENCY(2), .ADDR_W(9)) payload (
        .clk(clk), .clk_en(1'b1), .we(we[2]), .wmask(wmask), .waddr(waddr[8:0]), .wdata(wdata),
        .inject_single(2'b01), .inject_double(2'b00), .re(re[2]), .raddr(raddr[8:0]),
        .rdata(rdata[319:192]), .err_single(errors[7:6]), .err_double(errors[9:8])
    );

    sram_ecc #(.DEPTH(1024), .WORDS(2), .LATENCY(3), .ADDR_W(10)) bank (
        .clk(clk), .clk_en(1'b1), .we(we[3]), .wmask(wmask), .waddr(waddr), .wdata(wdata),
        .inject_single(2'b00), .inject_double(2'b10), .re(re[3]), .raddr(raddr),
        .rdata(rdata[447:320]), .err_single(errors[11:10]), .err_double(errors[13:12])
    );

    assign rdata[511:448] = 64'd0;

    // frame fifo between two clocks
    wire [10:0] unused_free;

    cdc_fifo #(.WIDTH(35), .ADDR_W(10)) frames (
        .wclk(clk), .wrst_n(rst_n), .wvalid(push), .wready(fifo_out[36]), .wdata(wdata[34:0]),
        .wfree(unused_free),
        .rclk(read_clk), .rrst_n(rst_n), .rvalid(fifo_out[35]), .rready(pop), .rdata(fifo_out[34:0])
    );
endmodule
