`include "arouca_defs.vh"

module trace_unit (
    input  wire                   clk,
    input  wire                   clk_en,
    input  wire                   rst_n,
    output wire                   idle,

    input  wire [2:0]             ev_valid,
    input  wire [3*`TEV_W-1:0]    ev,
    input  wire [1:0]             issue_valid,
    input  wire [2*`TEV_W-1:0]    issue_ev,
    input  wire [255:0]           config_bits,
    output wire [63:0]            status,

    output wire                   treq_valid,
    input  wire                   treq_ready,
    output wire [26:0]            treq_addr,
    output wire                   twd_valid,
    input  wire                   twd_ready,
    output wire [127:0]           twd_data,
    input  wire                   tack_valid,
    input  wire                   tack_device,
    input  wire                   tack_error,

    output wire [31:0]            ecc_count
);

    localparam SLOTS   = 3072;
    localparam LATENCY = 2;

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_DRAIN   = 3'd1;
    localparam [2:0] ST_ARMED   = 3'd2;
    localparam [2:0] ST_CAPTURE = 3'd3;
    localparam [2:0] ST_STOPPED = 3'd4;

    // configuration
    wire        arm           = config_bits[0];
    wire        start_at_once = config_bits[1];
    wire        stop_on_event = config_bits[2];
    wire        stop_on_count = config_bits[3];
    wire [19:0] start_match   = config_bits[51:32];
    wire [19:0] stop_match    = config_bits[83:64];
    wire [31:0] count_limit   = config_bits[127:96];
    wire [95:0] code_mask     = config_bits[223:128];
    wire [7:0]  filter_qp     = config_bits[231:224];
    wire        filter_on     = config_bits[232];

    // input register
    reg  [37:0]          now;
    reg  [2:0]           a_valid;
    reg  [3*`TEV_W-1:0]  a_ev;
    reg  [37:0]          a_time;
    reg  [1:0]           ia_valid;
    reg  [2*`TEV_W-1:0]  ia_ev;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now      <= 38'd0;
            a_valid  <= 3'd0;
            a_ev     <= {3*`TEV_W{1'b0}};
            a_time   <= 38'd0;
            ia_valid <= 2'd0;
            ia_ev    <= {2*`TEV_W{1'b0}};
        end else if (clk_en) begin
            now      <= now + 38'd1;
            a_valid  <= ev_valid;
            a_ev     <= ev;
            a_time   <= now;
            ia_valid <= issue_valid;
            ia_ev    <= issue_ev;
        end
    end

    // Fetch requests and atomic commands wait in a queue each for a cycle in
    // which no header is presented, and then take stream 0, the longer waiting
    // head first. Headers come at most every second cycle and at most five
    // entries are older than any one, so none waits over 12 cycles and the
    // 4-bit stamp gives the exact wait.
    reg  [53:0] fetch_mem [0:3];
    reg  [1:0]  fetch_rd;
    reg  [1:0]  fetch_wr;
    reg  [2:0]  fetch_count;
    reg  [48:0] atomic_mem [0:1];
    reg         atomic_rd;
    reg         atomic_wr;
    reg  [1:0]  atomic_count;

    // mask and filter at entry, so that a disabled source takes no room
    wire [1:0]  issue_wanted = {code_mask[`TRACE_MASK_ATOMIC] && (!filter_on || ia_ev[`TEV_W + 15 -: 8] == filter_qp),
                                code_mask[`TRACE_MASK_FETCH] && (!filter_on || ia_ev[15:8] == filter_qp)};
    wire [1:0]  issue_in     = ia_valid & issue_wanted & {2{arm}};
    wire [53:0] fetch_head  = fetch_mem[fetch_rd];
    wire [48:0] atomic_head = atomic_mem[atomic_rd];
    wire [3:0]  fetch_wait  = a_time[3:0] - fetch_head[53:50];
    wire [3:0]  atomic_wait = a_time[3:0] - atomic_head[48:45];
    wire        issue_free  = !a_valid[0];
    wire        get_atomic  = issue_free && atomic_count != 2'd0 && (fetch_count == 3'd0 || atomic_wait > fetch_wait);
    wire        get_fetch   = issue_free && fetch_count != 3'd0 && !get_atomic;
    wire        issue_get   = get_fetch || get_atomic;
    wire        put_fetch   = issue_in[0] && (fetch_count != 3'd4 || get_fetch);
    wire        put_atomic  = issue_in[1] && (atomic_count != 2'd2 || get_atomic);

    wire [3:0]        issue_delay = get_atomic ? atomic_wait : fetch_wait;
    wire [41:0]       issue_data  = get_atomic ? {5'd0, atomic_head[36:0]} : fetch_head[41:0];
    wire [7:0]        issue_qp    = get_atomic ? atomic_head[44:37] : fetch_head[49:42];
    wire [`TEV_W-1:0] issue_event = {issue_delay, 2'd0, issue_data, 24'd0, issue_qp,
                                     get_atomic ? `TRC_ATOMIC_COMMAND : `TRC_FETCH};

    // no reset, so that the entries map to LUT RAM; only written entries are read
    always @(posedge clk)
        if (clk_en) begin
            if (put_fetch)
                fetch_mem[fetch_wr] <= {a_time[3:0], ia_ev[15:8], ia_ev[40 +: 42]};
            if (put_atomic)
                atomic_mem[atomic_wr] <= {a_time[3:0], ia_ev[`TEV_W + 15 -: 8], ia_ev[`TEV_W + 40 +: 37]};
        end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_rd     <= 2'd0;
            fetch_wr     <= 2'd0;
            fetch_count  <= 3'd0;
            atomic_rd    <= 1'b0;
            atomic_wr    <= 1'b0;
            atomic_count <= 2'd0;
        end else if (clk_en) begin
            fetch_wr  <= fetch_wr + {1'b0, put_fetch};
            atomic_wr <= atomic_wr ^ put_atomic;

            // Flush both queues while ARM is clear. An entry left from before
            // a quick rearm would otherwise reach a capture started at once.
            if (!arm) begin
                fetch_rd     <= fetch_wr;
                fetch_count  <= 3'd0;
                atomic_rd    <= atomic_wr;
                atomic_count <= 2'd0;
            end else begin
                fetch_rd     <= fetch_rd + {1'b0, get_fetch};
                fetch_count  <= fetch_count + {2'd0, put_fetch} - {2'd0, get_fetch};
                atomic_rd    <= atomic_rd ^ get_atomic;
                atomic_count <= atomic_count + {1'b0, put_atomic} - {1'b0, get_atomic};
            end
        end
    end

    // stream 0 with the queue head in its free cycles
    wire [2:0]           m_valid = {a_valid[2:1], a_valid[0] || issue_get};
    wire [3*`TEV_W-1:0]  m_ev    = {a_ev[3*`TEV_W-1:`TEV_W], issue_get ? issue_event : a_ev[0 +: `TEV_W]};

    // a lost issue event counts as a drop if the capture would have taken it
    wire [1:0] issue_missed = issue_in & ~{put_atomic, put_fetch};

    // event match
    function trigger_match;
        input [19:0]       match;
        input [1:0]        stream;
        input [`TEV_W-1:0] event_bits;
        begin
            trigger_match = match[{3'd4, stream} + 5'd1]
                    && event_bits[`TEV_CODE] == match[7:0]
                    && (!match[16] || event_bits[`TEV_QP] == match[15:8]);
        end
    endfunction

    reg  [2:0]           b_select;
    reg  [2:0]           b_start;
    reg  [2:0]           b_stop;
    reg  [1:0]           b_missed;
    reg  [3*`TEV_W-1:0]  b_ev;
    reg  [37:0]          b_time;

    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_select <= 3'd0;
            b_start  <= 3'd0;
            b_stop   <= 3'd0;
            b_missed <= 2'd0;
            b_ev     <= {3*`TEV_W{1'b0}};
            b_time   <= 38'd0;
        end else if (clk_en) begin
            for (s = 0; s < 3; s = s + 1) begin
                b_select[s] <= m_valid[s]
                             && code_mask[{s[1:0], m_ev[`TEV_W*s + 4 -: 5]}]
                             && (!filter_on || m_ev[`TEV_W*s + 15 -: 8] == filter_qp);
                b_start[s]  <= m_valid[s] && trigger_match(start_match, s[1:0], m_ev[`TEV_W*s +: `TEV_W]);
                b_stop[s]   <= m_valid[s] && trigger_match(stop_match, s[1:0], m_ev[`TEV_W*s +: `TEV_W]);
            end
            b_ev     <= m_ev;
            b_missed <= issue_missed;
            b_time <= a_time;
        end
    end

    // capture control
    reg  [2:0]  state;
    reg         arm_last;
    reg  [31:0] remaining;
    reg  [11:0] count;
    reg  [31:0] pending;
    reg  [23:0] dropped;
    reg         ecc_seen;
    reg  [1:0]  wbank;
    reg  [9:0]  wrow;

    wire        spill_busy;
    wire        freed;
    wire [6:0]  spill_lost;

    wire armed_wait   = state == ST_ARMED && !start_at_once;
    wire start_hit    = armed_wait && b_start != 3'd0;
    wire capturing    = state == ST_CAPTURE || start_hit;
    wire [2:0] trigger_event = (armed_wait ? b_start : 3'd0)
                             | (state == ST_CAPTURE && stop_on_event ? b_stop : 3'd0);
    wire [2:0] want   = capturing ? (b_select | trigger_event) : 3'd0;

    // the count limit takes the first events in stream order
    wire [1:0] rank0 = 2'd0;
    wire [1:0] rank1 = {1'b0, want[0]};
    wire [1:0] rank2 = {1'b0, want[0]} + {1'b0, want[1]};
    wire       limit_three = remaining[31:2] != 30'd0 || remaining[1:0] == 2'd3;
    wire [1:0] allowed     = (!stop_on_count || limit_three) ? 2'd3 : remaining[1:0];
    wire [2:0] take        = want & {rank2 < allowed, rank1 < allowed, rank0 < allowed};
    wire [1:0] taken       = {1'b0, take[0]} + {1'b0, take[1]} + {1'b0, take[2]};

    wire count_reached = stop_on_count && remaining[31:2] == 30'd0 && remaining[1:0] == taken;
    wire stop_hit      = (state == ST_CAPTURE && stop_on_event && b_stop != 3'd0)
                      || (capturing && count_reached);

    // slot allocation, gap marker first
    wire       marker   = pending != 32'd0;
    wire [3:0] room     = {1'b0, count <= SLOTS - 3, count <= SLOTS - 2, count <= SLOTS - 1};
    wire       marker_w = marker && room[0];
    wire [1:0] pos0     = {1'b0, marker} + rank0;
    wire [1:0] pos1     = {1'b0, marker} + rank1;
    wire [1:0] pos2     = {1'b0, marker} + rank2;
    wire [2:0] fits     = {room[pos2], room[pos1], room[pos0]};
    wire [2:0] written  = take & fits;
    wire [2:0] lost     = take & ~fits;
    wire [1:0] n_write  = {1'b0, marker_w} + {1'b0, written[0]} + {1'b0, written[1]} + {1'b0, written[2]};
    wire [1:0] n_lost   = {1'b0, lost[0]} + {1'b0, lost[1]} + {1'b0, lost[2]};
    wire [1:0] issue_lost = capturing ? {1'b0, b_missed[0]} + {1'b0, b_missed[1]} : 2'd0;
    wire [6:0] lost_total = {5'd0, n_lost} + {5'd0, issue_lost} + spill_lost;

    wire [2:0] bank_sum = {1'b0, wbank} + {1'b0, n_write};

    wire [127:0] marker_record = {b_time, 2'd3, `TRC_GAP, 8'd0, 24'd0, 16'd0, pending};

    function [127:0] event_record;
        input [37:0]       stamp;
        input [1:0]        stream;
        input [`TEV_W-1:0] event_bits;
        begin
            event_record = {stamp, stream, event_bits[`TEV_CODE], event_bits[`TEV_QP],
                            event_bits[`TEV_PSN], event_bits[`TEV_DATA]};
        end
    endfunction

    // bank write stage
    reg  [2:0]   next_we;
    reg  [29:0]  next_row;
    reg  [383:0] next_data;
    reg  [1:0]   offset;
    integer b;

    always @(*) begin
        for (b = 0; b < 3; b = b + 1) begin
            offset = (b[1:0] >= wbank) ? b[1:0] - wbank : b[1:0] + 2'd3 - wbank;
            next_data[128*b +: 128] = 128'd0;
            if (marker_w && offset == 2'd0)
                next_data[128*b +: 128] = marker_record;
            if (written[0] && pos0 == offset)
                next_data[128*b +: 128] = event_record(b_time, 2'd0, b_ev[0 +: `TEV_W]);
            if (written[1] && pos1 == offset)
                next_data[128*b +: 128] = event_record(b_time, 2'd1, b_ev[`TEV_W +: `TEV_W]);
            if (written[2] && pos2 == offset)
                next_data[128*b +: 128] = event_record(b_time, 2'd2, b_ev[2*`TEV_W +: `TEV_W]);
            next_we[b]            = offset < n_write;
            next_row[10*b +: 10]  = (b[1:0] < wbank) ? wrow + 10'd1 : wrow;
        end
    end

    reg  [2:0]   d_we;
    reg  [29:0]  d_row;
    reg  [383:0] d_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_we   <= 3'd0;
            d_row  <= 30'd0;
            d_data <= 384'd0;
        end else if (clk_en) begin
            d_we   <= next_we;
            d_row  <= next_row;
            d_data <= next_data;
        end
    end

    wire landed_two_or_more = (d_we[0] & d_we[1]) | (d_we[0] & d_we[2]) | (d_we[1] & d_we[2]);
    wire [1:0] landed = {landed_two_or_more, ^d_we};

    // state and bookkeeping
    wire drained = count == 12'd0 && !marker && !spill_busy;
    wire restart = state == ST_DRAIN && drained;
    reg  quiet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= ST_IDLE;
            arm_last  <= 1'b0;
            remaining <= 32'd0;
            count     <= 12'd0;
            pending   <= 32'd0;
            dropped   <= 24'd0;
            wbank     <= 2'd0;
            wrow      <= 10'd0;
            quiet     <= 1'b0;
        end else if (clk_en) begin
            arm_last <= arm;

            if (!arm)
                state <= ST_IDLE;
            else if (!arm_last)
                state <= ST_DRAIN;
            else
                case (state)
                    ST_DRAIN:   if (drained) state <= ST_ARMED;
                    ST_ARMED:   if (start_at_once || start_hit) state <= stop_hit ? ST_STOPPED : ST_CAPTURE;
                    ST_CAPTURE: if (stop_hit) state <= ST_STOPPED;
                    default:    ;
                endcase

            if (state != ST_CAPTURE)
                remaining <= start_hit ? count_limit - {30'd0, taken} : count_limit;
            else
                remaining <= remaining - {30'd0, taken};

            count <= count + {10'd0, n_write} - {11'd0, freed};

            // records of a stripe that never reached host memory count as dropped
            if (marker_w)
                pending <= {25'd0, lost_total};
            else if (pending > 32'hFFFF_FF7F)
                pending <= 32'hFFFF_FFFF;
            else
                pending <= pending + {25'd0, lost_total};

            if (restart)
                dropped <= 24'd0;
            else if (dropped > 24'hFF_FF7F)
                dropped <= 24'hFF_FFFF;
            else
                dropped <= dropped + {17'd0, lost_total};

            wbank <= bank_sum >= 3'd3 ? bank_sum[1:0] - 2'd3 : bank_sum[1:0];
            if (bank_sum >= 3'd3)
                wrow <= wrow + 10'd1;

            quiet <= state != ST_CAPTURE && d_we == 3'd0 && n_write == 2'd0;
        end
    end

    // trace fifo, three banks of one record per row, so three records can be written a cycle
    wire         read_enable;
    wire [1:0]   read_bank;
    wire [9:0]   read_row;
    wire [383:0] bank_rdata;
    wire [5:0]   bank_single;
    wire [5:0]   bank_double;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_bank
            sram_ecc #(.DEPTH(1024), .WORDS(2), .LATENCY(LATENCY), .ADDR_W(10)) u_bank (
                .clk(clk), .clk_en(clk_en),
                .we(d_we[g]), .wmask(2'b11), .waddr(d_row[10*g +: 10]), .wdata(d_data[128*g +: 128]),
                .inject_single(2'b00), .inject_double(2'b00),
                .re(read_enable && read_bank == g), .raddr(read_row),
                .rdata(bank_rdata[128*g +: 128]), .err_single(bank_single[2*g +: 2]), .err_double(bank_double[2*g +: 2])
            );
        end
    endgenerate

    // read return after the wrapper latency
    reg [LATENCY-1:0]   read_pipe;
    reg [2*LATENCY-1:0] bank_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe <= {LATENCY{1'b0}};
            bank_pipe <= {2*LATENCY{1'b0}};
        end else if (clk_en) begin
            read_pipe <= {read_pipe[LATENCY-2:0], read_enable};
            bank_pipe <= {bank_pipe[2*LATENCY-3:0], read_bank};
        end
    end

    wire         read_valid  = read_pipe[LATENCY-1];
    wire [1:0]   return_bank = bank_pipe[2*LATENCY-1 -: 2];
    wire [127:0] read_record = bank_rdata[128*return_bank +: 128];
    wire         read_single = |bank_single[2*return_bank +: 2];
    wire         read_double = |bank_double[2*return_bank +: 2];

    ecc_counter u_ecc (
        .clk(clk), .clk_en(clk_en), .rst_n(rst_n),
        .single(read_valid && read_single), .double(read_valid && read_double),
        .count(ecc_count)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ecc_seen <= 1'b0;
        else if (clk_en) begin
            if (restart)
                ecc_seen <= 1'b0;
            else if (read_valid && read_double)
                ecc_seen <= 1'b1;
        end
    end

    // spill to host memory
    wire [14:0] stripe;
    wire        wrapped;

    trace_spill #(.SLOTS(SLOTS), .LATENCY(LATENCY)) u_spill (
        .clk(clk), .clk_en(clk_en), .rst_n(rst_n),
        .landed(landed), .flush(quiet && state != ST_CAPTURE && !marker), .restart(restart), .now(now),
        .read_enable(read_enable), .read_bank(read_bank), .read_row(read_row),
        .read_valid(read_valid), .read_record(read_record),
        .freed(freed), .busy(spill_busy), .stripe(stripe), .wrapped(wrapped),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
        .twd_valid(twd_valid), .twd_ready(twd_ready), .twd_data(twd_data),
        .tack_valid(tack_valid), .tack_device(tack_device), .tack_error(tack_error), .lost(spill_lost)
    );

    // The gate may close only while the unit is disarmed and empty. The time
    // stamp stops with the clock, so a capture never spans a closed gate.
    assign idle = !arm && !arm_last && state == ST_IDLE && drained && d_we == 3'd0 &&
                  read_pipe == {LATENCY{1'b0}} && fetch_count == 3'd0 && atomic_count == 2'd0;

    assign status = {5'd0, 3'b111, stripe, 9'd0,
                     dropped, 1'b0, marker, ecc_seen, wrapped, drained, state};

endmodule
