module mdio_master #(
    parameter HALF_PERIOD = 6
) (
    input  wire        clk,
    input  wire        clk_en,
    input  wire        rst_n,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] wdata,
    output wire        busy,
    output wire [15:0] rdata,

    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in
);

    localparam COUNT_W = $clog2(HALF_PERIOD);

    reg               active;
    reg [COUNT_W-1:0] count;
    reg               clock_level;
    reg [5:0]         bit_index;
    reg [63:0]        frame;
    reg               reading;
    reg               drive;
    reg [15:0]        captured;

    wire half_done = count == HALF_PERIOD - 1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            count       <= {COUNT_W{1'b0}};
            clock_level <= 1'b0;
            bit_index   <= 6'd0;
            frame       <= 64'd0;
            reading     <= 1'b0;
            drive       <= 1'b0;
            captured    <= 16'd0;
        end else if (clk_en) begin
            if (!active) begin
                if (start) begin
                    // preamble, start, opcode, addresses, turnaround, data
                    frame       <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                                    read ? 2'b11 : 2'b10, read ? 16'hFFFF : wdata};
                    reading     <= read;
                    active      <= 1'b1;
                    drive       <= 1'b1;
                    bit_index   <= 6'd0;
                    count       <= {COUNT_W{1'b0}};
                    clock_level <= 1'b0;
                end
            end else if (half_done) begin
                count <= {COUNT_W{1'b0}};
                if (!clock_level) begin
                    // rising edge: the phy samples, and read data is taken
                    clock_level <= 1'b1;
                    if (reading && bit_index >= 6'd48)
                        captured <= {captured[14:0], mdio_in};
                end else begin
                    // falling edge: next bit
                    clock_level <= 1'b0;
                    if (bit_index == 6'd63) begin
                        active <= 1'b0;
                        drive  <= 1'b0;
                    end else begin
                        bit_index <= bit_index + 6'd1;
                        frame     <= {frame[62:0], 1'b1};
                        if (reading && bit_index == 6'd45)
                            drive <= 1'b0;
                    end
                end
            end else begin
                count <= count + 1'b1;
            end
        end
    end

    assign busy     = active;
    assign rdata    = captured;
    assign mdc      = clock_level;
    assign mdio_out = frame[63];
    assign mdio_oe  = drive;

endmodule
