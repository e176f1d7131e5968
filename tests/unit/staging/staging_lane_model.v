module staging_lane_model (
    input              clk,
    input              rst,
    input              enabled,
    input              start,
    input      [4:0]   start_count,
    input      [31:0]  start_base,
    output             lane_ready,
    output             rd_valid,
    output     [3:0]   rd_bank,
    output     [3:0]   rd_record,
    output     [1:0]   rd_word,
    input      [63:0]  rd_data,
    output             res_valid,
    output             res_last,
    output     [127:0] res_data,
    output     [7:0]   res_exp,
    output     [3:0]   res_flags,
    input              res_ready
);

    `include "staging_data.vh"

    localparam integer BATCH = 5584;

    integer now;
    integer errors;
    integer reads;
    integer batches;
    reg     running;
    integer cycle;
    integer count;
    integer base;
    reg     enabled_q;

    // read schedule of the batch cycle
    reg     request;
    integer request_bank;
    integer request_index;
    integer offset;

    always @(*) begin
        request = 1'b0;
        request_bank = 0;
        request_index = 0;
        offset = 0;
        if (running && cycle < 192) begin
            request = cycle % 4 == 0;
            request_index = cycle / 4;
        end else if (running && cycle < 192 + 15 * 320) begin
            offset = (cycle - 192) % 320 - 112;
            request = offset >= 0 && offset < 192 && offset % 4 == 0;
            request_bank = (cycle - 192) / 320 + 1;
            request_index = offset / 4;
        end
    end

    assign rd_valid = request;
    assign rd_bank = request_bank[3:0];
    assign rd_record = request_index / 3;
    assign rd_word = request_index % 3;

    // returned words, three cycles after the request
    reg        returning [1:3];
    integer    return_bank [1:3];
    integer    return_index [1:3];
    reg [63:0] first_word [0:15];
    reg [63:0] exp_word [0:15];
    reg [63:0] last_word [0:15];

    // results, in order, with the cycle from which each may be shown
    reg [139:0] fifo_data [0:63];
    reg         fifo_last [0:63];
    integer     fifo_ready_at [0:63];
    integer     head;
    integer     tail;
    integer     pending;
    integer     last_take;
    integer     record;
    integer     show_at;

    always @(*) begin
        show_at = fifo_ready_at[head % 64];
        if (last_take + 3 > show_at) begin
            show_at = last_take + 3;
        end
    end

    assign res_valid = head != tail && now >= show_at;
    assign res_last = fifo_last[head % 64];
    assign res_data = fifo_data[head % 64][127:0];
    assign res_exp = fifo_data[head % 64][135:128];
    assign res_flags = fifo_data[head % 64][139:136];
    assign lane_ready = enabled_q && !running && pending <= 1;

    initial begin
        now = 0;
        errors = 0;
        reads = 0;
        batches = 0;
        head = 0;
        tail = 0;
        pending = 0;
        last_take = -10;
    end

    always @(posedge clk) begin
        now <= now + 1;
        enabled_q <= enabled;

        if (returning[3]) begin
            record = return_index[3] / 3;
            reads = reads + 1;
            if (record < count && rd_data !== bank_word(base + record, return_bank[3], return_index[3] % 3)) begin
                errors = errors + 1;
                $display("LANE ERROR cycle %0d bank %0d record %0d word %0d: %h, expected %h", now, return_bank[3], base + record, return_index[3] % 3, rd_data, bank_word(base + record, return_bank[3], return_index[3] % 3));
            end
            if (return_bank[3] == 0 && return_index[3] % 3 == 0) begin
                first_word[record] = rd_data;
            end
            if (return_bank[3] == 0 && return_index[3] % 3 == 2) begin
                exp_word[record] = rd_data;
            end
            if (return_bank[3] == 15 && return_index[3] % 3 == 2) begin
                last_word[record] = rd_data;
            end
        end
        returning[3] <= returning[2];
        return_bank[3] <= return_bank[2];
        return_index[3] <= return_index[2];
        returning[2] <= returning[1];
        return_bank[2] <= return_bank[1];
        return_index[2] <= return_index[1];
        returning[1] <= request;
        return_bank[1] <= request_bank;
        return_index[1] <= request_index;

        if (rst) begin
            running <= 1'b0;
            head <= 0;
            tail <= 0;
            pending <= 0;
            last_take <= -10;
            returning[1] <= 1'b0;
            returning[2] <= 1'b0;
            returning[3] <= 1'b0;
        end else begin
            if (res_valid && res_ready) begin
                head <= head + 1;
                last_take <= now;
            end

            if (start) begin
                if (running) begin
                    errors = errors + 1;
                    $display("LANE ERROR cycle %0d: start while running", now);
                end
                running <= 1'b1;
                cycle <= 0;
                count <= start_count;
                base <= start_base;
            end else if (running) begin
                cycle <= cycle + 1;
                if (cycle == BATCH - 1) begin
                    running <= 1'b0;
                    batches = batches + 1;
                    for (record = 0; record < count; record = record + 1) begin
                        fifo_data[(tail + record) % 64] <= {first_word[record][51:48], exp_word[record][39:32], first_word[record], last_word[record][31:0], 16'd0, first_word[record][63:48]};
                        fifo_last[(tail + record) % 64] <= record == count - 1;
                        fifo_ready_at[(tail + record) % 64] <= now + 4;
                    end
                    tail <= tail + count;
                end
            end

            pending <= pending + ((running && !start && cycle == BATCH - 1) ? 1 : 0) - ((res_valid && res_ready && res_last) ? 1 : 0);
        end
    end

endmodule
