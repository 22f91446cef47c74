module cdc_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);
    reg [WIDTH-1:0]            stage_meta;
    reg [WIDTH*(STAGES-1)-1:0] stage_sync;

    // kept apart like reset_sync, so that one synchronizer per destination
    // stays beside it
    generate
        if (STAGES > 2) begin : chain
            (* keep *)
            always @(posedge clk) begin
                stage_meta <= d;
                stage_sync <= {stage_sync[WIDTH*(STAGES-2)-1:0], stage_meta};
            end
        end else begin : pair
            (* keep *)
            always @(posedge clk) begin
                stage_meta <= d;
                stage_sync <= stage_meta;
            end
        end
    endgenerate

    assign q = stage_sync[WIDTH*(STAGES-1)-1 -: WIDTH];
endmodule

module reset_sync #(
    parameter SYNC_ASSERT = 0
) (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);
    reg rst_meta;
    reg rst_sync;

    // Kept, because synthesis would otherwise merge the synchronizers of
    // different crossings and ports that share a reset into one pair of
    // flops, whose output then has to reach all of them across the device.
    (* keep *)
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            rst_meta <= 1'b0;
            rst_sync <= 1'b0;
        end else begin
            rst_meta <= 1'b1;
            rst_sync <= rst_meta;
        end
    end

    // With SYNC_ASSERT the output is registered once more without a reset,
    // so it asserts at a clock edge as well and can be used as data. A
    // pulse holds rst_sync low across at least one edge, so it is never
    // missed.
    generate
        if (SYNC_ASSERT != 0) begin : clocked
            /* verilator lint_off PROCASSINIT */
            reg rst_clocked = 1'b0;
            /* verilator lint_on PROCASSINIT */

            (* keep *)
            always @(posedge clk)
                rst_clocked <= rst_sync;

            assign rst_n = rst_clocked;
        end else begin : direct
            assign rst_n = rst_sync;
        end
    endgenerate
endmodule

// Both sides of a crossing leave reset together. A reset of either side
// clears the handshake of both sides at once (the two resets are combined
// and enter each domain through its own reset_sync). The writer then asks
// for a flush, the reader steps its pointer up to the writer's frozen
// pointer and acknowledges, and only after the four-phase request and
// acknowledge have completed does either side run. The request and
// acknowledge chains are reset with the rest, so a level left over from an
// earlier epoch is never taken as a new acknowledge.
module cdc_flush_ctrl (
    input  wire wclk,
    input  wire wrst_n,
    output wire w_run,

    input  wire rclk,
    input  wire rrst_n,
    output wire r_flush,
    input  wire r_level,
    output wire r_run
);
    localparam WAIT   = 3'd0;
    localparam SETTLE = 3'd1;
    localparam HOLD   = 3'd2;
    localparam FLUSH  = 3'd3;
    localparam ACK    = 3'd4;
    localparam RUN    = 3'd5;

    wire both_rst_n = wrst_n & rrst_n;
    wire w_both_rst_n;
    wire r_both_rst_n;

    reset_sync w_reset (.clk(wclk), .arst_n(both_rst_n), .rst_n(w_both_rst_n));
    reset_sync r_reset (.clk(rclk), .arst_n(both_rst_n), .rst_n(r_both_rst_n));

    reg w_request;
    reg w_running;
    reg ack_meta;
    reg ack_sync;
    reg r_ack;
    reg req_meta;
    reg req_sync;
    reg [2:0] r_state;
    reg r_flushing;
    reg r_running;

    // write side
    always @(posedge wclk or negedge w_both_rst_n) begin
        if (!w_both_rst_n) begin
            ack_meta <= 1'b0;
            ack_sync <= 1'b0;
        end else begin
            ack_meta <= r_ack;
            ack_sync <= ack_meta;
        end
    end

    always @(posedge wclk or negedge w_both_rst_n) begin
        if (!w_both_rst_n) begin
            w_request <= 1'b0;
            w_running <= 1'b0;
        end else if (!w_running) begin
            if (ack_sync) begin
                w_request <= 1'b0;
                w_running <= 1'b1;
            end else begin
                w_request <= 1'b1;
            end
        end
    end

    // read side
    always @(posedge rclk or negedge r_both_rst_n) begin
        if (!r_both_rst_n) begin
            req_meta <= 1'b0;
            req_sync <= 1'b0;
        end else begin
            req_meta <= w_request;
            req_sync <= req_meta;
        end
    end

    // The writer's pointer settles no later than one clock after the
    // request is seen, because its last step is made no later than the write
    // clock that raises the request. HOLD gives a second clock of margin.
    always @(posedge rclk or negedge r_both_rst_n) begin
        if (!r_both_rst_n) begin
            r_state    <= WAIT;
            r_ack      <= 1'b0;
            r_flushing <= 1'b0;
            r_running  <= 1'b0;
        end else begin
            case (r_state)
                WAIT:    if (req_sync) r_state <= SETTLE;
                SETTLE:  r_state <= HOLD;
                HOLD:    begin
                             r_state    <= FLUSH;
                             r_flushing <= 1'b1;
                         end
                FLUSH:   if (r_level) begin
                             r_state    <= ACK;
                             r_ack      <= 1'b1;
                             r_flushing <= 1'b0;
                         end
                ACK:     if (!req_sync) begin
                             r_state   <= RUN;
                             r_ack     <= 1'b0;
                             r_running <= 1'b1;
                         end
                default: r_state <= RUN;
            endcase
        end
    end

    // The flags that reach the pointers follow the handshake's next state
    // but change only at a clock edge, one edge after a clear at the most.
    // A flag cleared between edges would reach the pointer bits, which have
    // no reset, through routes of different delay and could load some of
    // them and not others.
    wire w_start = !w_running && ack_sync;
    wire r_start = r_state == ACK && !req_sync;
    wire r_stop  = r_state == FLUSH && r_level;

    /* verilator lint_off PROCASSINIT */
    reg w_run_clocked   = 1'b0;
    reg r_run_clocked   = 1'b0;
    reg r_flush_clocked = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge wclk)
        w_run_clocked <= w_running || w_start;

    always @(posedge rclk) begin
        r_run_clocked   <= r_running || r_start;
        r_flush_clocked <= r_state == HOLD || (r_flushing && !r_stop);
    end

    assign w_run   = w_run_clocked;
    assign r_flush = r_flush_clocked;
    assign r_run   = r_run_clocked;
