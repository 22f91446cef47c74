// every interface pin passes through one of these, so each signal is
// registered in its I/O cell; simulation uses the behavioural branch

// DELAY_MODE other than NONE puts the pin's input delay cell in front of the
// capture register, to recover hold time on a source-synchronous input.
// DELAY_VALUE is the tap count used in USER_DEFINED mode.
module io_in_ddr #(
    parameter DELAY_MODE  = "NONE",
    parameter DELAY_VALUE = 0
) (
    input  wire clk,
    input  wire pad,
    output wire q_rise,
    output wire q_fall
);
`ifdef SYNTHESIS
    wire delayed;

    generate
        if (DELAY_MODE == "NONE") begin : g_direct
            assign delayed = pad;
        end else begin : g_delay
            DELAYG #(.DEL_MODE(DELAY_MODE), .DEL_VALUE(DELAY_VALUE)) u_delay (.A(pad), .Z(delayed));
        end
    endgenerate

    IDDRX1F u_cell (.D(delayed), .SCLK(clk), .RST(1'b0), .Q0(q_rise), .Q1(q_fall));
`else
    // simulation starts the cells at zero, as the device does after configuration
    /* verilator lint_off PROCASSINIT */
    reg rise_capture = 1'b0;
    reg fall_capture = 1'b0;
    reg rise_out = 1'b0;
    reg fall_out = 1'b0;

    always @(posedge clk) rise_capture <= pad;
    always @(negedge clk) fall_capture <= pad;
    always @(posedge clk) begin
        rise_out <= rise_capture;
        fall_out <= fall_capture;
    end

    /* verilator lint_on PROCASSINIT */

    assign q_rise = rise_out;
    assign q_fall = fall_out;
`endif
endmodule

module io_out_ddr (
    input  wire clk,
    input  wire d_rise,
    input  wire d_fall,
    output wire pad
);
`ifdef SYNTHESIS
    ODDRX1F u_cell (.D0(d_rise), .D1(d_fall), .SCLK(clk), .RST(1'b0), .Q(pad));
`else
    /* verilator lint_off PROCASSINIT */
    reg rise_hold = 1'b0;
    reg fall_hold = 1'b0;

    always @(posedge clk) begin
        rise_hold <= d_rise;
        fall_hold <= d_fall;
    end

    /* verilator lint_on PROCASSINIT */

    assign pad = clk ? rise_hold : fall_hold;
`endif
endmodule

module io_in_reg #(
    parameter DELAY_MODE  = "NONE",
    parameter DELAY_VALUE = 0
) (
    input  wire clk,
    input  wire pad,
    output wire q
);
    wire unused_fall;

    io_in_ddr #(.DELAY_MODE(DELAY_MODE), .DELAY_VALUE(DELAY_VALUE)) u_cell (
        .clk(clk), .pad(pad), .q_rise(q), .q_fall(unused_fall)
    );
endmodule

// IDLE is the pin level from configuration until the first clock edge. The
// ODDRX1F registers have no set value in the bitstream and always start at
// zero, so a pin that must start high uses the single-rate output register,
// whose REGSET is loaded at configuration.
module io_out_reg #(
    parameter IDLE = 1'b0
) (
    input  wire clk,
    input  wire d,
    output wire pad
);
`ifdef SYNTHESIS
    generate
        if (IDLE) begin : g_set
            OFS1P3BX u_cell (.D(d), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pad));
        end else begin : g_clear
            io_out_ddr u_cell (.clk(clk), .d_rise(d), .d_fall(d), .pad(pad));
        end
    endgenerate
`else
    /* verilator lint_off PROCASSINIT */
    reg rise_hold = IDLE;
    reg fall_hold = IDLE;

    always @(posedge clk) begin
        rise_hold <= d;
        fall_hold <= d;
    end

    /* verilator lint_on PROCASSINIT */

    assign pad = clk ? rise_hold : fall_hold;
`endif
endmodule

// The enable is registered in the tristate register of the data's own cell,
// so enable and data leave on one clock edge. That register holds the
// buffer's active-high T and is set at configuration, so the pad starts
// released.
module io_bidir_reg #(
    parameter DELAY_MODE  = "NONE",
    parameter DELAY_VALUE = 0
) (
    input  wire clk,
    inout  wire pad,
    input  wire d,
    input  wire oe,
    output wire q,
    output wire released
);
    wire out_bit;
    wire in_bit;

    io_out_ddr out_cell (.clk(clk), .d_rise(d), .d_fall(d), .pad(out_bit));
`ifdef SYNTHESIS
    OFS1P3BX tristate_cell (.D(~oe), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(released));
    BB buffer (.I(out_bit), .T(released), .O(in_bit), .B(pad));
`else
    /* verilator lint_off PROCASSINIT */
    reg release_hold = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) release_hold <= !oe;

    assign released = release_hold;
    assign pad = release_hold ? 1'bz : out_bit;
    assign in_bit = pad;
`endif
    io_in_reg #(.DELAY_MODE(DELAY_MODE), .DELAY_VALUE(DELAY_VALUE)) in_cell (.clk(clk), .pad(in_bit), .q(q));
endmodule

// Last fabric stage of a pad enable, one copy for each group of pads, so that
// no single flop drives the tristate registers of a whole bus. The copies
// are primitives with keep, because synthesis merges identical flops.
module io_enable_copy (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);
`ifdef SYNTHESIS
    (* keep *) FD1S3DX copy (.D(d), .CK(clk), .CD(~rst_n), .Q(q));
`else
    /* verilator lint_off PROCASSINIT */
    reg hold = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            hold <= 1'b0;
        else
            hold <= d;

    assign q = hold;
`endif
endmodule
