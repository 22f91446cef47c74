// pad 0 passes the project's bidirectional cell, pad 1 has its output enable
// in a fabric flop, as the pack check must report
module io_enable_fabric (
    input  wire       clk,
    input  wire [1:0] d,
    input  wire       oe,
    inout  wire [1:0] pad,
    output wire [1:0] q
);
    io_bidir_reg cell (.clk(clk), .pad(pad[0]), .d(d[0]), .oe(oe), .q(q[0]), .released());

    reg  enable = 1'b0;
    wire out_bit;
    wire in_bit;
    wire unused_fall;

    always @(posedge clk) enable <= oe;

    ODDRX1F out_cell (.D0(d[1]), .D1(d[1]), .SCLK(clk), .RST(1'b0), .Q(out_bit));
    BB buffer (.I(out_bit), .T(~enable), .O(in_bit), .B(pad[1]));
    IDDRX1F in_cell (.D(in_bit), .SCLK(clk), .RST(1'b0), .Q0(q[1]), .Q1(unused_fall));
endmodule
