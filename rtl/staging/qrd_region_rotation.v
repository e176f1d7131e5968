module qrd_region_rotation (
    input             clk,
    input             rst,
    input             writer_idle,
    output            take,
    output reg [2:0]  take_region,
    input             close,
    input      [2:0]  close_region,
    input      [4:0]  close_count,
    input      [3:0]  start,
    output            batch_ready,
    output     [4:0]  batch_count,
    output reg [4:0]  free,
    output reg [11:0] active_region
);

    // complete batches in batch order, head at entry 0
    reg [2:0] queue_region [0:4];
    reg [4:0] queue_count [0:4];
    reg [2:0] queue_used;
    reg [3:0] active_valid;

    wire queue_nonempty = queue_used != 3'd0;
    wire pop = |start;

    assign batch_ready = queue_nonempty | close;
    assign batch_count = queue_nonempty ? queue_count[0] : close_count;

    // lowest free region
    always @(*) begin
        casez (free)
            5'b????1: take_region = 3'd0;
            5'b???10: take_region = 3'd1;
            5'b??100: take_region = 3'd2;
            5'b?1000: take_region = 3'd3;
            default: take_region = 3'd4;
        endcase
    end

    assign take = writer_idle & (free != 5'd0);

    // release of the region that the starting lane held
    reg [1:0] start_lane;
    reg [2:0] release_region;
    reg       release_valid;

    always @(*) begin
        case (start)
            4'b0010: start_lane = 2'd1;
            4'b0100: start_lane = 2'd2;
            4'b1000: start_lane = 2'd3;
            default: start_lane = 2'd0;
        endcase
        release_region = active_region[3 * start_lane +: 3];
        release_valid = pop & active_valid[start_lane];
    end

    wire [4:0] take_mask = take ? (5'd1 << take_region) : 5'd0;
    wire [4:0] release_mask = release_valid ? (5'd1 << release_region) : 5'd0;

    always @(posedge clk) begin
        if (rst) begin
            free <= 5'b11111;
            active_valid <= 4'd0;
            queue_used <= 3'd0;
        end else begin
            free <= (free & ~take_mask) | release_mask;
            active_valid <= active_valid | start;
            queue_used <= queue_used + {2'd0, close} - {2'd0, pop};
        end
    end

    // one fixed field a lane, because a variable part-select reads back from
    // Yosys with a negative base that simulators drop
    always @(posedge clk) begin
        if (pop & (start_lane == 2'd0)) begin
            active_region[2:0] <= queue_region[0];
        end
        if (pop & (start_lane == 2'd1)) begin
            active_region[5:3] <= queue_region[0];
        end
        if (pop & (start_lane == 2'd2)) begin
            active_region[8:6] <= queue_region[0];
        end
        if (pop & (start_lane == 2'd3)) begin
            active_region[11:9] <= queue_region[0];
        end
    end

    wire [2:0] push_slot = queue_used - {2'd0, pop};

    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (close & (push_slot == entry[2:0])) begin
                queue_region[entry] <= close_region;
                queue_count[entry] <= close_count;
            end else if (pop) begin
                queue_region[entry] <= queue_region[entry + 1];
                queue_count[entry] <= queue_count[entry + 1];
            end
        end

        if (close & (push_slot == 3'd4)) begin
            queue_region[4] <= close_region;
            queue_count[4] <= close_count;
        end
    end

endmodule
