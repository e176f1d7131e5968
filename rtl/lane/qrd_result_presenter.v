module qrd_result_presenter (
    input              clk,
    input              rst,
    input              start,
    input      [4:0]   start_count,
    input              last_cycle,
    output reg         active,
    output reg [1:0]   full,
    output             both_full_next,
    input              exp_we,
    input      [3:0]   exp_slot,
    input      [7:0]   exp_value,
    input              flags_we,
    input      [3:0]   flags_slot,
    input      [3:0]   flags_value,
    output     [1:0]   rd_en,
    output     [6:0]   rd_addr,
    input      [63:0]  rd_data0,
    input      [63:0]  rd_data1,
    output reg         res_valid,
    output reg         res_last,
    output reg [127:0] res_data,
    output reg [7:0]   res_exp,
    output reg [3:0]   res_flags,
    input              res_ready
);

    localparam WORD_F = 3'd5;
    localparam WORD_G = 3'd6;

    // exponent and flags of every slot of both factor buffers
    reg [7:0] exponent0 [0:15];
    reg [7:0] exponent1 [0:15];
    reg [3:0] flags0 [0:15];
    reg [3:0] flags1 [0:15];

    wire signed [8:0] exp_raised = {exp_value[7], exp_value} + 9'sd3;
    wire [7:0] exp_saturated = exp_raised > 9'sd127 ? 8'd127 : exp_raised[7:0];

    always @(posedge clk) begin
        if (exp_we & !active) begin
            exponent0[exp_slot] <= exp_saturated;
        end
        if (exp_we & active) begin
            exponent1[exp_slot] <= exp_saturated;
        end
        if (flags_we & !active) begin
            flags0[flags_slot] <= flags_value;
        end
        if (flags_we & active) begin
            flags1[flags_slot] <= flags_value;
        end
    end

    // buffer ownership
    reg  [4:0] count0;
    reg  [4:0] count1;
    reg        shown_buffer;
    wire       transfer = res_valid & res_ready;
    wire       freed = transfer & res_last;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b1;
            full <= 2'b00;
        end else begin
            if (start) begin
                active <= !active;
            end
            if (last_cycle) begin
                full[active] <= 1'b1;
            end
            if (freed) begin
                full[shown_buffer] <= 1'b0;
            end
        end
    end

    wire [1:0] full_kept = freed ? full & ~(2'b01 << shown_buffer) : full;
    wire [1:0] full_next = last_cycle ? full_kept | (2'b01 << active) : full_kept;

    assign both_full_next = &full_next;

    always @(posedge clk) begin
        if (start & active) begin
            count0 <= start_count;
        end
        if (start & !active) begin
            count1 <= start_count;
        end
    end

    // fetch: F in the first cycle, G in the second, shown from the third
    reg        fetch1;
    reg        fetch2;
    reg        fetch_buffer;
    reg  [3:0] fetch_slot;
    reg        next_buffer;
    reg  [3:0] next_slot;
    reg [63:0] low_half;

    wire [4:0] next_count = next_buffer ? count1 : count0;
    wire       next_last = {1'b0, next_slot} == next_count - 5'd1;
    wire       fetch = full[next_buffer] & !fetch1 & !fetch2 & (!res_valid | transfer);
    wire [3:0] read_slot = fetch1 ? fetch_slot : next_slot;
    wire       read_buffer = fetch1 ? fetch_buffer : next_buffer;

    assign rd_addr = {read_slot, 3'd0} - {3'd0, read_slot} + (fetch1 ? {4'd0, WORD_G} : {4'd0, WORD_F});

    // F is read in every cycle that might start a fetch, which keeps res_ready off the macro pins
    wire read = fetch1 | (full[next_buffer] & !fetch2);

    assign rd_en = {read & read_buffer, read & !read_buffer};

    wire [63:0] fetched = fetch_buffer ? rd_data1 : rd_data0;

    always @(posedge clk) begin
        if (rst) begin
            fetch1 <= 1'b0;
            fetch2 <= 1'b0;
            next_buffer <= 1'b0;
            next_slot <= 4'd0;
        end else begin
            fetch1 <= fetch;
            fetch2 <= fetch1;
            if (fetch) begin
                next_buffer <= next_last ? !next_buffer : next_buffer;
                next_slot <= next_last ? 4'd0 : next_slot + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch) begin
            fetch_buffer <= next_buffer;
            fetch_slot <= next_slot;
        end
        if (fetch1) begin
            low_half <= fetched;
        end
    end

    // result register
    wire [4:0] fetch_count = fetch_buffer ? count1 : count0;

    always @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
        end else if (fetch2) begin
            res_valid <= 1'b1;
        end else if (transfer) begin
            res_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fetch2) begin
            res_data <= {fetched, low_half};
            res_last <= {1'b0, fetch_slot} == fetch_count - 5'd1;
            res_exp <= fetch_buffer ? exponent1[fetch_slot] : exponent0[fetch_slot];
            res_flags <= fetch_buffer ? flags1[fetch_slot] : flags0[fetch_slot];
            shown_buffer <= fetch_buffer;
        end
    end

endmodule
