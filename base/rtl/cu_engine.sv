// Cleanup pass engine, which also issues the bit-plane writes.
module cu_engine import gander_pkg::*; (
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
  output logic        busy,
  output logic        bp_valid,
  input  logic        bp_ready,
  output bp_req_t     bp_req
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
  logic [2:0]  centre_stripe;
  logic [4:0]  centre_column;

  column_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .width         (job.width),
    .height        (job.height),
    .zero_words    (active && (job_q.mode == MODE_ZERO)),
    .in_mask       (20'hFFFFF),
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
    .centre_stripe (centre_stripe),
    .centre_column (centre_column)
  );

  // COLUMN FIELDS
  logic [3:0] centre_sig;
  logic [3:0] centre_sign;
  logic [3:0] centre_visited;
  logic [3:0] right_sig;
  logic [3:0] right_sign;
  logic [3:0] right_visited;
  logic [3:0] far_sig;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      centre_sig[r] = centre_word[4 * r];
      centre_sign[r] = centre_word[4 * r + 1];
      centre_visited[r] = centre_word[4 * r + 3];
      right_sig[r] = right_word[4 * r];
      right_sign[r] = right_word[4 * r + 1];
      right_visited[r] = right_word[4 * r + 3];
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
    .any          ()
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
  localparam logic [2:0] KIND_ZERO = 3'd0;
  localparam logic [2:0] KIND_SIGN = 3'd1;
  localparam logic [2:0] KIND_RUN = 3'd2;
  localparam logic [2:0] KIND_UNIFORM_HIGH = 3'd3;
  localparam logic [2:0] KIND_UNIFORM_LOW = 3'd4;

  logic       current_valid;
  logic [2:0] current_kind;
  logic [1:0] current_row;
  logic       current_flip;
  logic       uniform_high;           // first bit of the row index after a run interruption
  logic       coding_rows;

  assign coding_rows = (current_kind == KIND_ZERO) || (current_kind == KIND_SIGN);

  // SCAN
  // Candidates after the current row of the centre column, then the first symbol of the right
  // column, which is a run-length symbol for a full column with no significant neighbour.
  logic [3:0] later_rows;
  logic [3:0] centre_candidates;
  logic [3:0] right_candidates;
  logic       centre_found;
  logic       right_found;
  logic       right_run;
  logic [1:0] centre_row;
  logic [1:0] right_row;
  logic [3:0] right_label;
  logic [3:0] scan_label;
  logic [3:0] next_label;

  assign later_rows = (current_valid && coding_rows) ? (4'b1110 << current_row) : 4'b0000;
  assign centre_candidates = centre_rows & ~centre_sig & ~centre_visited & later_rows;
  assign right_candidates = decoding ? (right_rows & ~right_sig & ~right_visited) : 4'h0;
  assign centre_found = |centre_candidates;
  assign right_found = |right_candidates;
  assign right_run = (right_rows == 4'hF) && (right_candidates == 4'hF) && (right_any == 4'h0);
  assign centre_row = centre_candidates[0] ? 2'd0 : (centre_candidates[1] ? 2'd1 : (centre_candidates[2] ? 2'd2 : 2'd3));
  assign right_row = right_candidates[0] ? 2'd0 : (right_candidates[1] ? 2'd1 : (right_candidates[2] ? 2'd2 : 2'd3));
  assign right_label = right_run ? 4'd14 : right_zero_label[right_row];
  assign scan_label = centre_found ? centre_zero_label[centre_row] : right_label;

  // Labels 0 to 8 are zero coding, 9 to 13 sign coding, 14 run-length and 15 uniform. The sample
  // found by a run interruption has no significant neighbour, so its sign context is label 9
  // without XOR.
  always_comb begin
    case (current_kind)
      KIND_UNIFORM_HIGH: next_label = 4'd15;
      KIND_UNIFORM_LOW: next_label = 4'd9;
      default: next_label = scan_label;
    endcase
  end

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
  logic       out_full;
  logic       bp_full;
  logic       space;
  logic       move_ok;
  logic       may_advance;
  logic       step;
  logic       take_second;
  logic [2:0] second_offset;
  logic [1:0] uniform_row;

  assign space = (!out_full || out_ready) && (!bp_valid || bp_ready);

  // A decode job ends only after it has taken a segment word, so that the reader holds the
  // segment's descriptor when seg_end comes.
  assign move_ok = lookahead && space && (!final_column || !decoding || seg_taken);
  assign may_advance = coding_rows ? !centre_found : (current_kind == KIND_RUN);
  assign decide = decoding && current_valid && mq_ready && (!may_advance || move_ok);
  assign step = active && !current_valid && move_ok;
  assign take_second = decide && decision && ((current_kind == KIND_ZERO) || (current_kind == KIND_RUN));
  assign advance = step || (decide && may_advance && !take_second);
  assign second_offset = (current_kind == KIND_RUN) ? 3'd6 : sign_label;
  assign uniform_row = {uniform_high, decision};
  assign symbol = decide;

  context_states #(
    .COUNT        (16),
    .LABEL_BITS   (4),
    .SECOND_BASE  (9),
    .SECOND_COUNT (7),
    .INITIAL      ({6'd46, 6'd3, {13{6'd0}}, 6'd4})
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
    .select      (take_second),
    .label0      (next_label),
    .offset1     (second_offset),
    .index       (state_index),
    .mps         (state_mps),
    .qe          (state_qe),
    .shift       (state_shift)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_kind <= KIND_ZERO;
      current_row <= 2'd0;
      current_flip <= 1'b0;
      uniform_high <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b0;
    end else if (take_second && (current_kind == KIND_RUN)) begin
      current_kind <= KIND_UNIFORM_HIGH;
    end else if (take_second) begin
      current_kind <= KIND_SIGN;
      current_flip <= sign_flip;
    end else if (decide && (current_kind == KIND_UNIFORM_HIGH)) begin
      current_kind <= KIND_UNIFORM_LOW;
      uniform_high <= decision;
    end else if (decide && (current_kind == KIND_UNIFORM_LOW)) begin
      current_kind <= KIND_SIGN;
      current_row <= uniform_row;
      current_flip <= 1'b0;
    end else if (decide && centre_found) begin
      current_kind <= KIND_ZERO;
      current_row <= centre_row;
    end else if (advance) begin
      current_valid <= right_found;
      current_kind <= right_run ? KIND_RUN : KIND_ZERO;
      current_row <= right_run ? 2'd0 : right_row;
    end
  end

  // CENTRE UPDATE
  always_comb begin
    centre_next = centre_word;
    if (decide && (current_kind == KIND_ZERO) && decision) begin
      centre_next[{current_row, 2'd0}] = 1'b1;
      centre_next[{3'b100, current_row}] = 1'b1;
    end
    if (decide && (current_kind == KIND_SIGN)) begin
      centre_next[{current_row, 2'd1}] = decision ^ current_flip;
    end
    if (decide && (current_kind == KIND_UNIFORM_LOW)) begin
      centre_next[{uniform_row, 2'd0}] = 1'b1;
      centre_next[{3'b100, uniform_row}] = 1'b1;
    end
  end

  // BIT-PLANE WRITE
  // Every column of the first plane is written, later planes only where a magnitude bit is set.
  // Each finished column is held here and offered only if it has a write, which keeps the
  // magnitude test out of the load enable.
  logic [3:0] next_magnitude;
  logic [3:0] next_sign;
  logic       bp_wanted;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      next_magnitude[r] = centre_next[16 + r];
      next_sign[r] = centre_next[4 * r + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_full <= 1'b0;
      bp_req <= '0;
    end else if (advance && centre_valid) begin
      bp_full <= 1'b1;
      bp_req.half <= job_q.half;
      bp_req.addr <= {centre_stripe, centre_column};
      bp_req.plane <= job_q.plane;
      bp_req.first <= job_q.first;
      bp_req.mag <= next_magnitude;
      bp_req.sign <= next_sign;
    end else if (bp_ready || !bp_wanted) begin
      bp_full <= 1'b0;
    end
  end

  assign bp_wanted = bp_req.first || (bp_req.mag != 4'h0);
  assign bp_valid = bp_full && bp_wanted;

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_word <= 20'h00000;
    end else if (advance && centre_valid && !job_q.drop) begin
      out_full <= 1'b1;
      out_word <= centre_next & 20'h07777;
    end else if (out_ready) begin
      out_full <= 1'b0;
    end
  end

  assign out_valid = out_full;

  // JOB END
  assign drained = (!out_full || out_ready) && (!bp_valid || bp_ready);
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
  assign busy = active || closing || out_full || bp_full || done_pulse || end_pulse;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && centre_valid) || !bp_valid || bp_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && centre_valid) || !out_full || out_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !decide || centre_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && final_column) || !closing || drained);
  assert property (@(posedge clk) disable iff (!rst_n) !start || job.width != 6'd0 && job.width <= 6'd32 && job.height != 6'd0 && job.height <= 6'd32);

endmodule
