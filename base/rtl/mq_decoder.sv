// MQ arithmetic decoder deciding one symbol per cycle, renormalisation and byte input included.
module mq_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        decide,
  input  logic [5:0]  state_index,
  input  logic        state_mps,
  input  logic [15:0] state_qe,
  input  logic [3:0]  state_shift,
  input  logic        groups_valid,
  input  logic [7:0]  first_bits,
  input  logic        first_long,
  input  logic        first_carry,
  input  logic [7:0]  second_bits,
  input  logic        second_long,
  input  logic        second_carry,
  output logic [1:0]  pop,
  output logic        ready,
  output logic        decision,
  output logic [5:0]  next_index,
  output logic        next_mps,
  output logic [15:0] next_qe,
  output logic [3:0]  next_shift
);

  // REGISTERS
  logic [15:0] interval;
  logic [15:0] code;                  // upper half of the C register
  logic [7:0]  pending;               // unshifted bits of the last byte taken, first bit in bit 7
  logic [3:0]  pending_count;
  logic        primed;
  logic        init;

  assign init = !primed && groups_valid;
  assign ready = primed && groups_valid;

  // BIT STREAM
  // The next 24 code bits: the pending bits, then the two head groups.
  logic [4:0]  first_length;
  logic [4:0]  second_length;
  logic [4:0]  second_start;
  logic [7:0]  pending_mask;
  logic [7:0]  pending_bits;
  logic [15:0] groups;
  logic [23:0] stream;
  logic        carry_any;
  logic [4:0]  carry_at;              // stream position of the group that adds the carry

  assign first_length = first_long ? 5'd8 : 5'd7;
  assign second_length = second_long ? 5'd8 : 5'd7;
  assign second_start = {1'b0, pending_count} + first_length;
  assign pending_mask = ~(8'hFF >> pending_count);
  assign pending_bits = pending & pending_mask;
  assign groups = first_long ? {first_bits, second_bits} : {first_bits[7:1], second_bits, 1'b0};
  assign stream = {pending_bits, 16'h0000} | ({groups, 8'h00} >> pending_count);
  assign carry_any = first_carry || second_carry;
  assign carry_at = first_carry ? {1'b0, pending_count} : second_start;

  // CARRY
  // A group taken after 0xFF adds its top bit to the last bit of the 0xFF byte, and only once the
  // group is reached, as BYTEIN of Annex C does. The code bits between that bit and the C register
  // are the rest of the 0xFF byte, all ones, so the carry clears them and goes on into the pending
  // bits of the byte before (second group) or straight into the C register (first group).
  logic [8:0]  pending_step;
  logic        pending_wrap;
  logic [15:0] carried_groups;
  logic [23:0] carried_stream;
  logic [15:0] code_step;
  logic        code_carry;

  assign pending_step = {1'b0, pending_bits} + (9'h100 >> pending_count);
  assign pending_wrap = pending_step[8];
  assign carried_groups = first_carry ? groups : {8'h00, second_bits};
  assign carried_stream = {(first_carry ? 8'h00 : pending_step[7:0]), 16'h0000} | ({carried_groups, 8'h00} >> pending_count);
  assign code_carry = first_carry || pending_wrap;
  assign code_step = code + 16'd1;

  // LPS PATH AND INITIALISATION
  // INITDEC is taken as a 15-bit shift into an empty C register.
  logic [3:0]  lps_shift;
  logic [15:0] lps_base;
  logic        lps_carry;
  logic [30:0] lps_word;
  logic [30:0] lps_shifted;
  logic [15:0] lps_code;
  logic [15:0] lps_interval;
  logic [1:0]  lps_pop;
  logic [4:0]  lps_count;
  logic [23:0] lps_stream;

  assign lps_shift = primed ? state_shift : 4'd15;
  assign lps_carry = carry_any && ({1'b0, lps_shift} > carry_at);
  assign lps_base = (lps_carry && code_carry) ? (primed ? code_step : 16'h0001) : (primed ? code : 16'h0000);
  assign lps_word = {lps_base, (lps_carry ? carried_stream[23:9] : stream[23:9])};
  assign lps_shifted = lps_word << lps_shift;
  assign lps_code = lps_shifted[30:15];
  assign lps_interval = primed ? (state_qe << state_shift) : 16'h8000;
  assign lps_stream = stream << lps_shift;
  assign lps_pop = {1'b0, lps_shift > pending_count} + {1'b0, {1'b0, lps_shift} > second_start};

  always_comb begin
    lps_count = {1'b0, pending_count} - {1'b0, lps_shift};
    if (lps_shift > pending_count) begin
      lps_count = lps_count + first_length;
    end
    if ({1'b0, lps_shift} > second_start) begin
      lps_count = lps_count + second_length;
    end
  end

  // MPS PATH
  logic [16:0] code_difference;
  logic        lps_path;
  logic [15:0] code_less;
  logic [15:0] code_less_carry;
  logic [15:0] interval_less;
  logic        interval_small;
  logic        keep_scale;
  logic        double_shift;
  logic        carry_first;
  logic        carry_second;
  logic [15:0] mps_code_single;
  logic [15:0] mps_code_double;
  logic [1:0]  mps_double_low;
  logic        mps_double_carry;
  logic [3:0]  mps_count_single;
  logic [3:0]  mps_count_double;

  assign code_difference = {1'b0, code} - {1'b0, state_qe};
  assign lps_path = code_difference[16];
  assign code_less = code_difference[15:0];
  // Every Qe of the table is odd, so the difference plus one is a subtraction of Qe with bit 0 cleared.
  assign code_less_carry = code - {state_qe[15:1], 1'b0};
  assign interval_less = interval - state_qe;
  // A - Qe below Qe, compared as A below 2 Qe to keep it off the subtractor
  assign interval_small = interval < {state_qe[14:0], 1'b0};
  assign keep_scale = interval_less[15];
  assign double_shift = !interval_less[14];
  assign carry_first = carry_any && (carry_at == 5'd0);
  assign carry_second = carry_any && (carry_at == 5'd1);
  assign mps_code_single = carry_first ? {code_less_carry[14:0], stream[23]} : {code_less[14:0], stream[23]};

  // With two shifts the carry can also land on the first stream bit, which is then the last bit
  // of the 0xFF byte.
  assign mps_double_low = carry_second ? {~stream[23], stream[22]} : stream[23:22];
  assign mps_double_carry = carry_first || (carry_second && stream[23]);
  assign mps_code_double = mps_double_carry ? {code_less_carry[13:0], mps_double_low} : {code_less[13:0], mps_double_low};

  assign mps_count_single = (pending_count == 4'd0) ? first_length[3:0] - 4'd1 : pending_count - 4'd1;
  assign mps_count_double = (pending_count < 4'd2) ? pending_count + first_length[3:0] - 4'd2 : pending_count - 4'd2;

  // DECISION AND STATE TRANSITION
  logic        renormalise;
  logic        use_lps;
  logic [5:0]  index_mps;
  logic [5:0]  index_lps;
  logic        switch_mps;
  logic [15:0] qe_mps;
  logic [15:0] qe_lps;
  logic [3:0]  shift_mps;
  logic [3:0]  shift_lps;

  assign renormalise = lps_path || !keep_scale;
  assign use_lps = lps_path ^ interval_small;
  assign decision = renormalise ? (state_mps ^ use_lps) : state_mps;

  qe_table u_current (
    .index      (state_index),
    .qe         (),
    .shift      (),
    .next_mps   (index_mps),
    .next_lps   (index_lps),
    .switch_mps (switch_mps)
  );

  qe_table u_after_mps (
    .index      (index_mps),
    .qe         (qe_mps),
    .shift      (shift_mps),
    .next_mps   (),
    .next_lps   (),
    .switch_mps ()
  );

  qe_table u_after_lps (
    .index      (index_lps),
    .qe         (qe_lps),
    .shift      (shift_lps),
    .next_mps   (),
    .next_lps   (),
    .switch_mps ()
  );

  always_comb begin
    next_index = state_index;
    next_mps = state_mps;
    next_qe = state_qe;
    next_shift = state_shift;
    if (renormalise && use_lps) begin
      next_index = index_lps;
      next_mps = state_mps ^ switch_mps;
      next_qe = qe_lps;
      next_shift = shift_lps;
    end else if (renormalise) begin
      next_index = index_mps;
      next_qe = qe_mps;
      next_shift = shift_mps;
    end
  end

  // GROUPS TAKEN
  always_comb begin
    pop = 2'd0;
    if (init || (decide && lps_path)) begin
      pop = lps_pop;
    end else if (decide && !keep_scale) begin
      pop = {1'b0, pending_count < (double_shift ? 4'd2 : 4'd1)};
    end
  end

  // REGISTER UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'h0000;
      code <= 16'h0000;
      pending <= 8'h00;
      pending_count <= 4'd0;
      primed <= 1'b0;
    end else if (start) begin
      pending_count <= 4'd0;
      primed <= 1'b0;
    end else if (init || (decide && lps_path)) begin
      interval <= lps_interval;
      code <= lps_code;
      pending <= lps_stream[23:16];
      pending_count <= lps_count[3:0];
      primed <= 1'b1;
    end else if (decide && keep_scale) begin
      interval <= interval_less;
      code <= code_less;
    end else if (decide && double_shift) begin
      interval <= {interval_less[13:0], 2'b00};
      code <= mps_code_double;
      pending <= stream[21:14];
      pending_count <= mps_count_double;
    end else if (decide) begin
      interval <= {interval_less[14:0], 1'b0};
      code <= mps_code_single;
      pending <= stream[22:15];
      pending_count <= mps_count_single;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !decide || ready);
  assert property (@(posedge clk) disable iff (!rst_n) !primed || interval[15]);

endmodule
