`timescale 1ns/1ps
// Whole lane with its engines on code-blocks coded by the reference model, with a BIST run in traffic.
module tb_lane;

  import gander_pkg::*;

  localparam int MAX_BLOCKS = 400;
  localparam int MAX_WORDS  = 400000;
  localparam int MAX_BEATS  = 200000;
  localparam int TIMEOUT    = 5000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = !clk;

  logic        blk_valid;
  logic        blk_ready;
  block_t      blk;
  logic        sdesc_valid;
  logic        sdesc_ready;
  pass_e       sdesc_type;
  logic        sdesc_set;
  logic [8:0]  sdesc_start;
  logic [6:0]  sdesc_len;
  logic        ring_wr_en;
  pass_e       ring_wr_type;
  logic [7:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic [8:0]  ring_wr_ptr [3];
  logic [2:0]  ring_free_valid;
  logic [6:0]  ring_free_len [3];
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [4:0]  bist_start;
  logic [4:0]  bist_done;
  logic [4:0]  bist_fail;
  logic [4:0]  bist_busy;
  logic        loader_active;
  logic        in_rotation;
  logic        symbol_count_inc [6];

  lane #(.FIFO_DEPTH (8)) u_lane (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0),
    .blk_valid (blk_valid), .blk_ready (blk_ready), .blk (blk),
    .sdesc_valid (sdesc_valid), .sdesc_ready (sdesc_ready), .sdesc_type (sdesc_type), .sdesc_set (sdesc_set),
    .sdesc_start (sdesc_start), .sdesc_len (sdesc_len),
    .ring_wr_en (ring_wr_en), .ring_wr_type (ring_wr_type), .ring_wr_addr (ring_wr_addr),
    .ring_wr_data (ring_wr_data), .ring_wr_ptr (ring_wr_ptr),
    .ring_free_valid (ring_free_valid), .ring_free_len (ring_free_len),
    .beat_valid (beat_valid), .beat_ready (beat_ready), .beat_data (beat_data), .beat_last (beat_last),
    .bist_start (bist_start), .bist_done (bist_done), .bist_fail (bist_fail), .bist_busy (bist_busy),
    .loader_active (loader_active), .in_rotation (in_rotation), .symbol_count_inc (symbol_count_inc)
  );

  // CASES
  int          blocks;
  int          block_width [MAX_BLOCKS];
  int          block_height [MAX_BLOCKS];
  int          block_orient [MAX_BLOCKS];
  int          block_plane [MAX_BLOCKS];
  int          block_passes [MAX_BLOCKS];
  int          segment_len [MAX_BLOCKS][44];
  int          segment_offset [MAX_BLOCKS][44];
  logic [31:0] words [MAX_WORDS];
  int          word_count;
  logic [64:0] expected [MAX_BEATS];
  int          expected_count;
  int          beats_after [MAX_BLOCKS];       // beats up to the end of each block
  int          symbols_total;

  task automatic load(string path);
    int fd;
    int fields;
    int beats;
    int symbols;
    int last;
    string tag;
    logic [63:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL tb_lane: cannot open %s", path);
      $finish;
    end
    fields = $fscanf(fd, "%d", blocks);
    if (fields != 1 || blocks < 1 || blocks > MAX_BLOCKS) begin
      $display("FAIL tb_lane: bad block count in %s", path);
      $finish;
    end
    for (int b = 0; b < blocks; b++) begin
      fields = $fscanf(fd, "%s %d %d %d %d %d %d %d", tag, block_width[b], block_height[b], block_orient[b],
                       block_plane[b], block_passes[b], beats, symbols);
      if (fields != 8 || tag != "B") begin
        $display("FAIL tb_lane: bad block line in %s", path);
        $finish;
      end
      symbols_total += symbols;
      for (int k = 0; k < block_passes[b]; k++) begin
        fields = $fscanf(fd, "%d", segment_len[b][k]);
        if (fields != 1) begin
          $display("FAIL tb_lane: bad segment length in %s", path);
          $finish;
        end
      end
      for (int k = 0; k < block_passes[b]; k++) begin
        segment_offset[b][k] = word_count;
        for (int i = 0; i < segment_len[b][k]; i++) begin
          if (word_count == MAX_WORDS) begin
            $display("FAIL tb_lane: more than %0d words in %s", MAX_WORDS, path);
            $finish;
          end
          fields = $fscanf(fd, "%h", words[word_count]);
          if (fields != 1) begin
            $display("FAIL tb_lane: bad segment word in %s", path);
            $finish;
          end
          word_count++;
        end
      end
      for (int i = 0; i < beats; i++) begin
        if (expected_count == MAX_BEATS) begin
          $display("FAIL tb_lane: more than %0d beats in %s", MAX_BEATS, path);
          $finish;
        end
        fields = $fscanf(fd, "%d %h", last, data);
        if (fields != 2) begin
          $display("FAIL tb_lane: bad beat line in %s", path);
          $finish;
        end
        expected[expected_count] = {last[0], data};
        expected_count++;
      end
      beats_after[b] = expected_count;
    end
    $fclose(fd);
  endtask

  // LOADER
  // One action per cycle: the block descriptor, then per pass its segment descriptor and words.
  // The lane's rotation flag is registered before the choice, as in the loader, so a block can
  // start one cycle after a BIST start.
  typedef enum {L_IDLE, L_BLOCK, L_DESCRIPTOR, L_WORDS} loader_e;

  loader_e     loader;
  int          block;
  int          pass_index;
  int          word_index;
  logic [8:0]  position [3];
  int          used [3];
  int          load_rate;
  int          beat_rate;
  int          errors;
  int          cycles;
  int          beats;
  int          symbols;
  int          first_cycle;
  int          last_cycle;
  logic        rotation;
  logic        hold;                            // directed start only
  int          start_cycle;
  int          started_cycle;

  function automatic int type_of(int k);
    return (k == 0) ? 2 : (k - 1) % 3;
  endfunction

  function automatic int plane_of(int b, int k);
    return block_plane[b] - (k + 2) / 3;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      for (int e = 0; e < 6; e++) begin
        symbols += int'(symbol_count_inc[e]);
      end
      for (int t = 0; t < 3; t++) begin
        if (ring_free_valid[t]) begin
          used[t] -= int'(ring_free_len[t]);
        end
      end

      if (blk_valid && blk_ready) begin
        blk_valid <= 1'b0;
        loader     = L_DESCRIPTOR;
        pass_index = 0;
        if (first_cycle < 0) begin
          first_cycle = cycles;
        end
      end else if (sdesc_valid && sdesc_ready) begin
        sdesc_valid <= 1'b0;
        loader       = L_WORDS;
        word_index   = 0;
      end

      ring_wr_en <= 1'b0;
      case (loader)
        L_IDLE: begin
          if (block < blocks && rotation && (hold ? cycles == start_cycle : $urandom_range(99) < load_rate)) begin
            started_cycle    = cycles;
            loader_active   <= 1'b1;
            blk_valid       <= 1'b1;
            blk.width       <= 6'(block_width[block]);
            blk.height      <= 6'(block_height[block]);
            blk.orient      <= 2'(block_orient[block]);
            blk.first_plane <= 4'(block_plane[block]);
            blk.passes      <= 6'(block_passes[block]);
            loader           = L_BLOCK;
          end else begin
            loader_active <= 1'b0;
          end
        end
        L_DESCRIPTOR: begin
          if (pass_index == block_passes[block]) begin
            loader = L_IDLE;
            block++;
          end else if (!sdesc_valid && $urandom_range(99) < load_rate) begin
            sdesc_valid <= 1'b1;
            sdesc_type  <= pass_e'(type_of(pass_index));
            sdesc_set   <= plane_of(block, pass_index) & 1;
            sdesc_start <= position[type_of(pass_index)];
            sdesc_len   <= 7'(segment_len[block][pass_index]);
          end
        end
        L_WORDS: begin
          int t;
          t = type_of(pass_index);
          if (word_index == segment_len[block][pass_index]) begin
            loader = L_DESCRIPTOR;
            pass_index++;
          end else if (used[t] < 256 && $urandom_range(99) < load_rate) begin
            ring_wr_en     <= 1'b1;
            ring_wr_type   <= pass_e'(t);
            ring_wr_addr   <= position[t][7:0];
            ring_wr_data   <= words[segment_offset[block][pass_index] + word_index];
            position[t]     = position[t] + 1'b1;
            ring_wr_ptr[t] <= position[t];
            used[t]++;
            word_index++;
          end
        end
        default: begin
        end
      endcase

      // beats against the reference model
      if (beat_valid && beat_ready) begin
        if (beats >= expected_count) begin
          $display("ERROR beat %0d not expected", beats);
          errors++;
        end else if ({beat_last, beat_data} !== expected[beats]) begin
          if (errors < 10) begin
            $display("ERROR beat %0d: %b %h, expected %h", beats, beat_last, beat_data, expected[beats]);
          end
          errors++;
        end
        beats++;
        last_cycle = cycles;
      end
      beat_ready <= ($urandom_range(99) < beat_rate);
      rotation   <= in_rotation;
    end
  end

  // BIST HELD FOR THE LOADER
  // No controller may leave its wait while a block descriptor or its transfers are presented.
  logic [4:0] bist_running;

  assign bist_running[0] = u_lane.g_bist_seg[0].u_bist.state > 3'd1;
  assign bist_running[1] = u_lane.g_bist_seg[1].u_bist.state > 3'd1;
  assign bist_running[2] = u_lane.g_bist_seg[2].u_bist.state > 3'd1;
  assign bist_running[3] = u_lane.u_bist_state.state > 3'd1;
  assign bist_running[4] = u_lane.u_bist_bitplane.state > 3'd1;

  bist_after_loader: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_running != '0 && (loader_active || blk_valid)))
    else $error("BIST running (%b) with loader_active %b blk_valid %b", bist_running, loader_active, blk_valid);

  // SP1 DRAIN
  // With +mr1_rate below 100, MR1 takes a word from its input FIFO in only that share of cycles: in the
  // others the FIFO's output is hidden from MR1 and held, so the FIFO fills and SP1's output register is
  // still full when SP1 passes its last column. The lane must not see SP1's job done, nor go idle, while
  // that register holds a word. Every SP1 job end is counted, and those in which the last word waited;
  // +drain_hold_min sets how many such ends the run must reach.
  int   mr1_rate;
  int   drain_hold_min;
  int   sp1_ends;
  int   sp1_held;
  bit   sp1_waited;
  logic mr1_hold;

  always @(negedge clk) begin
    mr1_hold = rst_n && mr1_rate < 100 && $urandom_range(99) >= mr1_rate;
    if (mr1_hold) begin
      force u_lane.in_valid[4] = 1'b0;
      force u_lane.in_ready[4] = 1'b0;
    end else begin
      release u_lane.in_valid[4];
      release u_lane.in_ready[4];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_lane.job_done[3]) begin
        sp1_ends++;
        if (sp1_waited) begin
          sp1_held++;
        end
        sp1_waited = 1'b0;
      end
      if (u_lane.u_sp1.closing && u_lane.u_sp1.out_full && !u_lane.out_ready[3]) begin
        sp1_waited = 1'b1;
      end
    end
  end

  sp1_done_drained: assert property (@(posedge clk) disable iff (!rst_n)
    !(u_lane.job_done[3] && u_lane.u_sp1.out_full))
    else $error("SP1 reports its job done with a word in its output register");

  sp1_idle_drained: assert property (@(posedge clk) disable iff (!rst_n)
    !(u_lane.control_idle && u_lane.u_sp1.out_full))
    else $error("lane controller idle with a word in SP1's output register");

  task automatic report_drain();
    $display("SP1 drain: %0d job ends, %0d with the last word held in the output register", sp1_ends, sp1_held);
    if (sp1_held < drain_hold_min) begin
      $display("ERROR %0d SP1 job ends with the last word held, at least %0d asked", sp1_held, drain_hold_min);
      errors++;
    end
  endtask

  // HANDOFF WAIT
  // A wait on a link runs from the first cycle in which the upstream engine offers a word, or the
  // link holds one, while the downstream engine sees none, up to the cycle before it sees one. The
  // words held are counted at the link's ports. The longest wait is taken in every cycle, so a wait
  // that ends without a handoff, or is still open at the end, counts for the cycles it lasted.
  localparam int LINKS         = 6;
  localparam int STATE         = 5;             // CU1 to SP0 through the state SRAM
  localparam int HANDOFF_BOUND = 5;

  localparam string LINK_NAME [LINKS] = '{"sp0_mr0", "mr0_cu0", "cu0_sp1", "sp1_mr1", "mr1_cu1", "cu1_sp0"};

  logic [LINKS-1:0] link_offered;
  logic [LINKS-1:0] link_pushed;
  logic [LINKS-1:0] link_visible;
  logic [LINKS-1:0] link_taken;

`ifdef HANDOFF_PROBE_DEAD
  // A FIFO that is never written, so that the run must fail for want of a handoff.
  logic        dead_ready;
  logic        dead_valid;
  logic [19:0] dead_data;

  sync_fifo #(.WIDTH (20), .DEPTH (8)) u_dead_link (
    .clk (clk), .rst_n (rst_n), .in_valid (1'b0), .in_ready (dead_ready), .in_data ('0),
    .out_valid (dead_valid), .out_ready (1'b1), .out_data (dead_data)
  );

  for (genvar e = 0; e < LINKS; e++) begin : g_probe
    assign link_offered[e] = u_dead_link.in_valid;
    assign link_pushed[e]  = u_dead_link.in_valid && u_dead_link.in_ready;
    assign link_visible[e] = u_dead_link.out_valid;
    assign link_taken[e]   = u_dead_link.out_valid && u_dead_link.out_ready;
  end
