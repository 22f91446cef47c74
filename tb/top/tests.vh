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

    // R11: double and single bit errors injected into ring writes
    task test_ecc;
        integer q;
        reg [31:0] single_before;
        reg [31:0] value;
        begin
            q = 0;
            qp_traffic(q, MODE_READ, 0, 0, 8, 24'h000100);
            configure_all(q, 1, 1);
            host_wait_links(4'h1);
            qp_start(q, qp_npsn[q]);
            qp_posts[q] = 0;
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
        end
    endtask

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

`ifndef NETLIST
    // ring-entry aging
    localparam REG_AGING_TIMEOUT    = 16'h0700;
    localparam COUNTER_DUP_MISS     = 56;
    localparam COUNTER_NOT_READY    = 61;
    localparam COUNTER_AGED         = 94;
    localparam COUNTER_STAMP_ERRORS = 95;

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
`ifndef NETLIST
        else if (test_name == "aging_long_read") test_aging_long_read;
        else if (test_name == "aging_outage") test_aging_outage;
        else if (test_name == "aging_ecc") test_aging_ecc;
        else if (test_name == "aging_disable") test_aging_disable;
        else if (test_name == "aging_stale") test_aging_stale;
`endif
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
