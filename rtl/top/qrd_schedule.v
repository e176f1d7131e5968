module qrd_schedule (
    input             clk,
    input             rst,
    input             batch_ready,
    input      [3:0]  lane_ready,
    output reg [3:0]  start,
    output reg [31:0] starts
);

    // a quarter of the 5,584-cycle batch keeps the lanes four rows apart
    localparam [10:0] SPACING = 11'd1396;

    reg [1:0]  pointer;
    reg [10:0] wait_count;

    wire fire = batch_ready & lane_ready[pointer] & (wait_count == 11'd0);

    always @(posedge clk) begin
        if (rst) begin
            pointer <= 2'd0;
            wait_count <= 11'd0;
            start <= 4'd0;
            starts <= 32'd0;
        end else begin
            pointer <= pointer + {1'b0, fire};
            start <= fire ? (4'd1 << pointer) : 4'd0;
            starts <= starts + {31'd0, fire};
            if (fire) begin
                wait_count <= SPACING - 11'd1;
            end else if (wait_count != 11'd0) begin
                wait_count <= wait_count - 11'd1;
            end
        end
    end

endmodule
