// Ring host and status copy monitor, included by the benches that drive a ring node

  localparam logic [15:0] RING_BASE = 16'h0400;
  localparam logic [9:0] CONTROL = 10'h200;
  localparam logic [9:0] COMMIT = 10'h201;
  localparam logic [9:0] FRAME_LINES = 10'h204;
  localparam logic [9:0] STATUS = 10'h208;
  localparam logic [9:0] OVERRUN_COUNT = 10'h209;
  localparam logic [9:0] FRAME_COUNT = 10'h20A;
  localparam logic [9:0] IDENT = 10'h20F;

  // Revision 2, four lanes
  localparam logic [15:0] IDENT_VALUE = 16'h4D24;

  // STATUS without video idle, which follows the bench's input
  localparam logic [15:0] STATUS_MASK = 16'hFFFB;

  logic        ring_in_valid = 1'b0;
  logic [33:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [33:0] ring_out_data;

  function automatic string register_name(logic [9:0] offset);
    case (offset)
      CONTROL: return "CONTROL";
      COMMIT: return "COMMIT";
      FRAME_LINES: return "FRAME_LINES";
      STATUS: return "STATUS";
      OVERRUN_COUNT: return "OVERRUN_COUNT";
      FRAME_COUNT: return "FRAME_COUNT";
      IDENT: return "IDENT";
      default: return $sformatf("offset %03h", offset);
    endcase
  endfunction

  // Ring edges
  int ring_edge = 0;

  always @(posedge ring_clk)
    ring_edge++;

  // One beat. It is driven at the falling edge and its result read just after the rising edge that serves it, so
  // that calls in a row put one beat in every ring cycle. sampled_edge is the ring edge that served it.
  task automatic ring_beat(input logic write, input logic [9:0] offset, input logic [15:0] data,
                           output logic passed, output logic acknowledged, output logic [15:0] result,
                           output int sampled_edge);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, RING_BASE | 16'(offset), data};
    @(posedge ring_clk);
    #1;
    sampled_edge = ring_edge;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    passed = ring_out_valid;
    acknowledged = ring_out_data[32];
    result = ring_out_data[15:0];
    if (passed === 1'b1 && (ring_out_data[33] !== write || ring_out_data[31:16] !== (RING_BASE | 16'(offset))))
      fail($sformatf("beat to %s left with write %b and address %04h", register_name(offset), ring_out_data[33],
                     ring_out_data[31:16]));
  endtask

  task automatic ring_read(logic [9:0] offset, output logic [15:0] data, output int sampled_edge);
    logic passed;
    logic acknowledged;
    ring_beat(1'b0, offset, 16'h0000, passed, acknowledged, data, sampled_edge);
    if (passed !== 1'b1 || acknowledged !== 1'b1)
      fail($sformatf("read of %s not served (ring_out_valid %b, acknowledge %b)", register_name(offset), passed,
                     acknowledged));
  endtask

  task automatic ring_write(logic [9:0] offset, logic [15:0] data);
    logic passed;
    logic acknowledged;
    logic [15:0] result;
    int sampled_edge;
    ring_beat(1'b1, offset, data, passed, acknowledged, result, sampled_edge);
    if (passed !== 1'b1 || acknowledged !== 1'b1)
      fail($sformatf("write of %04h to %s not served", data, register_name(offset)));
  endtask

  task automatic expect_read(logic [9:0] offset, logic [15:0] mask, logic [15:0] value, string what);
    logic [15:0] data;
    int sampled_edge;
    ring_read(offset, data, sampled_edge);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %s reads %04h, expected %04h under mask %04h", what, register_name(offset), data, value,
                     mask));
  endtask

  // A beat that the node must not take, such as one at the first two edges after a ring reset
  task automatic expect_not_passed(logic [9:0] offset, string what);
    logic passed;
    logic acknowledged;
    logic [15:0] result;
    int sampled_edge;
    ring_beat(1'b0, offset, 16'h0000, passed, acknowledged, result, sampled_edge);
    if (passed !== 1'b0)
      fail($sformatf("%s: read of %s passed with ring_out_valid %b", what, register_name(offset), passed));
  endtask

  // Ring reset of some ring cycles, away from the clock's edges
  task automatic pulse_ring_reset(int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b1;
  endtask

  // Status copies. The node lowers its request at the edge that takes the core's snapshot, so each fall outside a
  // ring reset is one copy into the ring domain. The monitor looks half a nanosecond after the edge, before a beat
  // served at that edge is read back, so a beat sees every copy taken up to its own edge.
  int copies = 0;
  int copy_edge = 0;
  logic request_before = 1'b0;

  always @(posedge ring_clk) begin
    #0.5;
    if (request_before === 1'b1 && status_request === 1'b0 && ring_reset_n === 1'b1) begin
      copies++;
      copy_edge = ring_edge;
    end
    request_before = status_request;
  end

  task automatic wait_copies(int count, int limit, string what);
    int cycles;
    cycles = 0;
    while (copies < count) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d of %0d status copies in %0d ring cycles", what, copies, count, limit));
        return;
      end
    end
  endtask

  // Overrun seen within some reads
  task automatic expect_seen_within(int reads, string what);
    logic [15:0] data;
    int sampled_edge;
    for (int read = 0; read < reads; read++) begin
      ring_read(STATUS, data, sampled_edge);
      if (data[0] === 1'b1)
        return;
    end
    fail($sformatf("%s: overrun seen still 0 after %0d STATUS reads (%0d copies)", what, reads, copies));
  endtask

  // Overrun seen clear for some reads
  task automatic expect_quiet(int reads, string what);
    logic [15:0] data;
    int sampled_edge;
    for (int read = 0; read < reads; read++) begin
      ring_read(STATUS, data, sampled_edge);
      if (data[0] !== 1'b0) begin
        fail($sformatf("%s: overrun seen reads %b at ring edge %0d, %0d copies", what, data[0], sampled_edge,
                       copies));
        return;
      end
    end
  endtask

  // OVERRUN_COUNT within some reads
  task automatic wait_overrun_count(logic [15:0] value, int reads, string what);
    logic [15:0] data;
    int sampled_edge;
    for (int read = 0; read < reads; read++) begin
      ring_read(OVERRUN_COUNT, data, sampled_edge);
      if (data === value)
        return;
    end
    fail($sformatf("%s: OVERRUN_COUNT reads %04h after %0d reads, expected %04h", what, data, reads, value));
  endtask
