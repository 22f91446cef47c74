module secded72_correct (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] corrected,
    output wire        single_error,
    output wire        double_error
);

    // a data bit flips when the syndrome equals its column, found as the check
    // bits of the unit vector; the match is split into two one-hot nibble decodes
    // shared by all 64 bits
    wire [15:0] low_hot;
    wire [15:0] high_hot;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : nibble
            assign low_hot[i]  = syndrome[3:0] == i;
            assign high_hot[i] = syndrome[7:4] == i;
        end

        for (i = 0; i < 64; i = i + 1) begin : flip
            wire [7:0] column;
            secded72 unit (.data(64'd1 << i), .check(column));
            assign corrected[i] = data[i] ^ (low_hot[column[3:0]] & high_hot[column[7:4]]);
        end
    endgenerate

    // every column has odd weight, so an even nonzero syndrome is uncorrectable
    assign single_error = ^syndrome;
    assign double_error = |syndrome & ~^syndrome;

endmodule
