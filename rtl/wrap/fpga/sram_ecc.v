module sram_ecc #(
    parameter DEPTH   = 256,
    parameter WORDS   = 1,
    parameter LATENCY = 2,
    parameter ADDR_W  = 8
) (
    input  wire                  clk,
    input  wire                  clk_en,

    input  wire                  we,
    input  wire [WORDS-1:0]      wmask,
    input  wire [ADDR_W-1:0]     waddr,
    input  wire [64*WORDS-1:0]   wdata,
    input  wire [WORDS-1:0]      inject_single,
    input  wire [WORDS-1:0]      inject_double,

    input  wire                  re,
    input  wire [ADDR_W-1:0]     raddr,
    output wire [64*WORDS-1:0]   rdata,
    output wire [WORDS-1:0]      err_single,
    output wire [WORDS-1:0]      err_double
);

    localparam WIDTH = 72 * WORDS;

    // Beyond two cycles the latency is taken as a delay of every port ahead of
    // the array, so the decode behind it needs one register stage instead of
    // three 288-bit ones. Reads and writes keep their order, so the data read
    // are those of the macro.
    localparam AHEAD = LATENCY > 2 ? LATENCY - 2 : 0;

    wire                  we_a;
    wire [WORDS-1:0]      wmask_a;
    wire [ADDR_W-1:0]     waddr_a;
    wire [64*WORDS-1:0]   wdata_a;
    wire [WORDS-1:0]      inject_single_a;
    wire [WORDS-1:0]      inject_double_a;
    wire                  re_a;
    wire [ADDR_W-1:0]     raddr_a;

    localparam LINE_W = 2 + 3 * WORDS + 2 * ADDR_W + 64 * WORDS;

    wire [LINE_W-1:0] line_in = {we, re, wmask, inject_single, inject_double, waddr, raddr, wdata};
    wire [LINE_W-1:0] line_out;

    generate
        if (AHEAD == 0) begin : direct
            assign line_out = line_in;
        end else begin : ahead
            // the enables start low so that nothing is written before the first request
            reg  [AHEAD*LINE_W-1:0]     line_q;
            wire [(AHEAD+1)*LINE_W-1:0] chain = {line_q, line_in};

            integer k;
            initial
                for (k = 0; k < AHEAD; k = k + 1)
                    line_q[LINE_W*k + LINE_W-2 +: 2] = 2'b00;

            always @(posedge clk)
                if (clk_en)
                    line_q <= chain[AHEAD*LINE_W-1:0];

            assign line_out = chain[AHEAD*LINE_W +: LINE_W];
        end
    endgenerate

    assign {we_a, re_a, wmask_a, inject_single_a, inject_double_a, waddr_a, raddr_a, wdata_a} = line_out;

    // encode and inject
    wire [WIDTH-1:0] codeword;

    genvar w;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : encode
            wire [7:0] check;
            secded72 encoder (.data(wdata_a[64*w +: 64]), .check(check));
            assign codeword[72*w +: 72] = {check, wdata_a[64*w +: 64]}
                                        ^ {70'd0, inject_double_a[w], inject_single_a[w] | inject_double_a[w]};
        end
    endgenerate

    // block ram, or lut ram when shallow. The read register is enabled by re so
    // the output holds between reads like the macro. no_rw_check drops the
    // read-during-write bypass, since callers never use data read from the row
    // being written.
    reg [WIDTH-1:0] macro_q;
    reg             fresh;

    integer i;
    generate
        if (DEPTH > 64) begin : block
            (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] array [0:DEPTH-1];

            always @(posedge clk)
                if (clk_en && we_a)
                    for (i = 0; i < WORDS; i = i + 1)
                        if (wmask_a[i])
                            array[waddr_a][72*i +: 72] <= codeword[72*i +: 72];

            always @(posedge clk)
                if (clk_en && re_a)
                    macro_q <= array[raddr_a];
        end else begin : distributed
            (* ram_style = "distributed", no_rw_check *) reg [WIDTH-1:0] array [0:DEPTH-1];

            always @(posedge clk)
                if (clk_en && we_a)
                    for (i = 0; i < WORDS; i = i + 1)
                        if (wmask_a[i])
                            array[waddr_a][72*i +: 72] <= codeword[72*i +: 72];

            always @(posedge clk)
                if (clk_en && re_a)
                    macro_q <= array[raddr_a];
        end
    endgenerate

    always @(posedge clk)
        if (clk_en)
            fresh <= re_a;

    secded72_read #(.WORDS(WORDS), .LATENCY(LATENCY - AHEAD)) decode (
        .clk        (clk),
        .clk_en     (clk_en),
        .fresh      (fresh),
        .codeword   (macro_q),
        .rdata      (rdata),
        .err_single (err_single),
        .err_double (err_double)
    );

endmodule