endmodule

module cdc_fifo #(
    parameter WIDTH        = 32,
    parameter ADDR_W       = 4,
    parameter STAGED_WRITE = 0
) (
    input  wire             wclk,
    input  wire             wrst_n,
    input  wire             wvalid,
    output wire             wready,
    input  wire [WIDTH-1:0] wdata,
    output wire [ADDR_W:0]  wfree,

    input  wire             rclk,
    input  wire             rrst_n,
    output wire             rvalid,
    input  wire             rready,
    output wire [WIDTH-1:0] rdata
);
    localparam DEPTH = 1 << ADDR_W;

    function [ADDR_W:0] to_gray;
        input [ADDR_W:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // each bit is a separate reduction, so synthesis builds shallow trees
    // instead of one carry-like chain
    function [ADDR_W:0] from_gray;
        input [ADDR_W:0] value;
        integer i;
        for (i = 0; i <= ADDR_W; i = i + 1)
            from_gray[i] = ^(value >> i);
    endfunction

    wire w_run;
    wire r_run;
    wire r_flush;
    wire r_level;

    // Pointers power up at zero through the device's global set and are
    // never reset afterwards. A reset only ever steps the read pointer
    // forward, so every gray change of a running side is a single bit.
    // The ahead registers hold the next pointer value (binary on the write
    // side, gray on the read side) to keep adders off the flag paths.
    /* verilator lint_off PROCASSINIT */
    reg [ADDR_W:0] wptr_bin   = {(ADDR_W + 1){1'b0}};
    reg [ADDR_W:0] wptr_ahead = {{ADDR_W{1'b0}}, 1'b1};
    reg [ADDR_W:0] wptr_gray  = {(ADDR_W + 1){1'b0}};
    reg [ADDR_W:0] rptr_bin   = {(ADDR_W + 1){1'b0}};
    reg [ADDR_W:0] rptr_ahead = {{ADDR_W{1'b0}}, 1'b1};
    reg [ADDR_W:0] rptr_gray  = {(ADDR_W + 1){1'b0}};
    /* verilator lint_on PROCASSINIT */

    wire [ADDR_W:0] wptr_seen;
    wire [ADDR_W:0] rptr_seen;
    reg  [ADDR_W:0] rptr_seen_bin;

    cdc_flush_ctrl control (
        .wclk(wclk), .wrst_n(wrst_n), .w_run(w_run),
        .rclk(rclk), .rrst_n(rrst_n), .r_flush(r_flush), .r_level(r_level), .r_run(r_run)
    );

    cdc_sync #(.WIDTH(ADDR_W + 1)) wptr_to_read  (.clk(rclk), .d(wptr_gray), .q(wptr_seen));
    cdc_sync #(.WIDTH(ADDR_W + 1)) rptr_to_write (.clk(wclk), .d(rptr_gray), .q(rptr_seen));

    // write side, with full and free registered against a read pointer
    // one clock older, which can only understate the room
    reg             full;
    reg  [ADDR_W:0] free_words;
    wire            write      = wvalid & wready;
    wire [ADDR_W:0] wptr_after = write ? wptr_ahead : wptr_bin;
    wire [ADDR_W:0] used_after = wptr_after - rptr_seen_bin;
    wire [ADDR_W:0] free_after = (rptr_seen_bin ^ {1'b1, {ADDR_W{1'b0}}}) - wptr_after;

    assign wready = w_run & ~full;
    assign wfree  = w_run ? free_words : {(ADDR_W + 1){1'b0}};

    // With STAGED_WRITE the storage is written a clock after the pointer
    // moves, from registers that the placer can put beside the storage, and
    // the gray pointer follows the storage write so that the reader never
    // sees a word before it is stored. The pointer loop then stays apart
    // from the storage's write enables.
    reg              store;
    reg [ADDR_W-1:0] store_addr;
    reg [WIDTH-1:0]  store_data;

    generate
        if (STAGED_WRITE != 0) begin : staged
            always @(posedge wclk) begin
                store      <= write;
                store_addr <= wptr_bin[ADDR_W-1:0];
                store_data <= wdata;
            end
        end else begin : direct
            always @(*) begin
                store      = write;
                store_addr = wptr_bin[ADDR_W-1:0];
                store_data = wdata;
            end
        end
    endgenerate

    // the pointer whose word is stored, or the binary pointer while stopped
    wire [ADDR_W:0] stored = (STAGED_WRITE != 0) ? wptr_bin : wptr_after;

    // While a side is stopped its ahead and gray registers are loaded again
    // from the binary pointer. A reset of the side's own domain clears the
    // logic behind wvalid or rready between edges, so the last edge before
    // the stop can load some pointer bits and not others. The flush then
    // moves the reader to whatever binary pointer the writer holds.
    always @(posedge wclk) begin
        rptr_seen_bin <= from_gray(rptr_seen);
        full          <= used_after[ADDR_W];
        free_words    <= free_after;
        if (write)
            wptr_bin <= wptr_ahead;
        if (write || !w_run)
            wptr_ahead <= wptr_after + 1'b1;
        if (store || !w_run)
            wptr_gray <= to_gray(stored);
    end

    // read side, with the level flag registered against the pointer after
    // this clock and a write pointer one clock older, which can only
    // understate the words present
    reg              out_valid;
    reg  [WIDTH-1:0] out_data;
    reg              level;
    wire [ADDR_W:0]  rptr_next = rptr_bin + 1'b1;
    wire             fetch     = r_run & ~level & (~out_valid | rready);
    wire             step      = fetch | (r_flush & ~level);

    assign r_level = level;

    always @(posedge rclk) begin
        level <= step ? (rptr_ahead == wptr_seen) : (rptr_gray == wptr_seen);
        if (step) begin
            rptr_bin   <= rptr_next;
            rptr_gray  <= rptr_ahead;
            rptr_ahead <= to_gray(rptr_next + 1'b1);
        end else if (!r_run) begin
            rptr_gray  <= to_gray(rptr_bin);
            rptr_ahead <= to_gray(rptr_next);
        end
        if (!r_run)
            out_valid <= 1'b0;
        else if (fetch)
            out_valid <= 1'b1;
        else if (rready)
            out_valid <= 1'b0;
    end

    assign rvalid = out_valid & r_run;
    assign rdata  = out_data;

    // storage
    generate
        if (ADDR_W >= 9) begin : block
            (* ram_style = "block" *) reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge wclk)
                if (store) mem[store_addr] <= store_data;

            always @(posedge rclk)
                if (fetch) out_data <= mem[rptr_bin[ADDR_W-1:0]];
        end else begin : distributed
            (* ram_style = "distributed" *) reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge wclk)
                if (store) mem[store_addr] <= store_data;

            always @(posedge rclk)
                if (fetch) out_data <= mem[rptr_bin[ADDR_W-1:0]];
        end
    endgenerate

`ifndef SYNTHESIS
    function multi_bit;
        input [ADDR_W:0] previous;
        input [ADDR_W:0] current;
        reg   [ADDR_W:0] change;
        begin
            change    = previous ^ current;
            multi_bit = |(change & (change - 1'b1));
        end
    endfunction

    // a reload while the side is stopped may change several bits, since the
    // other side uses the pointer only in the flush that follows
    reg [ADDR_W:0] wptr_gray_last;
    reg [ADDR_W:0] rptr_gray_last;
    reg            w_reload_last;
    reg            r_reload_last;

    always @(posedge wclk) begin
        if (multi_bit(wptr_gray_last, wptr_gray) && !w_reload_last) begin
            $display("%m GRAY STEP VIOLATION wptr_gray %h to %h at %t", wptr_gray_last, wptr_gray, $time);
            $fatal;
        end
        wptr_gray_last <= wptr_gray;
        w_reload_last  <= !store && !w_run;
    end

    always @(posedge rclk) begin
        if (multi_bit(rptr_gray_last, rptr_gray) && !r_reload_last) begin
            $display("%m GRAY STEP VIOLATION rptr_gray %h to %h at %t", rptr_gray_last, rptr_gray, $time);
            $fatal;
        end
        rptr_gray_last <= rptr_gray;
        r_reload_last  <= !step && !r_run;
    end
`endif
endmodule

module cdc_handshake #(
    parameter WIDTH = 32
) (
    input  wire             sclk,
    input  wire             srst_n,
    input  wire             svalid,
    output wire             sready,
    input  wire [WIDTH-1:0] sdata,

    input  wire             dclk,
    input  wire             drst_n,
    output wire             dvalid,
    input  wire             dready,
    output wire [WIDTH-1:0] ddata
);
    wire s_run;
    wire d_run;
    wire d_flush;
    wire d_level;

    // one-bit gray pointers, one step per word, power-up value only
    /* verilator lint_off PROCASSINIT */
    reg req_gray = 1'b0;
    reg ack_gray = 1'b0;
    /* verilator lint_on PROCASSINIT */

    reg  [WIDTH-1:0] hold_data;
    wire             req_seen;
    wire             ack_seen;

    cdc_flush_ctrl control (
        .wclk(sclk), .wrst_n(srst_n), .w_run(s_run),
        .rclk(dclk), .rrst_n(drst_n), .r_flush(d_flush), .r_level(d_level), .r_run(d_run)
    );

    cdc_sync req_to_dest   (.clk(dclk), .d(req_gray), .q(req_seen));
    cdc_sync ack_to_source (.clk(sclk), .d(ack_gray), .q(ack_seen));

    // source side, data held until the destination has copied it
    assign sready = s_run & (req_gray == ack_seen);

    always @(posedge sclk) begin
        if (svalid & sready) begin
            hold_data <= sdata;
            req_gray  <= ~req_gray;
        end
    end

    // destination side
    reg              out_valid;
    reg  [WIDTH-1:0] out_data;
    wire             take = d_run & ~d_level & (~out_valid | dready);

    assign d_level = (ack_gray == req_seen);

    always @(posedge dclk) begin
        if (take | (d_flush & ~d_level))
            ack_gray <= ~ack_gray;
        if (take)
            out_data <= hold_data;
        if (!d_run)
            out_valid <= 1'b0;
        else if (take)
            out_valid <= 1'b1;
        else if (dready)
            out_valid <= 1'b0;
    end

    assign dvalid = out_valid & d_run;
    assign ddata  = out_data;
endmodule
