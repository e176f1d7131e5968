`timescale 1ns/1ps

module qrd_tb;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  logic est_valid = 1'b0;
  wire est_ready;
  logic [63:0] est_data = '0;
  logic est_sop = 1'b0;
  logic est_last = 1'b0;
  logic [7:0] est_exp = '0;

  wire dm_valid;
  logic dm_ready = 1'b0;
  wire [127:0] dm_data;
  wire [7:0] dm_exp;
  wire [3:0] dm_flags;

  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic ring_in_sop = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_sop;
  wire [15:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  qrd_top dut (.*);

  // run settings
  string test_name;
  real period_ns = 1.25;
  int max_failures = 3;
  int failures = 0;
  bit done = 1'b0;

  // stimulus
  logic [63:0] beat_data[$];
  logic [7:0] beat_exp[$];
  logic beat_sop[$];
  logic beat_last[$];
  int valid_cycle[$];
  logic valid_level[$];
  int ready_cycle[$];
  logic ready_level[$];
  longint rst_time[$];
  logic rst_level[$];
  longint ring_rst_time[$];
  logic ring_rst_level[$];
  int message_cycle[$];
  logic [47:0] message_flits[$];
  int end_cycle = -1;

  // parts of a joined case, each closed by its own E line
  int part_end[$];
  int part_beats[$];
  int part_messages[$];
  int part_index = 0;

  // expected trace
  int c_cycle[$];
  logic [4:0] c_care[$];
  logic c_ready[$];
  logic c_valid[$];
  logic [127:0] c_data[$];
  logic [7:0] c_exp[$];
  logic [3:0] c_flags[$];
  int g_cycle[$];
  logic [3:0] g_care[$];
  logic g_ready[$];
  logic g_valid[$];
  logic g_sop[$];
  logic [15:0] g_data[$];
  string figure_name[$];
  string figure_value[$];

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    failures++;
    if (failures >= max_failures) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      done = 1'b1;
      $finish;
    end
  endfunction

  function automatic void fail_setup(string message);
    $display("BENCH FAIL %s", message);
    done = 1'b1;
    $finish;
  endfunction

  // one trace field, with x for not compared
  function automatic bit parse_field(string text, output logic [127:0] value);
    value = '0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "x" || text[i] == "X")
        return 1'b0;
    if ($sscanf(text, "%h", value) != 1)
      fail_setup($sformatf("bad trace field '%s'", text));
    return 1'b1;
  endfunction

  function automatic bit skip_line(string line);
    if (line.len() == 0)
      return 1'b1;
    return line[0] == "#" || line[0] == "/" || line[0] == "\n" || line[0] == "\r" || line[0] == " ";
  endfunction

  function automatic void read_stimulus(string path);
    int fd;
    string line;
    int count;
    int sop;
    int last;
    int number;
    int level;
    longint time_ps;
    logic [7:0] exponent;
    logic [63:0] data;
    logic [15:0] flit0;
    logic [15:0] flit1;
    logic [15:0] flit2;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_setup($sformatf("cannot open %s", path));
      return;
    end

    while (!done && $fgets(line, fd) > 0) begin
      if (skip_line(line))
        continue;

      case (line[0])
        "B": begin
          count = $sscanf(line, "B %d %d %h %h", sop, last, exponent, data);
          if (count != 4)
            fail_setup($sformatf("bad beat line in %s: %s", path, line));
          beat_sop.push_back(sop[0]);
          beat_last.push_back(last[0]);
          beat_exp.push_back(exponent);
          beat_data.push_back(data);
        end
        "V", "D": begin
          count = $sscanf(line.substr(1, line.len() - 1), "%d %d", number, level);
          if (count != 2)
            fail_setup($sformatf("bad line in %s: %s", path, line));
          if (line[0] == "V") begin
            valid_cycle.push_back(number);
            valid_level.push_back(level[0]);
          end else begin
            ready_cycle.push_back(number);
            ready_level.push_back(level[0]);
          end
        end
        "R", "Q": begin
          count = $sscanf(line.substr(1, line.len() - 1), "%d %d", time_ps, level);
          if (count != 2)
            fail_setup($sformatf("bad line in %s: %s", path, line));
          if (line[0] == "R") begin
            rst_time.push_back(time_ps);
            rst_level.push_back(level[0]);
          end else begin
            ring_rst_time.push_back(time_ps);
            ring_rst_level.push_back(level[0]);
          end
        end
        "M": begin
          count = $sscanf(line, "M %d %h %h %h", number, flit0, flit1, flit2);
          if (count != 4)
            fail_setup($sformatf("bad message line in %s: %s", path, line));
          message_cycle.push_back(number);
          message_flits.push_back({flit2, flit1, flit0});
        end
        "E": begin
          if ($sscanf(line, "E %d", number) != 1)
            fail_setup($sformatf("bad end line in %s: %s", path, line));
          else if (number <= end_cycle)
            fail_setup($sformatf("end line before the end of the part above in %s: %s", path, line));
          end_cycle = number;
          part_end.push_back(number);
          part_beats.push_back(beat_data.size());
          part_messages.push_back(message_cycle.size());
        end
        default:
          fail_setup($sformatf("unknown line in %s: %s", path, line));
      endcase
    end
    $fclose(fd);

    if (!done && end_cycle < 0)
      fail_setup($sformatf("%s has no E line", path));

    // lines after the last E line belong to the last part
    if (!done) begin
      part_beats[part_beats.size() - 1] = beat_data.size();
      part_messages[part_messages.size() - 1] = message_cycle.size();
    end
  endfunction

  function automatic void read_trace(string path);
    int fd;
    string line;
    string kind;
    string field[5];
    string name;
    string value;
    logic [127:0] word[5];
    logic [4:0] care;
    int number;
    int count;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_setup($sformatf("cannot open %s", path));
      return;
    end

    while (!done && $fgets(line, fd) > 0) begin
      if (skip_line(line))
        continue;

      case (line[0])
        "C": begin
          count = $sscanf(line, "C %d %s %s %s %s %s", number, field[0], field[1], field[2], field[3], field[4]);
          if (count != 6)
            fail_setup($sformatf("bad C line in %s: %s", path, line));
          for (int i = 0; i < 5; i++)
            care[i] = parse_field(field[i], word[i]);
          c_cycle.push_back(number);
          c_care.push_back(care);
          c_ready.push_back(word[0][0]);
          c_valid.push_back(word[1][0]);
          c_data.push_back(word[2]);
          c_exp.push_back(word[3][7:0]);
          c_flags.push_back(word[4][3:0]);
        end
        "G": begin
          count = $sscanf(line, "G %d %s %s %s %s", number, field[0], field[1], field[2], field[3]);
          if (count != 5)
            fail_setup($sformatf("bad G line in %s: %s", path, line));
          for (int i = 0; i < 4; i++)
            care[i] = parse_field(field[i], word[i]);
          g_cycle.push_back(number);
          g_care.push_back(care[3:0]);
          g_ready.push_back(word[0][0]);
          g_valid.push_back(word[1][0]);
          g_sop.push_back(word[2][0]);
          g_data.push_back(word[3][15:0]);
        end
        "F": begin
          if ($sscanf(line, "F %s %s", name, value) != 2)
            fail_setup($sformatf("bad F line in %s: %s", path, line));
          figure_name.push_back(name);
          figure_value.push_back(value);
        end
        default:
          fail_setup($sformatf("unknown line in %s: %s", path, line));
      endcase
    end
    $fclose(fd);
    if (done)
      return;

    if (c_cycle.size() == 0 || c_cycle[0] != 0)
      fail_setup($sformatf("%s does not start with a C line for cycle 0", path));
    else if (g_cycle.size() == 0 || g_cycle[0] != 0)
      fail_setup($sformatf("%s does not start with a G line for ring cycle 0", path));
  endfunction

  // reset pipelines of the top and the partitions, for the gating checks
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic core_top_reset = 1'b0;
  logic core_part_reset = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  logic ring_top_reset = 1'b0;
  logic ring_part_reset = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      {core_sync2, core_sync1} <= 2'b00;
    else
      {core_sync2, core_sync1} <= {core_sync1, 1'b1};

  always @(posedge clk) begin
    core_top_reset <= !core_sync2;
    core_part_reset <= core_top_reset;
  end

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      {ring_sync2, ring_sync1} <= 2'b00;
    else
      {ring_sync2, ring_sync1} <= {ring_sync1, 1'b1};

  always @(posedge ring_clk) begin
    ring_top_reset <= !ring_sync2;
    ring_part_reset <= ring_top_reset;
  end

  // clk domain state
  int cycle = -1;
  int beat_index = 0;
  int valid_index = 0;
  int ready_index = 0;
  int c_index = 0;
  logic valid_level_now = 1'b0;
  logic [4:0] expect_care = '0;
  logic expect_ready;
  logic expect_valid;
  logic [127:0] expect_data;
  logic [7:0] expect_exp;
  logic [3:0] expect_flags;

  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic last_dm_valid = 1'b0;
  logic last_dm_ready = 1'b0;
  logic [127:0] last_dm_data;
  logic [7:0] last_dm_exp;
  logic [3:0] last_dm_flags;
  logic last_part_reset = 1'b0;
  bit core_reset_acted = 1'b0;

  int beats_since_reset = 0;
  int records_in = 0;
  int results_out = 0;
  int first_edge_out = -1;
  int edge_256 = -1;
  int edge_1024 = -1;
  int last_transfer_edge = -1;

  function automatic void compare_clk(string name, logic [127:0] expected, logic [127:0] actual, int digits);
    if (actual !== expected)
      fail($sformatf("cycle %0d %s expected %0s got %0s", cycle, name,
                     hex(expected, digits), hex(actual, digits)));
  endfunction

  function automatic string hex(logic [127:0] value, int digits);
    string text;
    text = "";
    for (int i = digits - 1; i >= 0; i--)
      text = {text, $sformatf("%h", value[4*i +: 4])};
    return text;
  endfunction

  function automatic void clk_step();
    logic ready_now;
    logic dm_valid_now;
    logic [127:0] dm_data_now;
    logic [7:0] dm_exp_now;
    logic [3:0] dm_flags_now;

    cycle++;

    // transfers at the edge that opened this cycle, none before the first reset has acted
    if (last_part_reset) begin
      beats_since_reset = 0;
      records_in = 0;
      results_out = 0;
    end
    if (core_reset_acted && last_valid && last_ready) begin
      beat_index++;
      beats_since_reset++;
      if (beats_since_reset % 40 == 0)
        records_in++;
    end
    if (core_reset_acted && last_dm_valid && last_dm_ready) begin
      results_out++;
      last_transfer_edge = cycle;
      if (results_out == 256)
        edge_256 = cycle;
      if (results_out == 1024)
        edge_1024 = cycle;
      if (results_out > records_in)
        fail($sformatf("cycle %0d result %0d taken with only %0d records in", cycle, results_out, records_in));
    end
    if (last_part_reset && !core_part_reset) begin
      first_edge_out = cycle + 1;
      edge_256 = -1;
      edge_1024 = -1;
      last_transfer_edge = -1;
    end

    ready_now = est_ready;
    dm_valid_now = dm_valid;
    dm_data_now = dm_data;
    dm_exp_now = dm_exp;
    dm_flags_now = dm_flags;

    // own protocol checks
    if (core_part_reset)
      core_reset_acted = 1'b1;
    if (core_reset_acted && $isunknown({ready_now, dm_valid_now, dm_data_now, dm_exp_now, dm_flags_now}))
      fail($sformatf("cycle %0d unknown value on a clk domain output", cycle));
    if (core_part_reset && ready_now === 1'b1)
      fail($sformatf("cycle %0d est_ready high while the staging logic is in reset", cycle));
    if (core_part_reset && dm_valid_now === 1'b1)
      fail($sformatf("cycle %0d dm_valid high while the staging logic is in reset", cycle));
    if (last_dm_valid && !last_dm_ready && !core_part_reset) begin
      if (dm_valid_now !== 1'b1)
        fail($sformatf("cycle %0d dm_valid fell before the result was taken", cycle));
      else if ({dm_data_now, dm_exp_now, dm_flags_now} !== {last_dm_data, last_dm_exp, last_dm_flags})
        fail($sformatf("cycle %0d dm result changed before it was taken", cycle));
    end

    // trace
    while (c_index < c_cycle.size() && c_cycle[c_index] <= cycle) begin
      expect_care = c_care[c_index];
      expect_ready = c_ready[c_index];
      expect_valid = c_valid[c_index];
      expect_data = c_data[c_index];
      expect_exp = c_exp[c_index];
      expect_flags = c_flags[c_index];
      c_index++;
    end
    if (expect_care[0])
      compare_clk("est_ready", 128'(expect_ready), 128'(ready_now), 1);
    if (expect_care[1])
      compare_clk("dm_valid", 128'(expect_valid), 128'(dm_valid_now), 1);
    if (expect_care[2])
      compare_clk("dm_data", expect_data, dm_data_now, 32);
    if (expect_care[3])
      compare_clk("dm_exp", 128'(expect_exp), 128'(dm_exp_now), 2);
    if (expect_care[4])
      compare_clk("dm_flags", 128'(expect_flags), 128'(dm_flags_now), 1);

    // inputs for this cycle
    while (valid_index < valid_cycle.size() && valid_cycle[valid_index] <= cycle) begin
      valid_level_now = valid_level[valid_index];
      valid_index++;
    end
    while (ready_index < ready_cycle.size() && ready_cycle[ready_index] <= cycle) begin
      dm_ready = ready_level[ready_index];
      ready_index++;
    end
    if (valid_level_now && beat_index < beat_data.size()) begin
      est_valid = 1'b1;
      est_data = beat_data[beat_index];
      est_sop = beat_sop[beat_index];
      est_last = beat_last[beat_index];
      est_exp = beat_exp[beat_index];
    end else begin
      est_valid = 1'b0;
      est_data = '0;
      est_sop = 1'b0;
      est_last = 1'b0;
      est_exp = '0;
    end

    last_valid = est_valid;
    last_ready = ready_now;
    last_dm_valid = dm_valid_now;
    last_dm_ready = dm_ready;
    last_dm_data = dm_data_now;
    last_dm_exp = dm_exp_now;
    last_dm_flags = dm_flags_now;
    last_part_reset = core_part_reset;

    if (cycle == end_cycle)
      finish_run();
    else if (part_index < part_end.size() && cycle == part_end[part_index])
      finish_part();
  endfunction

  // outputs are sampled and inputs driven at the falling edges, away from every flop edge
  always @(negedge clk)
    if (!done)
      clk_step();

  // ring domain state
  int ring_cycle = -1;
  int g_index = 0;
  int message_index = 0;
  logic [3:0] ring_care = '0;
  logic ring_expect_ready;
  logic ring_expect_valid;
  logic ring_expect_sop;
  logic [15:0] ring_expect_data;
  bit ring_reset_acted = 1'b0;

  bit outstanding = 1'b0;
  int send_flit = 3;
  logic [47:0] send_message;
  bit request_pending = 1'b0;
  logic [47:0] request;
  int flits_seen = 0;
  logic [47:0] response;

  function automatic bit register_exists(int stop, int address, bit write);
    case (stop)
      0: return address <= 2 && !(write && address != 1);
      1: return address <= 3 && !(write && address != 3);
      2, 3, 4, 5, 7: return address <= 4 && !(write && address == 1) && !(!write && address == 3);
      default: return 1'b0;
    endcase
  endfunction

  function automatic void check_response();
    int request_op;
    int request_stop;
    int request_address;
    int response_op;

    request_op = int'(request[15:14]);
    request_stop = int'(request[13:11]);
    request_address = int'(request[10:0]);
    response_op = int'(response[15:14]);

    if (!request_pending) begin
      fail($sformatf("ring cycle %0d message %h %h %h on ring_out with no request outstanding",
                     ring_cycle, response[15:0], response[31:16], response[47:32]));
      return;
    end
    request_pending = 1'b0;

    if (request_op >= 2 || request_stop == 6) begin
      if (response !== request)
        fail($sformatf("ring cycle %0d message for no stop came back as %h %h %h", ring_cycle,
                       response[15:0], response[31:16], response[47:32]));
      return;
    end
    if (response_op < 2 || response[13:0] !== request[13:0])
      fail($sformatf("ring cycle %0d response header %h to request header %h", ring_cycle,
                     response[15:0], request[15:0]));
    else if (response_op == 2 && !register_exists(request_stop, request_address, request_op == 1))
      fail($sformatf("ring cycle %0d ok response to request header %h, which must be refused",
                     ring_cycle, request[15:0]));
    else if (request_op == 1 && response[47:16] !== request[47:16])
      fail($sformatf("ring cycle %0d write response data %h, written %h", ring_cycle,
                     response[47:16], request[47:16]));
    else if (response_op == 3 && request_op == 0 && response[47:16] !== 32'h0)
      fail($sformatf("ring cycle %0d error response to a read carries data %h", ring_cycle, response[47:16]));
    else if (response_op == 2 && request_op == 0 && request_stop == 0 && request_address == 0 &&
             response[47:16] !== 32'h51D0_0100)
      fail($sformatf("ring cycle %0d ID read as %h", ring_cycle, response[47:16]));
  endfunction

  function automatic void compare_ring(string name, logic [15:0] expected, logic [15:0] actual, int digits);
    if (actual !== expected)
      fail($sformatf("ring cycle %0d %s expected %0s got %0s", ring_cycle, name,
                     hex(128'(expected), digits), hex(128'(actual), digits)));
  endfunction

  function automatic void ring_step();
    logic ready_now;
    logic valid_now;
    logic sop_now;
    logic [15:0] data_now;
    bit response_done;

    ring_cycle++;
    ready_now = ring_in_ready;
    valid_now = ring_out_valid;
    sop_now = ring_out_sop;
    data_now = ring_out_data;

    // own protocol checks
    if (ring_part_reset)
      ring_reset_acted = 1'b1;
    if (ring_reset_acted && $isunknown({ready_now, valid_now, sop_now, data_now}))
      fail($sformatf("ring cycle %0d unknown value on a ring output", ring_cycle));
    if ((ring_top_reset || ring_part_reset) && ready_now === 1'b1)
      fail($sformatf("ring cycle %0d ring_in_ready high while a ring stop is in reset", ring_cycle));
    if (ring_part_reset && valid_now === 1'b1)
      fail($sformatf("ring cycle %0d ring_out_valid high while the last ring stop is in reset", ring_cycle));

    // trace
    while (g_index < g_cycle.size() && g_cycle[g_index] <= ring_cycle) begin
      ring_care = g_care[g_index];
      ring_expect_ready = g_ready[g_index];
      ring_expect_valid = g_valid[g_index];
      ring_expect_sop = g_sop[g_index];
      ring_expect_data = g_data[g_index];
      g_index++;
    end
    if (ring_care[0])
      compare_ring("ring_in_ready", 16'(ring_expect_ready), 16'(ready_now), 1);
    if (ring_care[1])
      compare_ring("ring_out_valid", 16'(ring_expect_valid), 16'(valid_now), 1);
    if (ring_care[2])
      compare_ring("ring_out_sop", 16'(ring_expect_sop), 16'(sop_now), 1);
    if (ring_care[3])
      compare_ring("ring_out_data", ring_expect_data, data_now, 4);

    // message format on ring_out
    response_done = 1'b0;
    if (!ring_reset_acted) begin
      flits_seen = 0;
    end else if (ring_part_reset) begin
      flits_seen = 0;
      request_pending = 1'b0;
    end else if (valid_now === 1'b1) begin
      if (sop_now === 1'b1) begin
        if (flits_seen != 0)
          fail($sformatf("ring cycle %0d message on ring_out cut after %0d flits", ring_cycle, flits_seen));
        response = {32'h0, data_now};
        flits_seen = 1;
      end else if (flits_seen == 0) begin
        fail($sformatf("ring cycle %0d flit on ring_out without a header", ring_cycle));
      end else begin
        response[16*flits_seen +: 16] = data_now;
        flits_seen++;
      end
      if (flits_seen == 3) begin
        check_response();
        flits_seen = 0;
        response_done = 1'b1;
      end
    end else if (flits_seen != 0) begin
      fail($sformatf("ring cycle %0d gap inside a message on ring_out", ring_cycle));
      flits_seen = 0;
    end

    // host
    if (ready_now !== 1'b1)
      outstanding = 1'b0;
    if (send_flit < 3) begin
      ring_in_valid = 1'b1;
      ring_in_sop = 1'b0;
      ring_in_data = send_message[16*send_flit +: 16];
      send_flit++;
    end else if (message_index < message_cycle.size() && message_cycle[message_index] <= ring_cycle &&
                 ring_reset_acted && ready_now === 1'b1 && !outstanding) begin
      send_message = message_flits[message_index];
      message_index++;
      ring_in_valid = 1'b1;
      ring_in_sop = 1'b1;
      ring_in_data = send_message[15:0];
      send_flit = 1;
      outstanding = 1'b1;
      request_pending = 1'b1;
      request = send_message;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sop = 1'b0;
      ring_in_data = '0;
    end

    // cleared after the host has decided, so the next message starts in the cycle after the last flit
    if (response_done)
      outstanding = 1'b0;
  endfunction

  always @(negedge ring_clk)
    if (!done)
      ring_step();

  // end of run
  function automatic real figure_of(string name, output bit found);
    real value;
    found = 1'b0;
    value = 0.0;
    foreach (figure_name[i])
      if (figure_name[i] == name) begin
        found = 1'b1;
        void'($sscanf(figure_value[i], "%f", value));
      end
    return value;
  endfunction

  function automatic void report_measured(string name, real value);
    bit found;
    real model_value;

    $display("FIGURE %s %.3f", name, value);
    model_value = figure_of(name, found);
    if (!found)
      fail($sformatf("the trace has no figure %s", name));
    else if (value - model_value > 0.001 || model_value - value > 0.001)
      fail($sformatf("%s measured %.3f, model %.3f", name, value, model_value));
  endfunction

  // every part plays out completely, and takes nothing of the next
  function automatic void check_part();
    if (message_index < part_messages[part_index])
      fail($sformatf("%0d ring messages not sent by the end", part_messages[part_index] - message_index));
    if (beat_index < part_beats[part_index])
      fail($sformatf("%0d beats not accepted by the end", part_beats[part_index] - beat_index));
    if (records_in != results_out)
      fail($sformatf("records in %0d and results out %0d since the last reset", records_in, results_out));
    if (message_index > part_messages[part_index])
      fail($sformatf("%0d ring messages of the next part sent by the end of part %0d",
                     message_index - part_messages[part_index], part_index + 1));
    if (beat_index > part_beats[part_index])
      fail($sformatf("%0d beats of the next part accepted by the end of part %0d",
                     beat_index - part_beats[part_index], part_index + 1));
  endfunction

  function automatic void finish_part();
    check_part();
    $display("part %0d ends at cycle %0d: %0d beats, %0d results since the last reset, %0d ring messages",
             part_index + 1, cycle, beat_index, results_out, message_index);
    part_index++;
  endfunction

  function automatic void finish_run();
    int records;

    done = 1'b1;
    records = beat_data.size() / 40;
    check_part();

    // workload figures from the bench's own count of dm transfers
    if (test_name == "workload") begin
      if (records_in != records)
        fail($sformatf("records in %0d of %0d since the last reset", records_in, records));
      if (edge_1024 < 0 || first_edge_out < 0)
        fail("fewer than 1024 results taken, cycles_per_matrix cannot be measured");
      else begin
        report_measured("cycles_per_matrix", real'(edge_1024 - edge_256) / 768.0);
        report_measured("cycles_per_matrix_whole", real'(last_transfer_edge - first_edge_out) / 1024.0);
      end
    end

    foreach (figure_name[i])
      if (!(test_name == "workload" &&
            (figure_name[i] == "cycles_per_matrix" || figure_name[i] == "cycles_per_matrix_whole")))
        $display("FIGURE %s %s", figure_name[i], figure_value[i]);

    if (failures == 0) begin
      $display("run %s: %0d clk cycles, %0d beats, %0d results, %0d ring messages",
               test_name, cycle + 1, beat_index, results_out, message_index);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  // resets at absolute times
  task automatic play_resets();
    longint now_ps;
    now_ps = 0;
    foreach (rst_time[i]) begin
      #(real'(rst_time[i] - now_ps) / 1000.0);
      now_ps = rst_time[i];
      rst_n = rst_level[i];
    end
  endtask

  task automatic play_ring_resets();
    longint now_ps;
    now_ps = 0;
    foreach (ring_rst_time[i]) begin
      #(real'(ring_rst_time[i] - now_ps) / 1000.0);
      now_ps = ring_rst_time[i];
      ring_rst_n = ring_rst_level[i];
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_failures=%d", max_failures));
    if (!$value$plusargs("test=%s", test_name))
      fail_setup("no +test=NAME given");
    else if (period_ns <= 0.0)
      fail_setup("bad +period_ns");
    if (!done)
      read_stimulus({"tests/cases/", test_name, ".stim"});
    if (!done)
      read_trace({"tests/cases/", test_name, ".exp"});
    if (!done)
      start_run();
  end

  task automatic start_run();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever begin
          ring_clk = 1'b1;
          #5;
          ring_clk = 1'b0;
          #5;
        end
      end
      play_resets();
      play_ring_resets();
      begin
        // watchdog, a thousand cycles past the end
        #(real'(end_cycle + 1000) * period_ns);
        fail_setup($sformatf("watchdog at %0t, the run did not end at cycle %0d", $time, end_cycle));
      end
    join_none
  endtask

endmodule
