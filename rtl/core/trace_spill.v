`include "arouca_defs.vh"

module trace_spill #(
    parameter SLOTS      = 3072,
    parameter LATENCY    = 2,
    parameter STRIPE_GAP = 256
) (
    input  wire         clk,
    input  wire         clk_en,
    input  wire         rst_n,

    input  wire [1:0]   landed,
    input  wire         flush,
    input  wire         restart,
    input  wire [37:0]  now,

    output wire         read_enable,
    output wire [1:0]   read_bank,
    output wire [9:0]   read_row,
    input  wire         read_valid,
    input  wire [127:0] read_record,

    output wire         freed,
    output wire         busy,
    output wire [14:0]  stripe,
    output wire         wrapped,

    output wire         treq_valid,
    input  wire         treq_ready,
    output wire [26:0]  treq_addr,
    output wire         twd_valid,
    input  wire         twd_ready,
    output wire [127:0] twd_data,

    input  wire         tack_valid,
    input  wire         tack_device,
    input  wire         tack_error,
    output wire [6:0]   lost
);

    localparam       SKID     = LATENCY + 2;
    localparam [8:0] GAP_LOAD = STRIPE_GAP - 1;

    reg  [12:0]  avail;
    reg          active;
    reg          addr_sent;
    reg  [5:0]   to_read;
    reg  [5:0]   beats_left;
    reg  [14:0]  stripe_index;
    reg          wrap_seen;
    reg  [37:0]  pad_time;
    reg  [8:0]   stripe_wait;

    reg  [1:0]   bank;
    reg  [9:0]   row;
    reg  [2:0]   in_flight;

    // Stripes alternate between the devices, and each device holds at most one
    // stripe that is not yet acknowledged. Writing resumes at a failed stripe's
    // address, so a later stripe of the other device that was already written
    // is overwritten and its records are lost as well.
    reg  [5:0]   stripe_records;
    reg  [1:0]   owed;
    reg  [1:0]   sent;
    reg  [14:0]  sent_stripe  [0:1];
    reg  [5:0]   sent_records [0:1];
    reg          rewind;
    reg  [14:0]  rewind_stripe;

    reg  [127:0] skid [0:SKID-1];
    reg  [1:0]   skid_head;
    reg  [1:0]   skid_tail;
    reg  [2:0]   skid_count;

    // stripe start; one stripe of 32 records every 256 cycles is the 100 MB/s
    // that the memory budget gives the spill, counted from the previous start
    wire        full_stripe = avail >= 13'd32;
    wire        start       = clk_en && !active && stripe_wait == 9'd0 && !rewind && !owed[stripe_index[0]] &&
                              (full_stripe || (flush && avail != 13'd0));
    wire [5:0]  claim       = full_stripe ? 6'd32 : avail[5:0];

    // record reads
    wire issue = active && to_read != 6'd0 && (skid_count + in_flight) < SKID;

    // beats
    wire padding  = to_read == 6'd0 && in_flight == 3'd0 && skid_count == 3'd0;
    wire beat_out = active && beats_left != 6'd0 && (padding || skid_count != 3'd0);
    wire beat     = beat_out && twd_ready && clk_en;
    wire pop      = beat && !padding;
    wire request  = active && !addr_sent && !rewind;
    wire finish   = active && addr_sent && beats_left == 6'd0;

    wire [127:0] pad_record = {pad_time, 2'd3, `TRC_PAD, 8'd0, 24'd0, 48'd0};

    // acknowledges
    wire        ack_device = tack_device;
    wire        ack_other  = !tack_device;
    wire        ack        = clk_en && tack_valid;
    wire        ack_failed = ack && tack_error && sent[ack_device];
    wire        ack_after  = ack && !tack_error && rewind && sent[ack_device] &&
                             sent_stripe[ack_device] == rewind_stripe + 15'd1;
    wire        ack_next   = ack_failed && sent[ack_other] && !owed[ack_other] &&
                             sent_stripe[ack_other] == sent_stripe[ack_device] + 15'd1;
    wire        rewind_now = clk_en && rewind && owed == 2'b00 && (!active || !addr_sent);

    assign lost = (ack_failed || ack_after ? {1'b0, sent_records[ack_device]} : 7'd0) +
                  (ack_next ? {1'b0, sent_records[ack_other]} : 7'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            avail        <= 13'd0;
            active       <= 1'b0;
            addr_sent    <= 1'b0;
            to_read      <= 6'd0;
            beats_left   <= 6'd0;
            stripe_index <= 15'd0;
            wrap_seen    <= 1'b0;
            pad_time     <= 38'd0;
            stripe_wait  <= 9'd0;
            bank         <= 2'd0;
            row          <= 10'd0;
            in_flight    <= 3'd0;
            stripe_records  <= 6'd0;
            owed            <= 2'b00;
            sent            <= 2'b00;
            sent_stripe[0]  <= 15'd0;
            sent_stripe[1]  <= 15'd0;
            sent_records[0] <= 6'd0;
            sent_records[1] <= 6'd0;
            rewind          <= 1'b0;
            rewind_stripe   <= 15'd0;
        end else if (clk_en) begin
            avail <= avail + {11'd0, landed} - (start ? {7'd0, claim} : 13'd0);

            if (start)
                stripe_wait <= GAP_LOAD;
            else if (stripe_wait != 9'd0)
                stripe_wait <= stripe_wait - 9'd1;

            if (start) begin
                active         <= 1'b1;
                addr_sent      <= 1'b0;
                to_read        <= claim;
                beats_left     <= 6'd32;
                pad_time       <= now;
                stripe_records <= claim;
            end else begin
                if (issue)
                    to_read <= to_read - 6'd1;
                if (beat)
                    beats_left <= beats_left - 6'd1;
                if (request && treq_ready)
                    addr_sent <= 1'b1;
                if (finish) begin
                    active       <= 1'b0;
                    stripe_index <= stripe_index + 15'd1;
                    if (stripe_index == 15'h7FFF)
                        wrap_seen <= 1'b1;
                end
            end

            if (restart) begin
                stripe_index <= 15'd0;
                wrap_seen    <= 1'b0;
            end

            // stripes owed an acknowledge
            if (request && treq_ready) begin
                owed[stripe_index[0]]         <= 1'b1;
                sent[stripe_index[0]]         <= 1'b1;
                sent_stripe[stripe_index[0]]  <= stripe_index;
                sent_records[stripe_index[0]] <= stripe_records;
            end
            if (ack)
                owed[ack_device] <= 1'b0;
            if (ack_failed || ack_after)
                sent[ack_device] <= 1'b0;
            if (ack_next)
                sent[ack_other] <= 1'b0;
            if (ack_failed && (!rewind || sent_stripe[ack_device] == rewind_stripe - 15'd1)) begin
                rewind        <= 1'b1;
                rewind_stripe <= sent_stripe[ack_device];
            end

            // write again from the first stripe lost
            if (rewind_now) begin
                rewind       <= 1'b0;
                sent         <= 2'b00;
                stripe_index <= rewind_stripe;
            end

            if (issue) begin
                if (bank == 2'd2) begin
                    bank <= 2'd0;
                    row  <= row + 10'd1;
                end else begin
                    bank <= bank + 2'd1;
                end
            end

            in_flight <= in_flight + {2'd0, issue} - {2'd0, read_valid};
        end
    end

    // skid buffer behind the banks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_head  <= 2'd0;
            skid_tail  <= 2'd0;
            skid_count <= 3'd0;
        end else if (clk_en) begin
            if (read_valid)
                skid_tail <= skid_tail == SKID - 1 ? 2'd0 : skid_tail + 2'd1;
            if (pop)
                skid_head <= skid_head == SKID - 1 ? 2'd0 : skid_head + 2'd1;
            skid_count <= skid_count + {2'd0, read_valid} - {2'd0, pop};
        end
    end

    always @(posedge clk)
        if (clk_en && read_valid)
            skid[skid_tail] <= read_record;

    assign read_enable = issue;
    assign read_bank   = bank;
    assign read_row    = row;
    assign freed       = read_valid;
    assign busy        = active || owed != 2'b00 || rewind;
    assign stripe      = stripe_index;
    assign wrapped     = wrap_seen;

    // a disabled cycle must never complete a transfer that the unit does not see
    assign treq_valid = request && clk_en;
    assign treq_addr  = {3'b111, stripe_index, 9'd0};
    assign twd_valid  = beat_out && clk_en;
    assign twd_data   = padding ? pad_record : skid[skid_head];

endmodule
