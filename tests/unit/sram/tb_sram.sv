`timescale 1ns/1ps
// The project's SRAM models (tb/models, renamed OWN_* by run) beside the kit's, on one random stimulus.
//
// Ten pairs stand where the design has its macros, g_lane[L].u_seg_sp ... g_lane[L].u_bitplane, so that
// each own model finds its macro number M = 5 * L + U from its path. Both models of a pair take the
// same pins, connected by position, and every DOUT bit of both is compared with ===, four-state, at
// 0.75 ns after each whole nanosecond: clock edges fall on whole nanoseconds and the stimulus changes
// 0.25 ns after them. Lane 0's pairs run every pin from one clock, as the design does; lane 1's give
// the four clock pins four periods, and a BIST_EN changes only while its port's two clocks agree.
//
// Plusargs of the test (the model's own are +sram_fault, +sram_fault_bit, +sram_fault_value):
//   +cycles=N          10 ns stimulus cycles (default 3000)
//   +seed=S            stimulus seed (default 1)
//   +xrate=P           chance in 1000 that a pin is driven unknown in a cycle (default 0)
//   +expect=M:K,...    the fault windows the models should show: in pair M, bit +expect_bit of
//   +expect_bit=N      every DOUT of the own model reads +expect_value from the first rise of
//   +expect_value=V    A_BIST_EN to the K-th fall, and equals the kit's everywhere else
//   +flip_out=M:T      the comparison sees bit 0 of pair M's own A_DOUT inverted at time T ns
//   +flip_din=M        pair M's own model gets bit 0 of A_DIN and A_BIST_DIN inverted throughout
// The last line is "tb_sram PASS" or "tb_sram FAIL ...".
module tb_sram;

  int cycles = 3000;
  int seed = 1;
  int xrate = 0;
  int expect_runs [10];
  int expect_bit = 0;
  int expect_value = 0;
  int flip_out_macro = -1;
  int flip_out_time = -1;
  int flip_din_macro = -1;
  int errors = 0;
  bit started = 1'b0;
  bit finished = 1'b0;

  // "M:K,M:K" into expect_runs; the test's own reading, apart from the model's.
  function automatic void read_list(string text);
    int at = 0;
    while (at < text.len()) begin
      int colon = at;
      int comma;
      string macro, runs;
      while (colon < text.len() && text[colon] != ":") colon++;
      comma = colon;
      while (comma < text.len() && text[comma] != ",") comma++;
      if (colon >= text.len() || colon == at || comma == colon + 1) begin
        $display("tb_sram FAIL +expect=%s is not M:K,...", text);
        $finish;
      end
      macro = text.substr(at, colon - 1);
      runs = text.substr(colon + 1, comma - 1);
      expect_runs[macro.atoi()] = runs.atoi();
      at = comma + 1;
    end
  endfunction

  initial begin
    string text;
    foreach (expect_runs[m]) expect_runs[m] = 0;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("xrate=%d", xrate));
    void'($value$plusargs("expect_bit=%d", expect_bit));
    void'($value$plusargs("expect_value=%d", expect_value));
    void'($value$plusargs("flip_din=%d", flip_din_macro));
    if ($value$plusargs("expect=%s", text)) read_list(text);
    if ($value$plusargs("flip_out=%s", text))
      if ($sscanf(text, "%d:%d", flip_out_macro, flip_out_time) != 2) begin
        $display("tb_sram FAIL +flip_out=%s is not M:T", text);
        $finish;
      end
    $display("tb_sram: %0d cycles, seed %0d, unknown pins %0d in 1000", cycles, seed, xrate);
    started = 1'b1;
    #(10.0 * cycles + 20.0);
    finished = 1'b1;
    #1;
    if (errors == 0) $display("tb_sram PASS");
    else $display("tb_sram FAIL %0d errors", errors);
    $finish;
  end

  for (genvar L = 0; L < 2; L++) begin : g_lane
    sram_pair #(.KIND(0), .M(5 * L + 0), .CLOCKS(L)) u_seg_sp ();
    sram_pair #(.KIND(0), .M(5 * L + 1), .CLOCKS(L)) u_seg_mr ();
    sram_pair #(.KIND(0), .M(5 * L + 2), .CLOCKS(L)) u_seg_cu ();
    sram_pair #(.KIND(1), .M(5 * L + 3), .CLOCKS(L)) u_state ();
    sram_pair #(.KIND(2), .M(5 * L + 4), .CLOCKS(L)) u_bitplane ();
  end

endmodule


// One macro of the kind KIND (0: 2P 256x32, 1: 2P 256x16, 2: 1P 512x64), own and kit, with its stimulus.
module sram_pair #(parameter int KIND = 0, parameter int M = 0, parameter int CLOCKS = 0) ();

  localparam int DW = KIND == 0 ? 32 : KIND == 1 ? 16 : 64;
  localparam int AW = KIND == 2 ? 9 : 8;
  localparam bit TWO_PORT = KIND != 2;

  // PINS, as the test drives them
  logic          a_clk = 0, a_men = 0, a_wen = 0, a_ren = 0, a_dly = 1;
  logic [AW-1:0] a_addr = '0;
  logic [DW-1:0] a_din = '0, a_bm = '0;
  logic          a_bist_clk = 0, a_bist_en = 0, a_bist_men = 0, a_bist_wen = 0, a_bist_ren = 0;
  logic [AW-1:0] a_bist_addr = '0;
  logic [DW-1:0] a_bist_din = '0, a_bist_bm = '0;
  logic          b_clk = 0, b_men = 0, b_wen = 0, b_ren = 0, b_dly = 1;
  logic [AW-1:0] b_addr = '0;
  logic [DW-1:0] b_din = '0, b_bm = '0;
  logic          b_bist_clk = 0, b_bist_en = 0, b_bist_men = 0, b_bist_wen = 0, b_bist_ren = 0;
  logic [AW-1:0] b_bist_addr = '0;
  logic [DW-1:0] b_bist_din = '0, b_bist_bm = '0;

  // what the own model gets: the same, but for +flip_din
  wire  [DW-1:0] flip = {{(DW-1){1'b0}}, tb_sram.flip_din_macro == M};
  wire  [DW-1:0] own_a_din = a_din ^ flip;
  wire  [DW-1:0] own_a_bist_din = a_bist_din ^ flip;

  wire  [DW-1:0] kit_a_dout, kit_b_dout, own_a_dout, own_b_dout;

  // MODELS, connected by position in the kit's port order
  if (KIND == 0) begin : g_2p32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_kit (
      a_clk, a_men, a_wen, a_ren, a_addr, a_din, a_dly, kit_a_dout, a_bm,
      a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, a_bist_din, a_bist_bm,
      b_clk, b_men, b_wen, b_ren, b_addr, b_din, b_dly, kit_b_dout, b_bm,
      b_bist_clk, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr, b_bist_din, b_bist_bm);
    OWN_RM_IHPSG13_2P_256x32_c2_bm_bist u_own (
      a_clk, a_men, a_wen, a_ren, a_addr, own_a_din, a_dly, own_a_dout, a_bm,
      a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, own_a_bist_din, a_bist_bm,
      b_clk, b_men, b_wen, b_ren, b_addr, b_din, b_dly, own_b_dout, b_bm,
      b_bist_clk, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr, b_bist_din, b_bist_bm);
  end else if (KIND == 1) begin : g_2p16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_kit (
      a_clk, a_men, a_wen, a_ren, a_addr, a_din, a_dly, kit_a_dout, a_bm,
      a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, a_bist_din, a_bist_bm,
      b_clk, b_men, b_wen, b_ren, b_addr, b_din, b_dly, kit_b_dout, b_bm,
      b_bist_clk, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr, b_bist_din, b_bist_bm);
    OWN_RM_IHPSG13_2P_256x16_c2_bm_bist u_own (
      a_clk, a_men, a_wen, a_ren, a_addr, own_a_din, a_dly, own_a_dout, a_bm,
      a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, own_a_bist_din, a_bist_bm,
      b_clk, b_men, b_wen, b_ren, b_addr, b_din, b_dly, own_b_dout, b_bm,
      b_bist_clk, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr, b_bist_din, b_bist_bm);
  end else begin : g_1p64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_kit (
      a_clk, a_men, a_wen, a_ren, a_addr, a_din, a_dly, kit_a_dout, a_bm,
      a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, a_bist_din, a_bist_bm);
    OWN_RM_IHPSG13_1P_512x64_c2_bm_bist u_own (
      a_clk, a_men, a_wen, a_ren, a_addr, own_a_din, a_dly, own_a_dout, a_bm,
      a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, own_a_bist_din, a_bist_bm);
    assign kit_b_dout = '0;
    assign own_b_dout = '0;
  end

  // CLOCKS: one for all four pins, or four periods (whole nanoseconds in each case)
  if (CLOCKS == 0) begin : g_one_clock
    always #5 a_clk = !a_clk;
    always @* begin
      a_bist_clk = a_clk;
      b_clk = a_clk;
      b_bist_clk = a_clk;
    end
  end else begin : g_four_clocks
    always #5 a_clk = !a_clk;
    initial begin #1; forever #4 a_bist_clk = !a_bist_clk; end
    initial begin #2; forever #6 b_clk = !b_clk; end
    initial begin #3; forever #3 b_bist_clk = !b_bist_clk; end
  end

  // RANDOM NUMBERS: xorshift32, the same in every simulator
  logic [31:0] state = 32'h1;

  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(int per_mille);
    return draw() % 1000 < per_mille;
  endfunction

  function automatic logic [DW-1:0] word();
    logic [DW-1:0] value;
    for (int i = 0; i < DW; i += 32) value[i +: 32] = draw();
    return value;
  endfunction

  function automatic logic [AW-1:0] address(bit write, bit odd);
    logic [AW-1:0] value;
    value = draw();
    if (chance(750)) value = value % 16;       // mostly a few words, so that reads find written ones
    // Two writes on one address at one edge are left out: the order of the ports' writes is undefined.
    if (write && TWO_PORT) value[0] = odd;
    return value;
  endfunction

  function automatic logic [DW-1:0] mask();
    int pick = draw() % 10;
    return pick < 4 ? '1 : pick < 6 ? '0 : word();
  endfunction

  function automatic logic maybe_x(logic value);
    return chance(tb_sram.xrate) ? 1'bx : value;
  endfunction

  function automatic logic [DW-1:0] maybe_x_word(logic [DW-1:0] value);
    if (chance(tb_sram.xrate)) value[draw() % DW] = 1'bx;
    return value;
  endfunction

  function automatic logic [AW-1:0] maybe_x_address(logic [AW-1:0] value);
    if (chance(tb_sram.xrate)) value[draw() % AW] = 1'bx;
    return value;
  endfunction

  // STIMULUS, 0.25 ns after each 10 ns step
  int  phase_left = 0;
  bit  bist_phase = 1;    // the first phase is functional traffic
  bit  b_follows = 1;

  initial begin
    wait (tb_sram.started);
    state = 32'h9e3779b9 ^ (tb_sram.seed * 32'h01000193) ^ (M * 32'h2545f491);
    if (state == 0) state = 1;
    #0.25;
    for (int cycle = 0; cycle < tb_sram.cycles; cycle++) begin
      logic wen;
      if (phase_left == 0) begin
        bist_phase = !bist_phase;
        phase_left = chance(100) ? 1 : 1 + draw() % 150;   // some BIST runs of a single cycle
        b_follows = !chance(350);
      end
      phase_left--;
      // A port's BIST_EN moves only while its two clocks agree, so that the clock mux makes no edge.
      if (a_clk === a_bist_clk) a_bist_en = maybe_x(bist_phase);
      if (b_clk === b_bist_clk) b_bist_en = maybe_x(b_follows ? bist_phase : draw() % 2);

      a_men = maybe_x(chance(700));  wen = chance(400);  a_wen = maybe_x(wen);  a_ren = maybe_x(chance(600));
      a_addr = maybe_x_address(address(wen, 0));  a_din = maybe_x_word(word());  a_bm = maybe_x_word(mask());
      a_dly = draw() % 2;
      a_bist_men = maybe_x(chance(700));  wen = chance(400);  a_bist_wen = maybe_x(wen);
      a_bist_ren = maybe_x(chance(600));
      a_bist_addr = maybe_x_address(address(wen, 0));  a_bist_din = maybe_x_word(word());
      a_bist_bm = maybe_x_word(mask());
      if (TWO_PORT) begin
        b_men = maybe_x(chance(700));  wen = chance(300);  b_wen = maybe_x(wen);  b_ren = maybe_x(chance(600));
        b_addr = maybe_x_address(address(wen, 1));  b_din = maybe_x_word(word());  b_bm = maybe_x_word(mask());
        b_dly = draw() % 2;
        b_bist_men = maybe_x(chance(700));  wen = chance(300);  b_bist_wen = maybe_x(wen);
        b_bist_ren = maybe_x(chance(600));
        b_bist_addr = maybe_x_address(address(wen, 1));  b_bist_din = maybe_x_word(word());
        b_bist_bm = maybe_x_word(mask());
      end
      #10;
    end
  end

  // EXPECTED FAULT WINDOW: a BIST run is one high period of A_BIST_EN, as driven
  int  runs_begun = 0;
  int  runs_ended = 0;
  bit  in_run = 0;

  always @(a_bist_en) begin
    if ($realtime == 0.0) begin
      // start values
    end else if (a_bist_en === 1'b1 && !in_run) begin
      in_run = 1;
      runs_begun++;
    end else if (a_bist_en === 1'b0 && in_run) begin
      in_run = 0;
      runs_ended++;
    end
  end

  function automatic bit window();
    return tb_sram.expect_runs[M] > 0 && runs_begun > 0 && runs_ended < tb_sram.expect_runs[M];
  endfunction

  function automatic logic [DW-1:0] faulty(logic [DW-1:0] value);
    if (window()) value[tb_sram.expect_bit] = tb_sram.expect_value[0];
    return value;
  endfunction

  // COMPARISON, 0.75 ns after each nanosecond
  int samples = 0;
  int differing = 0;      // samples where the own model differs from the kit's, as expected in a window
  int errors = 0;
  int changes = 0;        // changes of the kit's DOUT to a fully known value, a measure of the stimulus

  always @(kit_a_dout or kit_b_dout) if (!$isunknown({kit_a_dout, kit_b_dout})) changes++;

  initial begin
    wait (tb_sram.started);
    #0.75;
    while (!tb_sram.finished) begin
      logic [DW-1:0] own_a;
      own_a = own_a_dout;
      if (tb_sram.flip_out_macro == M && $time == tb_sram.flip_out_time) own_a[0] = own_a[0] === 1'b0;
      samples++;
      // The single-port pair has no B_DOUT; both of its B sides are tied to 0.
      if (own_a !== faulty(kit_a_dout) || own_b_dout !== (TWO_PORT ? faulty(kit_b_dout) : kit_b_dout)) begin
        errors++;
        tb_sram.errors++;
        if (errors <= 5)
          $display("tb_sram mismatch %m at %0t: A own %h kit %h, B own %h kit %h, window %0d (runs %0d begun, %0d ended)",
                   $time, own_a, kit_a_dout, own_b_dout, kit_b_dout, window(), runs_begun, runs_ended);
      end
      if (own_a !== kit_a_dout || own_b_dout !== kit_b_dout) differing++;
      #1;
    end
  end

  final begin
    $display("pair %0d (%s): %0d samples, %0d known DOUT changes, %0d BIST runs, %0d samples differ from the kit, %0d errors",
             M, KIND == 0 ? "2P 256x32" : KIND == 1 ? "2P 256x16" : "1P 512x64", samples, changes, runs_ended, differing, errors);
  end

  // A fault window must have shown, and closed before a later, clean run.
  initial begin
    wait (tb_sram.finished);
    if (tb_sram.expect_runs[M] > 0 && (differing == 0 || runs_ended <= tb_sram.expect_runs[M])) begin
      $display("tb_sram: pair %0d: fault window not exercised (%0d differing samples, %0d runs)", M, differing, runs_ended);
      tb_sram.errors++;
    end
  end

endmodule
