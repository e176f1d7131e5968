module qrd_lane_schedule (
    input            clk,
    input            rst,
    input            start,
    input      [4:0] start_count,
    output reg       running,
    output reg [1:0] phase,
    output reg [3:0] row,
    output reg [4:0] pass,
    output reg [3:0] slot,
    output reg [4:0] count,
    output           last_cycle,
    output reg       rd_valid,
    output reg [3:0] rd_bank,
    output reg [3:0] rd_record,
    output reg [1:0] rd_word,
    output reg       land_valid,
    output reg       land_bank0,
    output reg [3:0] land_record,
    output reg [1:0] land_word
);

    localparam PRELOAD = 2'd0;
    localparam QR      = 2'd1;
    localparam BACKSUB = 2'd2;
    localparam DRAIN   = 2'd3;

    wire pass_end = slot == 4'd15;
    wire phase_end = pass_end & ((phase == PRELOAD & pass == 5'd11) |
                                 (phase == QR & pass == 5'd19 & row == 4'd15) |
                                 (phase == BACKSUB & pass == 5'd15) |
                                 (phase == DRAIN));
    wire row_end = pass_end & phase == QR & pass == 5'd19;

    assign last_cycle = running & phase == DRAIN & pass_end;

    // batch, row, pass and slot counters
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (last_cycle) begin
            running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            count <= start_count;
            phase <= PRELOAD;
            row <= 4'd0;
            pass <= 5'd0;
            slot <= 4'd0;
        end else if (running) begin
            slot <= slot + 4'd1;
            if (phase_end) begin
                phase <= phase + 2'd1;
                pass <= 5'd0;
            end else if (row_end) begin
                row <= row + 4'd1;
                pass <= 5'd0;
            end else if (pass_end) begin
                pass <= pass + 5'd1;
            end
        end
    end

    // bank reads, four cycles apart
    // a row burst is armed at row offset 111, one cycle ahead, because rd_* are registered
    reg  [5:0] reads_left;
    reg  [1:0] read_gap;
    wire       row_burst = running & phase == QR & row != 4'd15 & pass == 5'd6 & pass_end;
    wire       next_read = reads_left != 6'd0 & read_gap == 2'd3;

    always @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
            reads_left <= 6'd0;
        end else if (start | row_burst) begin
            rd_valid <= 1'b1;
            reads_left <= 6'd47;
        end else begin
            rd_valid <= next_read;
            if (next_read) begin
                reads_left <= reads_left - 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start | row_burst) begin
            read_gap <= 2'd0;
            rd_bank <= start ? 4'd0 : row + 4'd1;
            rd_record <= 4'd0;
            rd_word <= 2'd0;
        end else begin
            read_gap <= read_gap + 2'd1;
            if (next_read) begin
                rd_word <= rd_word == 2'd2 ? 2'd0 : rd_word + 2'd1;
                if (rd_word == 2'd2) begin
                    rd_record <= rd_record + 4'd1;
                end
            end
        end
    end

    // read data lands three cycles after the request
    reg       delay1_valid;
    reg       delay2_valid;
    reg       delay1_bank0;
    reg       delay2_bank0;
    reg [3:0] delay1_record;
    reg [3:0] delay2_record;
    reg [1:0] delay1_word;
    reg [1:0] delay2_word;

    always @(posedge clk) begin
        if (rst) begin
            delay1_valid <= 1'b0;
            delay2_valid <= 1'b0;
            land_valid <= 1'b0;
        end else begin
            delay1_valid <= rd_valid;
            delay2_valid <= delay1_valid;
            land_valid <= delay2_valid;
        end
    end

    always @(posedge clk) begin
        delay1_bank0 <= rd_bank == 4'd0;
        delay1_record <= rd_record;
        delay1_word <= rd_word;
        delay2_bank0 <= delay1_bank0;
        delay2_record <= delay1_record;
        delay2_word <= delay1_word;
        land_bank0 <= delay2_bank0;
        land_record <= delay2_record;
        land_word <= delay2_word;
    end

endmodule
