`include "arouca_defs.vh"

module engine_core #(
    parameter EXEC_CREDITS = 16
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire [3:0]            rx_valid,
    output wire [3:0]            rx_ready,
    input  wire [4*32-1:0]       rx_data,
    input  wire [3:0]            rx_last,
    input  wire [4*2-1:0]        rx_empty,

    output wire [3:0]            tx_valid,
    input  wire [3:0]            tx_ready,
    output wire [4*32-1:0]       tx_data,
    output wire [3:0]            tx_last,
    output wire [4*2-1:0]        tx_empty,
    input  wire [3:0]            tx_room,
    input  wire [3:0]            link_up,
    input  wire [3:0]            port_live,
    input  wire                  mem_live,

    output wire                  fetch_valid,
    input  wire                  fetch_ready,
    output wire [26:0]           fetch_addr,
    output wire [5:0]            fetch_beats,
    output wire [`TAG_W-1:0]     fetch_tag,
    input  wire                  ret_valid,
    input  wire [`TAG_W-1:0]     ret_tag,
    input  wire [5:0]            ret_beat,
    input  wire [127:0]          ret_data,
    input  wire                  ret_error,

    output wire                  areq_valid,
    input  wire                  areq_ready,
    output wire                  areq_write,
    output wire [26:0]           areq_addr,
    output wire [63:0]           areq_data,
    output wire [3:0]            areq_tag,
    input  wire                  arsp_valid,
    input  wire [3:0]            arsp_tag,
    input  wire [63:0]           arsp_data,
    input  wire                  arsp_error,
    output wire [3:0]            atomic_hold,
    output wire [4*24-1:0]       atomic_hold_addr,

    output wire                  treq_valid,
    input  wire                  treq_ready,
    output wire [26:0]           treq_addr,
    output wire                  twd_valid,
    input  wire                  twd_ready,
    output wire [127:0]          twd_data,
    input  wire                  tack_valid,
    input  wire                  tack_device,
    input  wire                  tack_error,
    output reg                   trace_region_open,

    output wire                  reg_clk,
    output wire                  reg_clk_en,
    output wire                  reg_phase,
    input  wire                  reg_req_valid,
    output wire                  reg_req_ready,
    input  wire                  reg_req_write,
    input  wire [15:0]           reg_req_addr,
    input  wire [31:0]           reg_req_wdata,
    output wire                  reg_rsp_valid,
    output wire [31:0]           reg_rsp_rdata,

    input  wire [31:0]           status,
    input  wire [32*24-1:0]      port_counters,
    input  wire [32*6-1:0]       mem_counters,

    output wire                  mdc,
    output wire                  mdio_out,
    output wire                  mdio_oe,
    input  wire                  mdio_in,
    output wire [3:0]            phy_reset_n
);

    // register clock, core/2
    clock_divider #(.RATIO(2)) u_reg_div (
        .clk(clk), .rst_n(rst_n),
        .dclk(reg_clk), .dclk_en(reg_clk_en), .phase(reg_phase)
    );

    // 1 us tick, core/50
    wire us_tick;

    clock_divider #(.RATIO(50)) u_us_div (
        .clk(clk), .rst_n(rst_n),
        .dclk(), .dclk_en(), .phase(us_tick)
    );

    // register block
    wire [4*48-1:0]  port_mac;
    wire [4*32-1:0]  port_ip;
    wire [9:0]       gate_enable;
    wire [7:0]       inject_single;
    wire [7:0]       inject_double;
    wire [32*97-1:0] counters;
    wire [255:0]     trace_config;
    wire [63:0]      trace_status;
    wire [32*8-1:0]  ecc_counters;
    wire [14:0]      aging_timeout;

    wire             qpc_valid;
    wire             qpc_ready;
    wire             qpc_refused;
    wire [2:0]       qpc_op;
    wire [7:0]       qpc_qp;
    wire [2:0]       qpc_op_next;
    wire [7:0]       qpc_qp_next;
    wire [23:0]      qpc_epsn;
    wire [1:0]       qpc_port;

    wire             mrw_valid;
    wire             mrw_ready;
    wire             mrw_refused;
    wire [7:0]       mrw_index;
    wire             mrw_enable;
    wire [31:0]      mrw_rkey;
    wire [63:0]      mrw_va;
    wire [31:0]      mrw_length;
    wire [31:0]      mrw_phys;
    wire [1:0]       mrw_access;

    wire             conw_valid;
    wire             conw_ready;
    wire [7:0]       conw_qp;
    wire [47:0]      conw_mac;
    wire [31:0]      conw_ip;
    wire [23:0]      conw_qpn;
    wire [15:0]      conw_sport;

    reg_bus #(.COUNTERS(97), .ECC_WORDS(8)) u_regs (
        .clk(reg_clk), .clk_en(reg_clk_en), .rst_n(rst_n),
        .req_valid(reg_req_valid), .req_ready(reg_req_ready), .req_write(reg_req_write),
        .req_addr(reg_req_addr), .req_wdata(reg_req_wdata),
        .rsp_valid(reg_rsp_valid), .rsp_rdata(reg_rsp_rdata),
        .port_mac(port_mac), .port_ip(port_ip), .gate_enable(gate_enable),
        .inject_single(inject_single), .inject_double(inject_double),
        .status(status), .counters(counters), .ecc_counters(ecc_counters),
        .qpc_valid(qpc_valid), .qpc_ready(qpc_ready), .qpc_refused(qpc_refused), .qpc_op(qpc_op), .qpc_qp(qpc_qp), .qpc_op_next(qpc_op_next), .qpc_qp_next(qpc_qp_next),
        .qpc_epsn(qpc_epsn), .qpc_port(qpc_port),
        .mrw_valid(mrw_valid), .mrw_ready(mrw_ready), .mrw_refused(mrw_refused), .mrw_index(mrw_index), .mrw_enable(mrw_enable),
        .mrw_rkey(mrw_rkey), .mrw_va(mrw_va), .mrw_length(mrw_length), .mrw_phys(mrw_phys),
        .mrw_access(mrw_access),
        .conw_valid(conw_valid), .conw_ready(conw_ready), .conw_qp(conw_qp), .conw_mac(conw_mac),
        .conw_ip(conw_ip), .conw_qpn(conw_qpn), .conw_sport(conw_sport),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
        .phy_reset_n(phy_reset_n),
        .trace_config(trace_config), .trace_status(trace_status),
        .aging_timeout(aging_timeout)
    );

    // per-port parser and builder
    wire [3:0]             hdr_valid;
    wire [3:0]             hdr_ready;
    wire [4*`HDR_W-1:0]    hdr;
    wire [3:0]             pkt_valid;
    wire [3:0]             pkt_ready;
    wire [4*`PKT_W-1:0]    pkt;
    wire [4*`SLOTS-1:0]    slot_release;
    wire [32*16-1:0]       parser_counters;
    wire [32*12-1:0]       builder_counters;
    wire [4*2-1:0]         parser_toggle;
    wire [4*2-1:0]         builder_toggle;

    // gate state, bits as in gate_enable
    wire [9:0]             gate_open;
    wire [9:0]             gate_on;
    wire [3:0]             parser_idle;
    wire [3:0]             builder_idle;
    wire                   exec_idle;
    wire                   trace_idle;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_lane
            wire parser_clk;
            wire parser_clk_en;
            wire builder_clk;
            wire builder_clk_en;

            wire parser_enable;
            wire builder_enable;
            wire builder_beat = ret_valid && ret_tag[`TAG_PORT] == p;

            gate_control u_parser_control (
                .clk(clk), .rst_n(rst_n), .request(gate_enable[p]),
                .idle(parser_idle[p] && !rx_valid[p]), .wake(1'b0),
                .open(gate_open[p]), .enable(parser_enable)
            );

            gate_control u_builder_control (
                .clk(clk), .rst_n(rst_n), .request(gate_enable[4+p]),
                .idle(builder_idle[p] && !pkt_valid[p]), .wake(builder_beat),
                .open(gate_open[4+p]), .enable(builder_enable)
            );

            clock_gate u_parser_gate (
                .clk(clk), .enable(parser_enable), .test_enable(1'b0),
                .gclk(parser_clk), .gclk_en(parser_clk_en)
            );

            clock_gate u_builder_gate (
                .clk(clk), .enable(builder_enable), .test_enable(1'b0),
                .gclk(builder_clk), .gclk_en(builder_clk_en)
            );

            rx_parser #(.PORT(p)) u_parser (
                .clk(parser_clk), .clk_en(parser_clk_en), .rst_n(rst_n),
                .gate_open(gate_open[p]), .idle(parser_idle[p]),
                .local_mac(port_mac[48*p +: 48]), .local_ip(port_ip[32*p +: 32]),
                .lane_valid(rx_valid[p]), .lane_ready(rx_ready[p]), .lane_data(rx_data[32*p +: 32]),
                .lane_last(rx_last[p]), .lane_empty(rx_empty[2*p +: 2]),
                .hdr_valid(hdr_valid[p]), .hdr_ready(hdr_ready[p]), .hdr(hdr[`HDR_W*p +: `HDR_W]),
                .counters(parser_counters[128*p +: 128]), .ecc_toggle(parser_toggle[2*p +: 2])
            );

            resp_builder #(.PORT(p)) u_builder (
                .clk(builder_clk), .clk_en(builder_clk_en), .rst_n(rst_n),
                .gate_open(gate_open[4+p]), .idle(builder_idle[p]),
                .local_mac(port_mac[48*p +: 48]), .local_ip(port_ip[32*p +: 32]),
                .link_up(link_up[p]),
                .pkt_valid(pkt_valid[p]), .pkt_ready(pkt_ready[p]), .pkt(pkt[`PKT_W*p +: `PKT_W]),
                .slot_release(slot_release[`SLOTS*p +: `SLOTS]),
                .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_beat(ret_beat), .ret_data(ret_data),
                .ret_error(ret_error),
                .lane_valid(tx_valid[p]), .lane_ready(tx_ready[p]), .lane_data(tx_data[32*p +: 32]),
                .lane_last(tx_last[p]), .lane_empty(tx_empty[2*p +: 2]), .lane_room(tx_room[p]),
                .counters(builder_counters[96*p +: 96]), .ecc_toggle(builder_toggle[2*p +: 2])
            );

            assign gate_on[p]   = parser_enable;
            assign gate_on[4+p] = builder_enable;
        end
    endgenerate

    // validator and ring
    wire                  cmd_valid;
    wire [`CMD_W-1:0]     cmd;
    wire [7:0]            ans_qp;
    wire [3:0]            ans_ptr;
    wire                  atm_valid;
    wire [`ATM_W-1:0]     atm;
    wire                  atm_credit_return;
    wire                  res_valid;
    wire                  res_ready;
    wire [7:0]            res_qp;
    wire [3:0]            res_seq;
    wire                  res_epoch;
    wire                  res_poison;
    wire                  done_poison;
    wire [63:0]           res_data;
    wire                  done_valid;
    wire [7:0]            done_qp;
    wire [3:0]            done_seq;
    wire                  drd_valid;
    wire                  drd_ready;
    wire [7:0]            drd_qp;
    wire [2:0]            drd_slot;
    wire                  drt_valid;
    wire [`ENT_W-1:0]     drt_entry;
    wire                  drt_error;
    wire [7:0]            gen_index;
    wire [7:0]            gen_value;
    wire                  qerr_valid;
    wire                  qerr_ready;
    wire [7:0]            qerr_qp;
    wire [1:0]            ring_ev_valid;
    wire [2*`TEV_W-1:0]   ring_ev;
    wire                  sched_ev_valid;
    wire [`TEV_W-1:0]     sched_ev;
    wire                  fetch_ev_valid;
    wire [`TEV_W-1:0]     fetch_ev;
    wire                  mr_epoch;
    wire                  reads_epoch;
    wire                  reads_drained;
    wire [32*12-1:0]      validator_counters;
    wire [95:0]           aging_counters;
    wire                  answer_valid;
    wire [7:0]            answer_qp;
    wire [3:0]            answer_seq;
    wire [1:0]            answer_port;
    wire [32*8-1:0]       scheduler_counters;
    wire [32*4-1:0]       exec_counters;
    wire                  gen_used;
    wire [63:0]           validator_ecc;
    wire [31:0]           aging_ecc;
    wire [31:0]           scheduler_ecc;
    wire [31:0]           exec_ecc;
    wire [31:0]           trace_ecc;

    validator #(.EXEC_CREDITS(EXEC_CREDITS)) u_validator (
        .clk(clk), .rst_n(rst_n), .reg_phase(reg_phase), .mem_live(mem_live),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr(hdr),
        .qpc_valid(qpc_valid), .qpc_ready(qpc_ready), .qpc_refused(qpc_refused), .qpc_op(qpc_op), .qpc_qp(qpc_qp), .qpc_op_next(qpc_op_next), .qpc_qp_next(qpc_qp_next),
        .qpc_epsn(qpc_epsn), .qpc_port(qpc_port),
        .mrw_valid(mrw_valid), .mrw_ready(mrw_ready), .mrw_refused(mrw_refused), .mrw_index(mrw_index), .mrw_enable(mrw_enable),
        .mrw_rkey(mrw_rkey), .mrw_va(mrw_va), .mrw_length(mrw_length), .mrw_phys(mrw_phys),
        .mrw_access(mrw_access),
        .mr_epoch(mr_epoch), .reads_epoch(reads_epoch), .reads_drained(reads_drained),
        .qerr_valid(qerr_valid), .qerr_ready(qerr_ready), .qerr_qp(qerr_qp),
        .cmd_valid(cmd_valid), .cmd(cmd), .ans_qp(ans_qp), .ans_ptr(ans_ptr),
        .atm_valid(atm_valid), .atm(atm), .atm_credit_return(atm_credit_return),
        .res_valid(res_valid), .res_ready(res_ready), .res_qp(res_qp), .res_seq(res_seq),
        .res_epoch(res_epoch), .res_poison(res_poison), .res_data(res_data),
        .done_valid(done_valid), .done_qp(done_qp), .done_seq(done_seq), .done_poison(done_poison),
        .drd_valid(drd_valid), .drd_ready(drd_ready), .drd_qp(drd_qp), .drd_slot(drd_slot),
        .drt_valid(drt_valid), .drt_entry(drt_entry), .drt_error(drt_error),
        .gen_index(gen_index), .gen_value(gen_value), .gen_used(gen_used),
        .inject_single(inject_single), .inject_double(inject_double),
        .us_tick(us_tick), .port_run(link_up & port_live), .aging_timeout(aging_timeout),
        .answer_valid(answer_valid), .answer_qp(answer_qp), .answer_seq(answer_seq), .answer_port(answer_port),
        .ev_valid(ring_ev_valid), .ev(ring_ev), .counters(validator_counters), .aging_counters(aging_counters),
        .ecc_counts(validator_ecc), .aging_ecc(aging_ecc)
    );

    // scheduler and fetch engine
    scheduler u_scheduler (
        .clk(clk), .rst_n(rst_n), .reg_phase(reg_phase),
        .cmd_valid(cmd_valid), .cmd(cmd), .ans_qp(ans_qp), .ans_ptr(ans_ptr),
        .done_valid(done_valid), .done_qp(done_qp), .done_seq(done_seq), .done_poison(done_poison),
        .drd_valid(drd_valid), .drd_ready(drd_ready), .drd_qp(drd_qp), .drd_slot(drd_slot),
        .drt_valid(drt_valid), .drt_entry(drt_entry), .drt_error(drt_error),
        .gen_index(gen_index), .gen_value(gen_value), .gen_used(gen_used),
        .qerr_valid(qerr_valid), .qerr_ready(qerr_ready), .qerr_qp(qerr_qp),
        .conw_valid(conw_valid), .conw_ready(conw_ready), .conw_qp(conw_qp), .conw_mac(conw_mac),
        .conw_ip(conw_ip), .conw_qpn(conw_qpn), .conw_sport(conw_sport),
        .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt(pkt), .slot_release(slot_release),
        .link_up(link_up),
        .fetch_valid(fetch_valid), .fetch_ready(fetch_ready), .fetch_addr(fetch_addr),
        .fetch_beats(fetch_beats), .fetch_tag(fetch_tag),
        .ret_valid(ret_valid), .ret_tag(ret_tag),
        .mr_epoch(mr_epoch), .reads_epoch(reads_epoch), .reads_drained(reads_drained),
        .answer_valid(answer_valid), .answer_qp(answer_qp), .answer_seq(answer_seq), .answer_port(answer_port),
        .ev_valid(sched_ev_valid), .ev(sched_ev), .fetch_ev_valid(fetch_ev_valid), .fetch_ev(fetch_ev),
        .counters(scheduler_counters),
        .ecc_count(scheduler_ecc)
    );

    // atomic executor
    wire exec_clk;
    wire exec_clk_en;

    gate_control u_exec_control (
        .clk(clk), .rst_n(rst_n), .request(gate_enable[8]),
        .idle(exec_idle && !atm_valid), .wake(atm_valid),
        .open(gate_open[8]), .enable(gate_on[8])
    );

    clock_gate u_exec_gate (
        .clk(clk), .enable(gate_on[8]), .test_enable(1'b0),
        .gclk(exec_clk), .gclk_en(exec_clk_en)
    );

    atomic_exec #(.CREDITS(EXEC_CREDITS)) u_exec (
        .clk(exec_clk), .clk_en(exec_clk_en), .rst_n(rst_n), .idle(exec_idle),
        .atm_valid(atm_valid), .atm(atm), .atm_credit_return(atm_credit_return),
        .res_valid(res_valid), .res_ready(res_ready), .res_qp(res_qp), .res_seq(res_seq),
        .res_epoch(res_epoch), .res_poison(res_poison), .res_data(res_data),
        .mreq_valid(areq_valid), .mreq_ready(areq_ready), .mreq_write(areq_write),
        .mreq_addr(areq_addr), .mreq_data(areq_data), .mreq_tag(areq_tag),
        .mrsp_valid(arsp_valid), .mrsp_tag(arsp_tag), .mrsp_data(arsp_data), .mrsp_error(arsp_error),
        .hold_valid(atomic_hold), .hold_addr(atomic_hold_addr),
        .counters(exec_counters), .ecc_count(exec_ecc)
    );

    // trace
    wire trace_clk;
    wire trace_clk_en;

    gate_control u_trace_control (
        .clk(clk), .rst_n(rst_n), .request(gate_enable[9]),
        .idle(trace_idle), .wake(1'b0),
        .open(gate_open[9]), .enable(gate_on[9])
    );

    clock_gate u_trace_gate (
        .clk(clk), .enable(gate_on[9]), .test_enable(1'b0),
        .gclk(trace_clk), .gclk_en(trace_clk_en)
    );

    wire [`TEV_W-1:0] atomic_ev = {11'd0, atm[`ATM_OP], atm[`ATM_SEQ], atm[`ATM_ADDR], 24'd0, atm[`ATM_QP],
                                   `TRC_ATOMIC_COMMAND};

    trace_unit u_trace (
        .clk(trace_clk), .clk_en(trace_clk_en), .rst_n(rst_n), .idle(trace_idle),
        .ev_valid({sched_ev_valid, ring_ev_valid[1], ring_ev_valid[0]}),
        .ev({sched_ev, ring_ev[`TEV_W +: `TEV_W], ring_ev[0 +: `TEV_W]}),
        .issue_valid({atm_valid, fetch_ev_valid}), .issue_ev({atomic_ev, fetch_ev}),
        .config_bits(trace_config), .status(trace_status),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .tack_valid(tack_valid), .tack_device(tack_device), .tack_error(tack_error),
        .ecc_count(trace_ecc)
    );

    // Host writes into the trace region are let through only while the unit is
    // disarmed, idle and drained. Registered, so the memory bridge sees it a cycle late.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            trace_region_open <= 1'b0;
        else
            trace_region_open <= !trace_config[0] && trace_status[2:0] == 3'd0 && trace_status[3];

    // one count per kind for the four parsers and the four builders
    reg  [4*2-1:0] parser_toggle_seen;
    reg  [4*2-1:0] builder_toggle_seen;
    wire [4*2-1:0] parser_flip  = parser_toggle ^ parser_toggle_seen;
    wire [4*2-1:0] builder_flip = builder_toggle ^ builder_toggle_seen;
    wire [31:0]    parser_ecc;
    wire [31:0]    builder_ecc;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            parser_toggle_seen  <= 8'd0;
            builder_toggle_seen <= 8'd0;
        end else begin
            parser_toggle_seen  <= parser_toggle;
            builder_toggle_seen <= builder_toggle;
        end

    ecc_counter #(.SOURCES(4)) u_parser_ecc (
        .clk(clk), .clk_en(1'b1), .rst_n(rst_n),
        .single({parser_flip[6], parser_flip[4], parser_flip[2], parser_flip[0]}),
        .double({parser_flip[7], parser_flip[5], parser_flip[3], parser_flip[1]}),
        .count(parser_ecc)
    );

    ecc_counter #(.SOURCES(4)) u_builder_ecc (
        .clk(clk), .clk_en(1'b1), .rst_n(rst_n),
        .single({builder_flip[6], builder_flip[4], builder_flip[2], builder_flip[0]}),
        .double({builder_flip[7], builder_flip[5], builder_flip[3], builder_flip[1]}),
        .count(builder_ecc)
    );

    // ecc count map
    assign ecc_counters = {
        aging_ecc,
        trace_ecc,
        builder_ecc,
        exec_ecc,
        scheduler_ecc,
        validator_ecc,
        parser_ecc
    };

    // counter map
    assign counters = {
        aging_counters,
        {12{32'd0}},
        mem_counters,
        exec_counters,
        scheduler_counters,
        validator_counters,
        builder_counters,
        parser_counters,
        port_counters
    };

endmodule
