// State link memory, 256 x 16 two-port SRAM with registered outputs.
module sram_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_en,        // port A, CU1
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        read_en,         // port B, SP0
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,       // two cycles after read_en
  input  logic        bist_en,
  input  logic        bist_men_a,
  input  logic        bist_wen_a,
  input  logic        bist_ren_a,
  input  logic        bist_men_b,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_mask_even,
  input  logic        bist_mask_odd,
  output logic [15:0] bist_dout_a,
  output logic [15:0] bist_dout_b
);

  logic        bist_mode;          // BIST_EN at the macro
  logic        bist_mode_last;
  logic        guard;
  logic        function_on;
  logic        bist_on;
  logic [15:0] bist_data;
  logic [15:0] bist_mask;
  logic        mem_men_a;
  logic        mem_men_b;
  logic        mem_bist_men_a;
  logic        mem_bist_men_b;
  logic [15:0] mem_dout_a;
  logic [15:0] mem_dout_b;
  logic [15:0] dout_a;
  logic [15:0] dout_b;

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

  // Both ports stay idle in the cycle before and the cycle after BIST_EN changes at the macro.
  assign guard       = (bist_en != bist_mode) || (bist_mode != bist_mode_last);
  assign function_on = !bist_mode && !guard;
  assign bist_on     = bist_mode && !guard;

  // BIST BUSSES FROM TWO NETS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      bist_data[i] = (i % 2 == 0) ? bist_data_even : bist_data_odd;
      bist_mask[i] = (i % 2 == 0) ? bist_mask_even : bist_mask_odd;
    end
  end

  assign mem_men_a      = write_en && function_on;
  assign mem_men_b      = read_en && function_on;
  assign mem_bist_men_a = bist_men_a && bist_on;
  assign mem_bist_men_b = bist_men_b && bist_on;

  // MACRO
  RM_IHPSG13_2P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_men_a),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout_a),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (mem_bist_men_a),
    .A_BIST_WEN  (bist_wen_a),
    .A_BIST_REN  (bist_ren_a),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask),
    .B_CLK       (clk),
    .B_MEN       (mem_men_b),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (mem_dout_b),
    .B_BM        ({16{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (mem_bist_men_b),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_a <= '0;
      dout_b <= '0;
    end else begin
      dout_a <= mem_dout_a;
      dout_b <= mem_dout_b;
    end
  end

  assign read_data   = dout_b;
  assign bist_dout_a = dout_a;
  assign bist_dout_b = dout_b;

  // CHECKS
  // A functional access is never dropped by the BIST guard, because the lane is idle by then.
  assert property (@(posedge clk) disable iff (!rst_n) !(write_en || read_en) || function_on);

  // The two ports never meet on one address in a cycle with a write.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(mem_men_a && mem_men_b && write_addr == read_addr));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(mem_bist_men_a && bist_wen_a && mem_bist_men_b));

endmodule
