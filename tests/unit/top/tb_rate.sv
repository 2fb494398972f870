`timescale 1ps/1ps
module tb_rate;

  parameter int LANES = 3;
  parameter string CASE = "noisy";

  localparam int WORDS_MAX = 32768;
  localparam int BEATS_MAX = 32768;
  localparam longint RATE_MIN = 2000;  // symbols per lane per 1000 cycles
  localparam longint STALL_CYCLES = 40000;

  int errors;

  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic trst_n = 0;
  always #4348 clk = !clk;
  always #10000 hclk = !hclk;
  always #20000 tck = !tck;

  logic        cb_valid = 0;
  logic        cb_ready;
  logic        cb_last = 0;
  logic [31:0] cb_data = '0;
  logic        cf_valid;
  logic        cf_ready = 1;
  logic        cf_last;
  logic [63:0] cf_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        tdo;
  logic        tdo_en;
  logic [15:0] scan_out;

  gander_t1d #(.LANES(LANES)) u_dut (
    .clk(clk), .rst_n(rst_n), .cb_valid(cb_valid), .cb_ready(cb_ready), .cb_last(cb_last),
    .cb_data(cb_data), .cf_valid(cf_valid), .cf_ready(cf_ready), .cf_last(cf_last), .cf_data(cf_data),
    .hclk(hclk), .hresetn(hresetn), .hsel(1'b0), .haddr(12'h0), .htrans(2'b00), .hwrite(1'b0),
    .hsize(3'b010), .hwdata(32'h0), .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq), .tck(tck), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .tdo_en(tdo_en), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out));

  // VECTORS
  logic [35:0] in_words [WORDS_MAX];
  logic [67:0] out_beats [BEATS_MAX];
  logic [31:0] meta [8];
  int          word_total;
  int          beat_total;
  longint      symbol_total;

  task automatic load_case();
    string base = {"tests/cases/", CASE};
    foreach (meta[i]) meta[i] = '1;
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[0] == 0 || meta[0] >= WORDS_MAX || meta[1] == 0 || meta[1] >= BEATS_MAX || meta[4] != 0)
      $fatal(1, "tb_rate: %s.meta.hex is missing or out of range", base);
    word_total = int'(meta[0]);
    beat_total = int'(meta[1]);
    symbol_total = longint'(meta[3]);
    for (int i = 0; i <= word_total; i++) in_words[i] = '1;
    for (int i = 0; i <= beat_total; i++) out_beats[i] = '1;
    $readmemh({base, ".in.hex"}, in_words);
    $readmemh({base, ".out.hex"}, out_beats);
    for (int i = 0; i < word_total; i++)
      if (in_words[i][35:33] != 3'b000) $fatal(1, "tb_rate: %s.in.hex is short at line %0d", base, i + 1);
    for (int i = 0; i < beat_total; i++)
      if (out_beats[i][67:65] != 3'b000) $fatal(1, "tb_rate: %s.out.hex is short at line %0d", base, i + 1);
    if (in_words[word_total] !== '1 || out_beats[beat_total] !== '1)
      $fatal(1, "tb_rate: %s is longer than its meta file says", base);
  endtask

  // SOURCE AND SINK
  // A word is offered in every cycle from the first on, and every beat is taken at once.
  int     next_word;
  int     next_beat;
  longint cycle;
  longint first_word_cycle = -1;
  longint last_beat_cycle;
  longint last_progress;
  bit     streaming = 0;

  always @(posedge clk) begin
    cycle++;
    if (streaming) begin
      if (cb_valid && cb_ready) begin
        if (first_word_cycle < 0) first_word_cycle = cycle;
        next_word++;
        last_progress = cycle;
      end
      if (cf_valid) begin
        if (next_beat >= beat_total) begin
          errors++;
          $display("FAIL beat beyond the end of the case at %0t", $time);
        end else begin
          if ({cf_last, cf_data} != out_beats[next_beat][64:0]) begin
            errors++;
            if (errors <= 10)
              $display("FAIL beat %0d: got last %b data %016h, expected last %b data %016h", next_beat, cf_last,
                       cf_data, out_beats[next_beat][64], out_beats[next_beat][63:0]);
          end
          next_beat++;
          last_beat_cycle = cycle;
          last_progress = cycle;
        end
      end
      if (cycle - last_progress > STALL_CYCLES)
        $fatal(1, "tb_rate: nothing moved for %0d cycles (word %0d, beat %0d)", STALL_CYCLES, next_word, next_beat);
    end
    #1000;
    cb_valid = streaming && next_word < word_total;
    {cb_last, cb_data} = cb_valid ? in_words[next_word][32:0] : {1'b1, 32'hDEAD_BEEF};
  end

  // RUN
  longint window;
  longint rate;

  initial begin
    errors = 0;
    load_case();
    #100000;
    rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    trst_n = 1;
    repeat (20) @(posedge clk);
    next_word = 0;
    next_beat = 0;
    last_progress = cycle;
    streaming = 1;
    wait (next_beat >= beat_total);
    repeat (100) @(posedge clk);

    window = last_beat_cycle - first_word_cycle + 1;
    rate = symbol_total * 1000 / (LANES * window);
    $display("%s case, %0d lanes: %0d symbols per lane per 1000 cycles over %0d cycles", CASE, LANES, rate, window);
    if (rate < RATE_MIN) begin
      errors++;
      $display("FAIL %0d symbols per lane per 1000 cycles, below %0d", rate, RATE_MIN);
    end

    if (errors != 0) $fatal(1, "tb_rate: %0d checks failed", errors);
    $display("tb_rate PASS: %0d beats, %0d symbols per lane per 1000 cycles", beat_total, rate);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "tb_rate: time-out");
  end

endmodule
