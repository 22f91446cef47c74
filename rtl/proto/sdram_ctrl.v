module sdram_ctrl #(
    parameter INIT_CYCLES      = 12500,
    parameter READ_DELAY       = 6,
    parameter REFRESH_INTERVAL = 960,
    parameter CLOCK_PS         = 8000
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         lane_flush,
    input  wire         quiesce_request,
    output wire         quiesced,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [27:0]  cmd_data,

    input  wire         wdata_valid,
    output wire         wdata_ready,
    input  wire [143:0] wdata,

    output reg          ret_valid,
    output reg  [127:0] ret_data,
    input  wire [4:0]   ret_free,

    output wire         sd_cke,
    output wire         sd_cs_n,
    output wire         sd_ras_n,
    output wire         sd_cas_n,
    output wire         sd_we_n,
    output wire [1:0]   sd_ba,
    output wire [12:0]  sd_a,
    output reg  [3:0]   sd_dqm,
    output reg  [31:0]  sd_dq_out,
    output reg          sd_dq_oe,
    input  wire [31:0]  sd_dq_in
);
`include "sdram_geometry.vh"

    // timing in controller cycles
    localparam RCD = (SDRAM_T_RCD_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RP  = (SDRAM_T_RP_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RAS = (SDRAM_T_RAS_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RC  = (SDRAM_T_RC_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RRD = (SDRAM_T_RRD_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam WR  = (SDRAM_T_WR_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RFC = (SDRAM_T_RFC_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam XSR = (SDRAM_T_XSR_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam MRD = SDRAM_T_MRD_CK;
    localparam BL  = SDRAM_BURST_LENGTH;

    // The write data lane sits beside the write crossing and follows the
    // decisions LANE cycles late, so commands are held back as long to leave
    // the controller with their data.
    localparam LANE = 2;

    // a precharge may follow a read by BL, since the last word leaves
    // cas latency - 1 edges after it; a write needs the bus quiet for one
    // edge after the last read word
    localparam READ_TO_PRE   = BL;
    localparam WRITE_TO_PRE  = BL - 1 + WR;
    localparam READ_TO_WRITE = SDRAM_CAS_LATENCY + BL + 1;
    localparam RETURN_DEPTH  = READ_DELAY + LANE + BL;

    // each wait is loaded with its count less one
    localparam integer RCD_N  = RCD - 1;
    localparam integer RP_N   = RP - 1;
    localparam integer RAS_N  = RAS - 1;
    localparam integer RC_N   = RC - 1;
    localparam integer RRD_N  = RRD - 1;
    localparam integer RFC_N  = RFC - 1;
    localparam integer MRD_N  = MRD - 1;
    localparam integer COL_N  = BL - 1;
    localparam integer RTP_N  = READ_TO_PRE - 1;
    localparam integer WTP_N  = WRITE_TO_PRE - 1;
    localparam integer TURN_N = READ_TO_WRITE - 1;
    localparam integer XSR_N  = XSR + 1;
    localparam integer INIT_N = INIT_CYCLES;
    localparam integer LAST_N = REFRESH_INTERVAL - 1;

    localparam [3:0]  RCD_WAIT  = RCD_N[3:0];
    localparam [3:0]  RP_WAIT   = RP_N[3:0];
    localparam [3:0]  RAS_WAIT  = RAS_N[3:0];
    localparam [3:0]  RC_WAIT   = RC_N[3:0];
    localparam [3:0]  RRD_WAIT  = RRD_N[3:0];
    localparam [3:0]  RFC_WAIT  = RFC_N[3:0];
    localparam [3:0]  MRD_WAIT  = MRD_N[3:0];
    localparam [3:0]  COL_WAIT  = COL_N[3:0];
    localparam [3:0]  RTP_WAIT  = RTP_N[3:0];
    localparam [3:0]  WTP_WAIT  = WTP_N[3:0];
    localparam [3:0]  TURN_WAIT = TURN_N[3:0];
    localparam [15:0] XSR_WAIT  = XSR_N[15:0];
    localparam [15:0] INIT_WAIT = INIT_N[15:0];
    localparam [9:0]  REFRESH_LAST = LAST_N[9:0];

    localparam [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, 3'd3, 1'b0, 3'b010};

    localparam [3:0] ST_POWERUP   = 4'd0;
    localparam [3:0] ST_INIT_PRE  = 4'd1;
    localparam [3:0] ST_INIT_REF1 = 4'd2;
    localparam [3:0] ST_INIT_REF2 = 4'd3;
    localparam [3:0] ST_INIT_MODE = 4'd4;
    localparam [3:0] ST_INIT_DONE = 4'd5;
    localparam [3:0] ST_RUN       = 4'd6;
    localparam [3:0] ST_REFRESH   = 4'd7;
    localparam [3:0] ST_SELF      = 4'd8;
    localparam [3:0] ST_SELF_EXIT = 4'd9;

    // survives sdram_rst_n, so a reset after power-up skips the long wait
    /* verilator lint_off PROCASSINIT */
    reg powered = 1'b0;
    /* verilator lint_on PROCASSINIT */

    reg  [3:0]  state;
    reg  [3:0]  state_next;
    reg         in_run;
    reg  [15:0] wait_count;
    reg         wait_done;

    // prefetched command
    reg         next_valid;
    reg  [27:0] next_command;
    reg         next_fresh;
    reg  [3:0]  row_match;

    // command being executed, with the timers of its bank
    reg         current_valid;
    reg         current_write;
    reg  [1:0]  current_bank;
    reg  [12:0] current_row;
    reg  [6:0]  current_col;
    reg  [4:0]  current_left;
    reg         current_last;
    reg         current_open;
    reg         current_hit;
    reg         current_rw_ok;
    reg         current_pre_ok;
    reg         current_act_ok;

    // banks and their timers; an ok flag says that a command decided now
    // may reach the pins, which it does two cycles later
    reg  [3:0]  bank_open;
    reg  [12:0] bank_row [0:3];
    reg  [3:0]  act_wait [0:3];
    reg  [3:0]  pre_wait [0:3];
    reg  [3:0]  rw_wait  [0:3];
    reg  [3:0]  act_ok;
    reg  [3:0]  pre_ok;
    reg  [3:0]  rrd_wait;
    reg  [3:0]  col_wait;
    reg  [3:0]  turn_wait;
    reg         rrd_ok;
    reg         col_ok;
    reg         turn_ok;

    reg  [9:0]  refresh_count;
    reg  [2:0]  refresh_owed;
    reg         want_idle;
    reg         quiesce;

    // decisions, registered before they act
    reg         do_read;
    reg         do_write;
    reg         do_pre;
    reg         do_act;
    reg         do_close;
    reg         do_refresh;
    reg         do_mode;
    reg         do_self;
    reg         do_take;

    reg  [1:0]  write_left;
    reg  [1:0]  beats_ready;

    // data lane: two beats, the serializer, and the write strobe and the
    // arrivals on their way between the lane and the decisions
    reg  [143:0] beat;
    reg          beat_valid;
    reg  [143:0] spare;
    reg          spare_valid;
    reg  [95:0]  write_words;
    reg  [11:0]  write_masks;
    reg  [1:0]   words_left;
    reg  [LANE-1:0] write_go;
    reg  [LANE-1:0] open_go;
    reg  [LANE-1:0] arrived;

    // command registers ahead of the lane delay
    reg          cke;
    reg          quiet;
    reg          cs_n;
    reg          ras_n;
    reg          cas_n;
    reg          we_n;
    reg  [1:0]   bank;
    reg  [12:0]  address_out;

    reg  [RETURN_DEPTH-1:0] read_line;
    reg  [RETURN_DEPTH-1:0] ack_line;
    reg  [127:0] assembly;
    reg          finished;
    reg  [127:0] finished_data;
    reg  [4:0]   free_seen;
    reg  [3:0]   returns_pending;
    reg          credit;

    integer i;
    integer row_bank;

    // Decisions are made on every other cycle, so none is in flight when
    // the next is made, and each is a flat AND of flops. The bank commands
    // exclude each other by construction: a column command needs the row
    // open, a precharge another row open and an activate the bank closed.
    reg  decide;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            decide <= 1'b0;
        else
            decide <= !decide;

    wire busy      = decide && in_run && !want_idle && !flush && current_valid;
    wire column_ok = busy && current_hit && col_ok && current_rw_ok;
    wire go_read   = column_ok && !current_write && credit;
    wire go_write  = column_ok && current_write && beats_ready != 2'd0 && turn_ok && (!current_last || credit);
    wire go_pre    = busy && current_open && !current_hit && current_pre_ok;
    wire go_act    = busy && !current_open && current_act_ok && rrd_ok;
    wire go_take   = decide && in_run && !flush && next_valid && !next_fresh && !current_valid;

    wire all_ready  = &act_ok;
    wire go_close   = decide && ((in_run && want_idle && bank_open != 4'd0 && &pre_ok && write_left == 2'd0)
                                  || state == ST_INIT_PRE);
    wire go_refresh = decide && all_ready && ((state == ST_REFRESH && refresh_owed != 3'd0)
                                               || ((state == ST_INIT_REF1 || state == ST_INIT_REF2) && wait_done));
    wire go_mode    = decide && all_ready && state == ST_INIT_MODE && wait_done;
    wire go_self    = decide && all_ready && state == ST_REFRESH && refresh_owed == 3'd0 && quiesce;

    wire do_column  = do_read || do_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            do_read    <= 1'b0;
            do_write   <= 1'b0;
            do_pre     <= 1'b0;
            do_act     <= 1'b0;
            do_close   <= 1'b0;
            do_refresh <= 1'b0;
            do_mode    <= 1'b0;
            do_self    <= 1'b0;
            do_take    <= 1'b0;
        end else begin
            do_read    <= go_read;
            do_write   <= go_write;
            do_pre     <= go_pre;
            do_act     <= go_act;
            do_close   <= go_close;
            do_refresh <= go_refresh;
            do_mode    <= go_mode;
            do_self    <= go_self;
            do_take    <= go_take;
        end
    end

    assign cmd_ready = !next_valid;

    // prefetch, so that the command crossing never sees the decision logic
    wire [1:0]  next_bank = next_command[26:25];
    wire [12:0] next_row  = next_command[24:12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid   <= 1'b0;
            next_command <= 28'd0;
            next_fresh   <= 1'b0;
            row_match    <= 4'd0;
        end else begin
            next_fresh <= 1'b0;
            for (row_bank = 0; row_bank < 4; row_bank = row_bank + 1)
                row_match[row_bank] <= (do_act && {30'd0, current_bank} == row_bank) ? current_row == next_row : bank_row[row_bank] == next_row;
            if (flush) begin
                next_valid <= 1'b0;
            end else if (!next_valid) begin
                next_valid   <= cmd_valid;
                next_command <= cmd_data;
                next_fresh   <= 1'b1;
            end else if (do_take) begin
                next_valid <= 1'b0;
            end
        end
    end

    // bank timers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                act_wait[i] <= 4'd0;
                pre_wait[i] <= 4'd0;
                rw_wait[i]  <= 4'd0;
                bank_row[i] <= 13'd0;
            end
            act_ok    <= 4'hf;
            pre_ok    <= 4'hf;
            bank_open <= 4'd0;
            rrd_wait  <= 4'd0;
            col_wait  <= 4'd0;
            turn_wait <= 4'd0;
            rrd_ok    <= 1'b1;
            col_ok    <= 1'b1;
            turn_ok   <= 1'b1;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (act_wait[i] != 4'd0) act_wait[i] <= act_wait[i] - 4'd1;
                if (pre_wait[i] != 4'd0) pre_wait[i] <= pre_wait[i] - 4'd1;
                if (rw_wait[i] != 4'd0)  rw_wait[i]  <= rw_wait[i] - 4'd1;
                act_ok[i] <= (act_wait[i] <= 4'd2);
                pre_ok[i] <= (pre_wait[i] <= 4'd2);
            end
            if (rrd_wait != 4'd0)  rrd_wait  <= rrd_wait - 4'd1;
            if (col_wait != 4'd0)  col_wait  <= col_wait - 4'd1;
            if (turn_wait != 4'd0) turn_wait <= turn_wait - 4'd1;
            rrd_ok  <= (rrd_wait <= 4'd2);
            col_ok  <= (col_wait <= 4'd2);
            turn_ok <= (turn_wait <= 4'd2);

            if (do_act) begin
                bank_open[current_bank] <= 1'b1;
                bank_row[current_bank]  <= current_row;
                rw_wait[current_bank]   <= RCD_WAIT;
                pre_wait[current_bank]  <= RAS_WAIT;
                act_wait[current_bank]  <= RC_WAIT;
                pre_ok[current_bank]    <= RAS_WAIT <= 4'd1;
                act_ok[current_bank]    <= RC_WAIT <= 4'd1;
                rrd_wait <= RRD_WAIT;
                rrd_ok   <= RRD_WAIT <= 4'd1;
            end

            if (do_pre) begin
                bank_open[current_bank] <= 1'b0;
                if (act_wait[current_bank] <= RP_WAIT)
                    act_wait[current_bank] <= RP_WAIT;
                act_ok[current_bank] <= (act_wait[current_bank] <= 4'd2) && RP_WAIT <= 4'd1;
            end

            if (do_column) begin
                col_wait <= COL_WAIT;
                col_ok   <= COL_WAIT <= 4'd1;
                if (pre_wait[current_bank] <= (do_read ? RTP_WAIT : WTP_WAIT))
                    pre_wait[current_bank] <= do_read ? RTP_WAIT : WTP_WAIT;
                pre_ok[current_bank] <= (pre_wait[current_bank] <= 4'd2)
                                        && (do_read ? RTP_WAIT : WTP_WAIT) <= 4'd1;
            end
            if (do_read) begin
                turn_wait <= TURN_WAIT;
                turn_ok   <= TURN_WAIT <= 4'd1;
            end

            // precharge all, refresh and the mode register reach every bank
            if (do_close) begin
                bank_open <= 4'd0;
                for (i = 0; i < 4; i = i + 1) begin
                    if (act_wait[i] <= RP_WAIT)
                        act_wait[i] <= RP_WAIT;
                    act_ok[i] <= (act_wait[i] <= 4'd2) && RP_WAIT <= 4'd1;
                end
            end
            if (do_refresh || do_mode) begin
                for (i = 0; i < 4; i = i + 1)
                    act_wait[i] <= do_mode ? MRD_WAIT : RFC_WAIT;
                act_ok <= {4{(do_mode ? MRD_WAIT : RFC_WAIT) <= 4'd1}};
            end
        end
    end

    // current command; its timer flags follow the same events as the bank timers
    wire rw_ready_next  = rw_wait[next_bank] <= 4'd2;
    wire pre_ready_next = pre_wait[next_bank] <= 4'd2;
    wire act_ready_next = act_wait[next_bank] <= 4'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid  <= 1'b0;
            current_write  <= 1'b0;
            current_bank   <= 2'd0;
            current_row    <= 13'd0;
            current_col    <= 7'd0;
            current_left   <= 5'd0;
            current_last   <= 1'b0;
            current_open   <= 1'b0;
            current_hit    <= 1'b0;
            current_rw_ok  <= 1'b1;
            current_pre_ok <= 1'b1;
            current_act_ok <= 1'b1;
        end else begin
            if (do_column) begin
                current_col  <= current_col + 7'd1;
                current_left <= current_left - 5'd1;
                current_last <= current_left == 5'd1;
            end
            if (do_act) begin
                current_open <= 1'b1;
                current_hit  <= 1'b1;
            end
            if (do_pre || do_close) begin
                current_open <= 1'b0;
                current_hit  <= 1'b0;
            end
            current_rw_ok  <= do_act ? RCD_WAIT <= 4'd1 : rw_wait[current_bank] <= 4'd2;
            current_pre_ok <= (do_act || do_column) ? 1'b0 : pre_wait[current_bank] <= 4'd2;
            current_act_ok <= (do_act || do_pre || do_close || do_refresh || do_mode) ? 1'b0
                            : act_wait[current_bank] <= 4'd2;

            if (do_take) begin
                current_valid  <= 1'b1;
                current_write  <= next_command[27];
                current_bank   <= next_bank;
                current_row    <= next_row;
                current_col    <= next_command[11:5];
                current_left   <= next_command[4:0];
                current_last   <= next_command[4:0] == 5'd0;
                current_open   <= bank_open[next_bank] && !do_close;
                current_hit    <= bank_open[next_bank] && !do_close && row_match[next_bank];
                current_rw_ok  <= rw_ready_next;
                current_pre_ok <= pre_ready_next;
                current_act_ok <= act_ready_next && !do_close;
            end else if (do_column && current_last) begin
                current_valid <= 1'b0;
            end
            if (flush)
                current_valid <= 1'b0;
        end
    end

    always @(posedge clk)
        if (state == ST_INIT_DONE)
            powered <= 1'b1;

    // refresh interval, counted only while the controller owns the refresh
    reg  interval_done;
    wire owning        = state == ST_RUN || state == ST_REFRESH;
    wire counted       = do_refresh && state == ST_REFRESH;
    reg  [2:0] owed_after;

    always @(*) begin
        owed_after = refresh_owed;
        if (!owning)
            owed_after = 3'd0;
        else if (interval_done && !counted && refresh_owed != 3'd7)
            owed_after = refresh_owed + 3'd1;
        else if (!interval_done && counted)
            owed_after = refresh_owed - 3'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_count <= 10'd0;
            interval_done <= 1'b0;
            refresh_owed  <= 3'd0;
            want_idle     <= 1'b0;
        end else begin
            refresh_count <= (!owning || interval_done) ? 10'd0 : refresh_count + 10'd1;
            interval_done <= owning && !interval_done && refresh_count == REFRESH_LAST - 10'd1;
            refresh_owed  <= owed_after;
            want_idle     <= owed_after != 3'd0 || quiesce;
        end
    end

    // The quiesce request is registered beside its users, because its
    // synchronizer may sit well away from the controller.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            quiesce <= 1'b0;
        else
            quiesce <= quiesce_request;

    // sequencer
    always @(*) begin
        state_next = state;
        case (state)
            ST_POWERUP:   if (cke && wait_done) state_next = ST_INIT_PRE;
            ST_INIT_PRE:  if (do_close) state_next = ST_INIT_REF1;
            ST_INIT_REF1: if (do_refresh) state_next = ST_INIT_REF2;
            ST_INIT_REF2: if (do_refresh) state_next = ST_INIT_MODE;
            ST_INIT_MODE: if (do_mode) state_next = ST_INIT_DONE;
            ST_INIT_DONE: if (all_ready && decide) state_next = ST_RUN;
            ST_RUN:       if (want_idle && decide && bank_open == 4'd0 && write_left == 2'd0)
                              state_next = ST_REFRESH;
            ST_REFRESH:   if (do_self) state_next = ST_SELF;
                          else if (do_refresh || (decide && refresh_owed == 3'd0 && !quiesce))
                              state_next = ST_RUN;
            ST_SELF:      if (!quiesce) state_next = ST_SELF_EXIT;
            ST_SELF_EXIT: if (wait_done) state_next = ST_RUN;
            default:      state_next = ST_POWERUP;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= ST_POWERUP;
            in_run     <= 1'b0;
            wait_count <= 16'd0;
            wait_done  <= 1'b0;
            quiet      <= 1'b0;
            cke        <= 1'b0;
        end else begin
            state  <= state_next;
            in_run <= state_next == ST_RUN;
            if (wait_count != 16'd0)
                wait_count <= wait_count - 16'd1;
            wait_done <= (wait_count <= 16'd1);

            if (state == ST_POWERUP && !cke) begin
                cke        <= 1'b1;
                wait_count <= powered ? XSR_WAIT : INIT_WAIT;
                wait_done  <= 1'b0;
            end
            if (do_self)
                cke <= 1'b0;
            if (state == ST_SELF) begin
                quiet <= quiesce;
                if (!quiesce) begin
                    cke        <= 1'b1;
                    wait_count <= XSR_WAIT;
                    wait_done  <= 1'b0;
                end
            end
        end
    end

    // command pins
    wire any_command = do_column || do_pre || do_act || do_close || do_refresh || do_self || do_mode;
    wire [12:0] address = ({13{do_column}} & {4'b0000, current_col, 2'b00})
                        | ({13{do_act}} & current_row)
                        | ({13{do_close}} & 13'h0400)
                        | ({13{do_mode}} & MODE_WORD);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_n        <= 1'b1;
            ras_n       <= 1'b1;
            cas_n       <= 1'b1;
            we_n        <= 1'b1;
            bank        <= 2'd0;
            address_out <= 13'd0;
        end else begin
            cs_n        <= !any_command;
            ras_n       <= !(do_pre || do_act || do_close || do_refresh || do_self || do_mode);
            cas_n       <= !(do_column || do_refresh || do_self || do_mode);
            we_n        <= !(do_write || do_pre || do_close || do_mode);
            bank        <= {2{do_column || do_pre || do_act}} & current_bank;
            address_out <= address;
        end
    end

    // commands and the quiesced flag wait for the data lane
    sdram_delay #(.WIDTH(21), .STAGES(LANE), .RESET({1'b0, 4'hf, 2'd0, 13'd0, 1'b0})) command_lane (
        .clk(clk), .rst_n(rst_n),
        .d({cke, cs_n, ras_n, cas_n, we_n, bank, address_out, quiet}),
        .q({sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, quiesced})
    );

    // Beats are counted where the decisions are made: one is taken by each
    // write decided, and one comes back for each beat that enters the lane,
    // LANE cycles after it did. The lane holds two beats, so a count that
    // lags by the round trip still allows a burst every four cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_ready <= 2'd0;
            write_left  <= 2'd0;
        end else begin
            if (flush)
                beats_ready <= 2'd0;
            else
                beats_ready <= beats_ready + {1'b0, arrived[LANE-1]} - {1'b0, do_write};
            if (do_write)
                write_left <= 2'd3;
            else if (write_left != 2'd0)
                write_left <= write_left - 2'd1;
        end
    end

    // data lane; lane_flush comes from a reset synchronizer of its own
    // beside the lane and asserts with flush
    wire write_now = write_go[LANE-1];
    wire accept    = wdata_valid && !spare_valid;

    assign wdata_ready = !spare_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_go    <= {LANE{1'b0}};
            open_go     <= {LANE{1'b0}};
            arrived     <= {LANE{1'b0}};
            beat_valid  <= 1'b0;
            spare_valid <= 1'b0;
            beat        <= 144'd0;
            spare       <= 144'd0;
        end else begin
            write_go <= {write_go[LANE-2:0], do_write};
            open_go  <= {open_go[LANE-2:0], in_run || state == ST_REFRESH};
            if (lane_flush) begin
                arrived     <= {LANE{1'b0}};
                beat_valid  <= 1'b0;
                spare_valid <= 1'b0;
            end else begin
                arrived <= {arrived[LANE-2:0], accept};
                if (write_now && spare_valid) begin
                    beat        <= spare;
                    spare       <= wdata;
                    spare_valid <= accept;
                end else if (write_now || !beat_valid) begin
                    beat        <= wdata;
                    beat_valid  <= accept;
                end else if (!spare_valid) begin
                    spare       <= wdata;
                    spare_valid <= accept;
                end
            end
        end
    end

    // data pins; write data leaves with the command and on the next three edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sd_dqm      <= 4'hf;
            sd_dq_out   <= 32'd0;
            sd_dq_oe    <= 1'b0;
            write_words <= 96'd0;
            write_masks <= 12'hfff;
            words_left  <= 2'd0;
        end else if (write_now) begin
            sd_dq_out   <= beat[31:0];
            sd_dqm      <= beat[131:128];
            sd_dq_oe    <= 1'b1;
            write_words <= beat[127:32];
            write_masks <= beat[143:132];
            words_left  <= 2'd3;
        end else if (words_left != 2'd0) begin
            sd_dq_out   <= write_words[31:0];
            sd_dqm      <= write_masks[3:0];
            sd_dq_oe    <= 1'b1;
            write_words <= {32'd0, write_words[95:32]};
            write_masks <= {4'hf, write_masks[11:4]};
            words_left  <= words_left - 2'd1;
        end else begin
            sd_dq_oe <= 1'b0;
            sd_dqm   <= open_go[LANE-1] ? 4'h0 : 4'hf;
        end
    end

    // read return: words reach sd_dq_in READ_DELAY cycles after the command
    // leaves this block, and a write's acknowledge takes the same path so
    // that returns stay in command order
    wire capture     = |read_line[READ_DELAY+LANE+BL-1:READ_DELAY+LANE];
    wire finish_read = read_line[READ_DELAY+LANE+BL-1];
    wire finish_ack  = ack_line[READ_DELAY+LANE+BL-1];

    // Returns are registered twice on their way to the crossing, and its
    // free count once on the way back, so the crossing can sit apart from
    // the controller. The credit flag is one cycle old and reads are at least
    // BL cycles apart, so one entry of margin covers the read issued
    // meanwhile and a second the return that has left the count of pending
    // returns but is not yet in the free count.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_line       <= {RETURN_DEPTH{1'b0}};
            ack_line        <= {RETURN_DEPTH{1'b0}};
            returns_pending <= 4'd0;
            credit          <= 1'b0;
            finished        <= 1'b0;
            finished_data   <= 128'd0;
            ret_valid       <= 1'b0;
            ret_data        <= 128'd0;
            free_seen       <= 5'd0;
            assembly        <= 128'd0;
        end else if (flush) begin
            read_line       <= {RETURN_DEPTH{1'b0}};
            ack_line        <= {RETURN_DEPTH{1'b0}};
            returns_pending <= 4'd0;
            credit          <= 1'b0;
            finished        <= 1'b0;
            ret_valid       <= 1'b0;
            free_seen       <= 5'd0;
        end else begin
            read_line <= {read_line[RETURN_DEPTH-2:0], do_read};
            ack_line  <= {ack_line[RETURN_DEPTH-2:0], do_write && current_last};
            if (capture)
                assembly <= {sd_dq_in, assembly[127:32]};

            finished      <= finish_read || finish_ack;
            finished_data <= {sd_dq_in, assembly[127:32]};
            ret_valid     <= finished;
            ret_data      <= finished_data;
            free_seen     <= ret_free;

            case ({do_read || (do_write && current_last), finished})
                2'b10:   returns_pending <= returns_pending + 4'd1;
                2'b01:   returns_pending <= returns_pending - 4'd1;
                default: ;
            endcase
            credit <= {1'b0, free_seen} > {1'b0, returns_pending} + 5'd2;
        end
    end

endmodule
