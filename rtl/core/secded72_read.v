module secded72_read #(
    parameter WORDS   = 1,
    parameter LATENCY = 2
) (
    input  wire                  clk,
    input  wire                  clk_en,
    input  wire                  fresh,
    input  wire [72*WORDS-1:0]   codeword,
    output wire [64*WORDS-1:0]   rdata,
    output wire [WORDS-1:0]      err_single,
    output wire [WORDS-1:0]      err_double
);

    // fresh marks the cycle in which the macro output first shows a read, which
    // is one enabled cycle after the read enable; every later stage loads only
    // on its own valid so that a result is held until the next one

    localparam RAW   = LATENCY >= 3 ? 1 : 0;
    localparam SPLIT = LATENCY >= 4 ? 1 : 0;
    localparam DELAY = LATENCY >= 2 ? LATENCY - 1 - RAW - SPLIT : 0;

    // stage valids, valid[0] = fresh
    wire [LATENCY-1:0] valid;
    assign valid[0] = fresh;

    genvar s, w;
    generate
        for (s = 1; s < LATENCY; s = s + 1) begin : chain
            reg stage;
            always @(posedge clk)
                if (clk_en)
                    stage <= valid[s-1];
            assign valid[s] = stage;
        end
    endgenerate

    // raw register behind the macro
    wire [72*WORDS-1:0] raw;
    generate
        if (RAW) begin : raw_stage
            reg [72*WORDS-1:0] held;
            always @(posedge clk)
                if (clk_en && valid[0])
                    held <= codeword;
            assign raw = held;
        end else begin : raw_pass
            assign raw = codeword;
        end
    endgenerate

    // syndrome, registered with the data when there is room for it
    wire [64*WORDS-1:0] split_data;
    wire [8*WORDS-1:0]  split_syndrome;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : syndromes
            wire [7:0] check;
            secded72 encoder (.data(raw[72*w +: 64]), .check(check));

            if (SPLIT) begin : split_stage
                reg [63:0] data_q;
                reg [7:0]  syndrome_q;
                always @(posedge clk)
                    if (clk_en && valid[RAW]) begin
                        data_q     <= raw[72*w +: 64];
                        syndrome_q <= check ^ raw[72*w+64 +: 8];
                    end
                assign split_data[64*w +: 64]    = data_q;
                assign split_syndrome[8*w +: 8]  = syndrome_q;
            end else begin : split_pass
                assign split_data[64*w +: 64]    = raw[72*w +: 64];
                assign split_syndrome[8*w +: 8]  = check ^ raw[72*w+64 +: 8];
            end
        end
    endgenerate

    // correction
    localparam WIDTH = 66 * WORDS;
    wire [WIDTH-1:0] decoded;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : correct
            secded72_correct corrector (
                .data         (split_data[64*w +: 64]),
                .syndrome     (split_syndrome[8*w +: 8]),
                .corrected    (decoded[64*w +: 64]),
                .single_error (decoded[64*WORDS + w]),
                .double_error (decoded[65*WORDS + w])
            );
        end
    endgenerate

    // output delay
    wire [WIDTH-1:0] stage_out [0:DELAY];
    assign stage_out[0] = decoded;
    generate
        for (s = 1; s <= DELAY; s = s + 1) begin : delay
            reg [WIDTH-1:0] held;
            always @(posedge clk)
                if (clk_en && valid[RAW + SPLIT + s - 1])
                    held <= stage_out[s-1];
            assign stage_out[s] = held;
        end
    endgenerate

    assign rdata      = stage_out[DELAY][64*WORDS-1:0];
    assign err_single = stage_out[DELAY][65*WORDS-1:64*WORDS];
    assign err_double = stage_out[DELAY][66*WORDS-1:65*WORDS];

endmodule
