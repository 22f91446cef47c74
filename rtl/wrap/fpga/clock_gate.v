module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk,
    output wire gclk_en
);

    assign gclk    = clk;
    assign gclk_en = enable | test_enable;

endmodule
