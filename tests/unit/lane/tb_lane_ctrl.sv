`timescale 1ns/1ps
// Lane controller against the plane jobs of the reference model, with random engine and readout timing.
module tb_lane_ctrl;

  import gander_pkg::*;

  localparam int MAX_BLOCKS = 1000;
  localparam int MAX_JOBS   = 8 * MAX_BLOCKS;       // per engine
  localparam int TIMEOUT    = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = !clk;

  logic       blk_valid;
  logic       blk_ready;
  block_t     blk;
  logic [5:0] job_valid;
  logic [5:0] job_ready;
  job_t       job [6];
  logic [5:0] job_done;
  logic [1:0] half_pending;
  logic       readout_valid;
  logic       readout_ready;
  logic [5:0] readout_width;
  logic [5:0] readout_height;
  logic       readout_half;
  logic       half_free;
  logic       half_free_index;
  logic       idle;

  lane_ctrl u_dut (
    .clk (clk), .rst_n (rst_n),
    .blk_valid (blk_valid), .blk_ready (blk_ready), .blk (blk),
    .job_valid (job_valid), .job_ready (job_ready), .job (job), .job_done (job_done),
    .half_pending (half_pending),
    .readout_valid (readout_valid), .readout_ready (readout_ready),
    .readout_width (readout_width), .readout_height (readout_height), .readout_half (readout_half),
    .half_free (half_free), .half_free_index (half_free_index), .idle (idle)
  );

  // EXPECTED JOBS
  typedef struct {
    int block;
    int index;                                    // position in the block's job order
    int plane;
    int mode;
    int first;
    int last;
    int drop;
  } expected_t;

  int        blocks;
  int        block_width [MAX_BLOCKS];
  int        block_height [MAX_BLOCKS];
  int        block_orient [MAX_BLOCKS];
  int        block_plane [MAX_BLOCKS];
  int        block_passes [MAX_BLOCKS];
  int        block_half [MAX_BLOCKS];
  bit        block_decoded [MAX_BLOCKS];
  int        block_jobs_done [MAX_BLOCKS];
  expected_t expected [6][MAX_JOBS];
  int        expected_count [6];
  int        expected_next [6];
  int        jobs_total;

  task automatic load(string path);
    int fd;
    int jobs;
    int fields;
    string tag;
    expected_t entry;
    int engine;
    int plane;
    int mode;
    int first;
    int last;
    int drop;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL tb_lane_ctrl: cannot open %s", path);
      $finish;
    end
    fields = $fscanf(fd, "%d", blocks);
    if (fields != 1 || blocks < 1 || blocks > MAX_BLOCKS) begin
      $display("FAIL tb_lane_ctrl: bad block count in %s", path);
      $finish;
    end
    for (int b = 0; b < blocks; b++) begin
      fields = $fscanf(fd, "%s %d %d %d %d %d %d", tag, block_width[b], block_height[b], block_orient[b],
                       block_plane[b], block_passes[b], jobs);
      if (fields != 7 || tag != "B") begin
        $display("FAIL tb_lane_ctrl: bad block line in %s", path);
        $finish;
      end
      for (int j = 0; j < jobs; j++) begin
        fields = $fscanf(fd, "%s %d %d %d %d %d %d", tag, engine, plane, mode, first, last, drop);
        if (fields != 7 || tag != "J") begin
          $display("FAIL tb_lane_ctrl: bad job line in %s", path);
          $finish;
        end
        entry.block = b;
        entry.index = j;
        entry.plane = plane;
        entry.mode  = mode;
        entry.first = first;
        entry.last  = last;
        entry.drop  = drop;
        expected[engine][expected_count[engine]] = entry;
        expected_count[engine]++;
        jobs_total++;
      end
      block_half[b]      = -1;
      block_decoded[b]   = 1'b0;
      block_jobs_done[b] = 0;
    end
    $fclose(fd);
  endtask

  // TRAFFIC
  int block_rate;
  int engine_rate;
  int errors;
  int cycles;
  int pushed;
  int jobs_taken;
  int readouts;
  int half_owner [2];
  int pending_timer [2];
  int engine_timer [6];
  bit engine_running [6];
  job_t engine_job [6];
  expected_t engine_entry [6];
  int readout_timer;
  int readout_half_held;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;

      // blocks
      if (blk_valid && blk_ready) begin
        pushed = pushed + 1;
      end
      if (pushed < blocks && ($urandom_range(99) < block_rate || (blk_valid && !blk_ready))) begin
        blk_valid         <= 1'b1;
        blk.width         <= 6'(block_width[pushed]);
        blk.height        <= 6'(block_height[pushed]);
        blk.orient        <= 2'(block_orient[pushed]);
        blk.first_plane   <= 4'(block_plane[pushed]);
        blk.passes        <= 6'(block_passes[pushed]);
      end else begin
        blk_valid <= 1'b0;
      end

      // engines
      for (int e = 0; e < 6; e++) begin
        job_done[e] <= 1'b0;
        if (job_valid[e] && job_ready[e]) begin
          expected_t entry;
          int b;
          if (expected_next[e] == expected_count[e]) begin
            $display("ERROR engine %0d: unexpected job plane %0d", e, job[e].plane);
            errors = errors + 1;
          end else begin
            entry = expected[e][expected_next[e]];
            expected_next[e] = expected_next[e] + 1;
            engine_entry[e]  = entry;
            b = entry.block;
            if (job[e].width != 6'(block_width[b]) || job[e].height != 6'(block_height[b])
                || job[e].orient != 2'(block_orient[b]) || job[e].plane != 4'(entry.plane)
                || job[e].mode != job_mode_e'(entry.mode) || job[e].first != entry.first[0]
                || job[e].last != entry.last[0] || job[e].drop != entry.drop[0]) begin
              $display("ERROR engine %0d block %0d: job %p, expected plane %0d mode %0d first %0d last %0d drop %0d",
                       e, b, job[e], entry.plane, entry.mode, entry.first, entry.last, entry.drop);
              errors = errors + 1;
            end
            if (block_half[b] < 0) begin
              if (half_owner[job[e].half] >= 0) begin
                $display("ERROR block %0d given half %0d, still held by block %0d", b, job[e].half, half_owner[job[e].half]);
                errors = errors + 1;
              end
              block_half[b] = job[e].half;
              half_owner[job[e].half] = b;
            end else if (block_half[b] != int'(job[e].half)) begin
              $display("ERROR block %0d jobs in both halves", b);
              errors = errors + 1;
            end
          end
          engine_running[e] = 1'b1;
          engine_job[e]     = job[e];
          engine_timer[e]   = $urandom_range(20);
          jobs_taken        = jobs_taken + 1;
        end
        // A job ends after the job before it in the block, which sends it the last column word.
        if (engine_running[e]) begin
          if (engine_timer[e] == 0 && block_jobs_done[engine_entry[e].block] == engine_entry[e].index) begin
            block_jobs_done[engine_entry[e].block]++;
            engine_running[e] = 1'b0;
            job_done[e]      <= 1'b1;
            if ((e == 2 || e == 5) && engine_job[e].last) begin
              int h;
              h = engine_job[e].half;
              block_decoded[half_owner[h]] = 1'b1;
              pending_timer[h] = $urandom_range(6);
            end
          end else if (engine_timer[e] > 0) begin
            engine_timer[e] = engine_timer[e] - 1;
          end
        end
        job_ready[e] <= !engine_running[e] && ($urandom_range(99) < engine_rate);
      end

      // bit-plane writes still queued
      for (int h = 0; h < 2; h++) begin
        if (pending_timer[h] > 0) begin
          pending_timer[h] = pending_timer[h] - 1;
          half_pending[h] <= 1'b1;
        end else begin
          half_pending[h] <= (half_owner[h] >= 0) && !block_decoded[half_owner[h]] && $urandom_range(1);
        end
      end

      // readout in arrival order, once the block is decoded and written
      half_free <= 1'b0;
      if (readout_valid && readout_ready) begin
        int b;
        b = readouts;
        if (!block_decoded[b] || half_pending[readout_half] || block_half[b] != int'(readout_half)
            || readout_width != 6'(block_width[b]) || readout_height != 6'(block_height[b])) begin
          $display("ERROR readout %0d: half %0d size %0dx%0d decoded %0d pending %b",
                   b, readout_half, readout_width, readout_height, block_decoded[b], half_pending);
          errors = errors + 1;
        end
        readouts          = readouts + 1;
        readout_timer     = $urandom_range(30, 1);
        readout_half_held = readout_half;
      end
      if (readout_timer > 0) begin
        readout_timer = readout_timer - 1;
        if (readout_timer == 0) begin
          half_free       <= 1'b1;
          half_free_index <= readout_half_held[0];
          half_owner[readout_half_held] = -1;
        end
      end
      readout_ready <= (readout_timer == 0) && $urandom_range(1);
    end
  end

  initial begin
    string path;
    errors      = 0;
    cycles      = 0;
    pushed      = 0;
    jobs_taken  = 0;
    jobs_total  = 0;
    readouts    = 0;
    readout_timer = 0;
    readout_half_held = 0;
    blk_valid   = 1'b0;
    blk         = '0;
    job_ready   = '0;
    job_done    = '0;
    half_pending = '0;
    readout_ready = 1'b0;
    half_free   = 1'b0;
    half_free_index = 1'b0;
    for (int h = 0; h < 2; h++) begin
      half_owner[h]    = -1;
      pending_timer[h] = 0;
    end
    for (int e = 0; e < 6; e++) begin
      expected_count[e] = 0;
      expected_next[e]  = 0;
      engine_running[e] = 1'b0;
      engine_timer[e]   = 0;
    end
    if (!$value$plusargs("cases=%s", path)) path = "lane_ctrl_cases.txt";
    if (!$value$plusargs("block_rate=%d", block_rate)) block_rate = 50;
    if (!$value$plusargs("engine_rate=%d", engine_rate)) engine_rate = 50;
    load(path);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait ((readouts == blocks && readout_timer == 0) || cycles == TIMEOUT);
    repeat (5) @(posedge clk);

    for (int e = 0; e < 6; e++) begin
      if (expected_next[e] != expected_count[e]) begin
        $display("ERROR engine %0d: %0d jobs never issued", e, expected_count[e] - expected_next[e]);
        errors = errors + 1;
      end
    end
    if (readouts != blocks || !idle) begin
      $display("ERROR %0d of %0d blocks read out, idle %b, after %0d cycles", readouts, blocks, idle, cycles);
      errors = errors + 1;
    end
    $display("%0d blocks, %0d jobs, %0d cycles", blocks, jobs_taken, cycles);
    if (errors == 0) begin
      $display("PASS tb_lane_ctrl");
    end else begin
      $display("FAIL tb_lane_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
