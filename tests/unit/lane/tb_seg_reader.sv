`timescale 1ns/1ps
// Segment reader on a ring SRAM with random loader, engine and stall traffic.
module tb_seg_reader;

  localparam int SEGMENTS = 600;
  localparam int TIMEOUT  = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = !clk;

  // DUT SIGNALS
  logic             desc_valid;
  logic             desc_ready;
  logic             desc_set;
  logic [8:0]       desc_start;
  logic [6:0]       desc_len;
  logic [8:0]       written_ptr;
  logic             free_valid;
  logic [6:0]       free_len;
  logic [1:0]       seg_valid;
  logic [1:0]       seg_ready;
  logic [1:0][31:0] seg_word;
  logic [1:0]       seg_end;
  logic             read_en;
  logic [7:0]       read_addr;
  logic [31:0]      read_data;
  logic             idle;
  logic             write_en;
  logic [7:0]       write_addr;
  logic [31:0]      write_data;
  logic [31:0]      dout_a;
  logic [31:0]      dout_b;

  seg_reader u_dut (
    .clk (clk), .rst_n (rst_n),
    .desc_valid (desc_valid), .desc_ready (desc_ready), .desc_set (desc_set),
    .desc_start (desc_start), .desc_len (desc_len),
    .written_ptr (written_ptr), .free_valid (free_valid), .free_len (free_len),
    .seg_valid (seg_valid), .seg_ready (seg_ready), .seg_word (seg_word), .seg_end (seg_end),
    .read_en (read_en), .read_addr (read_addr), .read_data (read_data), .idle (idle)
  );

  sram_seg u_ring (
    .clk (clk), .rst_n (rst_n),
    .write_en (write_en), .write_addr (write_addr), .write_data (write_data),
    .read_en (read_en), .read_addr (read_addr), .read_data (read_data),
    .bist_en (1'b0), .bist_men_a (1'b0), .bist_wen_a (1'b0), .bist_ren_a (1'b0),
    .bist_men_b (1'b0), .bist_addr (8'd0),
    .bist_data_even (1'b0), .bist_data_odd (1'b0), .bist_mask_even (1'b0), .bist_mask_odd (1'b0),
    .bist_dout_a (dout_a), .bist_dout_b (dout_b)
  );

  // SEGMENT LIST
  int          seg_len [SEGMENTS];
  int          seg_set [SEGMENTS];
  logic [8:0]  seg_start [SEGMENTS];
  int          set_list [2][$];                  // segment numbers of each set in stream order

  function automatic logic [31:0] word_of(int segment, int index);
    return {segment[15:0], index[7:0], 8'h5A};
  endfunction

  // TRAFFIC KNOBS
  int desc_rate;                                 // percent of cycles, per process
  int write_rate;
  int read_rate;

  // LOADER
  int          desc_next;
  int          write_segment;
  int          write_index;
  logic [8:0]  write_position;
  int          used;                             // ring words written and not yet freed
  int          freed_segments;

  // ENGINES
  int          engine_slot [2];                  // index into set_list
  int          engine_taken [2];
  int          engine_target [2];
  int          end_next;                         // oldest segment not yet ended
  bit          ended [SEGMENTS];
  int          ended_count;
  int          early_end;                        // percent of ends allowed one segment early
  int          unfreed [2];                      // ended segments of a set not yet reported free
  int          errors;
  int          reads;
  int          cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;

      // descriptors
      if (desc_valid && desc_ready) begin
        desc_next = desc_next + 1;
      end
      if (desc_next < SEGMENTS && ($urandom_range(99) < desc_rate || (desc_valid && !desc_ready))) begin
        desc_valid <= 1'b1;
        desc_set   <= seg_set[desc_next][0];
        desc_start <= seg_start[desc_next];
        desc_len   <= 7'(seg_len[desc_next]);
      end else begin
        desc_valid <= 1'b0;
      end

      // ring writes, the pointer moves once the word is in the SRAM
      if (write_en) begin
        written_ptr <= written_ptr + 1'b1;
      end
      while (write_segment < SEGMENTS && write_index == seg_len[write_segment]) begin
        write_segment = write_segment + 1;
        write_index   = 0;
      end
      if (write_segment < SEGMENTS && used < 256 && $urandom_range(99) < write_rate) begin
        write_en       <= 1'b1;
        write_addr     <= write_position[7:0];
        write_data     <= word_of(write_segment, write_index);
        write_position  = write_position + 1'b1;
        write_index     = write_index + 1;
        used            = used + 1;
      end else begin
        write_en <= 1'b0;
      end

      // frees come in ring order with the segment length
      if (free_valid) begin
        if (freed_segments >= SEGMENTS || int'(free_len) != seg_len[freed_segments]) begin
          $display("ERROR free %0d: length %0d", freed_segments, free_len);
          errors = errors + 1;
        end else begin
          used = used - seg_len[freed_segments];
          unfreed[seg_set[freed_segments]] = unfreed[seg_set[freed_segments]] - 1;
        end
        freed_segments = freed_segments + 1;
      end

      // engines
      for (int s = 0; s < 2; s++) begin
        int segment;
        seg_end[s] <= 1'b0;
        seg_ready[s] <= 1'b0;
        if (seg_end[s]) begin
          continue;
        end
        if (engine_slot[s] >= set_list[s].size()) begin
          continue;
        end
        segment = set_list[s][engine_slot[s]];
        if (seg_valid[s] && seg_ready[s]) begin
          logic [31:0] expected;
          expected = (engine_taken[s] < seg_len[segment]) ? word_of(segment, engine_taken[s]) : 32'hFFFF_FFFF;
          if (seg_word[s] !== expected) begin
            $display("ERROR set %0d segment %0d word %0d: %h, expected %h", s, segment, engine_taken[s], seg_word[s], expected);
            errors = errors + 1;
          end
          engine_taken[s] = engine_taken[s] + 1;
          reads = reads + 1;
        end
        // Ends come in ring order, except that a set may end one segment ahead of the other set's
        // oldest, as the first CU pass of a code-block can. An engine ends its next segment only
        // after its last one was freed, which a whole pass in between guarantees in the lane.
        if (engine_taken[s] >= engine_target[s]) begin
          if (unfreed[s] != 0) begin
          end else if (segment == end_next
              || (segment == end_next + 1 && seg_set[end_next] != s && $urandom_range(99) < early_end)) begin
            seg_end[s]        <= 1'b1;
            ended[segment]     = 1'b1;
            unfreed[s]         = unfreed[s] + 1;
            ended_count        = ended_count + 1;
            while (end_next < SEGMENTS && ended[end_next]) begin
              end_next = end_next + 1;
            end
            engine_slot[s]     = engine_slot[s] + 1;
            engine_taken[s]    = 0;
            engine_target[s]   = -1;
          end
        end else begin
          seg_ready[s] <= ($urandom_range(99) < read_rate);
        end
        if (engine_target[s] < 0 && engine_slot[s] < set_list[s].size()) begin
          int next;
          next = set_list[s][engine_slot[s]];
          // an engine takes at least one word, and may stop early or read padding past the end
          engine_target[s] = $urandom_range(seg_len[next] + 4, 1);
        end
      end
    end
  end

  initial begin
    logic [8:0] position;
    int choice;
    errors         = 0;
    reads          = 0;
    cycles         = 0;
    desc_next      = 0;
    write_segment  = 0;
    write_index    = 0;
    write_position = '0;
    used           = 0;
    freed_segments = 0;
    end_next       = 0;
    ended_count    = 0;
    desc_valid     = 1'b0;
    desc_set       = 1'b0;
    desc_start     = '0;
    desc_len       = '0;
    written_ptr    = '0;
    seg_ready      = '0;
    seg_end        = '0;
    write_en       = 1'b0;
    write_addr     = '0;
    write_data     = '0;
    if (!$value$plusargs("desc_rate=%d", desc_rate)) desc_rate = 30;
    if (!$value$plusargs("write_rate=%d", write_rate)) write_rate = 70;
    if (!$value$plusargs("read_rate=%d", read_rate)) read_rate = 60;
    if (!$value$plusargs("early_end=%d", early_end)) early_end = 50;

    position = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      ended[k] = 1'b0;
      choice = $urandom_range(99);
      if (choice < 20) begin
        seg_len[k] = $urandom_range(3);
      end else if (choice < 75) begin
        seg_len[k] = $urandom_range(40, 4);
      end else if (choice < 93) begin
        seg_len[k] = $urandom_range(79, 41);
      end else begin
        seg_len[k] = 80;
      end
      seg_set[k]   = $urandom_range(1);
      seg_start[k] = position;
      position     = position + 9'(seg_len[k]);
      set_list[seg_set[k]].push_back(k);
    end
    for (int s = 0; s < 2; s++) begin
      unfreed[s]       = 0;
      engine_slot[s]   = 0;
      engine_taken[s]  = 0;
      engine_target[s] = (set_list[s].size() > 0) ? $urandom_range(seg_len[set_list[s][0]] + 4, 1) : 0;
    end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (freed_segments == SEGMENTS || cycles == TIMEOUT);
    repeat (5) @(posedge clk);

    if (freed_segments != SEGMENTS || ended_count != SEGMENTS) begin
      $display("ERROR stopped after %0d cycles: %0d segments ended, %0d freed", cycles, end_next, freed_segments);
      errors = errors + 1;
    end
    if (!idle) begin
      $display("ERROR reader not idle at the end");
      errors = errors + 1;
    end
    $display("%0d segments, %0d words read, %0d cycles", SEGMENTS, reads, cycles);
    if (errors == 0) begin
      $display("PASS tb_seg_reader");
    end else begin
      $display("FAIL tb_seg_reader: %0d errors", errors);
    end
    $finish;
  end

endmodule
