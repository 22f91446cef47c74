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

    // encode and inject
    wire [WIDTH-1:0] codeword;

    genvar w;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : encode
            wire [7:0] check;
            secded72 encoder (.data(wdata[64*w +: 64]), .check(check));
            assign codeword[72*w +: 72] = {check, wdata[64*w +: 64]}
                                        ^ {70'd0, inject_double[w], inject_single[w] | inject_double[w]};
        end
    endgenerate

    // macro model
    reg [WIDTH-1:0] array [0:DEPTH-1];
    reg [WIDTH-1:0] macro_q;
    reg             fresh;

    integer i;
    always @(posedge clk)
        if (clk_en && we)
            for (i = 0; i < WORDS; i = i + 1)
                if (wmask[i])
                    array[waddr][72*i +: 72] <= codeword[72*i +: 72];

    // the compiled macro gives no defined data when it reads the row being written
    always @(posedge clk)
        if (clk_en) begin
            fresh <= re;
            if (re)
                macro_q <= (we && waddr == raddr) ? {WIDTH{1'bx}} : array[raddr];
        end

    secded72_read #(.WORDS(WORDS), .LATENCY(LATENCY)) decode (
        .clk        (clk),
        .clk_en     (clk_en),
        .fresh      (fresh),
        .codeword   (macro_q),
        .rdata      (rdata),
        .err_single (err_single),
        .err_double (err_double)
    );

endmodule
