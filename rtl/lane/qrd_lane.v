module qrd_lane #(
    parameter ARRAY_WIDTH = 2
) (
    input          clk,
    input          ring_clk,
    input          core_rst,
    input          ring_rst,
    input  [2:0]   ring_id,
    input          start,
    input  [4:0]   start_count,
    output reg     lane_ready,
    output         lane_enabled,
    output         rd_valid,
    output [3:0]   rd_bank,
    output [3:0]   rd_record,
    output [1:0]   rd_word,
    input  [63:0]  rd_data,
    output         res_valid,
    output         res_last,
    output [127:0] res_data,
    output [7:0]   res_exp,
    output [3:0]   res_flags,
    input          res_ready,
    input          ring_in_valid,
    input          ring_in_sop,
    input  [15:0]  ring_in_data,
    output         ring_out_valid,
    output         ring_out_sop,
    output [15:0]  ring_out_data,
    input          scan_en,
    input  [1:0]   scan_in,
    output [1:0]   scan_out
);

    // scan chains are stitched after synthesis
    assign scan_out = 2'b00;

    reg core_rst_q;

    always @(posedge clk) begin
        core_rst_q <= core_rst;
    end

    // register ring
    wire        reg_req;
    wire        reg_write;
    wire [10:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_error;

    qrd_ring_stop u_ring_stop (
        .ring_clk         (ring_clk),
        .ring_rst         (ring_rst),
        .clk              (clk),
        .core_rst_q       (core_rst_q),
        .stop_id          (ring_id),
        .broadcast_member (1'b1),
        .broadcast_last   (ring_id == 3'd5),
        .ring_in_valid    (ring_in_valid),
        .ring_in_sop      (ring_in_sop),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_sop     (ring_out_sop),
        .ring_out_data    (ring_out_data),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error)
    );

    wire        running;
    wire [1:0]  full;
    wire        last_cycle;
    wire        seed_we;
    wire [7:0]  seed_addr;
    wire [31:0] seed_wdata;

    qrd_lane_regs u_regs (
        .clk             (clk),
        .rst             (core_rst_q),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error),
        .running         (running),
        .results_waiting (|full),
        .batch_done      (last_cycle),
        .enable          (lane_enabled),
        .seed_we         (seed_we),
        .seed_addr       (seed_addr),
        .seed_wdata      (seed_wdata)
    );

    // schedule and bank reads
    wire [1:0] phase;
    wire [3:0] row;
    wire [4:0] pass;
    wire [3:0] slot;
    wire [4:0] count;
    wire       land_valid;
    wire       land_bank0;
    wire [3:0] land_record;
    wire [1:0] land_word;

    qrd_lane_schedule u_schedule (
        .clk         (clk),
        .rst         (core_rst_q),
        .start       (start),
        .start_count (start_count),
        .running     (running),
        .phase       (phase),
        .row         (row),
        .pass        (pass),
        .slot        (slot),
        .count       (count),
        .last_cycle  (last_cycle),
        .rd_valid    (rd_valid),
        .rd_bank     (rd_bank),
        .rd_record   (rd_record),
        .rd_word     (rd_word),
        .land_valid  (land_valid),
        .land_bank0  (land_bank0),
        .land_record (land_record),
        .land_word   (land_word)
    );

    wire [159:0] row_head;
    wire         row_pop;

    qrd_row_buffer u_row_buffer (
        .clk       (clk),
        .push      (land_valid),
        .push_word (land_word),
        .push_data (rd_data),
        .pop       (row_pop),
        .head      (row_head)
    );

    // rotation loop
    wire        loop_rd_en;
    wire [6:0]  loop_rd_addr;
    wire [63:0] loop_rd_data;
    wire        loop_wr_en;
    wire [6:0]  loop_wr_addr;
    wire [63:0] loop_wr_data;
    wire [63:0] loop_wr_mask;
    wire        flags_we;
    wire [3:0]  flags_slot;
    wire [3:0]  flags_value;

    qrd_lane_loop #(
        .ARRAY_WIDTH (ARRAY_WIDTH)
    ) u_loop (
        .clk         (clk),
        .rst         (core_rst_q),
        .running     (running),
        .phase       (phase),
        .row         (row),
        .pass        (pass),
        .slot        (slot),
        .count       (count),
        .row_head    (row_head),
        .row_pop     (row_pop),
        .fb_rd_en    (loop_rd_en),
        .fb_rd_addr  (loop_rd_addr),
        .fb_rd_data  (loop_rd_data),
        .fb_wr_en    (loop_wr_en),
        .fb_wr_addr  (loop_wr_addr),
        .fb_wr_data  (loop_wr_data),
        .fb_wr_mask  (loop_wr_mask),
        .flags_we    (flags_we),
        .flags_slot  (flags_slot),
        .flags_value (flags_value),
        .seed_we     (seed_we),
        .seed_addr   (seed_addr),
        .seed_wdata  (seed_wdata)
    );

    // results
    wire        active;
    wire        both_full_next;
    wire [1:0]  present_rd_en;
    wire [6:0]  present_rd_addr;
    wire [63:0] fb_rd_data0;
    wire [63:0] fb_rd_data1;

    qrd_result_presenter u_presenter (
        .clk            (clk),
        .rst            (core_rst_q),
        .start          (start),
        .start_count    (start_count),
        .last_cycle     (last_cycle),
        .active         (active),
        .full           (full),
        .both_full_next (both_full_next),
        .exp_we         (land_valid & land_bank0 & land_word == 2'd2),
        .exp_slot       (land_record),
        .exp_value      (rd_data[39:32]),
        .flags_we       (flags_we),
        .flags_slot     (flags_slot),
        .flags_value    (flags_value),
        .rd_en          (present_rd_en),
        .rd_addr        (present_rd_addr),
        .rd_data0       (fb_rd_data0),
        .rd_data1       (fb_rd_data1),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_data       (res_data),
        .res_exp        (res_exp),
        .res_flags      (res_flags),
        .res_ready      (res_ready)
    );

    // factor buffers: the running batch owns one, the presenter reads the other
    wire loop_owns0 = running & !active;
    wire loop_owns1 = running & active;

    assign loop_rd_data = active ? fb_rd_data1 : fb_rd_data0;

    qrd_factor_ram u_factor0 (
        .clk     (clk),
        .rd_en   (loop_owns0 ? loop_rd_en : present_rd_en[0]),
        .rd_addr (loop_owns0 ? loop_rd_addr : present_rd_addr),
        .rd_data (fb_rd_data0),
        .wr_en   (loop_owns0 & loop_wr_en),
        .wr_addr (loop_wr_addr),
        .wr_data (loop_wr_data),
        .wr_mask (loop_wr_mask)
    );

    qrd_factor_ram u_factor1 (
        .clk     (clk),
        .rd_en   (loop_owns1 ? loop_rd_en : present_rd_en[1]),
        .rd_addr (loop_owns1 ? loop_rd_addr : present_rd_addr),
        .rd_data (fb_rd_data1),
        .wr_en   (loop_owns1 & loop_wr_en),
        .wr_addr (loop_wr_addr),
        .wr_data (loop_wr_data),
        .wr_mask (loop_wr_mask)
    );

    // ready for the next start
    wire running_next = start | (running & !last_cycle);

    always @(posedge clk) begin
        if (core_rst_q) begin
            lane_ready <= 1'b0;
        end else begin
            lane_ready <= lane_enabled & !running_next & !both_full_next;
        end
    end

endmodule
