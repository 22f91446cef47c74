    reg [31:0] crc_table [0:255];

    initial begin : crc_init
        integer i;
        integer k;
        reg [31:0] c;
        for (i = 0; i < 256; i = i + 1) begin
            c = i;
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_table[i] = c;
        end
    end

    function [31:0] crc_step(input [31:0] crc, input [7:0] value);
        crc_step = (crc >> 8) ^ crc_table[crc[7:0] ^ value];
    endfunction

    function [31:0] next_random(input [31:0] state);
        reg [31:0] s;
        begin
            s = state;
            s = s ^ (s << 13);
            s = s ^ (s >> 17);
            s = s ^ (s << 5);
            next_random = s;
        end
    endfunction

    // addresses and identities
    function [47:0] port_mac(input integer port);
        port_mac = 48'h0241_524E_0000 + port * 16 + 1;
    endfunction

    function [31:0] port_ip(input integer port);
        port_ip = 32'hC0A8_0001 + port * 256;
    endfunction

    function [47:0] conn_mac(input integer qp);
        conn_mac = 48'h0200_5E10_0000 + qp * 3;
    endfunction

    function [31:0] conn_ip(input integer qp);
        conn_ip = 32'h0A00_0000 + (qp % 4) * 65536 + qp;
    endfunction

    function [23:0] conn_qpn(input integer qp);
        conn_qpn = 24'h001000 + qp * 7;
    endfunction

    function [15:0] conn_sport(input integer qp);
        conn_sport = 16'hC000 + qp;
    endfunction

    function [15:0] request_sport(input integer qp);
        request_sport = 16'hD000 + qp;
    endfunction

    // frame under construction and frame under check
    reg [7:0] frame [0:2047];
    integer   frame_length;
    reg [7:0] rx_frame [0:2047];
    integer   rx_length;

    task put16(input integer offset, input [15:0] value);
        begin
            frame[offset] = value[15:8];
            frame[offset + 1] = value[7:0];
        end
    endtask

    task put32(input integer offset, input [31:0] value);
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    task put64(input integer offset, input [63:0] value);
        begin
            put32(offset, value[63:32]);
            put32(offset + 4, value[31:0]);
        end
    endtask

    function [15:0] get16(input integer offset);
        get16 = {rx_frame[offset], rx_frame[offset + 1]};
    endfunction

    function [31:0] get32(input integer offset);
        get32 = {rx_frame[offset], rx_frame[offset + 1], rx_frame[offset + 2], rx_frame[offset + 3]};
    endfunction

    function [63:0] get64(input integer offset);
        get64 = {get32(offset), get32(offset + 4)};
    endfunction

    function [47:0] get48(input integer offset);
        get48 = {get16(offset), get32(offset + 2)};
    endfunction

    // the ICRC masks the variant fields with ones
    function [7:0] icrc_byte(input integer offset, input [7:0] value);
        if (offset == 15 || offset == 22 || offset == 24 || offset == 25 ||
            offset == 40 || offset == 41 || offset == 46)
            icrc_byte = 8'hFF;
        else
            icrc_byte = value;
    endfunction

    reg break_icrc;
    reg bad_icrc_next;

    task frame_icrc(input integer end_offset, output [31:0] icrc);
        integer n;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (n = 0; n < 8; n = n + 1)
                crc = crc_step(crc, 8'hFF);
            for (n = 14; n < end_offset; n = n + 1)
                crc = crc_step(crc, icrc_byte(n, frame[n]));
            icrc = ~crc;
            if (bad_icrc_next) begin
                icrc = icrc ^ 32'h0000_8000;
                bad_icrc_next = 1'b0;
            end
        end
    endtask

    task rx_icrc(input integer end_offset, output [31:0] icrc);
        integer n;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (n = 0; n < 8; n = n + 1)
                crc = crc_step(crc, 8'hFF);
            for (n = 14; n < end_offset; n = n + 1)
                crc = crc_step(crc, icrc_byte(n, rx_frame[n]));
            icrc = ~crc ^ (break_icrc ? 32'h0000_0001 : 32'h0);
        end
    endtask

    function [15:0] ip_checksum_of(input [159:0] header);
        integer n;
        reg [31:0] sum;
        begin
            sum = 0;
            for (n = 0; n < 10; n = n + 1)
                sum = sum + header[16 * n +: 16];
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            ip_checksum_of = ~sum[15:0];
        end
    endfunction

    // request frame: Ethernet, IPv4, UDP, BTH, extension, ICRC
    task build_request(input integer qp, input integer port, input [7:0] opcode, input [23:0] psn,
                       input [63:0] va, input [31:0] rkey, input [31:0] length,
                       input [63:0] swap, input [63:0] compare);
        integer extension;
        integer n;
        reg [159:0] header;
        reg [31:0] icrc;
        begin
            extension = (opcode == 8'h0C) ? 16 : 28;
            frame_length = 14 + 20 + 8 + 12 + extension + 4;
            put32(0, port_mac(port) >> 16);
            put16(4, port_mac(port));
            put32(6, conn_mac(qp) >> 16);
            put16(10, conn_mac(qp));
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, frame_length - 14);
            put16(18, 16'h0000);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, conn_ip(qp));
            put32(30, port_ip(port));
            for (n = 0; n < 20; n = n + 1)
                header[159 - 8 * n -: 8] = frame[14 + n];
            put16(24, ip_checksum_of(header));
            put16(34, request_sport(qp));
            put16(36, 16'd4791);
            put16(38, frame_length - 34);
            put16(40, 16'h0000);
            frame[42] = opcode;
            frame[43] = 8'h00;
            put16(44, 16'hFFFF);
            frame[46] = 8'h00;
            frame[47] = 8'h00;
            put16(48, qp);
            frame[50] = 8'h00;
            frame[51] = psn[23:16];
            put16(52, psn[15:0]);
            put64(54, va);
            put32(62, rkey);
            if (opcode == 8'h0C) begin
                put32(66, length);
            end else begin
                put64(66, swap);
                put64(74, compare);
            end
            frame_icrc(frame_length - 4, icrc);
            frame[frame_length - 4] = icrc[7:0];
            frame[frame_length - 3] = icrc[15:8];
            frame[frame_length - 2] = icrc[23:16];
            frame[frame_length - 1] = icrc[31:24];
        end
    endtask
