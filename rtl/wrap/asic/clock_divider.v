module clock_divider #(
    parameter RATIO = 2
) (
    input  wire clk,
    input  wire rst_n,
    output wire dclk,
    output wire dclk_en,
    output wire phase
);

    localparam COUNT_W = RATIO > 2 ? $clog2(RATIO) : 1;
    localparam integer LAST = RATIO - 1;

    reg [COUNT_W-1:0] count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            count <= {COUNT_W{1'b0}};
        else if (phase)
            count <= {COUNT_W{1'b0}};
        else
            count <= count + 1'b1;

    assign phase = count == LAST[COUNT_W-1:0];

    // The gate is held open in reset, so every flop behind it takes its reset
    // value at a clock edge too. A two-state simulator starts the reset low
    // and gives it no falling edge, and the register bus would keep zero.
    clock_gate gate (
        .clk         (clk),
        .enable      (phase | !rst_n),
        .test_enable (1'b0),
        .gclk        (dclk),
        .gclk_en     ()
    );

    assign dclk_en = 1'b1;

endmodule
