// Unit testbench of the MQ decoder, byte feed and context states against the reference model.
module mq_tb;

  // VECTORS
  int unsigned count_q [$];
  int unsigned kind_q [$];
  int unsigned label_start [$];
  int unsigned word_start [$];
  int unsigned word_count [$];
  int unsigned label_q [$];
  int unsigned word_q [$];
  int unsigned decision_q [$];

  string vector_file;
  int    stall_percent;
  int    seed;

  task automatic load(string name);
    int fd;
    int unsigned count;
    int unsigned words;
    int unsigned kind;
    int unsigned value;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s", name);
    end
    forever begin
      if ($fscanf(fd, "%h\n%h\n%h\n", count, words, kind) != 3) begin
        $fatal(1, "FAIL truncated vector file %s", name);
      end
      if (count == 0) begin
        break;
      end
      count_q.push_back(count);
      kind_q.push_back(kind);
      label_start.push_back(label_q.size());
      word_start.push_back(word_q.size());
      word_count.push_back(words);
      for (int i = 0; i < count; i++) begin
        void'($fscanf(fd, "%h\n", value));
        label_q.push_back(value);
      end
      for (int i = 0; i < words; i++) begin
        void'($fscanf(fd, "%h\n", value));
        word_q.push_back(value);
      end
      for (int i = 0; i < count; i++) begin
        void'($fscanf(fd, "%h\n", value));
        decision_q.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start;
  logic        seg_valid;
  logic        seg_ready;
  logic [31:0] seg_word;
  logic        taken;
  logic [1:0]  pop;
  logic        groups_valid;
  logic [7:0]  first_bits;
  logic        first_long;
  logic        first_carry;
  logic [7:0]  second_bits;
  logic        second_long;
  logic        second_carry;
  logic        decide;
  logic        ready;
  logic        decision;
  logic        load_next;
  logic [4:0]  label;
  logic [5:0]  state_index;
  logic        state_mps;
  logic [15:0] state_qe;
  logic [3:0]  state_shift;
  logic [5:0]  next_index;
  logic        next_mps;
  logic [15:0] next_qe;
  logic [3:0]  next_shift;

  always #5 clk = !clk;

  byte_feed u_feed (
    .clk, .rst_n, .start, .enable (1'b1), .seg_valid, .seg_ready, .seg_word, .taken, .pop,
    .groups_valid, .first_bits, .first_long, .first_carry, .second_bits, .second_long, .second_carry
  );

  mq_decoder u_mq (
    .clk, .rst_n, .start, .decide, .state_index, .state_mps, .state_qe, .state_shift,
    .groups_valid, .first_bits, .first_long, .first_carry, .second_bits, .second_long, .second_carry,
    .pop, .ready, .decision, .next_index, .next_mps, .next_qe, .next_shift
  );

  context_states #(
    .COUNT        (19),
    .LABEL_BITS   (5),
    .SECOND_BASE  (0),
    .SECOND_COUNT (1),
    .INITIAL      ({6'd46, 6'd3, {16{6'd0}}, 6'd4})
  ) u_contexts (
    .clk, .rst_n, .start, .write (decide), .write_index (next_index), .write_mps (next_mps),
    .write_qe (next_qe), .write_shift (next_shift), .load (load_next), .select (1'b0),
    .label0 (label), .offset1 (3'd0), .index (state_index), .mps (state_mps), .qe (state_qe),
    .shift (state_shift)
  );

  // STIMULUS
  int case_index;
  int symbol_index;
  int word_index;
  logic loaded;                       // the first label of the case is in the context register
  logic finished;
  logic seg_gate;
  logic decide_gate;
  int unsigned cycle;
  int unsigned decide_cycles;
  int unsigned stalls;
  int unsigned carry_lps_first;
  int unsigned carry_lps_second;
  int unsigned carry_mps;
  int unsigned carry_init;
  int unsigned markers;

  function automatic logic chance();
    return ($urandom_range(99) >= stall_percent);
  endfunction

  always_comb begin
    seg_valid = seg_gate && !start && !finished;
    seg_word = 32'hFFFFFFFF;
    if (word_index < int'(word_count[case_index])) begin
      seg_word = word_q[word_start[case_index] + word_index];
    end
    decide = loaded && ready && decide_gate && !start && !finished;
    load_next = !start && !finished && (!loaded || decide);
    label = 5'd0;
    if (!loaded) begin
      label = 5'(label_q[label_start[case_index]]);
    end else if (symbol_index + 1 < int'(count_q[case_index])) begin
      label = 5'(label_q[label_start[case_index] + symbol_index + 1]);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      seg_gate <= chance();
      decide_gate <= chance();
      if (start) begin
        start <= 1'b0;
        loaded <= 1'b0;
        symbol_index <= 0;
        word_index <= 0;
      end else if (!finished) begin
        if (seg_valid && seg_ready) begin
          word_index <= word_index + 1;
        end
        if (loaded && !ready) begin
          stalls <= stalls + 1;
        end
        if (u_mq.lps_carry && (decide && u_mq.lps_path) && u_mq.first_carry) begin
          carry_lps_first <= carry_lps_first + 1;
        end
        if (u_mq.lps_carry && (decide && u_mq.lps_path) && u_mq.second_carry) begin
          carry_lps_second <= carry_lps_second + 1;
        end
        if (decide && !u_mq.lps_path && !u_mq.keep_scale && (u_mq.carry_first || (u_mq.carry_second && u_mq.double_shift))) begin
          carry_mps <= carry_mps + 1;
        end
        if (u_mq.init && u_mq.lps_carry) begin
          carry_init <= carry_init + 1;
        end
        if (u_feed.take0 && u_feed.marker0 && !u_feed.tail_marker) begin
          markers <= markers + 1;
        end
        if (!loaded) begin
          loaded <= 1'b1;
        end
        if (decide) begin
          decide_cycles <= decide_cycles + 1;
          if (decision != decision_q[label_start[case_index] + symbol_index][0]) begin
            $fatal(1, "FAIL case %0d (kind %0d) symbol %0d label %0d: got %0d, expected %0d",
                   case_index, kind_q[case_index], symbol_index,
                   label_q[label_start[case_index] + symbol_index], decision,
                   decision_q[label_start[case_index] + symbol_index]);
          end
          symbol_index <= symbol_index + 1;
          if (symbol_index + 1 == int'(count_q[case_index])) begin
            if (case_index + 1 == count_q.size()) begin
              finished <= 1'b1;
            end else begin
              case_index <= case_index + 1;
              start <= 1'b1;
            end
          end
        end
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "FAIL no +vectors= given");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load(vector_file);
    case_index = 0;
    symbol_index = 0;
    word_index = 0;
    loaded = 1'b0;
    finished = 1'b0;
    seg_gate = 1'b0;
    decide_gate = 1'b0;
    cycle = 0;
    decide_cycles = 0;
    stalls = 0;
    carry_lps_first = 0;
    carry_lps_second = 0;
    carry_mps = 0;
    carry_init = 0;
    markers = 0;
    start = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (finished);
    // Every carry case of the decoder must have been taken.
    if (carry_lps_first == 0 || carry_lps_second == 0 || carry_mps == 0 || carry_init == 0 || markers == 0) begin
      $fatal(1, "FAIL carry cases not covered: lps first %0d, lps second %0d, mps %0d, init %0d, markers %0d",
             carry_lps_first, carry_lps_second, carry_mps, carry_init, markers);
    end
    $display("PASS mq cases=%0d symbols=%0d cycles=%0d stalls=%0d carries lps_first=%0d lps_second=%0d mps=%0d init=%0d markers=%0d",
             count_q.size(), decide_cycles, cycle, stalls, carry_lps_first, carry_lps_second, carry_mps, carry_init, markers);
    $finish;
  end

endmodule
