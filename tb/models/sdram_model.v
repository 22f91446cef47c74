`timescale 1ns/1ps
// verilator lint_off BLKSEQ

module sdram_model #(
    parameter      DEVICE     = 0,
    parameter real POWERUP_NS = 100000.0,
    parameter real BOARD_NS   = 0.0,
    parameter      POOL_PAGES = 8192
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);
`include "sdram_geometry.vh"

    localparam real T_CK_MIN = SDRAM_T_CK_MIN_PS / 1000.0;
    localparam real T_RCD    = SDRAM_T_RCD_PS / 1000.0;
    localparam real T_RP     = SDRAM_T_RP_PS / 1000.0;
    localparam real T_RAS    = SDRAM_T_RAS_PS / 1000.0;
    localparam real T_RC     = SDRAM_T_RC_PS / 1000.0;
    localparam real T_RRD    = SDRAM_T_RRD_PS / 1000.0;
    localparam real T_WR     = SDRAM_T_WR_PS / 1000.0;
    localparam real T_RFC    = SDRAM_T_RFC_PS / 1000.0;
    localparam real T_XSR    = SDRAM_T_XSR_PS / 1000.0;
    localparam real T_AC     = SDRAM_T_AC_PS / 1000.0;
    localparam real T_OH     = SDRAM_T_OH_PS / 1000.0;
    localparam real T_IS     = SDRAM_T_IS_PS / 1000.0;
    localparam real T_IH     = SDRAM_T_IH_PS / 1000.0;
    localparam real T_REF    = SDRAM_T_REF_NS * 1.0;
    localparam real T_RAS_MAX = SDRAM_T_RAS_MAX_NS * 1.0;

    localparam PAGE_W = 9;
    localparam PAGES  = 1 << (SDRAM_WORD_W - PAGE_W);

    localparam [2:0] CMD_LMR   = 3'b000;
    localparam [2:0] CMD_REF   = 3'b001;
    localparam [2:0] CMD_PRE   = 3'b010;
    localparam [2:0] CMD_ACT   = 3'b011;
    localparam [2:0] CMD_WRITE = 3'b100;
    localparam [2:0] CMD_READ  = 3'b101;
    localparam [2:0] CMD_BST   = 3'b110;
    localparam [2:0] CMD_NOP   = 3'b111;

    integer errors;
    integer refreshes;
    integer auto_refreshes;
    reg     dq_early_check;
    integer commands;

    // bus words moved, and words written into the trace region (host 0x7000000 up)
    integer data_words;
    integer trace_words;

    // storage: untouched words come from the fill formula, written
    // pages live in a pool allocated on first write
    reg [31:0] pool [0:POOL_PAGES*512-1];
    integer    page_slot [0:PAGES-1];
    integer    pages_used;

    function [31:0] fill_word;
        input [23:0] w;
        reg   [31:0] base;
        begin
            base = {8'd0, w} + (DEVICE << 24);
            fill_word = base * 32'h9E3779B1 + 32'h7F4A7C15;
        end
    endfunction

    function [31:0] read_word;
        input [23:0] w;
        integer slot;
        begin
            slot = page_slot[w[23:PAGE_W]];
            if (slot < 0)
                read_word = fill_word(w);
            else
                read_word = pool[slot * 512 + {23'd0, w[PAGE_W-1:0]}];
        end
    endfunction

    task write_word;
        input [23:0] w;
        input [31:0] data;
        begin
            write_masked(w, data, 4'b0000);
        end
    endtask

    task write_masked;
        input [23:0] w;
        input [31:0] data;
        input [3:0]  mask;
        integer slot;
        integer i;
        reg [31:0] old;
        begin
            slot = page_slot[w[23:PAGE_W]];
            if (slot < 0) begin
                if (pages_used >= POOL_PAGES) begin
                    report_error("page pool exhausted, write lost");
                end else begin
                    slot = pages_used;
                    pages_used = pages_used + 1;
                    page_slot[w[23:PAGE_W]] = slot;
                    for (i = 0; i < 512; i = i + 1)
                        pool[slot * 512 + i] = fill_word({w[23:PAGE_W], i[PAGE_W-1:0]});
                end
            end
            if (slot >= 0) begin
                old = pool[slot * 512 + {23'd0, w[PAGE_W-1:0]}];
                for (i = 0; i < 4; i = i + 1)
                    if (!mask[i])
                        old[8*i +: 8] = data[8*i +: 8];
                pool[slot * 512 + {23'd0, w[PAGE_W-1:0]}] = old;
            end
        end
    endtask

    task count_write(input [23:0] w);
        begin
            data_words = data_words + 1;
            if (w[23:21] == 3'b111)
                trace_words = trace_words + 1;
        end
    endtask

    task report_error;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            $display("SDRAM%0d ERROR at %0.1f ns: %0s", DEVICE, $realtime, text);
        end
    endtask

    // device state
    reg          bank_active [0:3];
    reg   [12:0] bank_row [0:3];
    realtime     bank_act_time [0:3];
    realtime     bank_pre_time [0:3];
    realtime     bank_write_time [0:3];
    realtime     last_act_time;
    realtime     last_ref_time;
    realtime     sr_exit_time;
    realtime     sr_entry_time;
    realtime     first_edge_time;
    realtime     last_edge_time;
    realtime     ctrl_change_time;
    realtime     dq_change_time;
    realtime     last_refresh [0:SDRAM_ROWS-1];

    integer      edge_count;
    integer      mrs_edge;
    reg          started;
    reg          cke_prev;
    reg          self_refresh;
    reg          power_down;
    reg          precharged_once;
    integer      init_refreshes;
    reg          mode_set;
    reg          retention_flagged;
    integer      refresh_row;
    integer      burst_length;
    reg          single_write;

    // read pipeline, one stage per edge of cas latency
    reg          pipe_valid [0:SDRAM_CAS_LATENCY];
    reg   [31:0] pipe_data  [0:SDRAM_CAS_LATENCY];
    reg   [3:0]  dqm_prev;

    // bursts in progress
    reg          read_busy;
    reg   [1:0]  read_bank;
    reg   [8:0]  read_col;
    integer      read_left;
    integer      read_index;
    reg          read_auto_pre;
    reg          write_busy;
    reg   [1:0]  write_bank;
    reg   [8:0]  write_col;
    integer      write_left;
    integer      write_index;
    reg          write_auto_pre;
    reg          auto_pre_pending [0:3];
    integer      auto_pre_edge [0:3];

    // output plan for the next edge, and the pins with a byte enable each
    reg          plan_drive;
    reg          plan_drive_prev;
    reg   [31:0] plan_data;
    reg   [3:0]  plan_bytes;
    reg   [35:0] dq_out;

    assign dq = {dq_out[35] ? dq_out[31:24] : 8'bz, dq_out[34] ? dq_out[23:16] : 8'bz,
                 dq_out[33] ? dq_out[15:8] : 8'bz, dq_out[32] ? dq_out[7:0] : 8'bz};

    integer i;

    initial begin
        errors = 0;
        dq_early_check = $test$plusargs("dq_early");
        refreshes = 0;
        auto_refreshes = 0;
        commands = 0;
        data_words = 0;
        trace_words = 0;
        pages_used = 0;
        for (i = 0; i < PAGES; i = i + 1)
            page_slot[i] = -1;
        for (i = 0; i < 4; i = i + 1) begin
            bank_active[i] = 1'b0;
            bank_row[i] = 13'd0;
            bank_act_time[i] = -1.0e9;
            bank_pre_time[i] = -1.0e9;
            bank_write_time[i] = -1.0e9;
            auto_pre_pending[i] = 1'b0;
            auto_pre_edge[i] = 0;
        end
        for (i = 0; i <= SDRAM_CAS_LATENCY; i = i + 1) begin
            pipe_valid[i] = 1'b0;
            pipe_data[i] = 32'd0;
        end
        last_act_time = -1.0e9;
        last_ref_time = -1.0e9;
        sr_exit_time = -1.0e9;
        sr_entry_time = 0.0;
        first_edge_time = 0.0;
        last_edge_time = -1.0e9;
        ctrl_change_time = -1.0e9;
        dq_change_time = -1.0e9;
        edge_count = 0;
        mrs_edge = -100;
        started = 1'b0;
        cke_prev = 1'b0;
        self_refresh = 1'b0;
        power_down = 1'b0;
        precharged_once = 1'b0;
        init_refreshes = 0;
        mode_set = 1'b0;
        retention_flagged = 1'b0;
        refresh_row = 0;
        burst_length = 1;
        single_write = 1'b0;
        dqm_prev = 4'hf;
        read_busy = 1'b0;
        read_bank = 2'd0;
        read_col = 9'd0;
        read_left = 0;
        read_index = 0;
        read_auto_pre = 1'b0;
        write_busy = 1'b0;
        write_bank = 2'd0;
        write_col = 9'd0;
        write_left = 0;
        write_index = 0;
        write_auto_pre = 1'b0;
        plan_drive = 1'b0;
        plan_drive_prev = 1'b0;
        plan_data = 32'd0;
        plan_bytes = 4'h0;
        dq_out = 36'd0;
    end

    function has_xz;
        input [63:0] value;
        begin
            has_xz = ^value === 1'bx;
        end
    endfunction

    function [23:0] word_address;
        input [1:0]  bank;
        input [12:0] row;
        input [8:0]  col;
        begin
            word_address = {row, bank, col};
        end
    endfunction

    function [8:0] burst_col;
        input [8:0] start;
        input integer index;
        reg [8:0] span;
        reg [8:0] step;
        begin
            span = burst_length[8:0] - 9'd1;
            step = index[8:0];
            burst_col = (start & ~span) | ((start + step) & span);
        end
    endfunction

    // input setup and hold against the clock pin
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        ctrl_change_time = $realtime;
        if (started && $realtime - last_edge_time < T_IH && $realtime > last_edge_time)
            report_error("hold time violation on a command, address or mask pin");
        else if (started && $realtime == last_edge_time)
            report_error("command pin changed on the clock edge");
    end

    always @(dq) begin
        if (dq_out[35:32] == 4'h0)
            dq_change_time = $realtime;
    end

    task close_bank;
        input integer bank;
        input realtime at;
        begin
            if (write_busy && write_bank == bank[1:0])
                write_busy = 1'b0;
            if (bank_active[bank] && at - bank_write_time[bank] < T_WR - 0.001)
                report_error("tWR violated before precharge");
            if (bank_active[bank] && at - bank_act_time[bank] < T_RAS - 0.001)
                report_error("tRAS violated before precharge");
            bank_active[bank] = 1'b0;
            bank_pre_time[bank] = at;
            auto_pre_pending[bank] = 1'b0;
        end
    endtask

    task check_since;
        input realtime since;
        input realtime limit;
        input [8*64-1:0] text;
        begin
            if ($realtime - since < limit - 0.001)
                report_error(text);
        end
    endtask

    task step_pipe;
        integer k;
        begin
            for (k = 0; k < SDRAM_CAS_LATENCY; k = k + 1) begin
                pipe_valid[k] = pipe_valid[k + 1];
                pipe_data[k] = pipe_data[k + 1];
            end
            pipe_valid[SDRAM_CAS_LATENCY] = 1'b0;
        end
    endtask

    realtime   now;
    reg [2:0]  command;
    reg        command_valid;
    reg [31:0] captured;
    reg [31:0] dq_edge;
    reg [31:0] dq_edge_prev;
    reg [23:0] address;
    integer    bank_index;
    integer    k;

    always @(posedge clk) begin
        now = $realtime;
        dq_edge = dq;

        if (has_xz({63'd0, cke}))
            report_error("CKE is X or Z at a rising edge");

        if (!started) begin
            started = 1'b1;
            first_edge_time = now;
            for (k = 0; k < SDRAM_ROWS; k = k + 1)
                last_refresh[k] = now;
        end else if (now - last_edge_time < T_CK_MIN - 0.001) begin
            report_error("clock period below tCK minimum");
        end

        if (now - ctrl_change_time < T_IS - 0.001)
            report_error("setup time violation on a command, address or mask pin");
        if (started && has_xz({60'd0, cs_n, ras_n, cas_n, we_n}))
            report_error("a command pin is X or Z at a rising edge");

        edge_count = edge_count + 1;

        // row retention, the refresh counter row is always the oldest
        if (!self_refresh && !retention_flagged && now - last_refresh[refresh_row] > T_REF) begin
            retention_flagged = 1'b1;
            report_error("row retention exceeded, a row went unrefreshed for over 64 ms");
        end
        for (k = 0; k < 4; k = k + 1)
            if (bank_active[k] && now - bank_act_time[k] > T_RAS_MAX) begin
                report_error("row left open longer than tRAS maximum");
                bank_act_time[k] = now;
            end

        command_valid = 1'b0;
        command = CMD_NOP;

        if (cke_prev !== 1'b1) begin
            // this edge is not registered, bursts and outputs hold
            if (self_refresh && cke === 1'b1) begin
                self_refresh = 1'b0;
                sr_exit_time = now;
                for (k = 0; k < SDRAM_ROWS; k = k + 1)
                    last_refresh[k] = now;
                retention_flagged = 1'b0;
            end
            if (power_down && cke === 1'b1)
                power_down = 1'b0;
        end else begin

            if (cs_n === 1'b0 && !has_xz({61'd0, ras_n, cas_n, we_n})) begin
                command = {ras_n, cas_n, we_n};
                command_valid = command != CMD_NOP;
            end

            if (command_valid) begin
                commands = commands + 1;
                if (now - first_edge_time < POWERUP_NS)
                    report_error("command before the power-up wait has elapsed");
                if (edge_count - mrs_edge < SDRAM_T_MRD_CK)
                    report_error("tMRD violated after mode register set");
                check_since(last_ref_time, T_RFC, "tRFC violated after refresh");
                check_since(sr_exit_time, T_XSR, "tXSR violated after self-refresh exit");
                if ((command == CMD_ACT || command == CMD_READ || command == CMD_WRITE || command == CMD_PRE
                     || command == CMD_LMR) && has_xz({49'd0, ba, a}))
                    report_error("bank or address pin is X or Z with a command");
            end

            // pending auto precharges
            for (k = 0; k < 4; k = k + 1)
                if (auto_pre_pending[k] && edge_count >= auto_pre_edge[k])
                    close_bank(k, now);

            // write data for a burst in progress, DQM has no latency
            if (write_busy && !(command_valid && (command == CMD_READ || command == CMD_WRITE || command == CMD_BST
                                                  || (command == CMD_PRE && (a[10] || ba == write_bank))))) begin
                if (dqm !== 4'hf) begin
                    if (has_xz({60'd0, dqm}))
                        report_error("DQM is X or Z during a write burst");
                    else begin
                        captured = dq;
                        for (k = 0; k < 4; k = k + 1)
                            if (!dqm[k] && has_xz({56'd0, captured[8*k +: 8]}))
                                report_error("DQ is X or Z in an unmasked write byte");
                        if (now - dq_change_time < T_IS - 0.001 || dq_change_time == now)
                            report_error("setup time violation on DQ");
                        write_masked(word_address(write_bank, bank_row[write_bank], burst_col(write_col, write_index)),
                                     captured, dqm);
                        count_write(word_address(write_bank, bank_row[write_bank], burst_col(write_col, write_index)));
                        bank_write_time[write_bank] = now;
                    end
                end
                write_index = write_index + 1;
                write_left = write_left - 1;
                if (write_left == 0) begin
                    write_busy = 1'b0;
                    if (write_auto_pre) begin
                        auto_pre_pending[write_bank] = 1'b1;
                        auto_pre_edge[write_bank] = edge_count + 2;
                    end
                end
            end else if (write_busy) begin
                write_busy = 1'b0;
            end

            // read pipeline and the burst feeding it
            step_pipe;
            if (read_busy && !(command_valid && (command == CMD_READ || command == CMD_WRITE || command == CMD_BST))) begin
                pipe_valid[SDRAM_CAS_LATENCY - 1] = 1'b1;
                pipe_data[SDRAM_CAS_LATENCY - 1] =
                    read_word(word_address(read_bank, bank_row[read_bank], burst_col(read_col, read_index)));
                data_words = data_words + 1;
                read_index = read_index + 1;
                read_left = read_left - 1;
                if (read_left == 0) begin
                    read_busy = 1'b0;
                    if (read_auto_pre) begin
                        auto_pre_pending[read_bank] = 1'b1;
                        auto_pre_edge[read_bank] = edge_count + 1;
                    end
                end
            end else if (read_busy) begin
                read_busy = 1'b0;
            end

            if (command_valid) begin
                bank_index = {30'd0, ba};
                case (command)
                    CMD_LMR: begin
                        if (bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3])
                            report_error("mode register set with a bank open");
                        for (k = 0; k < 4; k = k + 1)
                            check_since(bank_pre_time[k], T_RP, "tRP violated before mode register set");
                        if (a[6:4] != SDRAM_CAS_LATENCY)
                            report_error("mode register CAS latency is not 3");
                        if (a[3] != 1'b0 || a[8:7] != 2'b00 || ba != 2'b00 || a[12:10] != 3'b000)
                            report_error("mode register reserved, test or interleaved bits set");
                        case (a[2:0])
                            3'd0: burst_length = 1;
                            3'd1: burst_length = 2;
                            3'd2: burst_length = 4;
                            3'd3: burst_length = 8;
                            default: begin
                                burst_length = 1;
                                report_error("mode register burst length not supported");
                            end
                        endcase
                        single_write = a[9];
                        mode_set = 1'b1;
                        mrs_edge = edge_count;
                    end

                    CMD_REF: begin
                        if (bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3])
                            report_error("refresh with a bank open");
                        for (k = 0; k < 4; k = k + 1)
                            check_since(bank_pre_time[k], T_RP, "tRP violated before refresh");
                        check_since(last_act_time, T_RC, "tRC violated before refresh");
                        if (!precharged_once)
                            report_error("refresh before the first precharge all");
                        if (now - last_refresh[refresh_row] > T_REF && !retention_flagged)
                            report_error("row retention exceeded at refresh");
                        last_refresh[refresh_row] = now;
                        refresh_row = (refresh_row + 1) % SDRAM_ROWS;
                        retention_flagged = 1'b0;
                        last_ref_time = now;
                        refreshes = refreshes + 1;
                        if (cke === 1'b1)
                            auto_refreshes = auto_refreshes + 1;
                        if (init_refreshes < 2)
                            init_refreshes = init_refreshes + 1;
                        if (cke !== 1'b1) begin
                            self_refresh = 1'b1;
                            sr_entry_time = now;
                        end
                    end

                    CMD_PRE: begin
                        if (a[10]) begin
                            for (k = 0; k < 4; k = k + 1)
                                if (bank_active[k])
                                    close_bank(k, now);
                                else if (auto_pre_pending[k])
                                    report_error("precharge during an auto precharge");
                            precharged_once = 1'b1;
                        end else begin
                            if (bank_active[bank_index])
                                close_bank(bank_index, now);
                        end
                        // data already in the pipeline drains for cas latency - 1 edges
                        if (a[10] || ba == read_bank) begin
                            read_busy = 1'b0;
                            for (k = SDRAM_CAS_LATENCY - 1; k <= SDRAM_CAS_LATENCY; k = k + 1)
                                pipe_valid[k] = 1'b0;
                        end
                    end

                    CMD_ACT: begin
                        if (!mode_set || init_refreshes < 2)
                            report_error("activate before initialization is complete");
                        if (bank_active[bank_index] || auto_pre_pending[bank_index])
                            report_error("activate to a bank that is open");
                        check_since(bank_pre_time[bank_index], T_RP, "tRP violated before activate");
                        check_since(bank_act_time[bank_index], T_RC, "tRC violated before activate");
                        check_since(last_act_time, T_RRD, "tRRD violated before activate");
                        bank_active[bank_index] = 1'b1;
                        bank_row[bank_index] = a;
                        bank_act_time[bank_index] = now;
                        last_act_time = now;
                    end

                    CMD_READ, CMD_WRITE: begin
                        if (!bank_active[bank_index])
                            report_error("read or write to a bank that is not open");
                        check_since(bank_act_time[bank_index], T_RCD, "tRCD violated before read or write");
                        if (command == CMD_READ) begin
                            read_busy = 1'b1;
                            read_bank = ba;
                            read_col = a[8:0];
                            read_left = burst_length;
                            read_index = 0;
                            read_auto_pre = a[10];
                            write_busy = 1'b0;
                            pipe_valid[SDRAM_CAS_LATENCY - 1] = 1'b1;
                            pipe_data[SDRAM_CAS_LATENCY - 1] =
                                read_word(word_address(ba, bank_row[bank_index], a[8:0]));
                            data_words = data_words + 1;
                            read_index = 1;
                            read_left = burst_length - 1;
                            if (read_left == 0) begin
                                read_busy = 1'b0;
                                if (read_auto_pre) begin
                                    auto_pre_pending[bank_index] = 1'b1;
                                    auto_pre_edge[bank_index] = edge_count + 1;
                                end
                            end
                        end else begin
                            // the bus must be free of read data from one edge before
                            for (k = 0; k <= SDRAM_CAS_LATENCY; k = k + 1)
                                if (pipe_valid[k])
                                    report_error("write while read data is still on the bus");
                            if (plan_drive || plan_drive_prev)
                                report_error("write while read data is still on the bus");
                            for (k = 0; k <= SDRAM_CAS_LATENCY; k = k + 1)
                                pipe_valid[k] = 1'b0;
                            // a DQ enable raised an edge ahead of the first beat; off by default,
                            // because the design raises it with the first beat from the tristate register
                            if (dq_early_check && has_xz({32'd0, dq_edge_prev}))
                                report_error("DQ not driven at the edge before a write command");
                            read_busy = 1'b0;
                            write_busy = 1'b1;
                            write_bank = ba;
                            write_col = a[8:0];
                            write_left = single_write ? 1 : burst_length;
                            write_index = 0;
                            write_auto_pre = a[10];
                            if (dqm !== 4'hf) begin
                                captured = dq;
                                for (k = 0; k < 4; k = k + 1)
                                    if (!dqm[k] && has_xz({56'd0, captured[8*k +: 8]}))
                                        report_error("DQ is X or Z in an unmasked write byte");
                                if (now - dq_change_time < T_IS - 0.001 || dq_change_time == now)
                                    report_error("setup time violation on DQ");
                                write_masked(word_address(ba, bank_row[bank_index], a[8:0]), captured, dqm);
                                count_write(word_address(ba, bank_row[bank_index], a[8:0]));
                                bank_write_time[bank_index] = now;
                            end
                            write_index = 1;
                            write_left = write_left - 1;
                            if (write_left == 0) begin
                                write_busy = 1'b0;
                                if (write_auto_pre) begin
                                    auto_pre_pending[bank_index] = 1'b1;
                                    auto_pre_edge[bank_index] = edge_count + 2;
                                end
                            end
                        end
                    end

                    CMD_BST: begin
                        read_busy = 1'b0;
                        write_busy = 1'b0;
                    end

                    default: ;
                endcase
            end

            // output for the next edge, masked by DQM from two edges back
            plan_drive_prev = plan_drive;
            plan_drive = pipe_valid[0] && dqm_prev !== 4'hf;
            plan_data = pipe_data[0];
            if (pipe_valid[0] && has_xz({60'd0, dqm_prev}))
                report_error("DQM is X or Z during a read burst");
            for (k = 0; k < 4; k = k + 1)
                plan_bytes[k] = dqm_prev[k] !== 1'b1;

            dqm_prev = dqm;

            // read data leaves the previous word tOH after the edge and is
            // valid tAC after it, both later by the trace delay back to the
            // controller
            // masked bytes are enables rather than z in the data, because a z
            // written by a process is resolved by Verilator only after the
            // process suspends
            if (plan_drive) begin
                dq_out <= #(T_OH + BOARD_NS) {plan_bytes, ~plan_data};
                dq_out <= #(T_AC + BOARD_NS) {plan_bytes, plan_data};
            end else if (dq_out[35:32] != 4'h0) begin
                dq_out <= #(T_OH + BOARD_NS) {4'h0, dq_out[31:0]};
            end

            if (cke !== 1'b1 && !self_refresh && command != CMD_REF)
                power_down = 1'b1;
        end

        cke_prev = cke;
        dq_edge_prev = dq_edge;
        last_edge_time = now;
    end

endmodule
