// The output unit never reads the lane of an order entry given to no lane.
module order_lane_unread #(
  parameter int LANES = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic             order_valid,
  input logic [15:0]      order_data,
  input logic [1:0]       other_lane,
  input logic [LANES-1:0] beat_valid,
  input logic [63:0]      beat_data [LANES],
  input logic [LANES-1:0] beat_last,
  input logic             cf_ready
);

  localparam int ORDER_DEPTH = 8;

  // RESET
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

  // TWO CHAINS
  // Order FIFO and output unit as in gander_t1d, twice. Chain b takes the lane field from
  // other_lane when the given bit is clear. The given_lane task swaps it in every entry, which must
  // fail. The beats are shared, because the lanes see the same ready signals while both chains agree.
  logic        swap;
  logic [15:0] order_data_b;

`ifdef GIVEN_LANE
  assign swap = 1'b1;
`else
  assign swap = !order_data[15];
`endif
  assign order_data_b = swap ? {order_data[15], other_lane, order_data[12:0]} : order_data;

  logic             in_ready_a, in_ready_b;
  logic             out_valid_a, out_valid_b;
  logic             out_ready_a, out_ready_b;
  logic [15:0]      out_data_a, out_data_b;
  logic [LANES-1:0] beat_ready_a, beat_ready_b;
  logic             cf_valid_a, cf_valid_b;
  logic [63:0]      cf_data_a, cf_data_b;
  logic             cf_last_a, cf_last_b;
  logic             bad_event_a, bad_event_b;

  sync_fifo #(.WIDTH (16), .DEPTH (ORDER_DEPTH)) u_order_a (
    .clk (clk), .rst_n (rst_n),
    .in_valid (order_valid), .in_ready (in_ready_a), .in_data (order_data),
    .out_valid (out_valid_a), .out_ready (out_ready_a), .out_data (out_data_a)
  );

  sync_fifo #(.WIDTH (16), .DEPTH (ORDER_DEPTH)) u_order_b (
    .clk (clk), .rst_n (rst_n),
    .in_valid (order_valid), .in_ready (in_ready_b), .in_data (order_data_b),
    .out_valid (out_valid_b), .out_ready (out_ready_b), .out_data (out_data_b)
  );

  output_unit #(.LANES (LANES)) u_output_a (
    .clk (clk), .rst_n (rst_n),
    .order_valid (out_valid_a), .order_ready (out_ready_a), .order_data (out_data_a),
    .beat_valid (beat_valid), .beat_ready (beat_ready_a), .beat_data (beat_data), .beat_last (beat_last),
    .cf_valid (cf_valid_a), .cf_ready (cf_ready), .cf_data (cf_data_a), .cf_last (cf_last_a),
    .bad_event (bad_event_a)
  );

  output_unit #(.LANES (LANES)) u_output_b (
    .clk (clk), .rst_n (rst_n),
    .order_valid (out_valid_b), .order_ready (out_ready_b), .order_data (out_data_b),
    .beat_valid (beat_valid), .beat_ready (beat_ready_b), .beat_data (beat_data), .beat_last (beat_last),
    .cf_valid (cf_valid_b), .cf_ready (cf_ready), .cf_data (cf_data_b), .cf_last (cf_last_b),
    .bad_event (bad_event_b)
  );

  // SAME PORTS
  always @* begin
    if (reset_edges == 2'd2) begin
      assert (in_ready_a == in_ready_b);
      assert (beat_ready_a == beat_ready_b);
      assert (cf_valid_a == cf_valid_b);
      assert (cf_data_a == cf_data_b);
      assert (cf_last_a == cf_last_b);
      assert (bad_event_a == bad_event_b);
    end
  end

endmodule
