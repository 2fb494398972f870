`timescale 1ns/1ps
// Memory BIST of the three macro types, started together, with an expected pass or fail per macro.
module tb_mbist;

  localparam int MACROS = 3;                      // 0 ring, 1 state, 2 bit-plane

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = !clk;

  logic               lane_idle;
  logic [MACROS-1:0]  start;
  logic [MACROS-1:0]  busy;
  logic [MACROS-1:0]  done;
  logic [MACROS-1:0]  fail;
  logic [MACROS-1:0]  expect_fail;
  int                 errors;
  int                 run_cycles [MACROS];

  // functional ports, idle during BIST
  logic        seg_write_en;
  logic [7:0]  seg_write_addr;
  logic [31:0] seg_write_data;
  logic        seg_read_en;
  logic [7:0]  seg_read_addr;
  logic [31:0] seg_read_data;
  logic        state_write_en;
  logic [7:0]  state_write_addr;
  logic [15:0] state_write_data;
  logic        state_read_en;
  logic [7:0]  state_read_addr;
  logic [15:0] state_read_data;
  logic        bp_access;
  logic        bp_write;
  logic [8:0]  bp_addr;
  logic [63:0] bp_write_data;
  logic [63:0] bp_write_mask;
  logic [63:0] bp_read_data;

  // BIST nets
  logic [MACROS-1:0] bist_en;
  logic [MACROS-1:0] men_a;
  logic [MACROS-1:0] wen_a;
  logic [MACROS-1:0] ren_a;
  logic [MACROS-1:0] men_b;
  logic [7:0]        addr_seg;
  logic [7:0]        addr_state;
  logic [8:0]        addr_bp;
  logic [MACROS-1:0] data_even;
  logic [MACROS-1:0] data_odd;
  logic [MACROS-1:0] mask_even;
  logic [MACROS-1:0] mask_odd;
  logic [31:0]       seg_dout_a;
  logic [31:0]       seg_dout_b;
  logic [15:0]       state_dout_a;
  logic [15:0]       state_dout_b;
  logic [31:0]       seg_read_b;
  logic [15:0]       state_read_b;
  logic [31:0]       stuck_one;                  // port B read path faults of both two-port macros
  logic [31:0]       stuck_zero;
  int                expect_cycles [MACROS];
  logic [63:0]       bp_dout;

`ifdef NO_MASK_TEST
  localparam bit BITPLANE_MASK_TEST = 1'b0;
