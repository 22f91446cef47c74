module membridge_queue #(
    parameter WIDTH  = 22,
    parameter ADDR_W = 5
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             room,

    input  wire             fail,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire             head_failed,
    input  wire             pop
);
    localparam DEPTH = 1 << ADDR_W;

    reg [WIDTH-1:0] entries [0:DEPTH-1];
    reg [ADDR_W-1:0] write_ptr;
    reg [ADDR_W-1:0] read_ptr;
    reg [ADDR_W:0]   count;
    reg [ADDR_W:0]   failed_count;

    wire [ADDR_W:0] count_next = count + {{ADDR_W{1'b0}}, push} - {{ADDR_W{1'b0}}, pop};

    assign room        = ~count[ADDR_W];
    assign head_valid  = count != {(ADDR_W + 1){1'b0}};
    assign head_data   = entries[read_ptr];
    assign head_failed = failed_count != {(ADDR_W + 1){1'b0}};

    always @(posedge clk)
        if (push)
            entries[write_ptr] <= push_data;

    // while the far side is in reset every entry held is marked failed,
    // together with one pushed in that cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr    <= {ADDR_W{1'b0}};
            read_ptr     <= {ADDR_W{1'b0}};
            count        <= {(ADDR_W + 1){1'b0}};
            failed_count <= {(ADDR_W + 1){1'b0}};
        end else begin
            if (push)
                write_ptr <= write_ptr + {{(ADDR_W - 1){1'b0}}, 1'b1};
            if (pop)
                read_ptr <= read_ptr + {{(ADDR_W - 1){1'b0}}, 1'b1};
            count <= count_next;
            if (fail)
                failed_count <= count_next;
            else if (pop && head_failed)
                failed_count <= failed_count - {{ADDR_W{1'b0}}, 1'b1};
        end
    end

endmodule
