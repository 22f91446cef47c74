    reg [8*32-1:0]  test_name;
    reg [8*32-1:0]  break_name;
    integer         seed;
    integer         max_us;
    integer         window_us;
    integer         warmup_us;
    integer         goodput_limit;
    integer         hold_us;
    reg             requests_lost;
    reg             finished;

    // drift per port, in ppm of the 125 MHz receive clock
    integer         drift [0:3];

    task set_drifts;
        begin
            u_phy0.set_drift(drift[0]);
            u_phy1.set_drift(drift[1]);
            u_phy2.set_drift(drift[2]);
            u_phy3.set_drift(drift[3]);
            u_phy0.set_seed(seed * 32'h9E3779B9 + 32'h85EBCA6B);
            u_phy1.set_seed(seed * 32'h9E3779B9 + 32'hC2B2AE35);
            u_phy2.set_seed(seed * 32'h9E3779B9 + 32'h27D4EB2F);
            u_phy3.set_seed(seed * 32'h9E3779B9 + 32'h165667B1);
        end
    endtask

    task set_rates(input integer port, input integer request_drop, input integer request_dup,
                   input integer response_drop, input integer response_dup);
        case (port)
            0: u_phy0.set_rates(request_drop, request_dup, response_drop, response_dup);
            1: u_phy1.set_rates(request_drop, request_dup, response_drop, response_dup);
            2: u_phy2.set_rates(request_drop, request_dup, response_drop, response_dup);
            default: u_phy3.set_rates(request_drop, request_dup, response_drop, response_dup);
        endcase
    endtask

    task link_down(input integer port, input integer mode);
        case (port)
            0: u_phy0.link_down(mode);
            1: u_phy1.link_down(mode);
            2: u_phy2.link_down(mode);
            default: u_phy3.link_down(mode);
        endcase
    endtask

    task link_restore(input integer port);
        case (port)
            0: u_phy0.link_restore;
            1: u_phy1.link_restore;
            2: u_phy2.link_restore;
            default: u_phy3.link_restore;
        endcase
    endtask

    // QP traffic settings
    task qp_traffic(input integer qp, input integer mode, input integer min_length, input integer max_length,
                    input integer limit, input [23:0] psn);
        begin
            qp_mode[qp] = mode;
            qp_min_len[qp] = min_length;
            qp_max_len[qp] = max_length;
            qp_limit[qp] = limit;
            qp_posts[qp] = -1;
            qp_npsn[qp] = psn;
            qp_state[qp] = QP_ABANDONED;
        end
    endtask

    task start_qps(input integer first_qp, input integer count);
        integer q;
        begin
            for (q = first_qp; q < first_qp + count; q = q + 1)
                if (qp_state[q] != QP_OFF)
                    qp_start(q, qp_npsn[q]);
        end
    endtask

    task stop_posting(input integer qp);
        qp_posts[qp] = 0;
    endtask

    task run_for(input integer ns);
        integer left;
        begin
            left = ns;
            while (left > 0) begin
                #(left < 1000 ? left : 1000);
                left = left - 1000;
                service_rearms;
            end
        end
    endtask

    task wait_idle(input integer qp, input integer limit_ns);
        integer waited;
        begin
            waited = 0;
            kick(qp);
            #10;
            while (qp_state[qp] == QP_RUNNING && qp_next[qp] != qp_first[qp] && waited < limit_ns) begin
                #500;
                waited = waited + 500;
                service_rearms;
            end
        end
    endtask

    task wait_fatal(input integer qp, input integer count, input integer limit_ns);
        integer waited;
        begin
            waited = 0;
            while (qp_fatal_naks[qp] < count && waited < limit_ns) begin
                #500;
                waited = waited + 500;
            end
        end
    endtask

    task drain(input integer limit_ns);
        integer q;
        integer waited;
        begin
            for (q = 0; q < QPS; q = q + 1)
                qp_posts[q] = 0;
            waited = 0;
            while (outstanding(1'b0) > 0 && waited < limit_ns) begin
                #1000;
                waited = waited + 1000;
                service_rearms;
            end
            check(outstanding(1'b0) == 0, "every request completed");
            if (outstanding(1'b0) != 0)
                for (q = 0; q < QPS; q = q + 1)
                    if (qp_state[q] == QP_RUNNING && qp_next[q] != qp_first[q])
                        if (fail_prints <= 40) $display("  qp %0d: %0d open from psn %h, %0d packets in", q, qp_next[q] - qp_first[q],
                                 rq_psn[slot_of(q, qp_first[q])], rq_received[slot_of(q, qp_first[q])]);
        end
    endtask

    function integer port_total(input integer port);
        port_total = port_packets[port];
    endfunction

    // atomic words against the reference, through the design and through the backdoor
    task check_atomic_words(input integer first_qp, input integer count);
        integer q;
        reg [63:0] device;
        begin
            for (q = first_qp; q < first_qp + count; q = q + 1) begin
                device = device_dword(phys_of(atomic_va_of(q)));
                check(device == ref_dword(phys_of(atomic_va_of(q))), "atomic word in the device");
                if (device != ref_dword(phys_of(atomic_va_of(q))))
                    if (fail_prints <= 40) $display("  qp %0d at %h: %h, expected %h", q, phys_of(atomic_va_of(q)), device,
                             ref_dword(phys_of(atomic_va_of(q))));
                host_check(phys_of(atomic_va_of(q)));
                host_check(phys_of(atomic_va_of(q)) + 4);
            end
        end
    endtask

    task resync_atomic_word(input integer qp);
        ref_write_dword(phys_of(atomic_va_of(qp)), device_dword(phys_of(atomic_va_of(qp))));
    endtask

    // reset pulse sent without waiting between set and clear, followed at once by accesses
    // a transmit or core reset cuts the frames on the wire at that moment; the
    // PHY models report them as bad frames, which are expected only then
    reg [63:0] cut_until = 64'd0;
    integer    frames_cut = 0;
    integer    phy_errors_seen = 0;
    integer    sdram_power_up_errors = 0;
    reg        sdram_released = 1'b0;

    always @(u_phy0.errors or u_phy1.errors or u_phy2.errors or u_phy3.errors) begin
        if ($time < cut_until)
            frames_cut = frames_cut + u_phy0.errors + u_phy1.errors + u_phy2.errors + u_phy3.errors
                       - phy_errors_seen;
        phy_errors_seen = u_phy0.errors + u_phy1.errors + u_phy2.errors + u_phy3.errors;
    end

    always @(posedge sdram_running)
        if (!sdram_released) begin
            sdram_released = 1'b1;
            sdram_power_up_errors = u_sdram_a.errors + u_sdram_b.errors;
        end

    task reset_in_traffic(input [7:0] bits);
        reg [31:0] value;
        begin
            if (bits & (RESET_TX | RESET_CORE))
                cut_until = $time + 20000;
            reset_posted(bits);
            reset_posted(8'h00);
            reg_read(REG_ID, value);
            check(value == 32'h41524E31, "register read right after a reset");
            host_check(27'h010_0040);
        end
    endtask

    task core_reset_recover(input integer first_qp, input integer count);
        integer q;
        begin
            for (q = 0; q < QPS; q = q + 1)
                qp_abandon(q);
`ifdef NETLIST
            reset_in_traffic(RESET_CORE);
`else
            reset_alone(RESET_CORE);
`endif
            #5000;
            for (q = first_qp; q < first_qp + count; q = q + 1)
                if (qp_state[q] != QP_OFF && qp_mode[q] != MODE_READ && qp_mode[q] != MODE_MTU)
                    resync_atomic_word(q);
            for (q = first_qp; q < first_qp + count; q = q + 1)
                qp_npsn[q] = qp_npsn[q] + 24'h010000;
            configure_all(first_qp, count, 1);
            start_qps(first_qp, count);
        end
    endtask

    // progress of every port over a stretch of traffic
    integer progress_before [0:3];
    integer goodput_start [0:3];
    reg [63:0] atomic_snapshot [0:3];

    task expect_progress(input integer ns, input [3:0] ports, input [8*48-1:0] text);
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1)
                progress_before[p] = port_packets[p];
            run_for(ns);
            for (p = 0; p < 4; p = p + 1)
                if (ports[p]) begin
                    check(port_packets[p] > progress_before[p], text);
                    if (port_packets[p] == progress_before[p])
                        if (fail_prints <= 40) $display("  port %0d made no progress", p);
                end
        end
    endtask

`ifndef NETLIST
    // an access waiting at the first cycle after a reset ends
    integer release_cycles;
    reg     access_offered;
    reg     core_forced = 1'b0;

    task wait_receive_release(input integer port);
        case (port)
            0: @(posedge dut.rx_rst_n[0]);
            1: @(posedge dut.rx_rst_n[1]);
            2: @(posedge dut.rx_rst_n[2]);
            default: @(posedge dut.rx_rst_n[3]);
        endcase
    endtask

    function phy_idle(input integer port);
        case (port)
            0: phy_idle = u_phy0.queue_head == u_phy0.queue_tail;
            1: phy_idle = u_phy1.queue_head == u_phy1.queue_tail;
            2: phy_idle = u_phy2.queue_head == u_phy2.queue_tail;
            default: phy_idle = u_phy3.queue_head == u_phy3.queue_tail;
        endcase
    endfunction

    // a builder of one of the ports that has built a frame and waits for room in its lane
    function builder_waiting(input [3:0] ports);
        builder_waiting = (ports[0] && dut.u_core.g_lane[0].u_builder.state == 3'd3) ||
                          (ports[1] && dut.u_core.g_lane[1].u_builder.state == 3'd3) ||
                          (ports[2] && dut.u_core.g_lane[2].u_builder.state == 3'd3) ||
                          (ports[3] && dut.u_core.g_lane[3].u_builder.state == 3'd3);
    endfunction

    task first_access(input [7:0] bits);
        integer p;
        integer q;
        reg idle;
        realtime released;
        begin
            // receive: request frames queued at the release start on the pins at the next byte
            for (p = 0; p < 4; p = p + 1)
                if (bits == (8'h08 << p)) begin
                    wait_receive_release(p);
                    released = $realtime;
                    idle = phy_idle(p);
                    for (q = p; q < 8; q = q + 4) begin
                        qp_force[q] = FORCE_NONE;
                        resend_from_oldest(q);
                        kick(q);
                    end
                    access_offered = idle;
                    @(posedge rgmii_rx_ctl[p]);
                    $display("receive reset %0d: PHY %0s at the release, next frame on the pins after %0.1f ns", p,
                             idle ? "idle" : "busy", $realtime - released);
                end

            // transmit: a builder holds a finished frame until its lane has room
            if (bits == RESET_TX) begin
                @(posedge dut.tx_rst_n);
                idle = builder_waiting(4'hF);
                release_cycles = 0;
                while (!(dut.g_port[0].u_port.tx_bridge.write || dut.g_port[1].u_port.tx_bridge.write ||
                         dut.g_port[2].u_port.tx_bridge.write || dut.g_port[3].u_port.tx_bridge.write) &&
                       release_cycles < 20000) begin
                    @(posedge dut.core_clk);
                    release_cycles = release_cycles + 1;
                end
                access_offered = idle;
                $display("transmit reset: frame %0s at the release, first lane word queued after %0d core cycles",
                         idle ? "waiting" : "not waiting", release_cycles);
            end

            // SDRAM: the fetch engine offers its next fetch
            if (bits == RESET_SDRAM) begin
                @(posedge dut.sdram_rst_n);
                idle = dut.u_core.u_scheduler.fetch_valid;
                release_cycles = 0;
                while (!(dut.u_core.u_scheduler.fetch_valid && dut.u_core.u_scheduler.fetch_ready) &&
                       release_cycles < 20000) begin
                    @(posedge dut.core_clk);
                    release_cycles = release_cycles + 1;
                end
                access_offered = idle;
                $display("SDRAM reset: fetch %0s at the release, first taken after %0d core cycles",
                         idle ? "offered" : "not offered", release_cycles);
            end

            // core: the register read follows the reset command through the FIFO
            if (bits == RESET_CORE) begin
                @(posedge dut.core_rst_n);
                idle = dut.u_host.u_command.state == 4'd3;
                release_cycles = 0;
                while (!(dut.u_host.reg_in_valid && dut.u_host.reg_in_ready) && release_cycles < 20000) begin
                    @(posedge dut.core_clk);
                    release_cycles = release_cycles + 1;
                end
                access_offered = idle;
                $display("core reset: register request %0s at the release, taken by the core after %0d cycles",
                         idle ? "offered" : "not offered", release_cycles);
            end
        end
    endtask

    // One crossing of the domain, from the later release of its two sides until
    // both run. The reader flushes one word a clock, so the words held at the
    // reset add to the handshake.
    realtime reopen_start;
    integer  reopen_words;

    task reopen_report(input [8*24-1:0] name, input real read_ns);
        real limit;
        begin
            limit = 16 * 20.0 + reopen_words * read_ns;
            $display("%0s reset: crossing open %0.1f ns after the later release, %0d words flushed (limit %0.1f ns)",
                     name, $realtime - reopen_start, reopen_words, limit);
            check($realtime - reopen_start <= limit, "crossing open within its bound after the later release");
        end
    endtask

    task crossing_reopen(input [7:0] bits);
        begin
            case (bits)
                RESET_TX: begin
                    @(posedge dut.g_port[0].u_port.tx_bridge.frame_fifo.control.both_rst_n);
                    reopen_start = $realtime;
                    reopen_words = (dut.g_port[0].u_port.tx_bridge.frame_fifo.wptr_bin -
                                    dut.g_port[0].u_port.tx_bridge.frame_fifo.rptr_bin) % 2048;
                    wait (dut.g_port[0].u_port.tx_bridge.frame_fifo.control.w_running &&
                          dut.g_port[0].u_port.tx_bridge.frame_fifo.control.r_running);
                    reopen_report("transmit", 8.0);
                end
                RESET_SDRAM: begin
                    @(posedge dut.u_mem.device[0].command_fifo.control.both_rst_n);
                    reopen_start = $realtime;
                    reopen_words = (dut.u_mem.device[0].command_fifo.wptr_bin -
                                    dut.u_mem.device[0].command_fifo.rptr_bin) % 32;
                    wait (dut.u_mem.device[0].command_fifo.control.w_running &&
                          dut.u_mem.device[0].command_fifo.control.r_running);
                    reopen_report("SDRAM", 8.0);
                end
                8'h08: begin
                    @(posedge dut.g_port[0].u_port.rx_bridge.frame_fifo.control.both_rst_n);
                    reopen_start = $realtime;
                    reopen_words = (dut.g_port[0].u_port.rx_bridge.frame_fifo.wptr_bin -
                                    dut.g_port[0].u_port.rx_bridge.frame_fifo.rptr_bin) % 2048;
                    wait (dut.g_port[0].u_port.rx_bridge.frame_fifo.control.w_running &&
                          dut.g_port[0].u_port.rx_bridge.frame_fifo.control.r_running);
                    reopen_report("receive", 20.0);
                end
                8'h10: begin
                    @(posedge dut.g_port[1].u_port.rx_bridge.frame_fifo.control.both_rst_n);
                    reopen_start = $realtime;
                    reopen_words = (dut.g_port[1].u_port.rx_bridge.frame_fifo.wptr_bin -
                                    dut.g_port[1].u_port.rx_bridge.frame_fifo.rptr_bin) % 2048;
                    wait (dut.g_port[1].u_port.rx_bridge.frame_fifo.control.w_running &&
                          dut.g_port[1].u_port.rx_bridge.frame_fifo.control.r_running);
                    reopen_report("receive", 20.0);
                end
                8'h20: begin
                    @(posedge dut.g_port[2].u_port.rx_bridge.frame_fifo.control.both_rst_n);
                    reopen_start = $realtime;
                    reopen_words = (dut.g_port[2].u_port.rx_bridge.frame_fifo.wptr_bin -
                                    dut.g_port[2].u_port.rx_bridge.frame_fifo.rptr_bin) % 2048;
                    wait (dut.g_port[2].u_port.rx_bridge.frame_fifo.control.w_running &&
                          dut.g_port[2].u_port.rx_bridge.frame_fifo.control.r_running);
                    reopen_report("receive", 20.0);
                end
                8'h40: begin
                    @(posedge dut.g_port[3].u_port.rx_bridge.frame_fifo.control.both_rst_n);
                    reopen_start = $realtime;
                    reopen_words = (dut.g_port[3].u_port.rx_bridge.frame_fifo.wptr_bin -
                                    dut.g_port[3].u_port.rx_bridge.frame_fifo.rptr_bin) % 2048;
                    wait (dut.g_port[3].u_port.rx_bridge.frame_fifo.control.w_running &&
                          dut.g_port[3].u_port.rx_bridge.frame_fifo.control.r_running);
                    reopen_report("receive", 20.0);
                end
                default: begin
                    @(posedge dut.u_host.u_reg_request.control.both_rst_n);
                    reopen_start = $realtime;
                    reopen_words = dut.u_host.u_reg_request.req_gray != dut.u_host.u_reg_request.ack_gray;
                    wait (dut.u_host.u_reg_request.control.w_running && dut.u_host.u_reg_request.control.r_running);
                    reopen_report(bits == RESET_CORE ? "core" : "host", 20.0);
                end
            endcase
        end
    endtask

    task reset_alone(input [7:0] bits);
        integer p;
        integer q;
        integer waited;
        begin
            // the receive pins are kept free for the frame that starts at the release
            for (p = 0; p < 4; p = p + 1)
                if (bits == (8'h08 << p)) begin
                    for (q = p; q < 8; q = q + 4)
                        qp_force[q] = FORCE_HOLD;
                    waited = 0;
                    while (!phy_idle(p) && waited < 20000) begin
                        #100;
                        waited = waited + 100;
                    end
                end
            access_offered = 1'b0;
            fork
                first_access(bits);
                crossing_reopen(bits);
                if (bits == RESET_CORE && core_forced)
                    core_reset_forced;
                else if (bits == RESET_SDRAM)
                    sdram_reset_held;
                else if (bits == RESET_TX)
                    transmit_reset_held;
                else
                    reset_in_traffic(bits);
            join
        end
    endtask

    // The same pulse as the software bit gives, made at the core reset
    // synchronizer, so that a register read can wait at the host port for
    // the release.
    task core_reset_forced;
        reg [31:0] value;
        begin
            cut_until = $time + 20000;
            force dut.u_clock_reset.core_reset.rst_sync = 1'b0;
            repeat (8) @(posedge dut.core_clk);
            fork
                reg_read(REG_ID, value);
                begin
                    // the command engine holds the read in its issue state (3) while the core is in reset
                    wait (dut.u_host.u_command.state === 4'd3);
                    repeat (4) @(posedge usb_clk);
                    release dut.u_clock_reset.core_reset.rst_sync;
                end
            join
            check(value == 32'h41524E31, "register read right after a reset");
            host_check(27'h010_0040);
        end
    endtask

    // The SDRAM reset is held until the fetch engine offers a fetch, which
    // cannot be taken in reset and so waits for the release. Within one
    // time-out every read QP resends, and its replay needs a fetch.
    task sdram_reset_held;
        reg [31:0] value;
        realtime asserted;
        begin
            reset_posted(RESET_SDRAM);
            wait (dut.sdram_rst_n === 1'b0);
            asserted = $realtime;
            while (dut.u_core.u_scheduler.fetch_valid !== 1'b1 && $realtime - asserted < timeout_ns)
                #100;
            $display("SDRAM reset: held %0.1f ns until a fetch was offered", $realtime - asserted);
            reset_posted(8'h00);
            reg_read(REG_ID, value);
            check(value == 32'h41524E31, "register read right after a reset");
            host_check(27'h010_0040);
        end
    endtask

    // The transmit reset is set while a frame is on the pins, so it cuts that
    // frame, and held until a builder has a frame for its lane, which cannot be
    // queued in reset and so waits for the release. Within one time-out every
    // read QP resends, and its replay needs a frame.
    task transmit_reset_held;
        reg [31:0] value;
        realtime asserted;
        reg on_wire;
        begin
            wait (rgmii_tx_ctl !== 4'd0);
            cut_until = $time + 20000;
            reset_posted(RESET_TX);
            on_wire = rgmii_tx_ctl !== 4'd0;
            wait (dut.tx_rst_n === 1'b0);
            asserted = $realtime;
            while (!builder_waiting(4'hF) && $realtime - asserted < timeout_ns)
                #100;
            $display("transmit reset: set with a frame %0s the pins, held %0.1f ns until a frame waited for its lane",
                     on_wire ? "on" : "off", $realtime - asserted);
            cut_until = $time + 20000;
            reset_posted(8'h00);
            reg_read(REG_ID, value);
            check(value == 32'h41524E31, "register read right after a reset");
            host_check(27'h010_0040);
        end
    endtask

    task in_flight(input [7:0] bits);
        integer q;
        integer s;
        integer reads;
        integer atomics;
        begin
            reads = 0;
            atomics = 0;
            for (q = 0; q < QPS; q = q + 1)
                if (qp_state[q] == QP_RUNNING)
                    for (s = qp_first[q]; s < qp_next[q]; s = s + 1)
                        if (rq_kind[slot_of(q, s)] == `KIND_READ)
                            reads = reads + 1;
                        else
                            atomics = atomics + 1;
            $display("reset %h at %0t: %0d reads and %0d atomics outstanding", bits, $realtime, reads, atomics);
            check(reads > 0 && atomics > 0, "reads and atomics in flight at the reset");
        end
    endtask

    // The host domain has no software bit, so its synchronizer output is forced
    // low and released, which gives an asynchronous assert and a release at the
    // next host clock. A register read waits in the FIFO model across the release.
    // A register write of SCRATCH stops one byte short, so the host port holds it
    // as a command in progress, and the host domain is then reset alone. The
    // write must leave no effect and get no reply, the FIFO strobes must stay
    // inactive in reset while a read waits, and the software reset bits must
    // read 0 after it.
    localparam [31:0] SCRATCH_BEFORE = 32'h5C0F_0001;
    localparam [31:0] SCRATCH_CUT    = 32'h5C0F_00C7;

    task host_reset_cutting;
        reg [31:0] value;
        reg [7:0]  bits;
        integer id;
        integer waited;
        reg strobes_off;
        begin
            reg_write(REG_SCRATCH, SCRATCH_BEFORE);
            u_usb.begin_command(8'h01, id);
            u_usb.put(REG_SCRATCH[15:8]);
            u_usb.put(REG_SCRATCH[7:0]);
            u_usb.put(SCRATCH_CUT[31:24]);
            u_usb.put(SCRATCH_CUT[23:16]);
            u_usb.put(SCRATCH_CUT[15:8]);
            waited = 0;
            while (u_usb.down_head != u_usb.down_tail && waited < 1000) begin
                @(posedge usb_clk);
                waited = waited + 1;
            end
            repeat (16) @(posedge usb_clk);
            $display("host reset: register write cut after 6 of its 7 bytes, command engine state %0d",
                     dut.u_host.u_command.state);
            check(u_usb.down_head == u_usb.down_tail && dut.u_host.u_command.state != 4'd0,
                  "command in progress at the host reset");
            force dut.u_clock_reset.host_reset.rst_sync = 1'b0;
            repeat (2) @(posedge usb_clk);
            u_usb.abandon(id);
            // the read waits in the FIFO, which a port out of reset would start to read
            fork
                reg_read(REG_SCRATCH, value);
                begin
                    strobes_off = 1'b1;
                    repeat (8) begin
                        @(posedge usb_clk);
                        if (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1)
                            strobes_off = 1'b0;
                    end
                    check(strobes_off, "FIFO strobes inactive in a host reset with a command waiting");
                    release dut.u_clock_reset.host_reset.rst_sync;
                end
            join
            check(value == SCRATCH_BEFORE, "write cut by a host reset left no effect");
            if (value != SCRATCH_BEFORE)
                if (fail_prints <= 40) $display("  SCRATCH %h", value);
            u_usb.reset_bits(bits);
            check(bits == 8'h00, "software reset bits clear after a host reset");
            check(u_usb.writes_not_applied == 0, "no register write answered as not applied");
        end
    endtask

    // The button resets every domain. It is pressed while frames are on the
    // pins and a register read is waiting in the FIFO, which the host port
    // takes after its release and completes after the core's.
    task button_reset_in_traffic;
        integer q;
        reg [31:0] value;
        realtime released;
        begin
            for (q = 0; q < QPS; q = q + 1)
                qp_abandon(q);
            wait (rgmii_tx_ctl !== 4'd0);
            cut_until = $time + 40000;
            button_n = 1'b0;
            #(2000);
            fork
                reg_read(REG_ID, value);
                begin
                    #(2000);
                    check(dut.host_rst_n === 1'b0 && dut.core_rst_n === 1'b0 && dut.sdram_rst_n === 1'b0 &&
                          dut.tx_rst_n === 1'b0 && dut.rx_rst_n === 4'h0, "button resets every domain");
                    button_n = 1'b1;
                    @(posedge dut.host_rst_n);
                    released = $realtime;
                    @(negedge usb_rd_n);
                    $display("button reset: command waiting at the host release, first FIFO read after %0.1f ns",
                             $realtime - released);
                end
            join
            check(value == 32'h41524E31, "register read in the first cycle after a button reset");
            #5000;
            for (q = 0; q < 8; q = q + 1)
                if (qp_mode[q] != MODE_READ)
                    resync_atomic_word(q);
            for (q = 0; q < 8; q = q + 1)
                qp_npsn[q] = qp_npsn[q] + 24'h010000;
            configure_all(0, 8, 1);
            host_wait_links(4'hF);
            start_qps(0, 8);
        end
    endtask

    task host_reset_in_traffic;
        reg [31:0] value;
        realtime released;
        begin
            force dut.u_clock_reset.host_reset.rst_sync = 1'b0;
            repeat (8) @(posedge usb_clk);
            fork
                crossing_reopen(8'h00);
                reg_read(REG_ID, value);
                begin
                    repeat (8) @(posedge usb_clk);
                    release dut.u_clock_reset.host_reset.rst_sync;
                    @(posedge dut.host_rst_n);
                    released = $realtime;
                    @(negedge usb_rd_n);
                    $display("host reset: command waiting at the release, first FIFO read after %0.1f ns",
                             $realtime - released);
                end
            join
            check(value == 32'h41524E31, "register read in the first cycle after a host reset");
            host_check(27'h010_0040);
        end
    endtask
`endif

    // first in-order packet of every port after a reset: ports whose frames the reset
    // may have cut must recover within a time-out and an answer bound, the others
    // within one answer bound
    integer recovered_at [0:3];

    task expect_recovery(input [63:0] bound, input [3:0] hit, input [8*24-1:0] name);
        integer p;
        integer waited;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                progress_before[p] = port_packets[p];
                recovered_at[p] = -1;
            end
            waited = 0;
            while (waited < 2 * bound + 1000 && (recovered_at[0] < 0 || recovered_at[1] < 0 || recovered_at[2] < 0 ||
                                                 recovered_at[3] < 0)) begin
                #1000;
                waited = waited + 1000;
                service_rearms;
                for (p = 0; p < 4; p = p + 1)
                    if (recovered_at[p] < 0 && port_packets[p] > progress_before[p])
                        recovered_at[p] = waited / 1000;
            end
            for (p = 0; p < 4; p = p + 1) begin
                $display("%0s reset: port %0d in order again after %0d us", name, p, recovered_at[p]);
                check(recovered_at[p] >= 0, "traffic after a short reset");
                check(hit[p] || (recovered_at[p] >= 0 && recovered_at[p] * 1000 <= bound + 1000),
                      "port outside the reset domain not stalled");
            end
        end
    endtask

    task test_smoke;
        integer q;
        integer naks_before;
        reg [31:0] value;
        begin
            // a port whose responses were lost waits for the requester's time-out
            // (40 us), so every progress window after a fault is longer than it
            timeout_ns = 64'd40000;

            // reads on every port, some PSNs about to wrap
            for (q = 0; q < 16; q = q + 1)
                qp_traffic(q, MODE_READ, 0, 1800, 2, 24'h000100 + q * 24'h001000);
            qp_npsn[5] = 24'hFFFFF0;
            qp_npsn[7] = 24'hFFFFFA;
            qp_npsn[11] = 24'hFFFFFE;
            qp_traffic(9, MODE_ATOMIC, 8, 8, 2, 24'hFFFFFC);
            qp_traffic(10, MODE_MIX, 0, 2048, 2, 24'h7FFFFE);
            qp_traffic(8, MODE_READ, 0, 1500, 2, 24'h000800);
            qp_auto_rearm[8] = 1'b1;

            host_write(READ_PHYS + 27'h40, 32'hC0FFEE01);
            host_write(READ_PHYS + 27'h1FC, 32'hA5A5_5A5A);
            host_write(READ_PHYS + 27'h200, 32'h0BAD_F00D);
            host_check(READ_PHYS + 27'h1FC);
            host_check(READ_PHYS + 27'h200);
            configure_all(0, 16, 1);
            host_wait_links(4'hF);

            // traffic with response loss on port 1 and duplicated requests on port 2
            set_rates(1, 0, 0, 2048, 0);
            set_rates(2, 0, 3000, 0, 0);
            start_qps(0, 16);
            qp_lose_response[9] = qp_npsn[9] + 1;
            expect_progress(40000, 4'hF, "reads on every port");

            // the three NAK kinds on QP 8, with the other QPs of port 0 held
            stop_posting(0);
            stop_posting(4);
            stop_posting(12);
            stop_posting(8);
            wait_idle(8, 100000);
            naks_before = qp_seq_naks[8];
            qp_force[8] = FORCE_SKIP;
            qp_force_count[8] = 1;
            qp_posts[8] = 3;
            wait_idle(8, 60000);
            check(qp_seq_naks[8] > naks_before, "PSN sequence error NAK for a gap");

            qp_force[8] = FORCE_BAD_RKEY;
            qp_force_count[8] = 1;
            qp_posts[8] = 1;
            qp_limit[8] = 1;
            kick(8);
            wait_fatal(8, 1, 30000);
            check(qp_fatal_naks[8] == 1 && qp_last_nak[8] == `SYN_ACCESS, "remote access error NAK for a bad rkey");
            service_rearms;

            qp_force[8] = FORCE_BEYOND;
            qp_force_count[8] = 9;
            qp_posts[8] = 9;
            kick(8);
            wait_fatal(8, 2, 250000);
            check(qp_fatal_naks[8] == 2 && qp_last_nak[8] == `SYN_INVALID, "invalid request NAK beyond the ring");
            if (qp_fatal_naks[8] != 2 || qp_last_nak[8] != `SYN_INVALID)
                if (fail_prints <= 40) $display("  qp 8: %0d fatal NAKs, last syndrome %h", qp_fatal_naks[8], qp_last_nak[8]);
            service_rearms;
            qp_limit[8] = 2;
            qp_posts[0] = -1;
            qp_posts[4] = -1;
            qp_posts[8] = -1;
            qp_posts[12] = -1;
            requests_lost = 1'b1;

            // link loss on port 3 while the others go on
            link_down(3, 2);
            expect_progress(50000, 4'h7, "other ports during a link loss");
            link_restore(3);
            link_down(2, 1);
            expect_progress(50000, 4'h3, "other ports during an in-band link loss");
            link_restore(2);
            expect_progress(50000, 4'hF, "every port after the link returns");

            // each reset domain alone in mid-traffic
            for (q = 0; q < 4; q = q + 1) begin
                reset_in_traffic(8'h08 << q);
                expect_progress(50000, 4'hF, "traffic after a receive reset");
            end
            reset_in_traffic(RESET_TX);
            expect_progress(50000, 4'hF, "traffic after a transmit reset");
            reset_in_traffic(RESET_SDRAM);
            expect_progress(50000, 4'hF, "traffic after an SDRAM reset");
            core_reset_recover(0, 16);
            expect_progress(50000, 4'hF, "traffic after a core reset");

            // At 40 us a port with four QPs times out on answers still queued,
            // and each resend queues every outstanding read again, so the drain
            // takes the time-out of a loaded port.
            set_rates(1, 0, 0, 0, 0);
            set_rates(2, 0, 0, 0, 0);
            timeout_ns = answer_bound_ns(4, 16);
            drain(3 * timeout_ns);
            check(atomics_done >= 2 && atomic_replays >= 1, "atomics with a replayed result");
            check(u_phy1.tx_frames_dropped > 0 && port_gaps[1] + timeouts > 0, "replays after a response loss");
            check_atomic_words(9, 2);
            read_counter(COUNTER_HEADERS, value);
            check(value > 0, "headers accepted counter");
        end
    endtask

    // fault draws per port and kind
    localparam FAULT_REQUEST_DROP  = 0;
    localparam FAULT_REQUEST_DUP   = 1;
    localparam FAULT_RESPONSE_DROP = 2;
    localparam FAULT_RESPONSE_DUP  = 3;

    function integer phy_faults(input integer port, input integer kind);
        case (port * 4 + kind)
            0:  phy_faults = u_phy0.rx_frames_dropped;
            1:  phy_faults = u_phy0.rx_frames_duplicated;
            2:  phy_faults = u_phy0.tx_frames_dropped;
            3:  phy_faults = u_phy0.tx_frames_duplicated;
            4:  phy_faults = u_phy1.rx_frames_dropped;
            5:  phy_faults = u_phy1.rx_frames_duplicated;
            6:  phy_faults = u_phy1.tx_frames_dropped;
            7:  phy_faults = u_phy1.tx_frames_duplicated;
            8:  phy_faults = u_phy2.rx_frames_dropped;
            9:  phy_faults = u_phy2.rx_frames_duplicated;
            10: phy_faults = u_phy2.tx_frames_dropped;
            11: phy_faults = u_phy2.tx_frames_duplicated;
            12: phy_faults = u_phy3.rx_frames_dropped;
            13: phy_faults = u_phy3.rx_frames_duplicated;
            14: phy_faults = u_phy3.tx_frames_dropped;
            default: phy_faults = u_phy3.tx_frames_duplicated;
        endcase
    endfunction

    function integer phy_requests_sent(input integer port);
        case (port)
            0: phy_requests_sent = u_phy0.rx_frames_sent + u_phy0.rx_frames_duplicated;
            1: phy_requests_sent = u_phy1.rx_frames_sent + u_phy1.rx_frames_duplicated;
            2: phy_requests_sent = u_phy2.rx_frames_sent + u_phy2.rx_frames_duplicated;
            default: phy_requests_sent = u_phy3.rx_frames_sent + u_phy3.rx_frames_duplicated;
        endcase
    endfunction

    // packets that the responder sends again: a read packet or atomic acknowledge
    // at or behind the highest PSN already sent for its QP
    reg [23:0] replay_psn [0:QPS-1];
    reg        replay_seen [0:QPS-1];
    integer    port_replays [0:3];

    initial begin : replay_init
        integer q;
        for (q = 0; q < QPS; q = q + 1)
            replay_seen[q] = 1'b0;
        for (q = 0; q < 4; q = q + 1)
            port_replays[q] = 0;
    end

`ifndef NETLIST
    always @(posedge dut.u_core.clk) begin : replay_watch
        integer p;
        integer q;
        reg [`PKT_W-1:0] command;
        reg [23:0] behind;
        for (p = 0; p < 4; p = p + 1)
            if (dut.u_core.u_scheduler.pkt_valid[p] && dut.u_core.u_scheduler.pkt_ready[p]) begin
                command = dut.u_core.u_scheduler.pkt[p * `PKT_W +: `PKT_W];
                q = command[`PKT_QP];
                behind = replay_psn[q] - command[`PKT_PSN];
                if (command[`PKT_KIND] != `PKT_ACK) begin
                    if (replay_seen[q] && !behind[23]) begin
                        port_replays[p] = port_replays[p] + 1;
                    end else begin
                        replay_psn[q] = command[`PKT_PSN];
                        replay_seen[q] = 1'b1;
                    end
                end
            end
    end
`endif

    // window start figures
    integer window_faults [0:15];
    integer window_replays [0:3];
    integer window_atomics [0:3];
    reg [63:0] window_begin;

    task window_open;
        integer p;
        integer q;
        begin
            window_begin = $time;
            for (p = 0; p < 4; p = p + 1) begin
                goodput_start[p] = port_bytes[p];
                window_replays[p] = port_replays[p];
                window_atomics[p] = port_atomics[p];
            end
            for (p = 0; p < 16; p = p + 1)
                window_faults[p] = phy_faults(p / 4, p % 4);
        end
    endtask

    function real window_goodput(input integer port);
        window_goodput = (port_bytes[port] - goodput_start[port]) * 1000.0 / ($time - window_begin);
    endfunction

    // 95% of the wire ceiling, a middle packet's 1,024 payload bytes in 1,106 bytes of wire time
    function real goodput_bound(input dummy);
        goodput_bound = 0.95 * 125.0 * 1024.0 / 1106.0;
    endfunction

    // longest wait for an in-order response, per port
    reg        stall_watch = 1'b0;
    reg [63:0] stall_max [0:3];
    integer    stall_qp  [0:3];

    initial begin : stall_sampler
        integer q;
        reg [63:0] since;
        forever begin
            #5000;
            if (stall_watch)
                for (q = 0; q < QPS; q = q + 1)
                    if (qp_state[q] == QP_RUNNING && qp_next[q] != qp_first[q]) begin
                        since = $time - (qp_moved[q] > window_begin ? qp_moved[q] : window_begin);
                        if (since > stall_max[qp_port[q]]) begin
                            stall_max[qp_port[q]] = since;
                            stall_qp[qp_port[q]] = q;
                        end
                    end
        end
    end

    task stall_open;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                stall_max[p] = 64'd0;
                stall_qp[p] = -1;
            end
            stall_watch = 1'b1;
        end
    endtask

    task stall_close(input [3:0] ports, input integer limit_us);
        integer p;
        begin
            stall_watch = 1'b0;
            for (p = 0; p < 4; p = p + 1)
                if (ports[p]) begin
                    $display("port %0d: longest wait for an in-order response %0d us (qp %0d)", p, stall_max[p] / 1000,
                             stall_qp[p]);
                    check(stall_max[p] < limit_us * 1000, "every QP answered in order within the stall limit");
                end
        end
    endtask

    // ring-entry aging registers and counters
    localparam REG_AGING_TIMEOUT        = 16'h0700;
    localparam COUNTER_DUP_MISS         = 56;
    localparam COUNTER_AGED             = 94;
    localparam COUNTER_AGING_UNRECORDED = 96;

    // AGING_TIMEOUT of the load runs, derived in the specification from the
    // requester's 3 ms time-out and its limit of 7 retries
    localparam AGING_OPERATION = 345;
    localparam RETRY_OPERATION = 7;

    integer aging_timeout;
    integer aged_duplicates = 0;

`ifndef NETLIST
    // a duplicate whose match is aged, seen at the pick of cycle 8; counter 56
    // counts it together with duplicates that match nothing
    reg aged_pick = 1'b0;

    always @(posedge dut.u_core.clk) begin
        if (dut.u_core.u_validator.even)
            aged_pick <= dut.u_core.u_validator.hit &&
                         dut.u_core.u_validator.lookup_aged[dut.u_core.u_validator.hit_seq[2:0]];
        if (dut.u_core.u_validator.decide && dut.u_core.u_validator.action == 4'd4 && aged_pick)
            aged_duplicates = aged_duplicates + 1;
    end
`endif

    // release load
    task release_traffic(input integer limit);
        integer q;
        integer retry_timer_us;
        begin
            for (q = 0; q < QPS; q = q + 1) begin
                qp_traffic(q, MODE_MTU_MIX, MTU, 16 * MTU, limit, 24'h000010 + q * 24'h010000);
                if (q % 16 == 5)
                    qp_npsn[q] = 24'hFFFF00;
            end
            if ($value$plusargs("retry_timer_us=%d", retry_timer_us))
                timeout_ns = retry_timer_us * 1000;
            else
                timeout_ns = 64'd3000000;
            if (!$value$plusargs("retry_limit=%d", retry_limit))
                retry_limit = RETRY_OPERATION;
            configure_all(0, QPS, 1);
            host_wait_links(4'hF);
            if (!$value$plusargs("aging_timeout=%d", aging_timeout))
                aging_timeout = AGING_OPERATION;
            reg_write(REG_AGING_TIMEOUT, aging_timeout);
            requests_lost = 1'b1;
        end
    endtask

    // release fault rates
    task release_faults;
        integer p;
        integer request_drop;
        integer request_dup;
        integer response_drop;
        integer response_dup;
        begin
            if (!$value$plusargs("request_drop=%d", request_drop))
                request_drop = 4608;
            if (!$value$plusargs("request_dup=%d", request_dup))
                request_dup = 4608;
            if (!$value$plusargs("response_drop=%d", response_drop))
                response_drop = 608;
            if (!$value$plusargs("response_dup=%d", response_dup))
                response_dup = 608;
            for (p = 0; p < 4; p = p + 1)
                set_rates(p, request_drop, request_dup, response_drop, response_dup);
        end
    endtask

    task window_report;
        integer p;
        integer k;
        integer drawn [0:3];
        integer replays;
        integer fault_min;
        real    rate;
        begin
            if (!$value$plusargs("fault_min=%d", fault_min))
                fault_min = 20;
            for (p = 0; p < 4; p = p + 1) begin
                rate = window_goodput(p);
                for (k = 0; k < 4; k = k + 1)
                    drawn[k] = phy_faults(p, k) - window_faults[4 * p + k];
                replays = port_replays[p] - window_replays[p];
                $display("goodput port %0d: %0.2f MB/s over %0d us, %0d atomics", p, rate, window_us,
                         port_atomics[p] - window_atomics[p]);
                $display("faults port %0d: requests %0d lost, %0d doubled; responses %0d lost, %0d doubled; %0d packets replayed",
                         p, drawn[FAULT_REQUEST_DROP], drawn[FAULT_REQUEST_DUP], drawn[FAULT_RESPONSE_DROP],
                         drawn[FAULT_RESPONSE_DUP], replays);
                check(rate >= goodput_bound(0), "goodput of at least 109.95 MB/s");
                for (k = 0; k < 4; k = k + 1)
                    check(drawn[k] >= fault_min, "at least 20 faults of each kind on every port");
                check(replays >= fault_min, "at least 20 packets replayed on every port");
            end
        end
    endtask

    // aging figures of a load run, after its drain
    task aging_report;
        integer aged_min;
        reg [31:0] aged;
        reg [31:0] misses;
        reg [31:0] unrecorded;
        begin
            if (!$value$plusargs("aged_min=%d", aged_min))
                aged_min = 0;
            read_counter(COUNTER_AGED, aged);
            read_counter(COUNTER_DUP_MISS, misses);
            read_counter(COUNTER_AGING_UNRECORDED, unrecorded);
            $display("aging: timeout %0d ticks (%0d us), %0d entries aged, %0d duplicates dropped without a match, %0d of them on an aged match, %0d aging answers not recorded",
                     aging_timeout, aging_timeout * 64, aged, misses, aged_duplicates, unrecorded);
            $display("requester: time-out %0d us, retry limit %0d, deepest run of retries %0d, %0d QPs out of retries",
                     timeout_ns / 1000, retry_limit, retries_deepest, retries_exhausted);
            check(aged >= aged_min, "entries aged under load");
            check(aged_duplicates == 0, "no retry within the requester's horizon dropped as aged");
`ifdef NETLIST
            fail("aged duplicates not observable in a netlist build");
`endif
        end
    endtask

    task test_goodput;
        integer p;
        begin
            release_traffic(goodput_limit);
            release_faults;
            start_qps(0, QPS);
            run_for(warmup_us * 1000);
            window_open;
            run_for(window_us * 1000);
            window_report;
            for (p = 0; p < 4; p = p + 1)
                set_rates(p, 0, 0, 0, 0);
            drain(40000000);
            check_atomic_words(0, QPS);
            aging_report;
        end
    endtask

    // R1: atomics at line rate on port 3 beside reads on ports 0 to 2
    task test_atomic_load;
        integer q;
        integer p;
        integer shared;
        integer read_qps;
        integer stall_us;
        integer timeout_us;
        integer done;
        integer limit_count;
        real    rate;
        reg [63:0] expect_word;
        reg [31:0] value;
        reg [31:0] executed;
        reg [31:0] accepted;
        reg [31:0] received;
        reg [31:0] dropped;
        reg [31:0] queued;
        reg [31:0] refused;
        begin
            if (!$value$plusargs("read_qps=%d", read_qps))
                read_qps = 8;
            if (!$value$plusargs("timeout_us=%d", timeout_us))
                timeout_us = 400;
            if (!$value$plusargs("stall_us=%d", stall_us))
                stall_us = timeout_us + 1000;
            shared = 0;
            for (q = 0; q < QPS; q = q + 1)
                if (q % 4 == 3) begin
                    qp_traffic(q, MODE_ATOMIC, 8, 8, 8, 24'h000010 + q * 24'h010000);
                    qp_shared[q] = shared < 8;
                    shared = shared + 1;
                end else if (q / 4 < read_qps) begin
                    qp_traffic(q, MODE_MTU, MTU, 2 * MTU, 2, 24'h000010 + q * 24'h010000);
                end
            qp_npsn[7] = 24'hFFFFFC;
            timeout_ns = timeout_us * 1000;
            configure_all(0, 4 * read_qps, 1);
            configure_all(4 * read_qps + 3, QPS / 4 - read_qps, 4);
            host_wait_links(4'hF);
            host_write(phys_of(SHARED_VA), 32'd0);
            host_write(phys_of(SHARED_VA) + 4, 32'd0);
            requests_lost = 1'b1;

            start_qps(0, QPS);
            run_for(warmup_us * 1000);
            window_open;
            stall_open;
            run_for(window_us * 1000);
            stall_close(4'hF, stall_us);
            for (p = 0; p < 3; p = p + 1) begin
                rate = window_goodput(p);
                $display("goodput port %0d: %0.2f MB/s over %0d us", p, rate, window_us);
                check(rate >= goodput_bound(0), "goodput of at least 109.95 MB/s beside line-rate atomics");
            end
            done = port_atomics[3] - window_atomics[3];
            limit_count = window_us;
            $display("atomics port 3: %0d completed in %0d us, %0.3f million a second against the start limit of 1.000",
                     done, window_us, done * 1.0 / window_us);
            // up to 16 credited atomics may have started before the window
            check(done <= limit_count + 17, "atomics within the executor's start limit");
            drain(2000000);

            // resends queued before the last completions still reach the design
            wait (u_phy3.queue_head == u_phy3.queue_tail);
            run_for(20000);

            // atomics executed once
            read_counter(54, accepted);
            read_counter(72, executed);
            $display("atomics: %0d acknowledged in order, %0d accepted as new, %0d executed (%0d replayed)",
                     atomics_done, accepted, executed, atomic_replays);
            check(accepted == atomics_done && executed == atomics_done, "every atomic executed exactly once");
            for (q = 3; q < QPS; q = q + 4)
                if (!qp_shared[q]) begin
                    expect_word = device_dword(phys_of(atomic_va_of(q)));
                    check(expect_word == ref_dword(phys_of(atomic_va_of(q))), "atomic word in the device");
                end
            check_atomic_words(35, 1);
            check_shared_history(expect_word);
            check(device_dword(phys_of(SHARED_VA)) == expect_word, "shared word after its history");
            ref_write_dword(phys_of(SHARED_VA), expect_word);
            host_check(phys_of(SHARED_VA));

            // port 3 frame accounting
            read_counter(18, received);
            read_counter(19, dropped);
            read_counter(20, value);
            read_counter(36, queued);
            read_counter(37, refused);
            $display("port 3 bridge: %0d frames sent, %0d committed, %0d dropped whole, %0d bad; parser %0d queued, %0d refused",
                     phy_requests_sent(3), received, dropped, value, queued, refused);
            check(received + dropped + value == phy_requests_sent(3), "every request frame committed or dropped and counted");
            check(value == 0 && queued + refused == received, "every committed frame reaches the header queue");
            check(dropped > 0, "atomics beyond the executor's rate dropped at the bridge");
        end
    endtask

    // the shared word only grows, so its history is followed up from zero, and
    // each value that an atomic saw must have been changed by exactly one of them
    task check_shared_history(output [63:0] final_value);
        integer n;
        integer used;
        integer changers;
        integer changer;
        integer steps;
        reg [63:0] value;
        reg placed [0:SHARED_LOG-1];
        begin
            check(shared_count <= SHARED_LOG, "shared word history fits its log");
            for (n = 0; n < shared_count && n < SHARED_LOG; n = n + 1)
                placed[n] = 1'b0;
            value = 64'd0;
            if (break_name == "shared")
                value = 64'd1;
            used = 0;
            steps = 0;
            changers = 1;
            while (changers == 1) begin
                changers = 0;
                changer = 0;
                for (n = 0; n < shared_count && n < SHARED_LOG; n = n + 1)
                    if (!placed[n] && shared_value[n] == value) begin
                        if (shared_kind[n] == `KIND_FETCH_ADD || shared_compare[n] == value) begin
                            changers = changers + 1;
                            changer = n;
                        end else begin
                            placed[n] = 1'b1;
                            used = used + 1;
                        end
                    end
                if (changers == 1) begin
                    placed[changer] = 1'b1;
                    used = used + 1;
                    steps = steps + 1;
                    value = atomic_apply(shared_kind[changer], value, shared_swap[changer], shared_compare[changer]);
                end
            end
            $display("shared word: %0d atomics, %0d changed it, final value %0d", shared_count, steps, value);
            check(changers == 0, "one atomic changes each value of the shared word");
            check(used == shared_count, "every atomic on the shared word in its history");
            if (changers != 0 || used != shared_count)
                if (fail_prints <= 40)
                    $display("  history stops at %0d with %0d of %0d atomics placed, %0d changing it", value, used,
                             shared_count, changers);
            final_value = value;
        end
    endtask

    // one port loses link and receive clock in the middle of a response
    task test_link_loss_load;
        integer q;
        integer p;
        integer port;
        integer outage_us;
        integer lost_qps;
        integer replays;
        integer recovered;
        integer completed_at_return [0:QPS-1];
        real    rate;
        reg [31:0] matched_before;
        reg [31:0] matched_after;
        reg [31:0] discarded;
        reg [31:0] downs;
        begin
            if (!$value$plusargs("outage_us=%d", outage_us))
                outage_us = 1500;
            port = 1;
            release_traffic(goodput_limit);
            start_qps(0, QPS);
            run_for(warmup_us * 1000);
            window_open;
            run_for(500000);

            // mid-response
            wait (u_phy1.in_frame);
            #200;
            link_down(port, 3);
            $display("%0t: port %0d link and receive clock lost", $realtime, port);
            read_counter(55, matched_before);
            run_for(outage_us * 1000);
            link_restore(port);
            replays = port_replays[port];
            for (q = 0; q < QPS; q = q + 1)
                completed_at_return[q] = qp_completed[q];
            $display("%0t: port %0d link restored", $realtime, port);
            host_wait_links(4'hF);
            run_for(window_us * 1000 - ($time - window_begin));
            for (p = 0; p < 4; p = p + 1)
                if (p != port) begin
                    rate = window_goodput(p);
                    $display("goodput port %0d: %0.2f MB/s over %0d us with port %0d down for %0d us", p, rate, window_us,
                             port, outage_us);
                    check(rate >= goodput_bound(0), "goodput of at least 109.95 MB/s beside a lost link");
                end
            drain(40000000);

            // recovery of the lost port
            lost_qps = 0;
            recovered = 0;
            for (q = 0; q < QPS; q = q + 1)
                if (qp_port[q] == port) begin
                    lost_qps = lost_qps + 1;
                    if (qp_completed[q] > completed_at_return[q])
                        recovered = recovered + 1;
                end
            read_counter(55, matched_after);
            read_counter(6 * port + 4, discarded);
            read_counter(6 * port + 5, downs);
            $display("port %0d after the link returned: %0d of %0d QPs completed, %0d packets replayed, %0d duplicates matched",
                     port, recovered, lost_qps, port_replays[port] - replays, matched_after - matched_before);
            $display("port %0d: %0d frames discarded at link loss, %0d link-down events", port, discarded, downs);
            check(recovered == lost_qps, "every QP of the lost port completes after the link returns");
            check(port_replays[port] > replays && matched_after > matched_before, "the lost port recovers through replays");
            check(downs >= 1, "link loss counted");
            check_atomic_words(0, QPS);
            aging_report;
        end
    endtask

    // R2: a stale duplicate rewinds the cursor while the requester posts
    task test_rewind_post;
        integer q;
        begin
            for (q = 0; q < 4; q = q + 1) begin
                qp_traffic(q, MODE_READ, 0, 1024, 8, 24'h000100 + q * 24'h100000);
                qp_echo_every[q] = 2 + q;
            end
            configure_all(0, 4, 1);
            host_wait_links(4'hF);
            start_qps(0, 4);
            run_for(300000);
            drain(200000);
            for (q = 0; q < 4; q = q + 1)
                check(qp_fatal_naks[q] == 0 && qp_completed[q] > 20, "rewinds with posts, no NAK");
        end
    endtask

    // R3: SDRAM reset at points across the life of an atomic
    task test_sdram_reset_atomic;
        integer q;
        integer step;
        begin
            for (q = 0; q < 8; q = q + 1)
                qp_traffic(q, (q % 2) ? MODE_ATOMIC : MODE_READ, 0, 2048, 4, 24'h000010 + q * 24'h100000);
            timeout_ns = answer_bound_ns(2, 16);
            configure_all(0, 8, 1);
            host_wait_links(4'hF);
            start_qps(0, 8);
            run_for(20000);
            for (step = 0; step < 12; step = step + 1) begin
                #(step * 173 + 50);
                reset_posted(RESET_SDRAM);
                reset_posted(8'h00);
                host_sync;
                expect_progress(50000, 4'hF, "traffic after an SDRAM reset");
            end
            drain(200000);
            check_atomic_words(1, 1);
            check_atomic_words(3, 1);
            check_atomic_words(5, 1);
            check_atomic_words(7, 1);
        end
    endtask

    // R4: the shortest pulse of each reset alone under reads and atomics on every
    // port, each followed by an access in the first cycle after it ends
    task test_short_resets;
        integer q;
        integer step;
        reg [8*24-1:0] name;
        reg [63:0] bound;
        begin
            for (q = 0; q < 8; q = q + 1)
                qp_traffic(q, (q < 4) ? MODE_READ : MODE_ATOMIC, 0, 2048, 3, 24'h000010 + q * 24'h100000);
            bound = answer_bound_ns(2, 12);
            timeout_ns = bound;
            configure_all(0, 8, 1);
            host_wait_links(4'hF);
            start_qps(0, 8);
            requests_lost = 1'b1;
            run_for(20000);
`ifndef NETLIST
            for (step = 1; step < 7; step = step + 1) begin
                case (step)
                    1: name = "SDRAM";
                    2: name = "transmit";
                    default: name = "receive";
                endcase
                in_flight(8'h01 << step);
                reset_alone(8'h01 << step);
                check(access_offered, "access waiting at the release");
                expect_recovery(bound, (step < 3) ? 4'hF : 4'h1 << (step - 3), name);
                run_for(10000);
            end
            in_flight(RESET_CORE);
            core_reset_recover(0, 8);
            expect_recovery(bound, 4'hF, "core");
            run_for(10000);
            in_flight(RESET_CORE);
            core_forced = 1'b1;
            core_reset_recover(0, 8);
            core_forced = 1'b0;
            check(access_offered, "access waiting at the release");
            expect_recovery(bound, 4'hF, "core");
            run_for(10000);
            in_flight(8'h00);
            host_reset_in_traffic;
            expect_recovery(bound, 4'h0, "host");
            run_for(10000);
            in_flight(8'h00);
            host_reset_cutting;
            expect_recovery(bound, 4'h0, "host");
            run_for(10000);
            in_flight(8'hFF);
            button_reset_in_traffic;
            expect_recovery(bound, 4'hF, "button");
`endif
            drain(4 * bound);
            check_atomic_words(4, 4);
        end
    endtask

    // R7: distinct data across column, bank and row boundaries of both devices
    task test_boundaries;
        integer n;
        integer d;
        reg [23:0] word;
        reg [26:0] address;
        begin
            configure_mr(FLAT_RKEY[7:0], FLAT_RKEY, FLAT_VA, FLAT_LENGTH, 32'd0, 2'b01, 1'b1);
            qp_traffic(0, MODE_READ, 0, 0, 8, 24'h000100);
            configure_all(0, 1, 1);
            host_wait_links(4'h1);
            for (d = 0; d < 2; d = d + 1)
                for (n = 0; n < 12; n = n + 1) begin
                    case (n % 6)
                        0: word = 24'h0001FF + (n / 6) * 24'h000800;
                        1: word = 24'h000200 + (n / 6) * 24'h000800;
                        2: word = 24'h0007FF + (n / 6) * 24'h001000;
                        3: word = 24'h000800 + (n / 6) * 24'h001000;
                        4: word = 24'h1BFFFF - (n / 6);
                        default: word = 24'h000000 + (n / 6) * 24'h000080;
                    endcase
                    address = {word[23:7], d[0], word[6:0], 2'b00};
                    host_write(address, 32'hB0DA_0000 ^ {8'd0, word} ^ (d << 31));
                end
            // host 0x1000 aliases 0x0000 on a controller that assumes 1,024 columns
            host_write(27'h000_0000, 32'h1111_0000);
            host_write(27'h000_1000, 32'h2222_1000);
            check_written_words;
            qp_start(0, qp_npsn[0]);
            qp_posts[0] = 0;
            for (n = 0; n < 8; n = n + 1) begin
                d = n % 2;
                word = (n < 4) ? 24'h0001F8 + n * 24'h000800 : 24'h0007F0 + (n - 4) * 24'h001000;
                address = {word[23:7], d[0], word[6:0], 2'b00};
                script_request(0, `KIND_READ, FLAT_VA + address - 600, 1700 + n * 11, FLAT_RKEY, 64'd0, 64'd0,
                               8'h00, 1'b1);
                wait_idle(0, 30000);
            end
            script_request(0, `KIND_READ, FLAT_VA + 27'h000_0F00, 3000, FLAT_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(0, 40000);
            drain(50000);
        end
    endtask

    task check_written_words;
        integer slot;
        reg [26:0] address;
        begin
            for (slot = 0; slot < REF_SLOTS; slot = slot + 1)
                if (ref_used[slot]) begin
                    address = {ref_key[slot], 2'b00};
                    check(device_read(address) == ref_value[slot], "written word in its device location");
                    if (device_read(address) != ref_value[slot])
                        if (fail_prints <= 40) $display("  %h: device %h, expected %h", address, device_read(address), ref_value[slot]);
                    host_check(address);
                end
        end
    endtask

    // R9: a rearm racing a header for the same QP
    task test_rearm_race;
        integer step;
        integer q;
        begin
            q = 2;
            qp_traffic(q, MODE_READ, 0, 1024, 2, 24'h000100);
            qp_traffic(3, MODE_READ, 0, 2048, 2, 24'h400000);
            configure_all(2, 2, 1);
            host_wait_links(4'hC);
            start_qps(2, 2);
            for (step = 0; step < 16; step = step + 1) begin
                run_for(5000);
                stop_posting(q);
                wait_idle(q, 30000);
                qp_force[q] = FORCE_BAD_RKEY;
                qp_force_count[q] = 1;
                qp_posts[q] = 1;
                kick(q);
                run_for(8000);
                check(qp_state[q] == QP_ERROR, "QP in error ahead of the rearm");
                // an old request again, then the rearm after a varying gap
                queue_send(q, qp_first[q] - 1, 0);
                #(step * 37);
                host_qp_command(q, 3'd1, qp_npsn[q] + 24'h000200);
                host_sync;
                qp_posts[q] = -1;
                qp_start(q, qp_npsn[q] + 24'h000200);
                queue_send(q, qp_oldest[q] - 2, 0);
            end
            drain(100000);
        end
    endtask

    // R10: the MR changes between a read and its duplicate, and in the middle of a read
    task test_mr_change;
        integer q;
        integer seq;
        begin
            q = 3;
            configure_mr(MOVING_RKEY[7:0], MOVING_RKEY, MOVING_VA, MOVING_LENGTH, moving_phys, 2'b01, 1'b1);
            qp_traffic(q, MODE_READ, 0, 0, 1, 24'h000100);
            configure_all(q, 1, 1);
            host_wait_links(4'h8);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;

            script_request(q, `KIND_READ, MOVING_VA + 100, 2500, MOVING_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 40000);
            seq = qp_first[q] - 1;
            moving_phys = 27'h050_0000;
            configure_mr(MOVING_RKEY[7:0], MOVING_RKEY, MOVING_VA, MOVING_LENGTH, moving_phys, 2'b01, 1'b1);
            host_sync;
            qp_late_nak[q] = `SYN_ACCESS;
            qp_late_nak_psn[q] = rq_psn[slot_of(q, seq)];
            queue_send(q, seq, 0);
            run_for(20000);
            check(qp_state[q] == QP_ERROR && qp_late_nak[q] == 0, "access NAK for a duplicate after an MR change");
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;

            // change the MR while a long read is going out
            script_request(q, `KIND_READ, MOVING_VA + 4000, 8 * MTU, MOVING_RKEY, 64'd0, 64'd0, `SYN_ACCESS, 1'b1);
            while (rq_received[slot_of(q, qp_first[q])] == 0 && qp_state[q] == QP_RUNNING)
                #200;
            moving_phys = 27'h060_0000;
            configure_mr(MOVING_RKEY[7:0], MOVING_RKEY, MOVING_VA, MOVING_LENGTH, moving_phys, 2'b01, 1'b1);
            host_sync;
            run_for(90000);
            check(qp_state[q] == QP_ERROR && qp_last_nak[q] == `SYN_ACCESS, "access NAK when the MR changes mid-read");
        end
    endtask

    // R11: ecc errors injected into each memory, with the action and the count
    localparam REG_ECC_COUNT = 16'h0A00;
    localparam ECC_PARSER    = 0;
    localparam ECC_STATE     = 1;
    localparam ECC_MR        = 2;
    localparam ECC_SCHEDULER = 3;
    localparam ECC_EXECUTOR  = 4;
    localparam ECC_BUILDER   = 5;
    localparam ECC_TRACE     = 6;

    task ecc_read(input integer index, output [31:0] value);
        reg_read(REG_ECC_COUNT + 4 * index, value);
    endtask

`ifndef NETLIST
    // forces an inject port of a wrapper for the next write that meets CONDITION
    // the port is forced to its zero tie-off before the release, because Verilator
    // 5.046 keeps the forced value of a constant-tied port after a release
    `define TB_ECC_INJECT(WRAPPER, PORT, VALUE, CONDITION) \
        begin \
            @(negedge dut.u_core.clk); \
            while (!(WRAPPER.we && WRAPPER.clk_en && (CONDITION))) \
                @(negedge dut.u_core.clk); \
            force WRAPPER.PORT = VALUE; \
            @(posedge dut.u_core.clk); \
            #1 force WRAPPER.PORT = 0; \
            release WRAPPER.PORT; \
        end
`endif

    task test_ecc;
        integer q;
        reg [31:0] single_before;
        reg [31:0] value;
        begin
            q = 0;
            qp_traffic(q, MODE_READ, 0, 0, 8, 24'h000100);
            qp_traffic(1, MODE_ATOMIC, 8, 8, 8, 24'h100100);
            qp_traffic(4, MODE_READ, 0, 0, 8, 24'h400100);
            qp_traffic(5, MODE_ATOMIC, 8, 8, 8, 24'h500100);
            configure_all(0, 6, 1);
            host_wait_links(4'h3);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            qp_posts[1] = 0;
            qp_posts[4] = 0;
            qp_posts[5] = 0;
            read_counter(COUNTER_ECC_SINGLE, single_before);

            // entry 0 has more packets than the port's seven payload slots, so the cursor
            // is still on it when entry 1 arrives, and entry 1 is read back as a descriptor
            script_request(q, `KIND_READ, READ_VA + 64, 8 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            reg_write(REG_ECC_INJECT, 32'h0000_0200);
            script_request(q, `KIND_READ, READ_VA + 9000, 300, READ_RKEY, 64'd0, 64'd0, `SYN_OPERATIONAL, 1'b1);
            run_for(3000);
            reg_write(REG_ECC_INJECT, 32'h0000_0000);
            wait_fatal(q, 1, 100000);
            check(qp_state[q] == QP_ERROR && qp_last_nak[q] == `SYN_OPERATIONAL,
                  "remote operational error NAK for a double error");
            read_counter(COUNTER_ECC_DOUBLE, value);
            check(value > 0, "double error counted");

            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;
            script_request(q, `KIND_READ, READ_VA + 64, 8 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            reg_write(REG_ECC_INJECT, 32'h0000_0002);
            script_request(q, `KIND_READ, READ_VA + 9000, 300, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            run_for(3000);
            reg_write(REG_ECC_INJECT, 32'h0000_0000);
            wait_idle(q, 100000);
            read_counter(COUNTER_ECC_SINGLE, value);
            check(value > single_before, "single error corrected and counted");
            drain(20000);
`ifndef NETLIST
            test_ecc_memories;
`endif
        end
    endtask

`ifndef NETLIST
    // after a QP has been reported: its headers are dropped, a QP on the same port
    // is answered without a core reset, and a rearm brings the QP back
    task ecc_after_report(input integer q, input integer other_qp, input [8*64-1:0] text);
        reg [31:0] drops_before;
        reg [31:0] drops;
        begin
            read_counter(61, drops_before);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            run_for(10000);
            read_counter(61, drops);
            qp_start(other_qp, qp_npsn[other_qp]);
            qp_posts[other_qp] = 0;
            script_request(other_qp, `KIND_READ, READ_VA + 16384, 2 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(other_qp, 30000);
            check(drops == drops_before + 1 && qp_next[q] != qp_first[q] && qp_next[other_qp] == qp_first[other_qp], text);
            qp_abandon(q);
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 30000);
            check(qp_next[q] == qp_first[q], "QP answers after its rearm");
        end
    endtask

    task test_ecc_memories;
        integer q;
        integer seq;
        reg [31:0] value;
        reg [31:0] previous;
        reg [31:0] other_before;
        reg [31:0] other;
        reg [31:0] status;
        reg [63:0] word_before;
        reg [63:0] timeout_saved;
        reg [31:0] executed_before;
        reg [31:0] executed;
        integer    fatal_before;
        integer    waited;
        begin
            q = 0;

            // qp state: the write-back of one header is corrupted, the next header is dropped
            ecc_read(ECC_STATE, previous);
            read_counter(61, other_before);
            fork
                `TB_ECC_INJECT(dut.u_core.u_validator.state_table, inject_double, 1'b1,
                               dut.u_core.u_validator.state_table.waddr == q)
                script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            join
            wait_idle(q, 20000);
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            run_for(5000);
            ecc_read(ECC_STATE, value);
            read_counter(61, other);
            check(value[31:16] == previous[31:16] + 1 && other == other_before + 1 && qp_next[q] != qp_first[q],
                  "QP state double error: header dropped and counted");
            $display("  QP state ECC count %h, was %h; drops %0d, were %0d", value, previous, other, other_before);
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 20000);
            check(qp_next[q] == qp_first[q], "QP answers after its rearm");

            // mr table: a new request on the entry gets a remote access error NAK
            ecc_read(ECC_MR, previous);
            fatal_before = qp_fatal_naks[q];
            fork
                `TB_ECC_INJECT(dut.u_core.u_validator.mr_table, inject_double, 3'b001,
                               dut.u_core.u_validator.mr_table.waddr == READ_RKEY[7:0])
                begin
                    configure_mr(READ_RKEY[7:0], READ_RKEY, READ_VA, READ_LENGTH, READ_PHYS, 2'b01, 1'b1);
                    host_sync;
                end
            join
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, `SYN_ACCESS, 1'b1);
            wait_fatal(q, fatal_before + 1, 20000);
            ecc_read(ECC_MR, value);
            check(qp_state[q] == QP_ERROR && qp_last_nak[q] == `SYN_ACCESS && value[31:16] == previous[31:16] + 1,
                  "MR table double error: remote access error NAK, counted");
            $display("  MR ECC count %h, was %h", value, previous);

            // generation copies: the mr write rereads the bad entry (counted) and corrupts both copies
            ecc_read(ECC_MR, previous);
            fork
                `TB_ECC_INJECT(dut.u_core.u_validator.generation, inject_double, 1'b1,
                               dut.u_core.u_validator.generation.waddr == READ_RKEY[7:0])
                `TB_ECC_INJECT(dut.u_core.u_validator.pipe_generation, inject_double, 1'b1,
                               dut.u_core.u_validator.pipe_generation.waddr == READ_RKEY[7:0])
                begin
                    configure_mr(READ_RKEY[7:0], READ_RKEY, READ_VA, READ_LENGTH, READ_PHYS, 2'b01, 1'b1);
                    host_sync;
                end
            join
            ecc_read(ECC_MR, value);
            check(value[31:16] == previous[31:16] + 1, "MR write counts the double error of the entry it rewrites");
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;

            // the fetch engine's copy is checked from the second packet on
            fatal_before = qp_fatal_naks[q];
            script_request(q, `KIND_READ, READ_VA + 64, 3 * MTU, READ_RKEY, 64'd0, 64'd0, `SYN_ACCESS, 1'b1);
            wait_fatal(q, fatal_before + 1, 30000);
            ecc_read(ECC_MR, other);
            check(qp_state[q] == QP_ERROR && qp_last_nak[q] == `SYN_ACCESS && other[31:16] == value[31:16] + 1,
                  "generation copy double error: read ended with a remote access error NAK, counted");
            $display("  MR ECC count %h, was %h", other, value);

            // the pipeline's copy is checked by a duplicate
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 20000);
            seq = qp_first[q] - 1;
            qp_late_nak[q] = `SYN_ACCESS;
            qp_late_nak_psn[q] = rq_psn[slot_of(q, seq)];
            queue_send(q, seq, 0);
            run_for(10000);
            ecc_read(ECC_MR, value);
            check(qp_state[q] == QP_ERROR && qp_late_nak[q] == 0 && value[31:16] == other[31:16] + 1,
                  "generation copy double error: duplicate gets a remote access error NAK, counted");
            $display("  MR ECC count %h, was %h", value, other);
            configure_mr(READ_RKEY[7:0], READ_RKEY, READ_VA, READ_LENGTH, READ_PHYS, 2'b01, 1'b1);
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;

            // scheduler context: the next apply of the QP is damaged. It sends nothing, puts the
            // QP in error and owes a remote operational error NAK at the cursor PSN, which the
            // next turn sends. The QP is then reported, and its headers are dropped until a rearm.
            ecc_read(ECC_SCHEDULER, previous);
            read_counter(COUNTER_OPERATIONAL, other_before);
            fatal_before = qp_fatal_naks[q];
            fork
                `TB_ECC_INJECT(dut.u_core.u_scheduler.u_context, inject_double, 2'b01,
                               dut.u_core.u_scheduler.u_context.waddr == q)
                script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            join
            wait_idle(q, 20000);
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, `SYN_OPERATIONAL, 1'b1);
            wait_fatal(q, fatal_before + 1, 30000);
            ecc_read(ECC_SCHEDULER, value);
            read_counter(COUNTER_OPERATIONAL, other);
            check(qp_state[q] == QP_ERROR && qp_last_nak[q] == `SYN_OPERATIONAL &&
                  value[31:16] == previous[31:16] + 1 && other == other_before + 1,
                  "scheduler context double error: remote operational error NAK at the cursor PSN, counted");
            $display("  scheduler ECC count %h, was %h; operational NAKs %0d, were %0d", value, previous, other,
                     other_before);
            ecc_after_report(q, 4, "scheduler context double error: headers dropped, other QPs go on");

            // connection table: the same, but the owed NAK would be addressed from the damaged
            // row, so the QP goes to error without it until the host rewrites the connection
            ecc_read(ECC_SCHEDULER, previous);
            read_counter(COUNTER_OPERATIONAL, other_before);
            fatal_before = qp_fatal_naks[q];
            fork
                `TB_ECC_INJECT(dut.u_core.u_scheduler.u_connection, inject_double, 2'b01,
                               dut.u_core.u_scheduler.u_connection.waddr == q)
                begin
                    configure_connection(q);
                    host_sync;
                end
            join
            timeout_saved = timeout_ns;
            timeout_ns = 64'd10000000;
            seq = qp_next[q];
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            run_for(20000);
            ecc_read(ECC_SCHEDULER, value);
            read_counter(COUNTER_OPERATIONAL, other);
            // the command, the turn that owes the NAK and the ERROR of its report each read the row
            check(qp_first[q] == seq && qp_fatal_naks[q] == fatal_before && other == other_before &&
                  value[31:16] == previous[31:16] + 3,
                  "connection double error: no response and no NAK from the damaged row, counted per apply");
            $display("  scheduler ECC count %h, was %h; operational NAKs %0d, were %0d", value, previous, other,
                     other_before);
            qp_abandon(q);
            configure_connection(q);
            host_sync;
            ecc_after_report(q, 4, "connection double error: headers dropped, other QPs go on");
            timeout_ns = timeout_saved;

            // active list: a corrected link. QPs 0 and 4 share port 0, and their reads are
            // longer than its seven payload slots, so both wait on the list together.
            ecc_read(ECC_SCHEDULER, previous);
            qp_start(4, qp_npsn[4]);
            qp_posts[4] = 0;
            fork
                `TB_ECC_INJECT(dut.u_core.u_scheduler.u_lists.u_next, inject_single, 1'b1, 1'b1)
                begin
                    script_request(q, `KIND_READ, READ_VA + 64, 10 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
                    script_request(4, `KIND_READ, READ_VA + 16384, 10 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
                end
            join
            wait_idle(q, 300000);
            wait_idle(4, 300000);
            ecc_read(ECC_SCHEDULER, value);
            check(value[15:0] > previous[15:0] && value[31:16] == previous[31:16] &&
                  qp_next[q] == qp_first[q] && qp_next[4] == qp_first[4],
                  "active list single error corrected and counted");
            $display("  scheduler ECC count %h, was %h", value, previous);

            // active list: an uncorrectable link is taken from the majority of its copies
            ecc_read(ECC_SCHEDULER, previous);
            fork
                `TB_ECC_INJECT(dut.u_core.u_scheduler.u_lists.u_next, inject_double, 1'b1, 1'b1)
                begin
                    script_request(q, `KIND_READ, READ_VA + 64, 10 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
                    script_request(4, `KIND_READ, READ_VA + 16384, 10 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
                end
            join
            wait_idle(q, 300000);
            wait_idle(4, 300000);
            ecc_read(ECC_SCHEDULER, value);
            check(value[31:16] == previous[31:16] + 1 && qp_next[q] == qp_first[q] && qp_next[4] == qp_first[4],
                  "active list double error: link recovered, both QPs answered, counted");
            $display("  scheduler ECC count %h, was %h", value, previous);

            // parser header queue: the header is dropped and answered after the requester's resend
            ecc_read(ECC_PARSER, previous);
            read_counter(COUNTER_HEADERS, other_before);
            // the time-out runs from now, so the resend comes well after the check
            note_progress(q);
            fork
                `TB_ECC_INJECT(dut.u_core.g_lane[0].u_parser.queue, inject_double, 1'b1,
                               dut.u_core.g_lane[0].u_parser.queue.waddr[2:0] == 3'd0)
                script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            join
            run_for(5000);
            ecc_read(ECC_PARSER, value);
            read_counter(COUNTER_HEADERS, other);
            check(value[31:16] == previous[31:16] + 1 && other == other_before && qp_next[q] != qp_first[q],
                  "parser queue double error: header dropped and counted");
            $display("  parser ECC count %h, was %h; headers %0d, were %0d", value, previous, other, other_before);
            // the resend comes one requester time-out after the last progress, so the
            // wait follows timeout_ns and not a fixed figure
            wait_idle(q, timeout_ns + 60000);
            check(qp_next[q] == qp_first[q], "dropped header answered after its resend");

            // payload buffer: the packet is dropped and replayed after the requester's resend
            ecc_read(ECC_BUILDER, previous);
            read_counter(41, other_before);
            fork
                `TB_ECC_INJECT(dut.u_core.g_lane[0].u_builder.payload, inject_double, 2'b11, 1'b1)
                script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            join
            wait_idle(q, timeout_ns + 60000);
            ecc_read(ECC_BUILDER, value);
            read_counter(41, other);
            check(value[31:16] == previous[31:16] + 1 && other == other_before + 1 && qp_next[q] == qp_first[q],
                  "payload double error: packet dropped, counted and replayed");
            $display("  builder ECC count %h, was %h; drops %0d, were %0d", value, previous, other, other_before);

            // trace fifo: the record is spilled and TRACE_STATUS flags it
            ecc_read(ECC_TRACE, previous);
            reg_write(REG_TRACE_MASK_HEADER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_RING, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_SCHEDULER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_CONTROL, 32'h3);
            fork
                `TB_ECC_INJECT(dut.u_core.u_trace.g_bank[0].u_bank, inject_double, 2'b11, 1'b1)
                script_request(q, `KIND_READ, READ_VA + 64, 2 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            join
            wait_idle(q, 20000);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            waited = 0;
            status = 32'd0;
            while (!status[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            ecc_read(ECC_TRACE, value);
            check(status[3] && status[5] && value[31:16] == previous[31:16] + 1,
                  "trace FIFO double error flagged and counted");
            $display("  trace ECC count %h, was %h; status %h", value, previous, status);

            // executor queue, one word: the command is not executed, its QP gets a remote
            // operational error NAK, and the executor goes on with an atomic of another QP on
            // the same word
            ecc_read(ECC_EXECUTOR, previous);
            read_counter(COUNTER_OPERATIONAL, other_before);
            read_counter(COUNTER_ATOMICS, executed_before);
            qp_start(1, qp_npsn[1]);
            qp_posts[1] = 0;
            qp_start(5, qp_npsn[5]);
            qp_posts[5] = 0;
            fatal_before = qp_fatal_naks[1];
            word_before = device_dword(phys_of(atomic_va_of(1)));
            fork
                `TB_ECC_INJECT(dut.u_core.u_exec.u_queue, inject_double, 3'b001, 1'b1)
                script_request(1, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd5, 64'd0, `SYN_OPERATIONAL,
                               1'b1);
            join
            wait_fatal(1, fatal_before + 1, 30000);
            check(device_dword(phys_of(atomic_va_of(1))) == word_before, "damaged atomic made no memory access");
            script_request(5, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd7, 64'd0, 8'h00, 1'b1);
            wait_idle(5, 30000);
            ecc_read(ECC_EXECUTOR, value);
            read_counter(COUNTER_OPERATIONAL, other);
            read_counter(COUNTER_ATOMICS, executed);
            check(value[31:16] == previous[31:16] + 1 && qp_state[1] == QP_ERROR &&
                  qp_last_nak[1] == `SYN_OPERATIONAL && other == other_before + 1 &&
                  qp_next[5] == qp_first[5] && executed == executed_before + 1 &&
                  device_dword(phys_of(atomic_va_of(1))) == word_before + 64'd7,
                  "executor queue double error: NAK, no memory access, next atomic executed, counted");
            $display("  executor ECC count %h, was %h; operational NAKs %0d, were %0d; executed %0d, were %0d",
                     value, previous, other, other_before, executed, executed_before);
            ref_write_dword(phys_of(atomic_va_of(1)), device_dword(phys_of(atomic_va_of(1))));
            host_rearm(1, qp_npsn[1] + 24'h000100);
            qp_posts[1] = 0;
            script_request(1, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd3, 64'd0, 8'h00, 1'b1);
            wait_idle(1, 30000);
            check(qp_next[1] == qp_first[1], "QP of the damaged atomic answers after its rearm");

            // executor queue, both words that name the atomic: the executor stops until a core reset
            ecc_read(ECC_EXECUTOR, previous);
            word_before = device_dword(phys_of(atomic_va_of(1)));
            fork
                `TB_ECC_INJECT(dut.u_core.u_exec.u_queue, inject_double, 3'b101, 1'b1)
                script_request(1, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd5, 64'd0, 8'h00, 1'b1);
            join
            run_for(10000);
            script_request(1, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd7, 64'd0, 8'h00, 1'b1);
            run_for(10000);
            ecc_read(ECC_EXECUTOR, value);
            check(value[31:16] == previous[31:16] + 1 && qp_next[1] - qp_first[1] == 2 &&
                  device_dword(phys_of(atomic_va_of(1))) == word_before,
                  "executor queue double error in both words: no memory operation, executor stopped, counted");
            $display("  executor ECC count %h, was %h; %0d atomics open", value, previous, qp_next[1] - qp_first[1]);
            core_reset_recover(1, 1);
            qp_posts[1] = 0;
            script_request(1, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd9, 64'd0, 8'h00, 1'b1);
            wait_idle(1, 30000);
            ecc_read(ECC_EXECUTOR, value);
            check(qp_next[1] == qp_first[1] && value == 32'd0, "atomics answered after a core reset, counts cleared");
            drain(20000);
            check_atomic_words(1, 1);
        end
    endtask
`endif

    // R14: trace capture of every event under full header load
    task test_trace;
        integer q;
        integer p;
        integer waited;
        integer records;
        integer gap_total;
        reg [31:0] status;
        reg [31:0] pointer;
        reg [26:0] address;
        reg [127:0] record;
        begin
            for (q = 0; q < 32; q = q + 1)
                qp_traffic(q, MODE_READ, 0, 0, 4, 24'h000100 + q * 24'h010000);
            timeout_ns = answer_bound_ns(8, 0);
            configure_all(0, 32, 1);
            host_wait_links(4'hF);
            reg_write(REG_TRACE_MASK_HEADER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_RING, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_SCHEDULER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            // +no_trace runs the same load without capture, for comparison
            if (!$test$plusargs("no_trace"))
                reg_write(REG_TRACE_CONTROL, 32'h3);
            // about 15 million records a second against the spill's 6.25 million fill the
            // 3,072-record FIFO in some 340 us, so the response rate is measured after that
            start_qps(0, 32);
            run_for(350000);
            for (p = 0; p < 4; p = p + 1)
                progress_before[p] = port_packets[p];
            run_for(150000);
            for (p = 0; p < 4; p = p + 1) begin
                check(port_packets[p] - progress_before[p] >= 150, "responses at a million a second with trace on");
                $display("port %0d: %0d responses in 150 us with trace capture", p, port_packets[p] - progress_before[p]);
            end
            reg_read(REG_TRACE_STATUS, status);
            check(status[2:0] == 3'd3 && status[31:8] > 0, "trace capturing and dropping under overload");
            $display("trace status %h, %0d records dropped", status, status[31:8]);
            drain(100000);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            waited = 0;
            status = 32'd0;
            while (!status[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            check(status[3], "trace drained after the capture");
            reg_read(REG_TRACE_POINTER, pointer);

            // gap markers account for every record dropped
            records = 0;
            gap_total = 0;
            address = status[4] ? pointer[26:0] : 27'h700_0000;
            while (records < 1048576 && (address != pointer[26:0] || (status[4] && records == 0))) begin
                record = {device_read(address + 12), device_read(address + 8), device_read(address + 4),
                          device_read(address)};
                if (record[89:88] == 2'd3 && record[87:80] == 8'd0)
                    gap_total = gap_total + record[47:0];
                records = records + 1;
                address = (address == 27'h7FF_FFF0) ? 27'h700_0000 : address + 16;
            end
            check(gap_total == status[31:8], "gap markers sum to the records dropped");
            $display("%0d trace records read back, gap markers count %0d", records, gap_total);
        end
    endtask

    // trace region as host memory holds it, from its base up to TRACE_POINTER or
    // the whole region once the ring has wrapped, and the two status registers
    task trace_dump(input [8*256-1:0] name);
        integer file;
        integer n;
        integer words;
        reg [31:0] status;
        reg [31:0] pointer;
        reg [31:0] word;
        begin
            reg_read(REG_TRACE_STATUS, status);
            reg_read(REG_TRACE_POINTER, pointer);
            words = status[4] ? 32'h0100_0000 / 4 : (pointer[26:0] - 27'h700_0000) / 4;
            file = $fopen(name, "wb");
            for (n = 0; n < words; n = n + 1) begin
                word = device_read(27'h700_0000 + 4 * n);
                $fwrite(file, "%c%c%c%c", word[7:0], word[15:8], word[23:16], word[31:24]);
            end
            $fclose(file);
            file = $fopen({name, ".regs"}, "w");
            $fwrite(file, "TRACE_STATUS 0x%08h\nTRACE_POINTER 0x%08h\n", status, pointer);
            $fclose(file);
            $display("trace dump: %0d bytes, status %h, pointer %h", 4 * words, status, pointer);
        end
    endtask

    task trace_capture_all;
        begin
            reg_write(REG_TRACE_MASK_HEADER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_RING, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_SCHEDULER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            reg_write(REG_TRACE_CONTROL, 32'h3);
        end
    endtask

    // one request at a time on every port, so that each header meets an idle
    // scheduler and the trace shows its pipeline distances
    task test_trace_cycles;
        integer q;
        integer waited;
        reg [31:0] status;
        begin
            timeout_ns = 64'd40000;
            requests_lost = 1'b1;
            for (q = 0; q < 4; q = q + 1)
                qp_traffic(q, MODE_MIX, 0, 1500, 1, 24'h000100 + q * 24'h001000);
            qp_npsn[3] = 24'hFFFFF8;
            qp_auto_rearm[0] = 1'b1;
            configure_all(0, 4, 1);
            host_wait_links(4'hF);
            host_check(READ_PHYS);
            trace_capture_all;

            // doubled requests on port 1, lost responses on port 2
            set_rates(1, 0, 6000, 0, 0);
            set_rates(2, 0, 0, 6000, 0);
            start_qps(0, 4);
            run_for(200000);

            // a gap and a bad rkey on QP 0, a stale duplicate without a match on QP 3
            stop_posting(0);
            wait_idle(0, 60000);
            qp_limit[0] = 2;
            qp_force[0] = FORCE_SKIP;
            qp_force_count[0] = 1;
            qp_posts[0] = 2;
            kick(0);
            wait_idle(0, 60000);
            check(qp_seq_naks[0] > 0, "PSN sequence error NAK for a gap");
            qp_limit[0] = 1;
            qp_force[0] = FORCE_BAD_RKEY;
            qp_force_count[0] = 1;
            qp_posts[0] = 1;
            kick(0);
            wait_fatal(0, 1, 30000);
            check(qp_fatal_naks[0] == 1 && qp_last_nak[0] == `SYN_ACCESS, "remote access error NAK for a bad rkey");
            service_rearms;
            qp_posts[0] = -1;
            kick(0);
            if (qp_next[3] - qp_oldest[3] > 12)
                queue_send(3, qp_next[3] - 12, 0);
            run_for(60000);

            set_rates(1, 0, 0, 0, 0);
            set_rates(2, 0, 0, 0, 0);
            drain(100000);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            waited = 0;
            status = 32'd0;
            while (!status[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            check(status[3], "trace drained after the capture");
            check(status[31:4] == 28'd0, "trace captured without loss or wrap");
            $display("trace status %h", status);
        end
    endtask

`ifndef NETLIST
    // MR write racing atomics that are queued on that MR, with reads on the
    // other ports keeping the devices busy
    task test_mr_atomics;
        integer q;
        integer round;
        integer late;
        integer idle;
        begin
            for (q = 0; q < 16; q = q + 1)
                if (q % 4 == 1)
                    qp_traffic(q, MODE_ATOMIC, 8, 8, 8, 24'h000010 + q * 24'h010000);
                else
                    qp_traffic(q, MODE_MTU, MTU, 4 * MTU, 4, 24'h000010 + q * 24'h010000);
            timeout_ns = answer_bound_ns(4, 32);
            configure_all(0, 16, 1);
            host_wait_links(4'hF);
            start_qps(0, 16);
            late = 0;
            for (round = 0; round < 6; round = round + 1) begin
                run_for(4000 + round * 1500);
                for (q = 1; q < 16; q = q + 4)
                    stop_posting(q);
                // every request already sent is taken by the design before the MR write
                wait (u_phy1.queue_head == u_phy1.queue_tail);
                #2000;
                // atomic headers wait in the port's header queue for executor credits
                idle = 0;
                while (idle < 100) begin
                    @(posedge dut.u_core.clk);
                    idle = dut.u_core.hdr_valid[1] ? 0 : idle + 1;
                end
                for (q = 1; q < 16; q = q + 4)
                    late = late + qp_next[q] - qp_first[q];
                configure_mr(ATOMIC_RKEY[7:0], ATOMIC_RKEY, ATOMIC_VA, ATOMIC_LENGTH, ATOMIC_PHYS, 2'b11, 1'b1);
                host_sync;
                for (q = 1; q < 16; q = q + 4)
                    atomic_snapshot[q / 4] = device_dword(phys_of(atomic_va_of(q)));
                run_for(20000);
                for (q = 1; q < 16; q = q + 4)
                    check(device_dword(phys_of(atomic_va_of(q))) == atomic_snapshot[q / 4],
                          "no old-generation atomic writes after the MR write reply");
                for (q = 1; q < 16; q = q + 4)
                    qp_posts[q] = -1;
            end
            $display("%0d atomics were unanswered when their MR was rewritten", late);
            drain(600000);
            for (q = 1; q < 16; q = q + 4)
                check_atomic_words(q, 1);
        end
    endtask
`endif

    // a rearm while the executor holds atomics of that QP
    task test_rearm_atomic;
        integer q;
        integer round;
        begin
            q = 1;
            qp_traffic(q, MODE_ATOMIC, 8, 8, 8, 24'h000010);
            qp_traffic(5, MODE_ATOMIC, 8, 8, 8, 24'h500010);
            configure_all(1, 2, 4);
            host_wait_links(4'h2);
            qp_start(q, qp_npsn[q]);
            qp_start(5, qp_npsn[5]);
            for (round = 0; round < 8; round = round + 1) begin
                run_for(3000 + round * 700);
                stop_posting(q);
                qp_abandon(q);
                host_qp_command(q, 3'd1, qp_npsn[q] + 24'h001000);
                host_sync;
                resync_atomic_word(q);
                qp_posts[q] = -1;
                qp_start(q, qp_npsn[q] + 24'h001000);
                qp_grace[q] = $time + 20000;
            end
            drain(100000);
            check_atomic_words(1, 1);
            check_atomic_words(5, 1);
        end
    endtask

    // SDRAM reset held across 100 ms of refresh time, and a short one during a host write
    task test_sdram_hold;
        integer n;
        integer q;
        integer write_id;
        integer errors_before;
        integer refreshes_before;
        reg [7:0] status;
        reg [31:0] value;
        begin
            for (q = 0; q < 4; q = q + 1)
                qp_traffic(q, MODE_READ, 0, 3000, 4, 24'h000100 + q * 24'h100000);
            timeout_ns = answer_bound_ns(1, 0);
            configure_all(0, 4, 1);
            host_wait_links(4'hF);
            for (n = 0; n < 16; n = n + 1)
                host_write(READ_PHYS + n * 27'h1004, 32'h5E1F_0000 + n);
            requests_lost = 1'b1;
            start_qps(0, 4);
            expect_progress(2 * timeout_ns + 1000, 4'hF, "traffic before the long SDRAM reset");

            // reads stay in flight and the requester keeps resending through the hold
            errors_before = u_sdram_a.errors + u_sdram_b.errors;
            reset_hold(RESET_SDRAM);
            check(u_sdram_a.self_refresh && u_sdram_b.self_refresh, "devices in self-refresh as the reset starts");
            run_for(hold_us * 1000);
            check(u_sdram_a.self_refresh && u_sdram_b.self_refresh && sda_cke === 1'b0 && sdb_cke === 1'b0,
                  "devices still in self-refresh at the end of the hold");
            check(u_sdram_a.errors + u_sdram_b.errors == errors_before, "no SDRAM model error during the hold");
            refreshes_before = u_sdram_a.refreshes + u_sdram_b.refreshes;
            reset_hold(8'h00);
            for (n = 0; n < 16; n = n + 1)
                host_check(READ_PHYS + n * 27'h1004);
            expect_progress(2 * timeout_ns + 1000, 4'hF, "traffic after the long SDRAM reset");
            check(u_sdram_a.refreshes + u_sdram_b.refreshes > refreshes_before + 20, "refresh resumed after the hold");
            check(u_sdram_a.errors + u_sdram_b.errors == errors_before, "no SDRAM model error after the hold");
            $display("long SDRAM reset: %0d refreshes in the first %0d us after release", u_sdram_a.refreshes +
                     u_sdram_b.refreshes - refreshes_before, (2 * timeout_ns + 1000) / 1000);

            for (n = 0; n < 8; n = n + 1) begin
                host_call(HOST_MEM_POST, READ_PHYS + 27'h8000 + 4 * n, 32'h0DD0_0000 + n);
                write_id = host_result;
                reset_posted(RESET_SDRAM);
                reset_posted(8'h00);
                host_sync;
                status = u_usb.reply_status[write_id % 256];
                host_call(HOST_MEM_READ, READ_PHYS + 27'h8000 + 4 * n, 0);
                value = host_result;
                if (status == 8'h00) begin
                    check(value == 32'h0DD0_0000 + n, "host write acknowledged across a short SDRAM reset");
                    ref_write_word(READ_PHYS + 27'h8000 + 4 * n, value);
                end else begin
                    ref_write_word(READ_PHYS + 27'h8000 + 4 * n, device_read(READ_PHYS + 27'h8000 + 4 * n));
                end
            end
            drain(4 * timeout_ns);
        end
    endtask

    // QPs configured on ports 0 to 3 whose requests only the test sends
    task passive_start(input integer first_qp, input integer count);
        integer q;
        begin
            configure_all(first_qp, count, 1);
            host_wait_links(4'hF);
            for (q = first_qp; q < first_qp + count; q = q + 1) begin
                qp_passive[q] = 1'b1;
                qp_posts[q] = 0;
                qp_start(q, qp_npsn[q]);
            end
        end
    endtask

    task wait_answered(input integer q, input integer seq, input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while (qp_first[q] <= seq && waited < limit_us) begin
                #1000;
                waited = waited + 1;
            end
        end
    endtask

    // a host window access that must be answered within a bound
    task host_window_bounded(input integer kind, input [26:0] address, input [31:0] value, input integer limit_ns,
                             input [8*64-1:0] text);
        realtime sent;
        begin
            sent = $realtime;
            host_call(kind, address, value);
            check(!u_usb.timed_out && $realtime - sent <= limit_ns, text);
            if (u_usb.timed_out || $realtime - sent > limit_ns)
                if (fail_prints <= 40) $display("  %0s after %0.1f us%0s", kind == HOST_MEM_READ ? "read" : "write",
                                                ($realtime - sent) / 1000.0, u_usb.timed_out ? ", no reply" : "");
        end
    endtask

    // host window read and write while the host holds the SDRAM reset
    task test_sdram_hold_window;
        integer seq;
        reg [31:0] failed_before;
        reg [31:0] value;
        begin
            passive_start(0, 4);
            seq = qp_next[0];
            script_request(0, `KIND_READ, READ_VA, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_answered(0, seq, 100);
            check(qp_first[0] > seq, "read answered before the SDRAM reset");
            host_write(READ_PHYS + 27'h40, 32'h600D_0040);
            read_counter(80, failed_before);

            reset_hold(RESET_SDRAM);
            host_window_bounded(HOST_MEM_READ, READ_PHYS + 27'h40, 0, 20000,
                                "host window read during an SDRAM reset answered within 20 us");
            check(host_status == 8'h01 && host_result == 32'd0, "host window read during an SDRAM reset: status 1, data 0");
            if (host_status != 8'h01 || host_result != 32'd0)
                if (fail_prints <= 40) $display("  status %h data %h", host_status, host_result);
            if (u_usb.timed_out) begin
                fail("host port hung behind the SDRAM reset, later steps not run");
            end else begin
                host_window_bounded(HOST_MEM_WRITE, READ_PHYS + 27'h44, 32'hBAD0_0044, 20000,
                                    "host window write during an SDRAM reset answered within 20 us");
                check(host_status == 8'h01, "host window write during an SDRAM reset: status 1");
                read_counter(80, value);
                check(value == failed_before + 2, "counter 80 counts both accesses during the SDRAM reset");
                if (value != failed_before + 2)
                    if (fail_prints <= 40) $display("  counter 80 rose by %0d", value - failed_before);
                reset_hold(8'h00);
                check(!u_usb.timed_out, "SDRAM reset release answered");
                run_for(5000);
                check(!u_sdram_a.self_refresh && !u_sdram_b.self_refresh, "devices out of self-refresh after the release");

                // the refused write never lands, and the window works again
                host_check(READ_PHYS + 27'h40);
                host_check(READ_PHYS + 27'h44);
            end
        end
    endtask

    // A read, an atomic and a PSN gap of QP 0, and a PSN gap of QP 1, sent while
    // the host holds the SDRAM reset. QP 1's NAK needs no memory and leaves
    // during the hold. QP 0's NAK follows every earlier answer of QP 0, so it
    // leaves after the read and the atomic, which wait for the release.
    task test_sdram_hold_waits;
        integer seq;
        integer q;
        reg [31:0] value;
        reg [63:0] word_before;
        begin
            passive_start(0, 4);
            requests_lost = 1'b1;
            reset_hold(RESET_SDRAM);
            seq = qp_next[0];
            word_before = device_dword(phys_of(atomic_va_of(0)));
            script_request(0, `KIND_READ, READ_VA, 3 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            script_request(0, `KIND_FETCH_ADD, atomic_va_of(0), 8, ATOMIC_RKEY, 64'd5, 64'd0, 8'h00, 1'b1);

            // the next request of each QP is lost on the way, so the one after it meets a PSN gap
            for (q = 0; q < 2; q = q + 1) begin
                script_request(q, `KIND_READ, READ_VA + 4 * MTU, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b0);
                script_request(q, `KIND_READ, READ_VA + 5 * MTU, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            end
            run_for(30000);
            check(qp_seq_naks[1] == 1, "sequence error NAK of another QP sent during the SDRAM reset");
            check(qp_seq_naks[0] == 0, "sequence error NAK waits behind the earlier answers of its QP");
            check(qp_first[0] == seq, "read and atomic wait for the release");
            check(device_dword(phys_of(atomic_va_of(0))) == word_before, "atomic not executed during the SDRAM reset");

            reset_hold(8'h00);
            wait_answered(0, seq + 1, 200);
            run_for(20000);
            check(qp_first[0] >= seq + 2, "read and atomic answered whole after the release");
            check(qp_seq_naks[0] == 1, "sequence error NAK sent after the read and the atomic");
            check(device_dword(phys_of(atomic_va_of(0))) == word_before + 64'd5, "atomic executed once after the release");
            read_counter(41, value);
            check(value == 0, "counter 41 (port 0 packets dropped after a memory error) at zero");
            read_counter(73, value);
            check(value == 0, "counter 73 (atomics reissued after an error) at zero");
            read_counter(80, value);
            check(value == 0, "counter 80 (memory errors) at zero");
        end
    endtask

    // A rearm (QP 2) or an MR write (MR 1, QP 3) sent while an atomic of that QP
    // waits for a held SDRAM reset, followed by the release. A status of 1 means
    // the command had no effect, so the atomic must then be answered whole after
    // the release. With status 0 the outcome rules for requests that meet apply.
`ifndef NETLIST
    // PLL B loses lock one sdram_clk edge after a refresh decision, while its
    // REF is still in the pin pipeline. The reset clears the pipeline, so
    // counter 81 must rise by the refreshes the devices saw.
    task test_pllb_refresh;
        reg [31:0] count_before;
        reg [31:0] count_after;
        integer    pins_before;
        integer    pins_after;
        integer    seq;
        begin
            passive_start(0, 4);
            seq = qp_next[0];
            script_request(0, `KIND_READ, READ_VA, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_answered(0, seq, 100);
            run_for(50000);
            refresh_counter_read(count_before, pins_before);
            wait (dut.u_mem.device[0].control.do_refresh === 1'b1);
            @(posedge dut.sdram_clk);
            #1;
            force dut.u_clock_reset.lock_b = 1'b0;
            run_for(5000);
            release dut.u_clock_reset.lock_b;
            run_for(200000);
            refresh_counter_read(count_after, pins_after);
            if (count_after - count_before != pins_after - pins_before)
                $display("counter 81 rose by %0d, %0d refreshes at the pins", count_after - count_before, pins_after - pins_before);
            check(count_after - count_before == pins_after - pins_before,
                  "counter 81 across a loss of PLL B lock equals the auto refreshes at the pins");
        end
    endtask

    // An MR write waits for an atomic of the old epoch, and PLL B then loses
    // lock, so the atomic waits for the SDRAM domain. The MR_GO must still be
    // answered while the lock is lost. areq_ready is forced low only to keep
    // the atomic in the executor until the write waits for it.
    task test_pllb_mr;
        integer    go_id;
        realtime   lost_at;
        begin
            passive_start(0, 4);
            case_mode = 1'b1;
            case_qp = 3;
            run_for(20000);
            force dut.u_mem.front.areq_ready = 1'b0;
            script_request(3, `KIND_FETCH_ADD, atomic_va_of(3), 8, ATOMIC_RKEY, 64'd3, 64'd0, 8'h00, 1'b1);
            run_for(5000);
            u_usb.reply_timeout_cycles = 150000000;
            configure_mr(ATOMIC_RKEY[7:0], ATOMIC_RKEY, ATOMIC_VA, ATOMIC_LENGTH, ATOMIC_PHYS, 2'b11, 1'b1);
            go_id = u_usb.last_id;
            wait (dut.u_core.u_validator.mr_state == 3'd5);
            run_for(2000);
            force dut.u_clock_reset.lock_b = 1'b0;
            lost_at = $realtime;
            release dut.u_mem.front.areq_ready;
            while (u_usb.replies_done <= go_id && $realtime - lost_at < 300000)
                #100;
            check(u_usb.replies_done > go_id, "MR_GO behind an atomic answered while PLL B is unlocked");
            release dut.u_clock_reset.lock_b;
            while (u_usb.replies_done <= go_id && $realtime - lost_at < 2300000)
                #100;
            check(u_usb.replies_done > go_id, "MR_GO behind an atomic answered once PLL B locks again");
        end
    endtask
`endif

    task test_sdram_hold_command(input mr_write);
        integer q;
        integer seq;
        integer go_id;
        integer release_id;
        integer index;
        integer late_acks;
        integer seen_at_reply;
        reg [7:0] status;
        reg [31:0] value;
        reg [31:0] accepted_before;
        reg [63:0] word_before;
        reg [63:0] word_at_reply;
        reg [23:0] old_psn;
        reg [23:0] next_psn;
        realtime sent;
        begin
            q = mr_write ? 3 : 2;
            passive_start(0, 4);
            case_mode = 1'b1;
            case_qp = q;
            reset_hold(RESET_SDRAM);
            run_for(20000);

            read_counter(54, accepted_before);
            word_before = device_dword(phys_of(atomic_va_of(q)));
            seq = qp_next[q];
            old_psn = qp_npsn[q];
            script_request(q, `KIND_FETCH_ADD, atomic_va_of(q), 8, ATOMIC_RKEY, 64'd3, 64'd0, 8'h00, 1'b1);
            next_psn = qp_npsn[q];
            run_for(5000);
            read_counter(54, value);
            check(value == accepted_before + 1, "atomic accepted during the SDRAM reset");

            // both commands are posted, and each reply has 2 ms
            u_usb.reply_timeout_cycles = 150000;
            sent = $realtime;
            if (mr_write)
                configure_mr(ATOMIC_RKEY[7:0], ATOMIC_RKEY, ATOMIC_VA, ATOMIC_LENGTH, ATOMIC_PHYS, 2'b11, 1'b1);
            else
                host_qp_command(q, 3'd1, 24'h400000);
            go_id = u_usb.last_id;
            run_for(50000);
            reset_posted(8'h00);
            release_id = u_usb.last_id;
            while (u_usb.replies_done <= go_id && $realtime - sent < 2000000)
                #100;
            word_at_reply = device_dword(phys_of(atomic_va_of(q)));
            seen_at_reply = sent_count;
            check(u_usb.replies_done > go_id, mr_write ? "MR_GO behind an atomic answered within 2 ms" :
                                                         "QPC_GO behind an atomic answered within 2 ms");
            while (u_usb.replies_done <= release_id && $realtime - sent < 2000000)
                #100;
            check(u_usb.replies_done > release_id, "SDRAM reset release behind the command answered within 2 ms");

            if (u_usb.replies_done <= release_id) begin
                fail("host port hung behind the SDRAM reset, later steps not run");
            end else begin
                status = u_usb.reply_status[go_id % 256];
                $display("%0s answered with status %0d", mr_write ? "MR_GO" : "QPC_GO", status);
                run_for(10000);
                check(!u_sdram_a.self_refresh && !u_sdram_b.self_refresh, "devices out of self-refresh after the release");
                run_for(100000);
                if (status != 8'h00) begin
                    // no effect, so the atomic and the QP go on as before
                    check(qp_first[q] > seq, "atomic answered after the release when the command had no effect");
                    check(device_dword(phys_of(atomic_va_of(q))) == word_before + 64'd3,
                          "atomic executed once when the command had no effect");
                end else begin
                    check(word_at_reply == word_before || word_at_reply == word_before + 64'd3,
                          "atomic executed at most once before the command's reply");
                    check(device_dword(phys_of(atomic_va_of(q))) == word_at_reply,
                          "no memory change after the reply by an atomic accepted before the command");
                    if (mr_write) begin
                        check(qp_first[q] > seq || qp_state[q] == QP_ERROR,
                              "atomic accepted before the MR write answered or refused");
                    end else begin
                        // the old atomic cannot execute before the release, which follows the reply, so any
                        // acknowledgement of it would reach the rearmed QP
                        late_acks = 0;
                        for (index = seen_at_reply; index < sent_count; index = index + 1)
                            if (sent_opcode[index % 4096] == 8'h12 && sent_psn[index % 4096] == old_psn)
                                late_acks = late_acks + 1;
                        check(late_acks == 0, "no result of an atomic from before the rearm reaches the rearmed QP");
                        qp_start(q, 24'h400000);
                        next_psn = 24'h400000;
                    end
                end

                // the QP and the MR serve a new atomic, after a rearm if the old one ended in a NAK
                if (qp_state[q] == QP_ERROR) begin
                    host_qp_command(q, 3'd1, 24'h500000);
                    host_sync;
                    qp_start(q, 24'h500000);
                    next_psn = 24'h500000;
                end
                word_before = device_dword(phys_of(atomic_va_of(q)));
                seq = qp_next[q];
                qp_npsn[q] = next_psn;
                script_request(q, `KIND_FETCH_ADD, atomic_va_of(q), 8, ATOMIC_RKEY, 64'd7, 64'd0, 8'h00, 1'b1);
                wait_answered(q, seq, 100);
                check(qp_first[q] > seq, "atomic after the release answered");
                check(device_dword(phys_of(atomic_va_of(q))) == word_before + 64'd7, "atomic after the release executed");
                host_check(READ_PHYS + 27'h40);
            end
        end
    endtask

    // Counter 81 against the auto refreshes at the pins. A refresh command at
    // the pins reaches the counter through the refresh toggle crossing well
    // within REFRESH_CROSSING_NS (controller output stage, 2.5 ns of board, two
    // core clocks of synchronizer and the count), so the counter is read only
    // with no refresh at the pins from that long before the read until its
    // reply, and a core reset counts only when released that far from any refresh.
    localparam REFRESH_CROSSING_NS = 500;

    integer refresh_base_a = 0;
    integer refresh_base_b = 0;

    function integer pin_refreshes(input dummy);
        pin_refreshes = u_sdram_a.auto_refreshes + u_sdram_b.auto_refreshes;
    endfunction

    // the toggle of each device restarts at an SDRAM reset
    always @(posedge sdram_running) begin
        refresh_base_a = u_sdram_a.auto_refreshes;
        refresh_base_b = u_sdram_b.auto_refreshes;
    end

    task refresh_counter_read(output [31:0] value, output integer pins);
        integer tries;
        integer pins_start;
        reg done;
        begin
            done = 1'b0;
            pins = 0;
            value = 32'd0;
            for (tries = 0; tries < 8 && !done; tries = tries + 1) begin
                pins_start = pin_refreshes(0);
                #(REFRESH_CROSSING_NS);
                if (pin_refreshes(0) == pins_start) begin
                    read_counter(81, value);
                    if (pin_refreshes(0) == pins_start) begin
                        done = 1'b1;
                        pins = pins_start;
                    end
                end
            end
            check(done, "counter 81 read clear of refreshes at the pins");
        end
    endtask

    // wait until both devices have made an odd or an even number of refreshes
    // since their last reset, a little after the last one
    task refresh_parity(input odd);
        integer waited;
        begin
            waited = 0;
            while (waited < 500 && !(((u_sdram_a.auto_refreshes - refresh_base_a) % 2 == odd) &&
                                     ((u_sdram_b.auto_refreshes - refresh_base_b) % 2 == odd) &&
                                     $realtime - u_sdram_a.last_ref_time > REFRESH_CROSSING_NS &&
                                     $realtime - u_sdram_b.last_ref_time > REFRESH_CROSSING_NS)) begin
                #100;
                waited = waited + 1;
            end
            if (waited >= 500)
                $display("refresh parity %0d not reached, devices at %0d and %0d", odd,
                         u_sdram_a.auto_refreshes - refresh_base_a, u_sdram_b.auto_refreshes - refresh_base_b);
        end
    endtask

    task refresh_after_core_reset(input odd);
        integer tries;
        integer pins_released;
        integer pins;
        reg done;
        reg [31:0] value;
        realtime released;
        begin
            done = 1'b0;
            pins_released = 0;
            for (tries = 0; tries < 6 && !done; tries = tries + 1) begin
                refresh_parity(odd);
                reset_hold(RESET_CORE);
                reset_posted(8'h00);
                wait (core_running === 1'b1);
                released = $realtime;
                pins_released = pin_refreshes(0);
                #(REFRESH_CROSSING_NS);
                done = pin_refreshes(0) == pins_released && released - u_sdram_a.last_ref_time > REFRESH_CROSSING_NS &&
                       released - u_sdram_b.last_ref_time > REFRESH_CROSSING_NS;
                host_sync;
            end
            check(done, "core reset released clear of refreshes at the pins");
            run_for(30000);
            refresh_counter_read(value, pins);
            check(value == pins - pins_released, "counter 81 after a core reset equals the auto refreshes at the pins");
            if (value != pins - pins_released)
                if (fail_prints <= 40) $display("  counter 81 reads %0d, %0d refreshes at the pins since the release", value,
                                                pins - pins_released);
        end
    endtask

    task refresh_across_sdram_reset(input odd);
        integer pins_before;
        integer pins;
        reg [31:0] value_before;
        reg [31:0] value;
        begin
            refresh_counter_read(value_before, pins_before);
            refresh_parity(odd);
            reset_hold(RESET_SDRAM);
            run_for(5000);
            reset_hold(8'h00);
            run_for(30000);
            refresh_counter_read(value, pins);
            check(value - value_before == pins - pins_before,
                  "counter 81 across an SDRAM reset rises by the auto refreshes at the pins");
            if (value - value_before != pins - pins_before)
                if (fail_prints <= 40) $display("  counter 81 rose by %0d, %0d refreshes at the pins", value - value_before,
                                                pins - pins_before);
        end
    endtask

    // each reset once with an odd and once with an even refresh toggle
    task test_refresh_count;
        integer seq;
        begin
            passive_start(0, 4);
            seq = qp_next[0];
            script_request(0, `KIND_READ, READ_VA, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_answered(0, seq, 100);
            refresh_after_core_reset(1);
            refresh_after_core_reset(0);
            refresh_across_sdram_reset(1);
            refresh_across_sdram_reset(0);
        end
    endtask

`ifndef NETLIST
    // gates that close on idle units, with the close request changed in mid-traffic
    task test_gates;
        integer q;
        integer step;
        integer g;
        integer waited;
        integer trace_closed;
        reg [31:0] value;
        reg [9:0] pattern;
        begin
            for (q = 0; q < 8; q = q + 1)
                qp_traffic(q, (q == 1 || q == 6) ? MODE_MIX : MODE_READ, 0, 2048, 3, 24'h000020 + q * 24'h100000);
            timeout_ns = 64'd100000;
            configure_all(0, 8, 1);
            host_wait_links(4'hF);
            reg_write(REG_GATE_ENABLE, 32'h0);
            reg_read(REG_GATE_ENABLE, value);
            check(value == 32'h0, "GATE_ENABLE written");
            start_qps(0, 8);
            run_for(20000);

            // requests to close and open at points that fall anywhere in frames
            pattern = 10'h000;
            for (step = 0; step < 16; step = step + 1) begin
                expect_progress(15000 + 700 * step, 4'hF, "traffic while gates may close");
                pattern = step[0] ? 10'h3FF : (pattern ^ (10'h2A5 >> (step % 5)));
                reg_write(REG_GATE_ENABLE, {22'd0, pattern});
            end
            reg_write(REG_GATE_ENABLE, 32'h0);
            expect_progress(20000, 4'hF, "traffic with every gate free to close");

            // the trace gate stays open while a capture is armed
            reg_write(REG_TRACE_MASK_HEADER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_CONTROL, 32'h3);
            trace_closed = u_monitor.gate_closed[9];
            run_for(20000);
            check(u_monitor.gate_closed[9] == trace_closed, "trace gate open while armed");
            reg_write(REG_TRACE_CONTROL, 32'h0);
            waited = 0;
            value = 32'd0;
            while (!value[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, value);
                waited = waited + 1;
            end
            check(value[3], "trace drained after the capture");
            trace_closed = u_monitor.gate_closed[9];
            run_for(5000);
            check(u_monitor.gate_closed[9] > trace_closed, "trace gate closed once disarmed");

            drain(200000);
            run_for(5000);
            for (g = 0; g < 10; g = g + 1) begin
                check(u_monitor.gate_closed[g] > 0, "every gate closed at some point");
                $display("gate %0d closed for %0d core cycles", g, u_monitor.gate_closed[g]);
            end
            check_atomic_words(1, 1);
            check_atomic_words(6, 1);
        end
    endtask
`endif

`ifndef NETLIST
    // a core reset at points along a register write's path
    wire       host_port_clk = dut.u_host.host_clk;
    wire       core_port_clk = dut.u_core.clk;
    wire [3:0] command_state = dut.u_host.u_command.state;
    integer    scratch_taken = 0;
    realtime   scratch_taken_at = 0.0;
    realtime   write_issued_at = 0.0;
    realtime   core_released_at = 0.0;

    always @(posedge core_port_clk)
        if (core_running && dut.u_host.reg_in_ready && dut.u_host.reg_req_write &&
            dut.u_host.reg_req_addr == REG_SCRATCH) begin
            scratch_taken = scratch_taken + 1;
            scratch_taken_at = $realtime;
        end

    always @(posedge host_port_clk)
        if (dut.u_host.u_command.issue && dut.u_host.u_command.opcode == 8'h01)
            write_issued_at = $realtime;

    always @(posedge core_running)
        core_released_at = $realtime;

    task wait_host_state(input [3:0] state);
        begin
            @(posedge host_port_clk);
            while (command_state != state)
                @(posedge host_port_clk);
        end
    endtask

    task core_reset_force(input integer cycles);
        begin
            @(negedge core_port_clk);
            force dut.u_clock_reset.soft_reset = 8'h01;
            repeat (cycles) @(negedge core_port_clk);
            release dut.u_clock_reset.soft_reset;
        end
    endtask

    // points: 0 command decoded, 1 issued to the crossing, 2 at the register bus,
    // 3 taken by the register bus, 4 result leaving the core, 5 result at the host port;
    // 6 and 7 hold the reset from the command's first byte and release it as the write
    // is decoded or presented to the crossing
    task write_across_reset(input integer point, input integer delay, input integer width);
        integer taken_before;
        reg [7:0]  status;
        reg [31:0] value;
        reg [31:0] written;
        reg [31:0] expected;
        begin
            written = 32'h5C00_0000 + point * 256 + delay * 16 + width;
            taken_before = scratch_taken;
            fork
                reg_write_checked(REG_SCRATCH, written, status);
                begin
                    case (point)
                        0: wait_host_state(4'd2);
                        1: begin
                            @(posedge host_port_clk);
                            while (!dut.u_host.u_command.issue)
                                @(posedge host_port_clk);
                        end
                        2: begin
                            @(posedge core_port_clk);
                            while (!dut.u_host.reg_req_valid)
                                @(posedge core_port_clk);
                        end
                        3: begin
                            @(posedge core_port_clk);
                            while (!dut.u_host.reg_in_ready)
                                @(posedge core_port_clk);
                        end
                        4: begin
                            @(posedge core_port_clk);
                            while (!dut.u_host.reg_hold)
                                @(posedge core_port_clk);
                        end
                        5: begin
                            @(posedge host_port_clk);
                            while (!dut.u_host.reg_done)
                                @(posedge host_port_clk);
                        end
                        default: wait_host_state(4'd1);
                    endcase
                    if (point >= 6) begin
                        @(negedge core_port_clk);
                        force dut.u_clock_reset.soft_reset = 8'h01;
                        wait_host_state(point == 6 ? 4'd2 : 4'd3);
                        repeat (delay) @(negedge core_port_clk);
                        @(negedge core_port_clk);
                        release dut.u_clock_reset.soft_reset;
                    end else begin
                        repeat (delay) @(posedge core_port_clk);
                        core_reset_force(width);
                    end
                end
            join
            wait (core_running === 1'b1);
            #3000;
            reg_read(REG_SCRATCH, value);

            expected = (scratch_taken - taken_before == 1 && scratch_taken_at > core_released_at) ? written : 32'd0;
            check(status == 8'h00 || status == 8'h01, "write reply status");
            check(scratch_taken - taken_before <= 1, "register write applied at most once");
            check(status != 8'h00 || scratch_taken - taken_before == 1, "write reported applied only when taken");
            check(status == 8'h00 || value == 32'd0, "write reported not applied has no effect");
            check(write_issued_at < core_released_at || status == 8'h00, "write issued after the reset is applied");
            check(value == expected, "register value after a write across a core reset");
            if (scratch_taken - taken_before > 1 || value != expected || (status != 8'h00 && value != 32'd0) ||
                (status != 8'h00 && write_issued_at >= core_released_at))
                if (fail_prints <= 40)
                    $display("  point %0d delay %0d width %0d: status %h, taken %0d times, register %h, expected %h",
                             point, delay, width, status, scratch_taken - taken_before, value, expected);
            if (!quiet)
                $display("write across reset: point %0d delay %0d width %0d status %h taken %0d register %h",
                         point, delay, width, status, scratch_taken - taken_before, value);
        end
    endtask

    task test_write_reset;
        integer point;
        integer delay;
        integer applied;
        integer refused;
        reg [7:0] status;
        begin
            applied = 0;
            refused = 0;
            for (point = 0; point < 8; point = point + 1)
                for (delay = 0; delay < 8; delay = delay + ((point >= 6) ? 1 : 3)) begin
                    write_across_reset(point, delay, 1 + (delay % 4) * 3);
                    if (u_usb.writes_not_applied > refused)
                        refused = u_usb.writes_not_applied;
                    else
                        applied = applied + 1;
                end
            $display("writes across a core reset: %0d applied, %0d answered as not applied", applied, refused);
            check(applied > 0 && refused > 0, "both reply kinds seen");

            // the core still serves traffic after the resets
            for (point = 0; point < 4; point = point + 1)
                qp_traffic(point, MODE_MIX, 0, 2048, 3, 24'h000030 + point * 24'h100000);
            configure_all(0, 4, 1);
            host_wait_links(4'hF);
            start_qps(0, 4);
            expect_progress(30000, 4'hF, "traffic after the write resets");
            drain(100000);
            reg_write_checked(REG_SCRATCH, 32'h1234_5678, status);
            check(status == 8'h00, "write applied without a reset");
        end
    endtask
`endif

`ifndef NETLIST
    // events that the trace unit took for capture or lost at its issue queue,
    // and stripes that host memory failed
    integer trace_taken = 0;
    integer trace_stripes_failed = 0;

    always @(posedge dut.u_core.u_trace.clk)
        if (core_running && dut.u_core.u_trace.clk_en)
            trace_taken = trace_taken + dut.u_core.u_trace.take[0] + dut.u_core.u_trace.take[1] +
                          dut.u_core.u_trace.take[2] + dut.u_core.u_trace.issue_lost;

    always @(posedge core_port_clk)
        if (core_running && dut.u_mem.tack_valid && dut.u_mem.tack_error)
            trace_stripes_failed = trace_stripes_failed + 1;

    // SDRAM resets in the middle of a capture that keeps the trace FIFO full
    task test_trace_reset;
        integer q;
        integer n;
        integer waited;
        integer records;
        integer markers;
        integer gap_total;
        integer pads;
        integer stamp_errors;
        reg [31:0] status;
        reg [31:0] pointer;
        reg [26:0] address;
        reg [127:0] record;
        reg [37:0] last_stamp;
        begin
            for (q = 0; q < 16; q = q + 1)
                qp_traffic(q, MODE_READ, 0, 0, 4, 24'h000100 + q * 24'h010000);
            timeout_ns = 64'd200000;
            requests_lost = 1'b1;
            configure_all(0, 16, 1);
            host_wait_links(4'hF);
            reg_write(REG_TRACE_MASK_HEADER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_RING, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_SCHEDULER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            reg_write(REG_TRACE_CONTROL, 32'h3);
            start_qps(0, 16);
            for (n = 0; n < 4; n = n + 1) begin
                run_for(25000 + 3100 * n);
                reset_in_traffic(RESET_SDRAM);
            end
            run_for(20000);
            drain(200000);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            waited = 0;
            status = 32'd0;
            while (!status[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            check(status[3], "trace drained after the capture");
            check(!status[4], "trace ring not wrapped");
            reg_read(REG_TRACE_POINTER, pointer);

            // walk the ring up to the pointer
            records = 0;
            markers = 0;
            gap_total = 0;
            pads = 0;
            stamp_errors = 0;
            last_stamp = 38'd0;
            address = 27'h700_0000;
            while (address != pointer[26:0] && records + markers + pads < 1048576) begin
                record = {device_read(address + 12), device_read(address + 8), device_read(address + 4),
                          device_read(address)};
                if (record[89:88] === 2'd3 && record[87:80] === 8'd1) begin
                    pads = pads + 1;
                end else begin
                    if ((record[127:90] >= last_stamp) !== 1'b1) begin
                        stamp_errors = stamp_errors + 1;
                        if (stamp_errors <= 5 && fail_prints <= 40)
                            $display("  record at %h: time %0d after %0d", address, record[127:90], last_stamp);
                    end
                    last_stamp = record[127:90];
                    if (record[89:88] === 2'd3 && record[87:80] === 8'd0) begin
                        markers = markers + 1;
                        gap_total = gap_total + record[47:0];
                    end else begin
                        records = records + 1;
                    end
                end
                address = address + 16;
            end
            $display("%0d stripes failed, %0d records, %0d gap markers counting %0d, %0d pads, drop total %0d, %0d taken",
                     trace_stripes_failed, records, markers, gap_total, pads, status[31:8], trace_taken);
            check(trace_stripes_failed > 0, "an SDRAM reset cut a trace stripe");
            check(stamp_errors == 0, "trace records in time order across the SDRAM resets");
            check(gap_total == status[31:8], "gap markers sum to the records dropped");
            check(records + gap_total == trace_taken, "every record taken is read back or counted dropped");
        end
    endtask

    // The release load alone makes about 0.6 million trace events a second, so
    // every port also sends read requests for a QP of another port while its
    // link is idle. The validator drops them (counter 61) after a header and a
    // ring event each, which takes the event rate past the spill's limit. Their
    // PSN lies 2^22 ahead, so they are classified as gaps and make no lookup.
    localparam FILLER_QP = 252;

    task filler_start;
        integer p;
        integer q;
        integer n;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                q = FILLER_QP + (p + 1) % 4;
                build_request(q, p, 8'h0C, qp_npsn[q] + 24'h400000, READ_VA + q * 65536, READ_RKEY, MTU,
                              64'd0, 64'd0);
                for (n = 0; n < frame_length; n = n + 1)
                    case (p)
                        0: u_phy0.set_filler_byte(n, frame[n]);
                        1: u_phy1.set_filler_byte(n, frame[n]);
                        2: u_phy2.set_filler_byte(n, frame[n]);
                        default: u_phy3.set_filler_byte(n, frame[n]);
                    endcase
            end
            u_phy0.set_filler(frame_length);
            u_phy1.set_filler(frame_length);
            u_phy2.set_filler(frame_length);
            u_phy3.set_filler(frame_length);
        end
    endtask

    task filler_stop;
        begin
            u_phy0.set_filler(0);
            u_phy1.set_filler(0);
            u_phy2.set_filler(0);
            u_phy3.set_filler(0);
        end
    endtask

    // trace_load: the release load with every trace event captured from the
    // start; trace_wrap: the same for long enough to wrap the trace region
    task test_trace_load;
        integer p;
        integer waited;
        integer records;
        integer markers;
        integer gap_total;
        integer pads;
        integer walked;
        integer expected;
        integer preload;
        integer start_stripe;
        integer order_errors;
        integer filler_frames;
        integer trace_words_start;
        integer data_words_start [0:1];
        integer edges_start [0:1];
        integer data_words [0:1];
        integer edges [0:1];
        integer spill_bytes;
        integer pointer_bytes;
        integer delivered;
        reg        wrap;
        reg [31:0] status;
        reg [31:0] status_start;
        reg [31:0] pointer;
        reg [31:0] pointer_start;
        reg [26:0] address;
        reg [127:0] record;
        reg [37:0] last_stamp;
        real       seconds;
        real       spill_rate;
        real       moved_rate;
        begin
            wrap = test_name == "trace_wrap";
            release_traffic(goodput_limit);
            reg_write(REG_TRACE_MASK_HEADER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_RING, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_SCHEDULER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            reg_write(REG_TRACE_CONTROL, 32'h3);

            // +trace_preload=S moves the spill to stripe S before the first record,
            // so that a short run wraps the region
            if ($value$plusargs("trace_preload=%d", preload)) begin
                run_for(2000);
                dut.u_core.u_trace.u_spill.stripe_index = preload[14:0];
            end else begin
                preload = 0;
            end
            if (!$test$plusargs("no_filler"))
                filler_start;
            release_faults;
            start_qps(0, QPS);
            run_for(warmup_us * 1000);

            // window start figures of the spill and the devices
            reg_read(REG_TRACE_POINTER, pointer_start);
            reg_read(REG_TRACE_STATUS, status_start);
            window_open;
            trace_words_start = u_sdram_a.trace_words + u_sdram_b.trace_words;
            data_words_start[0] = u_sdram_a.data_words;
            data_words_start[1] = u_sdram_b.data_words;
            edges_start[0] = u_sdram_a.edge_count;
            edges_start[1] = u_sdram_b.edge_count;
            filler_frames = u_phy0.rx_frames_filler + u_phy1.rx_frames_filler + u_phy2.rx_frames_filler +
                            u_phy3.rx_frames_filler;
            run_for(window_us * 1000);

            // spill and device figures over the window
            seconds = ($time - window_begin) * 1.0e-9;
            spill_bytes = 4 * (u_sdram_a.trace_words + u_sdram_b.trace_words - trace_words_start);
            data_words[0] = u_sdram_a.data_words - data_words_start[0];
            data_words[1] = u_sdram_b.data_words - data_words_start[1];
            edges[0] = u_sdram_a.edge_count - edges_start[0];
            edges[1] = u_sdram_b.edge_count - edges_start[1];
            filler_frames = u_phy0.rx_frames_filler + u_phy1.rx_frames_filler + u_phy2.rx_frames_filler +
                            u_phy3.rx_frames_filler - filler_frames;
            reg_read(REG_TRACE_POINTER, pointer);
            reg_read(REG_TRACE_STATUS, status);
            delivered = 0;
            for (p = 0; p < 4; p = p + 1)
                delivered = delivered + port_bytes[p] - goodput_start[p];
            window_report;
            spill_rate = spill_bytes / seconds;
            moved_rate = 4.0 * (data_words[0] + data_words[1]) / seconds;
            pointer_bytes = (pointer[23:0] - pointer_start[23:0]) & 32'h00FF_FFFF;
            $display("filler: %0d frames, %0.2f million a second", filler_frames, filler_frames / seconds * 1.0e-6);
            $display("spill: %0d records, %0.3f million a second, %0.2f MB/s against 100 MB/s; pointer %h to %h; %0d records dropped in the window",
                     spill_bytes / 16, spill_rate / 16.0e6, spill_rate * 1.0e-6, pointer_start[26:0], pointer[26:0],
                     status[31:8] - status_start[31:8]);
            $display("SDRAM: %0.2f MB/s moved over both devices, %0.1f%% of the 1,000 MB/s peak; data on %0.1f%% of device A's cycles and %0.1f%% of device B's",
                     moved_rate * 1.0e-6, moved_rate * 1.0e-7, 100.0 * data_words[0] / edges[0],
                     100.0 * data_words[1] / edges[1]);
            $display("SDRAM: %0.2f MB/s of goodput and %0.2f MB/s of trace in it", delivered / seconds * 1.0e-6,
                     spill_rate * 1.0e-6);
            check(status[2:0] == 3'd3, "trace capturing through the window");
            check(spill_rate >= 99.0e6 && spill_rate <= 100.0e6 + 2048.0 / seconds, "trace spill at its 100 MB/s limit");
            check(status[31:8] > status_start[31:8], "events beyond the spill's limit dropped and counted");
            check(((pointer_bytes - spill_bytes % 16777216 + 16777216) % 16777216) <= 4096,
                  "trace pointer and device writes agree");
            check(4.0 * (data_words[0] + data_words[1]) >= 1.0 * delivered + spill_bytes,
                  "devices moved the goodput and the trace");
            filler_stop;
            for (p = 0; p < 4; p = p + 1)
                set_rates(p, 0, 0, 0, 0);
            drain(40000000);
            check_atomic_words(0, QPS);
            aging_report;

            // stop, drain and walk the ring in time order
            reg_write(REG_TRACE_CONTROL, 32'h0);
            waited = 0;
            status = 32'd0;
            while (!status[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            check(status[3], "trace drained after the capture");
            check(status[4] == wrap, wrap ? "trace ring wrapped" : "trace ring not wrapped");
            reg_read(REG_TRACE_POINTER, pointer);
            records = 0;
            markers = 0;
            gap_total = 0;
            pads = 0;
            walked = 0;
            order_errors = 0;
            last_stamp = 38'd0;
            if (status[4] && preload == 0) begin
                address = pointer[26:0];
                expected = 1048576;
            end else begin
                address = 27'h700_0000 + preload * 512;
                expected = ((pointer[23:0] - preload * 512) & 32'h00FF_FFFF) / 16;
                if (status[4] && expected == 0)
                    expected = 1048576;
            end
            start_stripe = address[23:9];
            while (walked < expected) begin
                record = {device_read(address + 12), device_read(address + 8), device_read(address + 4),
                          device_read(address)};
                if (record[89:88] === 2'd3 && record[87:80] === 8'd1) begin
                    pads = pads + 1;
                end else begin
                    if ((record[127:90] >= last_stamp) !== 1'b1) begin
                        order_errors = order_errors + 1;
                        if (order_errors <= 5 && fail_prints <= 40)
                            $display("  record at %h: time %0d after %0d", address, record[127:90], last_stamp);
                    end
                    last_stamp = record[127:90];
                    if (record[89:88] === 2'd3 && record[87:80] === 8'd0) begin
                        markers = markers + 1;
                        gap_total = gap_total + record[47:0];
                    end else begin
                        records = records + 1;
                    end
                end
                walked = walked + 1;
                address = (address == 27'h7FF_FFF0) ? 27'h700_0000 : address + 16;
            end
            $display("trace read back from stripe %0d, %0d of 1048576 slots: %0d records, %0d gap markers counting %0d, %0d pads; drop total %0d, %0d events taken",
                     start_stripe, walked, records, markers, gap_total, pads, status[31:8], trace_taken);
            check(order_errors == 0, "trace records in time order");
            if (status[4] && preload == 0) begin
                check(gap_total <= status[31:8], "gap markers within the drop total");
            end else begin
                check(gap_total == status[31:8], "gap markers sum to the records dropped");
                check(records + gap_total == trace_taken, "every record taken is read back or counted dropped");
            end
        end
    endtask

    // an MR invalidation and host-window writes over its memory in one host
    // transfer, with reads and queued atomics of that MR in flight
    reg        window_armed = 1'b0;
    reg        window_after = 1'b0;
    reg [26:0] window_low = 27'd0;
    reg [26:0] window_high = 27'd0;
    integer    window_pending [0:27];
    integer    window_write_cycle = -1;
    integer    window_reply_cycle = -1;
    reg [63:0] window_write_time = 64'd0;
    reg [63:0] window_accept_time = 64'd0;
    integer    window_beats_at_write = 0;
    integer    window_atomics_at_write = 0;

    function integer window_index(input [`TAG_W-1:0] tag);
        window_index = tag[`TAG_PORT] * 7 + tag[`TAG_SLOT];
    endfunction

    always @(posedge dut.u_core.clk) begin : window_watch
        integer n;
        integer total;
        if (window_armed) begin
            if (dut.u_core.fetch_valid && dut.u_core.fetch_ready &&
                dut.u_core.fetch_addr >= window_low && dut.u_core.fetch_addr < window_high) begin
                if (window_after)
                    fail("fetch through an invalidated MR after its write completed");
                n = window_index(dut.u_core.fetch_tag);
                window_pending[n] = window_pending[n] + dut.u_core.fetch_beats;
            end
            if (dut.u_core.hdr_valid[0] && dut.u_core.hdr_ready[0] && window_accept_time == 64'd0)
                window_accept_time = $time;
            if (dut.u_core.ret_valid) begin
                n = window_index(dut.u_core.ret_tag);
                if (window_pending[n] > 0)
                    window_pending[n] = window_pending[n] - 1;
            end
            if (dut.u_core.areq_valid && dut.u_core.areq_ready && window_after &&
                dut.u_core.areq_addr >= window_low && dut.u_core.areq_addr < window_high)
                fail("atomic access through an invalidated MR after its write completed");
            if (dut.u_core.u_validator.mr_state == 3'd4 && window_write_cycle < 0) begin
                window_write_cycle = u_monitor.cycle;
                window_write_time = $time;
                total = 0;
                for (n = 0; n < 28; n = n + 1)
                    total = total + window_pending[n];
                window_beats_at_write = total;
                window_atomics_at_write = dut.u_core.u_exec.queue_count + dut.u_core.u_exec.head_valid
                                        + dut.u_core.u_exec.op_valid[0] + dut.u_core.u_exec.op_valid[1]
                                        + dut.u_core.u_exec.op_valid[2] + dut.u_core.u_exec.op_valid[3];
            end
            if (dut.u_core.mrw_valid && dut.u_core.mrw_ready && !dut.u_core.mrw_enable && !window_after) begin
                total = 0;
                for (n = 0; n < 28; n = n + 1)
                    total = total + window_pending[n];
                check(total == 0, "no fetch of the old translation outstanding when the MR write completes");
                if (total != 0)
                    if (fail_prints <= 40) $display("  %0d beats outstanding", total);
                window_after = 1'b1;
                window_reply_cycle = u_monitor.cycle;
            end
        end
    end

    task test_mr_window;
        integer q;
        integer round;
        integer n;
        integer k;
        integer s;
        integer p;
        integer markers;
        integer waited;
        integer late_seq;
        reg [63:0] late_accept;
        integer offset;
        integer in_window;
        reg [26:0] base;
        reg [26:0] marker_address [0:79];
        reg [31:0] marker_value [0:79];
        reg [31:0] executed;
        begin
            // port 0 carries only the aimed read, so that its first packet can issue in cycle 12
            for (q = 0; q < 16; q = q + 1)
                if (q < 8)
                    qp_traffic(q, MODE_READ, 0, 0, 8, 24'h000100 + q * 24'h010000);
                else if (q % 4 != 0)
                    qp_traffic(q, MODE_MTU, MTU, 4 * MTU, 4, 24'h000100 + q * 24'h010000);
            timeout_ns = 64'd200000;
            moving_phys = 27'h050_0000;
            configure_mr(MOVING_RKEY[7:0], MOVING_RKEY, MOVING_VA, MOVING_LENGTH, moving_phys, 2'b11, 1'b1);
            configure_all(0, 16, 1);
            host_wait_links(4'hF);
            for (q = 0; q < 8; q = q + 1) begin
                qp_passive[q] = 1'b1;
                qp_posts[q] = 0;
            end
            for (q = 0; q < 16; q = q + 1)
                if (qp_state[q] != QP_OFF)
                    qp_start(q, qp_npsn[q]);
            in_window = 0;

            for (round = 0; round < 8; round = round + 1) begin
                base = (round % 2) ? 27'h060_0000 : 27'h050_0000;
                if (round > 0) begin
                    moving_phys = base;
                    configure_mr(MOVING_RKEY[7:0], MOVING_RKEY, MOVING_VA, MOVING_LENGTH, moving_phys, 2'b11, 1'b1);
                    host_sync;
                    for (q = 0; q < 8; q = q + 1)
                        host_rearm(q, qp_npsn[q] + 24'h000100);
                end
                for (n = 0; n < 28; n = n + 1)
                    window_pending[n] = 0;
                window_low = base;
                window_high = base + MOVING_LENGTH;
                window_after = 1'b0;
                window_write_cycle = -1;
                window_reply_cycle = -1;
                window_armed = 1'b1;
                read_counter(COUNTER_ATOMICS, executed);

                // long reads on ports 1 to 3, more atomics than there are executor credits
                for (q = 1; q < 4; q = q + 1)
                    for (n = 0; n < 3; n = n + 1)
                        script_request(q, `KIND_READ, MOVING_VA + q * 64'h20000 + n * 64'h4000 + round * 64, 16 * MTU,
                                       MOVING_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
                for (q = 5; q < 8; q = q + 1)
                    for (n = 0; n < ((round % 2) ? 1 : 6); n = n + 1)
                        script_request(q, `KIND_FETCH_ADD, MOVING_VA + 64'hF0000 + q * 64, 8, MOVING_RKEY,
                                       64'd1 + n, 64'd0, 8'h00, 1'b1);
                run_for(2000 + round * 1500);

                // the aimed read waits at the head of port 0
                force dut.u_core.hdr_valid[0] = 1'b0;
                window_accept_time = 64'd0;
                late_seq = qp_next[0];
                script_request(0, `KIND_READ, MOVING_VA + 64'hC0000 + round * 64'h1000, 4 * MTU, MOVING_RKEY,
                               64'd0, 64'd0, 8'h00, 1'b1);
                wait (dut.u_core.g_lane[0].u_parser.out_valid === 1'b1);

                // markers over the next packets of every read in flight and over the atomic words
                markers = 0;
                for (q = 0; q < 4; q = q + 1) begin
                    k = 0;
                    for (s = qp_first[q]; s < qp_next[q] && k < 4; s = s + 1)
                        for (p = (s == qp_first[q]) ? rq_received[slot_of(q, s)] : 0;
                             p < rq_count[slot_of(q, s)] && k < 4; p = p + 1) begin
                            for (n = 0; n < 4; n = n + 1) begin
                                marker_address[markers] = rq_phys[slot_of(q, s)] + MTU * p + 256 * n;
                                markers = markers + 1;
                            end
                            k = k + 1;
                        end
                end
                for (q = 5; q < 8; q = q + 1)
                    for (n = 0; n < 2; n = n + 1) begin
                        marker_address[markers] = phys_of(MOVING_VA + 64'hF0000 + q * 64) + 4 * n;
                        markers = markers + 1;
                    end
                for (n = 0; n < markers; n = n + 1)
                    marker_value[n] = 32'h5AFE_0000 ^ (round << 12) ^ n;

                // one transfer: invalidate, then overwrite; the validator sees the MR write only when released
                force dut.u_core.mrw_valid = 1'b0;
                configure_mr(MOVING_RKEY[7:0], MOVING_RKEY, MOVING_VA, MOVING_LENGTH, moving_phys, 2'b11, 1'b0);
                for (n = 0; n < markers; n = n + 1)
                    host_call(HOST_MEM_POST, marker_address[n], marker_value[n]);
                wait (dut.u_core.u_regs.mrw_go === 1'b1);
                @(posedge dut.u_core.clk);
                k = round * 2 - 4;
                if (k < 0) begin
                    release dut.u_core.mrw_valid;
                    repeat (-k) @(posedge dut.u_core.clk);
                    release dut.u_core.hdr_valid[0];
                end else begin
                    release dut.u_core.hdr_valid[0];
                    repeat (k) @(posedge dut.u_core.clk);
                    release dut.u_core.mrw_valid;
                end
                wait (window_accept_time != 64'd0);
                late_accept = window_accept_time;
                host_sync;
                for (n = 0; n < markers; n = n + 1)
                    check(u_usb.reply_status[(u_usb.commands_sent - markers + n) % 256] == 8'h00,
                          "marker write status");

                // every read and atomic of the MR ends, answered or refused
                for (q = 0; q < 8; q = q + 1) begin
                    waited = 0;
                    while (qp_state[q] == QP_RUNNING && qp_next[q] != qp_first[q] && waited < 400000) begin
                        #1000;
                        waited = waited + 1000;
                    end
                    check(qp_state[q] != QP_RUNNING || qp_next[q] == qp_first[q], "MR reads and atomics end");
                    if (qp_state[q] == QP_RUNNING && qp_next[q] != qp_first[q])
                        if (fail_prints <= 40) $display("  qp %0d: %0d open", q, qp_next[q] - qp_first[q]);
                end

                // an MR write in cycles 2 to 10 of the aimed read, or before it, leaves no packet of it
                offset = ($signed(window_write_time) - $signed(late_accept)) / 20;
                if (read_refused_by_mr_write(offset, 1'b0)) begin
                    check(rq_received[slot_of(0, late_seq)] == 0 && qp_last_nak[0] == `SYN_ACCESS,
                          "read whose MR changed by its cycle 10 refused at its first packet");
                    if (rq_received[slot_of(0, late_seq)] != 0 || qp_last_nak[0] != `SYN_ACCESS)
                        if (fail_prints <= 40) $display("  MR write in cycle %0d: %0d packets, last syndrome %h", offset,
                                                        rq_received[slot_of(0, late_seq)], qp_last_nak[0]);
                    if (offset >= 2)
                        in_window = in_window + 1;
                end
                for (n = 0; n < 28; n = n + 1)
                    window_pending[n] = 0;
                window_armed = 1'b0;

                // the markers stand, no atomic changed them
                for (n = 0; n < markers; n = n + 1) begin
                    check(device_read(marker_address[n]) == marker_value[n], "host window write kept");
                    if (device_read(marker_address[n]) != marker_value[n])
                        if (fail_prints <= 40) $display("  %h: %h, written %h", marker_address[n],
                                                        device_read(marker_address[n]), marker_value[n]);
                    ref_write_word(marker_address[n], marker_value[n]);
                end
                read_counter(COUNTER_ATOMICS, k);
                $display("round %0d: MR write in cycle %0d of the aimed read, %0d old beats and %0d atomics in flight, completed %0d cycles later, %0d atomics executed",
                         round, offset, window_beats_at_write, window_atomics_at_write,
                         window_reply_cycle - window_write_cycle, k - executed);
            end
            check(in_window >= 4, "MR writes in cycles 2 to 10 of a read");
            drain(400000);
        end
    endtask

    // a rearm while an atomic of the QP waits to write its result, and a new
    // atomic in the same slot; the executor holds its results until the test lets them go
    task test_rearm_held_result;
        integer q;
        integer round;
        integer waited;
        integer rearmed;
        integer held_rounds;
        integer cut_rounds;
        reg [31:0] executed;
        begin
            q = 2;
            qp_traffic(q, MODE_READ, 0, 0, 8, 24'h000100);
            configure_all(q, 1, 1);
            host_wait_links(4'h4);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            held_rounds = 0;
            cut_rounds = 0;
            for (round = 0; round < 6; round = round + 1) begin
                // the old atomic takes slot 0, which the new one takes again after the rearm
                if (round > 0)
                    host_rearm(q, qp_npsn[q] + 24'h000100);
                force dut.u_core.res_valid = 1'b0;
                force dut.u_core.res_ready = 1'b0;
                script_request(q, `KIND_FETCH_ADD, atomic_va_of(q), 8, ATOMIC_RKEY, 64'd3 + round, 64'd0, 8'h00, 1'b1);
                wait (dut.u_core.u_exec.res_full === 1'b1);

                // the old atomic has written memory; it will never be answered on the rearmed QP
                qp_abandon(q);
                resync_atomic_word(q);
                host_qp_command(q, 3'd1, qp_npsn[q] + 24'h000100);
                rearmed = 0;
                waited = 0;
                while (!rearmed && waited < 600) begin
                    @(posedge dut.u_core.clk);
                    waited = waited + 1;
                    if (dut.u_core.u_validator.cmd_valid && dut.u_core.u_validator.cmd[`CMD_KIND] == `CMD_REARM &&
                        dut.u_core.u_validator.cmd[`CMD_QP] == q)
                        rearmed = 1;
                end

                if (rearmed) begin
                    // the new atomic takes slot 0 before the old result is let go
                    cut_rounds = cut_rounds + 1;
                    qp_start(q, qp_npsn[q] + 24'h000100);
                    script_request(q, `KIND_FETCH_ADD, atomic_va_of(q), 8, ATOMIC_RKEY, 64'd100 + round, 64'd0,
                                   8'h00, 1'b1);
                    waited = 0;
                    while (!(dut.u_core.u_validator.cmd_valid &&
                             dut.u_core.u_validator.cmd[`CMD_KIND] == `CMD_NEW_ATOMIC &&
                             dut.u_core.u_validator.cmd[`CMD_QP] == q) && waited < 20000) begin
                        @(posedge dut.u_core.clk);
                        waited = waited + 1;
                    end
                    repeat (4 + 6 * round) @(posedge dut.u_core.clk);
                    release dut.u_core.res_valid;
                    release dut.u_core.res_ready;
                end else begin
                    // the rearm waits for the held result
                    held_rounds = held_rounds + 1;
                    release dut.u_core.res_valid;
                    release dut.u_core.res_ready;
                    while (!rearmed) begin
                        @(posedge dut.u_core.clk);
                        if (dut.u_core.u_validator.cmd_valid &&
                            dut.u_core.u_validator.cmd[`CMD_KIND] == `CMD_REARM &&
                            dut.u_core.u_validator.cmd[`CMD_QP] == q)
                            rearmed = 1;
                    end
                    resync_atomic_word(q);
                    qp_start(q, qp_npsn[q] + 24'h000100);
                    script_request(q, `KIND_FETCH_ADD, atomic_va_of(q), 8, ATOMIC_RKEY, 64'd100 + round, 64'd0,
                                   8'h00, 1'b1);
                end
                host_sync;
                wait_idle(q, 60000);
                check(qp_next[q] == qp_first[q], "new atomic after the rearm answered");
                check_atomic_words(q, 1);
            end
            $display("%0d rounds with the rearm held for the old result, %0d with the rearm ahead of it",
                     held_rounds, cut_rounds);
            read_counter(COUNTER_ATOMICS, executed);
            check(executed == 12, "every atomic executed once");
        end
    endtask

    // QP-error reports of the scheduler against rearms of the same QP. A report
    // is raised by a remote access error NAK (a read whose MR is rewritten while
    // it goes out) and held at the validator's QP-error input, so that it meets
    // the rearm in a chosen cycle.
    reg     rearm_seen = 1'b0;
    integer rearm_age = -1;
    integer report_first = 0;

    always @(posedge dut.u_core.clk) begin
        if (rearm_age >= 0)
            rearm_age = rearm_age + 1;
        if (dut.u_core.u_validator.grant[4] && dut.u_core.u_validator.qpc_op == 3'd1) begin
            rearm_seen = 1'b1;
            rearm_age = 0;
            if (report_first == 0)
                report_first = 1;
        end
        if (dut.u_core.u_validator.grant[5] && report_first == 0)
            report_first = 2;
    end

    task report_raise(input integer q);
        integer naks;
        integer waited;
        begin
            force dut.u_core.qerr_valid = 1'b0;
            naks = qp_fatal_naks[q];
            script_request(q, `KIND_READ, READ_VA + 64, 12 * MTU, READ_RKEY, 64'd0, 64'd0, `SYN_ACCESS, 1'b1);
            waited = 0;
            while (rq_received[slot_of(q, qp_next[q] - 1)] < 2 && waited < 100000) begin
                #100;
                waited = waited + 100;
            end
            configure_mr(READ_RKEY[7:0], READ_RKEY, READ_VA, READ_LENGTH, READ_PHYS, 2'b01, 1'b1);
            host_sync;
            wait_fatal(q, naks + 1, 100000);
            // the report is queued with the NAK packet, so it now waits at the validator
            check(qp_fatal_naks[q] == naks + 1 && qp_last_nak[q] == `SYN_ACCESS,
                  "remote access error NAK that raises the report sent");
            repeat (20) @(posedge dut.u_core.clk);
        end
    endtask

    // every case starts from a ready QP, so that one failure does not carry into the next
    task qp_fresh(input integer q);
        begin
            qp_abandon(q);
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 0;
        end
    endtask

    // the rearmed QP must answer a new read
    task rearmed_answers(input integer q, input [23:0] psn, input [8*64-1:0] text);
        begin
            qp_start(q, psn);
            qp_posts[q] = 0;
            script_request(q, `KIND_READ, READ_VA + 4096, 300, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 60000);
            check(qp_next[q] == qp_first[q] && qp_state[q] == QP_RUNNING, text);
            if (qp_next[q] != qp_first[q])
                if (fail_prints <= 40) $display("  qp %0d: read after the rearm not answered", q);
        end
    endtask

    task rearm_held(input integer q, input [23:0] psn);
        begin
            force dut.u_core.qpc_valid = 1'b0;
            host_qp_command(q, 3'd1, psn);
            repeat (400) @(posedge dut.u_core.clk);
            check(dut.u_core.u_regs.qpc_go === 1'b1, "rearm presented at the validator");
        end
    endtask

    task test_qp_error_rearm;
        integer q;
        integer round;
        reg [23:0] psn;
        reg [31:0] dropped_before;
        reg [31:0] dropped;
        begin
            q = 1;
            qp_traffic(q, MODE_READ, 0, 0, 8, 24'h000100);
            configure_all(q, 1, 1);
            host_wait_links(4'h2);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;

            // report accepted before the rearm: error, then ready
            report_raise(q);
            release dut.u_core.qerr_valid;
            repeat (40) @(posedge dut.u_core.clk);
            psn = qp_npsn[q] + 24'h000100;
            host_qp_command(q, 3'd1, psn);
            host_sync;
            rearmed_answers(q, psn, "rearmed QP answers after an earlier report");

            // report and rearm at the arbiter in one cycle, the rearm first in the
            // round robin after a header and the report first after a host command
            for (round = 0; round < 2; round = round + 1) begin
                qp_fresh(q);
                report_raise(q);
                if (round == 1) begin
                    host_qp_command(9, 3'd1, 24'h000000);
                    host_sync;
                end
                psn = qp_npsn[q] + 24'h000100;
                rearm_held(q, psn);
                report_first = 0;
                @(negedge dut.u_core.clk);
                release dut.u_core.qerr_valid;
                release dut.u_core.qpc_valid;
                host_sync;
                $display("report and rearm in one cycle: %0s accepted first",
                         report_first == 2 ? "report" : report_first == 1 ? "rearm" : "neither");
                check(report_first == (round == 0 ? 1 : 2), "round-robin order of the report and the rearm");
                rearmed_answers(q, psn, "rearmed QP answers after a report in the rearm's cycle");
            end

            // report waiting when the rearm is accepted, let go in the rearm's cycle 4
            qp_fresh(q);
            report_raise(q);
            psn = qp_npsn[q] + 24'h000100;
            rearm_seen = 1'b0;
            fork
                begin
                    host_qp_command(q, 3'd1, psn);
                    host_sync;
                end
                begin
                    wait (rearm_seen === 1'b1);
                    while (rearm_age < 4)
                        @(posedge dut.u_core.clk);
                    release dut.u_core.qerr_valid;
                end
            join
            rearmed_answers(q, psn, "rearmed QP answers, its older report dropped");

            // report made after the rearm's cycle 11, from a packet of the rearmed QP
            qp_fresh(q);
            read_counter(61, dropped_before);
            report_raise(q);
            release dut.u_core.qerr_valid;
            repeat (40) @(posedge dut.u_core.clk);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            script_request(q, `KIND_READ, READ_VA + 4096, 300, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            run_for(20000);
            read_counter(61, dropped);
            check(dropped == dropped_before + 1 && qp_next[q] != qp_first[q],
                  "report of the rearmed QP puts it in error");
            qp_abandon(q);
            psn = qp_npsn[q] + 24'h000100;
            host_qp_command(q, 3'd1, psn);
            host_sync;
            rearmed_answers(q, psn, "QP answers after its last rearm");
            drain(50000);
        end
    endtask

    // a duplicate atomic accepted at every cycle from well before its result
    // write to after its acknowledgement, at the RTL's own timing
    task test_atomic_dup_window;
        integer q;
        integer round;
        integer delay;
        integer calibration;
        integer issue_cycle;
        integer write_cycle;
        integer dup_command_cycle;
        integer ack_cycle;
        integer acks_before;
        integer acks;
        integer rewinds_before;
        integer drops_before;
        integer rewinds;
        integer drops;
        integer dropped_after_write;
        integer rewound;
        integer seq;
        reg [31:0] value;
        begin
            q = 1;
            qp_traffic(q, MODE_READ, 0, 0, 8, 24'h000100);
            configure_all(q, 1, 1);
            host_wait_links(4'h2);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            calibration = -1;
            dropped_after_write = 0;
            rewound = 0;
            for (round = 0; round < 41; round = round + 1) begin
                read_counter(70, value);
                acks_before = value;
                read_counter(COUNTER_REWINDS, value);
                rewinds_before = value;
                read_counter(66, value);
                drops_before = value;

                // the duplicate follows the original on the wire and waits at the head of
                // the port until its chosen cycle
                seq = qp_next[q];
                script_request(q, `KIND_FETCH_ADD, atomic_va_of(q), 8, ATOMIC_RKEY, 64'd1 + round, 64'd0, 8'h00,
                               1'b1);
                queue_send(q, seq, 0);
                while (!(dut.u_core.hdr_valid[1] && dut.u_core.hdr_ready[1]))
                    @(posedge dut.u_core.clk);
                force dut.u_core.hdr_valid[1] = 1'b0;
                while (!(dut.u_core.u_validator.atm_valid && dut.u_core.u_validator.atm[`ATM_QP] == q))
                    @(posedge dut.u_core.clk);
                issue_cycle = u_monitor.cycle;
                wait (dut.u_core.g_lane[1].u_parser.out_valid === 1'b1);

                // releases run from 24 cycles before the first round's result write to 54 after it
                write_cycle = -1;
                dup_command_cycle = -1;
                ack_cycle = -1;
                delay = (calibration < 0) ? 0 : calibration - 24 + 2 * (round - 1);
                if (delay < 0)
                    delay = 0;
                while (u_monitor.cycle < issue_cycle + delay) begin
                    @(posedge dut.u_core.clk);
                    if (dut.u_core.res_valid && dut.u_core.res_ready && write_cycle < 0)
                        write_cycle = u_monitor.cycle;
                    if (dut.u_core.u_scheduler.act_ack && ack_cycle < 0)
                        ack_cycle = u_monitor.cycle;
                end
                release dut.u_core.hdr_valid[1];
                while (dup_command_cycle < 0 || write_cycle < 0 || ack_cycle < 0) begin
                    @(posedge dut.u_core.clk);
                    if (dut.u_core.res_valid && dut.u_core.res_ready && write_cycle < 0)
                        write_cycle = u_monitor.cycle;
                    if (dut.u_core.u_scheduler.act_ack && ack_cycle < 0)
                        ack_cycle = u_monitor.cycle;
                    if (dut.u_core.u_validator.cmd_valid && dut.u_core.u_validator.cmd[`CMD_QP] == q &&
                        dut.u_core.u_validator.cmd[`CMD_KIND] == `CMD_DUPLICATE)
                        dup_command_cycle = u_monitor.cycle;
                end
                if (calibration < 0)
                    calibration = write_cycle - issue_cycle;
                wait_idle(q, 20000);
                run_for(4000);

                read_counter(70, value);
                acks = value - acks_before;
                read_counter(COUNTER_REWINDS, value);
                rewinds = value - rewinds_before;
                read_counter(66, value);
                drops = value - drops_before;

                // before the acknowledgement is issued the cursor is on the atomic and the
                // duplicate is dropped; after it the duplicate rewinds and gets the saved result
                if (atomic_duplicate_answers(dup_command_cycle, ack_cycle) == 1) begin
                    check(acks == 1 && drops == 1 && rewinds == 0, "duplicate ahead of the acknowledgement dropped");
                    if (dup_command_cycle > write_cycle)
                        dropped_after_write = dropped_after_write + 1;
                end else begin
                    check(acks == 2 && drops == 0 && rewinds == 1, "duplicate after the acknowledgement answered again");
                    rewound = rewound + 1;
                end
                $display("round %0d: duplicate command %0d cycles after the result write, acknowledgement %0d after it: %0d acknowledgements",
                         round, dup_command_cycle - write_cycle, ack_cycle - write_cycle, acks);
                check(qp_next[q] == qp_first[q], "atomic answered");
            end
            check(dropped_after_write >= 3 && rewound >= 3, "duplicates between result write and acknowledgement, and after it");
            check_atomic_words(q, 1);
            read_counter(COUNTER_ATOMICS, value);
            check(value == 41, "every atomic executed once");
        end
    endtask
`endif

`ifndef NETLIST
    // host window writes against atomics, the trace region and core resets
    reg        window_probe = 1'b0;
    reg [26:0] window_word = 27'd0;
    integer    window_overlaps = 0;
    integer    trace_region_writes = 0;
    integer    trace_busy_writes = 0;
    integer    target_grants = 0;
    realtime   target_granted_at = 0.0;

    function atomic_holds(input [23:0] word);
        integer s;
        begin
            atomic_holds = 1'b0;
            for (s = 0; s < 4; s = s + 1)
                if (dut.u_core.u_exec.op_valid[s] && dut.u_core.u_exec.op_addr[s] == word &&
                    (dut.u_core.u_exec.op_state[s] == 3'd2 || dut.u_core.u_exec.op_state[s] == 3'd3 ||
                     dut.u_core.u_exec.op_state[s] == 3'd4))
                    atomic_holds = 1'b1;
        end
    endfunction

    always @(posedge core_port_clk)
        if (core_running) begin
            if (window_probe && dut.u_mem.front.host_held && dut.u_mem.front.hreq_write_q &&
                dut.u_mem.front.hreq_addr_q[26:3] == window_word[26:3] && atomic_holds(window_word[26:3]))
                window_overlaps = window_overlaps + 1;
            if (dut.u_mem.front.grant[2] && dut.u_mem.front.hreq_write_q) begin
                if (dut.u_mem.front.hreq_addr_q[26:24] == 3'b111) begin
                    trace_region_writes = trace_region_writes + 1;
                    if (dut.u_core.trace_config[0] || dut.u_core.trace_status[2:0] != 3'd0 ||
                        !dut.u_core.trace_status[3])
                        trace_busy_writes = trace_busy_writes + 1;
                end
                if (dut.u_mem.front.hreq_addr_q == window_word) begin
                    target_grants = target_grants + 1;
                    target_granted_at = $realtime;
                end
            end
        end

    // a host write held at the core side of its crossing and let go at every cycle
    // from the atomic's command reaching the executor to after the atomic's write
    task test_host_write_atomic;
        integer q;
        integer delay;
        integer id;
        integer host_first;
        integer atomic_first;
        integer overlapped;
        reg [26:0] word;
        reg [26:0] address;
        reg [63:0] start;
        reg [63:0] merged;
        reg [63:0] original;
        reg [63:0] final_value;
        reg [63:0] added;
        reg [63:0] sum;
        reg [31:0] value;
        reg [7:0]  status;
        begin
            q = 1;
            qp_traffic(q, MODE_ATOMIC, 8, 8, 8, 24'h000010);
            configure_all(q, 1, 1);
            host_wait_links(4'h2);
            qp_passive[q] = 1'b1;
            qp_posts[q] = 0;
            qp_start(q, qp_npsn[q]);
            word = phys_of(atomic_va_of(q));
            added = 64'h0000_0001_0000_0001;
            host_first = 0;
            atomic_first = 0;
            overlapped = 0;

            for (delay = 0; delay < 64; delay = delay + 1) begin
                address = word + 4 * (delay % 2);
                start = device_dword(word);
                value = 32'hA000_0000 + (delay << 16);
                window_word = address;
                window_overlaps = 0;
                window_probe = 1'b1;

                // the write waits at the core side of the crossing
                force dut.u_host.mem_in_valid = 1'b0;
                host_call(HOST_MEM_POST, address, value);
                id = host_result;
                wait (dut.u_host.u_mem_request.out_valid === 1'b1);

                script_request(q, `KIND_FETCH_ADD, atomic_va_of(q), 8, ATOMIC_RKEY, added, 64'd0, 8'h00, 1'b1);
                @(posedge core_port_clk);
                while (!dut.u_core.u_exec.atm_valid)
                    @(posedge core_port_clk);
                repeat (delay) @(posedge core_port_clk);
                release dut.u_host.mem_in_valid;

                host_sync;
                status = u_usb.reply_status[id % 256];
                wait_idle(q, 20000);
                window_probe = 1'b0;
                original = rq_result[slot_of(q, qp_next[q] - 1)];
                final_value = device_dword(word);
                merged = (delay % 2) ? {value, start[31:0]} : {start[63:32], value};
                sum = start + added;

                check(status == 8'h00, "host window write status");
                check(qp_next[q] == qp_first[q], "atomic acknowledged");
                if (original == merged && final_value == merged + added) begin
                    host_first = host_first + 1;
                end else if (original == start &&
                             final_value == ((delay % 2) ? {value, sum[31:0]} : {sum[63:32], value})) begin
                    atomic_first = atomic_first + 1;
                end else begin
                    fail("host window write and atomic on one word both take effect");
                    if (fail_prints <= 40)
                        $display("  delay %0d: word %h, atomic returned %h, word now %h, host wrote %h at %h",
                                 delay, start, original, final_value, value, address);
                end
                if (window_overlaps > 0)
                    overlapped = overlapped + 1;
                if (!quiet)
                    $display("delay %0d: atomic returned %h, word %h, %0d cycles held beside the atomic", delay,
                             original, final_value, window_overlaps);
            end
            $display("host writes against an atomic: %0d ordered first, %0d after it, %0d met it in the bridge",
                     host_first, atomic_first, overlapped);
            check(overlapped >= 8, "host writes reach the bridge while the atomic holds the word");
            check(host_first > 0 && atomic_first > 0, "both orders seen");
            ref_write_dword(word, device_dword(word));
            drain(50000);
        end
    endtask

    task wait_trace_state(input [2:0] state, input drained);
        integer waited;
        reg [31:0] status;
        begin
            waited = 0;
            reg_read(REG_TRACE_STATUS, status);
            while ((status[2:0] != state || (drained && !status[3])) && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            check(status[2:0] == state && (!drained || status[3]), "trace state reached");
        end
    endtask

    // a host window write into the trace region that the trace unit does not let through
    task trace_write_refused(input [26:0] address, input [31:0] value);
        reg [31:0] previous;
        begin
            previous = device_read(address);
            host_call(HOST_MEM_WRITE, address, value);
            check(host_status == 8'h01, "host window write into a busy trace region refused");
            check(device_read(address) == previous, "trace region word kept");
        end
    endtask

    // host window writes into the trace region during a capture, and while idle
    task test_host_write_trace;
        integer q;
        integer n;
        integer waited;
        integer records;
        integer markers;
        integer gap_total;
        reg [31:0] status;
        reg [31:0] pointer;
        reg [31:0] value;
        reg [7:0]  reply;
        reg [26:0] address;
        reg [26:0] target [0:5];
        reg [31:0] previous [0:5];
        reg [127:0] record;
        begin
            for (q = 0; q < 8; q = q + 1)
                qp_traffic(q, MODE_READ, 0, 0, 4, 24'h000100 + q * 24'h010000);
            timeout_ns = answer_bound_ns(2, 0);
            configure_all(0, 8, 1);
            host_wait_links(4'hF);
            reg_write(REG_TRACE_MASK_HEADER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_RING, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_MASK_SCHEDULER, 32'hFFFF_FFFF);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            reg_write(REG_TRACE_CONTROL, 32'h3);
            start_qps(0, 8);
            run_for(40000);

            // records already spilled, the next stripe, a later one and the top word
            reg_read(REG_TRACE_POINTER, pointer);
            check(pointer[26:0] > 27'h700_0200, "stripes spilled before the writes");
            target[0] = 27'h700_0000;
            target[1] = pointer[26:0] - 27'h210;
            target[2] = pointer[26:0];
            target[3] = pointer[26:0] + 27'h400;
            target[4] = 27'h7FF_FFFC;
            target[5] = 27'h6FF_FFFC;
            for (n = 0; n < 6; n = n + 1) begin
                previous[n] = device_read(target[n]);
                host_call(HOST_MEM_WRITE, target[n], 32'h7EC0_0000 + n);
                reply = host_status;
                if (n < 5) begin
                    check(reply == 8'h01, "host window write into the trace region refused");
                    if (n < 2)
                        check(device_read(target[n]) == previous[n], "trace record kept");
                end else begin
                    check(reply == 8'h00 && device_read(target[n]) == 32'h7EC0_0005,
                          "host window write below the trace region");
                    ref_write_word(target[n], 32'h7EC0_0005);
                end
                if (!quiet || (n < 5 && reply != 8'h01))
                    $display("write to %h: status %h, word %h before, %h after", target[n], reply, previous[n],
                             device_read(target[n]));
            end
            host_call(HOST_MEM_READ, target[0], 0);
            check(host_status == 8'h00 && host_result == device_read(target[0]), "trace region read");

            drain(100000);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            waited = 0;
            status = 32'd0;
            while (!status[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            check(status[3], "trace drained after the capture");
            check(!status[4], "trace ring not wrapped");
            reg_read(REG_TRACE_POINTER, pointer);
            check(pointer[26:0] > target[3], "later stripes written over the refused addresses");

            // the ring holds records only, none of the host's words
            records = 0;
            markers = 0;
            gap_total = 0;
            address = 27'h700_0000;
            while (address != pointer[26:0] && records + markers < 1048576) begin
                record = {device_read(address + 12), device_read(address + 8), device_read(address + 4),
                          device_read(address)};
                for (n = 0; n < 5; n = n + 1)
                    if (address == {target[n][26:4], 4'd0} &&
                        record[32 * target[n][3:2] +: 32] == 32'h7EC0_0000 + n)
                        fail("host word in the trace ring");
                if (record[89:88] === 2'd3 && record[87:80] === 8'd0) begin
                    markers = markers + 1;
                    gap_total = gap_total + record[47:0];
                end else if (!(record[89:88] === 2'd3 && record[87:80] === 8'd1)) begin
                    records = records + 1;
                end
                address = address + 16;
            end
            $display("%0d host writes granted into the trace region, %0d records, %0d gap markers counting %0d, %0d taken",
                     trace_region_writes, records, markers, gap_total, trace_taken);
            check(trace_region_writes == 0, "no host write granted into the trace region during the capture");
            check(records + gap_total == trace_taken, "every record taken is read back or counted dropped");

            // disarmed, idle and drained: writes land and read back
            for (n = 0; n < 3; n = n + 1) begin
                address = (n == 0) ? 27'h700_0000 : (n == 1) ? pointer[26:0] - 27'h10 : 27'h7FF_FFFC;
                host_call(HOST_MEM_WRITE, address, 32'h1D1E_0000 + n);
                check(host_status == 8'h00 && device_read(address) == 32'h1D1E_0000 + n,
                      "host window write into the idle trace region");
                host_call(HOST_MEM_READ, address, 0);
                check(host_status == 8'h00 && host_result == 32'h1D1E_0000 + n, "idle trace region word read back");
                if (!quiet || host_status != 8'h00)
                    $display("idle write to %h: status %h, word %h", address, host_status, device_read(address));
            end

            // armed and waiting for a start trigger that never comes
            reg_write(REG_TRACE_START, 32'h0);
            reg_write(REG_TRACE_CONTROL, 32'h1);
            wait_trace_state(3'd2, 1'b0);
            trace_write_refused(27'h700_0000, 32'hA7ED_0000);
            trace_write_refused(27'h7FF_FFFC, 32'hA7ED_0001);

            // stopped at once by a count of zero, ARM still set
            reg_write(REG_TRACE_CONTROL, 32'h0);
            reg_write(REG_TRACE_COUNT, 32'h0);
            reg_write(REG_TRACE_CONTROL, 32'hB);
            wait_trace_state(3'd4, 1'b1);
            trace_write_refused(27'h700_0000, 32'h5709_0000);

            // disarmed again
            reg_write(REG_TRACE_CONTROL, 32'h0);
            wait_trace_state(3'd0, 1'b1);
            host_call(HOST_MEM_WRITE, 27'h700_0000, 32'h1D1E_0010);
            check(host_status == 8'h00 && device_read(27'h700_0000) == 32'h1D1E_0010,
                  "host window write into the trace region after a disarm");

            $display("%0d host writes granted into the trace region, %0d of them while the trace unit was busy",
                     trace_region_writes, trace_busy_writes);
            check(trace_region_writes == 4 && trace_busy_writes == 0, "host writes granted only into an idle trace region");
        end
    endtask

    // a memory write with a core reset at points along its path; points as for
    // write_across_reset, with 2 at the bridge, 3 taken by the bridge, 4 granted,
    // 5 acknowledged and 6 the result at the host port, 7 and 8 a reset released as
    // the write is decoded or presented
    task memory_write_across_reset(input integer point, input integer delay, input integer width,
                                   output [7:0] status, output stored);
        integer grants_before;
        reg [26:0] address;
        reg [31:0] old_value;
        reg [31:0] written;
        reg [31:0] value;
        reg [31:0] read_value;
        reg [7:0]  read_status;
        begin
            address = READ_PHYS + 27'h009_0000 + 4 * (point * 16 + delay);
            old_value = device_read(address);
            written = 32'h3E00_0000 + point * 256 + delay * 16 + width;
            window_word = address;
            grants_before = target_grants;
            target_granted_at = 0.0;
            fork
                begin
                    host_call(HOST_MEM_WRITE, address, written);
                    status = host_status;
                end
                begin
                    case (point)
                        0: wait_host_state(4'd2);
                        1: begin
                            @(posedge host_port_clk);
                            while (!dut.u_host.u_command.issue)
                                @(posedge host_port_clk);
                        end
                        2: begin
                            @(posedge core_port_clk);
                            while (!dut.u_host.mw_valid)
                                @(posedge core_port_clk);
                        end
                        3: begin
                            @(posedge core_port_clk);
                            while (!(dut.u_host.mw_valid && dut.u_host.mw_ready))
                                @(posedge core_port_clk);
                        end
                        4: begin
                            @(posedge core_port_clk);
                            while (!dut.u_mem.front.grant[2])
                                @(posedge core_port_clk);
                        end
                        5: begin
                            @(posedge core_port_clk);
                            while (!dut.u_host.mw_rsp_valid)
                                @(posedge core_port_clk);
                        end
                        6: begin
                            @(posedge host_port_clk);
                            while (!dut.u_host.mem_done)
                                @(posedge host_port_clk);
                        end
                        default: wait_host_state(4'd1);
                    endcase
                    if (point >= 7) begin
                        @(negedge core_port_clk);
                        force dut.u_clock_reset.soft_reset = 8'h01;
                        wait_host_state(point == 7 ? 4'd2 : 4'd3);
                        repeat (delay) @(negedge core_port_clk);
                        @(negedge core_port_clk);
                        release dut.u_clock_reset.soft_reset;
                    end else begin
                        repeat (delay) @(posedge core_port_clk);
                        core_reset_force(width);
                    end
                end
            join
            wait (core_running === 1'b1);
            #3000;
            value = device_read(address);
            host_call(HOST_MEM_READ, address, 0);
            read_value = host_result;
            read_status = host_status;

            check(status == 8'h00 || status == 8'h01, "memory write reply status");
            check(target_grants - grants_before <= 1, "memory write issued at most once");
            check(status != 8'h00 || value == written, "memory write reported done is in memory");
            check(value == written || value == old_value, "word holds the old or the written value");
            check(target_grants == grants_before || target_granted_at < core_released_at || status == 8'h00,
                  "memory write issued after the reset completes");
            check(read_status == 8'h00 && read_value == value, "host window read after the reset");
            if (target_grants - grants_before > 1 || (status == 8'h00 && value != written) ||
                (value != written && value != old_value))
                if (fail_prints <= 40)
                    $display("  point %0d delay %0d width %0d: status %h, issued %0d times, word %h, written %h, before %h",
                             point, delay, width, status, target_grants - grants_before, value, written, old_value);
            if (!quiet)
                $display("memory write across reset: point %0d delay %0d width %0d status %h issued %0d word %h",
                         point, delay, width, status, target_grants - grants_before, value);
            ref_write_word(address, value);
            stored = value == written;
        end
    endtask

    task test_host_write_reset;
        integer point;
        integer delay;
        integer done;
        integer cut;
        integer written;
        reg [7:0] status;
        reg       stored;
        begin
            done = 0;
            cut = 0;
            written = 0;
            for (point = 0; point < 9; point = point + 1)
                for (delay = 0; delay < 8; delay = delay + ((point >= 7) ? 1 : 3)) begin
                    memory_write_across_reset(point, delay, 1 + (delay % 4) * 3, status, stored);
                    if (status == 8'h00)
                        done = done + 1;
                    else
                        cut = cut + 1;
                    if (status != 8'h00 && stored)
                        written = written + 1;
                end
            $display("memory writes across a core reset: %0d done, %0d cut off (%0d of them in memory)", done, cut,
                     written);
            check(done > 0 && cut > 0, "both reply kinds seen");

            // the core still serves traffic after the resets
            for (point = 0; point < 4; point = point + 1)
                qp_traffic(point, MODE_MIX, 0, 2048, 3, 24'h000030 + point * 24'h100000);
            configure_all(0, 4, 1);
            host_wait_links(4'hF);
            start_qps(0, 4);
            expect_progress(30000, 4'hF, "traffic after the write resets");
            drain(100000);
            host_write(READ_PHYS + 27'h009_1000, 32'h1234_5678);
            host_check(READ_PHYS + 27'h009_1000);
        end
    endtask
`endif

`ifndef NETLIST
    // ring-entry aging
    localparam COUNTER_NOT_READY    = 61;
    localparam COUNTER_STAMP_ERRORS = 95;
    localparam ECC_STAMP            = 7;

    // double errors written into one stamp word or one QP state word at their next write
    reg       aging_stamp_armed = 1'b0;
    reg [8:0] aging_stamp_word = 9'd0;
    reg       aging_state_armed = 1'b0;
    reg [7:0] aging_state_qp = 8'd0;

    wire aging_stamp_inject = aging_stamp_armed && !dut.u_core.u_validator.u_aging.init_busy &&
                              dut.u_core.u_validator.u_aging.stamp_write &&
                              dut.u_core.u_validator.u_aging.stamp_waddr == aging_stamp_word;
    wire aging_state_inject = aging_state_armed && !dut.u_core.u_validator.init_busy &&
                              dut.u_core.u_validator.state_we &&
                              dut.u_core.u_validator.state_waddr == aging_state_qp;

    always @(posedge dut.u_core.clk) begin
        if (aging_stamp_inject)
            aging_stamp_armed <= 1'b0;
        if (aging_state_inject)
            aging_state_armed <= 1'b0;
    end

    // an entry is marked at most TIMEOUT ticks of 64 us and two sweep rounds of
    // 328 us after its answer, and never before TIMEOUT - 1 ticks
    task aging_settle(input integer ticks);
        run_for(ticks * 64000 + 700000);
    endtask

    // A1: a read answered over longer than the timeout, its last response lost
    task test_aging_long_read;
        integer q;
        reg [23:0] psn;
        begin
            q = 0;
            max_us = 4000;
            qp_traffic(q, MODE_READ, 0, 0, 1, 24'h000100);
            timeout_ns = 64'd100000;
            configure_all(q, 1, 1);
            host_wait_links(4'h1);
            reg_write(REG_AGING_TIMEOUT, 32'd4);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            // 128 packets take 1.13 ms on the wire against a timeout of 256 us
            psn = qp_npsn[q];
            qp_lose_response[q] = psn + 24'd127;
            script_request(q, `KIND_READ, READ_VA + 64, 128 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 2500000);
            check(qp_lose_response[q] == -1, "last response of the long read lost");
            check(qp_next[q] == qp_first[q] && qp_completed[q] == 1, "long read completed by its retry");
            drain(50000);
        end
    endtask

    // A2: a held receive reset and a held link loss, each longer than twice the timeout
    task test_aging_outage;
        integer q;
        begin
            max_us = 6000;
            for (q = 0; q < 8; q = q + 1)
                qp_traffic(q, MODE_READ, 0, 3000, 4, 24'h000100 + q * 24'h010000);
            timeout_ns = 64'd60000;
            requests_lost = 1'b1;
            configure_all(0, 8, 1);
            host_wait_links(4'hF);
            reg_write(REG_AGING_TIMEOUT, 32'd4);
            start_qps(0, 8);
            run_for(100000);

            // responses of port 1 are lost while its receive domain is held in reset, so
            // its QPs can only go on through duplicates of entries answered before
            set_rates(1, 0, 0, 16384, 0);
            reset_hold(8'h08 << 1);
            run_for(1200000);
            reset_hold(8'h00);
            set_rates(1, 0, 0, 0, 0);
            expect_progress(300000, 4'hF, "every port after a held receive reset");

            link_down(2, 2);
            run_for(1200000);
            link_restore(2);
            expect_progress(300000, 4'hF, "every port after a held link loss");
            drain(400000);
            for (q = 0; q < 8; q = q + 1)
                check(qp_fatal_naks[q] == 0 && qp_completed[q] > 4, "QPs of every port recovered");
        end
    endtask

    // A3: double errors in a stamp word and in a QP state word with aging on
    task test_aging_ecc;
        integer q;
        integer waited;
        integer packets;
        reg [31:0] errors;
        reg [31:0] stamp_ecc;
        reg [31:0] dropped_before;
        reg [31:0] dropped;
        begin
            q = 4;
            max_us = 5000;
            qp_traffic(q, MODE_READ, 0, 1024, 2, 24'h000100);
            timeout_ns = 64'd60000;
            requests_lost = 1'b1;
            configure_all(q, 1, 1);
            host_wait_links(4'h1);
            reg_write(REG_AGING_TIMEOUT, 32'd4);
            qp_start(q, qp_npsn[q]);
            force dut.u_core.u_validator.u_aging.inject_double = aging_stamp_inject;
            force dut.u_core.u_validator.state_table.inject_double = aging_state_inject;

            // the stamp word of slots 0 to 3, written by the sweep when one of them is stamped
            aging_stamp_word = {q[7:0], 1'b0};
            aging_stamp_armed = 1'b1;
            waited = 0;
            while (aging_stamp_armed && waited < 1000) begin
                run_for(1000);
                waited = waited + 1;
            end
            check(!aging_stamp_armed, "stamp word written with a double error");
            run_for(700000);
            read_counter(COUNTER_STAMP_ERRORS, errors);
            check(errors == 32'd1, "stamp double error counted");
            run_for(700000);
            read_counter(COUNTER_STAMP_ERRORS, errors);
            check(errors == 32'd1, "stamp double error counted once");
            ecc_read(ECC_STAMP, stamp_ecc);
            check(stamp_ecc == 32'h0001_0000, "stamp double error in its ECC count once");

            // the next state write of the QP stores a double error; its headers are
            // dropped from then on, however often the sweep passes its entries
            read_counter(COUNTER_NOT_READY, dropped_before);
            aging_state_qp = q[7:0];
            aging_state_armed = 1'b1;
            waited = 0;
            while (aging_state_armed && waited < 1000) begin
                run_for(1000);
                waited = waited + 1;
            end
            check(!aging_state_armed, "QP state written with a double error");
            run_for(200000);
            packets = port_packets[0];
            run_for(1000000);
            read_counter(COUNTER_NOT_READY, dropped);
            check(dropped >= dropped_before + 2 && port_packets[0] == packets, "headers of the QP stay dropped");
            release dut.u_core.u_validator.u_aging.inject_double;
            release dut.u_core.u_validator.state_table.inject_double;

            stop_posting(q);
            qp_abandon(q);
            host_rearm(q, qp_npsn[q] + 24'h000100);
            qp_posts[q] = 4;
            kick(q);
            wait_idle(q, 200000);
            drain(100000);
        end
    endtask

    // A4: entries aged, aging switched off, then a retry into an aged entry
    task test_aging_disable;
        integer q;
        reg [23:0] psn;
        reg [31:0] aged;
        begin
            q = 3;
            max_us = 4000;
            qp_traffic(q, MODE_READ, 0, 0, 1, 24'h000100);
            // the requester asks again only after the entry has aged
            timeout_ns = 64'd1500000;
            configure_all(q, 1, 1);
            host_wait_links(4'h8);
            reg_write(REG_AGING_TIMEOUT, 32'd4);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            psn = qp_npsn[q];
            qp_lose_response[q] = psn + 24'd3;
            script_request(q, `KIND_READ, READ_VA + 128, 4 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            aging_settle(4);
            read_counter(COUNTER_AGED, aged);
            check(aged >= 32'd1 && qp_next[q] != qp_first[q], "entry aged while its last response is missing");
            reg_write(REG_AGING_TIMEOUT, 32'd0);
            wait_idle(q, 1500000);
            check(qp_lose_response[q] == -1 && qp_next[q] == qp_first[q], "retry answered after aging is switched off");
            drain(50000);
        end
    endtask

    // aged slots taken by new requests, each new response lost and its retry answered
    task test_aging_reuse;
        integer q;
        integer n;
        reg [31:0] aged_before;
        reg [31:0] aged;
        reg [31:0] misses_before;
        reg [31:0] misses;
        begin
            q = 2;
            max_us = 4000;
            qp_traffic(q, MODE_READ, 0, 0, 1, 24'h000100);
            timeout_ns = 64'd100000;
            configure_all(q, 1, 1);
            host_wait_links(4'h4);
            reg_write(REG_AGING_TIMEOUT, 32'd4);
            read_counter(COUNTER_AGED, aged_before);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;

            // a full ring of one-packet reads, every entry aged
            for (n = 0; n < 8; n = n + 1)
                script_request(q, `KIND_READ, READ_VA + 4096 * n, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 200000);
            check(qp_next[q] == qp_first[q], "ring filled and answered");
            aging_settle(4);
            read_counter(COUNTER_AGED, aged);
            check(aged == aged_before + 8, "every entry of the ring aged");

            // a long read and then a one-packet read take two aged slots. A duplicate
            // of the second while the cursor is still on the first must not be taken
            // for an aged entry. Its response is then lost, and the requester's retry
            // comes 100 us later, within the timeout.
            for (n = 0; n < 3; n = n + 1) begin
                read_counter(COUNTER_DUP_MISS, misses_before);
                script_request(q, `KIND_READ, READ_VA + 65536 + 32768 * n, 16 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
                qp_lose_response[q] = qp_npsn[q];
                script_request(q, `KIND_READ, READ_VA + 65536 + 32768 * n + 16384, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
                run_for(5000);
                queue_send(q, qp_next[q] - 1, 0);
                run_for(5000);
                read_counter(COUNTER_DUP_MISS, misses);
                check(misses == misses_before, "duplicate of a new entry in an aged slot not dropped as aged");
                wait_idle(q, 600000);
                check(qp_lose_response[q] == -1 && qp_next[q] == qp_first[q], "retry into a reused aged slot answered");
            end
            drain(50000);
        end
    endtask

    // a new read takes the slot under a rewound cursor with aging on, and its lost
    // response is asked for again
    task test_aging_overwrite;
        integer q;
        integer n;
        integer oldest;
        begin
            q = 4;
            max_us = 6000;
            qp_traffic(q, MODE_READ, 0, 0, 1, 24'h000100);
            timeout_ns = 64'd100000;
            configure_all(q, 1, 1);
            host_wait_links(4'h1);
            // 2.56 ms, longer than the 1.2 ms that the eight reads take, so the
            // rewind below finds entry 0 unaged
            reg_write(REG_AGING_TIMEOUT, 32'd40);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;

            oldest = qp_next[q];
            for (n = 0; n < 8; n = n + 1)
                script_request(q, `KIND_READ, READ_VA + 16 * MTU * n, 16 * MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 2000000);
            check(qp_next[q] == qp_first[q], "eight long reads answered");

            // with the port held, a retry from packet 1 rewinds the cursor onto
            // entry 0, and the new read then takes entry 0's slot
            force dut.g_port[0].u_port.tx_valid = 1'b0;
            force dut.g_port[0].u_port.tx_ready = 1'b0;
            queue_send(q, oldest, 1);
            run_for(5000);
            qp_lose_response[q] = qp_npsn[q];
            script_request(q, `KIND_READ, READ_VA + 128 * MTU, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            run_for(5000);
            release dut.g_port[0].u_port.tx_valid;
            release dut.g_port[0].u_port.tx_ready;

            wait_idle(q, 3000000);
            check(qp_lose_response[q] == -1 && qp_next[q] == qp_first[q],
                  "new read in the slot under the cursor answered by its retry");
            check(qp_fatal_naks[q] == 0, "no NAK after the overwrite");
            drain(50000);
        end
    endtask

    // The turn that sends the last packet of the entry under the cursor is let through
    // for one selection, so that its answer comes in cycle 10 of a new read that takes
    // the entry's slot. The ring write of the new read is in that cycle and its clear of
    // the slot follows the answer.
    localparam COUNTER_DUP_DROPPED = 66;

    reg     reuse_armed = 1'b0;
    reg     reuse_held = 1'b0;
    integer reuse_qp = 0;
    integer reuse_cycle = 0;
    integer reuse_accept = -1;
    integer reuse_command = -1;
    integer reuse_answer = -1;
    integer reuse_answers = 0;
    integer reuse_turn = 10;
    reg [23:0] reuse_psn = 24'd0;

    always @(posedge dut.u_core.clk) begin
        reuse_cycle = reuse_cycle + 1;
        if (reuse_armed) begin
            if (reuse_accept < 0 && dut.u_core.u_validator.accept &&
                dut.u_core.u_validator.accept_qp == reuse_qp && dut.u_core.u_validator.source < 3'd4 &&
                dut.u_core.u_validator.psn0 == reuse_psn)
                reuse_accept = reuse_cycle;
            if (reuse_accept >= 0 && dut.u_core.u_validator.cmd_valid &&
                dut.u_core.u_validator.cmd[`CMD_QP] == reuse_qp &&
                dut.u_core.u_validator.cmd[`CMD_KIND] == `CMD_NEW_READ)
                reuse_command = reuse_cycle - reuse_accept;
            if (reuse_accept >= 0 && dut.u_core.u_scheduler.answer_valid &&
                dut.u_core.u_scheduler.answer_qp == reuse_qp) begin
                reuse_answers = reuse_answers + 1;
                if (dut.u_core.u_scheduler.answer_seq[2:0] == 3'd0)
                    reuse_answer = reuse_cycle - reuse_accept;
            end
            // the slot check is let go for the selection two cycles before the turn applies
            if (reuse_held && reuse_accept >= 0 && reuse_cycle == reuse_accept + reuse_turn - 3) begin
                release dut.u_core.u_scheduler.port_slot_free;
                reuse_held = 1'b0;
            end else if (!reuse_held && reuse_accept >= 0 && reuse_cycle == reuse_accept + reuse_turn - 2) begin
                force dut.u_core.u_scheduler.port_slot_free = 4'b0000;
                reuse_held = 1'b1;
            end
        end
    end

    // the last answer of an entry and the reallocation of its slot in one cycle
    task test_aging_window;
        integer q;
        integer n;
        integer oldest;
        integer fresh;
        reg [31:0] aged_before;
        reg [31:0] aged;
        reg [31:0] misses_before;
        reg [31:0] misses;
        reg [31:0] dropped_before;
        reg [31:0] dropped;
        begin
            q = 4;
            max_us = 5000;
            if (!$value$plusargs("reuse_turn=%d", reuse_turn))
                reuse_turn = 10;
            qp_traffic(q, MODE_READ, 0, 0, 1, 24'h000100);
            // the requester must not ask again while the turns are held
            timeout_ns = 64'd3000000;
            configure_all(q, 1, 1);
            host_wait_links(4'h1);
            reg_write(REG_AGING_TIMEOUT, 32'd4);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;

            oldest = qp_next[q];
            for (n = 0; n < 8; n = n + 1)
                script_request(q, `KIND_READ, READ_VA + 4096 * n, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 200000);
            check(qp_next[q] == qp_first[q], "ring of one-packet reads answered");
            read_counter(COUNTER_AGED, aged_before);

            // no turn runs, so the retry of entry 0 leaves the cursor on its only packet
            force dut.u_core.u_scheduler.port_slot_free = 4'b0000;
            reuse_held = 1'b1;
            queue_send(q, oldest, 0);
            run_for(5000);

            reuse_qp = q;
            reuse_psn = qp_npsn[q];
            reuse_armed = 1'b1;
            fresh = qp_next[q];
            script_request(q, `KIND_READ, READ_VA + 65536, MTU, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            run_for(5000);
            reuse_armed = 1'b0;
            $display("aging window: new read accepted, command in cycle %0d, entry 0 answered in cycle %0d, %0d answers",
                     reuse_command, reuse_answer, reuse_answers);
            check(reuse_command == 11 && reuse_answer == reuse_turn && reuse_answers == 1,
                  "last answer of the entry in the cycle of the ring write that reallocates its slot");

            // the new entry has not been answered, so it must not age however long it waits
            aging_settle(4);
            read_counter(COUNTER_AGED, aged);
            $display("aging window: %0d entries aged while the new read waited", aged - aged_before);
            check(aged == aged_before, "reallocated slot unaged before its own answer");
            read_counter(COUNTER_DUP_MISS, misses_before);
            read_counter(COUNTER_DUP_DROPPED, dropped_before);
            queue_send(q, fresh, 0);
            run_for(10000);
            read_counter(COUNTER_DUP_MISS, misses);
            read_counter(COUNTER_DUP_DROPPED, dropped);
            check(misses == misses_before && dropped == dropped_before + 1,
                  "duplicate of the unanswered new entry dropped at the cursor, not as aged");

            release dut.u_core.u_scheduler.port_slot_free;
            reuse_held = 1'b0;
            wait_idle(q, 300000);
            check(qp_next[q] == qp_first[q] && qp_fatal_naks[q] == 0, "new read answered after the turns resume");
            drain(50000);
        end
    endtask

    // stale duplicates of an aged read and an aged atomic, with the aging events traced
    task test_aging_stale;
        integer p;
        integer records;
        integer marks;
        integer waited;
        integer frames [0:1];
        reg [31:0] aged_before;
        reg [31:0] aged;
        reg [31:0] misses_before;
        reg [31:0] misses;
        reg [31:0] status;
        reg [31:0] pointer;
        reg [26:0] address;
        reg [127:0] record;
        begin
            max_us = 4000;
            qp_traffic(0, MODE_READ, 0, 2048, 2, 24'h000100);
            qp_traffic(1, MODE_ATOMIC, 8, 8, 2, 24'h200100);
            configure_all(0, 2, 1);
            host_wait_links(4'h3);
            reg_write(REG_TRACE_MASK_HEADER, 32'h0);
            reg_write(REG_TRACE_MASK_RING, 32'h2000_0000);
            reg_write(REG_TRACE_MASK_SCHEDULER, 32'h0);
            reg_write(REG_TRACE_CONTROL, 32'h3);
            read_counter(COUNTER_AGED, aged_before);
            reg_write(REG_AGING_TIMEOUT, 32'd4);
            start_qps(0, 2);
            run_for(60000);
            stop_posting(0);
            stop_posting(1);
            wait_idle(0, 100000);
            wait_idle(1, 100000);
            check(qp_completed[0] > 0 && qp_completed[1] > 0, "reads and atomics completed");
            aging_settle(4);
            read_counter(COUNTER_AGED, aged);
            check(aged >= aged_before + 2, "read and atomic entries aged");

            read_counter(COUNTER_DUP_MISS, misses_before);
            for (p = 0; p < 2; p = p + 1)
                frames[p] = port_frames[p];
            queue_send(0, qp_first[0] - 1, 0);
            queue_send(1, qp_first[1] - 1, 0);
            run_for(100000);
            read_counter(COUNTER_DUP_MISS, misses);
            check(misses == misses_before + 2, "stale duplicates dropped and counted");
            check(port_frames[0] == frames[0] && port_frames[1] == frames[1], "stale duplicates never answered");

            // one aging event for every entry aged, and nothing else on the ring stream
            read_counter(COUNTER_AGED, aged);
            reg_write(REG_TRACE_CONTROL, 32'h0);
            read_counter(COUNTER_AGED, misses);
            check(misses == aged, "no entry aged while the capture stopped");
            waited = 0;
            status = 32'd0;
            while (!status[3] && waited < 2000) begin
                reg_read(REG_TRACE_STATUS, status);
                waited = waited + 1;
            end
            check(status[3] && status[31:8] == 0, "trace drained without loss");
            reg_read(REG_TRACE_POINTER, pointer);
            records = 0;
            marks = 0;
            address = 27'h700_0000;
            while (records < 4096 && address != pointer[26:0]) begin
                record = {device_read(address + 12), device_read(address + 8), device_read(address + 4),
                          device_read(address)};
                if (record[89:88] == 2'd1)
                    marks = marks + ((record[87:80] == 8'h1d && record[47:41] == 7'd0) ? 1 : 1000);
                records = records + 1;
                address = address + 16;
            end
            $display("aging: %0d entries aged, %0d aging events traced", aged - aged_before, marks);
            check(marks == aged - aged_before, "one aging event per entry aged");
            drain(50000);
        end
    endtask
`endif

    // command stream of a host program script (host/transport.py), replayed
    // through the FIFO model, with every reply byte written back for the program
    localparam HOST_SCRIPT_WORDS = 65536;

    reg [31:0] host_script [0:HOST_SCRIPT_WORDS-1];

    // step 1: four reads of two packets on each of QPs 0 to 3
    task host_script_step(input integer step);
        integer q;
        integer waited;
        begin
            if (step != 1) begin
                fail("unknown testbench step in the host script");
                if (fail_prints <= 40) $display("  step %0d", step);
            end else begin
                for (q = 0; q < 4; q = q + 1) begin
                    qp_traffic(q, MODE_READ, 2 * MTU, 2 * MTU, 4, 24'h000100 + q * 24'h001000);
                    qp_posts[q] = 4;
                end
                start_qps(0, 4);
                waited = 0;
                while ((outstanding(1'b0) > 0 || qp_posts[0] + qp_posts[1] + qp_posts[2] + qp_posts[3] > 0)
                       && waited < 300000) begin
                    #1000;
                    waited = waited + 1000;
                end
                check(outstanding(1'b0) == 0 && qp_posts[0] + qp_posts[1] + qp_posts[2] + qp_posts[3] == 0,
                      "host script reads completed");
                for (q = 0; q < 4; q = q + 1)
                    check(qp_completed[q] == 4, "four reads completed on each QP of the host script");
            end
        end
    endtask

    // poll: read the register until its masked value equals the value, or is at
    // least the value, or the time-out passes; the reply file gets the last read
    // reply and the microseconds waited
    task host_script_poll(input integer first, input [23:0] timeout_us, input integer replies, output met);
        reg [7:0]  at_least;
        reg [15:0] address;
        reg [31:0] mask;
        reg [31:0] wanted;
        reg [31:0] value;
        integer    k;
        integer    waited;
        realtime   start;
        begin
            at_least = host_script[first][7:0];
            address = {host_script[first + 1][7:0], host_script[first + 2][7:0]};
            for (k = 0; k < 4; k = k + 1) begin
                mask = {mask[23:0], host_script[first + 3 + k][7:0]};
                wanted = {wanted[23:0], host_script[first + 7 + k][7:0]};
            end
            u_usb.sync;
            u_usb.reply_log = 0;
            start = $realtime;
            met = 1'b0;
            waited = 0;
            while (!met && waited <= timeout_us && !u_usb.timed_out) begin
                if (waited > 0)
                    #1000;
                u_usb.reg_read(address, value);
                met = at_least ? (value & mask) >= wanted : (value & mask) == wanted;
                waited = ($realtime - start) / 1000.0;
            end
            u_usb.reply_log = replies;
            $fwrite(replies, "02\n%h\n%h\n%h\n%h\n", value[31:24], value[23:16], value[15:8], value[7:0]);
            $fwrite(replies, "%h\n%h\n%h\n%h\n", waited[31:24], waited[23:16], waited[15:8], waited[7:0]);
            if (!quiet || !met)
                $display("host script: wait on %h %s, value %h after %0d us", address, met ? "met" : "timed out",
                         value, waited);
        end
    endtask

    task test_host_script;
        reg [8*256-1:0] commands_path;
        reg [8*256-1:0] replies_path;
        reg [31:0] word;
        reg met;
        integer n;
        integer id;
        integer replies;
        integer commands;
        integer polls;
        begin
            if (!$value$plusargs("host_commands=%s", commands_path))
                commands_path = "host_commands.hex";
            if (!$value$plusargs("host_replies=%s", replies_path))
                replies_path = "host_replies.hex";
            for (n = 0; n < HOST_SCRIPT_WORDS; n = n + 1)
                host_script[n] = 32'hxxxxxxxx;
            $readmemh(commands_path, host_script);
            replies = $fopen(replies_path, "w");
            check(replies != 0, "host script reply file opened");

            host_sync;
            u_usb.reply_log = replies;
            n = 0;
            commands = 0;
            polls = 0;
            met = 1'b1;
            word = host_script[0];
            while (n < HOST_SCRIPT_WORDS && word !== 32'hff000000 && !u_usb.timed_out) begin
                case (word[31:24])
                    8'h10: begin
                        u_usb.begin_command(word[7:0], id);
                        commands = commands + 1;
                    end
                    8'h00: u_usb.put(word[7:0]);
                    8'h01: begin
                        u_usb.sync;
                        #(1000.0 * word[23:0]);
                    end
                    8'h02: begin
                        u_usb.sync;
                        host_script_step(word[23:0]);
                    end
                    // a wait that times out ends the script, as it does in the program
                    8'h03: begin
                        host_script_poll(n + 1, word[23:0], replies, met);
                        polls = polls + 1;
                        n = met ? n + 11 : HOST_SCRIPT_WORDS;
                    end
                    default: begin
                        fail("host script word not understood");
                        if (fail_prints <= 40) $display("  word %0d: %h", n, word);
                        n = HOST_SCRIPT_WORDS;
                    end
                endcase
                n = n + 1;
                if (n < HOST_SCRIPT_WORDS)
                    word = host_script[n];
            end
            check(word === 32'hff000000 || !met, "host script ends with its end word");
            u_usb.sync;
            u_usb.reply_log = 0;
            $fclose(replies);
            $display("host script: %0d commands and %0d waits replayed", commands, polls);
        end
    endtask

    task finish_test;
        integer p;
        reg [8*256-1:0] dump_name;
        begin
            if ($value$plusargs("trace_dump=%s", dump_name))
                trace_dump(dump_name);
            finished = 1'b1;
            $display("frames cut on the wire by transmit or core resets: %0d", frames_cut);
            check(u_phy0.errors + u_phy1.errors + u_phy2.errors + u_phy3.errors == frames_cut,
                  "no PHY model errors");
            check(u_usb.errors == 0, "no USB FIFO model errors");
            $display("SDRAM model errors before the first SDRAM reset release: %0d", sdram_power_up_errors);
            check(u_sdram_a.errors + u_sdram_b.errors == sdram_power_up_errors, "no SDRAM model errors");
            check(unknown_pins == 0, "no unknown control output");
            check(unexpected == 0, "no unexplained response");
            check(requests_lost || seq_naks == 0 || test_name == "smoke", "no sequence error without a lost request");
`ifndef NETLIST
            check(u_monitor.accepts > 0, "core headers observed");
`endif
            for (p = 0; p < 4; p = p + 1)
                $display("port %0d: %0d frames, %0d packets in order, %0d bytes, %0d duplicates, %0d gaps, %0d stale",
                         p, port_frames[p], port_packets[p], port_bytes[p], port_duplicates[p], port_gaps[p],
                         port_stale[p]);
            $display("injected: responses %0d %0d %0d %0d lost, %0d %0d %0d %0d doubled; requests %0d %0d %0d %0d lost, %0d %0d %0d %0d doubled",
                     u_phy0.tx_frames_dropped, u_phy1.tx_frames_dropped, u_phy2.tx_frames_dropped,
                     u_phy3.tx_frames_dropped, u_phy0.tx_frames_duplicated, u_phy1.tx_frames_duplicated,
                     u_phy2.tx_frames_duplicated, u_phy3.tx_frames_duplicated, u_phy0.rx_frames_dropped,
                     u_phy1.rx_frames_dropped, u_phy2.rx_frames_dropped, u_phy3.rx_frames_dropped,
                     u_phy0.rx_frames_duplicated, u_phy1.rx_frames_duplicated, u_phy2.rx_frames_duplicated,
                     u_phy3.rx_frames_duplicated);
            $display("requests %0d, resends %0d, timeouts %0d, atomics %0d (%0d replayed), NAKs %0d sequence %0d fatal",
                     requests_sent, resends, timeouts, atomics_done, atomic_replays, seq_naks, fatal_naks);
`ifdef NETLIST
            $display("core: no monitor in a netlist build");
`else
            $display("core: %0d headers, %0d commands, %0d fetches, %0d packets, %0d issue checks, %0d atomic checks, %0d early checks",
                     u_monitor.accepts, u_monitor.commands, u_monitor.fetches, u_monitor.packets,
                     u_monitor.issue_checks, u_monitor.atomic_checks, u_monitor.early_checks);
`endif
            for (p = 0; p < fail_kinds; p = p + 1)
                $display("failed %0d times: %0s", fail_count[p], fail_text[p]);
`ifndef NETLIST
            if (u_monitor.failed != 0)
                $display("failed %0d times: core pipeline timing (see the core cycle lines)", u_monitor.failed);
            u_monitor.close_log;
            passed = passed + u_monitor.passed;
            failed = failed + u_monitor.failed;
`endif
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "test %0s failed", test_name);
            $finish;
        end
    endtask

    initial begin
        finished = 1'b0;
        requests_lost = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_us=%d", max_us))
            max_us = (test_name == "goodput" || test_name == "trace_load") ? 120000 :
                     (test_name == "trace_wrap") ? 240000 : (test_name == "link_loss_load") ? 60000 :
                     (test_name == "sdram_hold") ? 110000 : (test_name == "atomic_load") ? 10000 : 3000;
        if (!$value$plusargs("window_us=%d", window_us))
            window_us = (test_name == "goodput" || test_name == "trace_load") ? 40000 :
                        (test_name == "trace_wrap") ? 170000 : (test_name == "link_loss_load") ? 3000 : 400;
        if (!$value$plusargs("warmup_us=%d", warmup_us))
            warmup_us = (test_name == "atomic_load") ? 150 : 2000;
        if (!$value$plusargs("limit=%d", goodput_limit))
            goodput_limit = 2;
        if (!$value$plusargs("hold_us=%d", hold_us))
            hold_us = 100000;
        quiet = !$test$plusargs("verbose");
        if (!$value$plusargs("trace_qp=%d", trace_qp))
            trace_qp = -1;
        u_usb.verbose = $test$plusargs("verbose");
        if ($value$plusargs("break=%s", break_name)) begin
            if (break_name == "payload")
                corrupt_packet = 5;
            if (break_name == "icrc")
                break_icrc = 1'b1;
        end
        drift[0] = 100;
        drift[1] = -100;
        drift[2] = 150;
        drift[3] = -150;
        set_drifts;

        host_wait_ready;
        if (break_name == "xcheck")
            force tb_top.control_pins[0] = 1'bx;
        if (test_name == "smoke") test_smoke;
        else if (test_name == "goodput") test_goodput;
        else if (test_name == "atomic_load") test_atomic_load;
        else if (test_name == "link_loss_load") test_link_loss_load;
        else if (test_name == "rewind_post") test_rewind_post;
        else if (test_name == "sdram_reset_atomic") test_sdram_reset_atomic;
        else if (test_name == "short_resets") test_short_resets;
        else if (test_name == "boundaries") test_boundaries;
        else if (test_name == "rearm_race") test_rearm_race;
        else if (test_name == "mr_change") test_mr_change;
        else if (test_name == "ecc") test_ecc;
`ifndef NETLIST
        else if (test_name == "mr_atomics") test_mr_atomics;
`endif
        else if (test_name == "rearm_atomic") test_rearm_atomic;
`ifndef NETLIST
        else if (test_name == "aging_long_read") test_aging_long_read;
        else if (test_name == "aging_outage") test_aging_outage;
        else if (test_name == "aging_ecc") test_aging_ecc;
        else if (test_name == "aging_disable") test_aging_disable;
        else if (test_name == "aging_stale") test_aging_stale;
        else if (test_name == "aging_reuse") test_aging_reuse;
        else if (test_name == "aging_overwrite") test_aging_overwrite;
        else if (test_name == "aging_window") test_aging_window;
`endif
`ifndef NETLIST
        else if (test_name == "mr_window") test_mr_window;
        else if (test_name == "rearm_held_result") test_rearm_held_result;
        else if (test_name == "qp_error_rearm") test_qp_error_rearm;
        else if (test_name == "atomic_dup_window") test_atomic_dup_window;
`endif
        else if (test_name == "sdram_hold") test_sdram_hold;
        else if (test_name == "sdram_hold_window") test_sdram_hold_window;
        else if (test_name == "sdram_hold_waits") test_sdram_hold_waits;
        else if (test_name == "sdram_hold_rearm") test_sdram_hold_command(1'b0);
        else if (test_name == "sdram_hold_mr") test_sdram_hold_command(1'b1);
        else if (test_name == "refresh_count") test_refresh_count;
`ifndef NETLIST
        else if (test_name == "pllb_refresh") test_pllb_refresh;
        else if (test_name == "pllb_mr") test_pllb_mr;
`endif
        else if (test_name == "trace") test_trace;
        else if (test_name == "host_script") test_host_script;
        else if (test_name == "trace_cycles") test_trace_cycles;
`ifndef NETLIST
        else if (test_name == "gates") test_gates;
        else if (test_name == "write_reset") test_write_reset;
        else if (test_name == "trace_reset") test_trace_reset;
        else if (test_name == "host_write_atomic") test_host_write_atomic;
        else if (test_name == "host_write_trace") test_host_write_trace;
        else if (test_name == "host_write_reset") test_host_write_reset;
        else if (test_name == "trace_load" || test_name == "trace_wrap") test_trace_load;
`endif
`ifndef NETLIST
        else if (test_name == "case") begin
            requests_lost = 1'b1;
            test_case;
        end
`endif
        else begin
            fail("unknown or unbuilt test");
            if (fail_prints <= 40) $display("  test %0s", test_name);
        end
        finish_test;
    end

    initial begin
        #1;
        while ($time < 64'd1000 * max_us)
            #1000;
        if (!finished) begin
            $display("FAIL %0t: test %0s did not finish within %0d us", $realtime, test_name, max_us);
            $display("%0d passed, %0d failed", passed, failed + 1);
`ifndef NETLIST
            u_monitor.close_log;
`endif
            $fatal(1, "time-out");
        end
    end
