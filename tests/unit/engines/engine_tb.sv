// Unit testbench of one pass engine against the job vectors of the reference model.
module engine_tb import gander_pkg::*; #(
  parameter int PASS = 0              // 0 SP, 1 MR, 2 CU
);

  localparam int HEADER = 16;
  localparam int TIMEOUT = 20000;

  // SETTINGS
  string vector_file;
  int    stall_percent;
  int    seed;

  // VECTORS
  int unsigned header_q [$][HEADER];
  int unsigned input_q [$];
  int unsigned segment_q [$];
  int unsigned segment_start [$];
  int unsigned segment_length [$];
  int unsigned output_q [$];
  int unsigned write_q [$];

  task automatic load(string name);
    int fd;
    int unsigned value;
    int unsigned header [HEADER];
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s", name);
    end
    forever begin
      for (int i = 0; i < HEADER; i++) begin
        if ($fscanf(fd, "%h\n", value) != 1) begin
          $fatal(1, "FAIL truncated vector file %s", name);
        end
        header[i] = value;
      end
      if (header[0] == 0) begin
        break;
      end
      header_q.push_back(header);
      for (int i = 0; i < header[9]; i++) begin
        void'($fscanf(fd, "%h\n", value));
        input_q.push_back(value);
      end
      if (header[4] == 0) begin
        segment_start.push_back(segment_q.size());
        segment_length.push_back(header[10]);
      end
      for (int i = 0; i < header[10]; i++) begin
        void'($fscanf(fd, "%h\n", value));
        segment_q.push_back(value);
      end
      for (int i = 0; i < header[11]; i++) begin
        void'($fscanf(fd, "%h\n", value));
        output_q.push_back(value);
      end
      for (int i = 0; i < header[12]; i++) begin
        void'($fscanf(fd, "%h\n", value));
        write_q.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        job_valid;
  logic        job_ready;
  job_t        job;
  logic        in_valid;
  logic        in_ready;
  logic [19:0] in_word;
  logic        out_valid;
  logic        out_ready;
  logic [19:0] out_word;
  logic        seg_valid;
  logic        seg_ready;
  logic [31:0] seg_word;
  logic        seg_end;
  logic        job_done;
  logic        symbol;
  logic        busy;
  logic        bp_valid;
  logic        bp_ready;
  bp_req_t     bp_req;

  always #5 clk = !clk;

  if (PASS == 0) begin : g_sp
    sp_engine u_dut (
      .clk, .rst_n, .job_valid, .job_ready, .job, .in_valid, .in_ready, .in_word,
      .out_valid, .out_ready, .out_word, .seg_valid, .seg_ready, .seg_word, .seg_end,
      .job_done, .symbol, .busy
    );
    assign bp_valid = 1'b0;
    assign bp_req = '0;
  end else if (PASS == 1) begin : g_mr
    mr_engine u_dut (
      .clk, .rst_n, .job_valid, .job_ready, .job, .in_valid, .in_ready, .in_word,
      .out_valid, .out_ready, .out_word, .seg_valid, .seg_ready, .seg_word, .seg_end,
      .job_done, .symbol, .busy
    );
    assign bp_valid = 1'b0;
    assign bp_req = '0;
  end else begin : g_cu
    cu_engine u_dut (
      .clk, .rst_n, .job_valid, .job_ready, .job, .in_valid, .in_ready, .in_word,
      .out_valid, .out_ready, .out_word, .seg_valid, .seg_ready, .seg_word, .seg_end,
      .job_done, .symbol, .busy, .bp_valid, .bp_ready, .bp_req
    );

    // Run-length interruptions at each row
    always @(posedge clk) begin
      if (u_dut.decide && (u_dut.current_kind == u_dut.KIND_UNIFORM_LOW)) begin
        run_rows[u_dut.uniform_row] <= run_rows[u_dut.uniform_row] + 1;
      end
    end
  end

  // COVERAGE
  int unsigned run_rows [4];

  // STIMULUS STATE
  int job_index;
  int input_index;
  int segment_index;
  int segment_word;
  int output_index;
  int write_index;
  int done_count;
  int end_count;
  int decode_jobs;
  int symbol_count [65536];
  int unsigned cycle;
  int unsigned active_cycles;
  int unsigned last_progress;
  logic in_gate;
  logic seg_gate;
  logic out_gate;
  logic bp_gate;

  function automatic logic chance();
    return ($urandom_range(99) >= stall_percent);
  endfunction

  always_comb begin
    job_valid = (job_index < header_q.size());
    job = '0;
    if (job_valid) begin
      job.width = 6'(header_q[job_index][0]);
      job.height = 6'(header_q[job_index][1]);
      job.orient = 2'(header_q[job_index][2]);
      job.plane = 4'(header_q[job_index][3]);
      job.mode = job_mode_e'(header_q[job_index][4]);
      job.first = header_q[job_index][5][0];
      job.last = header_q[job_index][6][0];
      job.drop = header_q[job_index][7][0];
      job.half = header_q[job_index][8][0];
    end
    in_valid = in_gate && (input_index < input_q.size());
    in_word = (input_index < input_q.size()) ? 20'(input_q[input_index]) : 20'h00000;
    seg_valid = seg_gate && (segment_index < segment_start.size());
    seg_word = 32'hFFFFFFFF;
    if ((segment_index < segment_start.size()) && (segment_word < segment_length[segment_index])) begin
      seg_word = segment_q[segment_start[segment_index] + segment_word];
    end
    out_ready = out_gate;
    bp_ready = bp_gate;
  end

  // CHECKING
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      in_gate <= chance();
      seg_gate <= chance();
      out_gate <= chance();
      bp_gate <= chance();
      if (busy) begin
        active_cycles <= active_cycles + 1;
      end

      // The lane stops the engine clock when none of these is high.
      if (!(busy || job_valid || job_done || seg_end)) begin
        if ((in_valid && in_ready) || out_valid || bp_valid || seg_ready) begin
          $fatal(1, "FAIL handshake while the clock may be gated, cycle %0d", cycle);
        end
      end

      if (job_valid && job_ready) begin
        job_index <= job_index + 1;
        if (header_q[job_index][4] == 0) begin
          decode_jobs <= decode_jobs + 1;
        end
      end
      if (in_valid && in_ready) begin
        input_index <= input_index + 1;
      end
      if (seg_valid && seg_ready) begin
        segment_word <= segment_word + 1;
      end
      if (seg_end) begin
        segment_index <= segment_index + 1;
        segment_word <= 0;
        end_count <= end_count + 1;
      end
      if (symbol) begin
        symbol_count[job_index - 1] <= symbol_count[job_index - 1] + 1;
      end

      if (out_valid && out_ready) begin
        if (output_index >= output_q.size()) begin
          $fatal(1, "FAIL extra output word %05x", out_word);
        end
        if (out_word != 20'(output_q[output_index])) begin
          $fatal(1, "FAIL output word %0d: got %05x, expected %05x (job %0d)",
                 output_index, out_word, output_q[output_index], done_count);
        end
        output_index <= output_index + 1;
        last_progress <= cycle;
      end
      if (bp_valid && bp_ready) begin
        if (write_index >= write_q.size()) begin
          $fatal(1, "FAIL extra write %06x", bp_req);
        end
        if (22'(bp_req) != 22'(write_q[write_index])) begin
          $fatal(1, "FAIL write %0d: got %06x, expected %06x (job %0d)",
                 write_index, bp_req, write_q[write_index], done_count);
        end
        write_index <= write_index + 1;
        last_progress <= cycle;
      end
      if (job_done) begin
        if (symbol_count[done_count] != int'(header_q[done_count][13])) begin
          $fatal(1, "FAIL job %0d (block %0d) decided %0d symbols, expected %0d",
                 done_count, header_q[done_count][14], symbol_count[done_count], header_q[done_count][13]);
        end
        done_count <= done_count + 1;
        last_progress <= cycle;
      end
      if (cycle - last_progress > TIMEOUT) begin
        $fatal(1, "FAIL no progress for %0d cycles at job %0d", TIMEOUT, done_count);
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
    job_index = 0;
    input_index = 0;
    segment_index = 0;
    segment_word = 0;
    output_index = 0;
    write_index = 0;
    done_count = 0;
    end_count = 0;
    decode_jobs = 0;
    cycle = 0;
    active_cycles = 0;
    for (int r = 0; r < 4; r++) begin
      run_rows[r] = 0;
    end
    for (int i = 0; i < 65536; i++) begin
      symbol_count[i] = 0;
    end
    last_progress = 0;
    in_gate = 1'b0;
    seg_gate = 1'b0;
    out_gate = 1'b0;
    bp_gate = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (done_count == header_q.size());
    repeat (5) @(posedge clk);
    if (output_index != output_q.size() || write_index != write_q.size()) begin
      $fatal(1, "FAIL %0d of %0d words and %0d of %0d writes seen",
             output_index, output_q.size(), write_index, write_q.size());
    end
    if (input_index != input_q.size()) begin
      $fatal(1, "FAIL %0d of %0d input words taken", input_index, input_q.size());
    end
    if (end_count != decode_jobs) begin
      $fatal(1, "FAIL %0d seg_end pulses for %0d decode jobs", end_count, decode_jobs);
    end
    if (PASS == 2 && (run_rows[0] == 0 || run_rows[1] == 0 || run_rows[2] == 0 || run_rows[3] == 0)) begin
      $fatal(1, "FAIL run-length interruptions not seen on every row: %0d %0d %0d %0d",
             run_rows[0], run_rows[1], run_rows[2], run_rows[3]);
    end
    begin
      int total;
      int ideal;
      total = 0;
      ideal = 0;
      for (int i = 0; i < done_count; i++) begin
        total += symbol_count[i];
        ideal += int'(header_q[i][15]);
      end
      $display("PASS pass=%0d jobs=%0d words=%0d writes=%0d symbols=%0d ideal_cycles=%0d active_cycles=%0d cycles=%0d run_rows=%0d/%0d/%0d/%0d",
               PASS, done_count, output_index, write_index, total, ideal, active_cycles, cycle,
               run_rows[0], run_rows[1], run_rows[2], run_rows[3]);
    end
    $finish;
  end

endmodule
