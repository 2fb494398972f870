`timescale 1ns/1ps

module gander_t1d_tb;

  // LIMITS
  localparam int WORDS_MAX = 32768;
  localparam int BEATS_MAX = 32768;
  localparam int BLOCKS_MAX = 2048;
  int errors_max = 20;

  // A bit-plane BIST run holds cb_ready low for about 21,000 cycles, so the
  // stall watchdog sits well above that.
  localparam longint STALL_CYCLES = 40000;

  // THROUGHPUT
  localparam int LANES = 2;
  localparam longint LANE_RATE_MIN = 2000;  // symbols per lane per 1000 cycles
  // From the first word taken, cb_ready may be low for this many cycles in a row while a word is offered.
  // The bound leaves a few cycles for the input buffer at the first word and between code-blocks.
  localparam longint READY_GAP_MAX = 4;

  // REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BAD_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_BIST_START = 12'h020;
  localparam logic [11:0] ADDR_BIST_DONE = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h028;
  localparam logic [11:0] ADDR_BIST_BUSY = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4754_3144;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A7D_1001;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // HEADER STYLE
  localparam logic [5:0] STYLE_GOOD = 6'b001110;  // RESET, TERMALL, VCAUSAL

  // CLOCKS
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real CLK_SKEW = 1.0;
  localparam real HCLK_SKEW = 2.0;
  localparam real TCK_SKEW = 3.0;

  real clk_period = 8.695;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #1.3;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #4.7;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #11.9;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // DESIGN
  logic rst_n = 1'b1;
  logic cb_valid = 1'b0;
  logic cb_ready;
  logic cb_last = 1'b0;
  logic [31:0] cb_data = '0;
  logic cf_valid;
  logic cf_ready = 1'b0;
  logic cf_last;
  logic [63:0] cf_data;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic [15:0] scan_out;
  logic bus_hold = 1'b0;  // another slave stretches its data phase

  assign hready = hreadyout && !bus_hold;

  gander_t1d dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cb_valid  (cb_valid),
    .cb_ready  (cb_ready),
    .cb_last   (cb_last),
    .cb_data   (cb_data),
    .cf_valid  (cf_valid),
    .cf_ready  (cf_ready),
    .cf_last   (cf_last),
    .cf_data   (cf_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // VERDICT
  int errors = 0;
  longint deadline_cycles = 150000;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
    if (errors >= errors_max) begin
      $display("BENCH FAIL run stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(input string text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endfunction

  initial begin
    forever begin
      #10000;
      if (cycle > deadline_cycles)
        fatal($sformatf("watchdog, the run did not end within %0d cycles", deadline_cycles));
    end
  end

  // VECTORS
  string case_dir = "tests/cases";
  logic [35:0] in_words [WORDS_MAX];
  logic [67:0] out_beats [BEATS_MAX];
  logic [31:0] meta [8];
  int word_total = 0;
  int beat_total = 0;
  int block_total = 0;
  longint symbol_total = 0;
  int bad_total = 0;
  int blk_word_first [BLOCKS_MAX];
  int blk_word_last [BLOCKS_MAX];
  int blk_beat_first [BLOCKS_MAX];
  int blk_beat_last [BLOCKS_MAX];
  bit blk_bad [BLOCKS_MAX];
  bit blk_nonzero [BLOCKS_MAX];

  function automatic logic [31:0] header(input int width, input int height, input int orient, input int plane,
                                         input int passes, input logic [5:0] style);
    logic [31:0] word;
    word = '0;
    word[5:0] = width[5:0];
    word[11:6] = height[5:0];
    word[13:12] = orient[1:0];
    word[17:14] = plane[3:0];
    word[23:18] = passes[5:0];
    word[29:24] = style;
    return word;
  endfunction

  // Bad code-block rules, applied to the words between two cb_last
  function automatic bit block_is_bad(input int block);
    logic [31:0] word;
    int width;
    int height;
    int plane;
    int passes;
    logic [5:0] style;
    int declared;
    int index;
    int length;
    word = in_words[blk_word_first[block]][31:0];
    width = int'(word[5:0]);
    height = int'(word[11:6]);
    plane = int'(word[17:14]);
    passes = int'(word[23:18]);
    style = word[29:24];
    if (style[0] || !style[1] || !style[2] || !style[3] || style[5])
      return 1'b1;
    if (width < 1 || width > 32 || height < 1 || height > 32)
      return 1'b1;
    if (plane > 14 || passes > 3 * plane + 1)
      return 1'b1;
    declared = 1 + (passes + 3) / 4;
    for (int pass = 0; pass < passes; pass++) begin
      index = blk_word_first[block] + 1 + pass / 4;
      if (index > blk_word_last[block])
        return 1'b1;
      length = int'(in_words[index][8 * (pass % 4) +: 8]);
      if (length > 80)
        return 1'b1;
      declared += length;
    end
    return declared != blk_word_last[block] - blk_word_first[block] + 1;
  endfunction

  function automatic int block_beats(input int block);
    logic [31:0] word;
    int width;
    int height;
    word = in_words[blk_word_first[block]][31:0];
    width = int'(word[5:0]);
    height = int'(word[11:6]);
    if (width == 0 || height == 0)
      return 1;
    return width * ((height + 3) / 4);
  endfunction

  // Block tables, and the checks that the vectors obey the beat and zero rules
  function automatic int index_blocks();
    int first;
    int block;
    int bad;
    first = 0;
    block_total = 0;
    for (int i = 0; i < word_total; i++) begin
      if (in_words[i][32]) begin
        if (block_total == BLOCKS_MAX)
          fatal("vectors hold more code-blocks than the bench can index");
        blk_word_first[block_total] = first;
        blk_word_last[block_total] = i;
        block_total++;
        first = i + 1;
      end
    end
    if (first != word_total)
      fail("vectors: the last input word has no cb_last");
    first = 0;
    block = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (out_beats[i][64]) begin
        if (block < block_total) begin
          blk_beat_first[block] = first;
          blk_beat_last[block] = i;
        end
        block++;
        first = i + 1;
      end
    end
    if (block != block_total || first != beat_total)
      fatal($sformatf("vectors: %0d code-blocks in, %0d out", block_total, block));
    bad = 0;
    for (int b = 0; b < block_total; b++) begin
      blk_bad[b] = block_is_bad(b);
      blk_nonzero[b] = 1'b0;
      for (int i = blk_beat_first[b]; i <= blk_beat_last[b]; i++)
        if (out_beats[i][63:0] != 64'h0)
          blk_nonzero[b] = 1'b1;
      if (blk_beat_last[b] - blk_beat_first[b] + 1 != block_beats(b))
        fail($sformatf("vectors: code-block %0d has %0d beats, its header gives %0d", b,
                       blk_beat_last[b] - blk_beat_first[b] + 1, block_beats(b)));
      if (blk_bad[b] && blk_nonzero[b])
        fail($sformatf("vectors: bad code-block %0d has nonzero beats", b));
      if (blk_bad[b])
        bad++;
    end
    return bad;
  endfunction

  task automatic load_case(input string name);
    string base;
    int bad;
    base = {case_dir, "/", name};
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[5] != 0 || meta[6] != 0 || meta[7] != 0 || meta[0] == 0 || meta[0] >= WORDS_MAX || meta[1] == 0
        || meta[1] >= BEATS_MAX) begin
      fatal($sformatf("%s.meta.hex is missing or out of range", base));
      return;
    end
    word_total = int'(meta[0]);
    beat_total = int'(meta[1]);
    symbol_total = longint'(meta[3]);
    bad_total = int'(meta[4]);
    for (int i = 0; i <= word_total; i++)
      in_words[i] = '1;
    for (int i = 0; i <= beat_total; i++)
      out_beats[i] = '1;
    $readmemh({base, ".in.hex"}, in_words);
    $readmemh({base, ".out.hex"}, out_beats);
    for (int i = 0; i < word_total; i++)
      if (in_words[i][35:33] != 3'b000)
        fatal($sformatf("%s.in.hex is short or malformed at line %0d", base, i + 1));
    for (int i = 0; i < beat_total; i++)
      if (out_beats[i][67:65] != 3'b000)
        fatal($sformatf("%s.out.hex is short or malformed at line %0d", base, i + 1));
    check(in_words[word_total] == '1, $sformatf("%s.in.hex is longer than its meta file says", base));
    check(out_beats[beat_total] == '1, $sformatf("%s.out.hex is longer than its meta file says", base));
    bad = index_blocks();
    check(block_total == int'(meta[2]), $sformatf("%s: %0d code-blocks, meta says %0d", base, block_total, meta[2]));
    check(bad == bad_total, $sformatf("%s: %0d bad code-blocks by the header rules, meta says %0d", base, bad, bad_total));
    $display("case %s: %0d words, %0d beats, %0d code-blocks, %0d symbols, %0d bad", name, word_total, beat_total,
             block_total, symbol_total, bad_total);
    deadline_cycles = cycle + 150000 + 60 * longint'(word_total + beat_total);
  endtask

  // Hand-made streams, built word by word
  function automatic void case_clear();
    word_total = 0;
    beat_total = 0;
    block_total = 0;
    bad_total = 0;
    symbol_total = 0;
  endfunction

  function automatic void add_word(input logic [31:0] data, input bit last);
    in_words[word_total] = {3'b000, last, data};
    word_total++;
  endfunction

  // Copies of the loaded case after it, for runs that need more code-blocks
  function automatic void case_repeat(input int copies);
    int words;
    int beats;
    words = word_total;
    beats = beat_total;
    if (words * (copies + 1) >= WORDS_MAX || beats * (copies + 1) >= BEATS_MAX)
      fatal("case too long to repeat");
    for (int c = 0; c < copies; c++) begin
      for (int i = 0; i < words; i++)
        in_words[word_total + i] = in_words[i];
      for (int i = 0; i < beats; i++)
        out_beats[beat_total + i] = out_beats[i];
      word_total += words;
      beat_total += beats;
    end
    bad_total *= copies + 1;
    symbol_total *= copies + 1;
    check(index_blocks() == bad_total, "repeated case: bad code-blocks miscounted");
    deadline_cycles += 60 * longint'(copies) * longint'(words + beats);
  endfunction

  // Header and length words of a code-block
  function automatic int header_words(input int block);
    return 1 + (int'(in_words[blk_word_first[block]][23:18]) + 3) / 4;
  endfunction

  function automatic void add_zero_beats(input int count, input bit bad);
    for (int i = 0; i < count; i++) begin
      out_beats[beat_total] = {3'b000, i == count - 1, 64'h0};
      beat_total++;
    end
    if (bad)
      bad_total++;
  endfunction

  // CODE-BLOCK SOURCE
  longint cycle = 0;
  int src_next = 0;  // next word to offer
  int src_stop = 0;  // words from this index on are held back
  int src_offered = -1;
  bit src_gaps = 1'b0;
  int src_gap = 0;
  int src_gap_at_word = -1;  // a forced long pause before this word
  logic [31:0] src_random = 32'h1234_5679;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int draw_gap();
    src_random = xorshift(src_random);
    if (src_random[2:0] != 3'd0)
      return 0;
    src_random = xorshift(src_random);
    if (src_random[5:0] == 6'd0)
      return 100 + int'(src_random[31:16]) % 400;
    if (src_random[2:0] == 3'd0)
      return 10 + int'(src_random[31:16]) % 50;
    return 1 + int'(src_random[31:16]) % 4;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_SKEW);
      if (!rst_n) begin
        cb_valid = 1'b0;
      end else if (!(cb_valid && src_next == src_offered)) begin
        if (cb_valid && src_gaps)
          src_gap = draw_gap();
        cb_valid = 1'b0;
        if (src_next == src_gap_at_word) begin
          src_gap += 400;
          src_gap_at_word = -1;
        end
        if (src_gap > 0)
          src_gap--;
        else if (src_next < src_stop) begin
          cb_valid = 1'b1;
          cb_last = in_words[src_next][32];
          cb_data = in_words[src_next][31:0];
          src_offered = src_next;
        end
      end
      // Idle words carry junk, so that a word taken without cb_valid shows
      if (!cb_valid) begin
        src_random = xorshift(src_random);
        cb_data = src_random;
        cb_last = 1'b1;
      end
    end
  end

  // COEFFICIENT SINK
  bit snk_stalls = 1'b0;
  int snk_stall = 0;
  int snk_stall_at_beat = -1;  // a forced long stall once this beat is due
  logic [31:0] snk_random = 32'h0BAD_5EED;

  function automatic int draw_stall();
    snk_random = xorshift(snk_random);
    if (snk_random[3:0] != 4'd0)
      return 0;
    snk_random = xorshift(snk_random);
    if (snk_random[6:0] == 7'd0)
      return 150 + int'(snk_random[31:16]) % 450;
    if (snk_random[3:0] == 4'd0)
      return 10 + int'(snk_random[31:16]) % 50;
    return 1 + int'(snk_random[31:16]) % 3;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_SKEW);
      if (snk_stall_at_beat >= 0 && exp_next >= snk_stall_at_beat) begin
        snk_stall += 500;
        snk_stall_at_beat = -1;
      end
      if (snk_stall > 0) begin
        snk_stall--;
        cf_ready = 1'b0;
      end else begin
        cf_ready = 1'b1;
        if (snk_stalls)
          snk_stall = draw_stall();
      end
    end
  end

  // STREAM MONITOR
  int exp_next = 0;  // next expected beat
  int exp_block = 0;
  int blocks_taken = 0;
  longint first_word_cycle = -1;
  longint last_beat_cycle = -1;
  longint last_progress = 0;
  bit stream_checks = 1'b0;
  bit hold_pending = 1'b0;
  logic [64:0] hold_beat = '0;
  int watch_word = -1;  // taking this word allows irq to rise
  longint ready_low = 0;  // run of cycles with cf_ready low
  longint valid_low = 0;  // run of cycles with cb_valid low inside the stream
  longint longest_stall = 0;
  longint longest_gap = 0;
  longint stalled_beats = 0;
  bit irq_must_be_low = 1'b0;
  bit ready_watch = 1'b0;
  longint ready_gap = 0;  // run of cycles with a word offered and cb_ready low
  longint longest_ready_gap = 0;
  longint ready_gap_cycles = 0;

  function automatic void take_word();
    if (src_next >= word_total) begin
      fail("a word was taken beyond the end of the stream");
      return;
    end
    if (first_word_cycle < 0)
      first_word_cycle = cycle;
    if (src_next == watch_word)
      irq_must_be_low = 1'b0;
    if (cb_last)
      blocks_taken++;
    src_next++;
    last_progress = cycle;
  endfunction

  function automatic void take_beat();
    logic [64:0] expected;
    expected = out_beats[exp_next][64:0];
    if ({cf_last, cf_data} != expected)
      fail($sformatf("beat %0d (code-block %0d, beat %0d of it): got last %b data %016h, expected last %b data %016h",
                     exp_next, exp_block, exp_next - blk_beat_first[exp_block], cf_last, cf_data, expected[64],
                     expected[63:0]));
    if (expected[64])
      exp_block++;
    exp_next++;
    last_beat_cycle = cycle;
    last_progress = cycle;
  endfunction

  always @(posedge clk) begin
    bit pending;
    cycle++;
    if (stream_checks) begin
      if (!rst_n) begin
        check(!cb_ready, "cb_ready high while rst_n is asserted");
        check(!cf_valid, "cf_valid high while rst_n is asserted");
        hold_pending = 1'b0;
      end else begin
        if (hold_pending && !(cf_valid && {cf_last, cf_data} == hold_beat))
          fail($sformatf("beat %0d changed or was withdrawn while cf_ready was low", exp_next));
        hold_pending = cf_valid && !cf_ready;
        hold_beat = {cf_last, cf_data};
        if (hold_pending)
          stalled_beats++;
        ready_low = cf_ready ? 0 : ready_low + 1;
        valid_low = (cb_valid || src_next == 0 || src_next >= src_stop) ? 0 : valid_low + 1;
        if (ready_low > longest_stall)
          longest_stall = ready_low;
        if (valid_low > longest_gap)
          longest_gap = valid_low;
        if (ready_watch && src_next > 0 && src_next < word_total) begin
          ready_gap = (cb_valid && !cb_ready) ? ready_gap + 1 : 0;
          if (ready_gap > 0)
            ready_gap_cycles++;
          if (ready_gap > longest_ready_gap)
            longest_ready_gap = ready_gap;
        end
        if (cb_valid && cb_ready)
          take_word();
        if (cf_valid && exp_next >= beat_total)
          fail("cf_valid high with no beat expected");
        else if (cf_valid && cf_ready)
          take_beat();
      end
      pending = cb_valid || (blocks_taken > 0 && exp_next <= blk_beat_last[blocks_taken - 1]);
      if (!pending)
        last_progress = cycle;
      else if (cycle - last_progress > STALL_CYCLES)
        fatal($sformatf("no word or beat moved for %0d cycles (word %0d, beat %0d)", STALL_CYCLES, src_next, exp_next));
    end
  end

  task automatic wait_stream_done();
    wait (src_next >= word_total && exp_next >= beat_total);
    repeat (200) @(posedge clk);
  endtask

  // Drops everything in flight, as the parser and the dequantizer do with rst_n
  function automatic void stream_restart();
    src_next = 0;
    src_offered = -1;
    blocks_taken = 0;
    exp_next = 0;
    exp_block = 0;
    hold_pending = 1'b0;
  endfunction

  // AHB-LITE MASTER
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    realtime ended;
  } transfer_t;

  transfer_t ahb_list [16];
  int ahb_length = 0;
  bit ahb_in_data = 1'b0;  // a data phase of the bench is open
  bit ahb_checks = 1'b0;
  logic [31:0] ahb_random = 32'h00C0_FFEE;

  function automatic bit core_register(input logic [11:0] addr);
    return addr == ADDR_BIST_START || addr == ADDR_BIST_DONE || addr == ADDR_BIST_FAIL || addr == ADDR_BIST_BUSY;
  endfunction

  // Listed: 0x000 to 0x00C and 0x020 to 0x02C
  function automatic bit listed_register(input logic [11:0] addr);
    return addr[11:4] == 8'h00 || addr[11:4] == 8'h02;
  endfunction

  function automatic void drive_address(input int index);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ahb_list[index].addr;
    hwrite = ahb_list[index].write;
    hsize = 3'b010;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    ahb_random = xorshift(ahb_random);
    haddr = ahb_random[11:0];
    hwrite = ahb_random[12];
  endfunction

  function automatic void check_response(input int index);
    string name;
    string kind;
    kind = "read";
    if (ahb_list[index].write)
      kind = "write";
    name = $sformatf("%s of 0x%03h", kind, ahb_list[index].addr);
    if (!listed_register(ahb_list[index].addr)) begin
      check(ahb_list[index].error, {name, " ended with OKAY, expected ERROR"});
      check(ahb_list[index].waits == 1,
            $sformatf("%s had %0d cycles with hreadyout low, expected the first ERROR cycle alone", name,
                      ahb_list[index].waits));
      if (!ahb_list[index].write)
        check(ahb_list[index].rdata == '0, $sformatf("%s returned %08h, expected 0", name, ahb_list[index].rdata));
    end else if (!core_register(ahb_list[index].addr)) begin
      check(!ahb_list[index].error, {name, " ended with ERROR"});
      check(ahb_list[index].waits == 0, $sformatf("%s had %0d wait states", name, ahb_list[index].waits));
    end else if (!ahb_list[index].error) begin
      check(ahb_list[index].waits >= 4 && ahb_list[index].waits <= 6,
            $sformatf("%s had %0d wait states, not 4 to 6", name, ahb_list[index].waits));
    end
  endfunction

  // STATUS.ERR follows the accesses in the order they end: an ERROR sets it
  // and a write of STATUS bit 2 clears it. A write whose data phase holds the
  // address phase of an access that ends with ERROR ends first, so the set wins.
  bit err_model = 1'b0;

  always @(negedge hresetn)
    err_model = 1'b0;

  function automatic void track_err(input int index);
    bit status;
    status = ahb_list[index].addr[11:2] == ADDR_STATUS[11:2];
    if (status && !ahb_list[index].write && !ahb_list[index].error)
      check(ahb_list[index].rdata[2] == err_model,
            $sformatf("STATUS.ERR read %b, expected %b", ahb_list[index].rdata[2], err_model));
    if (ahb_list[index].error)
      err_model = 1'b1;
    else if (status && ahb_list[index].write && ahb_list[index].wdata[2])
      err_model = 1'b0;
  endfunction

  // Runs ahb_list back to back, each address phase in the data phase of the
  // one before. Returns at a drive point. The master drops everything when
  // hresetn is asserted.
  task automatic ahb_run(input bit aligned);
    int address;
    int data;
    bit error_seen;
    address = 0;
    data = -1;
    error_seen = 1'b0;
    for (int i = 0; i < ahb_length; i++) begin
      ahb_list[i].error = 1'b0;
      ahb_list[i].aborted = 1'b0;
      ahb_list[i].waits = 0;
      ahb_list[i].rdata = '0;
    end
    if (!aligned) begin
      @(posedge hclk);
      #(HCLK_SKEW);
    end
    if (!hresetn) begin
      for (int i = 0; i < ahb_length; i++)
        ahb_list[i].aborted = 1'b1;
      return;
    end
    drive_address(0);
    while (address < ahb_length || data >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        for (int i = (data >= 0 ? data : address); i < ahb_length; i++)
          ahb_list[i].aborted = 1'b1;
        #(HCLK_SKEW);
        ahb_in_data = 1'b0;
        drive_idle();
        return;
      end
      if (data >= 0) begin
        if (!hready) begin
          if (hresp) begin
            check(!error_seen, "ERROR response longer than two cycles");
            error_seen = 1'b1;
          end else
            check(!error_seen, "OKAY wait state after the first ERROR cycle");
          ahb_list[data].waits++;
          continue;
        end
        check(!(hresp && !error_seen), "ERROR response without its first cycle");
        check(!(!hresp && error_seen), "first ERROR cycle not followed by the second");
        ahb_list[data].error = hresp;
        ahb_list[data].rdata = hrdata;
        ahb_list[data].ended = $realtime;
        check_response(data);
        track_err(data);
        data = -1;
        error_seen = 1'b0;
      end
      if (!hready)
        continue;
      if (address < ahb_length) begin
        data = address;
        address++;
      end
      #(HCLK_SKEW);
      ahb_in_data = data >= 0;
      ahb_random = xorshift(ahb_random);
      hwdata = (data >= 0 && ahb_list[data].write) ? ahb_list[data].wdata : ahb_random;
      if (address < ahb_length)
        drive_address(address);
      else
        drive_idle();
    end
  endtask

  // One process runs every transfer list, so that the sequencing code is
  // built once and not at each call
  int ahb_requests = 0;
  int ahb_served = 0;
  bit ahb_aligned = 1'b0;

  initial begin
    forever begin
      wait (ahb_requests > ahb_served);
      ahb_run(ahb_aligned);
      ahb_served++;
    end
  end

  task automatic ahb_go(input bit aligned);
    int ticket;
    ahb_aligned = aligned;
    ahb_requests++;
    ticket = ahb_requests;
    wait (ahb_served >= ticket);
  endtask

  function automatic void ahb_clear();
    ahb_length = 0;
  endfunction

  function automatic void ahb_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    ahb_list[ahb_length].write = write;
    ahb_list[ahb_length].addr = addr;
    ahb_list[ahb_length].wdata = wdata;
    ahb_length++;
  endfunction

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    ahb_clear();
    ahb_add(write, addr, wdata);
    ahb_go(1'b0);
    rdata = ahb_list[0].rdata;
    error = ahb_list[0].error;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    ahb_access(1'b0, addr, '0, rdata, error);
    check(!error, $sformatf("read of 0x%03h ended with ERROR", addr));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, addr, wdata, rdata, error);
    check(!error, $sformatf("write of 0x%03h ended with ERROR", addr));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    ahb_read(addr, rdata);
    check(rdata == expected, $sformatf("read of 0x%03h gave %08h, expected %08h", addr, rdata, expected));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_access(write, addr, wdata, rdata, error);
    check(error, $sformatf("access of 0x%03h (write %b) ended with OKAY, expected ERROR", addr, write));
  endtask

  // check_response judges the ERROR, its two cycles and the read value
  task automatic ahb_unlisted(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_access(write, addr, wdata, rdata, error);
  endtask

  // hresetn in the first or second cycle of the ERROR response to an unlisted
  // read; the response must end at once
  task automatic hresetn_in_error(input int error_cycle, input logic [11:0] addr);
    fork
      begin
        ahb_clear();
        ahb_add(1'b0, addr, '0);
        ahb_go(1'b0);
        check(ahb_list[0].aborted, $sformatf("the read of 0x%03h was not cut by hresetn", addr));
      end
      begin
        wait (ahb_in_data);
        if (error_cycle == 2) begin
          @(posedge hclk);
          #(HCLK_SKEW);
        end
        check(hresp && hreadyout == (error_cycle == 2),
              $sformatf("hreadyout %b hresp %b in cycle %0d of the response to 0x%03h, expected ERROR", hreadyout,
                        hresp, error_cycle, addr));
        hresetn = 1'b0;
        $display("hresetn asserted in ERROR cycle %0d at beat %0d, word %0d", error_cycle, exp_next, src_next);
        #0.5;
        check(hreadyout && !hresp, $sformatf("hreadyout %b hresp %b after hresetn in ERROR cycle %0d", hreadyout,
                                             hresp, error_cycle));
      end
    join
  endtask

  // irq may follow a register change one cycle late
  task automatic expect_irq(input bit expected, input string where);
    repeat (2) @(posedge hclk);
    check(irq == expected, $sformatf("irq is %b, expected %b %s", irq, expected, where));
    #(HCLK_SKEW);
  endtask

  // STATUS takes three to five hclk cycles to follow an event, so it is polled
  task automatic expect_status_bit(input int bit_index, input bit expected);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      ahb_read(ADDR_STATUS, value);
      if (value[bit_index] == expected)
        break;
    end
    check(value[bit_index] == expected, $sformatf("STATUS bit %0d is %b, expected %b", bit_index, value[bit_index],
                                                  expected));
  endtask

  task automatic check_bad_status(input int count);
    ahb_expect(ADDR_BAD_COUNT, count > 65535 ? 32'h0000_FFFF : 32'(count));
    expect_status_bit(0, count > 0);
  endtask

  always @(posedge hclk) begin
    if (ahb_checks) begin
      if (!hresetn) begin
        check(hreadyout && !hresp, "hreadyout low or hresp high while hresetn is asserted");
        check(!irq, "irq high while hresetn is asserted");
      end else begin
        if (!ahb_in_data)
          check(hreadyout && !hresp, "hreadyout low or hresp high outside a transfer");
        if (irq_must_be_low)
          check(!irq, "irq high before any enabled event");
      end
    end
  end

  // TAP CONTROLLER MODEL
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_e;

  tap_state_e tap_state = TAP_RESET;
  bit tap_checks = 1'b0;
  bit tap_skip = 1'b1;

  function automatic tap_state_e tap_next(input tap_state_e state, input logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(negedge trst_n) begin
    tap_state = TAP_RESET;
    tap_skip = 1'b1;
  end

  // tdo_en rises and falls on the falling edge after a shift state is
  // entered or left, so at a rising edge it tells the state being left
  always @(posedge tck) begin
    if (tap_checks && !tap_skip)
      check(tdo_en == (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR),
            $sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
    tap_skip = 1'b0;
    if (trst_n)
      tap_state = tap_next(tap_state, tms);
  end

  // TAP MASTER
  task automatic tap_step(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    #(TCK_SKEW);
  endtask

  task automatic tap_idle(input int count);
    bit out;
    for (int i = 0; i < count; i++)
      tap_step(1'b0, 1'b0, out);
  endtask

  // As for AHB-Lite, one process shifts every IR and DR scan
  int tap_requests = 0;
  int tap_served = 0;
  bit tap_scan_ir = 1'b0;
  int tap_length = 0;
  logic [63:0] tap_value = '0;
  logic [63:0] tap_captured = '0;

  initial begin
    bit out;
    forever begin
      wait (tap_requests > tap_served);
      tap_captured = '0;
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      if (tap_scan_ir)
        tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int i = 0; i < tap_length; i++) begin
        tap_step(i == tap_length - 1, tap_value[i], out);
        tap_captured[i] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      check(tap_state == TAP_IDLE, "TAP sequence did not end in Run-Test/Idle");
      tap_served++;
    end
  end

  task automatic tap_scan(input bit ir, input int length, input logic [63:0] value, output logic [63:0] captured);
    int ticket;
    tap_scan_ir = ir;
    tap_length = length;
    tap_value = value;
    tap_requests++;
    ticket = tap_requests;
    wait (tap_served >= ticket);
    captured = tap_captured;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, code}, captured);
    check(captured[3:0] == 4'b0001, $sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    tap_scan(1'b0, length, value, captured);
  endtask

  task automatic tap_expect_idcode(input string where);
    logic [63:0] captured;
    tap_dr(32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE read %08h %s", captured[31:0], where));
  endtask

  task automatic tap_bist_start(input logic [9:0] mask);
    logic [63:0] captured;
    tap_ir(IR_BIST_START);
    tap_dr(10, {54'h0, mask}, captured);
  endtask

  task automatic tap_bist_status(output logic [31:0] status);
    logic [63:0] captured;
    tap_ir(IR_BIST_STATUS);
    tap_dr(32, 64'h0, captured);
    status = captured[31:0];
  endtask

  task automatic tap_expect_status(input logic [31:0] expected);
    logic [31:0] status;
    tap_bist_status(status);
    check(status == expected, $sformatf("TAP BIST_STATUS %08h, expected %08h", status, expected));
  endtask

  // RESETS
  task automatic wait_core_out_of_reset();
    logic [31:0] value;
    for (int i = 0; i < 10; i++) begin
      ahb_read(ADDR_STATUS, value);
      if (!value[8])
        break;
    end
    check(!value[8], "STATUS.CORE_RESET still set after the rst_n release");
  endtask

  task automatic power_on();
    bit out;
    #0.4;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    stream_checks = 1'b1;
    ahb_checks = 1'b1;
    tap_checks = 1'b1;
    repeat (2) @(posedge tck);
    #(TCK_SKEW);
    trst_n = 1'b1;
    @(posedge hclk);
    #(HCLK_SKEW);
    hresetn = 1'b1;
    #7.7;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    wait_core_out_of_reset();
    @(posedge tck);
    #(TCK_SKEW);
    tap_step(1'b0, 1'b0, out);
  endtask

  // BIST
  task automatic bist_wait(input logic [9:0] mask, input longint limit);
    logic [31:0] busy;
    longint start;
    start = cycle;
    forever begin
      ahb_read(ADDR_BIST_BUSY, busy);
      if ((busy[9:0] & mask) == 0)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("BIST_BUSY still %03h after %0d cycles", busy[9:0], limit));
        break;
      end
      repeat (10) @(posedge hclk);
    end
  endtask

  task automatic bist_expect(input logic [9:0] done);
    ahb_expect(ADDR_BIST_DONE, {22'h0, done});
    ahb_expect(ADDR_BIST_FAIL, 32'h0);
    ahb_expect(ADDR_BIST_BUSY, 32'h0);
  endtask

  // FAILING BIST
  // The SRAM models read +sram_fault=M:K[,M:K...] and fail macro M in its
  // first K runs. A run written for such faults checks that it was given them.
  string fault_list = "";

  function automatic int fault_runs(input int macro);
    string item;
    int start;
    int listed;
    int runs;
    start = 0;
    for (int i = 0; i <= fault_list.len(); i++) begin
      if (i == fault_list.len() || fault_list[i] == ",") begin
        item = fault_list.substr(start, i - 1);
        if ($sscanf(item, "%d:%d", listed, runs) == 2 && listed == macro)
          return runs;
        start = i + 1;
      end
    end
    return 0;
  endfunction

  function automatic void need_fault(input int macro, input int runs);
    check(fault_runs(macro) == runs, $sformatf("this run needs +sram_fault with %0d:%0d, given '%s'", macro, runs,
                                               fault_list));
  endfunction

  // Code-blocks whose first word has been taken
  function automatic int blocks_begun();
    int count;
    count = 0;
    while (count < block_total && blk_word_first[count] < src_next)
      count++;
    return count;
  endfunction

  // Starts BIST on the macros of one lane and offers the code-blocks before
  // block stop. Returns the words taken between the first and the last read
  // of BIST_BUSY that showed the run busy, each counted before its read.
  task automatic bist_taken(input logic [9:0] mask, input int stop, output int words);
    logic [31:0] value;
    int from;
    int counted;
    int last;
    longint start;
    ahb_write(ADDR_BIST_START, 32'(mask));
    ahb_read(ADDR_BIST_BUSY, value);
    check((value[9:0] & mask) == mask, $sformatf("BIST_BUSY %03h after the start of %03h", value[9:0], mask));
    from = src_next;
    last = from;
    start = cycle;
    src_stop = stop < block_total ? blk_word_first[stop] : word_total;
    forever begin
      counted = src_next;
      ahb_read(ADDR_BIST_BUSY, value);
      if ((value[9:0] & mask) == 0)
        break;
      last = counted;
      if (cycle - start > 30000) begin
        fail($sformatf("BIST_BUSY still %03h", value[9:0]));
        break;
      end
      repeat (10) @(posedge hclk);
    end
    words = last - from;
  endtask

  // Lane 0 fails the BIST of seg_mr and state (macros 1 and 3) while lane 1
  // decodes, and stays out until a rerun of each has passed. Macro 1 fails
  // two runs, so its memory is faulty between its first two runs, and a lane 0
  // wrongly in the rotation then decodes wrong coefficients. Later, lane 1
  // runs BIST on macro 9, so that cb_ready shows whether lane 0 is back.
  task automatic lane_fail_rerun();
    logic [31:0] value;
    int first;
    int from;
    int counted;
    int back;
    int last;
    int bound;
    int reruns;
    longint start;
    longint back_cycle;
    need_fault(1, 2);
    need_fault(3, 1);
    first = block_total;
    case_repeat(2);

    // Both runs fail while lane 1 holds a code-block
    src_stop = blk_word_first[first + 20];
    wait (src_next > blk_word_first[first + 1]);
    ahb_write(ADDR_BIST_START, 32'h00A);
    ahb_read(ADDR_BIST_BUSY, value);
    check(value[9:0] == 10'h00A, $sformatf("BIST_BUSY %03h after the start of macros 1 and 3", value[9:0]));
    bist_wait(10'h00A, 20000);
    $display("macros 1 and 3 ended at beat %0d, code-block %0d of %0d begun", exp_next, exp_block, blocks_begun());
    check(blocks_begun() > exp_block, "no code-block was in lane 1 when the runs of macros 1 and 3 ended");
    ahb_expect(ADDR_BIST_DONE, 32'h3EA);
    ahb_expect(ADDR_BIST_FAIL, 32'h00A);
    tap_expect_status(32'h0000_2BEA);

    // A passing rerun of macro 3 leaves lane 0 out while macro 1 holds FAIL
    ahb_write(ADDR_BIST_START, 32'h008);
    bist_wait(10'h008, 20000);
    ahb_expect(ADDR_BIST_FAIL, 32'h002);
    src_stop = blk_word_first[first + 30];
    wait (exp_next > blk_beat_last[first + 29]);

    // While lane 1 runs BIST on macro 9, macro 1 fails its rerun and lane 0
    // stays out, then passes the next and lane 0 takes the code-blocks
    bound = header_words(first + 30) + header_words(first + 31) + 2;
    ahb_write(ADDR_BIST_START, 32'h202);
    ahb_read(ADDR_BIST_BUSY, value);
    check(value[9:0] == 10'h202, $sformatf("BIST_BUSY %03h after the start of macros 1 and 9", value[9:0]));
    from = src_next;
    back = -1;
    last = -1;
    reruns = 1;
    start = cycle;
    src_stop = word_total;
    forever begin
      counted = src_next;
      ahb_read(ADDR_BIST_BUSY, value);
      if (!value[9])
        break;
      last = counted;
      if (value[1] || reruns == 1)
        check(src_next - from <= bound, $sformatf("%0d words taken with lane 0 failed and lane 1 busy, at most %0d",
                                                  src_next - from, bound));
      if (!value[1] && reruns == 1) begin
        ahb_expect(ADDR_BIST_FAIL, 32'h002);
        ahb_write(ADDR_BIST_START, 32'h002);
        reruns = 2;
      end else if (!value[1] && back < 0) begin
        back = src_next;
        back_cycle = cycle;
      end
      if (cycle - start > 30000) begin
        fail($sformatf("BIST_BUSY still %03h", value[9:0]));
        break;
      end
      repeat (10) @(posedge hclk);
    end
    if (back >= 0)
      $display("macro 1 passed %0d cycles before macro 9 ended, %0d words taken meanwhile", cycle - back_cycle,
               last - back);
    check(back >= 0 && last - back > bound,
          $sformatf("lane 0 took %0d words while lane 1 was busy after macro 1 passed, more than %0d expected",
                    back >= 0 ? last - back : 0, bound));
    ahb_expect(ADDR_BIST_DONE, 32'h3EA);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);
    wait_stream_done();
  endtask

  // Both lanes fail BIST, lane 0 on seg_sp and lane 1 on seg_cu (macros 0
  // and 7), with code-blocks waiting, stay out until rst_n, and after it each lane takes code-blocks
  // while the other runs BIST. The code-blocks after rst_n have no pass and
  // read no segment ring, so a fault still on would not change their beats.
  task automatic both_lanes_fail_reset();
    logic [31:0] value;
    int first;
    int from;
    int bound;
    int words;
    need_fault(0, 1);
    need_fault(7, 1);
    first = block_total;
    case_repeat(1);

    // Both runs fail; the loader takes at most two more code-blocks' header
    // and length words and two words into its buffer
    src_stop = blk_word_first[first];
    ahb_write(ADDR_BIST_START, 32'h081);
    ahb_expect(ADDR_BIST_BUSY, 32'h081);
    from = src_next;
    bound = header_words(first) + header_words(first + 1) + 2;
    src_stop = word_total;
    bist_wait(10'h081, 20000);
    ahb_expect(ADDR_BIST_DONE, 32'h181);
    ahb_expect(ADDR_BIST_FAIL, 32'h081);
    tap_expect_status(32'h0002_0581);
    repeat (3000) @(posedge clk);
    $display("%0d words taken with both lanes out after failed runs", src_next - from);
    check(src_next - from <= bound, $sformatf("%0d words taken with both lanes out after failed runs, at most %0d",
                                              src_next - from, bound));

    // rst_n with both lanes out, in the first cycle of an ERROR response with
    // a clk-domain read behind it, and with STATUS.ERR clear before it
    ahb_write(ADDR_STATUS, 32'h4);
    fork
      begin
        ahb_clear();
        ahb_add(1'b0, 12'h030, '0);
        ahb_add(1'b0, ADDR_BIST_DONE, '0);
        ahb_go(1'b0);
        check(ahb_list[1].error, "a read of BIST_DONE right after rst_n ended with OKAY");
      end
      begin
        wait (ahb_in_data);
        check(!hreadyout && hresp, "no ERROR response in flight when rst_n was asserted");
        #1.3;
        rst_n = 1'b0;
        $display("rst_n asserted with both lanes out at word %0d", src_next);
      end
    join
    case_clear();
    for (int block = 0; block < 24; block++) begin
      add_word(header(8, 8, block % 4, 0, 0, STYLE_GOOD), 1'b1);
      add_zero_beats(16, 1'b0);
    end
    void'(index_blocks());
    stream_restart();
    src_stop = 0;
    repeat (4) @(posedge hclk);
    #(HCLK_SKEW);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    ahb_read(ADDR_STATUS, value);
    check(value[2], "STATUS.ERR lost through rst_n");
    ahb_expect(ADDR_BIST_DONE, 32'h0);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);

    // Each lane takes more than the two-header hold while the other is busy
    bist_taken(10'h001, 12, words);
    check(words > 4, $sformatf("lane 1 took %0d words while lane 0 was busy after rst_n", words));
    bist_taken(10'h080, 24, words);
    check(words > 4, $sformatf("lane 0 took %0d words while lane 1 was busy after rst_n", words));
    bist_expect(10'h081);
    wait_stream_done();
  endtask

  // RUNS
  task automatic run_stream(input string name, input bit stalls);
    load_case(name);
    power_on();
    irq_must_be_low = 1'b1;
    if (stalls) begin
      src_gaps = 1'b1;
      snk_stalls = 1'b1;
      src_gap_at_word = word_total / 3;
      snk_stall_at_beat = beat_total / 2;
    end
    src_stop = word_total;
    wait_stream_done();
    check_bad_status(bad_total);
    expect_irq(1'b0, "at the end with IRQ_EN clear");
    if (stalls) begin
      $display("longest cb_valid pause %0d cycles, longest cf_ready stall %0d cycles, %0d cycles with a beat held",
               longest_gap, longest_stall, stalled_beats);
      check(longest_gap >= 300 && longest_stall >= 300 && stalled_beats >= 300, "the stalls were too short");
    end
    if (name == "workload") begin
      longint window;
      window = last_beat_cycle - first_word_cycle + 1;
      $display("FIGURE lane_symbols_per_kcycle %0d", symbol_total * 1000 / (LANES * window));
      $display("FIGURE cycles %0d", window);
    end
  endtask

  // Another case at full rate once every beat of the last one has left
  task automatic next_case(input string name);
    src_stop = 0;
    load_case(name);
    stream_restart();
    first_word_cycle = -1;
    src_stop = word_total;
    wait_stream_done();
    check_bad_status(bad_total);
  endtask

  task automatic run_rate();
    longint window;
    longint rate;

    // Loader input rate: cb_valid high in every cycle, rings far from full
    load_case("loader");
    power_on();
    ready_watch = 1'b1;
    src_stop = word_total;
    wait_stream_done();
    ready_watch = 1'b0;
    check_bad_status(0);
    $display("loader case: longest cb_ready-low run %0d cycles, %0d such cycles in all", longest_ready_gap,
             ready_gap_cycles);
    check(longest_ready_gap <= READY_GAP_MAX,
          $sformatf("cb_ready was low for %0d cycles in a row with a word offered, at most %0d allowed",
                    longest_ready_gap, READY_GAP_MAX));

    // Lane rate on the noisy slice, measured as for the workload
    next_case("noisy");
    window = last_beat_cycle - first_word_cycle + 1;
    rate = symbol_total * 1000 / (LANES * window);
    $display("noisy case: %0d symbols per lane per 1000 cycles over %0d cycles", rate, window);
    check(rate >= LANE_RATE_MIN, $sformatf("noisy case: %0d symbols per lane per 1000 cycles, below %0d", rate,
                                           LANE_RATE_MIN));
  endtask

  task automatic run_bad();
    load_case("bad");
    power_on();
    irq_must_be_low = 1'b1;
    for (int b = block_total - 1; b >= 0; b--)
      if (blk_bad[b])
        watch_word = blk_word_first[b];
    ahb_write(ADDR_IRQ_EN, 32'h1);
    src_stop = word_total;
    wait_stream_done();
    check_bad_status(bad_total);
    expect_irq(bad_total > 0, "with STATUS.BAD and IRQ_EN.BAD");
    ahb_write(ADDR_IRQ_EN, 32'h2);
    expect_irq(1'b0, "with IRQ_EN.BAD clear");
    ahb_write(ADDR_IRQ_EN, 32'h1);
    expect_irq(bad_total > 0, "with IRQ_EN.BAD set again");
    ahb_write(ADDR_STATUS, 32'h2);
    expect_status_bit(0, bad_total > 0);
    ahb_write(ADDR_STATUS, 32'h1);
    ahb_expect(ADDR_STATUS, 32'h0);
    expect_irq(1'b0, "after STATUS.BAD was cleared");
    ahb_expect(ADDR_BAD_COUNT, 32'(bad_total));
    ahb_write(ADDR_BAD_COUNT, 32'h0000_FFFF);
    ahb_expect(ADDR_BAD_COUNT, 32'h0);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    real release_ns;
    load_case("mixed");
    power_on();
    irq_must_be_low = 1'b1;
    ahb_write(ADDR_IRQ_EN, 32'h2);
    src_stop = word_total;
    wait (exp_next >= beat_total / 3);

    // BIST and an access in flight, with an unlisted one behind it
    ahb_write(ADDR_BIST_START, 32'h008);
    ahb_read(ADDR_BIST_BUSY, value);
    check(value[3], "BIST_BUSY bit 3 clear after its start");
    fork
      begin
        ahb_clear();
        ahb_add(1'b0, ADDR_BIST_DONE, '0);
        ahb_add(1'b0, 12'h030, '0);
        ahb_go(1'b0);
        check(ahb_list[0].error, "a read in flight when rst_n was asserted ended with OKAY");
      end
      begin
        wait (ahb_in_data);
        @(posedge hclk);
        #3.3;
        rst_n = 1'b0;
        $display("rst_n asserted at beat %0d, word %0d", exp_next, src_next);
      end
    join

    // Accesses during the reset. STATUS.ERR stays, and every refused
    // clk-domain access sets it again.
    repeat (4) @(posedge hclk);
    ahb_read(ADDR_STATUS, value);
    check(value[8], "STATUS.CORE_RESET clear while rst_n is asserted");
    check(value[2], "STATUS.ERR clear after the ERROR responses");
    ahb_expect_error(1'b0, ADDR_BIST_BUSY, '0);
    ahb_expect_error(1'b1, ADDR_BIST_START, 32'h3FF);
    ahb_expect_error(1'b0, ADDR_BIST_FAIL, '0);
    ahb_unlisted(1'b0, 12'h030, '0);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_IRQ_EN, 32'h2);
    ahb_write(ADDR_BAD_COUNT, 32'h0);
    ahb_expect(ADDR_BAD_COUNT, 32'h0);
    ahb_write(ADDR_STATUS, 32'h3);
    ahb_expect(ADDR_STATUS, 32'h104);
    ahb_write(ADDR_STATUS, 32'h4);
    ahb_expect(ADDR_STATUS, 32'h100);
    ahb_expect_error(1'b0, ADDR_BIST_DONE, '0);
    ahb_expect(ADDR_STATUS, 32'h104);
    ahb_write(ADDR_STATUS, 32'h4);
    ahb_clear();
    ahb_add(1'b0, ADDR_BIST_BUSY, '0);
    ahb_add(1'b0, 12'h01C, '0);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_go(1'b0);
    check(ahb_list[0].error, "read of BIST_BUSY in rst_n ended with OKAY");
    check(ahb_list[2].rdata == 32'h104, $sformatf("STATUS %08h after two ERROR responses in a row, expected 00000104",
                                                  ahb_list[2].rdata));
    tap_bist_start(10'h200);
    tap_expect_status(32'hC000_0000);
    stream_restart();

    // Release, with an access on every port in the first cycle allowed
    @(posedge clk);
    #(CLK_SKEW / 2.0);
    rst_n = 1'b1;
    release_ns = $realtime;
    fork
      begin
        int cleared;
        ahb_clear();
        ahb_add(1'b0, 12'hFFC, '0);
        for (int i = 0; i < 15; i++)
          ahb_add(1'b0, ADDR_STATUS, '0);
        ahb_go(1'b0);
        cleared = 1;
        while (cleared < ahb_length - 1 && ahb_list[cleared].rdata[8])
          cleared++;
        value = ahb_list[cleared].rdata;
        check(!value[8], "STATUS.CORE_RESET still set after the release");
        check(value == 32'h4, $sformatf("STATUS %08h after the rst_n release, expected ERR alone", value));
        check(ahb_list[cleared].ended - release_ns < 2.0 * clk_period + 8.0 * HCLK_PERIOD,
              "STATUS.CORE_RESET cleared late after the release");
        ahb_expect(ADDR_BIST_DONE, 32'h0);
        ahb_expect(ADDR_BIST_BUSY, 32'h0);
        ahb_expect(ADDR_BIST_FAIL, 32'h0);
      end
      begin
        tap_bist_start(10'h100);
        irq_must_be_low = 1'b0;
        tap_idle(4);
        tap_bist_status(status);
        check(status == 32'h1000_0000, $sformatf("TAP BIST_STATUS %08h after an accepted start, expected 10000000",
                                                  status));
      end
    join

    // The whole stream again
    wait_stream_done();
    bist_wait(10'h100, 40000);
    bist_expect(10'h100);
    check_bad_status(bad_total);
    expect_status_bit(1, 1'b1);
    expect_irq(1'b1, "with STATUS.BIST_DONE and IRQ_EN.BIST_DONE");
    both_lanes_fail_reset();
  endtask

  // hresetn comes after a stretch of good code-blocks, so that no BAD event
  // can be in flight across it
  task automatic run_reset_ahb();
    logic [31:0] value;
    bit error;
    int quiet;
    int zone;
    int later_bad;
    load_case("mixed");
    power_on();
    ahb_write(ADDR_IRQ_EN, 32'h3);
    zone = 4;
    quiet = -1;
    for (int b = block_total / 3; b + zone <= block_total && quiet < 0; b++) begin
      quiet = b;
      for (int i = b; i < b + zone; i++)
        if (blk_bad[i] || !blk_nonzero[i])
          quiet = -1;
    end
    if (quiet < 1) begin
      quiet = block_total / 2;
      zone = 0;
    end
    later_bad = 0;
    for (int b = quiet; b < block_total; b++)
      if (blk_bad[b])
        later_bad++;
    src_stop = quiet + zone < block_total ? blk_word_first[quiet + zone] : word_total;
    wait (exp_next > blk_beat_last[quiet - 1]);
    repeat (10) @(posedge hclk);
    ahb_read(ADDR_STATUS, value);
    expect_irq(value[1:0] != 2'b00, "before hresetn");

    // hresetn in a clk-domain access
    fork
      ahb_access(1'b0, ADDR_BIST_BUSY, '0, value, error);
      begin
        wait (ahb_in_data);
        @(posedge hclk);
        #(HCLK_SKEW);
        hresetn = 1'b0;
        $display("hresetn asserted at beat %0d, word %0d", exp_next, src_next);
      end
    join
    check(ahb_list[0].aborted, "the access in flight was not cut by hresetn");
    repeat (5) @(posedge hclk);

    // Synchronous release with a write in the first cycle
    #(HCLK_SKEW);
    hresetn = 1'b1;
    ahb_clear();
    ahb_add(1'b1, ADDR_IRQ_EN, 32'h1);
    ahb_add(1'b0, ADDR_IRQ_EN, '0);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_add(1'b0, ADDR_BAD_COUNT, '0);
    ahb_add(1'b0, ADDR_BIST_FAIL, '0);
    ahb_add(1'b0, ADDR_ID, '0);
    ahb_go(1'b1);
    check(ahb_list[1].rdata == 32'h1, $sformatf("IRQ_EN %08h after the first write", ahb_list[1].rdata));
    check(ahb_list[2].rdata == 32'h0, $sformatf("STATUS %08h after hresetn", ahb_list[2].rdata));
    check(ahb_list[3].rdata == 32'h0, $sformatf("BAD_COUNT %08h after hresetn", ahb_list[3].rdata));
    check(ahb_list[4].rdata == 32'h0, $sformatf("BIST_FAIL %08h after hresetn", ahb_list[4].rdata));
    check(ahb_list[5].rdata == ID_VALUE, $sformatf("ID %08h after hresetn", ahb_list[5].rdata));
    for (int i = 0; i < 6; i++)
      check(!ahb_list[i].error && !ahb_list[i].aborted, $sformatf("access %0d after hresetn failed", i));
    expect_irq(1'b0, "after hresetn");

    // hresetn in the second cycle of an ERROR response, STATUS.ERR clear after it
    hresetn_in_error(2, 12'h030);
    repeat (3) @(posedge hclk);
    #(HCLK_SKEW);
    hresetn = 1'b1;
    ahb_clear();
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_add(1'b1, 12'h104, 32'h3);
    ahb_add(1'b0, ADDR_IRQ_EN, '0);
    ahb_go(1'b1);
    check(ahb_list[0].rdata == 32'h0, $sformatf("STATUS %08h after hresetn in an ERROR response", ahb_list[0].rdata));
    check(ahb_list[2].rdata == 32'h0, $sformatf("IRQ_EN %08h after hresetn and a write to 0x104", ahb_list[2].rdata));

    // hresetn in the first cycle of an ERROR response, and an unlisted access
    // in the first cycle after the release
    hresetn_in_error(1, 12'hFFC);
    repeat (3) @(posedge hclk);
    #(HCLK_SKEW);
    hresetn = 1'b1;
    ahb_clear();
    ahb_add(1'b0, 12'h01C, '0);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_add(1'b1, ADDR_IRQ_EN, 32'h1);
    ahb_go(1'b1);
    check(ahb_list[1].rdata == 32'h4, $sformatf("STATUS %08h after an unlisted access in the first cycle after hresetn",
                                                ahb_list[1].rdata));
    check(exp_next <= blk_beat_last[quiet + zone - 1], "the stream ended before the last hresetn");
    expect_irq(1'b0, "after hresetn with STATUS.ERR set");

    src_stop = word_total;
    wait_stream_done();
    check_bad_status(later_bad);
    expect_irq(later_bad > 0, "with IRQ_EN.BAD at the end");
  endtask

  task automatic run_reset_tap();
    logic [63:0] captured;
    logic [3:0] shifted;
    bit out;
    load_case("mixed");
    power_on();
    irq_must_be_low = 1'b1;
    tap_ir(IR_BYPASS);
    src_stop = word_total;
    wait (exp_next >= beat_total / 5);
    tap_bist_start(10'h100);
    tap_idle(10);

    // trst_n in the middle of a shift
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b1, out);
    tap_step(1'b0, 1'b0, out);
    #7.3;
    trst_n = 1'b0;
    tms = 1'b1;
    $display("trst_n asserted at beat %0d, word %0d", exp_next, src_next);
    ahb_expect(ADDR_ID, ID_VALUE);
    repeat (4) @(posedge tck);
    #(TCK_SKEW);
    trst_n = 1'b1;

    // tms 0, 1, 1, 0, 0 from the first edge after the release
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    #(TCK_SKEW);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check(tap_state == TAP_SHIFT_IR, "bench TAP model not in Shift-IR");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_IDCODE[i], out);
      shifted[i] = out;
    end
    check(shifted == 4'b0001, $sformatf("Capture-IR after trst_n gave %04b", shifted));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_expect_idcode("after trst_n");

    // The start handed over before trst_n runs, and no other
    bist_wait(10'h100, 60000);
    bist_expect(10'h100);
    tap_expect_status(32'h0000_0100);
    wait_stream_done();
    check_bad_status(bad_total);
  endtask

  task automatic run_bist_ahb();
    logic [31:0] value;
    int pause;
    load_case("mixed");
    power_on();
    irq_must_be_low = 1'b1;
    ahb_write(ADDR_IRQ_EN, 32'h2);
    pause = block_total * 3 / 5;
    src_stop = blk_word_first[pause];

    wait (exp_next >= beat_total / 10);
    irq_must_be_low = 1'b0;
    ahb_write(ADDR_BIST_START, 32'h001);
    ahb_read(ADDR_BIST_BUSY, value);
    check(value[9:0] == 10'h001, $sformatf("BIST_BUSY %03h after the start of macro 0", value[9:0]));
    ahb_expect(ADDR_BIST_DONE, 32'h0);
    wait (exp_next >= beat_total * 3 / 20);
    ahb_write(ADDR_BIST_START, 32'h002);
    ahb_write(ADDR_BIST_START, 32'h001);
    wait (exp_next >= beat_total / 5);
    ahb_write(ADDR_BIST_START, 32'h00C);
    wait (exp_next >= beat_total / 4);
    ahb_write(ADDR_BIST_START, 32'h010);
    ahb_read(ADDR_BIST_BUSY, value);
    check(value[4], "BIST_BUSY bit 4 clear after its start");
    check(value[9:5] == 5'h0, $sformatf("BIST_BUSY %03h shows lane 1", value[9:0]));

    bist_wait(10'h01F, 60000);
    bist_expect(10'h01F);
    expect_status_bit(1, 1'b1);
    expect_irq(1'b1, "after the lane 0 BIST runs");
    tap_expect_status(32'h0000_001F);

    src_stop = word_total;
    wait_stream_done();
    ahb_write(ADDR_STATUS, 32'h2);
    expect_status_bit(1, 1'b0);
    expect_irq(1'b0, "after STATUS.BIST_DONE was cleared");
    check_bad_status(bad_total);
  endtask

  task automatic run_bist_tap();
    logic [31:0] value;
    int pause;
    longint start_56;
    longint start_7;
    longint cleared [10];
    bit seen [10];
    bit taps_done;
    bit repeated;
    load_case("mixed");
    power_on();
    irq_must_be_low = 1'b1;
    ahb_write(ADDR_IRQ_EN, 32'h2);
    pause = block_total * 3 / 5;
    src_stop = blk_word_first[pause];
    for (int m = 0; m < 10; m++) begin
      cleared[m] = -1;
      seen[m] = 1'b0;
    end
    taps_done = 1'b0;
    repeated = 1'b0;

    wait (exp_next >= beat_total / 10);
    irq_must_be_low = 1'b0;
    tap_bist_start(10'h060);
    start_56 = cycle;
    tap_bist_status(value);
    check(value[26:25] == 2'b11 && value[6:5] == 2'b00 && value[31:30] == 2'b00,
          $sformatf("TAP BIST_STATUS %08h after the start of macros 5 and 6", value));

    // TAP and AHB-Lite start macro 7 within a few cycles
    wait (exp_next >= beat_total * 3 / 20);
    fork
      tap_bist_start(10'h080);
      begin
        wait (tap_state == TAP_UPDATE_DR);
        ahb_write(ADDR_BIST_START, 32'h080);
      end
    join
    start_7 = cycle;

    fork
      begin
        wait (exp_next >= beat_total / 5);
        tap_bist_start(10'h100);
        tap_idle(8);
        tap_bist_start(10'h200);
        taps_done = 1'b1;
      end
      begin
        // Polls BUSY, and starts macro 5 a second time while it runs
        forever begin
          ahb_read(ADDR_BIST_BUSY, value);
          for (int m = 5; m < 10; m++) begin
            if (value[m])
              seen[m] = 1'b1;
            if (seen[m] && !value[m] && cleared[m] < 0)
              cleared[m] = cycle;
            check(!(value[m] && cleared[m] >= 0), $sformatf("BIST_BUSY bit %0d set again", m));
          end
          if (!repeated && cycle > start_56 + 3000) begin
            check(value[5], "macro 5 BIST ended within 3000 cycles");
            ahb_write(ADDR_BIST_START, 32'h020);
            repeated = 1'b1;
          end
          if (taps_done && value[9:5] == 5'h0)
            break;
          check(cycle < start_56 + 80000, "lane 1 BIST runs did not end");
          if (cycle >= start_56 + 80000)
            break;
          repeat (10) @(posedge hclk);
        end
      end
    join

    // One run for the double starts: macros 5 and 6 end together, and macro 7
    // takes no longer than they did.
    check(cleared[5] >= 0 && cleared[6] >= 0 && cleared[7] >= 0, "BIST_BUSY of macros 5 to 7 never seen set");
    check(cleared[5] - cleared[6] <= 400 && cleared[6] - cleared[5] <= 400,
          $sformatf("macro 5 ended %0d cycles after macro 6", cleared[5] - cleared[6]));
    check(cleared[7] - start_7 < cleared[6] - start_56 + 5000,
          $sformatf("macro 7 took %0d cycles, macros 5 and 6 %0d", cleared[7] - start_7, cleared[6] - start_56));
    tap_expect_status(32'h0000_03E0);
    bist_expect(10'h3E0);
    expect_status_bit(1, 1'b1);
    expect_irq(1'b1, "after the lane 1 BIST runs");

    src_stop = word_total;
    wait_stream_done();
    ahb_write(ADDR_STATUS, 32'h2);
    expect_irq(1'b0, "after STATUS.BIST_DONE was cleared");
    check_bad_status(bad_total);
    lane_fail_rerun();
  endtask

  task automatic run_bist_all();
    logic [31:0] value;
    longint start;
    longint both_busy;
    int taken_while_busy;
    longint cleared [10];
    longint shortest;
    longint longest;
    case_clear();
    for (int block = 0; block < 6; block++) begin
      add_word(header(4, 4, 0, 0, 0, STYLE_GOOD), 1'b1);
      add_zero_beats(4, 1'b0);
    end
    void'(index_blocks());
    power_on();
    irq_must_be_low = 1'b1;
    ahb_write(ADDR_IRQ_EN, 32'h2);
    irq_must_be_low = 1'b0;

    ahb_write(ADDR_BIST_START, 32'h3FF);
    start = cycle;
    ahb_expect(ADDR_BIST_BUSY, 32'h3FF);
    ahb_expect(ADDR_BIST_DONE, 32'h0);

    // Code-blocks offered while both lanes are out of rotation. The loader may
    // take the headers of two code-blocks and fill its two-word input buffer.
    first_word_cycle = -1;
    src_stop = word_total;
    both_busy = -1;
    taken_while_busy = 0;
    for (int m = 0; m < 10; m++)
      cleared[m] = -1;
    forever begin
      longint asked;
      asked = cycle;
      ahb_read(ADDR_BIST_BUSY, value);
      if (value[4:0] != 5'h0 && value[9:5] != 5'h0) begin
        both_busy = asked;
        taken_while_busy = src_next;
      end
      for (int m = 0; m < 10; m++)
        if (!value[m] && cleared[m] < 0)
          cleared[m] = cycle - start;
      if (value[9:0] == 10'h0)
        break;
      if (cycle - start > 60000) begin
        fail($sformatf("BIST_BUSY still %03h", value[9:0]));
        break;
      end
      repeat (10) @(posedge hclk);
    end
    check(both_busy > start, "BIST_BUSY never showed both lanes busy");
    check(taken_while_busy <= 4,
          $sformatf("%0d words were taken while both lanes were out of rotation", taken_while_busy));

    // A March operation takes a cycle of the one BIST port, so a run lasts at
    // least 23 N cycles on a two-port macro and 25 N on the bit-plane, less
    // the start hand-off that the start time here already counts. The upper
    // bound is one and a half times 10,800 and 21,000 cycles.
    $display("BIST cycles per macro: %0d %0d %0d %0d %0d, %0d %0d %0d %0d %0d", cleared[0], cleared[1], cleared[2],
             cleared[3], cleared[4], cleared[5], cleared[6], cleared[7], cleared[8], cleared[9]);
    for (int m = 0; m < 10; m++) begin
      shortest = (m % 5 == 4) ? 25 * 512 * 95 / 100 : 23 * 256 * 95 / 100;
      longest = (m % 5 == 4) ? 31500 : 16200;
      check(cleared[m] >= shortest && cleared[m] <= longest,
            $sformatf("BIST of macro %0d took %0d cycles", m, cleared[m]));
    end
    bist_expect(10'h3FF);
    expect_status_bit(1, 1'b1);
    expect_irq(1'b1, "after all BIST runs");
    tap_expect_status(32'h0000_03FF);
    wait_stream_done();
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [63:0] captured;
    logic [3:0] shifted;
    bit out;
    logic [11:0] unmapped [14];
    int bad_blocks;
    unmapped = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h104, 12'h420,
                 12'h808, 12'h824, 12'h82C, 12'hFFC};

    // Hand-made code-blocks: one bad of each kind, and good ones with no pass
    case_clear();
    add_word(header(2, 5, 1, 3, 0, STYLE_GOOD | 6'b000001), 1'b1);
    add_zero_beats(4, 1'b1);
    add_word(header(3, 9, 2, 5, 0, STYLE_GOOD) | 32'hC000_0000, 1'b1);
    add_zero_beats(9, 1'b0);
    add_word(header(0, 4, 0, 0, 0, STYLE_GOOD), 1'b1);
    add_zero_beats(1, 1'b1);
    add_word(header(1, 40, 0, 0, 0, STYLE_GOOD), 1'b1);
    add_zero_beats(10, 1'b1);
    add_word(header(4, 4, 3, 15, 0, STYLE_GOOD), 1'b1);
    add_zero_beats(4, 1'b1);
    add_word(header(3, 2, 0, 1, 5, STYLE_GOOD), 1'b0);
    add_word(32'h0, 1'b0);
    add_word(32'h0, 1'b1);
    add_zero_beats(3, 1'b1);
    add_word(header(2, 8, 1, 2, 1, STYLE_GOOD), 1'b0);
    add_word(32'h0000_0051, 1'b0);
    add_word(32'h1234_5678, 1'b0);
    add_word(32'h9ABC_DEF0, 1'b1);
    add_zero_beats(4, 1'b1);
    add_word(header(4, 1, 2, 3, 0, STYLE_GOOD), 1'b0);
    add_word(32'hFFFF_FFFF, 1'b0);
    add_word(32'hFFFF_FFFF, 1'b1);
    add_zero_beats(4, 1'b1);
    add_word(header(4, 4, 0, 1, 1, STYLE_GOOD), 1'b0);
    add_word(32'h0000_0003, 1'b0);
    add_word(32'h8000_0000, 1'b1);
    add_zero_beats(4, 1'b1);
    add_word(header(32, 32, 0, 0, 0, STYLE_GOOD | 6'b010000), 1'b1);
    add_zero_beats(256, 1'b0);
    add_word(header(4, 4, 0, 0, 0, STYLE_GOOD | 6'b000001), 1'b1);
    add_zero_beats(4, 1'b1);
    check(index_blocks() == bad_total, "hand-made stream: bad code-blocks miscounted");
    power_on();
    irq_must_be_low = 1'b1;

    // Reset values
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_IRQ_EN, 32'h0);
    ahb_expect(ADDR_STATUS, 32'h0);
    ahb_expect(ADDR_BAD_COUNT, 32'h0);
    ahb_expect(ADDR_BIST_START, 32'h0);
    ahb_expect(ADDR_BIST_DONE, 32'h0);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);
    ahb_expect(ADDR_BIST_BUSY, 32'h0);
    check(!irq, "irq high after reset");

    // Read-only, read/write and write-one-to-clear fields
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    ahb_expect(ADDR_IRQ_EN, 32'h3);
    ahb_write(ADDR_IRQ_EN, 32'hFFFF_FFFE);
    ahb_expect(ADDR_IRQ_EN, 32'h2);
    ahb_write(ADDR_IRQ_EN, 32'h0000_0001);
    ahb_expect(ADDR_IRQ_EN, 32'h1);
    ahb_write(ADDR_IRQ_EN, 32'h0);
    ahb_expect(ADDR_IRQ_EN, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_STATUS, 32'h0);
    ahb_write(ADDR_BAD_COUNT, 32'hFFFF_FFFF);
    ahb_expect(ADDR_BAD_COUNT, 32'h0);
    ahb_write(ADDR_BIST_DONE, 32'h3FF);
    ahb_write(ADDR_BIST_FAIL, 32'h3FF);
    ahb_write(ADDR_BIST_BUSY, 32'h3FF);
    ahb_expect(ADDR_BIST_DONE, 32'h0);
    ahb_expect(ADDR_BIST_FAIL, 32'h0);
    ahb_expect(ADDR_BIST_BUSY, 32'h0);

    // Unlisted addresses end with ERROR, read as 0 and take writes without
    // effect. The written data would clear IRQ_EN, STATUS.ERR and start BIST
    // runs if it reached a listed register, and irq must stay low throughout.
    ahb_write(ADDR_IRQ_EN, 32'h3);
    foreach (unmapped[i]) begin
      ahb_unlisted(1'b1, unmapped[i], 32'hFFFF_FFFC);
      ahb_expect(ADDR_STATUS, 32'h4);
      ahb_unlisted(1'b0, unmapped[i], '0);
    end
    expect_irq(1'b0, "with STATUS.ERR set and both enables");
    ahb_expect(ADDR_IRQ_EN, 32'h3);
    ahb_expect(ADDR_STATUS, 32'h4);
    ahb_expect(ADDR_BAD_COUNT, 32'h0);
    ahb_expect(ADDR_BIST_BUSY, 32'h0);
    ahb_expect(ADDR_BIST_DONE, 32'h0);
    ahb_write(ADDR_IRQ_EN, 32'h0);

    // STATUS.ERR is cleared by a write of bit 2 alone
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    ahb_expect(ADDR_STATUS, 32'h4);
    ahb_write(ADDR_STATUS, 32'h4);
    ahb_expect(ADDR_STATUS, 32'h0);

    // STATUS read in the second cycle of an ERROR response, and an unlisted
    // access in the cycle after a clk-domain access ends
    ahb_clear();
    ahb_add(1'b0, 12'h030, '0);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_add(1'b1, ADDR_STATUS, 32'h4);
    ahb_add(1'b0, ADDR_BIST_DONE, '0);
    ahb_add(1'b0, 12'h010, '0);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_add(1'b1, ADDR_STATUS, 32'h4);
    ahb_add(1'b1, ADDR_BIST_START, 32'h0);
    ahb_add(1'b1, 12'h01C, 32'h3FF);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_add(1'b0, ADDR_BIST_BUSY, '0);
    ahb_go(1'b0);
    check(ahb_list[1].rdata == 32'h4, $sformatf("STATUS %08h in the second ERROR cycle, expected 00000004",
                                                ahb_list[1].rdata));
    check(ahb_list[5].rdata == 32'h4 && ahb_list[9].rdata == 32'h4,
          $sformatf("STATUS %08h and %08h after unlisted accesses behind clk-domain ones, expected 00000004",
                    ahb_list[5].rdata, ahb_list[9].rdata));
    check(ahb_list[10].rdata == 32'h0, $sformatf("BIST_BUSY %08h after a write to 0x01C", ahb_list[10].rdata));
    ahb_write(ADDR_STATUS, 32'h4);

    // Back-to-back transfers
    ahb_clear();
    ahb_add(1'b1, ADDR_IRQ_EN, 32'h2);
    ahb_add(1'b0, ADDR_IRQ_EN, '0);
    ahb_add(1'b0, ADDR_BIST_DONE, '0);
    ahb_add(1'b1, ADDR_IRQ_EN, 32'h0);
    ahb_add(1'b0, ADDR_ID, '0);
    ahb_add(1'b0, ADDR_IRQ_EN, '0);
    ahb_go(1'b0);
    check(ahb_list[1].rdata == 32'h2 && ahb_list[2].rdata == 32'h0 && ahb_list[4].rdata == ID_VALUE
          && ahb_list[5].rdata == 32'h0, "back-to-back transfers read wrong values");

    // IDLE transfers and unselected ones are ignored
    @(posedge hclk);
    #(HCLK_SKEW);
    hsel = 1'b1;
    htrans = 2'b00;
    hwrite = 1'b1;
    haddr = ADDR_IRQ_EN;
    @(posedge hclk);
    #(HCLK_SKEW);
    hsel = 1'b0;
    htrans = 2'b10;
    hwdata = 32'h3;
    @(posedge hclk);
    #(HCLK_SKEW);
    drive_idle();
    hwdata = 32'h3;
    ahb_expect(ADDR_IRQ_EN, 32'h0);

    // An address phase held by another slave's wait states
    bus_hold = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDR_IRQ_EN;
    hwdata = 32'h3;
    repeat (3) @(posedge hclk);
    #(HCLK_SKEW);
    bus_hold = 1'b0;
    @(posedge hclk);
    #(HCLK_SKEW);
    ahb_in_data = 1'b1;
    drive_idle();
    hwdata = 32'h1;
    @(posedge hclk);
    check(hreadyout && !hresp, "write after a held address phase was not zero-wait OKAY");
    #(HCLK_SKEW);
    ahb_in_data = 1'b0;
    ahb_expect(ADDR_IRQ_EN, 32'h1);
    ahb_write(ADDR_IRQ_EN, 32'h0);

    // BAD status, count and interrupt
    src_stop = blk_word_first[1];
    wait (exp_next >= blk_beat_last[0] + 1);
    expect_status_bit(0, 1'b1);
    ahb_expect(ADDR_BAD_COUNT, 32'h1);
    expect_irq(1'b0, "with IRQ_EN clear");
    irq_must_be_low = 1'b0;
    ahb_write(ADDR_IRQ_EN, 32'h1);
    expect_irq(1'b1, "with STATUS.BAD and IRQ_EN.BAD");
    ahb_write(ADDR_IRQ_EN, 32'h2);
    expect_irq(1'b0, "with IRQ_EN.BIST_DONE alone");
    ahb_write(ADDR_IRQ_EN, 32'h3);
    expect_irq(1'b1, "with both enables");
    ahb_write(ADDR_STATUS, 32'h2);
    expect_status_bit(0, 1'b1);
    expect_irq(1'b1, "after clearing STATUS.BIST_DONE alone");
    ahb_write(ADDR_STATUS, 32'h1);
    ahb_expect(ADDR_STATUS, 32'h0);
    expect_irq(1'b0, "after clearing STATUS.BAD");
    ahb_expect(ADDR_BAD_COUNT, 32'h1);

    // The last bad code-block is held back for the STATUS clear further down
    src_stop = blk_word_first[block_total - 1];
    wait (exp_next >= blk_beat_first[block_total - 1]);
    repeat (200) @(posedge clk);
    check_bad_status(bad_total - 1);
    expect_irq(1'b1, "after the other bad code-blocks");
    ahb_write(ADDR_BAD_COUNT, 32'h0);
    ahb_expect(ADDR_BAD_COUNT, 32'h0);
    ahb_write(ADDR_STATUS, 32'h1);
    ahb_write(ADDR_IRQ_EN, 32'h2);
    expect_irq(1'b0, "with STATUS clear");

    // BIST_DONE status and interrupt, and a second run after the first
    ahb_write(ADDR_BIST_START, 32'h008);
    ahb_expect(ADDR_BIST_BUSY, 32'h008);
    bist_wait(10'h008, 40000);
    bist_expect(10'h008);
    expect_status_bit(1, 1'b1);
    expect_irq(1'b1, "with STATUS.BIST_DONE and IRQ_EN.BIST_DONE");
    ahb_write(ADDR_BIST_START, 32'h008);
    ahb_expect(ADDR_BIST_BUSY, 32'h008);
    ahb_expect(ADDR_BIST_DONE, 32'h0);
    ahb_write(ADDR_STATUS, 32'h2);
    ahb_expect(ADDR_STATUS, 32'h0);
    expect_irq(1'b0, "after clearing STATUS.BIST_DONE");
    bist_wait(10'h008, 40000);
    bist_expect(10'h008);
    expect_status_bit(1, 1'b1);
    expect_irq(1'b1, "after the second run");

    // A clear of all three STATUS bits in the cycle that an ERROR response
    // starts: BAD and BIST_DONE are cleared, ERR stays set
    src_stop = word_total;
    wait_stream_done();
    expect_status_bit(0, 1'b1);
    ahb_unlisted(1'b0, 12'hFFC, '0);
    ahb_clear();
    ahb_add(1'b1, ADDR_STATUS, 32'h7);
    ahb_add(1'b0, 12'h01C, '0);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_add(1'b1, ADDR_STATUS, 32'h4);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_go(1'b0);
    check(ahb_list[2].rdata == 32'h4,
          $sformatf("STATUS %08h after a clear in the cycle an ERROR started, expected 00000004", ahb_list[2].rdata));
    check(ahb_list[4].rdata == 32'h0, $sformatf("STATUS %08h after clearing ERR, expected 0", ahb_list[4].rdata));
    expect_irq(1'b0, "after clearing STATUS");
    ahb_expect(ADDR_BAD_COUNT, 32'h1);
    ahb_write(ADDR_STATUS, 32'h2);
    expect_irq(1'b0, "after clearing STATUS.BIST_DONE again");

    // IDCODE, BIST_STATUS and BYPASS for every instruction code
    tap_expect_idcode("after power-on");
    tap_expect_status(32'h0000_0008);
    for (int code = 0; code < 16; code++) begin
      tap_ir(4'(code));
      if (code == 1)
        tap_expect_idcode("with IR 0001");
      else if (code == 9)
        tap_expect_status(32'h0000_0008);
      else if (code != 8) begin
        tap_dr(8, 64'hB2, captured);
        check(captured[7:0] == 8'h64, $sformatf("IR %04b: %02h through BYPASS, expected 64", code, captured[7:0]));
      end
    end
    tap_ir(IR_BYPASS);
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_expect_idcode("after Test-Logic-Reset by tms");
    tap_ir(IR_BYPASS);
    #13.1;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(posedge tck);
    #(TCK_SKEW);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, out);
    tap_expect_idcode("after trst_n");

    // Scans paused half way, and the short paths through the controller
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IR_IDCODE[i], out);
      shifted[i] = out;
      if (i == 1) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    check(shifted == 4'b0001, $sformatf("Capture-IR gave %04b in a paused scan", shifted));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    captured = '0;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 9 || i == 31, 1'b0, out);
      captured[i] = out;
      if (i == 9) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE read %08h in a paused scan", captured[31:0]));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check(tap_state == TAP_IDLE, "paused scans did not end in Run-Test/Idle");
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_expect_idcode("after a scan with no shift");
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    check(tap_state == TAP_RESET, "bench TAP model not in Test-Logic-Reset");
    tap_step(1'b0, 1'b0, out);
    tap_expect_idcode("after Select-IR to Test-Logic-Reset");
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "";
    if ($value$plusargs("seed=%d", seed)) begin
      src_random = xorshift(32'(seed) ^ 32'h1234_5679);
      snk_random = xorshift(32'(seed) ^ 32'h0BAD_5EED);
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("sram_fault=%s", fault_list));
    void'($value$plusargs("errors_max=%d", errors_max));
    $display("test %s, clk period %0.3f ns", test, clk_period);
    case (test)
      "workload": run_stream("workload", 1'b0);
      "sizes": begin
        run_stream("sizes", 1'b0);
        next_case("passes");
      end
      "passes": run_stream("passes", 1'b0);
      "rate": run_rate();
      "bad": run_bad();
      "backpressure": run_stream("mixed", 1'b1);
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_tap": run_reset_tap();
      "bist_ahb": run_bist_ahb();
      "bist_tap": run_bist_tap();
      "regs": run_regs();
      "bist_all": run_bist_all();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    if (test != "workload")
      $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
