module qrd_top (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          est_valid,
    output         est_ready,
    input  [63:0]  est_data,
    input          est_sop,
    input          est_last,
    input  [7:0]   est_exp,
    output         dm_valid,
    input          dm_ready,
    output [127:0] dm_data,
    output [7:0]   dm_exp,
    output [3:0]   dm_flags,
    input          ring_in_valid,
    output         ring_in_ready,
    input          ring_in_sop,
    input  [15:0]  ring_in_data,
    output         ring_out_valid,
    output         ring_out_sop,
    output [15:0]  ring_out_data,
    input          scan_en,
    input  [11:0]  scan_in,
    output [11:0]  scan_out
);

    // reset synchronizers
    wire core_rst_sync;
    wire ring_rst_sync;

    qrd_rst_sync u_core_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_rst_sync)
    );

    qrd_rst_sync u_ring_rst_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst_sync)
    );

    // registered resets, one for each partition and one for the top
    reg [3:0] lane_core_rst_q;
    reg       staging_core_rst_q;
    reg       top_core_rst_q;
    reg       core_rst_q;
    reg [3:0] lane_ring_rst_q;
    reg       staging_ring_rst_q;
    reg       top_ring_rst_q;
    reg       ring_rst_copy_q;

    always @(posedge clk) begin
        lane_core_rst_q <= {4{core_rst_sync}};
        staging_core_rst_q <= core_rst_sync;
        top_core_rst_q <= core_rst_sync;
        core_rst_q <= top_core_rst_q;
    end

    // ring_rst_copy_q stands for the partitions' ring reset registers at the ring ports
    always @(posedge ring_clk) begin
        lane_ring_rst_q <= {4{ring_rst_sync}};
        staging_ring_rst_q <= ring_rst_sync;
        top_ring_rst_q <= ring_rst_sync;
        ring_rst_copy_q <= top_ring_rst_q;
    end

    // partition connections
    wire         batch_ready;
    wire [4:0]   batch_count;
    wire [3:0]   start;
    wire [31:0]  starts;
    wire [3:0]   lane_ready;
    wire [3:0]   lane_enabled;
    wire [3:0]   lane_rd_valid;
    wire [15:0]  lane_rd_bank;
    wire [15:0]  lane_rd_record;
    wire [7:0]   lane_rd_word;
    wire [255:0] lane_rd_data;
    wire [3:0]   lane_res_valid;
    wire [3:0]   lane_res_last;
    wire [511:0] lane_res_data;
    wire [31:0]  lane_res_exp;
    wire [15:0]  lane_res_flags;
    wire [3:0]   lane_res_ready;

    // ring, link k leaves stop k
    wire [5:0]   ring_valid;
    wire [5:0]   ring_sop;
    wire [95:0]  ring_data;

    // top registers
    wire         reg_req;
    wire         reg_write;
    wire [10:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire [31:0]  reg_rdata;
    wire         reg_error;

    qrd_ring_stop u_ring_stop (
        .ring_clk         (ring_clk),
        .ring_rst         (top_ring_rst_q),
        .clk              (clk),
        .core_rst_q       (core_rst_q),
        .stop_id          (3'd0),
        .broadcast_member (1'b0),
        .broadcast_last   (1'b0),
        .ring_in_valid    (ring_in_valid),
        .ring_in_sop      (ring_in_sop),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_valid[0]),
        .ring_out_sop     (ring_sop[0]),
        .ring_out_data    (ring_data[15:0]),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error)
    );

    qrd_top_regs u_regs (
        .clk       (clk),
        .rst       (core_rst_q),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_error (reg_error),
        .starts    (starts)
    );

    qrd_schedule u_schedule (
        .clk         (clk),
        .rst         (core_rst_q),
        .batch_ready (batch_ready),
        .lane_ready  (lane_ready),
        .start       (start),
        .starts      (starts)
    );

    qrd_staging u_staging (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_rst       (staging_core_rst_q),
        .ring_rst       (staging_ring_rst_q),
        .est_valid      (est_valid),
        .est_ready      (est_ready),
        .est_data       (est_data),
        .est_sop        (est_sop),
        .est_last       (est_last),
        .est_exp        (est_exp),
        .dm_valid       (dm_valid),
        .dm_ready       (dm_ready),
        .dm_data        (dm_data),
        .dm_exp         (dm_exp),
        .dm_flags       (dm_flags),
        .batch_ready    (batch_ready),
        .start          (start),
        .lane_enabled   (lane_enabled),
        .batch_count    (batch_count),
        .lane_rd_valid  (lane_rd_valid),
        .lane_rd_bank   (lane_rd_bank),
        .lane_rd_record (lane_rd_record),
        .lane_rd_word   (lane_rd_word),
        .lane_rd_data   (lane_rd_data),
        .lane_res_valid (lane_res_valid),
        .lane_res_last  (lane_res_last),
        .lane_res_data  (lane_res_data),
        .lane_res_exp   (lane_res_exp),
        .lane_res_flags (lane_res_flags),
        .lane_res_ready (lane_res_ready),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_sop    (ring_sop[0]),
        .ring_in_data   (ring_data[15:0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_sop   (ring_sop[1]),
        .ring_out_data  (ring_data[31:16]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:8]),
        .scan_out       (scan_out[9:8])
    );

    qrd_lane u_lane0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_rst       (lane_core_rst_q[0]),
        .ring_rst       (lane_ring_rst_q[0]),
        .ring_id        (3'd2),
        .start          (start[0]),
        .start_count    (batch_count),
        .lane_ready     (lane_ready[0]),
        .lane_enabled   (lane_enabled[0]),
        .rd_valid       (lane_rd_valid[0]),
        .rd_bank        (lane_rd_bank[3:0]),
        .rd_record      (lane_rd_record[3:0]),
        .rd_word        (lane_rd_word[1:0]),
        .rd_data        (lane_rd_data[63:0]),
        .res_valid      (lane_res_valid[0]),
        .res_last       (lane_res_last[0]),
        .res_data       (lane_res_data[127:0]),
        .res_exp        (lane_res_exp[7:0]),
        .res_flags      (lane_res_flags[3:0]),
        .res_ready      (lane_res_ready[0]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_sop    (ring_sop[1]),
        .ring_in_data   (ring_data[31:16]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_sop   (ring_sop[2]),
        .ring_out_data  (ring_data[47:32]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1:0]),
        .scan_out       (scan_out[1:0])
    );

    qrd_lane u_lane1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_rst       (lane_core_rst_q[1]),
        .ring_rst       (lane_ring_rst_q[1]),
        .ring_id        (3'd3),
        .start          (start[1]),
        .start_count    (batch_count),
        .lane_ready     (lane_ready[1]),
        .lane_enabled   (lane_enabled[1]),
        .rd_valid       (lane_rd_valid[1]),
        .rd_bank        (lane_rd_bank[7:4]),
        .rd_record      (lane_rd_record[7:4]),
        .rd_word        (lane_rd_word[3:2]),
        .rd_data        (lane_rd_data[127:64]),
        .res_valid      (lane_res_valid[1]),
        .res_last       (lane_res_last[1]),
        .res_data       (lane_res_data[255:128]),
        .res_exp        (lane_res_exp[15:8]),
        .res_flags      (lane_res_flags[7:4]),
        .res_ready      (lane_res_ready[1]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_sop    (ring_sop[2]),
        .ring_in_data   (ring_data[47:32]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_sop   (ring_sop[3]),
        .ring_out_data  (ring_data[63:48]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2])
    );

    qrd_lane u_lane2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_rst       (lane_core_rst_q[2]),
        .ring_rst       (lane_ring_rst_q[2]),
        .ring_id        (3'd4),
        .start          (start[2]),
        .start_count    (batch_count),
        .lane_ready     (lane_ready[2]),
        .lane_enabled   (lane_enabled[2]),
        .rd_valid       (lane_rd_valid[2]),
        .rd_bank        (lane_rd_bank[11:8]),
        .rd_record      (lane_rd_record[11:8]),
        .rd_word        (lane_rd_word[5:4]),
        .rd_data        (lane_rd_data[191:128]),
        .res_valid      (lane_res_valid[2]),
        .res_last       (lane_res_last[2]),
        .res_data       (lane_res_data[383:256]),
        .res_exp        (lane_res_exp[23:16]),
        .res_flags      (lane_res_flags[11:8]),
        .res_ready      (lane_res_ready[2]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_sop    (ring_sop[3]),
        .ring_in_data   (ring_data[63:48]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_sop   (ring_sop[4]),
        .ring_out_data  (ring_data[79:64]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4])
    );

    qrd_lane u_lane3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_rst       (lane_core_rst_q[3]),
        .ring_rst       (lane_ring_rst_q[3]),
        .ring_id        (3'd5),
        .start          (start[3]),
        .start_count    (batch_count),
        .lane_ready     (lane_ready[3]),
        .lane_enabled   (lane_enabled[3]),
        .rd_valid       (lane_rd_valid[3]),
        .rd_bank        (lane_rd_bank[15:12]),
        .rd_record      (lane_rd_record[15:12]),
        .rd_word        (lane_rd_word[7:6]),
        .rd_data        (lane_rd_data[255:192]),
        .res_valid      (lane_res_valid[3]),
        .res_last       (lane_res_last[3]),
        .res_data       (lane_res_data[511:384]),
        .res_exp        (lane_res_exp[31:24]),
        .res_flags      (lane_res_flags[15:12]),
        .res_ready      (lane_res_ready[3]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_sop    (ring_sop[4]),
        .ring_in_data   (ring_data[79:64]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_sop   (ring_sop[5]),
        .ring_out_data  (ring_data[95:80]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6])
    );

    // ring ports
    assign ring_in_ready = ~(top_ring_rst_q | ring_rst_copy_q);
    assign ring_out_valid = ring_valid[5] & ~ring_rst_copy_q;
    assign ring_out_sop = ring_sop[5];
    assign ring_out_data = ring_data[95:80];

    // the top's own chains are stitched after synthesis
    assign scan_out[11:10] = 2'b00;

endmodule
