// Zero coding context from the neighbour counts and the subband orientation.
module zc_context (
  input  logic [1:0] orient,          // 0 LL, 1 HL, 2 LH, 3 HH
  input  logic [1:0] horizontal,
  input  logic [1:0] vertical,
  input  logic [2:0] diagonal,
  output logic [3:0] label
);

  logic [1:0] primary;
  logic [1:0] secondary;
  logic [2:0] straight;

  // HL swaps the roles of the horizontal and vertical neighbours.
  assign primary = (orient == 2'd1) ? vertical : horizontal;
  assign secondary = (orient == 2'd1) ? horizontal : vertical;
  assign straight = {1'b0, horizontal} + {1'b0, vertical};

  always_comb begin
    if (orient == 2'd3) begin
      if (diagonal >= 3'd3) begin
        label = 4'd8;
      end else if (diagonal == 3'd2) begin
        label = (straight != 3'd0) ? 4'd7 : 4'd6;
      end else if (diagonal == 3'd1) begin
        label = (straight >= 3'd2) ? 4'd5 : ((straight == 3'd1) ? 4'd4 : 4'd3);
      end else begin
        label = (straight >= 3'd2) ? 4'd2 : ((straight == 3'd1) ? 4'd1 : 4'd0);
      end
    end else begin
      if (primary == 2'd2) begin
        label = 4'd8;
      end else if (primary == 2'd1) begin
        label = (secondary != 2'd0) ? 4'd7 : ((diagonal != 3'd0) ? 4'd6 : 4'd5);
      end else if (secondary == 2'd2) begin
        label = 4'd4;
      end else if (secondary == 2'd1) begin
        label = 4'd3;
      end else begin
        label = (diagonal >= 3'd2) ? 4'd2 : ((diagonal == 3'd1) ? 4'd1 : 4'd0);
      end
    end
  end

endmodule
