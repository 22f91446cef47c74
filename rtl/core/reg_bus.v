`include "arouca_defs.vh"

module reg_bus #(
    parameter COUNTERS  = 96,
    parameter ECC_WORDS = 7
) (
    input  wire                   clk,
    input  wire                   clk_en,
    input  wire                   rst_n,

    input  wire                   req_valid,
    output wire                   req_ready,
    input  wire                   req_write,
    input  wire [15:0]            req_addr,
    input  wire [31:0]            req_wdata,
    output wire                   rsp_valid,
    output wire [31:0]            rsp_rdata,

    output wire [4*48-1:0]        port_mac,
    output wire [4*32-1:0]        port_ip,
    output wire [9:0]             gate_enable,
    output wire [7:0]             inject_single,
    output wire [7:0]             inject_double,
    input  wire [31:0]            status,
    input  wire [32*COUNTERS-1:0] counters,
    input  wire [32*ECC_WORDS-1:0] ecc_counters,

    output wire                   qpc_valid,
    input  wire                   qpc_ready,
    input  wire                   qpc_refused,
    output wire [2:0]             qpc_op,
    output wire [7:0]             qpc_qp,
    output wire [2:0]             qpc_op_next,
    output wire [7:0]             qpc_qp_next,
    output wire [23:0]            qpc_epsn,
    output wire [1:0]             qpc_port,

    output wire                   mrw_valid,
    input  wire                   mrw_ready,
    input  wire                   mrw_refused,
    output wire [7:0]             mrw_index,
    output wire                   mrw_enable,
    output wire [31:0]            mrw_rkey,
    output wire [63:0]            mrw_va,
    output wire [31:0]            mrw_length,
    output wire [31:0]            mrw_phys,
    output wire [1:0]             mrw_access,

    output wire                   conw_valid,
    input  wire                   conw_ready,
    output wire [7:0]             conw_qp,
    output wire [47:0]            conw_mac,
    output wire [31:0]            conw_ip,
    output wire [23:0]            conw_qpn,
    output wire [15:0]            conw_sport,

    output wire                   mdc,
    output wire                   mdio_out,
    output wire                   mdio_oe,
    input  wire                   mdio_in,
    output wire [3:0]             phy_reset_n,

    output wire [255:0]           trace_config,
    input  wire [63:0]            trace_status,

    output wire [14:0]            aging_timeout
);

    localparam [31:0] ID_VALUE = 32'h41524E31;

    // word addresses (byte address / 4)
    localparam [13:0] A_ID          = 14'h000;
    localparam [13:0] A_SCRATCH     = 14'h001;
    localparam [13:0] A_STATUS      = 14'h002;
    localparam [13:0] A_GATE        = 14'h003;
    localparam [13:0] A_INJECT      = 14'h004;
    localparam [13:0] A_QPC_EPSN    = 14'h080;
    localparam [13:0] A_QPC_PORT    = 14'h081;
    localparam [13:0] A_QPC_GO      = 14'h082;
    localparam [13:0] A_MR_RKEY     = 14'h0C0;
    localparam [13:0] A_MR_VA_LO    = 14'h0C1;
    localparam [13:0] A_MR_VA_HI    = 14'h0C2;
    localparam [13:0] A_MR_LENGTH   = 14'h0C3;
    localparam [13:0] A_MR_PHYS     = 14'h0C4;
    localparam [13:0] A_MR_ACCESS   = 14'h0C5;
    localparam [13:0] A_MR_GO       = 14'h0C6;
    localparam [13:0] A_CONN_MAC_HI = 14'h100;
    localparam [13:0] A_CONN_MAC_LO = 14'h101;
    localparam [13:0] A_CONN_IP     = 14'h102;
    localparam [13:0] A_CONN_QPN    = 14'h103;
    localparam [13:0] A_CONN_SPORT  = 14'h104;
    localparam [13:0] A_CONN_GO     = 14'h105;
    localparam [13:0] A_MDIO_CMD    = 14'h140;
    localparam [13:0] A_MDIO_STATUS = 14'h141;
    localparam [13:0] A_PHY_RESET   = 14'h142;
    localparam [13:0] A_TRACE_STAT0 = 14'h188;
    localparam [13:0] A_TRACE_STAT1 = 14'h189;
    localparam [13:0] A_AGING       = 14'h1C0;

    // defined bits of the trace configuration words, 0x061C down to 0x0600
    localparam [255:0] TRACE_BITS = {32'h0000_01FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                     32'hFFFF_FFFF, 32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_000F};

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_EXEC = 3'd1;
    localparam [2:0] S_GO   = 3'd2;
    localparam [2:0] S_MDIO = 3'd3;
    localparam [2:0] S_DONE = 3'd4;
    localparam [2:0] S_READ = 3'd5;

    reg  [2:0]  state;
    reg         write_op;
    reg  [13:0] word;
    reg  [31:0] wdata;
    reg         reply;
    reg  [31:0] reply_data;

    // one-hot counter select, decoded as the request is taken to keep the
    // wide read mux a plain and-or tree
    reg  [COUNTERS-1:0] counter_select;

    // register file
    reg  [31:0]  scratch;
    reg  [9:0]   gate;
    reg  [15:0]  inject;
    reg  [191:0] mac;
    reg  [127:0] ip;
    reg  [23:0]  qpc_epsn_r;
    reg  [1:0]   qpc_port_r;
    reg  [31:0]  mr_rkey;
    reg  [63:0]  mr_va;
    reg  [31:0]  mr_length;
    reg  [31:0]  mr_phys;
    reg  [1:0]   mr_access;
    reg  [47:0]  conn_mac;
    reg  [31:0]  conn_ip;
    reg  [23:0]  conn_qpn;
    reg  [15:0]  conn_sport;
    reg  [3:0]   phy_reset;
    reg  [255:0] trace;
    reg  [14:0]  aging;

    // command ports
    reg          qpc_go;
    reg  [2:0]   qpc_op_r;
    reg  [7:0]   qpc_qp_r;
    reg          mrw_go;
    reg  [7:0]   mrw_index_r;
    reg          mrw_enable_r;
    reg          conw_go;
    reg  [7:0]   conw_qp_r;

    // mdio
    reg          mdio_start;
    wire         mdio_busy;
    wire [15:0]  mdio_rdata;

    mdio_master u_mdio (
        .clk(clk), .clk_en(clk_en), .rst_n(rst_n),
        .start(mdio_start), .read(wdata[10]), .phy(wdata[9:5]), .register(wdata[4:0]),
        .wdata(wdata[31:16]), .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
    );

    // read data
    wire in_port_block = word[13:4] == 10'h004 && word[1:0] != 2'd3;
    wire in_trace_cfg  = word[13:3] == 11'h030;
    localparam [3:0] ECC_LIMIT = ECC_WORDS;
    wire in_ecc_block  = word[13:3] == 11'h050 && {1'b0, word[2:0]} < ECC_LIMIT;

    integer    counter;
    integer    part;
    integer    select;

    // counters are read through a register per group of eight, so the wide
    // and-or tree is split next to the units that own the counters
    localparam GROUPS = (COUNTERS + 7) / 8;

    reg [32*GROUPS-1:0] group_next;
    reg [32*GROUPS-1:0] group_value;

    always @(*) begin
        group_next = {32*GROUPS{1'b0}};
        for (counter = 0; counter < COUNTERS; counter = counter + 1)
            group_next[32*(counter/8) +: 32] = group_next[32*(counter/8) +: 32] | (counters[32*counter +: 32] & {32{counter_select[counter]}});
    end

    always @(posedge clk)
        if (clk_en)
            group_value <= group_next;

    // ecc counts at 0x0A00, registered like the counter groups
    wire [32*8-1:0]  ecc_block = {{(32*(8-ECC_WORDS)){1'b0}}, ecc_counters};
    reg  [31:0]      ecc_value;

    always @(posedge clk)
        if (clk_en)
            ecc_value <= in_ecc_block ? ecc_block[32*word[2:0] +: 32] : 32'd0;

    reg [31:0] read_value;

    always @(*) begin
        read_value = ecc_value;
        for (part = 0; part < GROUPS; part = part + 1)
            read_value = read_value | group_value[32*part +: 32];
        for (part = 0; part < 8; part = part + 1)
            if (in_trace_cfg && word[2:0] == part[2:0])
                read_value = read_value | trace[32*part +: 32];
        for (part = 0; part < 4; part = part + 1)
            if (in_port_block && word[3:2] == part[1:0])
                case (word[1:0])
                    2'd0:    read_value = read_value | {16'd0, mac[48*part+32 +: 16]};
                    2'd1:    read_value = read_value | mac[48*part +: 32];
                    default: read_value = read_value | ip[32*part +: 32];
                endcase
        case (word)
            A_ID:          read_value = read_value | ID_VALUE;
            A_SCRATCH:     read_value = read_value | scratch;
            A_STATUS:      read_value = read_value | status;
            A_GATE:        read_value = read_value | {22'd0, gate};
            A_INJECT:      read_value = read_value | {16'd0, inject};
            A_QPC_EPSN:    read_value = read_value | {8'd0, qpc_epsn_r};
            A_QPC_PORT:    read_value = read_value | {30'd0, qpc_port_r};
            A_MR_RKEY:     read_value = read_value | mr_rkey;
            A_MR_VA_LO:    read_value = read_value | mr_va[31:0];
            A_MR_VA_HI:    read_value = read_value | mr_va[63:32];
            A_MR_LENGTH:   read_value = read_value | mr_length;
            A_MR_PHYS:     read_value = read_value | mr_phys;
            A_MR_ACCESS:   read_value = read_value | {30'd0, mr_access};
            A_CONN_MAC_HI: read_value = read_value | {16'd0, conn_mac[47:32]};
            A_CONN_MAC_LO: read_value = read_value | conn_mac[31:0];
            A_CONN_IP:     read_value = read_value | conn_ip;
            A_CONN_QPN:    read_value = read_value | {8'd0, conn_qpn};
            A_CONN_SPORT:  read_value = read_value | {16'd0, conn_sport};
            A_MDIO_STATUS: read_value = read_value | {mdio_rdata, 15'd0, mdio_busy};
            A_PHY_RESET:   read_value = read_value | {28'd0, phy_reset};
            A_TRACE_STAT0: read_value = read_value | trace_status[31:0];
            A_TRACE_STAT1: read_value = read_value | trace_status[63:32];
            A_AGING:       read_value = read_value | {17'd0, aging};
            default:       ;
        endcase
    end

    // request sequencing
    wire go_done = (qpc_go & qpc_ready) | (mrw_go & mrw_ready) | (conw_go & conw_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= S_IDLE;
            write_op   <= 1'b0;
            word       <= 14'd0;
            wdata      <= 32'd0;
            reply      <= 1'b0;
            reply_data <= 32'd0;
            qpc_go     <= 1'b0;
            mrw_go     <= 1'b0;
            conw_go    <= 1'b0;
            mdio_start <= 1'b0;
            counter_select <= {COUNTERS{1'b0}};
        end else if (clk_en) begin
            reply      <= 1'b0;
            mdio_start <= 1'b0;
            case (state)
                S_IDLE:
                    if (req_valid) begin
                        for (select = 0; select < COUNTERS; select = select + 1)
                            counter_select[select] <= req_addr[15:9] == 7'h04 && req_addr[8:2] == select[6:0];
                        write_op <= req_write;
                        word     <= req_addr[15:2];
                        wdata    <= req_wdata;
                        state    <= S_EXEC;
                    end
                S_EXEC:
                    if (!write_op) begin
                        state <= S_READ;
                    end else begin
                        reply_data <= 32'd0;
                        case (word)
                            A_QPC_GO:   begin qpc_go  <= 1'b1; state <= S_GO; end
                            A_MR_GO:    begin mrw_go  <= 1'b1; state <= S_GO; end
                            A_CONN_GO:  begin conw_go <= 1'b1; state <= S_GO; end
                            A_MDIO_CMD: state <= S_MDIO;
                            default:    begin reply <= 1'b1; state <= S_DONE; end
                        endcase
                    end
                // bit 0 of a write's reply data is its status
                S_GO:
                    if (go_done) begin
                        qpc_go     <= 1'b0;
                        mrw_go     <= 1'b0;
                        conw_go    <= 1'b0;
                        reply      <= 1'b1;
                        reply_data <= {31'd0, (qpc_go && qpc_refused) || (mrw_go && mrw_refused)};
                        state      <= S_DONE;
                    end
                S_READ: begin
                    reply_data <= read_value;
                    reply      <= 1'b1;
                    state      <= S_DONE;
                end
                S_MDIO:
                    if (!mdio_busy && !mdio_start) begin
                        mdio_start <= 1'b1;
                        reply      <= 1'b1;
                        state      <= S_DONE;
                    end
                default:
                    state <= S_IDLE;
            endcase
        end
    end

    // register writes
    wire writing = clk_en && state == S_EXEC && write_op;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_port_regs
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mac[48*g +: 48] <= 48'd0;
                    ip[32*g +: 32]  <= 32'd0;
                end else if (writing && in_port_block && word[3:2] == g) begin
                    case (word[1:0])
                        2'd0:    mac[48*g+32 +: 16] <= wdata[15:0];
                        2'd1:    mac[48*g +: 32]    <= wdata;
                        default: ip[32*g +: 32]     <= wdata;
                    endcase
                end
            end
        end

        for (g = 0; g < 8; g = g + 1) begin : g_trace_regs
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    trace[32*g +: 32] <= 32'd0;
                else if (writing && in_trace_cfg && word[2:0] == g)
                    trace[32*g +: 32] <= wdata & TRACE_BITS[32*g +: 32];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch      <= 32'd0;
            gate         <= 10'h3FF;
            inject       <= 16'd0;
            qpc_epsn_r   <= 24'd0;
            qpc_port_r   <= 2'd0;
            mr_rkey      <= 32'd0;
            mr_va        <= 64'd0;
            mr_length    <= 32'd0;
            mr_phys      <= 32'd0;
            mr_access    <= 2'd0;
            conn_mac     <= 48'd0;
            conn_ip      <= 32'd0;
            conn_qpn     <= 24'd0;
            conn_sport   <= 16'd0;
            phy_reset    <= 4'd0;
            qpc_op_r     <= 3'd0;
            qpc_qp_r     <= 8'd0;
            mrw_index_r  <= 8'd0;
            mrw_enable_r <= 1'b0;
            conw_qp_r    <= 8'd0;
            aging        <= 15'd0;
        end else if (writing) begin
            case (word)
                A_SCRATCH:     scratch      <= wdata;
                A_GATE:        gate         <= wdata[9:0];
                A_INJECT:      inject       <= wdata[15:0];
                A_QPC_EPSN:    qpc_epsn_r   <= wdata[23:0];
                A_QPC_PORT:    qpc_port_r   <= wdata[1:0];
                A_QPC_GO:      begin
                                   qpc_qp_r <= wdata[7:0];
                                   qpc_op_r <= wdata[10:8];
                               end
                A_MR_RKEY:     mr_rkey      <= wdata;
                A_MR_VA_LO:    mr_va[31:0]  <= wdata;
                A_MR_VA_HI:    mr_va[63:32] <= wdata;
                A_MR_LENGTH:   mr_length    <= wdata;
                A_MR_PHYS:     mr_phys      <= wdata;
                A_MR_ACCESS:   mr_access    <= wdata[1:0];
                A_MR_GO:       begin
                                   mrw_index_r  <= wdata[7:0];
                                   mrw_enable_r <= wdata[8];
                               end
                A_CONN_MAC_HI: conn_mac[47:32] <= wdata[15:0];
                A_CONN_MAC_LO: conn_mac[31:0]  <= wdata;
                A_CONN_IP:     conn_ip      <= wdata;
                A_CONN_QPN:    conn_qpn     <= wdata[23:0];
                A_CONN_SPORT:  conn_sport   <= wdata[15:0];
                A_CONN_GO:     conw_qp_r    <= wdata[7:0];
                A_PHY_RESET:   phy_reset    <= wdata[3:0];
                A_AGING:       aging        <= wdata[14:0];
                default:       ;
            endcase
        end
    end

    assign req_ready = state == S_IDLE;
    assign rsp_valid = reply;
    assign rsp_rdata = reply_data;

    assign port_mac      = mac;
    assign port_ip       = ip;
    assign gate_enable   = gate;
    assign inject_single = inject[7:0];
    assign inject_double = inject[15:8];

    assign qpc_valid = qpc_go;
    assign qpc_op    = qpc_op_r;
    assign qpc_qp    = qpc_qp_r;

    // the command's qp and op as they will stand after this edge, for the
    // validator's checks taken a cycle ahead
    wire qpc_load = writing && word == A_QPC_GO;
    assign qpc_op_next = qpc_load ? wdata[10:8] : qpc_op_r;
    assign qpc_qp_next = qpc_load ? wdata[7:0] : qpc_qp_r;
    assign qpc_epsn  = qpc_epsn_r;
    assign qpc_port  = qpc_port_r;

    assign mrw_valid  = mrw_go;
    assign mrw_index  = mrw_index_r;
    assign mrw_enable = mrw_enable_r;
    assign mrw_rkey   = mr_rkey;
    assign mrw_va     = mr_va;
    assign mrw_length = mr_length;
    assign mrw_phys   = mr_phys;
    assign mrw_access = mr_access;

    assign conw_valid = conw_go;
    assign conw_qp    = conw_qp_r;
    assign conw_mac   = conn_mac;
    assign conw_ip    = conn_ip;
    assign conw_qpn   = conn_qpn;
    assign conw_sport = conn_sport;

    assign phy_reset_n  = ~phy_reset;
    assign trace_config = trace;
    assign aging_timeout = aging;

endmodule
