module ecc_counter #(
    parameter SOURCES = 1
) (
    input  wire               clk,
    input  wire               clk_en,
    input  wire               rst_n,
    input  wire [SOURCES-1:0] single,
    input  wire [SOURCES-1:0] double,
    output wire [31:0]        count
);

    // the events are registered before the sum, so the decoder's flags end
    // at a flop and the carry chain starts from one
    reg [SOURCES-1:0] seen_single;
    reg [SOURCES-1:0] seen_double;
    reg [15:0]        corrected;
    reg [15:0]        uncorrectable;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            seen_single <= {SOURCES{1'b0}};
            seen_double <= {SOURCES{1'b0}};
        end else if (clk_en) begin
            seen_single <= single & ~double;
            seen_double <= double;
        end

    generate
        if (SOURCES == 1) begin : one
            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    corrected     <= 16'd0;
                    uncorrectable <= 16'd0;
                end else if (clk_en) begin
                    if (seen_single[0] && corrected != 16'hFFFF)
                        corrected <= corrected + 16'd1;
                    if (seen_double[0] && uncorrectable != 16'hFFFF)
                        uncorrectable <= uncorrectable + 16'd1;
                end
        end else begin : several
            reg [3:0] single_total;
            reg [3:0] double_total;
            integer   s;

            always @(*) begin
                single_total = 4'd0;
                double_total = 4'd0;
                for (s = 0; s < SOURCES; s = s + 1) begin
                    single_total = single_total + {3'd0, seen_single[s]};
                    double_total = double_total + {3'd0, seen_double[s]};
                end
            end

            wire [16:0] corrected_next     = {1'b0, corrected} + {13'd0, single_total};
            wire [16:0] uncorrectable_next = {1'b0, uncorrectable} + {13'd0, double_total};

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    corrected     <= 16'd0;
                    uncorrectable <= 16'd0;
                end else if (clk_en) begin
                    corrected     <= corrected_next[16] ? 16'hFFFF : corrected_next[15:0];
                    uncorrectable <= uncorrectable_next[16] ? 16'hFFFF : uncorrectable_next[15:0];
                end
        end
    endgenerate

    assign count = {uncorrectable, corrected};

endmodule
