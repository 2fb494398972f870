// A clock edge that reaches an idle BIST controller changes none of its registers that matter.
module bist_gate_idle (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        lane_idle,
  input logic [31:0] dout_a,
  input logic [31:0] dout_b
);

  logic       busy, done, fail, bist_en;
  logic       men_a, wen_a, ren_a, men_b;
  logic [7:0] addr;
  logic       data_even, data_odd, mask_even, mask_odd;
  logic       closed;

  mbist #(.WIDTH (32), .DEPTH (256), .TWO_PORT (1'b1), .MASK_TEST (1'b0)) u_bist (
    .clk (clk), .rst_n (rst_n), .start (start), .lane_idle (lane_idle),
    .busy (busy), .done (done), .fail (fail), .bist_en (bist_en),
    .bist_men_a (men_a), .bist_wen_a (wen_a), .bist_ren_a (ren_a), .bist_men_b (men_b),
    .bist_addr (addr),
    .bist_data_even (data_even), .bist_data_odd (data_odd),
    .bist_mask_even (mask_even), .bist_mask_odd (mask_odd),
    .bist_dout_a (dout_a), .bist_dout_b (dout_b)
  );

  // GATE STATE
  // The lane's gate passes an edge when busy or start is high. The open_gate task counts the
  // start edge as closed too, which must fail, because that edge moves the controller.
`ifdef OPEN_GATE
  assign closed = !busy;
`else
  assign closed = !busy && !start;
`endif

  // RESET
  // Reset is held over two edges, so that the registers start from their reset values and not
  // from the free initial values that the asynchronous reset only masks.
  logic [1:0] reset_edges = 2'd0;

  always @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 1'b1;
    end
  end

  // start comes from registers under the same reset.
  always @* begin
    if (reset_edges != 2'd2) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!start);
    end
  end

  // IDLE CONTROLLER
  // The macro takes no BIST access, so port A's write and read enables are free to differ.
  always @* begin
    if (rst_n && !busy) begin
      assert (!men_a && !men_b);
    end
  end

  // EDGES WHILE THE GATE IS CLOSED
  // Every register of the controller except port A's write and read enables.
  localparam int HELD_BITS = 3 + 2 + 2 + 3 + 1 + 8 + 1 + 8 + 6 + 8 + 4;

  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] held_last;
  logic                 closed_last;
  logic                 rst_n_last;

  assign held = {u_bist.state, u_bist.wait_count, u_bist.phase, u_bist.element, u_bist.second,
                 u_bist.address, u_bist.miss,
                 u_bist.check_valid[0], u_bist.check_valid[1], u_bist.check_port_b[0], u_bist.check_port_b[1],
                 u_bist.check_even[0], u_bist.check_even[1], u_bist.check_odd[0], u_bist.check_odd[1],
                 busy, done, fail, bist_en, men_a, men_b,
                 addr, data_even, data_odd, mask_even, mask_odd};

  always @(posedge clk) begin
    held_last   <= held;
    closed_last <= closed;
    rst_n_last  <= rst_n;
  end

  always @* begin
    if (reset_edges == 2'd2 && rst_n && rst_n_last && closed_last) begin
      assert (held == held_last);
    end
  end

endmodule
