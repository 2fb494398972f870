// Output unit: sends the beats of each code-block in arrival order, and zeros for a bad one.
module output_unit #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  // order FIFO entry: {lane given, lane, bad, height, width}
  input  logic             order_valid,
  output logic             order_ready,
  input  logic [15:0]      order_data,
  // readout beats
  input  logic [LANES-1:0] beat_valid,
  output logic [LANES-1:0] beat_ready,
  input  logic [63:0]      beat_data [LANES],
  input  logic [LANES-1:0] beat_last,
  // coefficient stream
  output logic             cf_valid,
  input  logic             cf_ready,
  output logic [63:0]      cf_data,
  output logic             cf_last,
  output logic             bad_event
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // CURRENT CODE-BLOCK
  logic                 cur_valid;
  logic                 cur_has_lane;
  logic [LANE_BITS-1:0] cur_lane;
  logic                 cur_bad;
  logic [5:0]           cur_width;
  logic [5:0]           cur_height;
  logic [5:0]           column;
  logic [3:0]           stripe;
  logic [3:0]           last_stripe;

  // SOURCE
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;
  logic        source_fire;
  logic        zero_last;
  logic        take_next;
  logic        accept;

  // Stripes run from 0 to ceil(H/4) - 1, and a zero width or height gives one beat.
  assign last_stripe = 4'((7'(cur_height) + 7'd3) >> 2) - 4'd1;
  assign zero_last   = cur_width == 6'd0
                    || cur_height == 6'd0
                    || (column == cur_width - 6'd1 && stripe == last_stripe);

  always_comb begin
    if (cur_has_lane) begin
      source_valid = cur_valid && beat_valid[cur_lane];
      source_data  = cur_bad ? 64'd0 : beat_data[cur_lane];
      source_last  = beat_last[cur_lane];
    end else begin
      source_valid = cur_valid;
      source_data  = 64'd0;
      source_last  = zero_last;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_ready
    assign beat_ready[l] = accept && cur_valid && cur_has_lane && cur_lane == LANE_BITS'(l);
  end

  assign source_fire = source_valid && accept;
  assign take_next   = !cur_valid || (source_fire && source_last);
  assign order_ready = take_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid    <= 1'b0;
      cur_has_lane <= 1'b0;
      cur_lane     <= '0;
      cur_bad      <= 1'b0;
      cur_width    <= '0;
      cur_height   <= '0;
      column       <= '0;
      stripe       <= '0;
      bad_event    <= 1'b0;
    end else begin
      bad_event <= take_next && order_valid && order_data[12];
      if (take_next) begin
        cur_valid    <= order_valid;
        cur_has_lane <= order_data[15];
        cur_lane     <= order_data[13 +: LANE_BITS];
        cur_bad      <= order_data[12];
        cur_height   <= order_data[11:6];
        cur_width    <= order_data[5:0];
        column       <= '0;
        stripe       <= '0;
      end else if (source_fire && !cur_has_lane) begin
        if (column == cur_width - 6'd1) begin
          column <= '0;
          stripe <= stripe + 4'd1;
        end else begin
          column <= column + 6'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // The skid entry lets accept come from a flop, so cf_ready reaches neither the lanes nor the
  // order FIFO in the same cycle.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  assign accept = !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cf_valid   <= 1'b0;
      cf_data    <= '0;
      cf_last    <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else if (!cf_valid || cf_ready) begin
      if (skid_valid) begin
        cf_valid   <= 1'b1;
        cf_data    <= skid_data;
        cf_last    <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        cf_valid <= source_fire;
        if (source_fire) begin
          cf_data <= source_data;
          cf_last <= source_last;
        end
      end
    end else if (source_fire) begin
      skid_valid <= 1'b1;
      skid_data  <= source_data;
      skid_last  <= source_last;
    end
  end

endmodule
