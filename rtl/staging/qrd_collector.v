module qrd_collector (
    input              clk,
    input              rst,
    input              core_rst,
    input      [3:0]   lane_res_valid,
    input      [3:0]   lane_res_last,
    input      [511:0] lane_res_data,
    input      [31:0]  lane_res_exp,
    input      [15:0]  lane_res_flags,
    output reg [3:0]   lane_res_ready,
    output reg         dm_valid,
    input              dm_ready,
    output     [127:0] dm_data,
    output     [7:0]   dm_exp,
    output     [3:0]   dm_flags,
    output             sent
);

    reg [3:0]   serving;
    reg [1:0]   used;
    reg [139:0] head;
    reg [139:0] tail;
    reg [139:0] incoming;

    wire       push = |(lane_res_valid & lane_res_ready);
    wire       pop = dm_valid & dm_ready;
    wire [1:0] used_next = used + {1'b0, push} - {1'b0, pop};
    wire [3:0] serving_next = (push & |(lane_res_last & serving)) ? {serving[2:0], serving[3]} : serving;

    integer lane;

    always @(*) begin
        incoming = 140'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            incoming = incoming | ({140{serving[lane]}} & {lane_res_flags[4 * lane +: 4], lane_res_exp[8 * lane +: 8], lane_res_data[128 * lane +: 128]});
        end
    end

    assign sent = pop;

    // dm_valid and the head also carry the port copy of the partition reset
    // register. The head is cleared whenever dm_valid falls, so the result
    // fields leave straight from flops and read as zero while dm_valid is low.
    wire showing = ~core_rst & ~rst & (used_next != 2'd0);

    always @(posedge clk) begin
        dm_valid <= showing;
        if (rst) begin
            serving <= 4'd1;
            used <= 2'd0;
            lane_res_ready <= 4'd0;
        end else begin
            serving <= serving_next;
            used <= used_next;
            lane_res_ready <= used_next[1] ? 4'd0 : serving_next;
        end
    end

    always @(posedge clk) begin
        if (~showing) begin
            head <= 140'd0;
        end else if (push & ((used == 2'd0) | ((used == 2'd1) & pop))) begin
            head <= incoming;
        end else if (pop) begin
            head <= tail;
        end
        if (push) begin
            tail <= incoming;
        end
    end

    assign dm_data = head[127:0];
    assign dm_exp = head[135:128];
    assign dm_flags = head[139:136];

endmodule
