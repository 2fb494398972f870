// Between reset and the first start no operation that reads the loader's current lane reaches its queue head.
module loader_start_first
  import gander_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic             cb_valid,
  input logic             cb_last,
  input logic [31:0]      cb_data,
  input logic [LANES-1:0] blk_ready,
  input logic [LANES-1:0] sdesc_ready,
  input logic [2:0]       ring_free_valid [LANES],
  input logic [6:0]       ring_free_len [LANES][3],
  input logic [LANES-1:0] in_rotation,
  input logic             order_ready
);

  logic             cb_ready;
  logic [LANES-1:0] blk_valid;
  block_t           blk [LANES];
  logic [LANES-1:0] sdesc_valid;
  pass_e            sdesc_type [LANES];
  logic [LANES-1:0] sdesc_set;
  logic [8:0]       sdesc_start [LANES];
  logic [6:0]       sdesc_len [LANES];
  logic [LANES-1:0] ring_wr_en;
  pass_e            ring_wr_type [LANES];
  logic [7:0]       ring_wr_addr [LANES];
  logic [31:0]      ring_wr_data [LANES];
  logic [8:0]       ring_wr_ptr [LANES][3];
  logic [LANES-1:0] loader_active;
  logic             order_valid;
  logic [15:0]      order_data;

  loader #(.LANES (LANES)) u_loader (.*);

  // RESET
  // Reset is held over two edges, as in bist_gate_idle, and is free afterwards.
  logic [1:0] reset_edges = 2'd0;

  always @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 1'b1;
    end
  end

  always @* begin
    if (reset_edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // FIRST START
  localparam logic [1:0] OP_WORD  = 2'd1;   // op_kind_e of the loader
  localparam logic [1:0] OP_EMPTY = 2'd2;
  localparam logic [1:0] OP_END   = 2'd3;

  logic       started;
  logic [1:0] op_kind;

  assign op_kind = u_loader.op_kind;

  always @(posedge clk) begin
    started <= rst_n && (started || u_loader.start_now);
  end

  // OPERATIONS AHEAD OF IT
  // A segment word, an empty pass and a verdict given to a lane all read cur_lane. The any_end
  // task also forbids the verdict of a code-block given to no lane, which must fail.
  always @* begin
    if (reset_edges == 2'd2 && rst_n && !started && u_loader.op_valid) begin
      assert (op_kind != OP_WORD);
      assert (op_kind != OP_EMPTY);
`ifdef ANY_END
      assert (op_kind != OP_END);
`else
      assert (op_kind != OP_END || !u_loader.op_given);
`endif
    end
  end

endmodule
