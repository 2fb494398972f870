// Bit-plane memory of two code-blocks, 512 x 64 single-port SRAM with a registered output.
module sram_bitplane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,           // read when low
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,       // two cycles after a read
  input  logic        bist_en,
  input  logic        bist_men_a,
  input  logic        bist_wen_a,
  input  logic        bist_ren_a,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_mask_even,
  input  logic        bist_mask_odd,
  output logic [63:0] bist_dout_a
);

  logic        bist_mode;          // BIST_EN at the macro
  logic        bist_mode_last;
  logic        guard;
  logic        function_on;
  logic        bist_on;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic        mem_men;
  logic        mem_bist_men;
  logic [63:0] mem_dout;
  logic [63:0] dout;

  // BIST ENABLE AND GUARD CYCLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode      <= 1'b0;
      bist_mode_last <= 1'b0;
    end else begin
      bist_mode      <= bist_en;
      bist_mode_last <= bist_mode;
    end
  end

  // The port stays idle in the cycle before and the cycle after BIST_EN changes at the macro.
  assign guard       = (bist_en != bist_mode) || (bist_mode != bist_mode_last);
  assign function_on = !bist_mode && !guard;
  assign bist_on     = bist_mode && !guard;

  // BIST BUSSES FROM TWO NETS
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      bist_data[i] = (i % 2 == 0) ? bist_data_even : bist_data_odd;
      bist_mask[i] = (i % 2 == 0) ? bist_mask_even : bist_mask_odd;
    end
  end

  assign mem_men      = access && function_on;
  assign mem_bist_men = bist_men_a && bist_on;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_men),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (mem_bist_men),
    .A_BIST_WEN  (bist_wen_a),
    .A_BIST_REN  (bist_ren_a),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= mem_dout;
    end
  end

  assign read_data   = dout;
  assign bist_dout_a = dout;

  // CHECKS
  // A functional access is never dropped by the BIST guard, because the lane is idle by then.
  assert property (@(posedge clk) disable iff (!rst_n) !access || function_on);

endmodule
