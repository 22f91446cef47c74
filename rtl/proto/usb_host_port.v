module usb_host_port (
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire [7:0]  ft_data_in,
    output wire [7:0]  ft_data_out,
    output wire        ft_data_oe,
    input  wire        ft_rxf_n,
    input  wire        ft_txe_n,
    output wire        ft_rd_n,
    output wire        ft_wr_n,
    output wire        ft_oe_n,
    output wire        ft_siwu_n,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        reg_clk,
    input  wire        reg_clk_en,
    input  wire        reg_phase,

    output wire        reg_req_valid,
    input  wire        reg_req_ready,
    output wire        reg_req_write,
    output wire [15:0] reg_req_addr,
    output wire [31:0] reg_req_wdata,
    input  wire        reg_rsp_valid,
    input  wire [31:0] reg_rsp_rdata,

    output wire        mw_valid,
    input  wire        mw_ready,
    output wire        mw_write,
    output wire [26:0] mw_addr,
    output wire [31:0] mw_wdata,
    input  wire        mw_rsp_valid,
    input  wire [31:0] mw_rsp_data,
    input  wire        mw_rsp_error,

    output wire [7:0]  soft_reset,
    output wire        sdram_quiesce,
    input  wire        sdram_quiesced
);

    // pins and byte fifos
    wire       rx_valid;
    wire       rx_ready;
    wire [7:0] rx_data;
    wire       tx_valid;
    wire       tx_ready;
    wire [7:0] tx_data;

    usb_fifo_if u_pins (
        .clk(host_clk), .rst_n(host_rst_n),
        .ft_data_in(ft_data_in), .ft_data_out(ft_data_out), .ft_data_oe(ft_data_oe),
        .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n), .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data)
    );

    assign ft_siwu_n = 1'b1;

    // core reset and sdram handshake seen from the host clock; the reset
    // synchronizer stretches a pulse of any length over at least one edge
    wire core_rst_host_n;
    wire core_running;
    wire quiesced;

    reset_sync u_core_reset (.clk(host_clk), .arst_n(core_rst_n), .rst_n(core_rst_host_n));
    cdc_sync u_core_running (.clk(host_clk), .d(core_rst_host_n), .q(core_running));
    cdc_sync u_quiesced (.clk(host_clk), .d(sdram_quiesced), .q(quiesced));

    // command engine
    wire        reg_valid;
    wire        reg_ready;
    wire [49:0] reg_request;
    wire        reg_done;
    wire [32:0] reg_result;
    wire        mem_valid;
    wire        mem_ready;
    wire [60:0] mem_request;
    wire        mem_done;
    wire [33:0] mem_result;

    usb_command u_command (
        .clk(host_clk), .rst_n(host_rst_n),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_request(reg_request),
        .reg_done(reg_done), .reg_result(reg_result),
        .mem_valid(mem_valid), .mem_ready(mem_ready), .mem_request(mem_request),
        .mem_done(mem_done), .mem_result(mem_result),
        .core_in_reset(!core_running), .soft_reset(soft_reset),
        .sdram_quiesce(sdram_quiesce), .sdram_quiesced(quiesced)
    );

    // register bus crossing, destination on the divided clock
    wire        reg_in_valid;
    wire        reg_in_ready;
    wire [49:0] reg_in;
    reg         reg_busy;
    reg         reg_tag;
    reg         reg_hold;
    reg  [31:0] reg_hold_data;
    wire        reg_out_ready;

    cdc_handshake #(.WIDTH(50)) u_reg_request (
        .sclk(host_clk), .srst_n(host_rst_n), .svalid(reg_valid), .sready(reg_ready), .sdata(reg_request),
        .dclk(core_clk), .drst_n(core_rst_n), .dvalid(reg_in_valid), .dready(reg_in_ready), .ddata(reg_in)
    );

    // The crossing ends on the core clock, which both wrapper faces run at full
    // rate, so its synchronizers take the same cycles on either face. Handshakes
    // with the register side complete only in phase cycles, at divided edges.
    assign reg_req_valid = reg_in_valid && !reg_busy;
    assign reg_in_ready  = reg_req_valid && reg_req_ready && reg_phase;
    assign reg_req_write = reg_in[48];
    assign reg_req_addr  = reg_in[47:32];
    assign reg_req_wdata = reg_in[31:0];

    always @(posedge reg_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_busy      <= 1'b0;
            reg_tag       <= 1'b0;
            reg_hold      <= 1'b0;
            reg_hold_data <= 32'd0;
        end else if (reg_clk_en) begin
            if (reg_in_ready) begin
                reg_busy <= 1'b1;
                reg_tag  <= reg_in[49];
            end
            if (reg_rsp_valid && reg_busy) begin
                reg_hold      <= 1'b1;
                reg_hold_data <= reg_rsp_rdata;
            end else if (reg_hold && reg_out_ready) begin
                reg_hold <= 1'b0;
                reg_busy <= 1'b0;
            end
        end
    end

    cdc_handshake #(.WIDTH(33)) u_reg_result (
        .sclk(core_clk), .srst_n(core_rst_n), .svalid(reg_hold && reg_phase), .sready(reg_out_ready),
        .sdata({reg_tag, reg_hold_data}),
        .dclk(host_clk), .drst_n(host_rst_n), .dvalid(reg_done), .dready(1'b1), .ddata(reg_result)
    );

    // memory window crossing, destination on the core clock
    wire        mem_in_valid;
    wire        mem_in_ready;
    wire [60:0] mem_in;
    reg         mem_busy;
    reg         mem_tag;
    reg         mem_hold;
    reg  [32:0] mem_hold_data;
    wire        mem_out_ready;

    cdc_handshake #(.WIDTH(61)) u_mem_request (
        .sclk(host_clk), .srst_n(host_rst_n), .svalid(mem_valid), .sready(mem_ready), .sdata(mem_request),
        .dclk(core_clk), .drst_n(core_rst_n), .dvalid(mem_in_valid), .dready(mem_in_ready), .ddata(mem_in)
    );

    assign mw_valid     = mem_in_valid && !mem_busy;
    assign mem_in_ready = mw_valid && mw_ready;
    assign mw_write     = mem_in[59];
    assign mw_addr      = mem_in[58:32];
    assign mw_wdata     = mem_in[31:0];

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mem_busy      <= 1'b0;
            mem_tag       <= 1'b0;
            mem_hold      <= 1'b0;
            mem_hold_data <= 33'd0;
        end else begin
            if (mem_in_ready) begin
                mem_busy <= 1'b1;
                mem_tag  <= mem_in[60];
            end
            if (mw_rsp_valid && mem_busy) begin
                mem_hold      <= 1'b1;
                mem_hold_data <= {mw_rsp_error, mw_rsp_data};
            end else if (mem_hold && mem_out_ready) begin
                mem_hold <= 1'b0;
                mem_busy <= 1'b0;
            end
        end
    end

    cdc_handshake #(.WIDTH(34)) u_mem_result (
        .sclk(core_clk), .srst_n(core_rst_n), .svalid(mem_hold), .sready(mem_out_ready),
        .sdata({mem_tag, mem_hold_data}),
        .dclk(host_clk), .drst_n(host_rst_n), .dvalid(mem_done), .dready(1'b1), .ddata(mem_result)
    );

endmodule
