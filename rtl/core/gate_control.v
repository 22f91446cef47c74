module gate_control (
    input  wire clk,
    input  wire rst_n,
    input  wire request,
    input  wire idle,
    input  wire wake,
    output wire open,
    output wire enable
);

    // A close request is taken only at a cycle in which the unit is idle and
    // nothing waits at its inputs, so the gate never stops a unit with work.
    reg shut;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            shut <= 1'b0;
        else
            shut <= !request && idle && !wake;

    // an input without a ready opens the gate for its own edge
    assign open   = !shut;
    assign enable = !shut || wake;

endmodule
