`timescale 1ps/1ps
module tb_output;

  localparam int LANES = 2;

  int break_case;
  int errors;
  int checks;

  logic clk = 0;
  logic rst_n = 0;
  always #4348 clk = !clk;

  logic             push_valid;
  logic             push_ready;
  logic [15:0]      push_data;
  logic             order_valid;
  logic             order_ready;
  logic [15:0]      order_data;
  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0] beat_ready;
  logic [63:0]      beat_data [LANES];
  logic [LANES-1:0] beat_last;
  logic             cf_valid;
  logic             cf_ready;
  logic [63:0]      cf_data;
  logic             cf_last;
  logic             bad_event;

  sync_fifo #(.WIDTH(16), .DEPTH(8)) u_order (
    .clk(clk), .rst_n(rst_n), .in_valid(push_valid), .in_ready(push_ready), .in_data(push_data),
    .out_valid(order_valid), .out_ready(order_ready), .out_data(order_data));

  output_unit #(.LANES(LANES)) u_dut (
    .clk(clk), .rst_n(rst_n), .order_valid(order_valid), .order_ready(order_ready),
    .order_data(order_data), .beat_valid(beat_valid), .beat_ready(beat_ready),
    .beat_data(beat_data), .beat_last(beat_last), .cf_valid(cf_valid), .cf_ready(cf_ready),
    .cf_data(cf_data), .cf_last(cf_last), .bad_event(bad_event));

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  // BLOCKS
  // Each entry: lane given, lane, bad, height, width. Lane blocks carry beats of W x ceil(H/4).
  logic [15:0] entries [$];
  logic [15:0] pending [$];
  logic [64:0] lane_beats [LANES][$];
  logic [64:0] expected [$];
  int          bad_blocks;

  function automatic int beats_of(int width, int height);
    return (width == 0 || height == 0) ? 1 : width * ((height + 3) / 4);
  endfunction

  task automatic add(input bit to_lane, input int lane, input bit bad, input int width, input int height);
    int n = beats_of(width, height);
    entries.push_back({to_lane, 2'(lane), bad, 6'(height), 6'(width)});
    pending.push_back({to_lane, 2'(lane), bad, 6'(height), 6'(width)});
    for (int i = 0; i < n; i++) begin
      logic [63:0] data = {16'(entries.size()), 16'(lane), 32'(i * 2654435761)};
      if (to_lane) lane_beats[lane].push_back({i == n - 1, data});
      expected.push_back({i == n - 1, (bad) ? 64'd0 : data});
    end
    if (bad) bad_blocks++;
  endtask

  // DRIVERS
  int source_percent;
  int sink_percent;

  always @(posedge clk) begin
    if (push_valid && push_ready) void'(pending.pop_front());
    for (int l = 0; l < LANES; l++) begin
      if (beat_valid[l] && beat_ready[l]) void'(lane_beats[l].pop_front());
    end
    #1;
    push_valid = pending.size() > 0 && $urandom_range(99) < source_percent;
    push_data = pending.size() > 0 ? pending[0] : 'x;
    for (int l = 0; l < LANES; l++) begin
      if (!(beat_valid[l] && !beat_ready[l])) begin
        beat_valid[l] = lane_beats[l].size() > 0 && $urandom_range(99) < source_percent;
      end
      {beat_last[l], beat_data[l]} = lane_beats[l].size() > 0 ? lane_beats[l][0] : 'x;
    end
    cf_ready = $urandom_range(99) < sink_percent;
  end

  // MONITOR
  logic        held_valid;
  logic [64:0] held;
  int          received;
  int          bad_pulses;
  int          idle_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (cf_valid) fail("cf_valid in reset");
    end else begin
      if (held_valid && !(cf_valid && {cf_last, cf_data} == held)) fail("cf_* changed while cf_ready was low");
      if (bad_event) bad_pulses++;
      if (cf_valid && cf_ready) begin
        checks++;
        if (received >= expected.size()) begin
          fail("beat beyond the expected ones");
        end else begin
          automatic logic [64:0] want = expected[received] ^ (checks == break_case ? 65'd1 : 65'd0);
          if ({cf_last, cf_data} != want)
            fail($sformatf("beat %0d is %b %h, expected %b %h", received, cf_last, cf_data, want[64], want[63:0]));
        end
        received++;
      end
      if (!cf_valid && received < expected.size()) idle_cycles++;
      held_valid = cf_valid && !cf_ready;
      held = {cf_last, cf_data};
    end
  end

  task automatic drain(input int limit);
    int count = 0;
    while (received < expected.size() && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) fail("time-out while draining");
    repeat (5) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("break=%d", break_case)) break_case = -1;
    errors = 0;
    checks = 0;
    bad_blocks = 0;
    push_valid = 0;
    beat_valid = '0;
    cf_ready = 1;
    source_percent = 100;
    sink_percent = 100;
    repeat (3) @(posedge clk);
    #1000;
    rst_n = 1;

    // Full rate: blocks of every kind back to back, one beat per cycle
    add(1, 0, 0, 1, 1);
    add(1, 1, 0, 3, 5);
    add(0, 0, 1, 2, 2);
    add(1, 0, 1, 1, 4);
    add(0, 0, 1, 0, 17);
    add(0, 0, 1, 63, 63);
    add(1, 1, 0, 32, 32);
    add(0, 0, 1, 5, 0);
    add(1, 0, 0, 4, 1);
    repeat (4) @(posedge clk);
    idle_cycles = 0;
    drain(5000);
    if (idle_cycles > 3) fail($sformatf("%0d idle cycles at full rate", idle_cycles));

    // Random kinds and sizes with pauses on both sides
    source_percent = 60;
    sink_percent = 50;
    for (int i = 0; i < 300; i++) begin
      int kind = $urandom_range(3);
      int lane = $urandom_range(LANES - 1);
      if (kind == 0) add(0, 0, 1, $urandom_range(63), $urandom_range(63));
      else if (kind == 1) add(1, lane, 1, 1 + $urandom_range(31), 1 + $urandom_range(31));
      else add(1, lane, 0, 1 + $urandom_range(31), 1 + $urandom_range(31));
    end
    drain(2000000);

    if (bad_pulses != bad_blocks) fail($sformatf("%0d BAD events for %0d bad blocks", bad_pulses, bad_blocks));
    if (received != expected.size()) fail("beats missing");
    if (errors != 0) $fatal(1, "tb_output: %0d checks failed", errors);
    $display("tb_output PASS: %0d beats, %0d blocks", received, entries.size());
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "tb_output: time-out");
  end

endmodule
