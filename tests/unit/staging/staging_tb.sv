`timescale 1ns/1ps

module staging_tb;

    `include "staging_data.vh"

    localparam integer SPACING = 1396;
    localparam integer MAX_BEATS = 40000;
    localparam integer WATCHDOG = 400000;

    // clocks and the registered core reset of the top
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst = 1'b1;
    reg ring_rst = 1'b1;
    reg rst_q = 1'b1;

    always #0.625 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    always @(posedge clk) begin
        rst_q <= core_rst;
    end

    reg          est_valid = 1'b0;
    wire         est_ready;
    reg  [63:0]  est_data = 64'd0;
    reg          est_sop = 1'b0;
    reg          est_last = 1'b0;
    reg  [7:0]   est_exp = 8'd0;
    wire         dm_valid;
    reg          dm_ready = 1'b0;
    wire [127:0] dm_data;
    wire [7:0]   dm_exp;
    wire [3:0]   dm_flags;
    wire         batch_ready;
    wire [3:0]   start;
    reg  [3:0]   lane_enabled = 4'd0;
    wire [4:0]   batch_count;
    wire [3:0]   lane_rd_valid;
    wire [15:0]  lane_rd_bank;
    wire [15:0]  lane_rd_record;
    wire [7:0]   lane_rd_word;
    wire [255:0] lane_rd_data;
    wire [3:0]   lane_res_valid;
    wire [3:0]   lane_res_last;
    wire [511:0] lane_res_data;
    wire [31:0]  lane_res_exp;
    wire [15:0]  lane_res_flags;
    wire [3:0]   lane_res_ready;
    wire [3:0]   lane_ready;
    wire [31:0]  starts;
    reg  [127:0] lane_base = 128'd0;
    wire         ring_out_valid;
    wire         ring_out_sop;
    wire [15:0]  ring_out_data;
    wire [1:0]   scan_out;

    qrd_staging dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .core_rst(core_rst),
        .ring_rst(ring_rst),
        .est_valid(est_valid),
        .est_ready(est_ready),
        .est_data(est_data),
        .est_sop(est_sop),
        .est_last(est_last),
        .est_exp(est_exp),
        .dm_valid(dm_valid),
        .dm_ready(dm_ready),
        .dm_data(dm_data),
        .dm_exp(dm_exp),
        .dm_flags(dm_flags),
        .batch_ready(batch_ready),
        .start(start),
        .lane_enabled(lane_enabled),
        .batch_count(batch_count),
        .lane_rd_valid(lane_rd_valid),
        .lane_rd_bank(lane_rd_bank),
        .lane_rd_record(lane_rd_record),
        .lane_rd_word(lane_rd_word),
        .lane_rd_data(lane_rd_data),
        .lane_res_valid(lane_res_valid),
        .lane_res_last(lane_res_last),
        .lane_res_data(lane_res_data),
        .lane_res_exp(lane_res_exp),
        .lane_res_flags(lane_res_flags),
        .lane_res_ready(lane_res_ready),
        .ring_in_valid(1'b0),
        .ring_in_sop(1'b0),
        .ring_in_data(16'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_sop(ring_out_sop),
        .ring_out_data(ring_out_data),
        .scan_en(1'b0),
        .scan_in(2'b00),
        .scan_out(scan_out)
    );

    qrd_schedule u_schedule (
        .clk(clk),
        .rst(rst_q),
        .batch_ready(batch_ready),
        .lane_ready(lane_ready),
        .start(start),
        .starts(starts)
    );

    genvar l;

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            staging_lane_model u_lane (
                .clk(clk),
                .rst(rst_q),
                .enabled(lane_enabled[l]),
                .start(start[l]),
                .start_count(batch_count),
                .start_base(lane_base[32 * l +: 32]),
                .lane_ready(lane_ready[l]),
                .rd_valid(lane_rd_valid[l]),
                .rd_bank(lane_rd_bank[4 * l +: 4]),
                .rd_record(lane_rd_record[4 * l +: 4]),
                .rd_word(lane_rd_word[2 * l +: 2]),
                .rd_data(lane_rd_data[64 * l +: 64]),
                .res_valid(lane_res_valid[l]),
                .res_last(lane_res_last[l]),
                .res_data(lane_res_data[128 * l +: 128]),
                .res_exp(lane_res_exp[8 * l +: 8]),
                .res_flags(lane_res_flags[4 * l +: 4]),
                .res_ready(lane_res_ready[l])
            );
        end
    endgenerate

    // writes that waited in a bank write buffer
    integer held_writes = 0;
    wire [15:0] holding;

    genvar b;

    generate
        for (b = 0; b < 16; b = b + 1) begin : g_hold
            assign holding[b] = dut.g_bank[b].u_buffer.hold;
        end
    endgenerate

    always @(posedge clk) begin
        held_writes = held_writes + $countones(holding);
    end

    // stimulus: bursts of records, each closed by est_last
    reg        stim_sop [0:MAX_BEATS - 1];
    reg        stim_last [0:MAX_BEATS - 1];
    reg [7:0]  stim_exp [0:MAX_BEATS - 1];
    reg [63:0] stim_data [0:MAX_BEATS - 1];
    integer    total_beats;
    integer    total_records;
    reg        reset_run;
    integer    bursts [0:31];
    integer    burst;
    integer    record;
    integer    beat;

    initial begin
        bursts[0] = 16;
        bursts[1] = 16;
        bursts[2] = 5;
        bursts[3] = 1;
        bursts[4] = 17;
        bursts[5] = 16;
        bursts[6] = 16;
        bursts[7] = 16;
        bursts[8] = 3;
        bursts[9] = 16;
        bursts[10] = 16;
        bursts[11] = 16;
        bursts[12] = 16;
        bursts[13] = 33;
        bursts[14] = 16;
        bursts[15] = 16;
        bursts[16] = 16;
        bursts[17] = 16;
        bursts[18] = 7;
        bursts[19] = 16;
        bursts[20] = 16;
        bursts[21] = 16;
        bursts[22] = 16;
        bursts[23] = 0;
        total_beats = 0;
        total_records = 0;
        for (burst = 0; bursts[burst] != 0; burst = burst + 1) begin
            for (record = 0; record < bursts[burst]; record = record + 1) begin
                for (beat = 0; beat < 40; beat = beat + 1) begin
                    stim_sop[total_beats] = beat == 0;
                    stim_last[total_beats] = beat == 39 && record == bursts[burst] - 1;
                    stim_exp[total_beats] = beat == 0 ? record_exp(total_records) : 8'd0;
                    stim_data[total_beats] = beat_data(total_records, beat);
                    total_beats = total_beats + 1;
                end
                total_records = total_records + 1;
            end
        end
        // protocol errors that must not disturb the batches
        stim_sop[20 * 40 + 5] = 1'b1;
        stim_last[40 * 40 + 10] = 1'b1;
        stim_sop[300 * 40 + 7] = 1'b1;
        reset_run = $test$plusargs("reset");
    end

    // reference model of the cycle rules
    integer    cycle = 0;
    integer    errors = 0;
    integer    next_beat = 0;
    reg        m_holds;
    integer    m_region;
    reg        m_empty;
    integer    m_beat;
    integer    m_record;
    integer    m_lane;
    reg [3:0]  m_enabled_seen;
    reg [4:0]  m_free;
    integer    m_queue_region [0:7];
    integer    m_queue_count [0:7];
    integer    m_queued;
    reg [3:0]  m_active_valid;
    integer    m_active_region [0:3];
    reg        m_ready;
    integer    m_closed;
    integer    m_started;
    integer    m_batch_first [0:255];
    integer    m_records_in;
    reg        m_protocol;
    integer    m_pointer;
    integer    m_last_fire;
    reg [3:0]  m_start;
    integer    m_starts;
    integer    c_used;
    reg [139:0] c_queue [0:1];
    integer    c_served;
    reg [3:0]  c_ready;
    integer    c_sent;
    integer    expected [0:1023];
    integer    expected_head = 0;
    integer    expected_tail = 0;
    integer    resets_seen = 0;
    integer    results_checked = 0;
    integer    reset_at = -1;

    // observed situations
    integer    seen_region_wait = 0;
    integer    seen_enable_wait = 0;
    integer    seen_partial = 0;
    integer    seen_two_queued = 0;
    integer    register_checks = 0;
    integer    protocol_reads = 0;
    integer    protocol_clears = 0;

    // register access through the ring stop model
    reg        access_open = 1'b0;
    reg [31:0] access_expect;
    reg        access_error;
    integer    access_addr;
    integer    targeted = -1;

    task check;
        input       ok;
        input [8*40-1:0] what;
        begin
            if (!ok) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR cycle %0d: %0s", cycle, what);
                end
            end
        end
    endtask

    function integer lowest;
        input [4:0] set;
        integer i;
        begin
            lowest = 7;
            for (i = 4; i >= 0; i = i - 1) begin
                if (set[i]) begin
                    lowest = i;
                end
            end
        end
    endfunction

    function [31:0] status_word;
        input dummy;
        integer i;
        integer free_count;
        begin
            free_count = 0;
            for (i = 0; i < 5; i = i + 1) begin
                free_count = free_count + m_free[i];
            end
            status_word = free_count;
            status_word[8] = !m_holds && m_free == 5'd0;
            status_word[9] = m_holds && m_empty && !m_enabled_seen[m_lane];
        end
    endfunction

    function [31:0] register_value;
        input integer addr;
        begin
            case (addr)
                0: register_value = status_word(1'b0);
                1: register_value = m_records_in;
                2: register_value = c_sent;
                3: register_value = {31'd0, m_protocol};
                default: register_value = 32'd0;
            endcase
        end
    endfunction

    integer i;
    integer lane;
    reg     accept;
    reg     close;
    reg     take;
    integer take_region;
    reg     fire;
    reg     push;
    reg     pop;
    reg [139:0] incoming;
    integer done_cycle = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        // outputs of this cycle against the model
        if (cycle > 8) begin
            check(est_ready === (m_ready && !rst_q), "est_ready");
            check(batch_ready === (m_queued > 0), "batch_ready");
            if (m_queued > 0) begin
                check(batch_count === m_queue_count[0], "batch_count");
            end
            check(start === m_start, "start");
            check(starts === m_starts, "STARTS");
            check(lane_res_ready === c_ready, "lane_res_ready");
            check(dm_valid === (c_used > 0 && !rst_q), "dm_valid");
            if (dm_valid) begin
                check({dm_flags, dm_exp, dm_data} === c_queue[0], "dm fields");
            end else begin
                check({dm_flags, dm_exp, dm_data} === 140'd0, "dm fields zero");
            end
        end

        // register read back
        if (access_open) begin
            dut.u_ring_stop.request = 1'b0;
            access_open = 1'b0;
            check(dut.u_ring_stop.error === access_error, "reg_error");
            if (!access_error && !dut.u_ring_stop.write) begin
                check(dut.u_ring_stop.rdata === access_expect, "register read");
                register_checks = register_checks + 1;
                if (access_addr == 3 && access_expect[0]) begin
                    protocol_reads = protocol_reads + 1;
                end
            end
        end

        // stimulus
        // resets in traffic, one while est_ready is high and one while dm_valid is high
        if (reset_run && reset_at < 0 && ((cycle >= 25000 && resets_seen == 0 && m_ready) || (cycle >= 47000 && resets_seen == 1 && c_used > 0))) begin
            reset_at = cycle;
        end
        core_rst = cycle < 6 || (reset_at >= 0 && cycle < reset_at + (resets_seen == 0 ? 3 : 1));
        if (reset_at >= 0 && cycle >= reset_at + 3) begin
            reset_at = -1;
        end
        ring_rst = cycle < 6;
        lane_enabled = cycle < 20 ? 4'b0000 : (cycle < 9000 ? 4'b1011 : 4'b1111);
        if (cycle >= 52000 && cycle < 54000) begin
            lane_enabled[1] = 1'b0;
        end
        dm_ready = (cycle < 30000 || cycle >= 50000) && ($urandom % 100 < 70);

        if (next_beat < total_beats && cycle >= 20 && !(cycle >= 15000 && cycle < 19000) && $urandom % 100 < 85) begin
            est_valid = 1'b1;
            est_sop = stim_sop[next_beat];
            est_last = stim_last[next_beat];
            est_exp = stim_exp[next_beat];
            est_data = stim_data[next_beat];
        end else begin
            est_valid = 1'b0;
            est_sop = 1'b0;
            est_last = 1'b0;
            est_exp = 8'd0;
            est_data = 64'd0;
        end

        // periodic accesses, and reads in the cycle after a beat that changes a register
        if (targeted >= 0 && !core_rst && !rst_q) begin
            access_addr = targeted;
            dut.u_ring_stop.request = 1'b1;
            dut.u_ring_stop.write = 1'b0;
            dut.u_ring_stop.addr = access_addr;
            access_error = 1'b0;
            access_expect = register_value(access_addr);
            access_open = 1'b1;
            targeted = -1;
        end else if (cycle > 30 && cycle % 997 == 0 && !core_rst && !rst_q) begin
            access_addr = (cycle / 997) % 6;
            dut.u_ring_stop.request = 1'b1;
            dut.u_ring_stop.write = (cycle / 997) % 5 == 3;
            dut.u_ring_stop.addr = access_addr;
            dut.u_ring_stop.wdata = 32'd1;
            access_error = access_addr > 3 || (dut.u_ring_stop.write && access_addr != 3);
            access_expect = register_value(access_addr);
            access_open = 1'b1;
        end

        if (m_holds && m_empty && !lane_enabled[m_lane] && !rst_q) begin
            seen_enable_wait = seen_enable_wait + 1;
        end
        if (!m_holds && m_free == 5'd0 && !rst_q) begin
            seen_region_wait = seen_region_wait + 1;
        end
        if (m_queued > 1) begin
            seen_two_queued = seen_two_queued + 1;
        end

        // model step for the next edge
        if (rst_q) begin
            if (cycle > 8 && (m_holds || expected_head != expected_tail || c_used != 0)) begin
                resets_seen = resets_seen + 1;
            end
            // records in flight are lost, and the stream resumes at a record boundary
            next_beat = (next_beat + 39) / 40 * 40;
            expected_head = 0;
            expected_tail = 0;
            targeted = -1;
            m_holds = 1'b0;
            m_lane = 0;
            m_free = 5'b11111;
            m_queued = 0;
            m_active_valid = 4'd0;
            m_ready = 1'b0;
            m_closed = 0;
            m_started = 0;
            m_records_in = 0;
            m_protocol = 1'b0;
            m_pointer = 0;
            m_last_fire = -SPACING;
            m_start = 4'd0;
            m_starts = 0;
            c_used = 0;
            c_served = 0;
            c_ready = 4'd0;
            c_sent = 0;
        end else begin
            accept = est_valid && m_ready;
            fire = m_queued > 0 && lane_ready[m_pointer] && cycle + 1 - m_last_fire >= SPACING;
            take = !m_holds && m_free != 5'd0;
            take_region = lowest(m_free);

            if (m_start != 4'd0) begin
                lane = m_start[1] ? 1 : (m_start[2] ? 2 : (m_start[3] ? 3 : 0));
                if (m_active_valid[lane]) begin
                    m_free[m_active_region[lane]] = 1'b1;
                end
                m_active_region[lane] = m_queue_region[0];
                m_active_valid[lane] = 1'b1;
                for (i = 0; i < 7; i = i + 1) begin
                    m_queue_region[i] = m_queue_region[i + 1];
                    m_queue_count[i] = m_queue_count[i + 1];
                end
                m_queued = m_queued - 1;
            end

            if (access_open && dut.u_ring_stop.write && access_addr == 3) begin
                protocol_clears = protocol_clears + m_protocol;
                m_protocol = 1'b0;
            end

            if (accept) begin
                if (m_empty) begin
                    m_batch_first[m_closed] = next_beat / 40;
                end
                if ((est_sop && m_beat != 0) || (est_last && m_beat != 39)) begin
                    m_protocol = 1'b1;
                    targeted = 3;
                end
                close = m_beat == 39 && (est_last || m_record == 15);
                if (close) begin
                    m_queue_region[m_queued] = m_region;
                    m_queue_count[m_queued] = m_record + 1;
                    m_queued = m_queued + 1;
                    m_holds = 1'b0;
                    m_lane = (m_lane + 1) % 4;
                    m_closed = m_closed + 1;
                    if (m_record < 15) begin
                        seen_partial = seen_partial + 1;
                    end
                end
                if (close) begin
                    targeted = 0;
                end else if (m_beat == 39 && m_records_in % 5 == 0) begin
                    targeted = 1;
                end
                if (m_beat == 39) begin
                    expected[expected_tail % 1024] = next_beat / 40;
                    expected_tail = expected_tail + 1;
                    m_records_in = m_records_in + 1;
                    m_record = m_record + 1;
                    m_beat = 0;
                end else begin
                    m_beat = m_beat + 1;
                end
                m_empty = 1'b0;
                next_beat = next_beat + 1;
            end

            if (take) begin
                m_holds = 1'b1;
                m_region = take_region;
                m_free[take_region] = 1'b0;
                m_empty = 1'b1;
                m_beat = 0;
                m_record = 0;
            end

            m_ready = m_holds && (!m_empty || lane_enabled[m_lane]);
            m_enabled_seen = lane_enabled;

            if (fire) begin
                m_start = 4'd1 << m_pointer;
                lane_base[32 * m_pointer +: 32] = m_batch_first[m_started];
                m_started = m_started + 1;
                m_pointer = (m_pointer + 1) % 4;
                m_last_fire = cycle + 1;
                m_starts = m_starts + 1;
            end else begin
                m_start = 4'd0;
            end


            // collector
            push = (lane_res_valid & c_ready) != 4'd0;
            pop = c_used > 0 && dm_ready;
            incoming = {lane_res_flags[4 * c_served +: 4], lane_res_exp[8 * c_served +: 8], lane_res_data[128 * c_served +: 128]};
            if (pop) begin
                check(c_queue[0] === lane_result(expected[expected_head % 1024]), "result order and content");
                expected_head = expected_head + 1;
                results_checked = results_checked + 1;
                c_queue[0] = c_queue[1];
                c_used = c_used - 1;
                c_sent = c_sent + 1;
            end
            if (push) begin
                c_queue[c_used] = incoming;
                c_used = c_used + 1;
                if (lane_res_last[c_served]) begin
                    c_served = (c_served + 1) % 4;
                end
            end
            c_ready = c_used <= 1 ? (4'd1 << c_served) : 4'd0;
        end

        // end of run
        if (next_beat == total_beats && expected_head == expected_tail && (!m_holds || m_empty) && c_used == 0 && done_cycle < 0) begin
            done_cycle = cycle;
        end
        if ((done_cycle >= 0 && cycle == done_cycle + 20) || cycle == WATCHDOG) begin
            finish_run;
        end
    end

    task finish_run;
        integer lane_errors;
        integer lane_reads;
        begin
            lane_errors = g_lane[0].u_lane.errors + g_lane[1].u_lane.errors + g_lane[2].u_lane.errors + g_lane[3].u_lane.errors;
            lane_reads = g_lane[0].u_lane.reads + g_lane[1].u_lane.reads + g_lane[2].u_lane.reads + g_lane[3].u_lane.reads;
            $display("records %0d, results checked %0d, cycles %0d", total_records, results_checked, cycle);
            $display("bank reads %0d, held writes %0d, lane errors %0d, register checks %0d", lane_reads, held_writes, lane_errors, register_checks);
            $display("cycles waiting for a region %0d, for an enable %0d, partial batches %0d, two batches queued %0d", seen_region_wait, seen_enable_wait, seen_partial, seen_two_queued);
            $display("PROTOCOL reads %0d, clears %0d, resets in traffic %0d", protocol_reads, protocol_clears, resets_seen);
            check(cycle < WATCHDOG, "watchdog");
            check(reset_run ? resets_seen == 2 && results_checked > 100 : results_checked == total_records, "all results sent");
            check(lane_errors == 0, "lane read data");
            check(held_writes > 0, "write met a read");
            check(seen_region_wait > 0, "writer waited for a region");
            check(seen_enable_wait > 0, "writer waited for an enable");
            check(seen_partial > 0, "partial batch");
            check(register_checks > 20, "register reads");
            check(protocol_reads > 0 && protocol_clears > 0, "PROTOCOL read and cleared");
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d errors", errors);
            end
            $finish;
        end
    endtask

endmodule
