`timescale 1ps/1ps
module tb_top;

  int break_case;
  int errors;
  int checks;

  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic trst_n = 0;
  always #4348 clk = !clk;
  always #10000 hclk = !hclk;
  always #20000 tck = !tck;

  logic        cb_valid;
  logic        cb_ready;
  logic        cb_last;
  logic [31:0] cb_data;
  logic        cf_valid;
  logic        cf_ready;
  logic        cf_last;
  logic [63:0] cf_data;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        tdo;
  logic        tdo_en;
  logic [15:0] scan_out;

  gander_t1d u_dut (
    .clk(clk), .rst_n(rst_n), .cb_valid(cb_valid), .cb_ready(cb_ready), .cb_last(cb_last),
    .cb_data(cb_data), .cf_valid(cf_valid), .cf_ready(cf_ready), .cf_last(cf_last), .cf_data(cf_data),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(3'b010), .hwdata(hwdata), .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq), .tck(tck), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .tdo_en(tdo_en), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out));

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  task automatic expect_equal(input string what, input int got, input int want);
    checks++;
    if (checks == break_case) want = want + 1;
    if (got != want) fail($sformatf("%0d %s: got %0d (%h), expected %0d (%h)", checks, what, got, got, want, want));
  endtask

  // CODE-BLOCK STREAM
  // Blocks have random segment words; bad ones use each fault class in turn.
  logic [32:0] stream [$];
  int          expected_beats [$];
  bit          expected_bad [$];
  int          bad_sent;
  int          gap_percent;

  task automatic send_block(input int width, input int height, input int plane, input int passes, input int fault);
    logic [31:0] header;
    int lengths[$];
    logic [32:0] words[$];
    int total = 0;
    header = 32'(width) | 32'(height) << 6 | 32'($urandom_range(3)) << 12 | 32'(plane) << 14
           | 32'(passes) << 18 | 32'h0E << 24;
    if (fault == 1) header[24] = 1;
    if (fault == 2) header[5:0] = 6'd40;
    words.push_back({1'b0, header});
    for (int i = 0; i < passes; i++) lengths.push_back($urandom_range(12));
    for (int k = 0; k < (passes + 3) / 4; k++) begin
      logic [31:0] word = '0;
      for (int j = 0; j < 4 && 4 * k + j < passes; j++) word[8*j +: 8] = 8'(lengths[4*k+j]);
      words.push_back({1'b0, word});
    end
    foreach (lengths[i]) total += lengths[i];
    for (int w = 0; w < total; w++) words.push_back({1'b0, $urandom()});
    if (fault == 3 && total > 2) begin
      void'(words.pop_back());
      void'(words.pop_back());
    end else if (fault == 3) begin
      fault = 0;
    end
    if (fault == 4) words.push_back({1'b0, 32'h1234_5678});
    words[words.size() - 1][32] = 1'b1;
    foreach (words[i]) stream.push_back(words[i]);
    expected_beats.push_back((header[5:0] == 0 || header[11:6] == 0) ? 1
                             : int'(header[5:0]) * ((int'(header[11:6]) + 3) / 4));
    expected_bad.push_back(fault != 0);
    if (fault != 0) bad_sent++;
  endtask

  always @(posedge clk) begin
    if (cb_valid && cb_ready) void'(stream.pop_front());
    #1;
    if (stream.size() > 0 && (cb_valid && !cb_ready || $urandom_range(99) >= gap_percent)) begin
      cb_valid = 1;
      {cb_last, cb_data} = stream[0];
    end else begin
      cb_valid = 0;
      cb_last = 0;
      cb_data = 'x;
    end
    cf_ready = $urandom_range(99) < 70;
  end

  // BEAT MONITOR
  int beat_in_block;
  int blocks_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (cf_valid) fail("cf_valid in rst_n");
      if (cb_ready) fail("cb_ready in rst_n");
    end else if (cf_valid && cf_ready) begin
      if (blocks_out >= expected_beats.size()) begin
        fail("beat beyond the blocks sent");
      end else begin
        if (expected_bad[blocks_out] && cf_data != 0) fail($sformatf("block %0d is bad but a beat is not zero", blocks_out));
        beat_in_block++;
        if (cf_last || beat_in_block == expected_beats[blocks_out]) begin
          expect_equal($sformatf("block %0d beats up to cf_last", blocks_out), beat_in_block,
                       cf_last ? expected_beats[blocks_out] : -1);
          blocks_out++;
          beat_in_block = 0;
        end
      end
    end
  end

  // AHB-LITE
  task automatic ahb(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwdata = wdata;
    do @(negedge hclk); while (!hreadyout);
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
    #1;
  endtask

  task automatic drain(input int limit);
    int count = 0;
    while (blocks_out < expected_beats.size() && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) fail($sformatf("time-out with %0d of %0d blocks out", blocks_out, expected_beats.size()));
  endtask

  logic [31:0] rdata;
  logic        error;
  int          first_beats;

  initial begin
    if (!$value$plusargs("break=%d", break_case)) break_case = -1;
    errors = 0;
    checks = 0;
    bad_sent = 0;
    gap_percent = 20;
    cb_valid = 0;
    cf_ready = 1;
    hsel = 0;
    htrans = 0;
    hwrite = 0;
    haddr = 0;
    hwdata = 0;
    #100000;
    rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    trst_n = 1;
    ahb(12'h004, 1, 32'h1, rdata, error);

    // Traffic with every fault class
    for (int i = 0; i < 40; i++) begin
      int plane = 1 + $urandom_range(13);
      send_block(1 + $urandom_range(31), 1 + $urandom_range(31), plane, $urandom_range(3 * plane + 1), i % 5);
    end
    drain(400000);
    repeat (20) @(posedge hclk);
    ahb(12'h00C, 0, 0, rdata, error);
    expect_equal("BAD_COUNT", int'(rdata), bad_sent);
    ahb(12'h008, 0, 0, rdata, error);
    expect_equal("STATUS", int'(rdata), 1);
    expect_equal("irq", int'(irq), 1);

    // BIST of every lane 1 macro beside traffic
    ahb(12'h020, 1, 32'h3E0, rdata, error);
    expect_equal("BIST_START response", int'(error), 0);
    for (int i = 0; i < 20; i++) send_block(4, 8, 3, 7, 0);
    drain(400000);
    for (int i = 0; i < 2000 && !(rdata == 32'h3E0 && !error); i++) begin
      repeat (50) @(posedge hclk);
      ahb(12'h024, 0, 0, rdata, error);
    end
    expect_equal("BIST_DONE of lane 1", int'(rdata), 32'h3E0);
    ahb(12'h02C, 0, 0, rdata, error);
    expect_equal("BIST_BUSY after the runs", int'(rdata), 0);

    // rst_n in mid-traffic: everything in flight is lost, then decoding resumes
    for (int i = 0; i < 10; i++) send_block(8, 8, 6, 10, 0);
    repeat (300) @(posedge clk);
    #1;
    rst_n = 0;
    repeat (5) @(posedge clk);
    ahb(12'h024, 0, 0, rdata, error);
    expect_equal("BIST_DONE in rst_n", int'(error), 1);
    ahb(12'h008, 0, 0, rdata, error);
    expect_equal("STATUS.CORE_RESET", int'(rdata[8]), 1);
    stream.delete();
    expected_beats.delete();
    expected_bad.delete();
    blocks_out = 0;
    beat_in_block = 0;
    @(negedge clk);
    rst_n = 1;
    for (int i = 0; i < 10; i++) send_block(2 + i, 3 + i, 2, 5, i % 5);
    drain(200000);
    repeat (20) @(posedge hclk);
    ahb(12'h024, 0, 0, rdata, error);
    expect_equal("BIST_DONE lost in rst_n", int'(rdata), 0);

    if (errors != 0) $fatal(1, "tb_top: %0d checks failed", errors);
    $display("tb_top PASS: %0d checks", checks);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "tb_top: time-out");
  end

endmodule
