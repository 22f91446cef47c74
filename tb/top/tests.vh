    reg [8*32-1:0]  test_name;
    reg [8*32-1:0]  break_name;
    integer         seed;
    integer         max_us;
    integer         window_us;
    integer         warmup_us;
    integer         goodput_limit;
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
            reset_in_traffic(RESET_CORE);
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

    task test_smoke;
        integer q;
        integer naks_before;
        reg [31:0] value;
        begin
            // a port whose responses were lost waits for the requester's time-out
            // (40 us), so every progress window after a fault is longer than it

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

            set_rates(1, 0, 0, 0, 0);
            set_rates(2, 0, 0, 0, 0);
            drain(150000);
            check(atomics_done >= 2 && atomic_replays >= 1, "atomics with a replayed result");
            check(u_phy1.tx_frames_dropped > 0 && port_gaps[1] + timeouts > 0, "replays after a response loss");
            check_atomic_words(9, 2);
            read_counter(COUNTER_HEADERS, value);
            check(value > 0, "headers accepted counter");
        end
    endtask

    task test_goodput;
        integer q;
        integer p;
        real    rate;
        real    target;
        begin
            // 95% of the wire ceiling, a middle packet's 1,024 payload bytes in 1,106 bytes of wire time
            target = 0.95 * 125.0 * 1024.0 / 1106.0;
            for (q = 0; q < QPS; q = q + 1) begin
                qp_traffic(q, MODE_MTU, MTU, 4 * MTU, goodput_limit, 24'h000010 + q * 24'h010000);
                if (q % 16 == 5)
                    qp_npsn[q] = 24'hFFFF00;
            end
            timeout_ns = 64'd3000000;
            configure_all(0, QPS, 1);
            host_wait_links(4'hF);
            for (p = 0; p < 4; p = p + 1)
                set_rates(p, 64, 64, 64, 64);
            requests_lost = 1'b1;
            start_qps(0, QPS);
            run_for(warmup_us * 1000);
            for (p = 0; p < 4; p = p + 1)
                goodput_start[p] = port_bytes[p];
            run_for(window_us * 1000);
            for (p = 0; p < 4; p = p + 1) begin
                rate = (port_bytes[p] - goodput_start[p]) * 1.0 / window_us;
                $display("goodput port %0d: %0.2f MB/s over %0d us (%0d duplicates, %0d gaps)", p, rate,
                         window_us, port_duplicates[p], port_gaps[p]);
                check(rate >= target, "goodput of at least 109.95 MB/s");
            end
            for (p = 0; p < 4; p = p + 1)
                set_rates(p, 0, 0, 0, 0);
            drain(20000000);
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
            // a builder holds up to seven packets (62 us of wire) ahead of a replay, and a
            // shorter requester time-out resends answers that are still queued
            timeout_ns = 64'd100000;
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

    // R4: the shortest reset pulse the host port makes, on each domain
    task test_short_resets;
        integer q;
        integer step;
        begin
            for (q = 0; q < 8; q = q + 1)
                qp_traffic(q, (q == 5) ? MODE_MIX : MODE_READ, 0, 2048, 3, 24'h000010 + q * 24'h100000);
            configure_all(0, 8, 1);
            host_wait_links(4'hF);
            start_qps(0, 8);
            requests_lost = 1'b1;
            run_for(20000);
            for (step = 1; step < 7; step = step + 1) begin
                reset_in_traffic(8'h01 << step);
                expect_progress(50000, 4'hF, "traffic after a short reset");
            end
            core_reset_recover(0, 8);
            expect_progress(50000, 4'hF, "traffic after a short core reset");
            drain(200000);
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
`ifndef VERILATOR
    // forces an inject port of a wrapper for the next write that meets CONDITION
    `define TB_ECC_INJECT(WRAPPER, PORT, VALUE, CONDITION) \
        begin \
            @(negedge dut.u_core.clk); \
            while (!(WRAPPER.we && WRAPPER.clk_en && (CONDITION))) \
                @(negedge dut.u_core.clk); \
            force WRAPPER.PORT = VALUE; \
            @(posedge dut.u_core.clk); \
            #1 release WRAPPER.PORT; \
        end
`endif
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
            configure_all(0, 5, 1);
            host_wait_links(4'h3);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
            qp_posts[1] = 0;
            qp_posts[4] = 0;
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
`ifndef VERILATOR
            test_ecc_memories;
`endif
`endif
        end
    endtask

    // left out of Verilator builds, since with this task compiled in every SDRAM
    // read of the Verilator smoke test returned zero
`ifndef NETLIST
`ifndef VERILATOR
    task test_ecc_memories;
        integer q;
        integer seq;
        reg [31:0] value;
        reg [31:0] previous;
        reg [31:0] other_before;
        reg [31:0] other;
        reg [31:0] status;
        reg [63:0] word_before;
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

            // scheduler context: the bad word holds the pending NAK's PSN, which is not in use,
            // so the QP goes on, and the next command counts the row
            ecc_read(ECC_SCHEDULER, previous);
            fork
                `TB_ECC_INJECT(dut.u_core.u_scheduler.u_context, inject_double, 2'b10,
                               dut.u_core.u_scheduler.u_context.waddr == q)
                script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            join
            wait_idle(q, 20000);
            script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            wait_idle(q, 20000);
            ecc_read(ECC_SCHEDULER, value);
            check(value[31:16] == previous[31:16] + 1 && qp_next[q] == qp_first[q],
                  "scheduler context double error counted");
            $display("  scheduler ECC count %h, was %h", value, previous);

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
            wait_idle(q, 100000);
            check(qp_next[q] == qp_first[q], "dropped header answered after its resend");

            // payload buffer: the packet is dropped and replayed after the requester's resend
            ecc_read(ECC_BUILDER, previous);
            read_counter(41, other_before);
            fork
                `TB_ECC_INJECT(dut.u_core.g_lane[0].u_builder.payload, inject_double, 2'b11, 1'b1)
                script_request(q, `KIND_READ, READ_VA + 64, 100, READ_RKEY, 64'd0, 64'd0, 8'h00, 1'b1);
            join
            wait_idle(q, 100000);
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

            // executor queue: the command is dropped and the executor stops until a core reset
            ecc_read(ECC_EXECUTOR, previous);
            qp_start(1, qp_npsn[1]);
            qp_posts[1] = 0;
            word_before = device_dword(phys_of(atomic_va_of(1)));
            fork
                `TB_ECC_INJECT(dut.u_core.u_exec.u_queue, inject_double, 3'b001, 1'b1)
                script_request(1, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd5, 64'd0, 8'h00, 1'b1);
            join
            run_for(10000);
            script_request(1, `KIND_FETCH_ADD, atomic_va_of(1), 8, ATOMIC_RKEY, 64'd7, 64'd0, 8'h00, 1'b1);
            run_for(10000);
            ecc_read(ECC_EXECUTOR, value);
            check(value[31:16] == previous[31:16] + 1 && qp_next[1] - qp_first[1] == 2 &&
                  device_dword(phys_of(atomic_va_of(1))) == word_before,
                  "executor queue double error: no memory operation, executor stopped, counted");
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
            timeout_ns = 64'd200000;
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
            // four read qps share a port, so a qp can wait about 35 us between packets
            timeout_ns = 64'd200000;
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
        integer write_id;
        reg [7:0] status;
        reg [31:0] value;
        begin
            qp_traffic(0, MODE_READ, 0, 3000, 4, 24'h000100);
            configure_all(0, 1, 1);
            host_wait_links(4'h1);
            for (n = 0; n < 16; n = n + 1)
                host_write(READ_PHYS + n * 27'h1004, 32'h5E1F_0000 + n);
            reset_hold(RESET_SDRAM);
            #100000000;
            reset_hold(8'h00);
            for (n = 0; n < 16; n = n + 1)
                host_check(READ_PHYS + n * 27'h1004);
            qp_start(0, qp_npsn[0]);
            run_for(60000);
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
            drain(100000);
        end
    endtask

    task finish_test;
        integer p;
        begin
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
            $display("core: %0d headers, %0d commands, %0d fetches, %0d packets, %0d issue checks, %0d atomic checks",
                     u_monitor.accepts, u_monitor.commands, u_monitor.fetches, u_monitor.packets,
                     u_monitor.issue_checks, u_monitor.atomic_checks);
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
            max_us = (test_name == "goodput") ? 40000 : (test_name == "sdram_hold") ? 110000 : 3000;
        if (!$value$plusargs("window_us=%d", window_us))
            window_us = 4000;
        if (!$value$plusargs("warmup_us=%d", warmup_us))
            warmup_us = 1500;
        if (!$value$plusargs("limit=%d", goodput_limit))
            goodput_limit = 4;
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
        else if (test_name == "sdram_hold") test_sdram_hold;
        else if (test_name == "trace") test_trace;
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
