`include "arouca_defs.vh"

module fetch_engine (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   direct_valid,
    input  wire [1:0]             direct_port,
    input  wire [22:0]            direct_beat,
    input  wire [5:0]             direct_first,
    input  wire [6:0]             direct_left,
    input  wire [2:0]             direct_slot,
    input  wire [7:0]             direct_qp,

    input  wire                   job_valid,
    input  wire [1:0]             job_port,
    input  wire [22:0]            job_beat,
    input  wire [6:0]             job_beats,
    input  wire [2:0]             job_slot,
    input  wire [7:0]             job_qp,

    output wire [3:0]             busy,
    output wire                   out_free,

    output reg                    fetch_valid,
    input  wire                   fetch_ready,
    output wire [26:0]            fetch_addr,
    output reg  [5:0]             fetch_beats,
    output reg  [`TAG_W-1:0]      fetch_tag,

    output reg                    ev_valid,
    output wire [`TEV_W-1:0]      ev
);

    reg  [3:0]   job_busy;
    reg  [22:0]  job_next  [0:3];
    reg  [6:0]   job_left  [0:3];
    reg  [6:0]   job_row   [0:3];
    reg  [2:0]   job_slot_r [0:3];
    reg  [7:0]   job_qp_r  [0:3];
    reg  [7:0]   out_qp;
    reg          out_command;
    reg  [1:0]   last_port;
    reg  [22:0]  out_beat;

    assign busy       = job_busy;
    assign out_free   = !fetch_valid || fetch_ready;
    assign fetch_addr = {out_beat, 4'b0000};

    // round-robin pick among waiting jobs
    reg        pick_valid;
    reg  [1:0] pick_port;
    reg  [1:0] candidate;
    integer    k;

    always @* begin
        pick_valid = 1'b0;
        pick_port  = 2'd0;
        candidate  = 2'd0;
        for (k = 4; k >= 1; k = k - 1) begin
            candidate = last_port + k[1:0];
            if (job_busy[candidate]) begin
                pick_valid = 1'b1;
                pick_port  = candidate;
            end
        end
    end

    // a request stops at the end of its 512-byte stripe, so every request
    // after the first of a packet starts on a stripe boundary
    wire        take_direct = out_free && direct_valid && direct_first != 6'd0;
    wire        take_job    = out_free && !take_direct && pick_valid;
    wire [22:0] pick_beat   = job_next[pick_port];
    wire [6:0]  pick_left   = job_left[pick_port];
    wire [6:0]  pick_room   = 7'd32 - {2'b00, pick_beat[4:0]};
    wire [6:0]  pick_size   = (pick_left < pick_room) ? pick_left : pick_room;

    integer p;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_beats <= 6'd0;
            fetch_tag   <= {`TAG_W{1'b0}};
            out_beat    <= 23'd0;
            out_qp      <= 8'd0;
            out_command <= 1'b0;
            ev_valid    <= 1'b0;
            last_port   <= 2'd3;
            job_busy    <= 4'b0000;
            for (p = 0; p < 4; p = p + 1) begin
                job_next[p]   <= 23'd0;
                job_left[p]   <= 7'd0;
                job_row[p]    <= 7'd0;
                job_slot_r[p] <= 3'd0;
                job_qp_r[p]   <= 8'd0;
            end
        end else begin
            if (out_free)
                fetch_valid <= take_direct || take_job;
            ev_valid <= take_direct || take_job;

            if (take_direct) begin
                out_beat    <= direct_beat;
                fetch_beats <= direct_first;
                fetch_tag   <= {direct_port, direct_slot, 7'd0};
                out_qp      <= direct_qp;
                out_command <= 1'b1;
                last_port   <= direct_port;
            end else if (take_job) begin
                out_beat    <= pick_beat;
                fetch_beats <= pick_size[5:0];
                fetch_tag   <= {pick_port, job_slot_r[pick_port], job_row[pick_port]};
                out_qp      <= job_qp_r[pick_port];
                out_command <= 1'b0;
                last_port   <= pick_port;
            end

            if (job_valid) begin
                job_busy[job_port]   <= job_beats != 7'd0;
                job_next[job_port]   <= job_beat;
                job_left[job_port]   <= job_beats;
                job_row[job_port]    <= 7'd0;
                job_slot_r[job_port] <= job_slot;
                job_qp_r[job_port]   <= job_qp;
            end
            if (take_direct) begin
                job_busy[direct_port]   <= direct_left != 7'd0;
                job_next[direct_port]   <= {direct_beat[22:5] + 18'd1, 5'd0};
                job_left[direct_port]   <= direct_left;
                job_row[direct_port]    <= {1'b0, direct_first};
                job_slot_r[direct_port] <= direct_slot;
                job_qp_r[direct_port]   <= direct_qp;
            end else if (take_job) begin
                job_busy[pick_port]   <= pick_left != pick_size;
                job_next[pick_port]   <= {pick_beat[22:5] + 18'd1, 5'd0};
                job_left[pick_port]   <= pick_left - pick_size;
                job_row[pick_port]    <= job_row[pick_port] + pick_size;
            end
        end
    end

    // trace event in the first cycle of every request
    assign ev[`TEV_CODE] = `TRC_FETCH;
    assign ev[`TEV_QP]   = out_qp;
    assign ev[`TEV_PSN]  = 24'd0;
    assign ev[`TEV_DATA] = {6'd0, out_command, fetch_tag[`TAG_PORT], fetch_tag[`TAG_SLOT], fetch_tag[`TAG_ROW],
                            fetch_beats, out_beat};

`ifndef SYNTHESIS
    // simulation checks, counted so that a testbench can fail on them
    integer assert_count = 0;

    task report;
        input [8*64-1:0] text;
        begin
            $display("%t fetch_engine: %0s", $time, text);
            assert_count = assert_count + 1;
        end
    endtask

    always @(posedge clk or negedge rst_n)
        if (rst_n) begin
            if (direct_valid && direct_first != 6'd0 && !out_free)
                report("direct request while the output is busy");
            if (job_valid && job_busy[job_port])
                report("job loaded over a busy one");
        end
`endif

endmodule
