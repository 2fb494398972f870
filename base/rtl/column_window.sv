// Column window, input queue and line buffer of one engine.
module column_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  width,
  input  logic [5:0]  height,
  input  logic        zero_words,     // zero mode: take zero words instead of the input
  input  logic [19:0] in_mask,        // bits kept from each input word
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [19:0] in_word,
  input  logic        advance,        // the centre column is finished
  input  logic [19:0] centre_next,    // centre column after this cycle's decision
  output logic [19:0] centre_word,
  output logic [19:0] right_word,
  output logic [19:0] far_word,       // right neighbour of the right column
  output logic [3:0]  left_sig,
  output logic [3:0]  left_sign,
  output logic [1:0]  tap_left,       // row 3 above, {sign, significant}
  output logic [1:0]  tap_centre,
  output logic [1:0]  tap_right,
  output logic [1:0]  tap_far,
  output logic        centre_valid,
  output logic        centre_first,   // first column of its stripe
  output logic        centre_last,    // last column of its stripe
  output logic        right_last,
  output logic [3:0]  centre_rows,    // rows inside the code-block
  output logic [3:0]  right_rows,
  output logic        lookahead,      // the right column and its neighbour are held, or not needed
  output logic        final_column,   // no column follows the centre one
  output logic [2:0]  centre_stripe,
  output logic [4:0]  centre_column
);

  // JOB GEOMETRY
  logic [3:0] stripes;
  logic [8:0] columns;
  logic [4:0] width_last;
  logic [2:0] stripe_last;
  logic [3:0] last_rows;
  logic       width_one;
  logic       width_two;
  logic       width_three;
  logic [3:0] job_last_rows;

  assign stripes = 4'(({1'b0, height} + 7'd3) >> 2);
  assign columns = {3'b000, width} * {5'b00000, stripes};
  assign job_last_rows = 4'hF >> ((3'd4 - {1'b0, height[1:0]}) & 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_last <= 5'd0;
      stripe_last <= 3'd0;
      last_rows <= 4'h0;
      width_one <= 1'b0;
      width_two <= 1'b0;
      width_three <= 1'b0;
    end else if (start) begin
      width_last <= 5'(width - 6'd1);
      stripe_last <= 3'(stripes - 4'd1);
      last_rows <= job_last_rows;
      width_one <= (width == 6'd1);
      width_two <= (width == 6'd2);
      width_three <= (width == 6'd3);
    end
  end

  // INPUT QUEUE
  // Slot 0 is the right column and slot 1 the column beyond it. Holding both lets the engine form
  // the first context of the right column in the cycle of the last decision of the centre one.
  logic [19:0] queue [3];
  logic [1:0]  queue_count;
  logic [8:0]  to_take;
  logic [8:0]  remaining;              // columns after the centre one
  logic        push;
  logic        pop;
  logic [1:0]  count_after_pop;
  logic [19:0] pushed_word;

  assign in_ready = !zero_words && (to_take != 9'd0) && (queue_count != 2'd3);
  assign push = (zero_words || in_valid) && (to_take != 9'd0) && (queue_count != 2'd3);
  assign pop = advance && (remaining != 9'd0);
  assign count_after_pop = queue_count - {1'b0, pop};
  assign pushed_word = zero_words ? 20'h00000 : (in_word & in_mask);
  assign right_word = queue[0];
  assign far_word = queue[1];
  assign lookahead = (remaining == 9'd0) || ((queue_count != 2'd0) && (right_last || (queue_count != 2'd1)));
  assign final_column = (remaining == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= 20'h00000;
      queue[1] <= 20'h00000;
      queue[2] <= 20'h00000;
      queue_count <= 2'd0;
      to_take <= 9'd0;
    end else if (start) begin
      queue_count <= 2'd0;
      to_take <= columns;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (push && (count_after_pop == 2'(i))) begin
          queue[i] <= pushed_word;
        end else if (pop && (i < 2)) begin
          queue[i] <= queue[i + 1];
        end
      end
      queue_count <= count_after_pop + {1'b0, push};
      if (push) begin
        to_take <= to_take - 9'd1;
      end
    end
  end

  // CENTRE AND LEFT COLUMNS
  logic [4:0] right_column;
  logic [2:0] right_stripe;
  logic [4:0] right_column_next;
  logic [2:0] right_stripe_next;
  logic [3:0] right_rows_next;

  assign right_column_next = right_last ? 5'd0 : right_column + 5'd1;
  assign right_stripe_next = right_last ? right_stripe + 3'd1 : right_stripe;
  assign right_rows_next = (remaining < 9'd2) ? 4'h0 : ((right_stripe_next == stripe_last) ? last_rows : 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_word <= 20'h00000;
      centre_valid <= 1'b0;
      left_sig <= 4'h0;
      left_sign <= 4'h0;
      centre_first <= 1'b0;
      centre_last <= 1'b0;
      right_last <= 1'b0;
      centre_rows <= 4'h0;
      right_rows <= 4'h0;
      centre_column <= 5'd0;
      centre_stripe <= 3'd0;
      right_column <= 5'd0;
      right_stripe <= 3'd0;
      remaining <= 9'd0;
    end else if (start) begin
      // The window starts on an empty column placed before column 0.
      centre_word <= 20'h00000;
      centre_valid <= 1'b0;
      left_sig <= 4'h0;
      left_sign <= 4'h0;
      centre_first <= 1'b0;
      centre_last <= 1'b1;
      right_last <= (width == 6'd1);
      centre_rows <= 4'h0;
      right_rows <= (stripes == 4'd1) ? job_last_rows : 4'hF;
      right_column <= 5'd0;
      right_stripe <= 3'd0;
      remaining <= columns;
    end else if (advance) begin
      centre_word <= queue[0];
      centre_valid <= (remaining != 9'd0);
      for (int r = 0; r < 4; r++) begin
        left_sig[r] <= centre_next[4 * r];
        left_sign[r] <= centre_next[4 * r + 1];
      end
      centre_first <= centre_last;
      centre_last <= right_last;
      right_last <= (right_column_next == width_last);
      centre_rows <= right_rows;
      right_rows <= right_rows_next;
      centre_column <= right_column;
      centre_stripe <= right_stripe;
      right_column <= right_column_next;
      right_stripe <= right_stripe_next;
      if (remaining != 9'd0) begin
        remaining <= remaining - 9'd1;
      end
    end else begin
      centre_word <= centre_next;
    end
  end

  // LINE BUFFER
  // The taps hold row 3 of the stripe above for the left, centre, right and far columns. In blocks
  // narrower than four columns that row can still be in the window, so such a tap is taken from
  // the centre column, either as it is updated or when it is finished.
  logic [1:0] line [32];
  logic [1:0] centre_row3;
  logic [1:0] next_row3;
  logic [1:0] held_left;
  logic [1:0] held_centre;
  logic [1:0] held_right;
  logic [1:0] held_far;
  logic [4:0] far_column;              // column of the word three places after the centre
  logic       far_top;                 // that word lies in stripe 0

  assign centre_row3 = {centre_word[13], centre_word[12]};
  assign next_row3 = {centre_next[13], centre_next[12]};
  assign tap_left = held_left;
  assign tap_centre = held_centre;
  assign tap_right = width_one ? centre_row3 : held_right;
  assign tap_far = width_two ? centre_row3 : held_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_left <= 2'b00;
      held_centre <= 2'b00;
      held_right <= 2'b00;
      held_far <= 2'b00;
      far_column <= 5'd0;
      far_top <= 1'b0;
    end else if (start) begin
      held_left <= 2'b00;
      held_centre <= 2'b00;
      held_right <= 2'b00;
      held_far <= 2'b00;
      far_column <= (width >= 6'd3) ? 5'd2 : 5'd0;
      far_top <= 1'b1;
    end else if (advance) begin
      held_left <= held_centre;
      held_centre <= width_one ? next_row3 : held_right;
      held_right <= width_two ? next_row3 : held_far;
      if (far_top) begin
        held_far <= 2'b00;
      end else if (width_three) begin
        held_far <= next_row3;
      end else begin
        held_far <= line[far_column];
      end
      far_column <= (far_column == width_last) ? 5'd0 : far_column + 5'd1;
      far_top <= far_top && (far_column != width_last);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        line[c] <= 2'b00;
      end
    end else if (advance && centre_valid) begin
      line[centre_column] <= next_row3;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && in_ready) || to_take != 9'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && (remaining != 9'd0)) || queue_count != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && !right_last && (remaining > 9'd1)) || queue_count >= 2'd2);

endmodule
