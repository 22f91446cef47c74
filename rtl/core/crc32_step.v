module crc32_step (
    input  wire [31:0] crc,
    input  wire [31:0] data,
    output reg  [31:0] next
);

    // reflected polynomial, first wire byte in data[31:24], bits of a byte lsb first
    integer i;
    reg [31:0] state;
    reg [7:0]  octet;

    always @* begin
        state = crc;
        for (i = 0; i < 32; i = i + 1) begin
            octet = data[31 - 8 * (i / 8) -: 8];
            if (state[0] ^ octet[i % 8])
                state = (state >> 1) ^ 32'hEDB88320;
            else
                state = state >> 1;
        end
        next = state;
    end

endmodule
