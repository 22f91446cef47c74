module rgmii_crc (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);
    function [31:0] step;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer i;
        begin
            step = crc;
            for (i = 0; i < 8; i = i + 1)
                step = (step >> 1) ^ ((step[0] ^ byte_in[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    assign crc_out = step(crc_in, data);
endmodule
