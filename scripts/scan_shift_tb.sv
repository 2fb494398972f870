// Shifts a pseudo-random stream through all scan chains at once and compares every scan output bit.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4096;
  localparam real PERIOD = 40.0;

  // CHAINS
  // Each word holds a chain's length, with bit 15 set where the chain inverts.
  logic [15:0] chain_info [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  // DESIGN
  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] cf_data;
  logic [31:0] hrdata;
  logic cb_ready, cf_valid, cf_last, hreadyout, hresp, irq, tdo, tdo_en;

  gander_t1d dut (
    .clk (clock), .rst_n (1'b1),
    .cb_valid (1'b0), .cb_ready (cb_ready), .cb_last (1'b0), .cb_data (32'h0),
    .cf_valid (cf_valid), .cf_ready (1'b0), .cf_last (cf_last), .cf_data (cf_data),
    .hclk (clock), .hresetn (1'b1), .hsel (1'b0), .haddr (12'h0), .htrans (2'b00), .hwrite (1'b0),
    .hsize (3'b010), .hwdata (32'h0), .hready (1'b1), .hrdata (hrdata), .hreadyout (hreadyout),
    .hresp (hresp), .irq (irq),
    .tck (1'b0), .trst_n (1'b1), .tms (1'b1), .tdi (1'b0), .tdo (tdo), .tdo_en (tdo_en),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // STIMULUS AND COMPARISON
  // Bit n of a chain's stream enters before rising edge n and leaves scan_out after edge n + length - 1.
  bit stream [CHAINS][LONGEST * 4];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    string path;
    int total_checked, total_wrong;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains file");
    $readmemh(path, chain_info);
    cycles = 0;
    foreach (chain_info[chain]) begin
      length[chain] = int'(chain_info[chain][11:0]);
      inverted[chain] = chain_info[chain][15];
      if (length[chain] < 1 || length[chain] >= LONGEST) $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      cycles = (3 * length[chain] > cycles) ? 3 * length[chain] : cycles;
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      first_wrong[chain] = -1;
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        stream[chain][edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < length[chain]) continue;
        checked[chain]++;
        if (scan_out[chain] !== (stream[chain][edge_count - length[chain] + 1] ^ inverted[chain])) begin
          if (!wrong[chain]) first_wrong[chain] = edge_count;
          wrong[chain]++;
        end
      end
    end

    total_checked = 0;
    total_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d checked %0d wrong %0d first_wrong_edge %0d",
               chain, length[chain], checked[chain], wrong[chain], first_wrong[chain]);
      total_checked += checked[chain];
      total_wrong += wrong[chain];
    end
    $display("FIGURE scan_bits_checked %0d", total_checked);
    $display("FIGURE scan_bits_wrong %0d", total_wrong);
    $display("SCAN DONE");
    $finish;
  end

endmodule
