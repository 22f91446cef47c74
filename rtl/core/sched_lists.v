module sched_lists (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [1:0]  push_port,
    input  wire [7:0]  push_qp,

    input  wire        pop_valid,
    input  wire [1:0]  pop_port,

    output wire [31:0] heads,
    output wire [3:0]  ready,
    output wire [3:0]  empty,

    output wire        err_single,
    output wire        err_double
);

    reg  [7:0] head    [0:3];
    reg  [7:0] tail    [0:3];
    reg  [8:0] count   [0:3];
    reg  [3:0] pending;
    reg  [1:0] read_port_1;
    reg  [1:0] read_port_2;
    reg        read_valid_1;
    reg        read_valid_2;

    wire [63:0] next_rdata;
    wire        next_single;
    wire        next_double;

    genvar g;

    function majority;
        input a, b, c, d, e;
        majority = (a & b & (c | d | e)) | (a & c & (d | e)) | (a & d & e)
                 | (b & c & (d | e)) | (b & d & e) | (c & d & e);
    endfunction
    generate
        for (g = 0; g < 4; g = g + 1) begin : port_view
            assign heads[8*g +: 8] = head[g];
            assign ready[g]        = (count[g] != 9'd0) && !pending[g];
            assign empty[g]        = count[g] == 9'd0;
        end
    endgenerate

    // links
    wire       pop_reads   = pop_valid && (count[pop_port] >= 9'd2);
    wire       push_links  = push_valid &&
                             ((count[push_port] - {8'd0, pop_valid && (pop_port == push_port)}) != 9'd0);

    // a pop and a link write never meet on one row: the link goes to the
    // tail, which differs from the popped head whenever the pop reads.
    // The link is stored five times and read as the bitwise majority, so
    // a double error, which changes at most two copies of a bit, never
    // loses the rest of the list.
    sram_ecc #(
        .DEPTH   (256),
        .WORDS   (1),
        .LATENCY (2),
        .ADDR_W  (8)
    ) u_next (
        .clk           (clk),
        .clk_en        (1'b1),
        .we            (push_links),
        .wmask         (1'b1),
        .waddr         (tail[push_port]),
        .wdata         ({24'd0, {5{push_qp}}}),
        .inject_single (1'b0),
        .inject_double (1'b0),
        .re            (pop_reads),
        .raddr         (head[pop_port]),
        .rdata         (next_rdata),
        .err_single    (next_single),
        .err_double    (next_double)
    );

    reg [7:0] next_qp;
    integer   bit_index;
    always @* begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            next_qp[bit_index] = majority(next_rdata[bit_index],      next_rdata[8 + bit_index],
                                          next_rdata[16 + bit_index], next_rdata[24 + bit_index],
                                          next_rdata[32 + bit_index]);
    end

    assign err_single = read_valid_2 && next_single;
    assign err_double = read_valid_2 && next_double;

    integer p;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 4'b0000;
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_port_1  <= 2'd0;
            read_port_2  <= 2'd0;
            for (p = 0; p < 4; p = p + 1) begin
                head[p]  <= 8'd0;
                tail[p]  <= 8'd0;
                count[p] <= 9'd0;
            end
        end else begin
            read_valid_1 <= pop_reads;
            read_port_1  <= pop_port;
            read_valid_2 <= read_valid_1;
            read_port_2  <= read_port_1;

            if (pop_reads)
                pending[pop_port] <= 1'b1;
            if (read_valid_2) begin
                pending[read_port_2] <= 1'b0;
                head[read_port_2]    <= next_qp;
            end

            for (p = 0; p < 4; p = p + 1)
                count[p] <= count[p]
                            + {8'd0, push_valid && (push_port == p[1:0])}
                            - {8'd0, pop_valid && (pop_port == p[1:0])};

            if (push_valid) begin
                tail[push_port] <= push_qp;
                if (!push_links)
                    head[push_port] <= push_qp;
            end
        end
    end

`ifndef SYNTHESIS
    // simulation checks, counted so that a testbench can fail on them
    integer assert_count = 0;

    task report;
        input [8*64-1:0] text;
        begin
            $display("%t sched_lists: %0s", $time, text);
            assert_count = assert_count + 1;
        end
    endtask

    always @(posedge clk or negedge rst_n)
        if (rst_n && pop_valid && !ready[pop_port])
            report("pop without a head");
`endif

endmodule
