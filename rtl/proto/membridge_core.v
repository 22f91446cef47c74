`include "arouca_defs.vh"

module membridge_core (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 sdram_live,

    input  wire                 fetch_valid,
    output wire                 fetch_ready,
    input  wire [26:0]          fetch_addr,
    input  wire [5:0]           fetch_beats,
    input  wire [`TAG_W-1:0]    fetch_tag,
    output reg                  ret_valid,
    output reg  [`TAG_W-1:0]    ret_tag,
    output reg  [5:0]           ret_beat,
    output reg  [127:0]         ret_data,
    output reg                  ret_error,

    input  wire                 areq_valid,
    output wire                 areq_ready,
    input  wire                 areq_write,
    input  wire [26:0]          areq_addr,
    input  wire [63:0]          areq_data,
    input  wire [3:0]           areq_tag,
    output reg                  arsp_valid,
    output reg  [3:0]           arsp_tag,
    output reg  [63:0]          arsp_data,
    output reg                  arsp_error,
    input  wire [3:0]           atomic_hold,
    input  wire [4*24-1:0]      atomic_hold_addr,

    input  wire                 hreq_valid,
    output wire                 hreq_ready,
    input  wire                 hreq_write,
    input  wire [26:0]          hreq_addr,
    input  wire [31:0]          hreq_data,
    output reg                  hrsp_valid,
    output reg  [31:0]          hrsp_data,
    output reg                  hrsp_error,

    input  wire                 treq_valid,
    output wire                 treq_ready,
    input  wire [26:0]          treq_addr,
    input  wire                 twd_valid,
    output wire                 twd_ready,
    input  wire [127:0]         twd_data,
    output reg                  tack_valid,
    output reg                  tack_device,
    output reg                  tack_error,
    input  wire                 trace_region_open,

    output wire [1:0]           cmd_valid,
    input  wire [1:0]           cmd_ready,
    output wire [27:0]          cmd_data,
    output wire [1:0]           wdata_valid,
    input  wire [1:0]           wdata_ready,
    output wire [287:0]         wdata,
    input  wire [1:0]           ret_fifo_valid,
    output wire [1:0]           ret_fifo_ready,
    input  wire [255:0]         ret_fifo_data,

    input  wire [1:0]           refresh_seen,
    output wire [32*6-1:0]      counters
);
    localparam [1:0] KIND_FETCH  = 2'd0;
    localparam [1:0] KIND_ATOMIC = 2'd1;
    localparam [1:0] KIND_HOST   = 2'd2;
    localparam [1:0] KIND_TRACE  = 2'd3;

    // pending entry: lane, last beat, tag, write, kind
    localparam ENTRY_W = 22;

    // trace stripe in progress
    reg        trace_active;
    reg        trace_device;
    reg  [4:0] trace_left;
    reg        trace_discard;

    wire [1:0] queue_room;
    wire [1:0] head_valid;
    wire [1:0] head_failed;
    wire [ENTRY_W-1:0] head_data [0:1];
    wire [1:0] queue_pop;

    // request registers, one per client, so that no client's handshake runs
    // combinationally through the arbitration. A client can present a request
    // every second cycle. Fetch, atomic and trace requests wait while the SDRAM
    // domain is in reset, but a host request is taken then, so that the host
    // can always send the release. A request held while the SDRAM domain is in
    // reset is granted without a command and completes as failed, like the
    // entries already queued.
    reg                fetch_held;
    reg  [26:0]        fetch_addr_q;
    reg  [5:0]         fetch_beats_q;
    reg  [`TAG_W-1:0]  fetch_tag_q;
    reg                atomic_held;
    reg                areq_write_q;
    reg  [26:0]        areq_addr_q;
    reg  [63:0]        areq_data_q;
    reg  [3:0]         areq_tag_q;
    reg                host_held;
    reg                hreq_write_q;
    reg  [26:0]        hreq_addr_q;
    reg  [31:0]        hreq_data_q;
    reg                trace_held;
    reg  [26:0]        treq_addr_q;

    wire [3:0] grant_w;

    // a host write to an 8-byte word that an atomic holds waits for the atomic's
    // write acknowledge. The compare is registered to keep it off the grant path.
    // A hold starts a cycle before the atomic register can take its read, so a
    // host write let go on the stale compare is still granted ahead of that read.
    // While the SDRAM domain is in reset the hold is ignored, because the write
    // fails unissued, and host_behind keeps such a write from being issued if
    // the domain comes out of reset before its grant.
    reg        host_clear;
    reg        host_behind;
    reg  [3:0] host_meets;
    integer    slot;

    // A host write into the trace region is refused with status 1 unless the trace
    // unit was disarmed, idle and drained two cycles before. A capture armed later
    // spills its first stripe well after that, so the write is queued ahead of it.
    // The refusal waits until every earlier host answer has left, to keep them in order.
    wire       host_trace = hreq_write_q && hreq_addr_q[26:24] == 3'b111;
    wire       host_shut  = host_trace && !trace_region_open;
    reg        host_refuse;
    reg  [6:0] host_pending;
    wire       host_served;

    // open from the first edge after the core reset at which the SDRAM domain
    // is out of reset or the host presents a request, a register so that the
    // reset network is not used as data. A constant D input would let synthesis
    // remove the host and register paths.
    reg open;

    assign fetch_ready = open && sdram_live && !fetch_held;
    assign areq_ready  = open && sdram_live && !atomic_held;
    assign hreq_ready  = open && !host_held;
    assign treq_ready  = open && sdram_live && !trace_held;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            open        <= 1'b0;
            fetch_held  <= 1'b0;
            atomic_held <= 1'b0;
            host_held   <= 1'b0;
            host_clear  <= 1'b0;
            host_behind <= 1'b0;
            host_refuse <= 1'b0;
            host_pending <= 7'd0;
            trace_held  <= 1'b0;
        end else begin
            open <= sdram_live | hreq_valid | open;

            if (fetch_valid && fetch_ready)
                fetch_held <= 1'b1;
            else if (grant_w[0])
                fetch_held <= 1'b0;

            if (areq_valid && areq_ready)
                atomic_held <= 1'b1;
            else if (grant_w[1])
                atomic_held <= 1'b0;

            if (hreq_valid && hreq_ready)
                host_held <= 1'b1;
            else if (grant_w[2] || host_refuse)
                host_held <= 1'b0;

            host_clear  <= host_held && !grant_w[2] && !host_refuse && !host_shut
                           && !(hreq_write_q && |host_meets && sdram_live);
            host_behind <= hreq_write_q && |host_meets;
            host_refuse <= host_held && !grant_w[2] && !host_refuse && host_shut && host_pending == 7'd0;
            host_pending <= host_pending + {6'd0, grant_w[2]} - {6'd0, host_served};

            if (treq_valid && treq_ready)
                trace_held <= 1'b1;
            else if (grant_w[3])
                trace_held <= 1'b0;
        end

    always @(posedge clk) begin
        if (fetch_valid && fetch_ready) begin
            fetch_addr_q  <= fetch_addr;
            fetch_beats_q <= fetch_beats;
            fetch_tag_q   <= fetch_tag;
        end
        if (areq_valid && areq_ready) begin
            areq_write_q <= areq_write;
            areq_addr_q  <= areq_addr;
            areq_data_q  <= areq_data;
            areq_tag_q   <= areq_tag;
        end
        if (hreq_valid && hreq_ready) begin
            hreq_write_q <= hreq_write;
            hreq_addr_q  <= hreq_addr;
            hreq_data_q  <= hreq_data;
        end
        if (treq_valid && treq_ready)
            treq_addr_q <= treq_addr;
    end

    always @(*)
        for (slot = 0; slot < 4; slot = slot + 1)
            host_meets[slot] = atomic_hold[slot] && atomic_hold_addr[24*slot +: 24] == hreq_addr_q[26:3];

    // client eligibility
    wire fetch_device  = fetch_addr_q[9];
    wire atomic_device = areq_addr_q[9];
    wire host_device   = hreq_addr_q[9];
    wire trace_target  = treq_addr_q[9];

    wire fetch_ok  = fetch_held && queue_room[fetch_device] && (!sdram_live || cmd_ready[fetch_device]);
    wire atomic_ok = atomic_held && queue_room[atomic_device]
                     && (!sdram_live || (cmd_ready[atomic_device]
                                         && (!areq_write_q || (wdata_ready[atomic_device]
                                             && !(trace_active && trace_device == atomic_device)))));
    wire host_ok   = host_clear && queue_room[host_device]
                     && (!sdram_live || (!host_behind && cmd_ready[host_device]
                                         && (!hreq_write_q || (wdata_ready[host_device]
                                             && !(trace_active && trace_device == host_device)))));
    wire trace_ok  = trace_held && !trace_active && queue_room[trace_target]
                     && (!sdram_live || cmd_ready[trace_target]);

    // round-robin grant
    reg  [1:0] turn;
    wire [3:0] eligible = {trace_ok, host_ok, atomic_ok, fetch_ok};
    wire [7:0] doubled  = {eligible, eligible} >> turn;
    reg  [1:0] offset;
    reg  [3:0] grant;

    always @(*) begin
        casez (doubled[3:0])
            4'b???1: offset = 2'd0;
            4'b??10: offset = 2'd1;
            4'b?100: offset = 2'd2;
            default: offset = 2'd3;
        endcase
        grant = (|eligible) ? (4'b0001 << (offset + turn)) : 4'b0000;
    end

    assign grant_w = grant;

    // translation: device word address is {addr[26:10], addr[8:2]}
    reg  [26:0] grant_addr;
    reg         grant_write;
    reg  [4:0]  grant_last;
    reg  [1:0]  grant_kind;
    reg  [11:0] grant_tag;
    reg  [1:0]  grant_lane;

    always @(*) begin
        grant_addr  = fetch_addr_q;
        grant_write = 1'b0;
        grant_last  = fetch_beats_q[4:0] - 5'd1;
        grant_kind  = KIND_FETCH;
        grant_tag   = fetch_tag_q;
        grant_lane  = 2'd0;
        if (grant[1]) begin
            grant_addr  = areq_addr_q;
            grant_write = areq_write_q;
            grant_last  = 5'd0;
            grant_kind  = KIND_ATOMIC;
            grant_tag   = {8'd0, areq_tag_q};
            grant_lane  = {areq_addr_q[3], 1'b0};
        end else if (grant[2]) begin
            grant_addr  = hreq_addr_q;
            grant_write = hreq_write_q;
            grant_last  = 5'd0;
            grant_kind  = KIND_HOST;
            grant_tag   = 12'd0;
            grant_lane  = hreq_addr_q[3:2];
        end else if (grant[3]) begin
            grant_addr  = treq_addr_q;
            grant_write = 1'b1;
            grant_last  = 5'd31;
            grant_kind  = KIND_TRACE;
            grant_tag   = 12'd0;
            grant_lane  = 2'd0;
        end
    end

    wire granted = |grant;
    wire grant_device = grant_addr[9];
    wire issued  = granted && sdram_live;

    assign cmd_data  = {grant_write, grant_addr[13:12], grant_addr[26:14], grant_addr[11:10], grant_addr[8:4],
                        grant_last};
    assign cmd_valid = {issued && grant_device, issued && !grant_device};

    wire [ENTRY_W-1:0] entry = {grant_lane, grant_last, grant_tag, grant_write, grant_kind};

    // write data beats, mask bit set for a byte left alone
    wire        single_write = sdram_live && ((grant[1] && areq_write_q) || (grant[2] && hreq_write_q));
    wire [15:0] atomic_mask  = areq_addr_q[3] ? 16'h00ff : 16'hff00;
    wire [15:0] host_mask    = ~(16'h000f << {hreq_addr_q[3:2], 2'b00});
    wire        trace_beat   = twd_valid && twd_ready && !trace_discard;

    assign twd_ready   = trace_active && sdram_live && (trace_discard || wdata_ready[trace_device]);
    wire [143:0] single_beat = grant[1] ? {atomic_mask, areq_data_q, areq_data_q}
                                        : {host_mask, hreq_data_q, hreq_data_q, hreq_data_q, hreq_data_q};
    wire [143:0] trace_word  = {16'h0000, twd_data};

    assign wdata       = {(trace_beat && trace_device) ? trace_word : single_beat,
                          (trace_beat && !trace_device) ? trace_word : single_beat};
    assign wdata_valid = {(single_write && grant_device) || (trace_beat && trace_device),
                          (single_write && !grant_device) || (trace_beat && !trace_device)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn          <= 2'd0;
            trace_active  <= 1'b0;
            trace_device  <= 1'b0;
            trace_left    <= 5'd0;
            trace_discard <= 1'b0;
        end else begin
            if (granted)
                turn <= offset + turn + 2'd1;

            if (grant[3]) begin
                trace_active  <= 1'b1;
                trace_device  <= trace_target;
                trace_left    <= 5'd31;
                trace_discard <= !sdram_live;
            end else if (twd_valid && twd_ready) begin
                trace_left <= trace_left - 5'd1;
                if (trace_left == 5'd0)
                    trace_active <= 1'b0;
            end

            // a stripe whose command was flushed by an sdram reset is drained unwritten
            if (!sdram_live && trace_active)
                trace_discard <= 1'b1;
        end
    end

    // pending queues, one per device, in command order
    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : device
            membridge_queue #(.WIDTH(ENTRY_W), .ADDR_W(5)) queue (
                .clk(clk), .rst_n(rst_n),
                .push(granted && grant_device == d), .push_data(entry), .room(queue_room[d]),
                .fail(!sdram_live),
                .head_valid(head_valid[d]), .head_data(head_data[d]), .head_failed(head_failed[d]),
                .pop(queue_pop[d])
            );
        end
    endgenerate

    // return merge, one entry a cycle from either device
    reg  [4:0] beat_count [0:1];
    reg        last_served;

    wire [1:0] can_serve = {head_valid[1] && (head_failed[1] || ret_fifo_valid[1]),
                            head_valid[0] && (head_failed[0] || ret_fifo_valid[0])};
    wire       serve_device = (can_serve == 2'b11) ? ~last_served : can_serve[1];
    wire       serve = |can_serve;

    wire [ENTRY_W-1:0] served    = head_data[serve_device];
    wire [1:0]         kind      = served[1:0];
    wire               is_write  = served[2];
    wire [11:0]        tag       = served[14:3];
    wire [4:0]         last_beat = served[19:15];
    wire [1:0]         lane      = served[21:20];
    wire               failed    = head_failed[serve_device];
    wire [4:0]         beat      = beat_count[serve_device];
    wire               final_beat = is_write || beat == last_beat;
    wire [127:0]       data      = failed ? 128'd0 : ret_fifo_data[128*serve_device +: 128];

    assign host_served = serve && kind == KIND_HOST;

    assign ret_fifo_ready = {serve && serve_device && !failed, serve && !serve_device && !failed};
    assign queue_pop      = {serve && serve_device && final_beat, serve && !serve_device && final_beat};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_served   <= 1'b0;
            beat_count[0] <= 5'd0;
            beat_count[1] <= 5'd0;
            ret_valid  <= 1'b0;
            ret_tag    <= {`TAG_W{1'b0}};
            ret_beat   <= 6'd0;
            ret_data   <= 128'd0;
            ret_error  <= 1'b0;
            arsp_valid <= 1'b0;
            arsp_tag   <= 4'd0;
            arsp_data  <= 64'd0;
            arsp_error <= 1'b0;
            hrsp_valid <= 1'b0;
            hrsp_data  <= 32'd0;
            hrsp_error <= 1'b0;
            tack_valid  <= 1'b0;
            tack_device <= 1'b0;
            tack_error  <= 1'b0;
        end else begin
            if (serve) begin
                last_served <= serve_device;
                beat_count[serve_device] <= final_beat ? 5'd0 : beat + 5'd1;
            end

            ret_valid  <= serve && kind == KIND_FETCH;
            ret_tag    <= tag[`TAG_W-1:0];
            ret_beat   <= {1'b0, beat};
            ret_data   <= data;
            ret_error  <= failed;

            arsp_valid <= serve && kind == KIND_ATOMIC;
            arsp_tag   <= tag[3:0];
            arsp_data  <= lane[1] ? data[127:64] : data[63:0];
            arsp_error <= failed;

            hrsp_valid <= host_served || host_refuse;
            hrsp_data  <= host_refuse ? 32'd0 : data[32*lane +: 32];
            hrsp_error <= failed || host_refuse;

            tack_valid  <= serve && kind == KIND_TRACE;
            tack_device <= serve_device;
            tack_error  <= failed;
        end
    end

    // counters 76 to 81
    reg [31:0] reads [0:1];
    reg [31:0] writes [0:1];
    reg [31:0] errors;
    reg [31:0] refreshes;

    wire served_error = serve && failed && final_beat;

    // increments registered, to keep the grant off the counters' carry chains
    reg       count_read, count_write, count_error;
    reg       count_device;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads[0]  <= 32'd0;
            reads[1]  <= 32'd0;
            writes[0] <= 32'd0;
            writes[1] <= 32'd0;
            errors    <= 32'd0;
            refreshes <= 32'd0;
            count_read   <= 1'b0;
            count_write  <= 1'b0;
            count_error  <= 1'b0;
            count_device <= 1'b0;
        end else begin
            count_read   <= issued && !grant_write;
            count_write  <= issued && grant_write;
            count_error  <= served_error;
            count_device <= grant_device;
            if (count_read)
                reads[count_device] <= reads[count_device] + 32'd1;
            if (count_write)
                writes[count_device] <= writes[count_device] + 32'd1;
            if (count_error)
                errors <= errors + 32'd1;
            refreshes <= refreshes + {31'd0, refresh_seen[0]} + {31'd0, refresh_seen[1]};
        end
    end

    assign counters = {refreshes, errors, writes[1], writes[0], reads[1], reads[0]};

endmodule