`else
  for (genvar e = 0; e < STATE; e++) begin : g_probe
    assign link_offered[e] = u_lane.g_handoff[e].u_fifo.in_valid;
    assign link_pushed[e]  = u_lane.g_handoff[e].u_fifo.in_valid && u_lane.g_handoff[e].u_fifo.in_ready;
    assign link_visible[e] = u_lane.g_handoff[e].u_fifo.out_valid;
    assign link_taken[e]   = u_lane.g_handoff[e].u_fifo.out_valid && u_lane.g_handoff[e].u_fifo.out_ready;
  end

`ifdef STATE_LINK_DEAD
  // A second state link, offered every word that CU1 offers the lane's link and held in reset, so
  // that it takes each word and delivers none. Reset also keeps its own assertions quiet.
  logic        dead_ready;
  logic        dead_valid;
  logic [19:0] dead_word;
  logic        dead_write_en;
  logic [7:0]  dead_write_addr;
  logic [15:0] dead_write_data;
  logic        dead_read_en;
  logic [7:0]  dead_read_addr;
  logic        dead_idle;

  state_link u_dead_state (
    .clk (clk), .rst_n (1'b0),
    .in_valid (u_lane.u_link.in_valid), .in_ready (dead_ready), .in_word (u_lane.u_link.in_word),
    .out_valid (dead_valid), .out_ready (1'b1), .out_word (dead_word),
    .write_en (dead_write_en), .write_addr (dead_write_addr), .write_data (dead_write_data),
    .read_en (dead_read_en), .read_addr (dead_read_addr), .read_data (16'h0000), .idle (dead_idle)
  );

  assign link_offered[STATE] = u_dead_state.in_valid;
  assign link_pushed[STATE]  = u_dead_state.in_valid && u_dead_state.in_ready;
  assign link_visible[STATE] = u_dead_state.out_valid;
  assign link_taken[STATE]   = u_dead_state.out_valid && u_dead_state.out_ready;
`else
  assign link_offered[STATE] = u_lane.u_link.in_valid;
  assign link_pushed[STATE]  = u_lane.u_link.in_valid && u_lane.u_link.in_ready;
  assign link_visible[STATE] = u_lane.u_link.out_valid;
  assign link_taken[STATE]   = u_lane.u_link.out_valid && u_lane.u_link.out_ready;
`endif
`endif

  int link_words [LINKS];
  int link_wait [LINKS];
  int wait_max [LINKS];
  int handoffs [LINKS];
  int waits_dropped;                            // ended without the word becoming visible
  int probe_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      probe_cycles++;
      for (int e = 0; e < LINKS; e++) begin
        if ((link_offered[e] || link_words[e] != 0) && !link_visible[e]) begin
          link_wait[e]++;
          if (link_wait[e] > wait_max[e]) begin
            wait_max[e] = link_wait[e];
          end
        end else begin
          if (link_wait[e] != 0 && !link_visible[e]) begin
            waits_dropped++;
          end
          link_wait[e] = 0;
        end
        if (link_taken[e]) begin
          handoffs[e]++;
        end
        link_words[e] += int'(link_pushed[e]) - int'(link_taken[e]);
      end
    end
  end

  task automatic report_handoffs();
    int total;
    total = 0;
    for (int e = 0; e < LINKS; e++) begin
      total += handoffs[e];
      $display("FIGURE handoff_wait_max_cycles_%s %0d", LINK_NAME[e], wait_max[e]);
    end
    $display("handoff probe: %0d cycles, %0d cases, %0d handoffs (%0d %0d %0d %0d %0d %0d), %0d waits ended without one",
             probe_cycles, blocks, total, handoffs[0], handoffs[1], handoffs[2], handoffs[3], handoffs[4],
             handoffs[5], waits_dropped);
    for (int e = 0; e < LINKS; e++) begin
      if (wait_max[e] > HANDOFF_BOUND) begin
        $display("ERROR link %s waited %0d cycles, bound %0d", LINK_NAME[e], wait_max[e], HANDOFF_BOUND);
        errors++;
      end
      if (handoffs[e] == 0) begin
        $display("ERROR no handoff on link %s", LINK_NAME[e]);
        errors++;
      end
    end
    if (total == 0) begin
      $display("ERROR no handoff seen on any link");
      errors++;
    end
  endtask

  // BIST IN TRAFFIC
  // The start is driven at the falling edge, because the controllers run on gated clocks.
  // With +bist_offset the loader is held until the lane is empty, then starts one block at a set
  // cycle, and the BIST start comes that many cycles after it.
  bit fail_test;
  bit fail_test_done;

  initial begin
    int bist_cycle;
    int bist_offset;
    bit directed;
    bist_start = '0;
    fail_test = $test$plusargs("fail_test");
    if (!$value$plusargs("bist_cycle=%d", bist_cycle)) bist_cycle = 20000;
    directed = $value$plusargs("bist_offset=%d", bist_offset);
    wait (rst_n);
    if (fail_test) begin
      failed_runs(bist_cycle);
      fail_test_done = 1'b1;
    end else begin
      repeat (bist_cycle) @(negedge clk);
      if (directed) begin
        hold = 1'b1;
        wait (loader == L_IDLE && block > 0 && beats == beats_after[block - 1]);
        repeat (20) @(negedge clk);
        start_cycle = cycles + 5;
        while (cycles != start_cycle + bist_offset) @(negedge clk);
      end
      bist_start = 5'b11111;
      @(negedge clk);
      bist_start = '0;
      @(negedge clk);
      if (in_rotation) begin
        $display("ERROR lane still in rotation after a BIST start");
        errors++;
      end
      wait (bist_busy == '0);
      $display("BIST ended at cycle %0d: done %b fail %b", cycles, bist_done, bist_fail);
      if (bist_done != 5'b11111 || bist_fail != '0) begin
        errors++;
      end
      if (directed) begin
        $display("held block started at cycle %0d, BIST start at cycle %0d", started_cycle,
                 start_cycle + bist_offset);
        if (started_cycle != start_cycle) begin
          $display("ERROR the held block did not start at cycle %0d", start_cycle);
          errors++;
        end
        hold = 1'b0;
      end
    end
  end

  // FAILED BIST RUNS
  // With +fail_test each macro fails alone first, its port A BIST data forced to all ones, then
  // seg_mr and state together. The lane must stay out of the rotation until a rerun of each failed
  // macro has passed, and rst_n must bring it back after a failed run. No block may start while a
  // FAIL bit is set.
  int blocks_while_failed;

  always @(posedge clk) begin
    if (rst_n && blk_valid && blk_ready && bist_fail != '0) begin
      blocks_while_failed++;
    end
  end

  function automatic bit bist_en_any(input int macro);
    case (macro)
      0: return u_lane.u_seg_sp.bist_mode;
      1: return u_lane.u_seg_mr.bist_mode;
      2: return u_lane.u_seg_cu.bist_mode;
      3: return u_lane.u_state.bist_mode;
      default: return u_lane.u_bitplane.bist_mode;
    endcase
  endfunction

  task automatic bist_run(input logic [4:0] mask, input logic [4:0] fail_expected);
    @(negedge clk);
    bist_start = mask;
    @(negedge clk);
    bist_start = '0;
    wait ((bist_busy & mask) == '0);
    @(negedge clk);
    $display("BIST of %b ended at cycle %0d: done %b fail %b, in_rotation %b", mask, cycles, bist_done, bist_fail,
             in_rotation);
    if ((bist_done & mask) != mask || bist_fail != fail_expected) begin
      $display("ERROR BIST of %b: done %b fail %b, expected fail %b", mask, bist_done, bist_fail, fail_expected);
      errors++;
    end
  endtask

  task automatic stay_out(input int count, input string where);
    int seen;
    seen = 0;
    repeat (count) begin
      @(negedge clk);
      if (in_rotation) seen++;
    end
    if (seen != 0) begin
      $display("ERROR lane in rotation in %0d of %0d cycles %s", seen, count, where);
      errors++;
    end
  endtask

  // The bit-plane macro's output register also feeds readout, so it is forced only while the lane
  // holds no block.
  task automatic fault(input int macro, input bit on);
    case (macro)
      0: if (on) force u_lane.u_seg_sp.dout_a = '1; else release u_lane.u_seg_sp.dout_a;
      1: if (on) force u_lane.u_seg_mr.dout_a = '1; else release u_lane.u_seg_mr.dout_a;
      2: if (on) force u_lane.u_seg_cu.dout_a = '1; else release u_lane.u_seg_cu.dout_a;
      3: if (on) force u_lane.u_state.dout_a = '1; else release u_lane.u_state.dout_a;
      default: if (on) force u_lane.u_bitplane.dout = '1; else release u_lane.u_bitplane.dout;
    endcase
  endtask

  task automatic failed_runs(input int start);
    int begun;
    repeat (start) @(negedge clk);

    // Each macro alone fails and then passes
    for (int m = 0; m < 5; m++) begin
      bist_start = 5'(1 << m);
      @(negedge clk);
      bist_start = '0;
      while (!bist_en_any(m)) @(negedge clk);
      fault(m, 1'b1);
      wait ((bist_busy & 5'(1 << m)) == '0);
      @(negedge clk);
      if (bist_fail != 5'(1 << m)) begin
        $display("ERROR macro %0d alone: fail %b", m, bist_fail);
        errors++;
      end
      stay_out(300, $sformatf("after macro %0d alone failed", m));
      fault(m, 1'b0);
      bist_run(5'(1 << m), 5'b00000);
      if (!in_rotation) begin
        $display("ERROR lane not in rotation after macro %0d passed again", m);
        errors++;
      end
      repeat (500) @(negedge clk);
    end

    // seg_mr and state fail
    force u_lane.u_seg_mr.dout_a = '1;
    force u_lane.u_state.dout_a = '1;
    bist_run(5'b01010, 5'b01010);
    stay_out(2000, "after failed runs of seg_mr and state");

    // seg_mr passes a rerun, state still failed
    release u_lane.u_seg_mr.dout_a;
    bist_run(5'b00010, 5'b01000);
    stay_out(2000, "after seg_mr passed again, with state failed");

    // state passes a rerun: back at once, and blocks start again
    release u_lane.u_state.dout_a;
    bist_run(5'b01000, 5'b00000);
    if (!in_rotation) begin
      $display("ERROR lane not in rotation in the cycle after the last failed macro passed");
      errors++;
    end
    begun = block;
    repeat (3000) @(negedge clk);
    if (block == begun) begin
      $display("ERROR no block started after the lane came back");
      errors++;
    end

    // state fails again, and rst_n with the lane empty brings it back
    force u_lane.u_state.dout_a = '1;
    bist_run(5'b01000, 5'b01000);
    release u_lane.u_state.dout_a;
    wait (loader == L_IDLE && beats == beats_after[block - 1]);
    stay_out(200, "after state failed again");

    // The loader model has no reset, so a block that a faulty lane took must end before rst_n.
    wait (loader == L_IDLE);
    rst_n = 1'b0;
    for (int t = 0; t < 3; t++) begin
      position[t]    = '0;
      used[t]        = 0;
      ring_wr_ptr[t] = '0;
    end
    rotation = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!in_rotation || bist_fail != '0) begin
      $display("ERROR after rst_n: in_rotation %b fail %b", in_rotation, bist_fail);
      errors++;
    end
    begun = block;
    repeat (3000) @(negedge clk);
    if (block == begun) begin
      $display("ERROR no block started after rst_n");
      errors++;
    end
  endtask

  initial begin
    string path;
    errors         = 0;
    cycles         = 0;
    beats          = 0;
    symbols        = 0;
    symbols_total  = 0;
    word_count     = 0;
    expected_count = 0;
    first_cycle    = -1;
    last_cycle     = 0;
    waits_dropped  = 0;
    probe_cycles   = 0;
    for (int e = 0; e < LINKS; e++) begin
      link_words[e] = 0;
      link_wait[e]  = 0;
      wait_max[e]   = 0;
      handoffs[e]   = 0;
    end
    loader         = L_IDLE;
    block          = 0;
    blk_valid      = 1'b0;
    blk            = '0;
    sdesc_valid    = 1'b0;
    sdesc_type     = PASS_SP;
    sdesc_set      = 1'b0;
    sdesc_start    = '0;
    sdesc_len      = '0;
    ring_wr_en     = 1'b0;
    ring_wr_type   = PASS_SP;
    ring_wr_addr   = '0;
    ring_wr_data   = '0;
    beat_ready     = 1'b0;
    loader_active  = 1'b0;
    rotation       = 1'b1;
    hold           = 1'b0;
    start_cycle    = -1;
    started_cycle  = -1;
    for (int t = 0; t < 3; t++) begin
      position[t]    = '0;
      used[t]        = 0;
      ring_wr_ptr[t] = '0;
    end
    if (!$value$plusargs("cases=%s", path)) path = "lane_cases.txt";
    if (!$value$plusargs("load_rate=%d", load_rate)) load_rate = 100;
    if (!$value$plusargs("beat_rate=%d", beat_rate)) beat_rate = 100;
    if (!$value$plusargs("mr1_rate=%d", mr1_rate)) mr1_rate = 100;
    if (!$value$plusargs("drain_hold_min=%d", drain_hold_min)) drain_hold_min = 0;
    sp1_ends       = 0;
    sp1_held       = 0;
    sp1_waited     = 1'b0;
    load(path);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    // A failed sequence ends the run at once, since its lane may never drain.
    wait ((beats == expected_count && (fail_test_done || !fail_test)) || (fail_test_done && errors != 0)
          || cycles == TIMEOUT);
    repeat (20) @(posedge clk);

    if (beats != expected_count) begin
      $display("ERROR %0d of %0d beats after %0d cycles", beats, expected_count, cycles);
      errors++;
    end
    if (symbols != symbols_total) begin
      $display("ERROR %0d symbols counted, %0d coded", symbols, symbols_total);
      errors++;
    end
    $display("%0d blocks, %0d beats, %0d symbols in %0d cycles, %0d symbols per kcycle", blocks, beats, symbols,
             last_cycle - first_cycle, (symbols * 1000) / (last_cycle - first_cycle + 1));
    report_handoffs();
    report_drain();
    if (fail_test && !fail_test_done) begin
      $display("ERROR the failed BIST sequence did not finish");
      errors++;
    end
    if (blocks_while_failed != 0) begin
      $display("ERROR %0d blocks started with a BIST FAIL bit set", blocks_while_failed);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_lane");
    end else begin
      $display("FAIL tb_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
