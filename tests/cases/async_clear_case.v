// Registers named split_ take the other domain's reset through logic and
// must be reported. Every other register is a structure that must pass.
module async_clear_case (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       button_n,
    input  wire       soft_b,
    input  wire       push,
    input  wire [1:0] addr,
    input  wire [7:0] data,
    output wire [3:0] split_out,
    output wire [7:0] split_read,
    output wire [3:0] retimed_out,
    output wire [3:0] decided_out,
    output wire [3:0] synced_out,
    output wire [3:0] own_out,
    output wire [3:0] reset_out,
    output wire [7:0] forced_out
);
    wire rst_a_n;
    wire rst_b_n;
    wire both_a_n;

    // domain resets
    reset_sync reset_a (.clk(clk_a), .arst_n(button_n), .rst_n(rst_a_n));
    reset_sync reset_b (.clk(clk_b), .arst_n(button_n & ~soft_b), .rst_n(rst_b_n));

    // both resets seen in domain a, asserted asynchronously by either
    reset_sync both_a (.clk(clk_a), .arst_n(rst_a_n & rst_b_n), .rst_n(both_a_n));

    reg run_a;

    always @(posedge clk_a or negedge both_a_n)
        if (!both_a_n)
            run_a <= 1'b0;
        else
            run_a <= 1'b1;

    // run flag straight into an enable and a memory write
    reg [3:0] split_count;
    reg [7:0] split_mem [0:3];

    always @(posedge clk_a) begin
        if (push & run_a)
            split_count <= split_count + 1'b1;
        if (push & run_a)
            split_mem[addr] <= data;
    end

    assign split_out  = split_count;
    assign split_read = split_mem[addr];

    // run flag registered once more
    reg       run_retimed;
    reg [3:0] retimed_count;

    always @(posedge clk_a) begin
        run_retimed <= run_a;
        if (push & run_retimed)
            retimed_count <= retimed_count + 1'b1;
    end

    assign retimed_out = retimed_count;

    // next state of the flag decided in one register
    reg       run_decided;
    reg [3:0] decided_count;

    always @(posedge clk_a) begin
        run_decided <= run_a || push;
        if (push & run_decided)
            decided_count <= decided_count + 1'b1;
    end

    assign decided_out = decided_count;

    // combined reset used synchronously
    reg       run_synced;
    reg [3:0] synced_count;

    always @(posedge clk_a) begin
        if (!both_a_n)
            run_synced <= 1'b0;
        else
            run_synced <= 1'b1;
        if (push & run_synced)
            synced_count <= synced_count + 1'b1;
    end

    assign synced_out = synced_count;

    // flag cleared by its own domain's reset
    reg       run_own;
    reg [3:0] own_count;

    always @(posedge clk_a or negedge rst_a_n)
        if (!rst_a_n)
            run_own <= 1'b0;
        else
            run_own <= 1'b1;

    always @(posedge clk_a)
        if (push & run_own)
            own_count <= own_count + 1'b1;

    assign own_out = own_count;

    // register with a reset of its own
    reg [3:0] reset_count;

    always @(posedge clk_a or negedge rst_a_n)
        if (!rst_a_n)
            reset_count <= 4'd0;
        else if (push & run_a)
            reset_count <= reset_count + 1'b1;

    assign reset_out = reset_count;

    // register forced to zero while the flag is low
    reg [7:0] forced_data;

    always @(posedge clk_a)
        if (!run_a)
            forced_data <= 8'd0;
        else if (push)
            forced_data <= data;

    assign forced_out = forced_data;
endmodule
