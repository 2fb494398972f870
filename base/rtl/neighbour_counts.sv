// Significant neighbours of the four rows of a stripe column.
module neighbour_counts (
  input  logic [3:0]      left,
  input  logic            left_above,      // row 3 of the stripe above, left column
  input  logic [3:0]      centre,
  input  logic            centre_above,
  input  logic [3:0]      right,
  input  logic            right_above,
  output logic [3:0][1:0] horizontal,
  output logic [3:0][1:0] vertical,
  output logic [3:0][2:0] diagonal,
  output logic [3:0]      any
);

  // Rows below the stripe count as insignificant.
  logic [3:0] left_up;
  logic [3:0] left_down;
  logic [3:0] centre_up;
  logic [3:0] centre_down;
  logic [3:0] right_up;
  logic [3:0] right_down;

  assign left_up = {left[2:0], left_above};
  assign left_down = {1'b0, left[3:1]};
  assign centre_up = {centre[2:0], centre_above};
  assign centre_down = {1'b0, centre[3:1]};
  assign right_up = {right[2:0], right_above};
  assign right_down = {1'b0, right[3:1]};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      horizontal[r] = {1'b0, left[r]} + {1'b0, right[r]};
      vertical[r] = {1'b0, centre_up[r]} + {1'b0, centre_down[r]};
      diagonal[r] = {2'b00, left_up[r]} + {2'b00, left_down[r]} + {2'b00, right_up[r]} + {2'b00, right_down[r]};
      any[r] = left[r] || right[r] || centre_up[r] || centre_down[r] || left_up[r] || left_down[r] || right_up[r] || right_down[r];
    end
  end

endmodule
