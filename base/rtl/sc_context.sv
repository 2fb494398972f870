// Sign coding context and XOR bit from the four direct neighbours.
module sc_context (
  input  logic [1:0] left,            // {sign, significant}
  input  logic [1:0] right,
  input  logic [1:0] up,
  input  logic [1:0] down,
  output logic [2:0] label,           // contexts 9 to 13 as 0 to 4
  output logic       flip
);

  logic left_positive;
  logic left_negative;
  logic right_positive;
  logic right_negative;
  logic up_positive;
  logic up_negative;
  logic down_positive;
  logic down_negative;
  logic horizontal_positive;
  logic horizontal_negative;
  logic vertical_positive;
  logic vertical_negative;

  assign left_positive = left[0] && !left[1];
  assign left_negative = left[0] && left[1];
  assign right_positive = right[0] && !right[1];
  assign right_negative = right[0] && right[1];
  assign up_positive = up[0] && !up[1];
  assign up_negative = up[0] && up[1];
  assign down_positive = down[0] && !down[1];
  assign down_negative = down[0] && down[1];

  // Each sum is clipped to -1, 0 or 1.
  assign horizontal_positive = (left_positive && !right_negative) || (right_positive && !left_negative);
  assign horizontal_negative = (left_negative && !right_positive) || (right_negative && !left_positive);
  assign vertical_positive = (up_positive && !down_negative) || (down_positive && !up_negative);
  assign vertical_negative = (up_negative && !down_positive) || (down_negative && !up_positive);

  always_comb begin
    if (horizontal_positive || horizontal_negative) begin
      if (!vertical_positive && !vertical_negative) begin
        label = 3'd3;
      end else if (vertical_positive == horizontal_positive) begin
        label = 3'd4;
      end else begin
        label = 3'd2;
      end
    end else begin
      label = (vertical_positive || vertical_negative) ? 3'd1 : 3'd0;
    end
  end

  assign flip = horizontal_negative || (!horizontal_positive && vertical_negative);

endmodule
