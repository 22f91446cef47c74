module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk,
    output wire gclk_en
);

    // latch open while the clock is low; blocking assignment and a continuous
    // and keep the gated edge in the same time step as the core edge
    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(clk or enable or test_enable)
        if (!clk)
            enable_latch = enable | test_enable;
    /* verilator lint_on LATCH */

    assign gclk    = clk & enable_latch;
    assign gclk_en = 1'b1;

endmodule
