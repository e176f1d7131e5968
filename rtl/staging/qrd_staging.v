module qrd_staging (
    input           clk,
    input           ring_clk,
    input           core_rst,
    input           ring_rst,
    input           est_valid,
    output          est_ready,
    input  [63:0]   est_data,
    input           est_sop,
    input           est_last,
    input  [7:0]    est_exp,
    output          dm_valid,
    input           dm_ready,
    output [127:0]  dm_data,
    output [7:0]    dm_exp,
    output [3:0]    dm_flags,
    output          batch_ready,
    input  [3:0]    start,
    input  [3:0]    lane_enabled,
    output [4:0]    batch_count,
    input  [3:0]    lane_rd_valid,
    input  [15:0]   lane_rd_bank,
    input  [15:0]   lane_rd_record,
    input  [7:0]    lane_rd_word,
    output [255:0]  lane_rd_data,
    input  [3:0]    lane_res_valid,
    input  [3:0]    lane_res_last,
    input  [511:0]  lane_res_data,
    input  [31:0]   lane_res_exp,
    input  [15:0]   lane_res_flags,
    output [3:0]    lane_res_ready,
    input           ring_in_valid,
    input           ring_in_sop,
    input  [15:0]   ring_in_data,
    output          ring_out_valid,
    output          ring_out_sop,
    output [15:0]   ring_out_data,
    input           scan_en,
    input  [1:0]    scan_in,
    output [1:0]    scan_out
);

    // partition reset register
    // The writer gates est_ready with its own copy, and dm_valid carries one
    // inside its flop.
    reg core_rst_q;

    always @(posedge clk) begin
        core_rst_q <= core_rst;
    end

    assign scan_out = 2'b00;

    // writer and regions
    wire        take;
    wire [2:0]  take_region;
    wire        writer_idle;
    wire        waiting_enable;
    wire        close;
    wire [2:0]  fill_region;
    wire [4:0]  close_count;
    wire        record_done;
    wire        protocol_error;
    wire [15:0] write_mask;
    wire [7:0]  write_addr;
    wire [63:0] write_even;
    wire [63:0] write_odd;
    wire [4:0]  free;
    wire [11:0] active_region;

    qrd_staging_writer u_writer (
        .clk(clk),
        .rst(core_rst_q),
        .core_rst(core_rst),
        .est_valid(est_valid),
        .est_ready(est_ready),
        .est_data(est_data),
        .est_sop(est_sop),
        .est_last(est_last),
        .est_exp(est_exp),
        .lane_enabled(lane_enabled),
        .take(take),
        .take_region(take_region),
        .idle(writer_idle),
        .waiting_enable(waiting_enable),
        .close(close),
        .fill_region(fill_region),
        .close_count(close_count),
        .record_done(record_done),
        .protocol_error(protocol_error),
        .write_mask(write_mask),
        .write_addr(write_addr),
        .write_even(write_even),
        .write_odd(write_odd)
    );

    qrd_region_rotation u_rotation (
        .clk(clk),
        .rst(core_rst_q),
        .writer_idle(writer_idle),
        .take(take),
        .take_region(take_region),
        .close(close),
        .close_region(fill_region),
        .close_count(close_count),
        .start(start),
        .batch_ready(batch_ready),
        .batch_count(batch_count),
        .free(free),
        .active_region(active_region)
    );

    // lane reads
    wire [15:0]   bank_read;
    wire [127:0]  bank_read_addr;
    wire [1023:0] bank_read_data;

    qrd_bank_crossbar u_crossbar (
        .clk(clk),
        .rst(core_rst_q),
        .lane_rd_valid(lane_rd_valid),
        .lane_rd_bank(lane_rd_bank),
        .lane_rd_record(lane_rd_record),
        .lane_rd_word(lane_rd_word),
        .active_region(active_region),
        .lane_rd_data(lane_rd_data),
        .bank_read(bank_read),
        .bank_read_addr(bank_read_addr),
        .bank_read_data(bank_read_data)
    );

    // banks
    genvar bank;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            wire        bank_write;
            wire [7:0]  bank_addr;
            wire [63:0] bank_data;

            qrd_write_buffer u_buffer (
                .clk(clk),
                .rst(core_rst_q),
                .read(bank_read[bank]),
                .write(write_mask[bank]),
                .write_addr(write_addr),
                .write_data(bank[0] ? write_odd : write_even),
                .bank_write(bank_write),
                .bank_addr(bank_addr),
                .bank_data(bank_data)
            );

            qrd_bank_ram u_ram (
                .clk(clk),
                .rst(core_rst_q),
                .read(bank_read[bank]),
                .read_addr(bank_read_addr[8 * bank +: 8]),
                .write(bank_write),
                .write_addr(bank_addr),
                .write_data(bank_data),
                .read_data(bank_read_data[64 * bank +: 64])
            );
        end
    endgenerate

    // results
    wire sent;

    qrd_collector u_collector (
        .clk(clk),
        .rst(core_rst_q),
        .core_rst(core_rst),
        .lane_res_valid(lane_res_valid),
        .lane_res_last(lane_res_last),
        .lane_res_data(lane_res_data),
        .lane_res_exp(lane_res_exp),
        .lane_res_flags(lane_res_flags),
        .lane_res_ready(lane_res_ready),
        .dm_valid(dm_valid),
        .dm_ready(dm_ready),
        .dm_data(dm_data),
        .dm_exp(dm_exp),
        .dm_flags(dm_flags),
        .sent(sent)
    );

    // registers on ring stop 1
    wire        reg_req;
    wire        reg_write;
    wire [10:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_error;

    qrd_ring_stop u_ring_stop (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .clk(clk),
        .core_rst_q(core_rst_q),
        .stop_id(3'd1),
        .broadcast_member(1'b0),
        .broadcast_last(1'b0),
        .ring_in_valid(ring_in_valid),
        .ring_in_sop(ring_in_sop),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_sop(ring_out_sop),
        .ring_out_data(ring_out_data),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error)
    );

    qrd_staging_regs u_regs (
        .clk(clk),
        .rst(core_rst_q),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error),
        .free(free),
        .waiting_region(writer_idle & (free == 5'd0)),
        .waiting_enable(waiting_enable),
        .record_done(record_done),
        .sent(sent),
        .protocol_error(protocol_error)
    );

endmodule
