`timescale 1ns/1ps

module ring_tb;

    localparam int STOPS = 6;
    localparam realtime REFUSE_WINDOW = 40.0;

    // clocks
    realtime clk_half = 0.625;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        int clk_ps;
        if ($value$plusargs("clk_ps=%d", clk_ps))
            clk_half = clk_ps / 2000.0;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #3.3;
        forever begin
            ring_clk = 1'b1;
            #5.0;
            ring_clk = 1'b0;
            #5.0;
        end
    end

    // reset distribution as in qrd_top
    wire core_rst_sync;
    wire ring_rst_sync;
    logic top_core_rst_q;
    logic [STOPS-1:0] core_rst_q;
    logic top_ring_rst_q;
    logic ring_rst_copy_q;

    qrd_rst_sync u_core_rst_sync (.clk(clk), .rst_n(rst_n), .rst(core_rst_sync));
    qrd_rst_sync u_ring_rst_sync (.clk(ring_clk), .rst_n(ring_rst_n), .rst(ring_rst_sync));

    always_ff @(posedge clk) begin
        top_core_rst_q <= core_rst_sync;
        core_rst_q <= {STOPS{top_core_rst_q}};
    end

    always_ff @(posedge ring_clk) begin
        top_ring_rst_q <= ring_rst_sync;
        ring_rst_copy_q <= top_ring_rst_q;
    end

    wire ring_in_ready = ~(top_ring_rst_q | ring_rst_copy_q);

    // stop chain with a small register block behind every stop
    logic host_valid = 1'b0;
    logic host_sop = 1'b0;
    logic [15:0] host_data = '0;

    wire [STOPS:0] link_valid;
    wire [STOPS:0] link_sop;
    wire [15:0] link_data [STOPS+1];
    wire [STOPS-1:0] reg_req;
    wire [STOPS-1:0] reg_write;
    wire [10:0] reg_addr [STOPS];
    wire [31:0] reg_wdata [STOPS];
    wire [31:0] reg_rdata [STOPS];
    wire [STOPS-1:0] reg_error;
    wire [31:0] contents [STOPS][1:3];

    assign link_valid[0] = host_valid;
    assign link_sop[0] = host_sop;
    assign link_data[0] = host_data;

    for (genvar s = 0; s < STOPS; s++) begin : g_stop
        qrd_ring_stop u_stop (
            .ring_clk         (ring_clk),
            .ring_rst         (top_ring_rst_q),
            .clk              (clk),
            .core_rst_q       (core_rst_q[s]),
            .stop_id          (3'(s)),
            .broadcast_member (s >= 2),
            .broadcast_last   (s == STOPS - 1),
            .ring_in_valid    (link_valid[s]),
            .ring_in_sop      (link_sop[s]),
            .ring_in_data     (link_data[s]),
            .ring_out_valid   (link_valid[s+1]),
            .ring_out_sop     (link_sop[s+1]),
            .ring_out_data    (link_data[s+1]),
            .reg_req          (reg_req[s]),
            .reg_write        (reg_write[s]),
            .reg_addr         (reg_addr[s]),
            .reg_wdata        (reg_wdata[s]),
            .reg_rdata        (reg_rdata[s]),
            .reg_error        (reg_error[s])
        );

        ring_bench_regs #(.ID(32'h51D0_0000 + s)) u_regs (
            .clk       (clk),
            .rst       (core_rst_q[s]),
            .reg_req   (reg_req[s]),
            .reg_write (reg_write[s]),
            .reg_addr  (reg_addr[s]),
            .reg_wdata (reg_wdata[s]),
            .reg_rdata (reg_rdata[s]),
            .reg_error (reg_error[s]),
            .first     (contents[s][1]),
            .second    (contents[s][2]),
            .last      (contents[s][3])
        );
    end

    wire out_valid = link_valid[STOPS] & ~ring_rst_copy_q;
    wire out_sop = link_sop[STOPS];
    wire [15:0] out_data = link_data[STOPS];

    // scoreboard state
    logic [1:0] msg_op;
    logic [2:0] msg_stop;
    logic [10:0] msg_addr;
    logic [31:0] msg_data;
    bit msg_valid = 1'b0;
    bit outstanding = 1'b0;
    bit aborted = 1'b0;
    bit core_touch = 1'b0;
    bit settled_refusal = 1'b0;
    int applied [STOPS];
    logic [31:0] applied_value [STOPS];
    bit applied_error [STOPS];
    logic [31:0] shadow [STOPS][4];
    realtime send_time;
    realtime last_core_rise = -1000.0;
    int send_edge;
    int ring_edges = 0;

    int failures = 0;
    int messages = 0;
    int ok_responses = 0;
    int register_errors = 0;
    int reset_errors = 0;
    int aborts = 0;
    int applications = 0;
    int passed_through = 0;
    int ok_latency_min = 1000;
    int ok_latency_max = 0;

    function automatic void fail(string text);
        $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
        failures++;
        if (failures >= 10) begin
            $display("BENCH FAIL stopped after %0d failures", failures);
            $finish;
        end
    endfunction

    function automatic int register_index(logic [10:0] addr);
        case (addr)
            11'h000: return 0;
            11'h001: return 1;
            11'h002: return 2;
            11'h7ff: return 3;
            default: return -1;
        endcase
    endfunction

    function automatic bit expected_error(logic write, logic [10:0] addr);
        int index = register_index(addr);
        return index < 0 || (index == 0 && write);
    endfunction

    function automatic bit is_target(int s);
        if (msg_stop == 3'd7)
            return s >= 2;
        return s == msg_stop;
    endfunction

    function automatic void reset_shadow(int s);
        shadow[s][0] = 32'h51D0_0000 + s;
        shadow[s][1] = '0;
        shadow[s][2] = '0;
        shadow[s][3] = '0;
    endfunction

    // register side: every access belongs to the current message and lands once
    always @(posedge clk) begin
        for (int s = 0; s < STOPS; s++) begin
            if (reg_req[s]) begin
                int index;
                bit error;
                index = register_index(reg_addr[s]);
                error = expected_error(reg_write[s], reg_addr[s]);
                applications++;
                if (!msg_valid || msg_op[1])
                    fail($sformatf("stop %0d: access with no request", s));
                else if (!is_target(s))
                    fail($sformatf("stop %0d: access for stop %0d", s, msg_stop));
                else if (applied[s] != 0)
                    fail($sformatf("stop %0d: access applied twice", s));
                else if (reg_write[s] !== msg_op[0] || reg_addr[s] !== msg_addr || reg_wdata[s] !== msg_data)
                    fail($sformatf("stop %0d: access %0d %h %h does not match request %0d %h %h", s,
                                   reg_write[s], reg_addr[s], reg_wdata[s], msg_op[0], msg_addr, msg_data));
                else begin
                    if (reg_error[s] !== error)
                        fail($sformatf("stop %0d: register error %0d, expected %0d", s, reg_error[s], error));
                    applied[s] = 1;
                    applied_error[s] = error;
                    applied_value[s] = index >= 0 ? shadow[s][index] : 32'd0;
                    if (reg_rdata[s] !== applied_value[s])
                        fail($sformatf("stop %0d: read data %h, expected %h", s, reg_rdata[s], applied_value[s]));
                    if (reg_write[s] && !error)
                        shadow[s][index] = reg_wdata[s];
                end
            end
            if (core_rst_q[s])
                reset_shadow(s);
        end
    end

    always @(negedge clk) begin
        for (int s = 0; s < STOPS; s++)
            for (int index = 1; index < 4; index++)
                if (contents[s][index] !== shadow[s][index])
                    fail($sformatf("stop %0d: register %0d is %h, expected %h", s, index,
                                   contents[s][index], shadow[s][index]));
    end

    // ring output
    logic [15:0] flits [3];
    int flit_count = 0;
    int head_edge;

    always @(posedge ring_clk) begin
        ring_edges++;
        if (!out_valid && (out_sop || out_data != 16'd0))
            fail("ring_out_sop or ring_out_data set without ring_out_valid");
        if (top_ring_rst_q || ring_rst_copy_q) begin
            flit_count = 0;
            if (outstanding && aborted) begin
                outstanding = 1'b0;
                aborts++;
            end
        end else if (out_valid) begin
            if (out_sop) begin
                if (flit_count != 0)
                    fail("sop inside a message");
                flits[0] = out_data;
                flit_count = 1;
                head_edge = ring_edges;
            end else if (flit_count == 0) begin
                fail("flit without sop");
            end else begin
                flits[flit_count] = out_data;
                flit_count = flit_count == 2 ? 0 : flit_count + 1;
                if (flit_count == 0)
                    check_response(head_edge - send_edge);
            end
        end
    end

    function automatic void check_response(int latency);
        int responder;
        bit error;
        logic [31:0] data;
        logic [31:0] expected;
        if (!outstanding) begin
            if (!aborted)
                fail($sformatf("response %h %h %h with no message", flits[0], flits[1], flits[2]));
            return;
        end
        outstanding = 1'b0;
        data = {flits[2], flits[1]};

        if (msg_op[1] || msg_stop == 3'd6) begin
            if (flits[0] !== {msg_op, msg_stop, msg_addr} || data !== msg_data)
                fail($sformatf("message for stop %0d came back changed", msg_stop));
            if (latency != STOPS)
                fail($sformatf("pass-through took %0d ring cycles, expected %0d", latency, STOPS));
            passed_through++;
            return;
        end

        if (flits[0][15] !== 1'b1 || flits[0][13:0] !== {msg_stop, msg_addr})
            fail($sformatf("response header %h for request %h", flits[0], {msg_op, msg_stop, msg_addr}));
        error = flits[0][14];
        responder = msg_stop == 3'd7 ? STOPS - 1 : int'(msg_stop);

        if (!error) begin
            ok_responses++;
            ok_latency_min = latency < ok_latency_min ? latency : ok_latency_min;
            ok_latency_max = latency > ok_latency_max ? latency : ok_latency_max;
            if (applied[responder] != 1 || applied_error[responder])
                fail($sformatf("ok response from stop %0d without a good access", responder));
            expected = msg_op[0] ? msg_data : applied_value[responder];
        end else if (applied[responder] == 1 && applied_error[responder] && !settled_refusal) begin
            register_errors++;
            expected = msg_op[0] ? msg_data : applied_value[responder];
        end else begin
            reset_errors++;
            if (!core_touch)
                fail($sformatf("error response from stop %0d with no clk reset near", responder));
            expected = msg_op[0] ? msg_data : 32'd0;
            if (settled_refusal && latency != 9)
                fail($sformatf("refusal took %0d ring cycles, expected 9", latency));
        end
        if (data !== expected)
            fail($sformatf("response data %h, expected %h", data, expected));
    endfunction

    // a message whose clk side saw no reset must land on every target
    function automatic void retire();
        if (!msg_valid || msg_op[1] || core_touch || aborted)
            return;
        for (int s = 0; s < STOPS; s++)
            if (is_target(s) && applied[s] != 1)
                fail($sformatf("stop %0d: message %0d %0d %h never applied", s, msg_op, msg_stop, msg_addr));
    endfunction

    // reset pulses
    task automatic pulse(input bit ring, input realtime delay, input realtime width);
        fork
            begin
                #(delay);
                if (ring) begin
                    ring_rst_n = 1'b0;
                    if (outstanding)
                        aborted = 1'b1;
                    #(width);
                    ring_rst_n = 1'b1;
                end else begin
                    rst_n = 1'b0;
                    core_touch = 1'b1;
                    #(width);
                    rst_n = 1'b1;
                    last_core_rise = $realtime;
                end
            end
        join_none
    endtask

    // host, one message outstanding at a time
    task automatic send(input logic [1:0] op, input logic [2:0] stop, input logic [10:0] addr,
                        input logic [31:0] data, input int reset_kind = 0,
                        input realtime delay = 0.0, input realtime width = 0.0);
        @(negedge ring_clk);
        while (!ring_in_ready || outstanding)
            @(negedge ring_clk);
        retire();
        msg_op = op;
        msg_stop = stop;
        msg_addr = addr;
        msg_data = data;
        msg_valid = 1'b1;
        outstanding = 1'b1;
        aborted = 1'b0;
        core_touch = !rst_n || ($realtime - last_core_rise < REFUSE_WINDOW);
        for (int s = 0; s < STOPS; s++)
            applied[s] = 0;
        send_time = $realtime;
        send_edge = ring_edges + 1;
        messages++;
        if (reset_kind != 0)
            pulse(reset_kind == 2, delay, width);
        host_valid = 1'b1;
        host_sop = 1'b1;
        host_data = {op, stop, addr};
        @(negedge ring_clk);
        host_sop = 1'b0;
        host_data = data[15:0];
        @(negedge ring_clk);
        host_data = data[31:16];
        @(negedge ring_clk);
        host_valid = 1'b0;
        host_data = '0;
    endtask

    task automatic finish_message();
        realtime start = $realtime;
        while (outstanding) begin
            @(negedge ring_clk);
            if ($realtime - start > 3000.0) begin
                fail($sformatf("no response to %0d %0d %h", msg_op, msg_stop, msg_addr));
                outstanding = 1'b0;
            end
        end
    endtask

    task automatic access(input logic [1:0] op, input logic [2:0] stop, input logic [10:0] addr,
                          input logic [31:0] data = 32'd0);
        send(op, stop, addr, data);
        finish_message();
    endtask

    task automatic settle();
        wait (rst_n && ring_rst_n);
        #400.0;
    endtask

    task automatic check_register(input int s, input int index);
        logic [10:0] addr = index == 3 ? 11'h7ff : 11'(index);
        access(2'd0, 3'(s), addr);
    endtask

    // runs
    initial begin
        int seed = 1;
        int trial = 0;
        int targets [8] = '{0, 1, 2, 5, 7, 3, 4, 6};
        logic [10:0] addresses [3] = '{11'h001, 11'h002, 11'h7ff};
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int s = 0; s < STOPS; s++)
            reset_shadow(s);

        #100.0 rst_n = 1'b1;
        last_core_rise = $realtime;
        #57.0 ring_rst_n = 1'b1;
        settle();

        // register map of every stop
        for (int s = 0; s < STOPS; s++) begin
            check_register(s, 0);
            access(2'd1, 3'(s), 11'h001, $urandom);
            access(2'd1, 3'(s), 11'h002, $urandom);
            access(2'd1, 3'(s), 11'h7ff, $urandom);
            for (int index = 1; index < 4; index++)
                check_register(s, index);
            access(2'd1, 3'(s), 11'h000, 32'hdead_beef);
            access(2'd0, 3'(s), 11'h003);
            access(2'd1, 3'(s), 11'h100, 32'h1234_5678);
        end

        // unmapped stop, stray responses and broadcast
        access(2'd0, 3'd6, 11'h001);
        access(2'd1, 3'd6, 11'h7ff, 32'h0bad_cafe);
        access(2'd2, 3'd1, 11'h001, 32'h5555_aaaa);
        access(2'd3, 3'd7, 11'h001, 32'h5555_aaaa);
        access(2'd1, 3'd7, 11'h002, 32'hc0de_0007);
        for (int s = 2; s < STOPS; s++)
            check_register(s, 2);
        check_register(1, 2);
        access(2'd0, 3'd7, 11'h002);
        access(2'd1, 3'd7, 11'h000, 32'h1);
        access(2'd1, 3'd7, 11'h055, 32'h1);

        // refusal while the clk domain is held in reset
        rst_n = 1'b0;
        core_touch = 1'b1;
        #300.0;
        settled_refusal = 1'b1;
        for (int s = 0; s < STOPS + 2; s++)
            if (s != 6)
                access(2'(s % 2), 3'(s), 11'h001, 32'h7777_0000 + s);
        settled_refusal = 1'b0;
        rst_n = 1'b1;
        last_core_rise = $realtime;
        settle();

        // each reset alone at every phase of an access
        for (int kind = 1; kind <= 2; kind++) begin
            for (int length = 0; length < 2; length++) begin
                for (realtime delay = 0.0; delay < 130.0; delay += 0.7) begin
                    automatic int stop = targets[trial % 8];
                    automatic logic [10:0] addr = addresses[trial % 3];
                    automatic logic [1:0] op = trial % 4 == 3 ? 2'd0 : 2'd1;
                    automatic realtime width = length == 0 ? 0.3 : 45.0;
                    send(op, 3'(stop), addr, $urandom, kind, delay, width);
                    finish_message();
                    settle();
                    if (stop < STOPS) begin
                        check_register(stop, register_index(addr));
                    end else if (stop == 7) begin
                        check_register(2, register_index(addr));
                        check_register(5, register_index(addr));
                    end
                    access(2'd1, 3'(trial % STOPS), 11'h001, $urandom);
                    check_register(trial % STOPS, 1);
                    trial++;
                end
            end
        end

        // random traffic with occasional resets
        for (int count = 0; count < 1500; count++) begin
            automatic int stop = targets[$urandom_range(7)];
            automatic int pick = $urandom_range(9);
            automatic logic [10:0] addr = pick < 8 ? addresses[pick % 3] : (pick == 8 ? 11'h000 : 11'($urandom));
            automatic int reset_kind = $urandom_range(19) == 0 ? 1 + $urandom_range(1) : 0;
            send(2'($urandom_range(1)), 3'(stop), addr, $urandom, reset_kind,
                 $urandom_range(1500) / 10.0, $urandom_range(1, 600) / 10.0);
            finish_message();
            if (reset_kind != 0)
                settle();
        end
        settle();
        retire();

        $display("ring_tb: %0d messages, %0d ok, %0d register errors, %0d reset errors, %0d aborted, %0d passed through",
                 messages, ok_responses, register_errors, reset_errors, aborts, passed_through);
        $display("ring_tb: %0d register accesses, ok latency %0d to %0d ring cycles",
                 applications, ok_latency_min, ok_latency_max);
        if (failures == 0 && ok_responses > 0 && reset_errors > 0 && aborts > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", failures);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
