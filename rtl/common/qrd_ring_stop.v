module qrd_ring_stop (
    input         ring_clk,
    input         ring_rst,
    input         clk,
    input         core_rst_q,
    input  [2:0]  stop_id,
    input         broadcast_member,
    input         broadcast_last,
    input         ring_in_valid,
    input         ring_in_sop,
    input  [15:0] ring_in_data,
    output        ring_out_valid,
    output        ring_out_sop,
    output [15:0] ring_out_data,
    output        reg_req,
    output        reg_write,
    output [10:0] reg_addr,
    output [31:0] reg_wdata,
    input  [31:0] reg_rdata,
    input         reg_error
);

    localparam [2:0] STOP_ALL = 3'd7;

    reg         ring_rst_q;
    reg         aligned;
    reg  [1:0]  position;
    reg         applying;
    reg         taking;
    reg         held_write;
    reg  [13:0] held_header;
    reg  [31:0] held_wdata;
    reg         request_toggle;
    reg         pending;
    reg         refused;
    reg  [1:0]  sending;
    reg         response_has_data;
    reg         out_valid;
    reg         out_sop;
    reg  [15:0] out_data;
    reg         next_valid;
    reg         next_sop;
    reg  [15:0] next_data;

    reg         core_hold;
    reg         acknowledge_toggle;
    reg  [31:0] read_data_held;
    reg         error_held;

    wire        core_down;
    wire        core_down_echo;
    wire        ring_down;
    wire        request_seen;
    wire        acknowledge_seen;

    // ring reset register of the partition
    always @(posedge ring_clk) begin
        ring_rst_q <= ring_rst;
    end

    // reset crossings
    qrd_sync2 u_core_down_sync (
        .clk   (ring_clk),
        .clear (1'b0),
        .d     (core_hold),
        .q     (core_down)
    );

    qrd_sync2 u_core_echo_sync (
        .clk   (clk),
        .clear (1'b0),
        .d     (core_down),
        .q     (core_down_echo)
    );

    qrd_sync2 u_ring_down_sync (
        .clk   (clk),
        .clear (1'b0),
        .d     (ring_rst_q),
        .q     (ring_down)
    );

    // header decode
    wire in_request = ~ring_in_data[15];
    wire for_stop = in_request & (ring_in_data[13:11] == stop_id);
    wire for_group = in_request & broadcast_member & (ring_in_data[13:11] == STOP_ALL);
    wire head = ring_in_valid & ring_in_sop;
    wire head_apply = for_stop | for_group;
    wire head_take = for_stop | (for_group & broadcast_last);
    wire body_one = ring_in_valid & ~ring_in_sop & (position == 2'd1);
    wire body_two = ring_in_valid & ~ring_in_sop & (position == 2'd2);
    wire complete = body_two & applying;
    wire forward = ring_in_valid & (ring_in_sop ? ~head_take : aligned & ~taking);

    // message position
    always @(posedge ring_clk) begin
        if (ring_rst_q) begin
            aligned <= 1'b0;
            position <= 2'd0;
        end else if (head) begin
            aligned <= 1'b1;
            position <= 2'd1;
        end else if (body_one) begin
            position <= 2'd2;
        end else if (body_two) begin
            position <= 2'd0;
        end
    end

    always @(posedge ring_clk) begin
        if (head) begin
            applying <= head_apply;
            taking <= head_take;
        end
    end

    // held request, stable while the clk side reads it
    always @(posedge ring_clk) begin
        if (head & head_apply) begin
            held_write <= ring_in_data[14];
            held_header <= ring_in_data[13:0];
        end
        if (body_one & applying) begin
            held_wdata[15:0] <= ring_in_data;
        end
        if (body_two & applying) begin
            held_wdata[31:16] <= ring_in_data;
        end
    end

    // request toggle
    always @(posedge ring_clk) begin
        if (ring_rst_q | core_down) begin
            request_toggle <= 1'b0;
        end else if (complete) begin
            request_toggle <= ~request_toggle;
        end
    end

    qrd_sync2 u_acknowledge_sync (
        .clk   (ring_clk),
        .clear (ring_rst_q | core_down),
        .d     (acknowledge_toggle),
        .q     (acknowledge_seen)
    );

    // response
    wire acknowledged = acknowledge_seen == request_toggle;
    wire launch = refused | (pending & (core_down | acknowledged));
    wire launch_error = refused | core_down | error_held;
    wire [31:0] read_word = response_has_data ? read_data_held : 32'd0;
    wire [31:0] response_word = held_write ? held_wdata : read_word;

    always @(posedge ring_clk) begin
        if (ring_rst_q) begin
            pending <= 1'b0;
            refused <= 1'b0;
            sending <= 2'd0;
        end else begin
            pending <= (complete & taking & ~core_down) | (pending & ~launch);
            refused <= complete & taking & core_down;
            if (launch) begin
                sending <= 2'd1;
            end else if (sending == 2'd1) begin
                sending <= 2'd2;
            end else begin
                sending <= 2'd0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (launch) begin
            response_has_data <= ~refused & ~core_down;
        end
    end

    // output flops
    always @(*) begin
        next_valid = 1'b1;
        next_sop = 1'b0;
        next_data = 16'd0;
        if (launch) begin
            next_sop = 1'b1;
            next_data = {1'b1, launch_error, held_header};
        end else if (sending == 2'd1) begin
            next_data = response_word[15:0];
        end else if (sending == 2'd2) begin
            next_data = response_word[31:16];
        end else if (forward) begin
            next_sop = ring_in_sop;
            next_data = ring_in_data;
        end else begin
            next_valid = 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_q) begin
            out_valid <= 1'b0;
            out_sop <= 1'b0;
            out_data <= 16'd0;
        end else begin
            out_valid <= next_valid;
            out_sop <= next_sop;
            out_data <= next_data;
        end
    end

`ifndef SYNTHESIS
    // a gate-level run may start from any flop values, so the check waits for
    // the stop's first reset; the flag exists in simulation only
    reg reset_seen = 1'b0;
    always @(posedge ring_clk) begin
        if (ring_rst_q)
            reset_seen <= 1'b1;
    end

    // the host keeps one message outstanding, so nothing reaches a stop that owes a response
    assert property (@(posedge ring_clk) disable iff (ring_rst_q !== 1'b0 || !reset_seen)
        !((pending | refused | (sending != 2'd0)) & (forward | (head & head_apply))));
`endif

    assign ring_out_valid = out_valid & ~ring_rst_q;
    assign ring_out_sop = out_sop & ~ring_rst_q;
    assign ring_out_data = out_data & {16{~ring_rst_q}};

    // clk side
    // hold a clk reset until the ring side has echoed it. a reset shorter than a
    // ring cycle would otherwise leave the request toggle set and replay the last access.
    always @(posedge clk) begin
        core_hold <= core_rst_q | (core_hold & ~core_down_echo);
    end

    wire core_blocked = core_rst_q | core_hold | core_down_echo | ring_down;

    qrd_sync2 u_request_sync (
        .clk   (clk),
        .clear (core_blocked),
        .d     (request_toggle),
        .q     (request_seen)
    );

    assign reg_req = ~core_blocked & (request_seen ^ acknowledge_toggle);
    assign reg_write = held_write;
    assign reg_addr = held_header[10:0];
    assign reg_wdata = held_wdata;

    // clear the acknowledge only once the ring side is known to be cleared as well,
    // so that the ring never reads the clear as an acknowledge.
    always @(posedge clk) begin
        if (ring_down | core_down_echo) begin
            acknowledge_toggle <= 1'b0;
        end else if (reg_req) begin
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    always @(posedge clk) begin
        if (reg_req) begin
            read_data_held <= reg_rdata;
            error_held <= reg_error;
        end
    end

endmodule
