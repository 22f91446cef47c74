module secded72 (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    // hsiao (72,64) columns: the 56 weight-3 patterns, then eight rotated weight-5 patterns,
    // 26 ones in every row
    localparam [511:0] COLUMNS = {
        8'h8f, 8'hc7, 8'he3, 8'hf1, 8'hf8, 8'h7c, 8'h3e, 8'h1f,
        8'he0, 8'hd0, 8'hb0, 8'h70, 8'hc8, 8'ha8, 8'h68, 8'h98,
        8'h58, 8'h38, 8'hc4, 8'ha4, 8'h64, 8'h94, 8'h54, 8'h34,
        8'h8c, 8'h4c, 8'h2c, 8'h1c, 8'hc2, 8'ha2, 8'h62, 8'h92,
        8'h52, 8'h32, 8'h8a, 8'h4a, 8'h2a, 8'h1a, 8'h86, 8'h46,
        8'h26, 8'h16, 8'h0e, 8'hc1, 8'ha1, 8'h61, 8'h91, 8'h51,
        8'h31, 8'h89, 8'h49, 8'h29, 8'h19, 8'h85, 8'h45, 8'h25,
        8'h15, 8'h0d, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0b, 8'h07
    };

    function [63:0] row_taps;
        input integer row;
        integer i;
        begin
            for (i = 0; i < 64; i = i + 1)
                row_taps[i] = COLUMNS[8*i + row];
        end
    endfunction

    localparam [63:0] TAPS0 = row_taps(0);
    localparam [63:0] TAPS1 = row_taps(1);
    localparam [63:0] TAPS2 = row_taps(2);
    localparam [63:0] TAPS3 = row_taps(3);
    localparam [63:0] TAPS4 = row_taps(4);
    localparam [63:0] TAPS5 = row_taps(5);
    localparam [63:0] TAPS6 = row_taps(6);
    localparam [63:0] TAPS7 = row_taps(7);

    assign check = {^(data & TAPS7), ^(data & TAPS6), ^(data & TAPS5), ^(data & TAPS4),
                    ^(data & TAPS3), ^(data & TAPS2), ^(data & TAPS1), ^(data & TAPS0)};

endmodule