`else
  localparam bit BITPLANE_MASK_TEST = 1'b1;
`endif

  // PORT B READ PATH
  assign seg_read_b   = (seg_dout_b | stuck_one) & ~stuck_zero;
  assign state_read_b = (state_dout_b | stuck_one[15:0]) & ~stuck_zero[15:0];

  // RING
  sram_seg u_seg (
    .clk (clk), .rst_n (rst_n),
    .write_en (seg_write_en), .write_addr (seg_write_addr), .write_data (seg_write_data),
    .read_en (seg_read_en), .read_addr (seg_read_addr), .read_data (seg_read_data),
    .bist_en (bist_en[0]), .bist_men_a (men_a[0]), .bist_wen_a (wen_a[0]), .bist_ren_a (ren_a[0]),
    .bist_men_b (men_b[0]), .bist_addr (addr_seg),
    .bist_data_even (data_even[0]), .bist_data_odd (data_odd[0]),
    .bist_mask_even (mask_even[0]), .bist_mask_odd (mask_odd[0]),
    .bist_dout_a (seg_dout_a), .bist_dout_b (seg_dout_b)
  );

  mbist #(.WIDTH (32), .DEPTH (256), .TWO_PORT (1'b1), .MASK_TEST (1'b0)) u_bist_seg (
    .clk (clk), .rst_n (rst_n), .start (start[0]), .lane_idle (lane_idle),
    .busy (busy[0]), .done (done[0]), .fail (fail[0]),
    .bist_en (bist_en[0]), .bist_men_a (men_a[0]), .bist_wen_a (wen_a[0]), .bist_ren_a (ren_a[0]),
    .bist_men_b (men_b[0]), .bist_addr (addr_seg),
    .bist_data_even (data_even[0]), .bist_data_odd (data_odd[0]),
    .bist_mask_even (mask_even[0]), .bist_mask_odd (mask_odd[0]),
    .bist_dout_a (seg_dout_a), .bist_dout_b (seg_read_b)
  );

  // STATE
  sram_state u_state (
    .clk (clk), .rst_n (rst_n),
    .write_en (state_write_en), .write_addr (state_write_addr), .write_data (state_write_data),
    .read_en (state_read_en), .read_addr (state_read_addr), .read_data (state_read_data),
    .bist_en (bist_en[1]), .bist_men_a (men_a[1]), .bist_wen_a (wen_a[1]), .bist_ren_a (ren_a[1]),
    .bist_men_b (men_b[1]), .bist_addr (addr_state),
    .bist_data_even (data_even[1]), .bist_data_odd (data_odd[1]),
    .bist_mask_even (mask_even[1]), .bist_mask_odd (mask_odd[1]),
    .bist_dout_a (state_dout_a), .bist_dout_b (state_dout_b)
  );

  mbist #(.WIDTH (16), .DEPTH (256), .TWO_PORT (1'b1), .MASK_TEST (1'b0)) u_bist_state (
    .clk (clk), .rst_n (rst_n), .start (start[1]), .lane_idle (lane_idle),
    .busy (busy[1]), .done (done[1]), .fail (fail[1]),
    .bist_en (bist_en[1]), .bist_men_a (men_a[1]), .bist_wen_a (wen_a[1]), .bist_ren_a (ren_a[1]),
    .bist_men_b (men_b[1]), .bist_addr (addr_state),
    .bist_data_even (data_even[1]), .bist_data_odd (data_odd[1]),
    .bist_mask_even (mask_even[1]), .bist_mask_odd (mask_odd[1]),
    .bist_dout_a (state_dout_a), .bist_dout_b (state_read_b)
  );

  // BIT-PLANE
  sram_bitplane u_bitplane (
    .clk (clk), .rst_n (rst_n),
    .access (bp_access), .write (bp_write), .addr (bp_addr),
    .write_data (bp_write_data), .write_mask (bp_write_mask), .read_data (bp_read_data),
    .bist_en (bist_en[2]), .bist_men_a (men_a[2]), .bist_wen_a (wen_a[2]), .bist_ren_a (ren_a[2]),
    .bist_addr (addr_bp),
    .bist_data_even (data_even[2]), .bist_data_odd (data_odd[2]),
    .bist_mask_even (mask_even[2]), .bist_mask_odd (mask_odd[2]),
    .bist_dout_a (bp_dout)
  );

  mbist #(.WIDTH (64), .DEPTH (512), .TWO_PORT (1'b0), .MASK_TEST (BITPLANE_MASK_TEST)) u_bist_bitplane (
    .clk (clk), .rst_n (rst_n), .start (start[2]), .lane_idle (lane_idle),
    .busy (busy[2]), .done (done[2]), .fail (fail[2]),
    .bist_en (bist_en[2]), .bist_men_a (men_a[2]), .bist_wen_a (wen_a[2]), .bist_ren_a (ren_a[2]),
    .bist_men_b (men_b[2]), .bist_addr (addr_bp),
    .bist_data_even (data_even[2]), .bist_data_odd (data_odd[2]),
    .bist_mask_even (mask_even[2]), .bist_mask_odd (mask_odd[2]),
    .bist_dout_a (bp_dout), .bist_dout_b (bp_dout)
  );

  // BIST_EN never rises while the lane is busy
  always @(posedge clk) begin
    if (rst_n && !lane_idle && bist_en != '0) begin
      $display("ERROR BIST_EN raised while the lane is not idle");
      errors++;
    end
  end

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic functional_idle();
    seg_write_en   = 1'b0;
    seg_read_en    = 1'b0;
    state_write_en = 1'b0;
    state_read_en  = 1'b0;
    bp_access      = 1'b0;
  endtask

  // One run on all macros. A second start in the middle of the run must merge with it.
  task automatic bist_run(input bit merge_start);
    int cycles;
    lane_idle = 1'b0;
    start     = '1;
    tick();
    start = '0;
    if (busy != '1 || done != '0 || fail != '0) begin
      $display("ERROR start did not set busy and clear done and fail: busy %b done %b fail %b", busy, done, fail);
      errors++;
    end
    tick(40);
    lane_idle = 1'b1;
    cycles    = 0;
    for (int m = 0; m < MACROS; m++) begin
      run_cycles[m] = -1;
    end
    while (busy != '0 && cycles < 40000) begin
      if (merge_start && cycles == 3000) begin
        start = '1;
      end
      tick();
      start = '0;
      cycles++;
      for (int m = 0; m < MACROS; m++) begin
        if (done[m] && run_cycles[m] < 0) begin
          run_cycles[m] = cycles;
        end
      end
    end
    if (busy != '0) begin
      $display("ERROR BIST did not end: busy %b", busy);
      errors++;
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %0d: %0d cycles, done %b, fail %b, expected fail %b", m, run_cycles[m], done[m], fail[m], expect_fail[m]);
      if (!done[m] || fail[m] != expect_fail[m]) begin
        $display("ERROR macro %0d result", m);
        errors++;
      end
      if (run_cycles[m] != expect_cycles[m]) begin
        $display("ERROR macro %0d run took %0d cycles, expected %0d", m, run_cycles[m], expect_cycles[m]);
        errors++;
      end
    end
  endtask

  // Functional accesses still work after the run.
  task automatic functional_check();
    seg_write_en   = 1'b1;
    seg_write_addr = 8'd17;
    seg_write_data = 32'h1234_5678;
    state_write_en   = 1'b1;
    state_write_addr = 8'd200;
    state_write_data = 16'hBEEF;
    bp_access     = 1'b1;
    bp_write      = 1'b1;
    bp_addr       = 9'd300;
    bp_write_data = 64'h0123_4567_89AB_CDEF;
    bp_write_mask = 64'hFFFF_0000_FFFF_FFFF;
    tick();
    functional_idle();
    seg_read_en     = 1'b1;
    seg_read_addr   = 8'd17;
    state_read_en   = 1'b1;
    state_read_addr = 8'd200;
    bp_access       = 1'b1;
    bp_write        = 1'b0;
    tick();
    functional_idle();
    tick();
    if (seg_read_data != 32'h1234_5678 || state_read_data != 16'hBEEF) begin
      $display("ERROR functional read after BIST: %h %h", seg_read_data, state_read_data);
      errors++;
    end
    // bits 47:32 keep the last BIST background
    if (bp_read_data != (BITPLANE_MASK_TEST ? 64'h0123_FFFF_89AB_CDEF : 64'h0123_AAAA_89AB_CDEF)) begin
      $display("ERROR functional bit-plane read after BIST: %h", bp_read_data);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("expect_fail=%b", expect_fail)) begin
      expect_fail = '0;
    end
    if (!$value$plusargs("stuck_one=%h", stuck_one)) begin
      stuck_one = '0;
    end
    if (!$value$plusargs("stuck_zero=%h", stuck_zero)) begin
      stuck_zero = '0;
    end

    // Run lengths in cycles per word: 10 for each March C- background, 5 for the mask test and
    // 3 for the port B step, plus 8 for entry, drain and exit.
    expect_cycles[0] = 23 * 256 + 8;
    expect_cycles[1] = 23 * 256 + 8;
    expect_cycles[2] = (BITPLANE_MASK_TEST ? 25 : 20) * 512 + 8;
    functional_idle();
    start     = '0;
    lane_idle = 1'b0;
    tick(3);
    rst_n = 1'b1;
    tick(3);

    bist_run(1'b1);
    if (expect_fail == '0) begin
      functional_check();
    end
    bist_run(1'b0);

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
