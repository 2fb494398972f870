// Significance propagation pass engine.
module sp_engine import gander_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [19:0] in_word,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [19:0] out_word,
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [31:0] seg_word,
  output logic        seg_end,
  output logic        job_done,
  output logic        symbol,
  output logic        busy
);

  // JOB
  logic active;
  job_t job_q;
  logic start;
  logic decoding;
  logic finish;
  logic advance;                      // the centre column is finished this cycle
  logic final_column;
  logic seg_taken;
  logic closing;                      // the last word or write of the job is still held
  logic drained;
  logic done_pulse;
  logic end_pulse;

  assign job_ready = !active;
  assign start = job_valid && !active;
  assign decoding = active && (job_q.mode == MODE_DECODE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      job_q <= '0;
    end else if (start) begin
      active <= 1'b1;
      job_q <= job;
    end else if (advance && final_column) begin
      active <= 1'b0;
    end
  end

  // WINDOW
  logic [19:0] centre_word;
  logic [19:0] right_word;
  logic [19:0] far_word;
  logic [19:0] centre_next;
  logic [3:0]  left_sig;
  logic [3:0]  left_sign;
  logic [1:0]  tap_left;
  logic [1:0]  tap_centre;
  logic [1:0]  tap_right;
  logic [1:0]  tap_far;
  logic        centre_valid;
  logic        centre_first;
  logic        centre_last;
  logic        right_last;
  logic [3:0]  centre_rows;
  logic [3:0]  right_rows;
  logic        lookahead;
  logic [19:0] in_mask;

  // A new plane starts here, so visited and magnitude bits are cleared on entry.
  assign in_mask = (job_q.mode == MODE_DECODE) ? 20'h07777 : 20'hFFFFF;

  column_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .width         (job.width),
    .height        (job.height),
    .zero_words    (active && (job_q.mode == MODE_ZERO)),
    .in_mask       (in_mask),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_word       (in_word),
    .advance       (advance),
    .centre_next   (centre_next),
    .centre_word   (centre_word),
    .right_word    (right_word),
    .far_word      (far_word),
    .left_sig      (left_sig),
    .left_sign     (left_sign),
    .tap_left      (tap_left),
    .tap_centre    (tap_centre),
    .tap_right     (tap_right),
    .tap_far       (tap_far),
    .centre_valid  (centre_valid),
    .centre_first  (centre_first),
    .centre_last   (centre_last),
    .right_last    (right_last),
    .centre_rows   (centre_rows),
    .right_rows    (right_rows),
    .lookahead     (lookahead),
    .final_column  (final_column),
    .centre_stripe (),
    .centre_column ()
  );

  // COLUMN FIELDS
  logic [3:0] centre_sig;
  logic [3:0] centre_sign;
  logic [3:0] right_sig;
  logic [3:0] right_sign;
  logic [3:0] far_sig;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      centre_sig[r] = centre_word[4 * r];
      centre_sign[r] = centre_word[4 * r + 1];
      right_sig[r] = right_word[4 * r];
      right_sign[r] = right_word[4 * r + 1];
      far_sig[r] = far_word[4 * r];
    end
  end

  // NEIGHBOURS
  logic [3:0]      left_seen;
  logic            left_above;
  logic [3:0]      right_seen;
  logic            right_above;
  logic [3:0]      back_seen;
  logic            back_above;
  logic [3:0]      far_seen;
  logic            far_above;
  logic [3:0][1:0] centre_horizontal;
  logic [3:0][1:0] centre_vertical;
  logic [3:0][2:0] centre_diagonal;
  logic [3:0]      centre_any;
  logic [3:0][1:0] right_horizontal;
  logic [3:0][1:0] right_vertical;
  logic [3:0][2:0] right_diagonal;
  logic [3:0]      right_any;

  assign left_seen = centre_first ? 4'h0 : left_sig;
  assign left_above = tap_left[0] && !centre_first;
  assign right_seen = centre_last ? 4'h0 : right_sig;
  assign right_above = tap_right[0] && !centre_last;
  assign back_seen = centre_last ? 4'h0 : centre_sig;
  assign back_above = tap_centre[0] && !centre_last;
  assign far_seen = right_last ? 4'h0 : far_sig;
  assign far_above = tap_far[0] && !right_last;

  neighbour_counts u_centre_counts (
    .left         (left_seen),
    .left_above   (left_above),
    .centre       (centre_sig),
    .centre_above (tap_centre[0]),
    .right        (right_seen),
    .right_above  (right_above),
    .horizontal   (centre_horizontal),
    .vertical     (centre_vertical),
    .diagonal     (centre_diagonal),
    .any          (centre_any)
  );

  neighbour_counts u_right_counts (
    .left         (back_seen),
    .left_above   (back_above),
    .centre       (right_sig),
    .centre_above (tap_right[0]),
    .right        (far_seen),
    .right_above  (far_above),
    .horizontal   (right_horizontal),
    .vertical     (right_vertical),
    .diagonal     (right_diagonal),
    .any          (right_any)
  );

  logic [3:0][3:0] centre_zero_label;
  logic [3:0][3:0] right_zero_label;

  for (genvar r = 0; r < 4; r++) begin : g_row
    zc_context u_centre_zc (
      .orient     (job_q.orient),
      .horizontal (centre_horizontal[r]),
      .vertical   (centre_vertical[r]),
      .diagonal   (centre_diagonal[r]),
      .label      (centre_zero_label[r])
    );

    zc_context u_right_zc (
      .orient     (job_q.orient),
      .horizontal (right_horizontal[r]),
      .vertical   (right_vertical[r]),
      .diagonal   (right_diagonal[r]),
      .label      (right_zero_label[r])
    );
  end

  // CURRENT SYMBOL
  logic       current_valid;
  logic       current_sign;           // sign symbol, else zero coding
  logic [1:0] current_row;
  logic       current_flip;

  // SCAN
  // Candidates after the current row of the centre column, then the first one of the right column.
  logic [3:0] later_rows;
  logic [3:0] centre_candidates;
  logic [3:0] right_candidates;
  logic       centre_found;
  logic       right_found;
  logic [1:0] centre_row;
  logic [1:0] right_row;
  logic [3:0] scan_label;

  assign later_rows = current_valid ? (4'b1110 << current_row) : 4'b0000;
  assign centre_candidates = centre_rows & ~centre_sig & centre_any & later_rows;
  assign right_candidates = decoding ? (right_rows & ~right_sig & right_any) : 4'h0;
  assign centre_found = |centre_candidates;
  assign right_found = |right_candidates;
  assign centre_row = centre_candidates[0] ? 2'd0 : (centre_candidates[1] ? 2'd1 : (centre_candidates[2] ? 2'd2 : 2'd3));
  assign right_row = right_candidates[0] ? 2'd0 : (right_candidates[1] ? 2'd1 : (right_candidates[2] ? 2'd2 : 2'd3));
  assign scan_label = centre_found ? centre_zero_label[centre_row] : right_zero_label[right_row];

  // SIGN CONTEXT OF THE CURRENT ROW
  logic [1:0] sign_left;
  logic [1:0] sign_right;
  logic [1:0] sign_up;
  logic [1:0] sign_down;
  logic [2:0] sign_label;
  logic       sign_flip;

  always_comb begin
    sign_left = centre_first ? 2'b00 : {left_sign[current_row], left_sig[current_row]};
    sign_right = centre_last ? 2'b00 : {right_sign[current_row], right_sig[current_row]};
    sign_up = tap_centre;
    sign_down = 2'b00;
    if (current_row != 2'd0) begin
      sign_up = {centre_sign[current_row - 2'd1], centre_sig[current_row - 2'd1]};
    end
    if (current_row != 2'd3) begin
      sign_down = {centre_sign[current_row + 2'd1], centre_sig[current_row + 2'd1]};
    end
  end

  sc_context u_sign_context (
    .left  (sign_left),
    .right (sign_right),
    .up    (sign_up),
    .down  (sign_down),
    .label (sign_label),
    .flip  (sign_flip)
  );

  // MQ DECODER
  logic        decide;
  logic        decision;
  logic        mq_ready;
  logic [1:0]  pop;
  logic        groups_valid;
  logic [7:0]  first_bits;
  logic        first_long;
  logic        first_carry;
  logic [7:0]  second_bits;
  logic        second_long;
  logic        second_carry;
  logic [5:0]  state_index;
  logic        state_mps;
  logic [15:0] state_qe;
  logic [3:0]  state_shift;
  logic [5:0]  next_index;
  logic        next_mps;
  logic [15:0] next_qe;
  logic [3:0]  next_shift;

  byte_feed u_feed (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .enable       (decoding),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_word     (seg_word),
    .taken        (seg_taken),
    .pop          (pop),
    .groups_valid (groups_valid),
    .first_bits   (first_bits),
    .first_long   (first_long),
    .first_carry  (first_carry),
    .second_bits  (second_bits),
    .second_long  (second_long),
    .second_carry (second_carry)
  );

  mq_decoder u_mq (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .decide       (decide),
    .state_index  (state_index),
    .state_mps    (state_mps),
    .state_qe     (state_qe),
    .state_shift  (state_shift),
    .groups_valid (groups_valid),
    .first_bits   (first_bits),
    .first_long   (first_long),
    .first_carry  (first_carry),
    .second_bits  (second_bits),
    .second_long  (second_long),
    .second_carry (second_carry),
    .pop          (pop),
    .ready        (mq_ready),
    .decision     (decision),
    .next_index   (next_index),
    .next_mps     (next_mps),
    .next_qe      (next_qe),
    .next_shift   (next_shift)
  );

  // CONTROL
  logic out_full;
  logic space;
  logic move_ok;
  logic may_advance;
  logic step;
  logic take_sign;

  assign space = !out_full || out_ready;

  // A decode job ends only after it has taken a segment word, so that the reader holds the
  // segment's descriptor when seg_end comes.
  assign move_ok = lookahead && space && (!final_column || !decoding || seg_taken);
  assign may_advance = !centre_found;
  assign decide = decoding && current_valid && mq_ready && (!may_advance || move_ok);
  assign step = active && !current_valid && move_ok;
  assign take_sign = decide && !current_sign && decision;
  assign advance = step || (decide && !take_sign && !centre_found);
  assign symbol = decide;

  // Zero coding contexts are labels 0 to 8 and sign contexts 9 to 13.
  context_states #(
    .COUNT        (14),
    .LABEL_BITS   (4),
    .SECOND_BASE  (9),
    .SECOND_COUNT (5),
    .INITIAL      ({{13{6'd0}}, 6'd4})
  ) u_contexts (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .write       (decide),
    .write_index (next_index),
    .write_mps   (next_mps),
    .write_qe    (next_qe),
    .write_shift (next_shift),
    .load        (decide || step),
    .select      (take_sign),
    .label0      (scan_label),
    .offset1     (sign_label),
    .index       (state_index),
    .mps         (state_mps),
    .qe          (state_qe),
    .shift       (state_shift)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_sign <= 1'b0;
      current_row <= 2'd0;
      current_flip <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b0;
    end else if (take_sign) begin
      current_sign <= 1'b1;
      current_flip <= sign_flip;
    end else if (decide && centre_found) begin
      current_sign <= 1'b0;
      current_row <= centre_row;
    end else if (advance) begin
      current_valid <= right_found;
      current_sign <= 1'b0;
      current_row <= right_row;
    end
  end

  // CENTRE UPDATE
  always_comb begin
    centre_next = centre_word;
    if (decide && !current_sign) begin
      centre_next[{current_row, 2'd3}] = 1'b1;
      if (decision) begin
        centre_next[{current_row, 2'd0}] = 1'b1;
        centre_next[{3'b100, current_row}] = 1'b1;
      end
    end
    if (decide && current_sign) begin
      centre_next[{current_row, 2'd1}] = decision ^ current_flip;
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_word <= 20'h00000;
    end else if (advance && centre_valid && !job_q.drop) begin
      out_full <= 1'b1;
      out_word <= centre_next;
    end else if (out_ready) begin
      out_full <= 1'b0;
    end
  end

  assign out_valid = out_full;

  // JOB END
  assign drained = !out_full || out_ready;
  assign finish = closing && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      done_pulse <= 1'b0;
      end_pulse <= 1'b0;
    end else begin
      if (advance && final_column) begin
        closing <= 1'b1;
      end else if (drained) begin
        closing <= 1'b0;
      end
      done_pulse <= finish;
      end_pulse <= decoding && advance && final_column;
    end
  end

  assign job_done = done_pulse;
  assign seg_end = end_pulse;
  assign busy = active || closing || out_full || done_pulse || end_pulse;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && centre_valid) || !out_full || out_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !decide || centre_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && final_column) || !closing || drained);
  assert property (@(posedge clk) disable iff (!rst_n) !start || job.width != 6'd0 && job.width <= 6'd32 && job.height != 6'd0 && job.height <= 6'd32);

endmodule
