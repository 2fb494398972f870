`timescale 1ps/1ps
module tb_loader;
  import gander_pkg::*;

  localparam int LANES = 2;

  int break_case;
  int errors;
  int checks;

  logic clk = 0;
  logic rst_n = 0;
  always #4348 clk = !clk;

  // DUT
  logic             cb_valid;
  logic             cb_ready;
  logic             cb_last;
  logic [31:0]      cb_data;
  logic [LANES-1:0] blk_valid;
  logic [LANES-1:0] blk_ready;
  block_t           blk [LANES];
  logic [LANES-1:0] sdesc_valid;
  logic [LANES-1:0] sdesc_ready;
  pass_e            sdesc_type [LANES];
  logic [LANES-1:0] sdesc_set;
  logic [8:0]       sdesc_start [LANES];
  logic [6:0]       sdesc_len [LANES];
  logic [LANES-1:0] ring_wr_en;
  pass_e            ring_wr_type [LANES];
  logic [7:0]       ring_wr_addr [LANES];
  logic [31:0]      ring_wr_data [LANES];
  logic [8:0]       ring_wr_ptr [LANES][3];
  logic [2:0]       ring_free_valid [LANES];
  logic [6:0]       ring_free_len [LANES][3];
  logic [LANES-1:0] in_rotation;
  logic [LANES-1:0] loader_active;
  logic             order_valid;
  logic             order_ready;
  logic [15:0]      order_data;

  loader #(.LANES(LANES)) u_dut (.*);

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  task automatic expect_equal(input string what, input int got, input int want);
    checks++;
    if (checks == break_case) want = want + 1;
    if (got != want) begin
      errors++;
      $display("FAIL %0d %s: got %0d (%h), expected %0d (%h) at %0t", checks, what, got, got, want, want, $time);
    end
  endtask

  // CODE-BLOCKS
  class Block;
    int id;
    int width;
    int height;
    int orient;
    int plane;
    int passes;
    int style;
    int lengths[$];
    logic [31:0] words[$];     // the stream as sent
    int last_index;            // word with cb_last
    bit to_lane;
    bit bad;
    int lane;                  // expected lane, -1 if not checked
    int given_lane;
    logic [31:0] segment[$];   // expected ring contents of all segments, in pass order

    function new(int id, int width, int height, int plane, int passes);
      this.id = id;
      this.width = width;
      this.height = height;
      this.orient = id % 4;
      this.plane = plane;
      this.passes = passes;
      this.style = 6'b001110 | ((id % 2) << 4);
      this.lane = -1;
      for (int i = 0; i < passes; i++) lengths.push_back(1 + (id * 7 + i * 13) % 9);
    endfunction

    function logic [31:0] header();
      return 32'(width) | 32'(height) << 6 | 32'(orient) << 12 | 32'(plane) << 14
           | 32'(passes) << 18 | 32'(style) << 24 | 32'(id % 4) << 30;
    endfunction

    // missing > 0 ends the block early, extra > 0 late; header and length faults are set beforehand.
    function void build(int missing, int extra, bit header_fault, bit length_fault);
      int segment_words;
      int length_words;
      words.delete();
      segment.delete();
      words.push_back(header());
      length_words = (passes + 3) / 4;
      for (int k = 0; k < length_words; k++) begin
        logic [31:0] word;
        word = 32'hA5C3_F1E7;               // unused bytes hold values above 80
        for (int j = 0; j < 4; j++) begin
          if (4 * k + j < passes) word[8*j +: 8] = 8'(lengths[4*k+j]);
        end
        words.push_back(word);
      end
      segment_words = 0;
      foreach (lengths[i]) segment_words += lengths[i];
      for (int w = 0; w < segment_words; w++) words.push_back({8'(id), 8'(w), 16'(w * 40503 + id)});
      for (int w = 0; w < segment_words; w++) segment.push_back(words[1 + length_words + w]);
      last_index = words.size() - 1 - missing;
      for (int w = 0; w < extra; w++) words.push_back(32'hDEAD_0000 | 32'(w));
      if (extra > 0) last_index = words.size() - 1;
      while (words.size() > last_index + 1) void'(words.pop_back());
      for (int w = last_index + 1 - (1 + length_words); w < segment_words; w++) begin
        if (w >= 0) segment[w] = 32'hFFFF_FFFF;
      end
      bad = header_fault || length_fault || missing > 0 || extra > 0;
      to_lane = !header_fault && !length_fault && last_index >= length_words;
      if (segment_words > 0 && missing > 0 && last_index == length_words) to_lane = 1;
    endfunction
  endclass

  Block blocks[$];
  Block lane_blocks[$];
  int   next_id = 0;

  function automatic Block add_block(int width, int height, int plane, int passes);
    Block b = new(next_id, width, height, plane, passes);
    next_id++;
    return b;
  endfunction

  // STREAM DRIVER
  logic [32:0] stream[$];
  int          gap_percent;
  int          accepted;
  int          stall_cycles;

  task automatic send(Block b);
    blocks.push_back(b);
    if (b.to_lane) lane_blocks.push_back(b);
    for (int i = 0; i < b.words.size(); i++) stream.push_back({i == b.last_index, b.words[i]});
  endtask

  always @(posedge clk) begin
    if (cb_valid && cb_ready) begin
      void'(stream.pop_front());
      accepted++;
    end
    if (cb_valid && !cb_ready && rst_n) stall_cycles++;
    #1;
    if (stream.size() > 0 && ($urandom_range(99) >= gap_percent || cb_valid && !cb_ready)) begin
      cb_valid = 1;
      {cb_last, cb_data} = stream[0];
    end else begin
      cb_valid = 0;
      cb_last = 0;
      cb_data = 'x;
    end
  end

  // LANE MODEL
  logic [31:0] ring [LANES][3][256];
  int          written [LANES][3];
  int          freed [LANES][3];
  int          desc_next [LANES][3];
  int          desc_count;
  int          blk_count;
  int          block_lane [$];
  int          ready_percent;
  bit          hold_frees;
  bit          order_hold;
  int          free_queue_lane [$];
  int          free_queue_type [$];
  int          free_queue_start [$];
  int          free_queue_len [$];
  Block        free_queue_block [$];
  int          free_queue_offset [$];
  int          order_count;

  function automatic int type_of_pass(int i);
    return (i % 3 == 0) ? 2 : (i % 3 == 1) ? 0 : 1;
  endfunction

  function automatic int plane_of_pass(int plane, int i);
    return plane - (i + 2) / 3;
  endfunction

  // The lane of each block is taken from the loader's choice, since the lanes accept their
  // descriptors in their own time.
  Block lane_queue [LANES][$];
  int   lane_blk_next [LANES];
  int   lane_desc_block [LANES];
  int   lane_desc_pass [LANES];
  int   lane_desc_offset [LANES];
  int   start_count;

  // Reference lane choice: the next lane in turn with room for each type, else the most free
  // words in total, lower index first, among the lanes in rotation. The loader registers the
  // rotation flags, so a lane can still be chosen in the cycle that it leaves the rotation.
  int model_last = LANES - 1;
  int picks_in_turn;
  int picks_skipping;
  int picks_by_total;
  int picks_leaving;
  logic [LANES-1:0] rotation_seen;
  bit rotation_random;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) rotation_seen <= '1;
    else rotation_seen <= in_rotation;
  end

  always @(posedge clk) begin
    if (rotation_random) begin
      #1;
      in_rotation = LANES'($urandom_range(2 ** LANES - 1));
    end
  end

  function automatic int model_free(int l, int t);
    int presented_write = ring_wr_en[l] && int'(ring_wr_type[l]) == t;
    int presented_credit = ring_free_valid[l][t] ? int'(ring_free_len[l][t]) : 0;
    return 256 - written[l][t] - presented_write + freed[l][t] - presented_credit;
  endfunction

  function automatic int model_pick(Block b);
    int sums[3] = '{0, 0, 0};
    int best = -1;
    int best_total = 0;
    foreach (b.lengths[p]) sums[type_of_pass(p)] += b.lengths[p];
    for (int step = 1; step <= LANES; step++) begin
      int l = (model_last + step) % LANES;
      if (rotation_seen[l] && model_free(l, 0) >= sums[0] && model_free(l, 1) >= sums[1]
          && model_free(l, 2) >= sums[2]) begin
        if (step == 1) picks_in_turn++;
        else picks_skipping++;
        return l;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      int total = model_free(l, 0) + model_free(l, 1) + model_free(l, 2);
      if (rotation_seen[l] && (best < 0 || total > best_total)) begin
        best = l;
        best_total = total;
      end
    end
    picks_by_total++;
    return best;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int t = 0; t < 3; t++) begin
          if (int'(u_dut.free_words[l][t]) != model_free(l, t))
            fail($sformatf("free words of lane %0d type %0d: %0d, expected %0d", l, t, u_dut.free_words[l][t], model_free(l, t)));
        end
      end
    end
    if (rst_n && u_dut.start_now) begin
      if (start_count >= lane_blocks.size()) begin
        fail("lane choice beyond the expected blocks");
      end else begin
        automatic Block b = lane_blocks[start_count];
        b.given_lane = int'(u_dut.pick_lane);
        expect_equal($sformatf("block %0d lane", b.id), b.given_lane, model_pick(b));
        model_last = b.given_lane;
        if (!in_rotation[b.given_lane]) picks_leaving++;
        if (b.lane >= 0) expect_equal($sformatf("block %0d lane", b.id), b.given_lane, b.lane);
        lane_queue[b.given_lane].push_back(b);
        block_lane.push_back(b.given_lane);
      end
      start_count++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        // blocks
        if (blk_valid[l] && blk_ready[l]) begin
          if (lane_blk_next[l] >= lane_queue[l].size()) begin
            fail("block descriptor without a lane choice");
          end else begin
            automatic Block b = lane_queue[l][lane_blk_next[l]];
            expect_equal($sformatf("block %0d width", b.id), int'(blk[l].width), b.width);
            expect_equal($sformatf("block %0d height", b.id), int'(blk[l].height), b.height);
            expect_equal($sformatf("block %0d orientation", b.id), int'(blk[l].orient), b.orient);
            expect_equal($sformatf("block %0d first plane", b.id), int'(blk[l].first_plane), b.plane);
            expect_equal($sformatf("block %0d passes", b.id), int'(blk[l].passes), b.passes);
          end
          lane_blk_next[l]++;
          blk_count++;
        end
        // segment descriptors
        if (sdesc_valid[l] && sdesc_ready[l]) begin
          while (lane_desc_block[l] < lane_queue[l].size()
                 && lane_desc_pass[l] == lane_queue[l][lane_desc_block[l]].passes) begin
            lane_desc_block[l]++;
            lane_desc_pass[l] = 0;
            lane_desc_offset[l] = 0;
          end
          if (lane_desc_block[l] >= lane_queue[l].size()) begin
            fail("segment descriptor without a block");
          end else begin
            automatic Block b = lane_queue[l][lane_desc_block[l]];
            automatic int p = lane_desc_pass[l];
            automatic int t = type_of_pass(p);
            expect_equal($sformatf("block %0d pass %0d type", b.id, p), int'(sdesc_type[l]), t);
            expect_equal($sformatf("block %0d pass %0d set", b.id, p), int'(sdesc_set[l]), plane_of_pass(b.plane, p) % 2);
            expect_equal($sformatf("block %0d pass %0d length", b.id, p), int'(sdesc_len[l]), b.lengths[p]);
            expect_equal($sformatf("block %0d pass %0d start", b.id, p), int'(sdesc_start[l]), desc_next[l][t] % 512);
            desc_next[l][t] += b.lengths[p];
            free_queue_lane.push_back(l);
            free_queue_type.push_back(t);
            free_queue_start.push_back(int'(sdesc_start[l]));
            free_queue_len.push_back(int'(sdesc_len[l]));
            free_queue_block.push_back(b);
            free_queue_offset.push_back(lane_desc_offset[l]);
            lane_desc_offset[l] += b.lengths[p];
            lane_desc_pass[l]++;
          end
        end
        // ring writes
        if (ring_wr_en[l]) begin
          automatic int t = int'(ring_wr_type[l]);
          expect_equal("ring write address", int'(ring_wr_addr[l]), written[l][t] % 256);
          if (written[l][t] - freed[l][t] >= 256) fail("ring write into space that is not free");
          ring[l][t][ring_wr_addr[l]] = ring_wr_data[l];
          written[l][t]++;
        end
      end
    end
  end

  // The written pointer counts every write presented so far.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int t = 0; t < 3; t++) begin
          if (int'(ring_wr_ptr[l][t]) != (written[l][t] + (ring_wr_en[l] && int'(ring_wr_type[l]) == t)) % 512)
            fail($sformatf("ring_wr_ptr lane %0d type %0d", l, t));
        end
      end
    end
  end

  // Segments are checked and freed in descriptor order, once written, one per cycle.
  int free_delay;
  always @(posedge clk) begin
    #2;
    ring_free_valid = '{default: '0};
    if (free_delay > 0) free_delay--;
    if (rst_n && !hold_frees && free_delay == 0 && free_queue_lane.size() > 0) begin
      automatic int l = free_queue_lane[0];
      automatic int t = free_queue_type[0];
      automatic int start = free_queue_start[0];
      automatic int len = free_queue_len[0];
      automatic Block b = free_queue_block[0];
      if (((written[l][t] - start) % 512 + 512) % 512 >= len && written[l][t] >= start - 512) begin
        for (int w = 0; w < len; w++) begin
          if (ring[l][t][(start + w) % 256] !== b.segment[free_queue_offset[0] + w]) begin
            fail($sformatf("block %0d ring word %0d is %h, expected %h", b.id, free_queue_offset[0] + w,
                           ring[l][t][(start + w) % 256], b.segment[free_queue_offset[0] + w]));
          end
        end
        checks++;
        ring_free_valid[l][t] = 1'b1;
        ring_free_len[l][t] = 7'(len);
        freed[l][t] += len;
        void'(free_queue_lane.pop_front());
        void'(free_queue_type.pop_front());
        void'(free_queue_start.pop_front());
        void'(free_queue_len.pop_front());
        void'(free_queue_block.pop_front());
        void'(free_queue_offset.pop_front());
        free_delay = $urandom_range(2);
      end
    end
  end

  always @(posedge clk) begin
    #3;
    for (int l = 0; l < LANES; l++) begin
      blk_ready[l] = $urandom_range(99) < ready_percent;
      sdesc_ready[l] = $urandom_range(99) < ready_percent;
    end
    order_ready = $urandom_range(99) < ready_percent && !order_hold;
  end

  // ORDER ENTRIES
  always @(posedge clk) begin
    if (rst_n && order_valid && order_ready) begin
      if (order_count >= blocks.size()) begin
        fail("order entry beyond the blocks sent");
      end else begin
        automatic Block b = blocks[order_count];
        expect_equal($sformatf("block %0d lane given", b.id), int'(order_data[15]), int'(b.to_lane));
        expect_equal($sformatf("block %0d bad", b.id), int'(order_data[12]), int'(b.bad));
        expect_equal($sformatf("block %0d height", b.id), int'(order_data[11:6]), b.height);
        expect_equal($sformatf("block %0d width", b.id), int'(order_data[5:0]), b.width);
        if (b.to_lane) begin
          expect_equal($sformatf("block %0d order lane", b.id), int'(order_data[14:13]), b.given_lane);
        end
      end
      order_count++;
    end
  end

  // loader_active from the block descriptor until the last write and descriptor
  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && (blk_valid[l] || sdesc_valid[l] || ring_wr_en[l]) && !loader_active[l])
        fail($sformatf("loader_active low on lane %0d with a transfer presented", l));
    end
  end

  task automatic drain(input int limit);
    int count = 0;
    while ((stream.size() > 0 || order_count < blocks.size() || (!hold_frees && free_queue_lane.size() > 0))
           && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) fail("time-out while draining");
    repeat (5) @(posedge clk);
  endtask

  // TESTS
  Block b;
  int   start_accepted;
  int   start_cycle;
  int   cycle;
  always @(posedge clk) cycle++;

  initial begin
    if (!$value$plusargs("break=%d", break_case)) break_case = -1;
    errors = 0;
    checks = 0;
    gap_percent = 0;
    ready_percent = 100;
    hold_frees = 0;
    in_rotation = '1;
    cb_valid = 0;
    cb_last = 0;
    ring_free_valid = '{default: '0};
    ring_free_len = '{default: '{default: '0}};
    blk_ready = '1;
    sdesc_ready = '1;
    order_ready = 1;
    repeat (3) @(posedge clk);
    expect_equal("cb_ready in reset", int'(cb_ready), 0);
    #1000;
    rst_n = 1;

    // Full rate: small good blocks alternate between the lanes, one word per cycle
    for (int i = 0; i < 30; i++) begin
      b = add_block(1 + i % 32, 1 + (i * 5) % 32, 2 + i % 13, 1 + (i % 3) * 3);
      b.build(0, 0, 0, 0);
      b.lane = i % 2;
      send(b);
    end
    stall_cycles = 0;
    drain(5000);
    expect_equal("stalls at full rate", stall_cycles, 0);

    // Each bad class, each followed by a good block, with random pauses and back-pressure
    gap_percent = 20;
    ready_percent = 70;
    for (int c = 0; c < 20; c++) begin
      b = add_block(8, 8, 5, 7);
      case (c)
        0:  begin b.style |= 6'b000001; b.build(0, 0, 1, 0); end    // BYPASS
        1:  begin b.style &= 6'b111101; b.build(0, 0, 1, 0); end    // RESET clear
        2:  begin b.style &= 6'b111011; b.build(0, 0, 1, 0); end    // TERMALL clear
        3:  begin b.style &= 6'b110111; b.build(0, 0, 1, 0); end    // VCAUSAL clear
        4:  begin b.style |= 6'b100000; b.build(0, 0, 1, 0); end    // SEGSYM
        5:  begin b.width = 0; b.build(0, 0, 1, 0); end
        6:  begin b.width = 33; b.build(0, 0, 1, 0); end
        7:  begin b.height = 0; b.build(0, 0, 1, 0); end
        8:  begin b.height = 63; b.build(0, 0, 1, 0); end
        9:  begin b.plane = 15; b.build(0, 0, 1, 0); end
        10: begin b.plane = 2; b.passes = 8; b.lengths = '{1, 2, 3, 4, 5, 6, 7, 8}; b.build(0, 0, 1, 0); end
        11: begin b.lengths[1] = 81; b.build(0, 0, 0, 1); end
        12: begin b.lengths[6] = 255; b.build(0, 0, 0, 1); end
        13: begin b.build(5, 0, 0, 0); end                           // early in the segments
        14: begin b.build(b.words.size(), 0, 0, 0); b.build(30, 0, 0, 0); end
        15: begin b.build(0, 1, 0, 0); end                           // late by one word
        16: begin b.build(0, 6, 0, 0); end                           // late by six words
        17: begin b.passes = 0; b.lengths.delete(); b.build(0, 3, 0, 0); end
        18: begin b.lengths = '{0, 3, 0, 0, 2, 0, 0}; b.build(0, 0, 0, 0); end
        default: begin b.lengths = '{2, 0, 1, 0, 0, 0, 0}; b.build(1, 0, 0, 0); end
      endcase
      send(b);
      b = add_block(4, 4, 3, 5);
      b.build(0, 0, 0, 0);
      send(b);
    end
    // cb_last on the header of a block that has passes, and on a length word before the last
    b = add_block(4, 4, 14, 9);
    b.build(0, 0, 0, 0);
    b.last_index = 0;
    while (b.words.size() > 1) void'(b.words.pop_back());
    b.bad = 1;
    b.to_lane = 0;
    send(b);
    b = add_block(4, 4, 14, 9);
    b.build(0, 0, 0, 0);
    b.last_index = 1;
    while (b.words.size() > 2) void'(b.words.pop_back());
    b.bad = 1;
    b.to_lane = 0;
    send(b);
    // cb_last on the last length word: padded if segments were declared, good if none
    b = add_block(4, 4, 14, 5);
    b.build(0, 0, 0, 0);
    b.build(b.words.size() - 3, 0, 0, 0);
    send(b);
    b = add_block(4, 4, 14, 5);
    b.lengths = '{0, 0, 0, 0, 0};
    b.build(0, 0, 0, 0);
    send(b);
    b = add_block(1, 1, 0, 0);
    b.build(0, 0, 0, 0);
    send(b);
    b = add_block(32, 32, 14, 43);
    for (int i = 0; i < 43; i++) b.lengths[i] = (i % 5 == 0) ? 80 : i;
    b.build(0, 0, 0, 0);
    send(b);
    b = add_block(5, 9, 1, 3);
    b.lengths[1] = 80;
    b.build(0, 0, 0, 0);
    b.words[1][31:24] = 8'hFF;                                       // unused byte above 80
    send(b);
    drain(20000);

    // Lane choice with frees held for long stretches, so that rings fill and every rule is used
    gap_percent = 0;
    ready_percent = 100;
    hold_frees = 1;
    // one lane's CU ring nearly full: the next block that it cannot hold skips to the other lane
    b = add_block(4, 4, 4, 7);
    b.lengths = '{80, 0, 0, 80, 0, 0, 40};
    b.build(0, 0, 0, 0);
    send(b);
    b = add_block(4, 4, 4, 1);
    b.lengths = '{20};
    b.build(0, 0, 0, 0);
    send(b);
    b = add_block(4, 4, 4, 4);
    b.lengths = '{60, 0, 0, 40};
    b.build(0, 0, 0, 0);
    send(b);
    drain(2000);
    // a block without passes waits with its verdict while the next block's lengths are summed
    hold_frees = 0;
    drain(2000);
    hold_frees = 1;
    b = add_block(4, 4, 4, 7);
    b.lengths = '{80, 0, 0, 80, 0, 0, 76};
    b.build(0, 0, 0, 0);
    send(b);
    b = add_block(4, 4, 4, 1);
    b.lengths = '{1};
    b.build(0, 0, 0, 0);
    send(b);
    drain(2000);
    order_hold = 1;
    b = add_block(0, 2, 3, 0);
    b.build(0, 0, 1, 0);
    send(b);
    b = add_block(2, 2, 3, 0);
    b.build(0, 0, 0, 0);
    send(b);
    b = add_block(4, 4, 4, 4);
    b.lengths = '{60, 0, 0, 40};
    b.build(0, 0, 0, 0);
    send(b);
    repeat (40) @(posedge clk);
    order_hold = 0;
    drain(2000);
    for (int i = 0; i < 60; i++) begin
      int plane = 4 + $urandom_range(10);
      b = add_block(4, 4, plane, 1 + $urandom_range(3 * plane));
      foreach (b.lengths[p]) b.lengths[p] = ($urandom_range(3) == 0) ? 60 + $urandom_range(20) : $urandom_range(8);
      b.build(0, 0, 0, 0);
      send(b);
    end
    while (stream.size() > 0) begin
      int stalled = 0;
      while (stream.size() > 0 && stalled < 100) begin
        @(posedge clk);
        stalled = (cb_valid && !cb_ready) ? stalled + 1 : 0;
      end
      hold_frees = 0;
      repeat (40 + $urandom_range(200)) @(posedge clk);
      hold_frees = 1;
    end
    hold_frees = 0;
    drain(20000);
    $display("lane choices: %0d in turn, %0d skipping a lane, %0d by free words", picks_in_turn,
             picks_skipping, picks_by_total);
    if (picks_in_turn == 0 || picks_skipping == 0 || picks_by_total == 0) fail("a lane choice rule was not used");
    #1;

    // Rotation: lane 0 out, then both out (cb_ready stays low), then lane 1 back
    in_rotation = 2'b10;
    for (int i = 0; i < 3; i++) begin
      b = add_block(2, 2, 2, 3);
      b.build(0, 0, 0, 0);
      b.lane = 1;
      send(b);
    end
    drain(2000);
    #1;
    in_rotation = 2'b00;
    for (int i = 0; i < 3; i++) begin
      b = add_block(2, 2, 2, 3);
      b.build(0, 0, 0, 0);
      b.lane = 1;
      send(b);
    end
    start_accepted = accepted;
    repeat (200) @(posedge clk);
    expect_equal("blocks given with no lane in rotation", blk_count, lane_blocks.size() - 3);
    expect_equal("cb_ready with no lane in rotation", int'(cb_ready), 0);
    if (accepted - start_accepted > 8) fail("words taken with no lane in rotation");
    in_rotation = 2'b10;
    drain(2000);
    #1;
    in_rotation = 2'b11;

    // Rotation flags change at random in every cycle while blocks start
    gap_percent = 0;
    ready_percent = 100;
    rotation_random = 1;
    for (int i = 0; i < 80; i++) begin
      b = add_block(1 + i % 9, 1 + i % 5, 2 + i % 3, 1 + i % 7);
      b.build(0, 0, 0, 0);
      send(b);
    end
    drain(20000);
    rotation_random = 0;
    #1;
    in_rotation = 2'b11;
    $display("blocks given to a lane in the cycle that it left the rotation: %0d", picks_leaving);
    if (picks_leaving == 0) fail("no block went to a lane in the cycle that it left the rotation");

    // Random mix at random pauses, with random frees
    gap_percent = 30;
    ready_percent = 60;
    for (int i = 0; i < 200; i++) begin
      int kind = $urandom_range(9);
      int plane = $urandom_range(14);
      b = add_block(1 + $urandom_range(31), 1 + $urandom_range(31), plane, $urandom_range(3 * plane + 1));
      foreach (b.lengths[p]) b.lengths[p] = $urandom_range(40);
      if (kind == 0) b.build($urandom_range(b.words.size() + 10), 0, 0, 0);
      else if (kind == 1) b.build(0, 1 + $urandom_range(5), 0, 0);
      else if (kind == 2) begin b.width = 33 + $urandom_range(30); b.build(0, 0, 1, 0); end
      else b.build(0, 0, 0, 0);
      if (b.last_index < 0) begin
        b.build(0, 0, 0, 0);
      end
      send(b);
    end
    drain(200000);

    expect_equal("order entries", order_count, blocks.size());
    expect_equal("blocks given to lanes", blk_count, lane_blocks.size());
    if (errors != 0) $fatal(1, "tb_loader: %0d checks failed", errors);
    $display("tb_loader PASS: %0d checks, %0d blocks", checks, blocks.size());
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "tb_loader: time-out");
  end

endmodule
