`timescale 1ns / 1ps

// the same registers as the behavioural branch of io_cells
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output wire Q0,
    output wire Q1
);
    reg rise_capture = 1'b0;
    reg fall_capture = 1'b0;
    reg rise_out = 1'b0;
    reg fall_out = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_capture <= 1'b0;
            rise_out <= 1'b0;
            fall_out <= 1'b0;
        end else begin
            rise_capture <= D;
            rise_out <= rise_capture;
            fall_out <= fall_capture;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_capture <= 1'b0;
        else
            fall_capture <= D;

    assign Q0 = rise_out;
    assign Q1 = fall_out;
endmodule

// The pin is one register loaded on both edges, so that it never shows the
// old falling-edge value for a delta cycle after the falling edge, which a
// clock-selected mux would. Every settled value is that of io_cells.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    reg fall_hold = 1'b0;
    reg out = 1'b0;

    always @(posedge SCLK or negedge SCLK or posedge RST)
        if (RST) begin
            fall_hold <= 1'b0;
            out <= 1'b0;
        end else if (SCLK) begin
            fall_hold <= D1;
            out <= D0;
        end else begin
            out <= fall_hold;
        end

    assign Q = out;
endmodule

// as synthesis maps it, a flop in the output register loaded with 1 at
// configuration
module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire PD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output wire Q
);
    TRELLIS_FF #(.GSR(GSR), .CEMUX("CE"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"), .SRMODE("ASYNC")) u_flop (
        .CLK(SCLK), .LSR(PD), .CE(SP), .DI(D), .M(1'b0), .Q(Q)
    );
endmodule

// The behavioural branch has no input delay, so the delay cell is a wire here.
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule

// clock buffer, which also carries the core and SDRAM resets
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    assign CLKO = CLKI & CE;
endmodule

// From the third reference edge on, each reference edge starts a burst of
// CYCLES periods timed from the last measured reference period. This is when
// and how the behavioural branch of clock_reset starts its clocks as Verilator
// schedules it. The burst waits a zero delay first, so that a lock rising on
// the same edge is seen before the clock edge, as in that branch. The last
// low half period is left out, so a burst ends before the next reference
// edge even when the reference speeds up. The phase is a transport delay.
module ehxplll_output #(
    parameter ENABLE = "ENABLED",
    parameter CYCLES = 1,
    parameter VCO_PER_REF = 1,
    parameter OFFSET_EIGHTHS = 0
) (
    input  wire reference,
    input  wire running,
    output wire clock
);
    /* verilator lint_off BLKSEQ */
    reg  aligned = 1'b0;
    reg  shifted = 1'b0;
    real last_edge = 0.0;
    real period = 40.0;
    real offset = 0.0;
    integer edges = 0;
    integer k;

    always @(posedge reference) begin
        if (edges > 0)
            period = $realtime - last_edge;
        last_edge = $realtime;
        edges = edges + 1;

        if (running && edges > 2 && ENABLE == "ENABLED") begin
            #0;
            for (k = 0; k < CYCLES; k = k + 1) begin
                aligned = 1'b1;
                #(period / (2.0 * CYCLES));
                aligned = 1'b0;
                if (k != CYCLES - 1) #(period / (2.0 * CYCLES));
            end
        end
    end

    generate
        if (OFFSET_EIGHTHS == 0) begin : g_aligned
            assign clock = aligned;
        end else begin : g_shifted
            always @(aligned) begin
                offset = period * OFFSET_EIGHTHS / (8.0 * VCO_PER_REF);
                shifted <= #(offset) aligned;
            end

            assign clock = shifted;
        end
    endgenerate
    /* verilator lint_on BLKSEQ */
endmodule

// Feedback through one of the four outputs is modelled, not the internal
// paths. Lock is reported after 16 reference edges, as in the behavioural
// branch of clock_reset. The dynamic phase inputs, STDBY and the ENCLK inputs
// are ignored, as they are with the outputs statically enabled.
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    // feedback divider and its phase
    localparam FB_DIV = FEEDBK_PATH == "CLKOP"  ? CLKOP_DIV :
                        FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                        FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                        FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : 0;
    localparam FB_PHASE = FEEDBK_PATH == "CLKOP"  ? 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE :
                          FEEDBK_PATH == "CLKOS"  ? 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE :
                          FEEDBK_PATH == "CLKOS2" ? 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE :
                                                    8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
    localparam VCO_PER_REF = FB_DIV > 0 ? CLKFB_DIV * FB_DIV / CLKI_DIV : 1;

    // Phase of an output in eighths of a VCO period after the reference,
    // where CPHASE = DIV - 1 is zero phase.
    function integer phase_of(input integer divider, input integer cphase, input integer fphase);
        integer eighths;
        begin
            eighths = 8 * (cphase - divider + 1) + fphase - FB_PHASE;
            phase_of = ((eighths % (8 * divider)) + 8 * divider) % (8 * divider);
        end
    endfunction

    initial begin
        if (FB_DIV == 0)
            $fatal(1, "%m: feedback path %0s is not modelled", FEEDBK_PATH);
        if ((CLKFB_DIV * FB_DIV) % CLKI_DIV != 0)
            $fatal(1, "%m: VCO is not a whole multiple of the reference");
        if ((CLKOP_ENABLE == "ENABLED" && VCO_PER_REF % CLKOP_DIV != 0) ||
            (CLKOS_ENABLE == "ENABLED" && VCO_PER_REF % CLKOS_DIV != 0) ||
            (CLKOS2_ENABLE == "ENABLED" && VCO_PER_REF % CLKOS2_DIV != 0) ||
            (CLKOS3_ENABLE == "ENABLED" && VCO_PER_REF % CLKOS3_DIV != 0))
            $fatal(1, "%m: an output is not a whole multiple of the reference");
    end

    // Lock comes after 16 reference edges, and changes after the output
    // edges placed on the 16th, so the reset synchronizers see it one output
    // clock later, as with the behavioural model.
    reg [4:0] reference_edges = 5'd0;

    always @(posedge CLKI or posedge RST)
        if (RST)
            reference_edges <= 5'd0;
        else if (!reference_edges[4])
            reference_edges <= reference_edges + 5'd1;

    wire running = !RST;

    ehxplll_output #(
        .ENABLE(CLKOP_ENABLE), .CYCLES(VCO_PER_REF / CLKOP_DIV), .VCO_PER_REF(VCO_PER_REF),
        .OFFSET_EIGHTHS(phase_of(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE))
    ) output_op (.reference(CLKI), .running(running), .clock(CLKOP));

    ehxplll_output #(
        .ENABLE(CLKOS_ENABLE), .CYCLES(VCO_PER_REF / CLKOS_DIV), .VCO_PER_REF(VCO_PER_REF),
        .OFFSET_EIGHTHS(phase_of(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE))
    ) output_os (.reference(CLKI), .running(running), .clock(CLKOS));

    ehxplll_output #(
        .ENABLE(CLKOS2_ENABLE), .CYCLES(VCO_PER_REF / CLKOS2_DIV), .VCO_PER_REF(VCO_PER_REF),
        .OFFSET_EIGHTHS(phase_of(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE))
    ) output_os2 (.reference(CLKI), .running(running), .clock(CLKOS2));

    ehxplll_output #(
        .ENABLE(CLKOS3_ENABLE), .CYCLES(VCO_PER_REF / CLKOS3_DIV), .VCO_PER_REF(VCO_PER_REF),
        .OFFSET_EIGHTHS(phase_of(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE))
    ) output_os3 (.reference(CLKI), .running(running), .clock(CLKOS3));

    assign LOCK     = reference_edges[4];
    assign INTLOCK  = reference_edges[4];
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;
endmodule

// The installed model of the I/O cell compares T with z, which Verilator
// cannot build, so the cell and the buffer mapped onto it are written out
// here. T is taken as 0 when it floats, as in the installed model.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);
    generate
        if (DIR == "INPUT") begin : g_input
            assign O = B;
        end else if (DIR == "OUTPUT") begin : g_output
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else if (DIR == "BIDIR") begin : g_bidir
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : g_unknown
            initial $fatal(1, "%m: I/O direction %0s is not modelled", DIR);
        end
    endgenerate
endmodule

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    TRELLIS_IO #(.DIR("BIDIR")) io (.B(B), .I(I), .T(T), .O(O));
endmodule

// 1,024 rows of 18 bits. A narrow port reaches the data bits of a row's two
// 9-bit bytes (bits 0 to 7 and 9 to 16), and a 36-bit port two rows, the low
// half in the even row. A 36-bit port A only writes, with its data on DIA and
// DIB, and a 36-bit port B only reads, onto DOA and DOB. Only the clock
// inversion of the input muxes is modelled.
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0,
    parameter WID = 0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    localparam [64*320-1:0] INITIAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    reg [17:0] rows [0:1023];
    integer r;

    initial
        for (r = 0; r < 1024; r = r + 1)
            rows[r] = INITIAL[r*20 +: 18];

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire enable_a = CEA && {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire enable_b = CEB && {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
    wire reset_now_a = RSTA && RESETMODE == "ASYNC";
    wire reset_now_b = RSTB && RESETMODE == "ASYNC";

    // bit mask of a narrow access within its row
    function [17:0] lanes(input integer width, input [13:0] address);
        integer lsb;
        begin
            lsb = 9 * address[3];
            case (width)
                1:       lanes = 18'd1 << (lsb + address[2:0]);
                2:       lanes = 18'd3 << (lsb + 2 * address[2:1]);
                4:       lanes = 18'd15 << (lsb + 4 * address[2]);
                9:       lanes = 18'h1FF << lsb;
                default: lanes = {{9{address[1]}}, {9{address[0]}}};
            endcase
        end
    endfunction

    // narrow data spread into the lanes of a row, and gathered back
    function [17:0] spread(input integer width, input [13:0] address, input [17:0] data);
        integer lsb;
        begin
            lsb = 9 * address[3];
            case (width)
                1:       spread = {17'd0, data[0]} << (lsb + address[2:0]);
                2:       spread = {16'd0, data[1:0]} << (lsb + 2 * address[2:1]);
                4:       spread = {14'd0, data[3:0]} << (lsb + 4 * address[2]);
                9:       spread = {9'd0, data[8:0]} << lsb;
                default: spread = data;
            endcase
        end
    endfunction

    function [17:0] gather(input integer width, input [13:0] address, input [17:0] row);
        integer lsb;
        begin
            lsb = 9 * address[3];
            case (width)
                1:       gather = {17'd0, row[lsb + address[2:0]]};
                2:       gather = {16'd0, row[lsb + 2 * address[2:1] +: 2]};
                4:       gather = {14'd0, row[lsb + 4 * address[2] +: 4]};
                9:       gather = {9'd0, row[lsb +: 9]};
                default: gather = row;
            endcase
        end
    endfunction

    reg [17:0] latch_a = 18'd0;
    reg [17:0] latch_b = 18'd0;
    reg [17:0] latch_wide = 18'd0;
    reg [17:0] out_a = 18'd0;
    reg [17:0] out_b = 18'd0;
    reg [17:0] out_wide = 18'd0;
    reg [17:0] mask_a;
    reg [17:0] mask_b;
    reg [9:0]  row_a;
    reg [9:0]  row_b;

    // port A
    always @(posedge clock_a or posedge reset_now_a) begin
        if (RSTA) begin
            latch_a <= 18'd0;
            out_a <= 18'd0;
        end else if (REGMODE_A == "OUTREG" && OCEA) begin
            out_a <= latch_a;
        end

        if (DATA_WIDTH_A == 36) begin
            if (enable_a && WEA && !reset_now_a) begin
                row_a = {address_a[13:5], 1'b0};
                mask_a = {{9{address_a[1]}}, {9{address_a[0]}}};
                rows[row_a] <= (rows[row_a] & ~mask_a) | (data_a & mask_a);
                mask_a = {{9{address_a[3]}}, {9{address_a[2]}}};
                rows[row_a + 10'd1] <= (rows[row_a + 10'd1] & ~mask_a) | (data_b & mask_a);
            end
        end else if (enable_a && !reset_now_a) begin
            row_a = address_a[13:4];
            mask_a = lanes(DATA_WIDTH_A, address_a);
            if (WEA) begin
                rows[row_a] <= (rows[row_a] & ~mask_a) | (spread(DATA_WIDTH_A, address_a, data_a) & mask_a);
                if (!RSTA && WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= gather(DATA_WIDTH_A, address_a,
                                      (rows[row_a] & ~mask_a) | (spread(DATA_WIDTH_A, address_a, data_a) & mask_a));
                else if (!RSTA && WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= gather(DATA_WIDTH_A, address_a, rows[row_a]);
            end else if (!RSTA) begin
                latch_a <= gather(DATA_WIDTH_A, address_a, rows[row_a]);
            end
        end
    end

    // port B
    always @(posedge clock_b or posedge reset_now_b) begin
        if (RSTB) begin
            latch_b <= 18'd0;
            latch_wide <= 18'd0;
            out_b <= 18'd0;
            out_wide <= 18'd0;
        end else if (REGMODE_B == "OUTREG" && OCEB) begin
            out_b <= latch_b;
            out_wide <= latch_wide;
        end

        if (DATA_WIDTH_B == 36) begin
            if (enable_b && !RSTB) begin
                latch_wide <= rows[{address_b[13:5], 1'b0}];
                latch_b <= rows[{address_b[13:5], 1'b1}];
            end
        end else if (enable_b && !reset_now_b) begin
            row_b = address_b[13:4];
            mask_b = lanes(DATA_WIDTH_B, address_b);
            if (WEB) begin
                rows[row_b] <= (rows[row_b] & ~mask_b) | (spread(DATA_WIDTH_B, address_b, data_b) & mask_b);
                if (!RSTB && WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= gather(DATA_WIDTH_B, address_b,
                                      (rows[row_b] & ~mask_b) | (spread(DATA_WIDTH_B, address_b, data_b) & mask_b));
                else if (!RSTB && WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= gather(DATA_WIDTH_B, address_b, rows[row_b]);
            end else if (!RSTB) begin
                latch_b <= gather(DATA_WIDTH_B, address_b, rows[row_b]);
            end
        end
    end

    wire [17:0] result_a = DATA_WIDTH_B == 36 ? (REGMODE_B == "OUTREG" ? out_wide : latch_wide) :
                           REGMODE_A == "OUTREG" ? out_a : latch_a;
    wire [17:0] result_b = REGMODE_B == "OUTREG" ? out_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = result_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = result_b;
endmodule
