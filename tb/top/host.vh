    localparam REG_ID          = 16'h0000;
    localparam REG_SCRATCH     = 16'h0004;
    localparam REG_STATUS      = 16'h0008;
    localparam REG_GATE_ENABLE = 16'h000C;
    localparam REG_ECC_INJECT  = 16'h0010;
    localparam REG_PORT_MAC_HI = 16'h0100;
    localparam REG_PORT_MAC_LO = 16'h0104;
    localparam REG_PORT_IP     = 16'h0108;
    localparam REG_QPC_EPSN    = 16'h0200;
    localparam REG_QPC_PORT    = 16'h0204;
    localparam REG_QPC_GO      = 16'h0208;
    localparam REG_MR_RKEY     = 16'h0300;
    localparam REG_MR_VA_LO    = 16'h0304;
    localparam REG_MR_VA_HI    = 16'h0308;
    localparam REG_MR_LENGTH   = 16'h030C;
    localparam REG_MR_PHYS     = 16'h0310;
    localparam REG_MR_ACCESS   = 16'h0314;
    localparam REG_MR_GO       = 16'h0318;
    localparam REG_CONN_MAC_HI = 16'h0400;
    localparam REG_CONN_MAC_LO = 16'h0404;
    localparam REG_CONN_IP     = 16'h0408;
    localparam REG_CONN_QPN    = 16'h040C;
    localparam REG_CONN_SPORT  = 16'h0410;
    localparam REG_CONN_GO     = 16'h0414;
    localparam REG_COUNTER     = 16'h0800;
    localparam REG_TRACE_CONTROL = 16'h0600;
    localparam REG_TRACE_START = 16'h0604;
    localparam REG_TRACE_COUNT = 16'h060C;
    localparam REG_TRACE_MASK_HEADER = 16'h0610;
    localparam REG_TRACE_MASK_RING = 16'h0614;
    localparam REG_TRACE_MASK_SCHEDULER = 16'h0618;
    localparam REG_TRACE_STATUS = 16'h0620;
    localparam REG_TRACE_POINTER = 16'h0624;

    localparam RESET_CORE  = 8'h01;
    localparam RESET_SDRAM = 8'h02;
    localparam RESET_TX    = 8'h04;

    localparam COUNTER_HEADERS   = 52;
    localparam COUNTER_SEQ_NAKS  = 57;
    localparam COUNTER_INVALID   = 59;
    localparam COUNTER_ACCESS    = 60;
    localparam COUNTER_ECC_SINGLE = 62;
    localparam COUNTER_ECC_DOUBLE = 63;
    localparam COUNTER_REWINDS   = 65;
    localparam COUNTER_OPERATIONAL = 67;
    localparam COUNTER_ATOMICS   = 72;

    // every host command goes through one agent process, so the FIFO model's
    // tasks have a single caller
    localparam HOST_WRITE        = 1;
    localparam HOST_READ         = 2;
    localparam HOST_MEM_WRITE    = 3;
    localparam HOST_MEM_READ     = 4;
    localparam HOST_RESET        = 5;
    localparam HOST_SYNC         = 6;
    localparam HOST_MEM_POST     = 7;
    localparam HOST_WRITE_STATUS = 8;

    event      host_go;
    event      host_done;
    integer    host_posted;
    integer    host_served;
    integer    host_kind;
    reg [31:0] host_address;
    reg [31:0] host_data;
    reg [31:0] host_result;
    reg [7:0]  host_status;

    initial begin
        host_posted = 0;
        host_served = 0;
    end

    always begin : host_agent
        if (host_posted == host_served)
            @(host_go);
        case (host_kind)
            HOST_WRITE: u_usb.reg_write_posted(host_address[15:0], host_data);
            HOST_READ: u_usb.reg_read(host_address[15:0], host_result);
            HOST_MEM_WRITE: u_usb.mem_write(host_address, host_data, host_status);
            HOST_MEM_READ: u_usb.mem_read(host_address, host_result, host_status);
            HOST_RESET: u_usb.soft_reset_posted(host_data[7:0]);
            HOST_SYNC: u_usb.sync;
            HOST_WRITE_STATUS: u_usb.reg_write_status(host_address[15:0], host_data, host_status);
            default: begin
                u_usb.mem_write_posted(host_address, host_data);
                host_result = u_usb.last_id;
            end
        endcase
        if (!quiet)
            $display("%0t: host command %0d address %h data %h result %h", $realtime, host_kind, host_address,
                     host_data, host_result);
        host_served = host_posted;
        -> host_done;
    end

    task host_call(input integer kind, input [31:0] address, input [31:0] data);
        begin
            host_kind = kind;
            host_address = address;
            host_data = data;
            host_posted = host_posted + 1;
            -> host_go;
            while (host_served != host_posted)
                @(host_done);
            // a step of time after each command, so that a long run of posted
            // writes does not pile up in one time slot
            #0.001;
        end
    endtask

    task reg_write_posted(input [15:0] address, input [31:0] value);
        host_call(HOST_WRITE, address, value);
    endtask

    task host_sync;
        host_call(HOST_SYNC, 0, 0);
    endtask

    task reg_write(input [15:0] address, input [31:0] value);
        begin
            host_call(HOST_WRITE, address, value);
            host_call(HOST_SYNC, 0, 0);
        end
    endtask

    // a register write whose reply carries 0 if it is in effect, 1 if not
    task reg_write_checked(input [15:0] address, input [31:0] value, output [7:0] status);
        begin
            host_call(HOST_WRITE_STATUS, address, value);
            status = host_status;
        end
    endtask

    task reg_read(input [15:0] address, output [31:0] value);
        begin
            host_call(HOST_READ, address, 0);
            value = host_result;
        end
    endtask

    task reset_posted(input [7:0] bits);
        host_call(HOST_RESET, 0, bits);
    endtask

    task reset_hold(input [7:0] bits);
        begin
            host_call(HOST_RESET, 0, bits);
            host_call(HOST_SYNC, 0, 0);
        end
    endtask


    // nothing is sent to the host port before the core leaves reset
    task host_wait_ready;
        reg [31:0] value;
        begin
            wait (core_running === 1'b1);
            #2000;
            reg_read(REG_ID, value);
            check(value == 32'h41524E31, "identification register");
            if (value != 32'h41524E31)
                if (fail_prints <= 40) $display("  ID read %h", value);
            reg_read(REG_STATUS, value);
            check(value[1:0] == 2'b11, "PLLs locked");
            pins_armed = 1'b1;
        end
    endtask

    task host_wait_links(input [3:0] ports);
        reg [31:0] value;
        integer tries;
        begin
            value = 32'd0;
            for (tries = 0; tries < 100 && (value[7:4] & ports) != ports; tries = tries + 1) begin
                reg_read(REG_STATUS, value);
                if ((value[7:4] & ports) != ports)
                    #1000;
            end
            check((value[7:4] & ports) == ports, "links up");
        end
    endtask

    task configure_ports;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                reg_write_posted(REG_PORT_MAC_HI + 16 * p, port_mac(p) >> 32);
                reg_write_posted(REG_PORT_MAC_LO + 16 * p, port_mac(p));
                reg_write_posted(REG_PORT_IP + 16 * p, port_ip(p));
            end
            host_sync;
        end
    endtask

    task configure_mr(input [7:0] index, input [31:0] rkey, input [63:0] va, input [31:0] length,
                      input [31:0] phys, input [1:0] access, input enable);
        begin
            reg_write_posted(REG_MR_RKEY, rkey);
            reg_write_posted(REG_MR_VA_LO, va[31:0]);
            reg_write_posted(REG_MR_VA_HI, va[63:32]);
            reg_write_posted(REG_MR_LENGTH, length);
            reg_write_posted(REG_MR_PHYS, phys);
            reg_write_posted(REG_MR_ACCESS, {30'd0, access});
            reg_write_posted(REG_MR_GO, {23'd0, enable, index});
        end
    endtask

    task configure_regions;
        begin
            configure_mr(READ_RKEY[7:0], READ_RKEY, READ_VA, READ_LENGTH, READ_PHYS, 2'b01, 1'b1);
            configure_mr(ATOMIC_RKEY[7:0], ATOMIC_RKEY, ATOMIC_VA, ATOMIC_LENGTH, ATOMIC_PHYS, 2'b11, 1'b1);
            host_sync;
        end
    endtask

    task configure_connection(input integer qp);
        begin
            reg_write_posted(REG_CONN_MAC_HI, conn_mac(qp) >> 32);
            reg_write_posted(REG_CONN_MAC_LO, conn_mac(qp));
            reg_write_posted(REG_CONN_IP, conn_ip(qp));
            reg_write_posted(REG_CONN_QPN, conn_qpn(qp));
            reg_write_posted(REG_CONN_SPORT, conn_sport(qp));
            reg_write_posted(REG_CONN_GO, qp);
        end
    endtask

    task host_qp_command(input integer qp, input [2:0] operation, input [23:0] psn);
        begin
            reg_write_posted(REG_QPC_EPSN, psn);
            reg_write_posted(REG_QPC_PORT, qp_port[qp]);
            reg_write_posted(REG_QPC_GO, {21'd0, operation, qp[7:0]});
        end
    endtask

    // rearm in the design first, then start the requester on the new PSN
    task host_rearm(input integer qp, input [23:0] psn);
        begin
            host_qp_command(qp, 3'd1, psn);
            host_sync;
            qp_start(qp, psn);
        end
    endtask

    task service_rearms;
        integer q;
        begin
            for (q = 0; q < QPS; q = q + 1)
                if (qp_rearm_wanted[q]) begin
                    qp_rearm_wanted[q] = 1'b0;
                    host_rearm(q, qp_npsn[q] + 24'h000100);
                end
        end
    endtask

    task read_counter(input integer index, output [31:0] value);
        reg_read(REG_COUNTER + 4 * index, value);
    endtask

    // host window write, known to the reference model
    task host_write(input [26:0] address, input [31:0] value);
        reg [7:0] status;
        begin
            host_call(HOST_MEM_WRITE, address, value);
            status = host_status;
            check(status == 8'h00, "host window write status");
            if (status == 8'h00)
                ref_write_word(address, value);
        end
    endtask

    task host_check(input [26:0] address);
        reg [31:0] value;
        reg [7:0] status;
        begin
            host_call(HOST_MEM_READ, address, 0);
            value = host_result;
            status = host_status;
            check(status == 8'h00 && value == ref_word(address), "host window read");
            if (status != 8'h00 || value != ref_word(address))
                if (fail_prints <= 40) $display("  address %h: %h status %h, expected %h, device holds %h", address, value, status,
                         ref_word(address), device_read(address));
        end
    endtask

    // whole configuration for a set of QPs, written without waiting on each reply
    task configure_all(input integer first_qp, input integer count, input integer stride);
        integer n;
        integer q;
        begin
            configure_ports;
            configure_regions;
            for (n = 0; n < count; n = n + 1) begin
                q = first_qp + n * stride;
                configure_connection(q);
                host_qp_command(q, 3'd1, qp_npsn[q]);
            end
            host_sync;
        end
    endtask

