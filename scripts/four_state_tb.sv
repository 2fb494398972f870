// Resets the block from an unknown state and watches its control outputs for X or Z.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int CONTROLS = 7;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  initial #1.3 forever #(CLK_PERIOD / 2) clk = ~clk;
  initial #4.7 forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  initial #11.9 forever #(TCK_PERIOD / 2) tck = ~tck;

  // DESIGN
  logic rst_n = 1'b0;
  logic hresetn;
  logic trst_n = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic tms = 1'b1;
  logic cb_ready, cf_valid, cf_last, hreadyout, hresp, irq, tdo, tdo_en;
  logic [63:0] cf_data;
  logic [31:0] hrdata;
  logic [15:0] scan_out;
  wire hready = (hreadyout !== 1'b0);

  gander_t1d dut (
    .clk (clk), .rst_n (rst_n),
    .cb_valid (1'b0), .cb_ready (cb_ready), .cb_last (1'b0), .cb_data (32'h0),
    .cf_valid (cf_valid), .cf_ready (1'b1), .cf_last (cf_last), .cf_data (cf_data),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (1'b0),
    .hsize (3'b010), .hwdata (32'h0), .hready (hready), .hrdata (hrdata), .hreadyout (hreadyout),
    .hresp (hresp), .irq (irq),
    .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (1'b0), .tdo (tdo), .tdo_en (tdo_en),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out)
  );

  // WATCH
  // Every control output is sampled each nanosecond from the moment all three resets have acted.
  string names [CONTROLS] = '{"cb_ready", "cf_valid", "cf_last", "hreadyout", "hresp", "irq", "tdo_en"};
  int unknown [CONTROLS];
  real first_unknown [CONTROLS];
  bit watching = 1'b0;

  always #1 if (watching) begin
    logic [CONTROLS-1:0] controls;
    controls = {tdo_en, irq, hresp, hreadyout, cf_last, cf_valid, cb_ready};
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (!unknown[index]) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  end

  // SEQUENCE
  // +skip_hresetn (CHECK_FAULT=noreset) never asserts hresetn, so that the AHB-Lite registers start unknown.
  initial begin
    int total;
    hresetn = $test$plusargs("skip_hresetn") ? 1'b1 : 1'b0;
    #(10 * TCK_PERIOD);
    watching = 1'b1;

    @(posedge hclk) #1 hresetn = 1'b1;
    @(negedge tck) trst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // AHB-Lite read of the identification register
    @(posedge hclk) #1 begin hsel = 1'b1; htrans = 2'b10; haddr = 12'h000; end
    @(posedge hclk) #1 begin hsel = 1'b0; htrans = 2'b00; end
    repeat (20) @(posedge hclk);

    // TAP to Run-Test/Idle and back
    @(negedge tck) tms = 1'b0;
    repeat (10) @(negedge tck);
    tms = 1'b1;
    repeat (10) @(negedge tck);

    total = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("OUTPUT %s unknown_samples %0d first_at_ns %0.1f", names[index], unknown[index],
               unknown[index] ? first_unknown[index] : -1.0);
      total += unknown[index];
    end
    $display("FIGURE four_state_unknown_samples %0d", total);
    $display("FIGURE four_state_watched_ns %0.0f", $realtime - 10 * TCK_PERIOD);
    $display("FOUR STATE DONE");
    $finish;
  end

endmodule
