module qrd_bank_crossbar (
    input               clk,
    input               rst,
    input      [3:0]    lane_rd_valid,
    input      [15:0]   lane_rd_bank,
    input      [15:0]   lane_rd_record,
    input      [7:0]    lane_rd_word,
    input      [11:0]   active_region,
    output reg [255:0]  lane_rd_data,
    output     [15:0]   bank_read,
    output     [127:0]  bank_read_addr,
    input      [1023:0] bank_read_data
);

    // request register, one bank select per lane and bank
    reg [63:0] request;
    reg [31:0] request_addr;
    reg [63:0] returning;

    genvar lane;
    genvar bank;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_request
            reg [7:0] region_base;

            always @(*) begin
                case (active_region[3 * lane +: 3])
                    3'd1: region_base = 8'd48;
                    3'd2: region_base = 8'd96;
                    3'd3: region_base = 8'd144;
                    3'd4: region_base = 8'd192;
                    default: region_base = 8'd0;
                endcase
            end

            always @(posedge clk) begin
                request_addr[8 * lane +: 8] <= region_base + 8'd3 * lane_rd_record[4 * lane +: 4] + {6'd0, lane_rd_word[2 * lane +: 2]};
            end

            for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
                always @(posedge clk) begin
                    if (rst) begin
                        request[16 * lane + bank] <= 1'b0;
                    end else begin
                        request[16 * lane + bank] <= lane_rd_valid[lane] & (lane_rd_bank[4 * lane +: 4] == bank);
                    end
                end
            end
        end
    endgenerate

    // bank side
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank_side
            wire [3:0] hit = {request[48 + bank], request[32 + bank], request[16 + bank], request[bank]};

            assign bank_read[bank] = |hit;
            assign bank_read_addr[8 * bank +: 8] = ({8{hit[0]}} & request_addr[7:0]) | ({8{hit[1]}} & request_addr[15:8]) | ({8{hit[2]}} & request_addr[23:16]) | ({8{hit[3]}} & request_addr[31:24]);
        end
    endgenerate

    // return to the lanes
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_return
            reg [63:0] selected;

            always @(*) begin : select
                integer source;
                selected = 64'd0;
                for (source = 0; source < 16; source = source + 1) begin
                    selected = selected | ({64{returning[16 * lane + source]}} & bank_read_data[64 * source +: 64]);
                end
            end

            always @(posedge clk) begin
                lane_rd_data[64 * lane +: 64] <= selected;
            end
        end
    endgenerate

    always @(posedge clk) begin
        returning <= request;
    end

endmodule
