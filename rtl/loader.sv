// Code-block loader: checks each code-block, picks a lane and writes its segments into the rings.
module loader
  import gander_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  // code-block stream
  input  logic             cb_valid,
  output logic             cb_ready,
  input  logic             cb_last,
  input  logic [31:0]      cb_data,
  // descriptors, one register set per lane
  output logic [LANES-1:0] blk_valid,
  input  logic [LANES-1:0] blk_ready,
  output block_t           blk [LANES],
  output logic [LANES-1:0] sdesc_valid,
  input  logic [LANES-1:0] sdesc_ready,
  output pass_e            sdesc_type [LANES],
  output logic [LANES-1:0] sdesc_set,
  output logic [8:0]       sdesc_start [LANES],
  output logic [6:0]       sdesc_len [LANES],
  // ring writes and freed segments
  output logic [LANES-1:0] ring_wr_en,
  output pass_e            ring_wr_type [LANES],
  output logic [7:0]       ring_wr_addr [LANES],
  output logic [31:0]      ring_wr_data [LANES],
  output logic [8:0]       ring_wr_ptr [LANES][3],
  input  logic [2:0]       ring_free_valid [LANES],
  input  logic [6:0]       ring_free_len [LANES][3],
  input  logic [LANES-1:0] in_rotation,
  output logic [LANES-1:0] loader_active,
  // order FIFO entry: {lane given, lane, bad, height, width}
  output logic             order_valid,
  input  logic             order_ready,
  output logic [15:0]      order_data
);

  localparam int          LANE_BITS    = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int          LENGTH_SLOTS = 44;          // 11 length words, N is at most 43
  localparam logic [31:0] PAD_WORD     = 32'hFFFF_FFFF;
  localparam logic [8:0]  RING_WORDS   = 9'd256;
  localparam int          SEGMENT_QUEUE = segment_queue(LANES);
  localparam int          SEGMENT_BITS  = $clog2(SEGMENT_QUEUE + 1);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_LENGTHS,
    PARSE_SEGMENTS,
    PARSE_DROP
  } parse_state_e;

  typedef enum logic [1:0] {
    OP_START,
    OP_WORD,
    OP_EMPTY,
    OP_END
  } op_kind_e;

  // INPUT BUFFER
  // Two entries, so that cb_ready comes from a flop and the stream still moves one word per cycle.
  logic [32:0] buffer [2];
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_push;
  logic        buffer_pop;
  logic        head_valid;
  logic        head_last;
  logic [31:0] head;
  logic        ready_out;

  assign buffer_push       = cb_valid && ready_out;
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);
  assign head_valid        = (buffer_count != 2'd0);
  assign head              = buffer[0][31:0];
  assign head_last         = buffer[0][32];
  assign cb_ready          = ready_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer[0]    <= '0;
      buffer[1]    <= '0;
      buffer_count <= 2'd0;
      ready_out    <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      ready_out    <= (buffer_count_next != 2'd2);
      if (buffer_pop && buffer_count == 2'd2) begin
        buffer[0] <= buffer[1];
      end else if (buffer_push && (buffer_count == 2'd0 || buffer_pop)) begin
        buffer[0] <= {cb_last, cb_data};
      end
      if (buffer_push && buffer_count_next == 2'd2) begin
        buffer[1] <= {cb_last, cb_data};
      end
    end
  end

  // PARSER STATE
  parse_state_e parse_state;
  logic [23:0]  fields;            // header bits 23:0 of the current code-block
  logic [5:0]   lengths_left;
  logic [3:0]   length_word;
  logic [1:0]   length_phase;      // length_word mod 3
  logic [10:0]  type_words [3];    // declared words per pass type
  logic [11:0]  words_left;
  logic [6:0]   lengths [LENGTH_SLOTS];
  logic [5:0]   passes_left;
  pass_e        pass_type;
  logic [3:0]   pass_plane;
  logic         segment_open;
  logic [6:0]   segment_left;
  logic         padding;
  logic         last_seen;
  logic         drop_lane;

  // DISPATCH OPERATIONS
  typedef struct packed {
    op_kind_e    kind;
    pass_e       pass_type;
    logic        set;
    logic        first;            // first word of its segment
    logic [6:0]  length;           // segment length
    logic [31:0] data;             // segment word, or header bits 23:0 for start and end
    logic        closing;          // last declared item of the code-block
    logic        verdict;          // the verdict goes to the order FIFO with this item
    logic        bad;
    logic        given;            // the code-block was given to a lane
  } op_t;

  op_t          op_queue [2];
  op_t          op_new;
  op_t          op_head;
  logic [1:0]   op_count;
  logic [1:0]   op_count_next;
  logic         op_push;
  logic         op_pop;
  logic         op_space;
  logic         op_valid;
  op_kind_e     op_kind;
  pass_e        op_type;
  logic         op_set;
  logic         op_first;
  logic [6:0]   op_length;
  logic [31:0]  op_data;
  logic         op_closing;
  logic         op_verdict;
  logic         op_bad;
  logic         op_given;
  logic         exec_ok;

  // HEADER CHECKS
  logic [5:0] head_width;
  logic [5:0] head_height;
  logic [3:0] head_plane;
  logic [5:0] head_passes;
  logic [5:0] max_passes;
  logic       style_ok;
  logic       header_ok;

  assign head_width  = head[5:0];
  assign head_height = head[11:6];
  assign head_plane  = head[17:14];
  assign head_passes = head[23:18];
  assign max_passes  = {1'b0, head_plane, 1'b0} + {2'b0, head_plane} + 6'd1;
  assign style_ok    = !head[24] && head[25] && head[26] && head[27] && !head[29];
  assign header_ok   = style_ok
                    && head_width != 6'd0 && head_width <= 6'd32
                    && head_height != 6'd0 && head_height <= 6'd32
                    && head_plane <= 4'd14
                    && head_passes <= max_passes;

  // LENGTH WORDS
  // Pass i has type i mod 3 (0 CU, 1 SP, 2 MR), so bytes 0 and 3 of a word share a type.
  logic [3:0]  byte_valid;
  logic [3:0]  byte_too_long;
  logic        length_fault;
  logic        last_length_word;
  pass_e       byte_type [4];
  logic [10:0] type_words_next [3];
  logic [11:0] words_declared;

  always_comb begin
    words_declared = words_left;
    for (int t = 0; t < 3; t++) begin
      type_words_next[t] = type_words[t];
    end
    for (int j = 0; j < 4; j++) begin
      byte_valid[j]    = (lengths_left > 6'(j));
      byte_too_long[j] = (head[8*j +: 8] > 8'd80);
      byte_type[j]     = type_of_pass(2'((32'(length_phase) + j) % 3));
      if (byte_valid[j]) begin
        type_words_next[byte_type[j]] = type_words_next[byte_type[j]] + 11'(head[8*j +: 7]);
        words_declared                = words_declared + 12'(head[8*j +: 7]);
      end
    end
  end

  assign length_fault     = |(byte_valid & byte_too_long);
  assign last_length_word = (lengths_left <= 6'd4);

  // SEGMENT WORDS
  logic        empty_pass;
  logic [6:0]  segment_left_next;
  logic        segment_done;
  logic        block_done;
  logic [11:0] words_left_next;
  logic        early_last;
  logic        timely_last;

  assign empty_pass        = !segment_open && lengths[0] == 7'd0;
  assign segment_left_next = (segment_open ? segment_left : lengths[0]) - 7'd1;
  assign segment_done      = empty_pass || segment_left_next == 7'd0;
  assign block_done        = segment_done && passes_left == 6'd1;
  assign words_left_next   = words_left - 12'(!empty_pass);
  assign early_last        = !padding && !empty_pass && head_last && words_left_next != 12'd0;
  assign timely_last       = !padding && !empty_pass && head_last && words_left_next == 12'd0;

  // PARSER STEP
  logic        parse_step;
  logic        emit;
  op_kind_e    emit_kind;
  logic        emit_closing;
  logic        emit_verdict;
  logic        emit_bad;
  logic        emit_given;
  logic [31:0] emit_data;

  always_comb begin
    parse_step   = 1'b0;
    buffer_pop   = 1'b0;
    emit         = 1'b0;
    emit_kind    = OP_END;
    emit_closing = 1'b0;
    emit_verdict = 1'b0;
    emit_bad     = 1'b0;
    emit_given   = 1'b0;
    emit_data    = {8'd0, fields};
    case (parse_state)
      PARSE_HEADER: begin
        parse_step = head_valid && op_space;
        emit_data  = {8'd0, head[23:0]};
        if (!header_ok || head_passes != 6'd0) begin
          emit         = head_last;
          emit_verdict = 1'b1;
          emit_bad     = 1'b1;
        end else begin
          emit         = 1'b1;
          emit_kind    = OP_START;
          emit_closing = 1'b1;
          emit_verdict = head_last;
          emit_given   = 1'b1;
        end
      end

      PARSE_LENGTHS: begin
        if (length_fault || !last_length_word) begin
          emit         = head_last;
          emit_verdict = 1'b1;
          emit_bad     = 1'b1;
        end else begin
          emit       = 1'b1;
          emit_kind  = OP_START;
          emit_given = 1'b1;
        end
        parse_step = head_valid && (op_space || !emit);
      end

      PARSE_SEGMENTS: begin
        parse_step   = op_space && (empty_pass || padding || head_valid);
        emit         = 1'b1;
        emit_kind    = OP_WORD;
        emit_closing = block_done;
        emit_verdict = block_done && (padding || last_seen || timely_last);
        emit_bad     = padding;
        emit_given   = 1'b1;
        emit_data    = padding ? PAD_WORD : head;
        if (empty_pass) begin
          emit_kind = OP_EMPTY;
        end
      end

      default: begin
        emit         = head_last;
        emit_verdict = 1'b1;
        emit_bad     = 1'b1;
        emit_given   = drop_lane;
        parse_step   = head_valid && (op_space || !emit);
      end
    endcase
    if (parse_state != PARSE_SEGMENTS || (!empty_pass && !padding)) begin
      buffer_pop = parse_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state  <= PARSE_HEADER;
      fields       <= '0;
      lengths_left <= '0;
      length_word  <= '0;
      length_phase <= '0;
      words_left   <= '0;
      passes_left  <= '0;
      pass_type    <= PASS_CU;
      pass_plane   <= '0;
      segment_open <= 1'b0;
      segment_left <= '0;
      padding      <= 1'b0;
      last_seen    <= 1'b0;
      drop_lane    <= 1'b0;
      for (int t = 0; t < 3; t++) begin
        type_words[t] <= '0;
      end
      for (int i = 0; i < LENGTH_SLOTS; i++) begin
        lengths[i] <= '0;
      end
    end else if (parse_step) begin
      case (parse_state)
        PARSE_HEADER: begin
          fields       <= head[23:0];
          lengths_left <= head_passes;
          length_word  <= '0;
          length_phase <= '0;
          words_left   <= '0;
          drop_lane    <= header_ok;
          for (int t = 0; t < 3; t++) begin
            type_words[t] <= '0;
          end
          if (!head_last && (!header_ok || head_passes == 6'd0)) begin
            parse_state <= PARSE_DROP;
          end else if (!head_last) begin
            parse_state <= PARSE_LENGTHS;
          end
        end

        PARSE_LENGTHS: begin
          lengths_left <= lengths_left - 6'd4;
          length_word  <= length_word + 4'd1;
          length_phase <= (length_phase == 2'd2) ? 2'd0 : length_phase + 2'd1;
          for (int t = 0; t < 3; t++) begin
            type_words[t] <= type_words_next[t];
          end
          words_left   <= words_declared;
          drop_lane    <= 1'b0;
          for (int i = 0; i < LENGTH_SLOTS; i++) begin
            if (length_word == 4'(i / 4)) begin
              lengths[i] <= head[8*(i%4) +: 7];
            end
          end
          if (length_fault || !last_length_word) begin
            if (head_last) begin
              parse_state <= PARSE_HEADER;
            end else if (length_fault) begin
              parse_state <= PARSE_DROP;
            end
          end else begin
            parse_state  <= PARSE_SEGMENTS;
            passes_left  <= fields[23:18];
            pass_type    <= PASS_CU;
            pass_plane   <= fields[17:14];
            segment_open <= 1'b0;
            padding      <= head_last && words_declared != 12'd0;
            last_seen    <= head_last && words_declared == 12'd0;
          end
        end

        PARSE_SEGMENTS: begin
          words_left <= words_left_next;
          if (early_last) begin
            padding <= 1'b1;
          end
          if (timely_last) begin
            last_seen <= 1'b1;
          end
          if (segment_done) begin
            passes_left  <= passes_left - 6'd1;
            segment_open <= 1'b0;
            for (int i = 0; i < LENGTH_SLOTS - 1; i++) begin
              lengths[i] <= lengths[i+1];
            end
            lengths[LENGTH_SLOTS-1] <= '0;
            case (pass_type)
              PASS_CU: begin
                pass_type  <= PASS_SP;
                pass_plane <= pass_plane - 4'd1;
              end
              PASS_SP: pass_type <= PASS_MR;
              default: pass_type <= PASS_CU;
            endcase
          end else begin
            segment_open <= 1'b1;
            segment_left <= segment_left_next;
          end
          if (block_done) begin
            drop_lane <= 1'b1;
            if (padding || last_seen || timely_last) begin
              parse_state <= PARSE_HEADER;
            end else begin
              parse_state <= PARSE_DROP;
            end
          end
        end

        default: begin
          if (head_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // Two entries, so that op_space comes from a flop and the parser never waits on the lanes
  // in the same cycle.
  assign op_push       = parse_step && emit;
  assign op_pop        = op_valid && exec_ok;
  assign op_count_next = op_count + 2'(op_push) - 2'(op_pop);
  assign op_valid      = (op_count != 2'd0);

  always_comb begin
    op_new.kind      = emit_kind;
    op_new.pass_type = pass_type;
    op_new.set       = pass_plane[0];
    op_new.first     = !segment_open;
    op_new.length    = lengths[0];
    op_new.data      = emit_data;
    op_new.closing   = emit_closing;
    op_new.verdict   = emit_verdict;
    op_new.bad       = emit_bad;
    op_new.given     = emit_given;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_queue[0] <= '0;
      op_queue[1] <= '0;
      op_count    <= 2'd0;
      op_space    <= 1'b0;
    end else begin
      op_count <= op_count_next;
      op_space <= (op_count_next != 2'd2);
      if (op_pop && op_count == 2'd2) begin
        op_queue[0] <= op_queue[1];
      end else if (op_push && (op_count == 2'd0 || op_pop)) begin
        op_queue[0] <= op_new;
      end
      if (op_push && op_count_next == 2'd2) begin
        op_queue[1] <= op_new;
      end
    end
  end

  assign op_head    = op_queue[0];
  assign op_kind    = op_head.kind;
  assign op_type    = op_head.pass_type;
  assign op_set     = op_head.set;
  assign op_first   = op_head.first;
  assign op_length  = op_head.length;
  assign op_data    = op_head.data;
  assign op_closing = op_head.closing;
  assign op_verdict = op_head.verdict;
  assign op_bad     = op_head.bad;
  assign op_given   = op_head.given;

  // LANE CHOICE
  // The next lane in turn that can take the whole code-block: a free block register, each type's
  // segments in its descriptor queues and the declared words of each type in its rings. When no lane
  // can, the code-block waits for one, so that a busy lane never holds up the stream while another
  // drains. Only a code-block with more declared words of one type than a ring holds goes to the lane
  // with the most free words among those open to it, and streams through its rings. Descriptors are
  // counted until their segment is freed, so a lane's queues never fill. A lane's rotation flag is
  // registered here, because it comes from the far side of the block. The loader can therefore start
  // a code-block on a lane one cycle after that lane took a BIST start, and the lane holds its BIST
  // back for that cycle.
  logic [LANES-1:0]     rotation;
  logic [8:0]           free_words [LANES][3];
  logic [8:0]           write_ptr [LANES][3];
  logic [SEGMENT_BITS-1:0] free_segments [LANES][3];
  logic [10:0]          block_words [3];
  logic [3:0]           block_segments [3];
  logic                 block_oversize;
  logic [LANES-1:0]     lane_open;
  logic [LANES-1:0]     lane_room;
  logic [9:0]           lane_total [LANES];
  logic                 pick_found;
  logic [LANE_BITS-1:0] pick_lane;
  logic [9:0]           pick_total;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] cur_lane;
  logic [11:0]          cur_size;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '1;
    end else begin
      rotation <= in_rotation;
    end
  end

  // A code-block without passes needs no room. Its start can still wait in the queue while the
  // parser adds up the next code-block's lengths. Pass i has type i mod 3 (0 CU, 1 SP, 2 MR), so
  // N passes hold (N + 2) / 3 CU segments, (N + 1) / 3 SP and N / 3 MR.
  always_comb begin
    block_oversize = 1'b0;
    for (int t = 0; t < 3; t++) begin
      block_words[t] = (op_data[23:18] == 6'd0) ? 11'd0 : type_words[t];
      block_oversize = block_oversize || block_words[t] > 11'(RING_WORDS);
    end
    block_segments[PASS_CU] = 4'((7'(op_data[23:18]) + 7'd2) / 7'd3);
    block_segments[PASS_SP] = 4'((7'(op_data[23:18]) + 7'd1) / 7'd3);
    block_segments[PASS_MR] = 4'(7'(op_data[23:18]) / 7'd3);
    for (int l = 0; l < LANES; l++) begin
      lane_open[l]       = rotation[l] && (!blk_valid[l] || blk_ready[l])
                        && free_segments[l][PASS_SP] >= SEGMENT_BITS'(block_segments[PASS_SP])
                        && free_segments[l][PASS_MR] >= SEGMENT_BITS'(block_segments[PASS_MR])
                        && free_segments[l][PASS_CU] >= SEGMENT_BITS'(block_segments[PASS_CU]);
      lane_room[l]       = lane_open[l]
                        && 11'(free_words[l][PASS_SP]) >= block_words[PASS_SP]
                        && 11'(free_words[l][PASS_MR]) >= block_words[PASS_MR]
                        && 11'(free_words[l][PASS_CU]) >= block_words[PASS_CU];
      lane_total[l]      = 10'(free_words[l][0]) + 10'(free_words[l][1]) + 10'(free_words[l][2]);
    end
  end

  always_comb begin
    logic [2:0] candidate;
    pick_found = 1'b0;
    pick_lane  = '0;
    pick_total = '0;
    for (int step = 1; step <= LANES; step++) begin
      candidate = 3'(last_lane) + 3'(step);
      if (candidate >= 3'(LANES)) begin
        candidate = candidate - 3'(LANES);
      end
      if (!pick_found && lane_room[candidate[LANE_BITS-1:0]]) begin
        pick_found = 1'b1;
        pick_lane  = candidate[LANE_BITS-1:0];
      end
    end
    if (!pick_found && block_oversize) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_open[l] && (!pick_found || lane_total[l] > pick_total)) begin
          pick_found = 1'b1;
          pick_lane  = LANE_BITS'(l);
          pick_total = lane_total[l];
        end
      end
    end
  end

  // DISPATCH
  logic       blk_free;
  logic       sdesc_free;
  logic       order_free;
  logic       room;
  logic       write_now;
  logic       desc_now;
  logic       start_now;
  logic       empty_now;
  logic       end_now;
  logic [8:0] cur_ptr;

  assign blk_free   = !blk_valid[pick_lane] || blk_ready[pick_lane];
  assign sdesc_free = !sdesc_valid[cur_lane] || sdesc_ready[cur_lane];
  assign order_free = !order_valid || order_ready;
  assign room       = free_words[cur_lane][op_type] != 9'd0;
  assign cur_ptr    = write_ptr[cur_lane][op_type];

  // Each kind has its own condition, so that the lane choice stays off the ring write path.
  assign start_now = op_valid && op_kind == OP_START
                  && pick_found && blk_free && (!op_verdict || order_free);
  assign write_now = op_valid && op_kind == OP_WORD
                  && room && (!op_first || sdesc_free) && (!op_verdict || order_free);
  assign empty_now = op_valid && op_kind == OP_EMPTY
                  && sdesc_free && (!op_verdict || order_free);
  assign end_now   = op_valid && op_kind == OP_END
                  && order_free;
  assign desc_now  = empty_now || (write_now && op_first);
  assign exec_ok   = start_now || write_now || empty_now || end_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= LANE_BITS'(LANES - 1);
      cur_lane  <= '0;
      cur_size  <= '0;
    end else if (start_now) begin
      last_lane <= pick_lane;
      cur_lane  <= pick_lane;
      cur_size  <= op_data[11:0];
    end
  end

  // PER-LANE REGISTERS
  logic [LANES-1:0] writing;
  block_t           op_block;

  always_comb begin
    op_block.width       = op_data[5:0];
    op_block.height      = op_data[11:6];
    op_block.orient      = op_data[13:12];
    op_block.first_plane = op_data[17:14];
    op_block.passes      = op_data[23:18];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_start;
    logic lane_write;
    logic lane_desc;
    logic lane_closing;

    assign lane_start   = start_now && pick_lane == LANE_BITS'(l);
    assign lane_write   = write_now && cur_lane == LANE_BITS'(l);
    assign lane_desc    = desc_now && cur_lane == LANE_BITS'(l);
    assign lane_closing = op_closing
                       && (lane_start || ((write_now || empty_now) && cur_lane == LANE_BITS'(l)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blk_valid[l]    <= 1'b0;
        blk[l]          <= '0;
        sdesc_valid[l]  <= 1'b0;
        sdesc_type[l]   <= PASS_SP;
        sdesc_set[l]    <= 1'b0;
        sdesc_start[l]  <= '0;
        sdesc_len[l]    <= '0;
        ring_wr_en[l]   <= 1'b0;
        ring_wr_type[l] <= PASS_SP;
        ring_wr_addr[l] <= '0;
        ring_wr_data[l] <= '0;
        writing[l]      <= 1'b0;
      end else begin
        if (lane_start) begin
          blk_valid[l] <= 1'b1;
          blk[l]       <= op_block;
        end else if (blk_ready[l]) begin
          blk_valid[l] <= 1'b0;
        end

        if (lane_desc) begin
          sdesc_valid[l] <= 1'b1;
          sdesc_type[l]  <= op_type;
          sdesc_set[l]   <= op_set;
          sdesc_start[l] <= cur_ptr;
          sdesc_len[l]   <= op_length;
        end else if (sdesc_ready[l]) begin
          sdesc_valid[l] <= 1'b0;
        end

        ring_wr_en[l] <= lane_write;
        if (lane_write) begin
          ring_wr_type[l] <= op_type;
          ring_wr_addr[l] <= cur_ptr[7:0];
          ring_wr_data[l] <= op_data;
        end

        if (lane_closing) begin
          writing[l] <= 1'b0;
        end else if (lane_start) begin
          writing[l] <= 1'b1;
        end
      end
    end

    // Free words and descriptors come back as the lane ends passes, one free per segment.
    for (genvar t = 0; t < 3; t++) begin : g_type
      logic spend;
      logic segment_sent;

      assign spend        = lane_write && op_type == pass_e'(t);
      assign segment_sent = lane_desc && op_type == pass_e'(t);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          free_words[l][t]    <= RING_WORDS;
          write_ptr[l][t]     <= '0;
          free_segments[l][t] <= SEGMENT_BITS'(SEGMENT_QUEUE);
        end else begin
          free_words[l][t]    <= free_words[l][t]
                               + (ring_free_valid[l][t] ? 9'(ring_free_len[l][t]) : 9'd0)
                               - 9'(spend);
          write_ptr[l][t]     <= write_ptr[l][t] + 9'(spend);
          free_segments[l][t] <= free_segments[l][t] + SEGMENT_BITS'(ring_free_valid[l][t])
                               - SEGMENT_BITS'(segment_sent);
        end
      end

      assign ring_wr_ptr[l][t] = write_ptr[l][t];
    end

    assign loader_active[l] = writing[l] || blk_valid[l] || sdesc_valid[l] || ring_wr_en[l];
  end

  // ORDER FIFO ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_data  <= '0;
    end else if (exec_ok && op_verdict) begin
      order_valid <= 1'b1;
      order_data  <= {op_given,
                      2'(op_kind == OP_START ? pick_lane : cur_lane),
                      op_bad,
                      op_given && op_kind != OP_START ? cur_size : op_data[11:0]};
    end else if (order_ready) begin
      order_valid <= 1'b0;
    end
  end

  function automatic pass_e type_of_pass(input logic [1:0] index);
    case (index)
      2'd0:    return PASS_CU;
      2'd1:    return PASS_SP;
      default: return PASS_MR;
    endcase
  endfunction

endmodule
