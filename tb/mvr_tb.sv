// Self-checking top-level testbench of mvr, against the reference model's lines in tests/cases
`timescale 1ns/1ps

module mvr_tb;

  localparam int LANES = 4;
  localparam int WIDTH = 960;
  localparam int LINE_LIMIT = 1250;
  localparam int MAX_LINES = 32;
  localparam int MAX_TABLE_SETS = 8;
  localparam int MAX_SETTINGS = 16;
  localparam int MAX_RENDERS = 48;
  localparam int SETTING_WORDS = 16;
  localparam int SETTING_STRIDE = 20;
  localparam int NONE = 65535;
  localparam int MAX_ERRORS = 40;
  localparam int SLOTS = 4096;

  // Lines a lane may show: the due line, its alternative, a repeat, then later due lines after skipped ones
  localparam int CANDIDATES = 8;

  localparam logic [15:0] BASE = 16'h0400;
  localparam logic [9:0] CONTROL = 10'h200;
  localparam logic [9:0] COMMIT = 10'h201;
  localparam logic [9:0] BORDER_GB = 10'h202;
  localparam logic [9:0] BORDER_R = 10'h203;
  localparam logic [9:0] FRAME_LINES = 10'h204;
  localparam logic [9:0] STATUS = 10'h208;
  localparam logic [9:0] OVERRUN_COUNT = 10'h209;
  localparam logic [9:0] FRAME_COUNT = 10'h20A;
  localparam logic [9:0] IDENT = 10'h20F;
  localparam logic [9:0] LANE_REGISTERS = 10'h210;

  localparam int KIND_TABLE = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_COMMIT = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_READ_ONLY = 4;
  localparam int KIND_UNUSED = 5;

  // Clocks and ports

  real core_period = 8.695;
  real video_period = 13.468;
  real ring_period = 40.0;
  localparam real RING_PHASE = 5.3;

  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic vid_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic layer_valid = 1'b0;
  logic layer_sof = 1'b0;
  logic layer_eol = 1'b0;
  logic [63:0] layer_data = '0;
  logic [LANES-1:0] view_valid;
  logic [LANES-1:0] view_ready = '1;
  logic [24*LANES-1:0] view_data;
  logic [LANES-1:0] view_sof;
  logic [LANES-1:0] view_eol;
  logic [LANES-1:0] view_reverse;
  logic ring_in_valid = 1'b0;
  logic [33:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [33:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mvr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .vid_clk(vid_clk),
    .vid_rst_n(vid_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .layer_valid(layer_valid),
    .layer_sof(layer_sof),
    .layer_eol(layer_eol),
    .layer_data(layer_data),
    .view_valid(view_valid),
    .view_ready(view_ready),
    .view_data(view_data),
    .view_sof(view_sof),
    .view_eol(view_eol),
    .view_reverse(view_reverse),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors

  string test_name = "workload";
  string section = "";
  int errors = 0;

  // A variable bound keeps the simulator from copying the lane checks four times.
  int lane_count = LANES;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  function automatic void error(string message);
    errors++;
    if (section == "")
      $display("ERROR %0d ns %s: %s", $time, test_name, message);
    else
      $display("ERROR %0d ns %s, %s: %s", $time, test_name, section, message);
  endfunction

  always @(errors)
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in %s", errors, test_name);
      $finish;
    end

  // Bench random numbers, independent of the simulator's seed

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic random_bit();
    logic [31:0] word;
    word = random_word();
    return word[7];
  endfunction

  function automatic logic [15:0] random_half();
    logic [31:0] word;
    word = random_word();
    return word[23:8];
  endfunction

  // Cases from the reference model

  logic [63:0] line_memory [MAX_LINES * WIDTH];
  logic [23:0] expect_memory [MAX_RENDERS * LANES * WIDTH];
  logic [15:0] table_memory [MAX_TABLE_SETS * 512];
  logic [15:0] settings_memory [MAX_SETTINGS * SETTING_STRIDE];
  logic [31:0] render_memory [MAX_RENDERS];

  task automatic load_case(string name);
    string prefix;
    prefix = {"tests/cases/bench/", name};
    foreach (render_memory[i])
      render_memory[i] = '1;
    $readmemh({prefix, ".lines.hex"}, line_memory);
    $readmemh({prefix, ".expect.hex"}, expect_memory);
    $readmemh({prefix, ".tables.hex"}, table_memory);
    $readmemh({prefix, ".settings.hex"}, settings_memory);
    $readmemh({prefix, ".renders.hex"}, render_memory);
    if (render_memory[0] === '1)
      error({"no renders read from ", prefix, ".renders.hex"});
  endtask

  function automatic int find_render(int line, int table_set, int settings);
    logic [31:0] key;
    key = {line[15:0], table_set[7:0], settings[7:0]};
    for (int i = 0; i < MAX_RENDERS; i++)
      if (render_memory[i] == key)
        return i;
    error($sformatf("no expected line for input line %0d, table set %0d, settings %0d", line, table_set, settings));
    return 0;
  endfunction

  function automatic logic [15:0] setting_word(int settings, int index);
    return settings_memory[settings * SETTING_STRIDE + index];
  endfunction

  // the model's cycles from a pass's first read to the lane's first output
  function automatic int output_start(int settings, int lane);
    return int'(setting_word(settings, SETTING_WORDS + lane));
  endfunction

  function automatic bit lane_enabled(int settings, int lane);
    return setting_word(settings, 12 + lane) != 0;
  endfunction

  function automatic bit lane_reverse(int settings, int lane);
    logic [7:0] offset;
    offset = setting_word(settings, 4 + lane)[7:0];
    return !offset[7] && offset != 0;
  endfunction

  function automatic int frame_limit(int settings);
    logic [15:0] word;
    int lines;
    word = setting_word(settings, 3);
    lines = int'(word[9:0]);
    return lines == 0 ? 1 : lines;
  endfunction

  // Register map

  function automatic bit in_block(logic [15:0] address);
    return address[15:10] == BASE[15:10];
  endfunction

  function automatic int register_kind(logic [9:0] offset);
    if (offset < 10'h200)
      return KIND_TABLE;
    case (offset)
      CONTROL, BORDER_GB, BORDER_R, FRAME_LINES: return KIND_RW;
      COMMIT: return KIND_COMMIT;
      STATUS: return KIND_STATUS;
      OVERRUN_COUNT, FRAME_COUNT, IDENT: return KIND_READ_ONLY;
      default: ;
    endcase
    if (offset >= LANE_REGISTERS && offset < LANE_REGISTERS + 10'(4 * LANES) && offset[1:0] != 2'b11)
      return KIND_RW;
    return KIND_UNUSED;
  endfunction

  function automatic logic [15:0] stored_value(logic [9:0] offset, logic [15:0] data);
    logic signed [7:0] shift;
    case (offset)
      CONTROL: return data & 16'h0001;
      BORDER_GB: return data;
      BORDER_R: return data & 16'h00FF;
      FRAME_LINES: return data & 16'h03FF;
      default: ;
    endcase
    case (offset[1:0])
      2'b00: return data & 16'h00FF;
      2'b01: begin
        shift = data[7:0];
        if (shift < -8'sd64)
          shift = -8'sd64;
        if (shift > 8'sd64)
          shift = 8'sd64;
        return {8'h00, shift};
      end
      default: return data & 16'h0001;
    endcase
  endfunction

  logic [15:0] shadow [1024];

  function automatic void shadow_reset();
    foreach (shadow[i])
      shadow[i] = '0;
    shadow[FRAME_LINES] = 16'd540;
  endfunction

  // Control ring

  typedef struct packed {
    logic        write;
    logic        acknowledge;
    logic [15:0] address;
    logic [15:0] data;
  } beat_t;

  beat_t ring_requests [$];
  int ring_request_tags [$];
  beat_t ring_result [SLOTS];
  byte ring_result_state [SLOTS];
  int ring_next_tag = 0;
  bit ring_running = 1'b0;
  bit ring_noise = 1'b0;

  beat_t pipe_beat [2];
  bit pipe_valid [2];
  bit pipe_lost [2];
  int pipe_tag [2];

  function automatic void check_beat(beat_t sent, beat_t seen);
    logic [9:0] offset;
    int kind;
    string text;
    text = $sformatf("ring beat %0s %04h data %04h came back as ack %0d data %04h", sent.write ? "write" : "read",
                     sent.address, sent.data, seen.acknowledge, seen.data);
    if (seen.write != sent.write || seen.address != sent.address) begin
      error({text, $sformatf(" with write %0d address %04h", seen.write, seen.address)});
      return;
    end
    if (!in_block(sent.address)) begin
      if (seen != sent)
        error({text, ", but a beat to another block must pass unchanged"});
      return;
    end
    offset = sent.address[9:0];
    kind = register_kind(offset);

    // refused beats and writes keep their data field
    if (sent.write || kind == KIND_TABLE || kind == KIND_UNUSED)
      if (seen.data != sent.data)
        error({text, ", data must pass unchanged"});
    if (kind == KIND_UNUSED || (kind == KIND_TABLE && !sent.write) || (kind == KIND_READ_ONLY && sent.write))
      if (seen.acknowledge)
        error({text, ", this beat must be refused"});
    if (kind == KIND_RW || kind == KIND_STATUS || (kind == KIND_READ_ONLY && !sent.write) || (kind == KIND_COMMIT && !sent.write))
      if (!seen.acknowledge)
        error({text, ", this beat must be served"});
    if (!seen.acknowledge)
      return;

    // served beats
    if (sent.write) begin
      if (kind == KIND_RW)
        shadow[offset] = stored_value(offset, sent.data);
    end else begin
      if (kind == KIND_RW && seen.data != shadow[offset])
        error({text, $sformatf(", expected %04h", shadow[offset])});
      if (kind == KIND_COMMIT && seen.data[15:2] != 0)
        error({text, ", unused COMMIT bits must read 0"});
      if (kind == KIND_STATUS && (seen.data & 16'hFF88) != 0)
        error({text, ", unused STATUS bits must read 0"});
      if (offset == IDENT && seen.data != 16'h4D04)
        error({text, ", expected IDENT 4d04"});
    end
  endfunction

  function automatic beat_t noise_beat();
    beat_t beat;
    logic [31:0] word;
    word = random_word();
    beat.write = word[0];
    beat.acknowledge = word[1];
    beat.data = word[31:16];
    beat.address = random_half();
    if (beat.address[15:10] == BASE[15:10])
      beat.address[15] = ~beat.address[15];
    return beat;
  endfunction

  always @(negedge ring_rst_n)
    pipe_lost[1] = 1'b1;

  always @(negedge vid_rst_n)
    carried_first = 1'b0;

  // ring edges since ring_rst_n rose; the reset synchronizer holds the node for two of them
  int ring_release_edges = 3;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_release_edges = 0;
    else if (ring_release_edges < 3)
      ring_release_edges++;

    if (ring_running) begin

      // beat sampled at the previous edge
      if (!ring_rst_n) begin
        if (ring_out_valid)
          error("ring_out_valid high during ring reset");
        if (pipe_valid[1])
          ring_result_state[pipe_tag[1] % SLOTS] = 2;
      end else begin
        if (ring_out_valid !== (pipe_valid[1] && !pipe_lost[1]))
          error($sformatf("ring_out_valid %0d one cycle after ring_in_valid %0d", ring_out_valid,
                          pipe_valid[1] && !pipe_lost[1]));
        if (pipe_valid[1]) begin
          if (pipe_lost[1]) begin
            ring_result_state[pipe_tag[1] % SLOTS] = 2;
          end else begin
            if (ring_out_valid)
              check_beat(pipe_beat[1], beat_t'(ring_out_data));
            ring_result[pipe_tag[1] % SLOTS] = beat_t'(ring_out_data);
            ring_result_state[pipe_tag[1] % SLOTS] = 1;
          end
        end
      end

      // beat sampled at this edge
      pipe_beat[1] = pipe_beat[0];
      pipe_valid[1] = pipe_valid[0];
      pipe_tag[1] = pipe_tag[0];
      pipe_lost[1] = pipe_lost[0] || ring_release_edges < 3;

      // next beat
      pipe_lost[0] = 1'b0;
      if (ring_requests.size() > 0) begin
        pipe_beat[0] = ring_requests.pop_front();
        pipe_tag[0] = ring_request_tags.pop_front();
        pipe_valid[0] = 1'b1;
        ring_in_valid <= 1'b1;
        ring_in_data <= pipe_beat[0];
      end else if (ring_noise && random_below(3) == 0) begin
        pipe_beat[0] = noise_beat();
        pipe_tag[0] = SLOTS - 1;
        pipe_valid[0] = 1'b1;
        ring_in_valid <= 1'b1;
        ring_in_data <= pipe_beat[0];
      end else begin
        pipe_valid[0] = 1'b0;
        ring_in_valid <= 1'b0;
        ring_in_data <= {2'b00, random_word()};
      end
    end
  end

  task automatic ring_issue(logic write, logic [15:0] address, logic [15:0] data, output int tag,
                            input logic acknowledge = 1'b0);
    beat_t beat;
    beat.write = write;
    beat.acknowledge = acknowledge;
    beat.address = address;
    beat.data = data;
    tag = ring_next_tag % (SLOTS - 1);
    ring_next_tag++;
    ring_result_state[tag] = 0;
    ring_requests.push_back(beat);
    ring_request_tags.push_back(tag);
  endtask

  task automatic ring_collect(int tag, output beat_t result, output bit lost);
    while (ring_result_state[tag] == 0)
      @(posedge ring_clk);
    result = ring_result[tag];
    lost = ring_result_state[tag] == 2;
  endtask

  // Ring host. Tests queue their register work here, so that each step is compiled once. Callers poll on a
  // clock edge rather than wait on an expression, because every wait on an expression is evaluated at every step.

  localparam int HOST_WRITE = 0;
  localparam int HOST_READ = 1;
  localparam int HOST_EXPECT = 2;
  localparam int HOST_WAIT = 3;
  localparam int HOST_TABLES = 4;
  localparam int HOST_SETTINGS = 5;
  localparam int HOST_COMMIT = 6;

  typedef struct packed {
    logic [3:0]  operation;
    logic [9:0]  offset;
    logic [15:0] data;
    logic [15:0] mask;
    logic [31:0] count;
    logic        strict;
    logic [7:0]  ticket;
  } command_t;

  command_t host_commands [$];
  string host_texts [$];
  int host_issued = 0;
  int host_served = 0;
  bit host_done [256];
  logic [15:0] host_data [256];
  bit host_acknowledged [256];
  logic [15:0] table_known [512];
  realtime load_start;
  realtime load_time;

  task automatic host(int operation, logic [9:0] offset, logic [15:0] data, logic [15:0] mask, int count, bit strict,
                      string text, output logic [15:0] result, output bit acknowledged);
    command_t command;
    command.operation = 4'(operation);
    command.offset = offset;
    command.data = data;
    command.mask = mask;
    command.count = 32'(count);
    command.strict = strict;
    command.ticket = 8'(host_issued);
    host_done[command.ticket] = 1'b0;
    host_commands.push_back(command);
    host_texts.push_back(text);
    host_issued++;
    while (!host_done[command.ticket])
      @(posedge ring_clk);
    result = host_data[command.ticket];
    acknowledged = host_acknowledged[command.ticket];
  endtask

  task automatic ring_write(logic [9:0] offset, logic [15:0] data, output bit acknowledged);
    logic [15:0] result;
    host(HOST_WRITE, offset, data, 16'h0000, 0, 1'b0, "", result, acknowledged);
  endtask

  task automatic ring_read(logic [9:0] offset, output logic [15:0] data, output bit acknowledged);
    host(HOST_READ, offset, 16'hDEAD, 16'h0000, 0, 1'b0, "", data, acknowledged);
  endtask

  task automatic write_register(logic [9:0] offset, logic [15:0] data);
    logic [15:0] result;
    bit acknowledged;
    host(HOST_WRITE, offset, data, 16'h0000, 0, 1'b1, "", result, acknowledged);
  endtask

  task automatic read_register(logic [9:0] offset, output logic [15:0] data);
    bit acknowledged;
    host(HOST_READ, offset, 16'hDEAD, 16'h0000, 0, 1'b1, "", data, acknowledged);
  endtask

  task automatic expect_register(logic [9:0] offset, logic [15:0] mask, logic [15:0] value, string what);
    logic [15:0] result;
    bit acknowledged;
    host(HOST_EXPECT, offset, value, mask, 0, 1'b1, what, result, acknowledged);
  endtask

  task automatic wait_register(logic [9:0] offset, logic [15:0] mask, logic [15:0] value, int tries, string what);
    logic [15:0] result;
    bit acknowledged;
    host(HOST_WAIT, offset, value, mask, tries, 1'b1, what, result, acknowledged);
  endtask

  // A load retries refused writes for at most the given number of rounds.
  task automatic load_tables(int table_set, bit every_word, int rounds = 2000);
    logic [15:0] result;
    bit acknowledged;
    host(HOST_TABLES, 10'h000, 16'(rounds), 16'h0000, table_set, every_word, "", result, acknowledged);
  endtask

  task automatic write_settings(int settings, logic [LANES-1:0] lanes = '1, bit globals = 1'b1);
    logic [15:0] result;
    bit acknowledged;
    host(HOST_SETTINGS, 10'h000, 16'h0000, 16'({lanes, globals}), settings, 1'b1, "", result, acknowledged);
  endtask

  task automatic commit_settings();
    logic [15:0] result;
    bit acknowledged;
    host(HOST_COMMIT, COMMIT, 16'h0001, 16'h0000, 0, 1'b1, "", result, acknowledged);
  endtask

  task automatic wait_commit_taken();
    wait_register(COMMIT, 16'h0003, 16'h0002, 400, "commit not taken by the core");
  endtask

  task automatic wait_queue_empty();
    wait_register(STATUS, 16'h0070, 16'h0000, 2000, "table queue not drained");
  endtask

  task automatic host_access(logic write, logic [9:0] offset, logic [15:0] data, output logic [15:0] result,
                             output bit acknowledged);
    int tag;
    beat_t beat;
    bit lost;
    ring_issue(write, BASE | 16'(offset), data, tag);
    ring_collect(tag, beat, lost);
    acknowledged = !lost && beat.acknowledge;
    result = beat.data;
  endtask

  task automatic host_tables(int table_set, bit every_word, int limit);
    int pending [$];
    int refused [$];
    int tags [$];
    int tag;
    int rounds;
    beat_t result;
    bit lost;
    for (int address = 0; address < 512; address++)
      if (every_word || table_known[address] != table_memory[table_set * 512 + address])
        pending.push_back(address);
    load_start = $realtime;
    rounds = 0;
    while (pending.size() > 0) begin
      tags.delete();
      foreach (pending[i]) begin
        ring_issue(1'b1, BASE | 16'(pending[i]), table_memory[table_set * 512 + pending[i]], tag);
        tags.push_back(tag);
      end
      refused.delete();
      foreach (tags[i]) begin
        ring_collect(tags[i], result, lost);
        if (lost || !result.acknowledge)
          refused.push_back(pending[i]);
      end
      if (refused.size() == pending.size())
        repeat (8) @(posedge ring_clk);
      pending = refused;
      rounds++;
      if (rounds >= limit && pending.size() > 0) begin
        error($sformatf("table set %0d still not loaded after %0d rounds, %0d writes refused", table_set, rounds,
                        pending.size()));
        return;
      end
    end
    for (int address = 0; address < 512; address++)
      table_known[address] = table_memory[table_set * 512 + address];
    load_time = $realtime - load_start;
  endtask

  task automatic host_settings(int settings, logic [LANES-1:0] lanes, bit globals);
    int tags [$];
    int tag;
    beat_t result;
    bit lost;
    logic [9:0] offset;
    int lane;
    for (int index = 0; index < SETTING_WORDS; index++) begin
      lane = (index - 4) % 4;
      case (index)
        0: offset = CONTROL;
        1: offset = BORDER_GB;
        2: offset = BORDER_R;
        3: offset = FRAME_LINES;
        default: offset = LANE_REGISTERS + 10'(4 * lane + (index - 4) / 4);
      endcase
      if (index < 4 ? globals : lanes[lane]) begin
        ring_issue(1'b1, BASE | 16'(offset), setting_word(settings, index), tag);
        tags.push_back(tag);
      end
    end
    foreach (tags[i]) begin
      ring_collect(tags[i], result, lost);
      if (lost || !result.acknowledge)
        error($sformatf("settings write to %04h refused", result.address));
    end
  endtask

  initial begin
    command_t command;
    string text;
    logic [15:0] data;
    bit acknowledged;
    forever begin
      wait (host_issued != host_served);
      command = host_commands.pop_front();
      text = host_texts.pop_front();
      data = 16'h0000;
      acknowledged = 1'b1;
      case (int'(command.operation))
        HOST_WRITE: begin
          host_access(1'b1, command.offset, command.data, data, acknowledged);
          if (command.strict && !acknowledged)
            error($sformatf("write of %04h to register %03h refused", command.data, command.offset));
        end
        HOST_READ, HOST_EXPECT: begin
          host_access(1'b0, command.offset, 16'hDEAD, data, acknowledged);
          if (command.strict && !acknowledged)
            error($sformatf("read of register %03h refused", command.offset));
          if (int'(command.operation) == HOST_EXPECT && (data & command.mask) != command.data)
            error($sformatf("%s: register %03h reads %04h, expected %04h under mask %04h", text, command.offset, data,
                            command.data, command.mask));
        end
        HOST_WAIT: begin
          for (int i = 0; i < int'(command.count); i++) begin
            host_access(1'b0, command.offset, 16'hDEAD, data, acknowledged);
            if (acknowledged && (data & command.mask) == command.data)
              break;
            if (i == int'(command.count) - 1)
              error($sformatf("%s: register %03h reads %04h, still not %04h under mask %04h", text, command.offset,
                              data, command.data, command.mask));
            repeat (4) @(posedge ring_clk);
          end
        end
        HOST_TABLES:
          host_tables(int'(command.count), command.strict, int'(command.data));
        HOST_SETTINGS:
          host_settings(int'(command.count), command.mask[LANES:1], command.mask[0]);
        default: begin
          for (int i = 0; i < 200; i++) begin
            host_access(1'b1, COMMIT, 16'h0001, data, acknowledged);
            if (acknowledged)
              break;
            if (i == 199)
              error("every commit refused");
            repeat (3) @(posedge ring_clk);
          end
        end
      endcase
      host_data[command.ticket] = data;
      host_acknowledged[command.ticket] = acknowledged;
      host_done[command.ticket] = 1'b1;
      host_served++;
    end
  end

  // View checker

  typedef struct packed {
    logic [15:0] render;
    logic [15:0] render_alt;
    logic [15:0] group;
    logic        first;
    logic        reverse;
    logic        reverse_alt;
    logic        timed;
    logic [63:0] stamp;
  } expect_t;

  longint core_cycle = 0;
  longint last_ready_low = 0;
  bit checking = 1'b0;
  bit core_accepting = 1'b0;
  bit overrun_mode = 1'b0;
  bit capture_mode = 1'b0;
  bit timing_mode = 1'b0;
  bit core_reset_event = 1'b0;
  int line_cycles_max = 0;

  // power window of the workload: one whole line with every lane busy
  localparam int PEAK_LINE = 5;
  realtime peak_from_ns = 0.0;
  realtime peak_to_ns = 0.0;

  expect_t expected [LANES][$];
  expect_t current [LANES];
  bit in_line [LANES];
  int pixel_count [LANES];
  int lane_lines [LANES];
  longint line_start [LANES];
  bit line_sof [LANES];
  bit line_reverse [LANES];
  bit reverse_changed [LANES];
  bit gap_reported [LANES];
  bit unexpected_reported [LANES];
  bit candidate [LANES][CANDIDATES];
  int candidate_render [LANES][CANDIDATES];
  int first_miss [LANES];
  logic [23:0] first_miss_seen [LANES];
  logic [23:0] first_miss_expected [LANES];
  logic [23:0] line_pixels [LANES][WIDTH];
  logic [23:0] previous_pixels [LANES][WIDTH];
  bit previous_reverse [LANES];
  bit have_previous [LANES];
  int repeats_since_fresh [LANES];
  int repeat_total [LANES];
  int choice [1024];
  logic [23:0] captured [LANES][4][WIDTH];
  int captured_lines [LANES];
  longint timed_first [LANES][$];
  longint timed_last [LANES][$];

  // lines seen at the ports, whether due or not
  int view_lines_seen [LANES];

  bit held [LANES];
  logic [23:0] held_data [LANES];
  bit held_sof [LANES];
  bit held_eol [LANES];

  int burst_lane [$];
  int burst_line [$];
  int burst_pixel [$];
  int burst_length [$];
  int burst_left [LANES];

  function automatic void clear_lanes();
    for (int n = 0; n < lane_count; n++) begin
      expected[n].delete();
      in_line[n] = 1'b0;
      pixel_count[n] = 0;
      held[n] = 1'b0;
      have_previous[n] = 1'b0;
      repeats_since_fresh[n] = 0;
    end
  endfunction

  function automatic void start_line(int n, bit sof, bit reverse);
    current[n] = expected[n][0];
    in_line[n] = 1'b1;
    pixel_count[n] = 0;
    line_start[n] = core_cycle;
    line_sof[n] = sof;
    line_reverse[n] = reverse;
    reverse_changed[n] = 1'b0;
    gap_reported[n] = 1'b0;
    first_miss[n] = -1;
    candidate[n][0] = 1'b1;
    candidate_render[n][0] = int'(current[n].render);
    candidate[n][1] = current[n].render_alt != 16'(NONE);
    candidate_render[n][1] = int'(current[n].render_alt);
    candidate[n][2] = overrun_mode && have_previous[n];
    candidate_render[n][2] = -1;
    for (int c = 3; c < CANDIDATES; c++) begin
      candidate[n][c] = overrun_mode && expected[n].size() > c - 2;
      candidate_render[n][c] = expected[n].size() > c - 2 ? int'(expected[n][c - 2].render) : -1;
    end
  endfunction

  function automatic void finish_line(int n, int count);
    int chosen;
    int pops;
    int group;
    bit want_sof;
    bit want_reverse;
    longint cycles;
    in_line[n] = 1'b0;
    pixel_count[n] = 0;
    lane_lines[n]++;
    if (count != WIDTH) begin
      error($sformatf("lane %0d line of %0d pixels", n, count));
      void'(expected[n].pop_front());
      return;
    end
    if (reverse_changed[n])
      error($sformatf("lane %0d view_reverse changed within a line", n));
    if (timing_mode) begin
      timed_first[n].push_back(line_start[n]);
      timed_last[n].push_back(core_cycle);
    end

    // which expected line this was
    chosen = -1;
    pops = 1;
    if (overrun_mode) begin
      if (candidate[n][0]) begin
        chosen = 0;
      end else if (candidate[n][2]) begin
        chosen = 2;
        pops = 0;
      end else if (repeats_since_fresh[n] >= 1) begin
        for (int c = 3; c < CANDIDATES; c++) begin
          if (candidate[n][c]) begin
            chosen = c;
            pops = c - 1;
            break;
          end
        end
      end
    end else if (current[n].render_alt != 16'(NONE)) begin
      group = int'(current[n].group) % 1024;
      if (candidate[n][0] && candidate[n][1]) begin
        chosen = choice[group] == 1 ? 1 : 0;
      end else if (candidate[n][0]) begin
        chosen = 0;
        if (choice[group] == 1)
          error($sformatf("lane %0d: frame %0d mixes the old and the new values", n, group));
        choice[group] = 0;
      end else if (candidate[n][1]) begin
        chosen = 1;
        if (choice[group] == 0)
          error($sformatf("lane %0d: frame %0d mixes the old and the new values", n, group));
        choice[group] = 1;
      end
    end else if (candidate[n][0]) begin
      chosen = 0;
    end
    if (chosen < 0) begin
      error($sformatf("lane %0d line %0d (render %0d) pixel %0d: expected %06h, seen %06h", n, lane_lines[n] - 1,
                      current[n].render, first_miss[n], first_miss_expected[n], first_miss_seen[n]));
      void'(expected[n].pop_front());
      return;
    end

    // flags of the chosen line
    case (chosen)
      0: begin want_sof = current[n].first; want_reverse = current[n].reverse; end
      1: begin want_sof = current[n].first; want_reverse = current[n].reverse_alt; end
      2: begin want_sof = 1'b0; want_reverse = previous_reverse[n]; end
      default: begin want_sof = expected[n][chosen - 2].first; want_reverse = expected[n][chosen - 2].reverse; end
    endcase
    if (line_sof[n] != want_sof)
      error($sformatf("lane %0d line %0d: view_sof %0d, expected %0d", n, lane_lines[n] - 1, line_sof[n], want_sof));
    if (line_reverse[n] != want_reverse)
      error($sformatf("lane %0d line %0d: view_reverse %0d, expected %0d", n, lane_lines[n] - 1, line_reverse[n],
                      want_reverse));

    if (test_name == "workload" && lane_lines[n] - 1 == PEAK_LINE && $realtime > peak_to_ns)
      peak_to_ns = $realtime;

    // line time
    if (chosen <= 1 && current[n].timed && last_ready_low < longint'(current[n].stamp)) begin
      cycles = core_cycle - longint'(current[n].stamp);
      if (cycles > longint'(LINE_LIMIT))
        error($sformatf("lane %0d line %0d took %0d core cycles from layer_eol", n, lane_lines[n] - 1, cycles));
      if (cycles > longint'(line_cycles_max))
        line_cycles_max = int'(cycles);
    end

    // repeats
    if (chosen == 2) begin
      repeats_since_fresh[n]++;
      repeat_total[n]++;
    end else begin
      if (chosen >= 3 && repeats_since_fresh[n] > pops - 1)
        error($sformatf("lane %0d: %0d repeats for %0d skipped lines", n, repeats_since_fresh[n], pops - 1));
      repeats_since_fresh[n] = 0;
    end
    for (int k = 0; k < WIDTH; k++)
      previous_pixels[n][k] = line_pixels[n][k];
    previous_reverse[n] = line_reverse[n];
    have_previous[n] = 1'b1;
    if (capture_mode && captured_lines[n] < 4) begin
      for (int k = 0; k < WIDTH; k++)
        captured[n][captured_lines[n]][k] = line_pixels[n][k];
      captured_lines[n]++;
    end
    repeat (pops)
      void'(expected[n].pop_front());
  endfunction

  function automatic void transfer(int n, logic [23:0] data, bit sof, bit eol, bit reverse);
    int k;
    logic [23:0] want;
    if (!in_line[n]) begin
      if (expected[n].size() == 0)
        return;
      start_line(n, sof, reverse);
    end
    k = pixel_count[n];
    line_pixels[n][k] = data;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (candidate[n][c]) begin
        if (c == 2)
          want = previous_pixels[n][k];
        else
          want = expect_memory[(candidate_render[n][c] * LANES + n) * WIDTH + k];
        if (want != data) begin
          candidate[n][c] = 1'b0;
          if (c == 0 && first_miss[n] < 0) begin
            first_miss[n] = k;
            first_miss_expected[n] = want;
            first_miss_seen[n] = data;
          end
        end
      end
    end
    if (k > 0 && sof)
      error($sformatf("lane %0d view_sof on pixel %0d", n, k));
    if (reverse != line_reverse[n])
      reverse_changed[n] = 1'b1;
    if (eol != (k == WIDTH - 1)) begin
      error($sformatf("lane %0d view_eol %0d on pixel %0d", n, eol, k));
      if (eol) begin
        finish_line(n, k + 1);
        return;
      end
    end
    pixel_count[n] = k + 1;
    if (k == WIDTH - 1)
      finish_line(n, WIDTH);
  endfunction

  function automatic void check_lane(int n);
    bit valid;
    bit ready;
    logic [23:0] data;
    valid = view_valid[n];
    ready = view_ready[n];
    data = view_data[24 * n +: 24];

    // a pixel holds until it is taken
    if (held[n] && !core_reset_event) begin
      if (!valid)
        error($sformatf("lane %0d dropped view_valid before its pixel was taken", n));
      else if (data != held_data[n] || view_sof[n] != held_sof[n] || view_eol[n] != held_eol[n])
        error($sformatf("lane %0d changed a pixel that was not taken", n));
    end
    held[n] = valid && !ready;
    held_data[n] = data;
    held_sof[n] = view_sof[n];
    held_eol[n] = view_eol[n];
    if (valid && ready && view_eol[n])
      view_lines_seen[n]++;

    if (valid && !in_line[n] && expected[n].size() == 0) begin
      if (!unexpected_reported[n])
        error($sformatf("lane %0d presents a pixel when no line is due", n));
      unexpected_reported[n] = 1'b1;
      return;
    end
    if (in_line[n] && !valid && last_ready_low < line_start[n] && !gap_reported[n]) begin
      error($sformatf("lane %0d stopped within a line at pixel %0d with view_ready high", n, pixel_count[n]));
      gap_reported[n] = 1'b1;
    end
    if (valid && ready)
      transfer(n, data, view_sof[n], view_eol[n], view_reverse[n]);
  endfunction

  function automatic void drive_ready();
    logic [LANES-1:0] next;
    for (int n = 0; n < lane_count; n++) begin
      next[n] = 1'b1;
      if (burst_left[n] > 0) begin
        burst_left[n]--;
        next[n] = 1'b0;
      end else if (view_valid[n]) begin
        foreach (burst_lane[i]) begin
          if (burst_lane[i] == n && burst_line[i] == lane_lines[n] && burst_pixel[i] == pixel_count[n]) begin
            next[n] = 1'b0;
            burst_left[n] = burst_length[i] - 1;
            burst_lane.delete(i);
            burst_line.delete(i);
            burst_pixel.delete(i);
            burst_length.delete(i);
            break;
          end
        end
      end
    end
    view_ready <= next;
  endfunction

  always @(negedge core_rst_n) begin
    if (checking) begin
      clear_lanes();
      core_reset_event = 1'b1;
      core_accepting = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (view_ready != '1)
      last_ready_low = core_cycle;
    if (checking) begin
      if (!core_rst_n) begin
        if (view_valid != '0)
          error($sformatf("view_valid %b during core reset", view_valid));
        for (int n = 0; n < lane_count; n++)
          held[n] = 1'b0;
      end else begin
        for (int n = 0; n < lane_count; n++)
          check_lane(n);
      end
      core_reset_event = 1'b0;
    end
    drive_ready();
  end

  function automatic bit lanes_busy();
    for (int n = 0; n < lane_count; n++)
      if (expected[n].size() > 0 || in_line[n])
        return 1'b1;
    return 1'b0;
  endfunction

  int drain_requested = 0;
  int drain_served = 0;
  int drain_limit = 60000;

  // Waits until every due line has been shown, for at most the given number of core cycles.
  task automatic wait_drained(int limit = 60000);
    int ticket;
    drain_limit = limit;
    drain_requested++;
    ticket = drain_requested;
    while (drain_served < ticket)
      @(posedge core_clk);
  endtask

  initial begin
    int cycles;
    string due;
    forever begin
      wait (drain_requested != drain_served);
      cycles = 0;
      while (lanes_busy()) begin
        @(posedge core_clk);
        cycles++;
        if (cycles > drain_limit) begin
          due = "";
          for (int n = 0; n < lane_count; n++)
            if (expected[n].size() > 0 || in_line[n])
              due = {due, $sformatf(", lane %0d %0d lines (%0d pixels into one)", n, expected[n].size(),
                                    pixel_count[n])};
          error($sformatf("lines still due %0d core cycles after the wait began%s", drain_limit, due));
          clear_lanes();
        end
      end
      drain_served++;
    end
  end

  task automatic end_overrun();
    for (int n = 0; n < lane_count; n++) begin
      if (expected[n].size() > 0 && !in_line[n]) begin
        if (repeats_since_fresh[n] == 0 || expected[n].size() < repeats_since_fresh[n])
          error($sformatf("lane %0d: %0d lines never shown", n, expected[n].size()));
        expected[n].delete();
      end
    end
    wait_drained();
    overrun_mode = 1'b0;
  endtask

  function automatic int repeats_seen();
    int total;
    total = -1;
    for (int n = 0; n < lane_count; n++) begin
      if (total < 0 || repeat_total[n] > total)
        total = repeat_total[n];
    end
    return total;
  endfunction

  // Layer input

  int plan_table = 0;
  int plan_settings = 0;
  int plan_table_alt = -1;
  int plan_settings_alt = -1;
  bit plan_output = 1'b1;
  bit plan_timed = 1'b1;
  int frame_group = 0;
  int frame_lines_sent = 0;
  int lines_handed = 0;
  int lines_started = 0;
  realtime started_ns = 0.0;
  bit carried_first = 1'b0;
  int video_pixel = -1;
  int gap_rate = 0;
  longint last_eol_cycle = 0;

  function automatic void plan(int table_set, int settings, int table_alt = -1, int settings_alt = -1);
    plan_table = table_set;
    plan_settings = settings;
    plan_table_alt = table_alt;
    plan_settings_alt = settings_alt;
    plan_output = 1'b1;
    plan_timed = table_alt < 0 && settings_alt < 0;
  endfunction

  function automatic void line_handed(int line, bit sof);
    expect_t entry;
    bit alternative;
    int table_alt;
    int settings_alt;
    int render;
    int render_alt;
    if (sof) begin
      frame_lines_sent = 0;
      frame_group++;
      choice[frame_group % 1024] = -1;
      if (core_rst_n)
        core_accepting = 1'b1;
    end
    last_eol_cycle = core_cycle;
    lines_handed++;
    alternative = plan_table_alt >= 0 || plan_settings_alt >= 0;
    table_alt = plan_table_alt >= 0 ? plan_table_alt : plan_table;
    settings_alt = plan_settings_alt >= 0 ? plan_settings_alt : plan_settings;
    if (plan_output && core_accepting && frame_lines_sent < frame_limit(plan_settings)) begin
      render = find_render(line, plan_table, plan_settings);
      render_alt = alternative ? find_render(line, table_alt, settings_alt) : NONE;
      for (int n = 0; n < lane_count; n++) begin
        if (alternative && lane_enabled(plan_settings, n) != lane_enabled(settings_alt, n))
          error("bench: alternative settings differ in a lane enable");
        if (lane_enabled(plan_settings, n)) begin
          entry.render = 16'(render);
          entry.render_alt = 16'(render_alt);
          entry.group = 16'(frame_group);
          entry.first = frame_lines_sent == 0;
          entry.reverse = lane_reverse(plan_settings, n);
          entry.reverse_alt = lane_reverse(settings_alt, n);
          entry.timed = plan_timed;
          entry.stamp = 64'(core_cycle);
          expected[n].push_back(entry);
        end
      end
    end
    if (test_name == "workload" && lines_handed == PEAK_LINE + 1)
      peak_from_ns = $realtime;
    frame_lines_sent++;
  endfunction

  // Video source. Tests queue lines and idle cycles; each clock edge drives one cycle of the queue, and an empty
  // queue drives idle cycles, so a late request only lengthens the blanking.

  typedef struct packed {
    logic [15:0] line;
    logic        sof;
    logic [15:0] pixels;
    logic [15:0] eol_at;
    logic [15:0] stop_at;
    logic [15:0] idle;
  } video_t;

  video_t video_commands [$];
  video_t video_current;
  int video_issued = 0;
  int video_served = 0;
  bit video_active = 1'b0;
  int video_idle_left = 0;
  int video_gap_left = 0;
  int video_position = 0;
  bit video_closing = 1'b0;

  task automatic video_command(int line, bit sof, int pixels, int eol_at, int stop_at, int idle);
    video_t command;
    int ticket;
    command.line = 16'(line);
    command.sof = sof;
    command.pixels = 16'(pixels);
    command.eol_at = 16'(eol_at);
    command.stop_at = 16'(stop_at);
    command.idle = 16'(idle);
    video_commands.push_back(command);
    video_issued++;
    ticket = video_issued;
    while (video_served < ticket)
      @(posedge vid_clk);
  endtask

  task automatic video_idle(int cycles);
    if (cycles > 0)
      video_command(0, 1'b0, 0, 0, -1, cycles);
  endtask

  // Drives one line and returns after the edge that samples its last pixel.
  task automatic send_line(int line, bit sof, int pixels = WIDTH, int eol_at = WIDTH - 1, int stop_at = -1);
    video_command(line, sof, pixels, eol_at, stop_at, 0);
  endtask

  // Called between clock edges, so that the first pixel is sampled at exactly the given edge from now.
  task automatic send_line_at(int sample_edge, int line, bit sof);
    video_command(line, sof, WIDTH, WIDTH - 1, -1, sample_edge - 2);
  endtask

  function automatic void video_done();
    video_active = 1'b0;
    video_served++;
  endfunction

  always @(posedge vid_clk) begin
    logic drive;
    drive = 1'b0;
    if (!video_active && video_commands.size() > 0) begin
      video_current = video_commands.pop_front();
      video_active = 1'b1;
      video_idle_left = int'(video_current.idle);
      video_gap_left = 0;
      video_position = 0;
      video_closing = 1'b0;
    end
    if (video_active) begin
      if (video_closing) begin
        video_pixel = -1;

        // a dropped line's first-of-frame flag goes to the next line that ends correctly
        if (int'(video_current.pixels) == WIDTH && int'(video_current.eol_at) == WIDTH - 1) begin
          line_handed(int'(video_current.line), video_current.sof || carried_first);
          carried_first = 1'b0;
        end else if (video_current.sof) begin
          carried_first = 1'b1;
        end
        video_done();
      end else if (video_idle_left > 0) begin
        video_idle_left--;
        if (video_idle_left == 0 && video_current.pixels == 0)
          video_done();
      end else if (video_position == int'(video_current.stop_at)) begin
        video_pixel = -1;
        video_done();
      end else if (video_gap_left > 0) begin
        video_gap_left--;
      end else if (gap_rate > 0 && video_position > 0 && random_below(gap_rate) == 0) begin
        video_gap_left = random_below(3);
      end else begin
        drive = 1'b1;
        if (video_position == 0) begin
          lines_started++;
          started_ns = $realtime + video_period;
        end
        video_pixel = video_position;
        layer_sof <= video_current.sof && video_position == 0;
        layer_eol <= video_position == int'(video_current.eol_at);
        layer_data <= line_memory[int'(video_current.line) * WIDTH + video_position % WIDTH];
        video_position++;
        if (video_position == int'(video_current.pixels))
          video_closing = 1'b1;
      end
    end
    layer_valid <= drive;
    if (!drive) begin
      layer_sof <= 1'b0;
      layer_eol <= 1'b0;
      layer_data <= {random_word(), random_word()};
    end
  end

  task automatic send_frame(int first, int count, int blanking = 650, int vertical = 650);
    for (int i = 0; i < count; i++) begin
      send_line(first + i, i == 0);
      video_idle((i == count - 1 ? vertical : blanking) - 1);
    end
  endtask

  // Resets, released between clock edges

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_video_reset(int cycles);
    @(posedge vid_clk);
    #(video_period * 0.3);
    vid_rst_n = 1'b0;
    repeat (cycles) @(posedge vid_clk);
    #(video_period * 0.4);
    vid_rst_n = 1'b1;
  endtask

  // Bench state is set here rather than by initializers, because runs on netlists start from random values.
  task automatic release_resets();
    shadow_reset();
    clear_lanes();
    for (int i = 0; i < 1024; i++)
      choice[i] = -1;
    for (int n = 0; n < lane_count; n++) begin
      lane_lines[n] = 0;
      repeat_total[n] = 0;
      burst_left[n] = 0;
      captured_lines[n] = 0;
      unexpected_reported[n] = 1'b0;
      view_lines_seen[n] = 0;
      timed_first[n].delete();
      timed_last[n].delete();
    end
    carried_first = 1'b0;
    foreach (table_known[i])
      table_known[i] = '0;
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
    pipe_lost[0] = 1'b0;
    pipe_lost[1] = 1'b0;
    #(ring_period * 1.5);
    checking = 1'b1;
    ring_running = 1'b1;
    #(ring_period * 3.3);
    ring_rst_n = 1'b1;
    #(video_period * 2.7);
    vid_rst_n = 1'b1;
    #(core_period * 3.1);
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic start_up(int table_set, int settings);
    release_resets();
    load_tables(table_set, 1'b1);
    write_settings(settings);
    commit_settings();
    wait_commit_taken();
    wait_queue_empty();
    repeat (20) @(posedge vid_clk);
  endtask

  task automatic check_counts(int frames, int overruns);
    repeat (20) @(posedge ring_clk);
    expect_register(FRAME_COUNT, 16'hFFFF, 16'(frames), "frames started");
    expect_register(OVERRUN_COUNT, 16'hFFFF, 16'(overruns), "lines rendered again");
  endtask

  // Runs

  task automatic run_workload();
    load_case("workload");
    start_up(0, 0);
    plan(0, 0);
    for (int frame = 0; frame < 3; frame++)
      send_frame(4 * frame, 4);
    wait_drained();
    check_counts(3, 0);
    expect_register(STATUS, 16'h0001, 16'h0000, "overrun seen");
  endtask

  task automatic run_directed();
    int lines [6][3] = '{'{0, 1, -1}, '{2, 3, -1}, '{4, 5, 6}, '{7, 8, -1}, '{9, 10, -1}, '{11, 12, -1}};
    int count;
    longint seen;
    longint figure;
    load_case("directed");
    start_up(0, 0);
    gap_rate = 9;
    for (int frame = 0; frame < 6; frame++) begin
      plan(0, frame);
      count = lines[frame][2] < 0 ? 2 : 3;
      capture_mode = frame == 3;
      timing_mode = frame == 5;
      for (int i = 0; i < count; i++) begin
        send_line(lines[frame][i], i == 0);
        video_idle(649);
      end
      if (frame < 5) begin
        write_settings(frame + 1);
        commit_settings();
      end
      wait_drained();
      if (frame < 5)
        wait_commit_taken();
    end
    timing_mode = 1'b0;

    // Every position of the last frame becomes final with its last source, so each lane's output starts exactly
    // as many cycles after lane 0's as the model's figures differ, and then runs one pixel a cycle.
    for (int n = 0; n < lane_count; n++)
      if (timed_first[n].size() != 2)
        error($sformatf("finality timing: lane %0d sent %0d whole lines, not 2", n, timed_first[n].size()));
    for (int line = 0; line < 2; line++)
      for (int n = 0; n < lane_count; n++) begin
        if (timed_first[n].size() != 2 || timed_first[0].size() != 2)
          continue;
        seen = timed_first[n][line] - timed_first[0][line];
        figure = longint'(output_start(5, n) - output_start(5, 0));
        if (seen != figure)
          error($sformatf("finality timing, line %0d: lane %0d started %0d core cycles from lane 0, not %0d", line,
                          n, seen, figure));
        if (timed_last[n][line] - timed_first[n][line] != WIDTH - 1)
          error($sformatf("finality timing, line %0d: lane %0d sent its line in %0d core cycles, not %0d", line, n,
                          timed_last[n][line] - timed_first[n][line] + 1, WIDTH));
      end

    // mirrored offsets and shifts on a mirror-symmetric line
    for (int pair = 0; pair < 2; pair++)
      for (int line = 0; line < 2; line++)
        for (int k = 0; k < WIDTH; k++)
          if (captured[2 * pair][line][k] != captured[2 * pair + 1][line][k]) begin
            error($sformatf("lanes %0d and %0d differ at line %0d output %0d on mirrored settings", 2 * pair,
                            2 * pair + 1, line, k));
            break;
          end
    capture_mode = 1'b0;
    check_counts(6, 0);
  endtask

  task automatic add_burst(int lane, int line, int pixel, int length);
    burst_lane.push_back(lane);
    burst_line.push_back(line);
    burst_pixel.push_back(pixel);
    burst_length.push_back(length);
  endtask

  task automatic run_backpressure();
    int budget;
    int length;
    logic [15:0] data;
    load_case("backpressure");
    start_up(0, 0);

    // within the tolerance: 920 core cycles of view_ready low a line, summed over the lanes
    add_burst(0, 0, 100, 920);
    add_burst(1, 1, 0, 460);
    add_burst(2, 1, 959, 460);
    for (int lane = 0; lane < LANES; lane++) begin
      budget = 230;
      while (budget > 0) begin
        length = 1 + random_below(20);
        if (length > budget)
          length = budget;
        add_burst(lane, 2, random_below(WIDTH), length);
        budget -= length;
      end
      add_burst(lane, 3, 480, 230);
    end
    plan(0, 0);
    send_line(0, 1'b1);
    fork
      begin
        write_settings(1);
        commit_settings();
      end
      begin
        video_idle(1239);
        for (int i = 1; i < 4; i++) begin
          send_line(i, 1'b0);
          video_idle(i == 3 ? 1500 : 1239);
        end
      end
    join
    wait_drained();
    if (burst_lane.size() != 0)
      error($sformatf("%0d view_ready bursts never started", burst_lane.size()));
    check_counts(1, 0);
    wait_commit_taken();

    // Lanes 1 and 3 stall until shortly before the next line ends, so each skips a line and its repeat is handed
    // over while that lane still sends. Lane 0 then stalls at the end of a repeat, past the next hand-off.
    overrun_mode = 1'b1;
    add_burst(1, 5, 300, 2700);
    add_burst(3, 7, 300, 2700);
    add_burst(0, 8, 900, 2400);
    plan(0, 1);
    send_line(4, 1'b1);
    fork
      begin
        write_settings(2);
        commit_settings();
      end
      begin
        video_idle(1239);
        for (int i = 5; i < 10; i++) begin
          send_line(i, 1'b0);
          video_idle(i == 9 ? 1500 : 1239);
        end
      end
    join
    end_overrun();
    if (repeats_seen() < 2)
      error("two stalls of 2700 cycles gave fewer than two repeated lines");
    check_counts(2, repeats_seen());
    expect_register(STATUS, 16'h0001, 16'h0001, "overrun seen after a repeat");
    write_register(STATUS, 16'h0001);
    expect_register(STATUS, 16'h0001, 16'h0000, "overrun seen after its clear");
    expect_register(OVERRUN_COUNT, 16'hFFFF, 16'(repeats_seen()), "lines rendered again after the clear");
    wait_commit_taken();

    // lane 3 disabled by a commit while its view_ready is low
    add_burst(3, lane_lines[3] + 1, 400, 3000);
    plan(0, 2);
    send_line(10, 1'b1);
    fork
      begin
        write_settings(3);
        commit_settings();
      end
      begin
        video_idle(1239);
        send_line(11, 1'b0);
      end
    join
    wait_drained();
    wait_commit_taken();
    video_idle(200);
    plan(0, 3);
    send_frame(12, 2, 1240, 1240);
    write_settings(1);
    commit_settings();
    wait_drained();
    wait_commit_taken();

    // two lines skipped and merged into one repeat by a stall on lane 0, then one more by lane 2
    overrun_mode = 1'b1;
    add_burst(0, lane_lines[0] + 1, 300, 5500);
    add_burst(2, lane_lines[2] + 3, 300, 2700);
    plan(0, 1);
    send_frame(4, 6, 1240, 1240);
    end_overrun();
    if (repeat_total[0] < 4)
      error("the stalls of the last frame gave fewer than two repeated lines");
    read_register(OVERRUN_COUNT, data);
    if (data != 16'(repeats_seen()))
      error($sformatf("OVERRUN_COUNT %0d after %0d repeated lines", data, repeats_seen()));
  endtask

  task automatic run_ring();
    logic [15:0] data;
    logic [15:0] values [10] = '{16'h0080, 16'h00BF, 16'h00C0, 16'h00C1, 16'h0000, 16'h0040, 16'h0041, 16'h007F,
                                 16'hFF7F, 16'h12FF};
    logic [9:0] unused [16] = '{10'h205, 10'h206, 10'h207, 10'h20B, 10'h20C, 10'h20D, 10'h20E, 10'h213, 10'h217,
                                10'h21B, 10'h21F, 10'h220, 10'h22E, 10'h230, 10'h2FF, 10'h3FF};
    logic [9:0] offset;
    bit acknowledged;
    int tag;
    int tags [$];
    beat_t result;
    bit lost;
    load_case("ring");
    release_resets();

    // reset values
    for (logic [9:0] address = 10'h200; address < 10'h230; address++) begin
      ring_issue(1'b0, BASE | 16'(address), 16'(address), tag);
      tags.push_back(tag);
    end
    foreach (tags[i])
      ring_collect(tags[i], result, lost);
    tags.delete();
    expect_register(STATUS, 16'hFFFF, 16'h0004, "STATUS after reset, video idle");
    expect_register(COMMIT, 16'hFFFF, 16'h0000, "COMMIT after reset");
    expect_register(OVERRUN_COUNT, 16'hFFFF, 16'h0000, "OVERRUN_COUNT after reset");
    expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT after reset");

    // every read-write register, then the shift limits
    for (logic [9:0] address = 10'h200; address < 10'h220; address++) begin
      if (register_kind(address) == KIND_RW) begin
        foreach (values[i]) begin
          write_register(address, values[i] ^ 16'hA5A5);
          expect_register(address, 16'hFFFF, stored_value(address, values[i] ^ 16'hA5A5), "written value");
        end
        write_register(address, 16'hFFFF);
        write_register(address, 16'h0000);
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      foreach (values[i]) begin
        write_register(LANE_REGISTERS + 10'(4 * lane + 1), values[i]);
        expect_register(LANE_REGISTERS + 10'(4 * lane + 1), 16'hFFFF, stored_value(10'h211, values[i]), "SHIFT limit");
      end

    // refused writes and reads
    foreach (unused[i]) begin
      ring_write(unused[i], 16'h5A5A, acknowledged);
      ring_read(unused[i], data, acknowledged);
    end
    ring_write(OVERRUN_COUNT, 16'h1234, acknowledged);
    ring_write(FRAME_COUNT, 16'h1234, acknowledged);
    ring_write(IDENT, 16'h1234, acknowledged);
    expect_register(IDENT, 16'hFFFF, 16'h4D04, "IDENT after a write");
    expect_register(OVERRUN_COUNT, 16'hFFFF, 16'h0000, "OVERRUN_COUNT after a write");
    expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT after a write");
    for (logic [9:0] address = 0; address < 10'd512; address += 10'd37)
      ring_read(address, data, acknowledged);
    for (logic [9:0] address = 10'h200; address < 10'h220; address++)
      if (register_kind(address) == KIND_RW)
        ring_read(address, data, acknowledged);

    // beats to other blocks and to this one, back to back
    ring_noise = 1'b1;
    for (int i = 0; i < 400; i++) begin
      case (random_below(6))
        0: offset = 10'h200 + 10'(random_below(32));
        1: offset = 10'(random_below(512));
        2: offset = unused[random_below(16)];
        default: offset = 10'h3FF;
      endcase
      if (offset == 10'h3FF || offset == COMMIT || offset == STATUS || offset == FRAME_LINES) begin
        ring_issue(1'b0, 16'h0800 + 16'(random_below(16'hF7FF)), random_half(), tag, random_bit());
        ring_issue(1'b1, 16'h03FF - 16'(random_below(1024)), random_half(), tag, random_bit());
      end else begin
        ring_issue(offset < 10'h200 ? 1'b0 : random_bit(), BASE | 16'(offset), random_half(), tag);
      end
      tags.push_back(tag);
      if (random_below(4) == 0)
        repeat (1 + random_below(3)) @(posedge ring_clk);
    end
    foreach (tags[i])
      ring_collect(tags[i], result, lost);
    tags.delete();
    ring_noise = 1'b0;

    // tables, settings and commit; with no frame open the queue drains about one entry every seven ring cycles
    load_tables(0, 1'b1);
    $display("NOTE both tables loaded in %0.1f us", load_time / 1000.0);
    if (load_time > 512 * 8 * ring_period + 2000.0)
      error($sformatf("loading both tables with no frame open took %0.1f us, more than eight ring cycles an entry",
                      load_time / 1000.0));
    write_settings(0);
    expect_register(COMMIT, 16'h0002, 16'h0000, "COMMIT before the first commit");
    commit_settings();
    expect_register(COMMIT, 16'h0002, 16'h0002, "COMMIT after a commit");
    wait_commit_taken();
    expect_register(STATUS, 16'h0002, 16'h0000, "commit pending after the load");
    wait_queue_empty();

    // table reads and a full queue while a frame is open
    plan(0, 0);
    send_line(0, 1'b1);
    fork
      begin
        video_idle(649);
        send_line(1, 1'b0);
        video_idle(649);
      end
      begin
        repeat (30) @(posedge ring_clk);
        for (logic [9:0] address = 3; address < 10'd512; address += 10'd51)
          ring_read(address, data, acknowledged);
        ring_issue(1'b1, BASE | 16'h0080, table_memory[512 + 16'h080], tag);
        tags.push_back(tag);
        ring_issue(1'b1, BASE | 16'h0090, table_memory[512 + 16'h090], tag);
        tags.push_back(tag);
        ring_issue(1'b1, BASE | 16'h00A0, table_memory[512 + 16'h0A0], tag);
        tags.push_back(tag);
        ring_issue(1'b1, BASE | 16'h00B0, table_memory[512 + 16'h0B0], tag);
        tags.push_back(tag);
        ring_issue(1'b1, BASE | 16'h0140, table_memory[512 + 16'h140], tag);
        tags.push_back(tag);
        ring_issue(1'b1, BASE | 16'h0150, table_memory[512 + 16'h150], tag);
        tags.push_back(tag);
        foreach (tags[i]) begin
          ring_collect(tags[i], result, lost);
          if (result.acknowledge != (i < 4))
            error($sformatf("table write %0d of six to a closed queue: acknowledge %0d", i, result.acknowledge));
        end
        tags.delete();
        expect_register(STATUS, 16'h0070, 16'h0040, "four entries in the table queue");
        for (logic [9:0] address = 5; address < 10'd512; address += 10'd61)
          ring_read(address, data, acknowledged);
      end
    join
    load_tables(1, 1'b0);
    wait_drained();
    wait_queue_empty();
    for (logic [9:0] address = 7; address < 10'd512; address += 10'd71)
      ring_read(address, data, acknowledged);
    expect_register(STATUS, 16'h0004, 16'h0000, "video idle after a frame");
    plan(1, 0);
    send_frame(2, 2);
    wait_drained();

    // commits against loads
    for (int i = 0; i < 30; i++)
      ring_write(COMMIT, 16'h0001, acknowledged);
    wait_commit_taken();
    check_counts(2, 0);

    commit_sweep();
  endtask

  // T2. One-line frames, with settings 1, 2 and 3 committed in turn, each commit placed against the layer_eol of
  // the next frame's line. A frame may take the commit or the one before it, and "commit pending" read during the
  // frame must say which. A frame never shows a commit older than the one before the latest.
  localparam int SWEEP_POINTS = 24;
  localparam real SWEEP_FROM_NS = -420.0;
  localparam real SWEEP_TO_NS = 40.0;
  localparam real SWEEP_READ_NS = 2000.0;

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // The ring edge, as an offset from layer_eol, that lies farthest from the commits already placed. A frame's choice
  // is limited to its ring edges, so the first two take the ends of the range.
  function automatic real sweep_offset(real eol_ns, int point, real placed [$]);
    real offset;
    real best;
    real best_distance;
    real distance;
    offset = RING_PHASE + ring_period * $ceil((eol_ns + SWEEP_FROM_NS - RING_PHASE) / ring_period) - eol_ns;
    best = offset;
    best_distance = 0.0;
    for (; offset <= SWEEP_TO_NS; offset += ring_period) begin
      if (point == 1) begin
        best = offset;
      end else if (point > 1) begin
        distance = 1.0e9;
        foreach (placed[i])
          if (magnitude(offset - placed[i]) < distance)
            distance = magnitude(offset - placed[i]);
        if (distance > best_distance) begin
          best = offset;
          best_distance = distance;
        end
      end
    end
    return best;
  endfunction

  function automatic string commit_time(real offset);
    return $sformatf("commit %0.1f ns %s layer_eol", magnitude(offset), offset < 0.0 ? "before" : "after");
  endfunction

  task automatic commit_sweep();
    real eol_ns;
    real sample_ns;
    real offset_ns [SWEEP_POINTS];
    int group [SWEEP_POINTS];
    logic [15:0] commit_word [SWEEP_POINTS];
    logic [15:0] status_word [SWEEP_POINTS];
    int started;
    int tag;
    beat_t result;
    bit lost;
    int taken;
    real gap;
    real sorted [$];

    section = "T2 commit against a frame start";
    write_settings(1);
    commit_settings();
    wait_commit_taken();
    started = lines_started;
    fork
      for (int point = 0; point <= SWEEP_POINTS; point++) begin
        send_line(2 + point % 2, 1'b1);
        video_idle(649 + point % 3);
      end
      for (int point = 0; point <= SWEEP_POINTS; point++) begin
        while (lines_started <= started + point)
          @(posedge vid_clk);
        eol_ns = started_ns + (WIDTH - 1) * video_period;
        if (point == SWEEP_POINTS) begin
          plan(1, 1 + point % 3);
          break;
        end
        plan(1, 1 + point % 3, -1, 1 + (point + 1) % 3);
        write_settings(1 + (point + 1) % 3);

        // the beat is driven from the falling edge before the edge before the one that samples it
        sample_ns = eol_ns + sweep_offset(eol_ns, point, sorted);
        #(sample_ns - 1.5 * ring_period - $realtime + 1.0);
        ring_issue(1'b1, BASE | 16'(COMMIT), 16'h0001, tag);
        ring_collect(tag, result, lost);
        offset_ns[point] = sample_ns - eol_ns;
        sorted.push_back(offset_ns[point]);
        if (lost || !result.acknowledge)
          error({commit_time(offset_ns[point]), " refused"});
        #(eol_ns + SWEEP_READ_NS - $realtime);
        group[point] = frame_group;
        read_register(COMMIT, commit_word[point]);
        read_register(STATUS, status_word[point]);
      end
    join
    wait_drained();

    taken = 0;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      if (choice[group[point] % 1024] < 0)
        error({commit_time(offset_ns[point]), ": the frame showed neither settings throughout"});
      if (commit_word[point][0] != status_word[point][1])
        error($sformatf("%s: COMMIT reads %04h and STATUS %04h", commit_time(offset_ns[point]), commit_word[point],
                        status_word[point]));
      if (choice[group[point] % 1024] == 1) begin
        taken++;
        if (commit_word[point][0])
          error({commit_time(offset_ns[point]), $sformatf(": commit pending %0.0f ns after layer_eol,", SWEEP_READ_NS),
                 " but the frame rendered with the committed settings"});
      end else if (choice[group[point] % 1024] == 0 && !commit_word[point][0]) begin
        error({commit_time(offset_ns[point]),
               $sformatf(": COMMIT and STATUS read nothing pending %0.0f ns after layer_eol,", SWEEP_READ_NS),
               " but the frame rendered with the settings before the commit"});
      end
    end

    // the sweep itself: no gap of more than one ring cycle between neighbouring commit times
    sorted.sort();
    gap = 0.0;
    for (int i = 1; i < sorted.size(); i++)
      if (sorted[i] - sorted[i - 1] > gap)
        gap = sorted[i] - sorted[i - 1];
    if (gap > ring_period || sorted[0] > SWEEP_FROM_NS + ring_period
        || sorted[sorted.size() - 1] < SWEEP_TO_NS - ring_period)
      error($sformatf("the commits from %0.1f to %0.1f ns leave a gap of %0.1f ns", sorted[0],
                      sorted[sorted.size() - 1], gap));
    $display("NOTE T2: commits from %0.1f to %0.1f ns of layer_eol, steps up to %0.1f ns, %0d of %0d frames took them",
             sorted[0], sorted[sorted.size() - 1], gap, taken, SWEEP_POINTS);
    section = "";
  endtask

  // The commit goes out near the vid_clk edge that samples the first line's layer_eol.
  task automatic race_frame(int line, int trigger);
    int handed;
    handed = lines_handed;
    fork
      send_line(line, 1'b1);
      begin
        if (trigger < WIDTH) begin
          while (video_pixel < trigger)
            @(posedge vid_clk);
        end else begin
          while (lines_handed == handed)
            @(posedge vid_clk);
          repeat (trigger - WIDTH)
            @(posedge vid_clk);
        end
        commit_settings();
      end
    join
  endtask

  task automatic run_frames();
    bit acknowledged;
    load_case("frames");
    start_up(0, 0);
    gap_rate = 11;

    // a settings change and a whole table reload across a frame boundary
    plan(0, 0);
    send_line(0, 1'b1);
    fork
      begin
        write_settings(1);
        commit_settings();
        expect_register(COMMIT, 16'h0003, 16'h0003, "commit pending while a frame is open");
        expect_register(STATUS, 16'h0002, 16'h0002, "commit pending while a frame is open");
        load_tables(1, 1'b0);
      end
      begin
        video_idle(649);
        send_line(1, 1'b0);
        video_idle(649);
        send_line(2, 1'b0);
        video_idle(649);
      end
    join
    wait_queue_empty();
    wait_drained();
    wait_commit_taken();

    // one line a frame; the second line is past FRAME_LINES
    plan(1, 1);
    send_line(3, 1'b1);
    video_idle(649);
    send_line(4, 1'b0);
    video_idle(649);
    wait_drained();

    // commits that meet the first line of a frame
    write_settings(2);
    plan(1, 1, -1, 2);
    race_frame(5, WIDTH - 12);
    video_idle(649);
    wait_drained();
    wait_commit_taken();
    write_settings(3);
    plan(1, 2, -1, 3);
    race_frame(6, WIDTH - 1);
    video_idle(649);
    wait_drained();
    wait_commit_taken();
    write_settings(4);
    plan(1, 3, -1, 4);
    race_frame(7, WIDTH);
    video_idle(649);
    wait_drained();
    wait_commit_taken();

    // a table write that meets the first line of a frame
    plan(1, 4, 2, -1);
    fork
      send_line(8, 1'b1);
      begin
        while (video_pixel < WIDTH - 4)
          @(posedge vid_clk);
        write_register(10'h099, table_memory[2 * 512 + 'h099]);
        table_known['h099] = table_memory[2 * 512 + 'h099];
      end
    join
    video_idle(649);
    wait_drained();
    wait_queue_empty();
    $display("NOTE frames %0d to %0d took the new values: %0d %0d %0d %0d (1 new, 0 old)", frame_group - 3, frame_group,
             choice[frame_group - 3], choice[frame_group - 2], choice[frame_group - 1], choice[frame_group]);

    // FRAME_LINES 0 behaves as 1
    write_settings(5);
    commit_settings();
    wait_commit_taken();
    plan(2, 5);
    send_frame(9, 2);
    wait_drained();

    // dropped lines: eol early, eol late; then write, commit, write again
    write_settings(6);
    commit_settings();
    wait_commit_taken();
    plan(2, 6);
    send_line(11, 1'b1);
    fork
      begin
        write_settings(7);
        commit_settings();
        write_settings(8);
      end
      begin
        video_idle(649);
        send_line(12, 1'b0, 500, 499);
        video_idle(649);
        send_line(12, 1'b0, 1000, 999);
        video_idle(649);
        send_line(13, 1'b0);
        video_idle(649);
      end
    join
    wait_drained();
    wait_commit_taken();
    plan(2, 7);
    send_frame(14, 3);
    wait_drained();

    // a frame shorter than FRAME_LINES is closed by the next layer_sof
    send_frame(17, 2);
    send_frame(19, 2);
    wait_drained();
    check_counts(11, 0);

    first_line_dropped();
    frame_lines_above();
  endtask

  // T5. A first line that is dropped hands its first-of-frame flag to the next line that ends correctly, which
  // opens the frame.
  task automatic first_line_dropped();
    logic [15:0] frames_before;
    logic [15:0] frames_after;
    int pixels [2] = '{WIDTH - 1, 1000};
    string names [2] = '{"T5 short first line", "T5 overlong first line"};
    for (int variant = 0; variant < 2; variant++) begin
      section = names[variant];
      read_register(FRAME_COUNT, frames_before);
      plan(2, 7);
      send_line(17 - 3 * variant, 1'b1, pixels[variant], pixels[variant] - 1);
      video_idle(649);
      for (int line = 18 - 3 * variant; line < 21 - 3 * variant; line++) begin
        send_line(line, 1'b0);
        video_idle(649);
      end
      wait_drained(4000);
      read_register(FRAME_COUNT, frames_after);
      if (frames_after != frames_before + 16'd1)
        error($sformatf("FRAME_COUNT went from %0d to %0d over a frame that its second input line opened, expected %0d",
                        frames_before, frames_after, frames_before + 16'd1));
    end
    section = "";
  endtask

  // T1. FRAME_LINES of 4 over frames of 3 lines, corrected by a commit and a table change that the next layer_sof
  // must let in; then a frame one line short of FRAME_LINES, again followed by new settings and tables.
  task automatic frame_lines_above();
    int group_next;
    int group_short;
    int group_last;
    int handed;
    section = "T1 FRAME_LINES above the frame";
    write_settings(9);
    commit_settings();
    wait_commit_taken();

    // the long frame, with the correction and three table words written while it is open
    plan(2, 9);
    handed = lines_handed;
    fork
      send_frame(0, 3);
      begin
        while (lines_handed == handed)
          @(posedge ring_clk);
        write_settings(10);
        commit_settings();
        load_tables(3, 1'b0, 40);
      end
    join
    wait_drained();
    expect_register(COMMIT, 16'h0001, 16'h0001, "commit pending after three lines of a frame of FRAME_LINES 4");
    expect_register(STATUS, 16'h0070, 16'h0030, "table writes queued after three lines of a frame of FRAME_LINES 4");

    // the next frame: its layer_sof closes the long one, and its first line opens a window
    group_next = frame_group + 1;
    plan(3, 10, 2, 9);
    handed = lines_handed;
    fork
      send_frame(3, 3);
      begin
        while (lines_handed == handed)
          @(posedge ring_clk);
        repeat (25) @(posedge ring_clk);
        expect_register(COMMIT, 16'h0001, 16'h0000, "commit still pending 1 us into the next frame");
        expect_register(STATUS, 16'h0070, 16'h0000, "table writes still queued 1 us into the next frame");
      end
    join
    wait_drained();

    // a frame of three lines with the middle one dropped, then new settings and words written while it is open
    group_short = frame_group + 1;
    handed = lines_handed;
    fork
      begin
        send_line(6, 1'b1);
        video_idle(649);
        send_line(7, 1'b0, 500, 499);
        video_idle(649);
        send_line(8, 1'b0);
        video_idle(650);
      end
      begin
        while (lines_handed == handed)
          @(posedge ring_clk);
        write_settings(11);
        commit_settings();
        load_tables(4, 1'b0, 40);
      end
    join
    wait_drained();

    group_last = frame_group + 1;
    plan(4, 11, 2, 9);
    handed = lines_handed;
    fork
      send_frame(9, 2);
      begin
        while (lines_handed == handed)
          @(posedge ring_clk);
        repeat (25) @(posedge ring_clk);
        expect_register(COMMIT, 16'h0001, 16'h0000, "commit still pending 1 us into the frame after the short one");
        expect_register(STATUS, 16'h0070, 16'h0000, "table writes queued 1 us into the frame after the short one");
      end
    join
    wait_drained();

    if (choice[group_next % 1024] != 0)
      error("the frame after the long one rendered with the settings and table from before the commit");
    if (choice[group_short % 1024] != 0)
      error("the frame with a dropped line rendered with the settings and table from before the commit");
    if (choice[group_last % 1024] != 0)
      error("the frame after the short one rendered with the settings and table from before its commit");
    section = "";
  endtask

  localparam int SETTLE_TRIALS = 16;

  task automatic run_core_reset();
    logic [15:0] data;
    int tags [$];
    int tag;
    beat_t result;
    bit lost;
    int changed [$];
    int first;
    int second;
    load_case("core_reset");
    start_up(0, 0);

    // table writes queued, set B written for lanes 0 and 1, then a core reset within a line
    plan(0, 0);
    send_line(0, 1'b1);
    fork
      begin
        video_idle(649);
        send_line(1, 1'b0);
        video_idle(649);
        send_line(2, 1'b0);
        video_idle(1500);
      end
      begin
        repeat (20) @(posedge ring_clk);
        for (int address = 'h030; address <= 'h032; address++) begin
          ring_issue(1'b1, BASE | 16'(address), table_memory[512 + address], tag);
          tags.push_back(tag);
        end
        ring_issue(1'b1, BASE | 16'h0133, table_memory[512 + 16'h133], tag);
        tags.push_back(tag);
        foreach (tags[i]) begin
          ring_collect(tags[i], result, lost);
          if (!result.acknowledge)
            error("table write refused by an empty queue");
        end
        for (int address = 0; address < 512; address++)
          table_known[address] = table_memory[512 + address];
        expect_register(STATUS, 16'h0070, 16'h0040, "four queued table writes");
        write_settings(1, 4'b0011, 1'b0);
        while (!(lane_lines[0] == 1 && pixel_count[0] >= 300))
          @(posedge core_clk);
        pulse_core_reset(6);
        repeat (20) @(posedge ring_clk);
        expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT after a core reset");
        expect_register(OVERRUN_COUNT, 16'hFFFF, 16'h0000, "OVERRUN_COUNT after a core reset");
        wait_queue_empty();
      end
    join
    if (lane_lines[0] != 1)
      error("the core reset did not abandon the running line");

    // set A on every lane, with the queued words
    plan(1, 0);
    send_frame(3, 3);
    wait_drained();
    check_counts(1, 0);

    // a core reset in the middle of a table load
    fork
      load_tables(2, 1'b1);
      begin
        repeat (400) @(posedge ring_clk);
        pulse_core_reset(3);
      end
    join
    wait_queue_empty();
    repeat (100) @(posedge ring_clk);
    plan(2, 0);
    send_frame(6, 3);
    wait_drained();
    check_counts(1, 0);

    // A core reset in each ring cycle after a table request, where the core may answer the request once more after
    // the reset. Each trial queues a junk word, a second word and the first word's real value; rendering all the
    // words afterwards shows a lost, repeated or reordered entry.
    section = "core reset against a table acknowledge";
    for (int address = 0; address < 512; address++)
      if (table_known[address] != table_memory[3 * 512 + address])
        changed.push_back(address);
    if (changed.size() != 2 * SETTLE_TRIALS)
      error($sformatf("%0d table words differ between sets 2 and 3, the trials need %0d", changed.size(),
                      2 * SETTLE_TRIALS));
    for (int trial = 0; trial < SETTLE_TRIALS && 2 * trial + 1 < changed.size(); trial++) begin
      first = changed[2 * trial];
      second = changed[2 * trial + 1];
      @(negedge ring_clk);
      #1;
      ring_issue(1'b1, BASE | 16'(first), ~table_memory[3 * 512 + first], tag);
      tags.push_back(tag);
      ring_issue(1'b1, BASE | 16'(second), table_memory[3 * 512 + second], tag);
      tags.push_back(tag);
      ring_issue(1'b1, BASE | 16'(first), table_memory[3 * 512 + first], tag);
      tags.push_back(tag);

      // the first beat is sampled, and its request raised, at the second rising edge from here
      #(ring_period * 1.5 - 1.0 + ring_period * (trial / 2) + (trial % 2 ? 0.5 : 0.0) * ring_period);
      core_rst_n = 1'b0;
      #(core_period * 1.2);
      core_rst_n = 1'b1;
      foreach (tags[i]) begin
        ring_collect(tags[i], result, lost);
        if (lost || !result.acknowledge)
          error($sformatf("trial %0d: table write %0d of 3 refused", trial, i));
      end
      tags.delete();
      wait_queue_empty();
      table_known[first] = table_memory[3 * 512 + first];
      table_known[second] = table_memory[3 * 512 + second];
    end
    section = "";
    repeat (100) @(posedge ring_clk);
    plan(3, 0);
    send_frame(6, 3);
    wait_drained();
    check_counts(1, 0);
  endtask

  task automatic run_video_reset();
    logic [15:0] data;
    load_case("video_reset");
    start_up(0, 0);

    // a video reset while line 1 is rendered
    plan(0, 0);
    send_line(0, 1'b1);
    video_idle(649);
    send_line(1, 1'b0);
    video_idle(649);
    send_line(2, 1'b0, WIDTH, WIDTH - 1, 50);
    pulse_video_reset(10);
    if (!lanes_busy())
      error("line 1 was finished before the video reset");
    video_idle(20);
    wait_register(STATUS, 16'h0004, 16'h0004, 20, "video idle after a video reset");
    wait_drained();

    // both tables loaded before the stream restarts
    load_tables(1, 1'b1);
    wait_queue_empty();
    expect_register(STATUS, 16'h0004, 16'h0004, "video idle before the next frame");
    plan(1, 0);
    send_frame(4, 4);
    wait_drained();
    expect_register(STATUS, 16'h0004, 16'h0000, "video idle after a frame");
    check_counts(2, 0);

    // layer_sof in the first video cycle after the reset
    send_frame(8, 2);
    send_line(10, 1'b0, WIDTH, WIDTH - 1, 300);
    @(posedge vid_clk);
    #(video_period * 0.3);
    vid_rst_n = 1'b0;
    repeat (5) @(posedge vid_clk);
    #(video_period * 0.5);
    plan_output = 1'b0;

    // the line is queued between edges, so its first pixel goes out at the next edge and is sampled after the release
    fork
      begin
        @(posedge vid_clk);
        #(video_period * 0.4);
        vid_rst_n = 1'b1;
      end
      begin
        send_line(11, 1'b1);
        video_idle(649);
        send_line(12, 1'b0);
        video_idle(1500);
      end
    join
    wait_drained();
    expect_register(STATUS, 16'h0005, 16'h0004, "no overrun and video idle after a skipped frame");
    check_counts(3, 0);
    plan(1, 0);
    send_frame(13, 4);
    wait_drained();
    check_counts(4, 0);

    reset_in_pass();
  endtask

  // T3. A video reset of 50 cycles from about 400 video cycles before the pass of a one-line frame ends, then a
  // frame of two lines whose layer_sof comes 5 to 600 video cycles after the release. The pass reads 960 core
  // cycles (623 video cycles), so the layer_sof finds the line buffer in use up to about 350 cycles after the
  // release. Such a frame is skipped whole, and the next frame starts normally.
  task automatic reset_in_pass();
    int delays [5] = '{5, 10, 50, 200, 600};
    int first_lines [5] = '{13, 14, 15, 16, 4};
    int second_lines [5] = '{5, 7, 9, 11, 5};
    logic [15:0] frames_before;
    logic [15:0] frames_after;
    logic [15:0] overruns_before;
    logic [15:0] overruns_after;
    logic [15:0] status;
    int lines_before;
    int shown;
    bit in_use;
    section = "T3 video reset against a running pass";
    plan(1, 0);
    foreach (delays[point]) begin
      in_use = delays[point] < 300;
      read_register(FRAME_COUNT, frames_before);
      read_register(OVERRUN_COUNT, overruns_before);
      lines_before = view_lines_seen[0];
      plan_output = 1'b1;
      send_line(first_lines[point], 1'b1);
      video_idle(230);
      @(posedge vid_clk);
      #(video_period * 0.3);
      vid_rst_n = 1'b0;
      repeat (50) @(posedge vid_clk);
      #(video_period * 0.4);
      vid_rst_n = 1'b1;
      plan_output = !in_use;
      send_line_at(delays[point], second_lines[point], 1'b1);
      video_idle(649);
      send_line(second_lines[point] + 1, 1'b0);
      video_idle(1200);
      wait_drained();
      repeat (20) @(posedge ring_clk);
      read_register(FRAME_COUNT, frames_after);
      read_register(OVERRUN_COUNT, overruns_after);
      read_register(STATUS, status);
      shown = view_lines_seen[0] - lines_before;
      if (shown != (in_use ? 1 : 3) || frames_after - frames_before != (in_use ? 16'd1 : 16'd2)
          || overruns_after != overruns_before || status[2] != in_use)
        error({$sformatf("layer_sof %0d video cycles after the release: %0d view lines, FRAME_COUNT +%0d,",
                         delays[point], shown, frames_after - frames_before),
               $sformatf(" OVERRUN_COUNT +%0d and video idle %0d; expected %0d, +%0d, +0 and %0d",
                         overruns_after - overruns_before, status[2], in_use ? 1 : 3, in_use ? 1 : 2, in_use)});
    end
    plan_output = 1'b1;
    section = "";
  endtask

  task automatic run_ring_reset();
    int tags [$];
    int tag;
    beat_t result;
    bit lost;
    int served;
    load_case("ring_reset");
    start_up(0, 0);

    // a ring reset among beats in flight, with two table writes queued
    plan(0, 0);
    send_line(0, 1'b1);
    fork
      begin
        video_idle(649);
        send_line(1, 1'b0);
        video_idle(649);
      end
      begin
        repeat (10) @(posedge ring_clk);
        write_register(10'h070, 16'h7FFF);
        write_register(10'h071, 16'h8000);
        expect_register(STATUS, 16'h0070, 16'h0020, "two queued table writes");
        write_register(BORDER_GB, 16'hBEEF);
        for (int i = 0; i < 40; i++) begin
          case (i % 4)
            0: ring_issue(1'b0, BASE | 16'(IDENT), 16'h0000, tag);
            1: ring_issue(1'b1, BASE | 16'(BORDER_R), 16'(i), tag);
            2: ring_issue(1'b0, BASE | 16'(BORDER_R), 16'h0000, tag);
            default: ring_issue(random_bit(), 16'h0C00 | (random_half() & 16'h03FF), random_half(), tag,
                                random_bit());
          endcase
          tags.push_back(tag);
        end
        repeat (12) @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_rst_n = 1'b0;
        shadow_reset();
        repeat (5) @(posedge ring_clk);
        #(ring_period * 0.4);
        ring_rst_n = 1'b1;
        served = 0;
        foreach (tags[i]) begin
          ring_collect(tags[i], result, lost);
          if (!lost)
            served++;
        end
        tags.delete();
        if (served < 30 || served > 36)
          error($sformatf("%0d of 40 beats served across a ring reset of 5 cycles", served));
      end
    join
    for (logic [9:0] address = 10'h200; address < 10'h220; address++)
      if (register_kind(address) == KIND_RW)
        expect_register(address, 16'hFFFF, shadow[address], "value after a ring reset");
    expect_register(COMMIT, 16'hFFFF, 16'h0000, "COMMIT after a ring reset");
    expect_register(STATUS, 16'h0073, 16'h0000, "STATUS after a ring reset");
    wait_drained();

    // the core keeps its settings and the lost writes never arrive
    plan(0, 0);
    send_frame(2, 2);
    wait_drained();
    write_settings(1);
    commit_settings();
    expect_register(COMMIT, 16'h0002, 16'h0002, "commit made after a ring reset");
    wait_commit_taken();
    plan(0, 1);
    send_frame(4, 2);
    wait_drained();

    // after a ring reset and a core reset the core has no settings
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    shadow_reset();
    repeat (3) @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    pulse_core_reset(4);
    repeat (50) @(posedge ring_clk);
    plan(0, 1);
    plan_output = 1'b0;
    send_frame(6, 2);
    wait_drained();
    pulse_video_reset(4);
    write_settings(1);
    commit_settings();
    wait_commit_taken();
    plan(0, 1);
    video_idle(20);
    send_frame(8, 2);
    wait_drained();

    overrun_across_reset();
  endtask

  // T4. Overruns, "overrun seen" cleared, then a ring reset alone: the first snapshot after the reset is only the
  // reference, so the flag stays clear until one more overrun.
  task automatic overrun_across_reset();
    logic [15:0] count;
    logic [15:0] data;
    realtime released;
    int first_set;
    section = "T4 ring reset against overrun seen";
    overrun_mode = 1'b1;
    add_burst(0, lane_lines[0], 300, 2700);
    plan(0, 1);
    send_frame(8, 2, 1240, 1240);
    end_overrun();
    repeat (20) @(posedge ring_clk);
    read_register(OVERRUN_COUNT, count);
    if (count == 0 || count != 16'(repeats_seen()))
      error($sformatf("OVERRUN_COUNT %0d after %0d repeated lines", count, repeats_seen()));
    expect_register(STATUS, 16'h0001, 16'h0001, "overrun seen after the overrun");
    write_register(STATUS, 16'h0001);
    expect_register(STATUS, 16'h0001, 16'h0000, "overrun seen after its clear");
    repeat (50) @(posedge ring_clk);

    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    shadow_reset();
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    released = $realtime;
    repeat (3) @(posedge ring_clk);
    first_set = -1;
    while ($realtime < released + 400 * ring_period) begin
      read_register(STATUS, data);
      if (data[0] && first_set < 0)
        first_set = int'(($realtime - released) / ring_period);
    end
    if (first_set >= 0)
      error($sformatf("overrun seen set %0d ring cycles after a ring reset alone, with OVERRUN_COUNT still %0d",
                      first_set, count));
    expect_register(OVERRUN_COUNT, 16'hFFFF, count, "OVERRUN_COUNT against the core's count after a ring reset");

    // one more overrun sets it
    overrun_mode = 1'b1;
    add_burst(0, lane_lines[0], 300, 2700);
    plan(0, 1);
    send_frame(4, 2, 1240, 1240);
    end_overrun();
    wait_register(STATUS, 16'h0001, 16'h0001, 10, "overrun seen after one more overrun");
    expect_register(OVERRUN_COUNT, 16'hFFFF, 16'(repeats_seen()), "OVERRUN_COUNT after one more overrun");
    section = "";
  endtask

  // Clocks and the run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    #0.7;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.9;
    forever #(video_period / 2.0) vid_clk = ~vid_clk;
  end

  // Resets fall after time zero, so that flip-flops behind a closed clock gate see the edge.
  initial begin
    #1;
    core_rst_n = 1'b0;
    vid_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #(RING_PHASE);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #3ms;
    error("watchdog: the run did not finish");
    finish_run();
  end

  // The run starts on a clock edge, because a process that starts with a delay and later writes an array fails
  // to build with tracing on.
  initial begin
    @(posedge ring_clk);
    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "frames": run_frames();
      "core_reset": run_core_reset();
      "video_reset": run_video_reset();
      "ring_reset": run_ring_reset();
      default: begin
        error({"unknown test ", test_name});
        finish_run();
      end
    endcase
    wait_drained();
    if (line_cycles_max > 0)
      $display("FIGURE line_cycles %0d", line_cycles_max);
    if (peak_to_ns > peak_from_ns) begin
      $display("FIGURE peak_from_ns %0d", longint'(peak_from_ns));
      $display("FIGURE peak_to_ns %0d", longint'(peak_to_ns));
    end
    repeat (10) @(posedge ring_clk);
    finish_run();
  end

endmodule
