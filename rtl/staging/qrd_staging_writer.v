module qrd_staging_writer (
    input             clk,
    input             rst,
    input             core_rst,
    input             est_valid,
    output            est_ready,
    input      [63:0] est_data,
    input             est_sop,
    input             est_last,
    input      [7:0]  est_exp,
    input      [3:0]  lane_enabled,
    input             take,
    input      [2:0]  take_region,
    output            idle,
    output            waiting_enable,
    output            close,
    output reg [2:0]  fill_region,
    output     [4:0]  close_count,
    output            record_done,
    output            protocol_error,
    output reg [15:0] write_mask,
    output reg [7:0]  write_addr,
    output     [63:0] write_even,
    output     [63:0] write_odd
);

    // input capture
    // The est_* pins feed these flops directly because the estimator leaves
    // little of the cycle. A beat is decoded in the cycle after it was
    // accepted, so the state below runs one edge behind the port.
    reg        in_valid;
    reg        in_sop;
    reg        in_last;
    reg [7:0]  in_exp;
    reg [63:0] in_data;
    reg        in_ready;

    always @(posedge clk) begin
        in_valid <= est_valid;
        in_sop <= est_sop;
        in_last <= est_last;
        in_exp <= est_exp;
        in_data <= est_data;
        in_ready <= est_ready;
    end

    // beat position
    reg        holds;
    reg        empty;
    reg [5:0]  position;
    reg        last_beat;
    reg [3:0]  record;
    reg        last_record;
    reg [1:0]  lane;
    reg        lane_on;
    reg [7:0]  row_addr;
    reg [7:0]  record_exp;

    wire beat = in_valid & in_ready;
    wire holds_now = holds & ~close;
    wire empty_now = empty & ~beat;

    assign close = beat & last_beat & (in_last | last_record);
    assign close_count = {1'b0, record} + 5'd1;
    assign record_done = beat & last_beat;
    assign protocol_error = beat & ((in_sop & (position != 6'd0)) | (in_last & ~last_beat));
    assign idle = ~holds_now;
    assign waiting_enable = holds_now & empty_now & ~lane_on;

    // next state
    wire       holds_next = ~rst & (take | holds_now);
    wire       empty_next = take | (empty & ~beat);
    wire       last_beat_next = ~take & (beat ? (position == 6'd38) : last_beat);
    wire       last_record_next = ~take & ((beat & last_beat) ? (record == 4'd14) : last_record);
    wire [1:0] lane_next = rst ? 2'd0 : lane + {1'b0, close};
    wire       lane_on_next = lane_enabled[lane_next];

    // est_ready register
    // The flags are est_ready_q for no beat, for a beat short of beat 39, and
    // for beat 39 of a record that does not fill the batch. est_valid and
    // est_last arrive late in the cycle, so they only select among them.
    wire ready_idle = holds_next & (~empty_next | lane_on_next);
    wire ready_inside = holds_next & ~last_beat_next;
    wire ready_end = holds_next & last_beat_next & ~last_record_next;
    wire ready_after_last = est_ready ? ready_inside : ready_idle;
    wire ready_after_beat = est_ready ? (ready_inside | ready_end) : ready_idle;
    wire ready_after_valid = est_last ? ready_after_last : ready_after_beat;
    wire est_ready_next = est_valid ? ready_after_valid : ready_idle;

    // The port copy of the partition reset register is held inverted, so
    // synthesis cannot merge it with core_rst_q and hang that fanout tree
    // on the est_ready port.
    reg est_ready_q;
    reg est_open;

    always @(posedge clk) begin
        est_ready_q <= est_ready_next;
        est_open <= ~core_rst;
    end

    assign est_ready = est_ready_q & est_open;

    // first word of each region
    reg [7:0] region_base;

    always @(*) begin
        case (take_region)
            3'd1: region_base = 8'd48;
            3'd2: region_base = 8'd96;
            3'd3: region_base = 8'd144;
            3'd4: region_base = 8'd192;
            default: region_base = 8'd0;
        endcase
    end

    always @(posedge clk) begin
        holds <= holds_next;
        lane <= lane_next;
        lane_on <= lane_on_next;
        empty <= empty_next;
        last_beat <= last_beat_next;
        last_record <= last_record_next;

        if (take) begin
            fill_region <= take_region;
            position <= 6'd0;
            record <= 4'd0;
            row_addr <= region_base;
        end else if (beat) begin
            position <= last_beat ? 6'd0 : position + 6'd1;
            if (last_beat) begin
                record <= record + 4'd1;
                row_addr <= row_addr + 8'd3;
            end
        end

        if (beat & (position == 6'd0)) begin
            record_exp <= in_exp;
        end
    end

    // bank write stage
    reg [15:0] beat_banks;
    reg [63:0] write_data;
    reg        write_y;
    reg [7:0]  write_tag;

    always @(*) begin
        beat_banks = 16'd0;
        if (position[5]) begin
            beat_banks[{position[2:0], 1'b0}] = 1'b1;
            beat_banks[{position[2:0], 1'b1}] = 1'b1;
        end else begin
            beat_banks[position[4:1]] = 1'b1;
        end
    end

    always @(posedge clk) begin
        write_mask <= beat ? beat_banks : 16'd0;
        write_addr <= row_addr + (position[5] ? 8'd2 : {7'd0, position[0]});
        write_data <= in_data;
        write_y <= position[5];
        write_tag <= (position == 6'd32) ? record_exp : 8'd0;
    end

    // y words carry y[2k] to the even bank and y[2k+1] to the odd bank
    assign write_even = write_y ? {24'd0, write_tag, write_data[31:0]} : write_data;
    assign write_odd = write_y ? {32'd0, write_data[63:32]} : write_data;

endmodule
