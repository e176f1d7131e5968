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
    wire [1:0] used_stay = used + {1'b0, push};
    wire [1:0] used_pop = used_stay - 2'd1;
    wire [1:0] used_next = pop ? used_pop : used_stay;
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
    // both outcomes of the pop are formed first and dm_ready selects last, because it
    // arrives late from the demapper and would otherwise fan out through the count
    wire         showing_stay = ~core_rst & ~rst & (used_stay != 2'd0);
    wire         showing_pop = ~core_rst & ~rst & (used_pop != 2'd0);
    wire [139:0] head_stay = ~showing_stay ? 140'd0 : (push & (used == 2'd0)) ? incoming : head;
    wire [139:0] head_pop = ~showing_pop ? 140'd0 : (push & ~used[1]) ? incoming : tail;

    always @(posedge clk) begin
        dm_valid <= pop ? showing_pop : showing_stay;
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
        head <= pop ? head_pop : head_stay;
        if (push) begin
            tail <= incoming;
        end
    end

    assign dm_data = head[127:0];
    assign dm_exp = head[135:128];
    assign dm_flags = head[139:136];

endmodule
