`timescale 1ps/1ps

module tb_lane;

    localparam L = 5584;
    localparam BATCHES = 4;
    localparam STARTS = 6;
    localparam RESET_AT = 3000;
    localparam MAX_CYCLES = 80000;
    localparam HOLD_RESULTS = 100;
    localparam LANE_STOP = 3'd2;

    // clk edge n at 625 + 1250 n ps, ring_clk edge m at 3300 + 10000 m ps
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    initial begin
        #625;
        forever begin
            clk = 1'b1;
            #625;
            clk = 1'b0;
            #625;
        end
    end

    initial begin
        #3300;
        forever begin
            ring_clk = 1'b1;
            #5000;
            ring_clk = 1'b0;
            #5000;
        end
    end

    reg          core_rst = 1'b1;
    reg          ring_rst = 1'b1;
    reg          start = 1'b0;
    reg  [4:0]   start_count = 5'd0;
    reg  [63:0]  rd_data = 64'd0;
    reg          res_ready = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg          ring_in_sop = 1'b0;
    reg  [15:0]  ring_in_data = 16'd0;
    wire         lane_ready;
    wire         lane_enabled;
    wire         rd_valid;
    wire [3:0]   rd_bank;
    wire [3:0]   rd_record;
    wire [1:0]   rd_word;
    wire         res_valid;
    wire         res_last;
    wire [127:0] res_data;
    wire [7:0]   res_exp;
    wire [3:0]   res_flags;
    wire         ring_out_valid;
    wire         ring_out_sop;
    wire [15:0]  ring_out_data;
    wire [1:0]   scan_out;

    qrd_lane dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_rst       (core_rst),
        .ring_rst       (ring_rst),
        .ring_id        (LANE_STOP),
        .start          (start),
        .start_count    (start_count),
        .lane_ready     (lane_ready),
        .lane_enabled   (lane_enabled),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_record      (rd_record),
        .rd_word        (rd_word),
        .rd_data        (rd_data),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_data       (res_data),
        .res_exp        (res_exp),
        .res_flags      (res_flags),
        .res_ready      (res_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (2'b00),
        .scan_out       (scan_out)
    );

    // case files
    reg [31:0]  seeds [0:255];
    reg [63:0]  banks [0:BATCHES*768-1];
    reg [139:0] expected [0:BATCHES*16-1];
    reg [7:0]   counts [0:BATCHES-1];
    reg [1023:0] case_dir;

    integer errors = 0;
    integer checks = 0;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "build/lane/unit/case";
        end
        $readmemh({case_dir, "/seeds.hex"}, seeds);
        $readmemh({case_dir, "/banks.hex"}, banks);
        $readmemh({case_dir, "/expect.hex"}, expected);
        $readmemh({case_dir, "/counts.hex"}, counts);
    end

    // edge n ends cycle n-1
    integer edge_count = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // batches as started, and the results taken from each
    integer started = 0;
    integer batch_start [0:STARTS-1];
    integer taken [0:STARTS-1];
    integer count [0:STARTS-1];
    integer data [0:STARTS-1];
    reg     abandoned [0:STARTS-1];
    integer head = 0;
    integer next_show = 0;
    reg     reset_released = 1'b0;

    // register ring host
    reg [15:0] response [0:2];

    task ring_access;
        input        write;
        input [10:0] address;
        input [31:0] wdata;
        input        expect_error;
        input        check_data;
        input [31:0] expect_data;
        integer      i;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_sop = 1'b1;
            ring_in_data = {1'b0, write, LANE_STOP, address};
            @(negedge ring_clk);
            ring_in_sop = 1'b0;
            ring_in_data = wdata[15:0];
            @(negedge ring_clk);
            ring_in_data = wdata[31:16];
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 16'd0;
            i = 0;
            while (i < 3) begin
                @(posedge ring_clk);
                if (ring_out_valid & (ring_out_sop | i != 0)) begin
                    response[i] = ring_out_data;
                    i = i + 1;
                end
            end
            checks = checks + 1;
            if (response[0] !== {1'b1, expect_error, LANE_STOP, address} |
                (check_data & {response[2], response[1]} !== expect_data)) begin
                errors = errors + 1;
                $display("MISMATCH ring address %h: response %h %h %h", address,
                         response[0], response[2], response[1]);
            end
        end
    endtask

    reg host_done = 1'b0;
    reg host_finished = 1'b0;
    reg results_done = 1'b0;
    reg second_round = 1'b0;
    integer seed;

    initial begin
        #100000;
        @(negedge clk);
        core_rst = 1'b0;
        @(negedge ring_clk);
        ring_rst = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_access(1, 11'h002, 32'd0, 0, 0, 0);
        for (seed = 0; seed < 256; seed = seed + 1) begin
            ring_access(1, 11'h003, seeds[seed], 0, 0, 0);
        end
        ring_access(0, 11'h002, 32'd0, 0, 1, 32'd0);
        ring_access(0, 11'h001, 32'd0, 0, 1, 32'd0);
        ring_access(0, 11'h003, 32'd0, 1, 0, 0);
        ring_access(1, 11'h001, 32'd5, 1, 0, 0);
        ring_access(0, 11'h010, 32'd0, 1, 0, 0);
        ring_access(1, 11'h000, 32'd1, 0, 0, 0);
        ring_access(0, 11'h001, 32'd0, 0, 1, 32'd1);
        // a seed write to an enabled lane is refused and leaves a sticky error
        ring_access(1, 11'h003, 32'hdeadbeef, 1, 0, 0);
        ring_access(0, 11'h004, 32'd0, 0, 1, 32'd1);
        ring_access(1, 11'h004, 32'd1, 0, 0, 0);
        ring_access(0, 11'h004, 32'd0, 0, 1, 32'd0);
        ring_access(0, 11'h002, 32'd0, 0, 1, 32'd0);
        host_done = 1'b1;

        // batches counted, then the lane goes idle once disabled
        wait (results_done);
        ring_access(0, 11'h001, 32'd0, 0, 1, {16'd4, 16'd1});
        ring_access(1, 11'h000, 32'd0, 0, 0, 0);
        ring_access(0, 11'h001, 32'd0, 0, 1, {16'd4, 16'd0});
        ring_access(1, 11'h002, 32'd0, 0, 0, 0);
        ring_access(1, 11'h003, seeds[0], 0, 0, 0);
        ring_access(0, 11'h002, 32'd0, 0, 1, 32'd1);

        // the seed table survives a core reset in mid-batch
        ring_access(1, 11'h000, 32'd1, 0, 0, 0);
        second_round = 1'b1;
        wait (reset_released);
        repeat (10) @(negedge ring_clk);
        ring_access(0, 11'h001, 32'd0, 0, 1, 32'd0);
        ring_access(1, 11'h000, 32'd1, 0, 0, 0);
        wait (head == STARTS);
        ring_access(0, 11'h001, 32'd0, 0, 1, {16'd1, 16'd1});
        host_finished = 1'b1;
    end

    // scheduler: start the next batch whenever the lane is ready
    always @(negedge clk) begin
        start = 1'b0;
        if (host_done & lane_ready & (started < BATCHES | (second_round & started < STARTS))) begin
            data[started] = started < BATCHES ? started : started == BATCHES ? 2 : 0;
            count[started] = counts[data[started]];
            start = 1'b1;
            start_count = count[started][4:0];
            $display("batch %0d of %0d records starts at edge %0d", started, count[started], edge_count);
            batch_start[started] = edge_count;
            taken[started] = 0;
            abandoned[started] = 1'b0;
            started = started + 1;
        end
    end

    // a core reset in the middle of the fifth batch
    initial begin
        wait (started == BATCHES + 1);
        wait (edge_count == batch_start[BATCHES] + RESET_AT);
        @(negedge clk);
        core_rst = 1'b1;
        repeat (3) @(negedge clk);
        core_rst = 1'b0;
        reset_released = 1'b1;
    end

    // results are held back until the second batch is done, so that both factor buffers fill
    reg [31:0] lfsr = 32'h1234_5678;

    always @(negedge clk) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        res_ready = started >= 2 && edge_count > batch_start[1] + L + HOLD_RESULTS && lfsr[0];
    end

    // bank reads: request in cycle c, data in cycle c+3
    reg        pipe_valid [1:3];
    reg [63:0] pipe_data [1:3];

    function integer expected_read;
        input integer c;
        integer i;
        begin
            expected_read = -1;
            if (c >= 0 & c < 192 & c % 4 == 0) begin
                expected_read = c / 4;
            end
            for (i = 0; i < 15; i = i + 1) begin
                if (c >= 304 + 320 * i & c <= 492 + 320 * i & (c - 304 - 320 * i) % 4 == 0) begin
                    expected_read = 48 * (i + 1) + (c - 304 - 320 * i) / 4;
                end
            end
        end
    endfunction

    integer cycle;
    integer running_batch;
    integer read_index;
    integer bank;
    integer held;
    integer b;
    reg     expect_ready;
    reg     expect_valid;
    reg     enabled_before = 1'b0;
    reg     checking = 1'b0;
    reg     reset_seen1 = 1'b1;
    reg     reset_seen2 = 1'b1;
    reg     in_reset;

    always @(posedge clk) begin
        // values sampled here belong to the cycle that this edge ends
        cycle = edge_count - 1;

        // outputs are cleared in every cycle after an edge at which the partition's reset register is high
        in_reset = reset_seen2;
        reset_seen1 <= core_rst;
        reset_seen2 <= reset_seen1;
        if (in_reset) begin
            for (b = 0; b < started; b = b + 1) begin
                abandoned[b] = 1'b1;
                taken[b] = count[b];
            end
            next_show = 0;
        end

        running_batch = -1;
        for (b = 0; b < started; b = b + 1) begin
            if (!abandoned[b] & batch_start[b] <= cycle & cycle <= batch_start[b] + L - 1) begin
                running_batch = b;
            end
        end

        // reads
        read_index = running_batch < 0 ? -1 : expected_read(cycle - batch_start[running_batch]);
        pipe_valid[3] <= pipe_valid[2];
        pipe_data[3] <= pipe_data[2];
        pipe_valid[2] <= pipe_valid[1];
        pipe_data[2] <= pipe_data[1];
        pipe_valid[1] <= rd_valid;
        if (checking) begin
            checks = checks + 1;
            if (rd_valid !== (read_index >= 0)) begin
                errors = errors + 1;
                $display("MISMATCH cycle %0d: rd_valid %b", cycle, rd_valid);
            end else if (rd_valid & (rd_bank !== read_index / 48 | rd_record !== (read_index % 48) / 3 |
                                     rd_word !== read_index % 3)) begin
                errors = errors + 1;
                $display("MISMATCH cycle %0d: read %0d %0d %0d", cycle, rd_bank, rd_record, rd_word);
            end
        end
        bank = data[running_batch < 0 ? 0 : running_batch] * 768 + rd_bank * 48 + rd_record * 3 + rd_word;
        pipe_data[1] <= running_batch < 0 ? 64'd0 : banks[bank];

        // lane_ready
        held = 0;
        for (b = 0; b < started; b = b + 1) begin
            if (batch_start[b] + L <= cycle & taken[b] < count[b]) begin
                held = held + 1;
            end
        end
        expect_ready = !in_reset & enabled_before & running_batch < 0 & held <= 1;
        if (checking) begin
            checks = checks + 1;
            if (lane_ready !== expect_ready) begin
                errors = errors + 1;
                $display("MISMATCH cycle %0d: lane_ready %b", cycle, lane_ready);
            end
        end
        enabled_before = lane_enabled;

        // results
        while (head < started && taken[head] == count[head]) begin
            head = head + 1;
        end
        expect_valid = head < started && batch_start[head] + L + 3 <= cycle && next_show <= cycle;
        if (checking) begin
            checks = checks + 1;
            if (res_valid !== expect_valid) begin
                errors = errors + 1;
                $display("MISMATCH cycle %0d: res_valid %b", cycle, res_valid);
            end else if (res_valid & ({res_flags, res_exp, res_data} !== expected[data[head] * 16 + taken[head]] |
                                      res_last !== (taken[head] == count[head] - 1))) begin
                errors = errors + 1;
                $display("MISMATCH cycle %0d: batch %0d result %0d: %h %h %h last %b, expected %h",
                         cycle, head, taken[head], res_flags, res_exp, res_data, res_last,
                         expected[data[head] * 16 + taken[head]]);
            end
        end
        if (res_valid & res_ready & expect_valid) begin
            taken[head] = taken[head] + 1;
            next_show = cycle + 3;
        end

        if (edge_count == 40) begin
            checking <= 1'b1;
        end
        if (head == BATCHES) begin
            results_done <= 1'b1;
        end
        if (host_finished) begin
            $display("checks %0d errors %0d", checks, errors);
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL");
            end
            $finish;
        end
        if (edge_count == MAX_CYCLES) begin
            $display("MISMATCH timeout with %0d batches started", started);
            $display("BENCH FAIL");
            $finish;
        end
    end

    always @(negedge clk) begin
        rd_data = pipe_valid[3] ? pipe_data[3] : {lfsr, ~lfsr};
    end

endmodule
