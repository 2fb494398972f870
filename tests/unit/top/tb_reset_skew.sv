`timescale 1ps/1ps
module tb_reset_skew;

  localparam int MACROS = 10;
  localparam logic [11:0] ADDR_IRQ_EN    = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_BAD_COUNT = 12'h00C;
  localparam int PHASES = 80;
  localparam int HCLK_PERIOD = 20000;
  localparam int SKEWS_PS [5] = '{0, 500, 1000, 2000, 3000};
  localparam int EVENTS = 5;

  int errors;
  int checks;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  always #4348 clk = !clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // RESET BRANCHES
  // core_rst_n reaches the event counters at once and the CORE_RESET synchronizer skew_ps later,
  // as two branches of the reset tree can in the layout.
  int   skew_ps = 0;
  logic core_rst_n;
  logic flag_rst_n_late;
  logic flag_rst_n;

  reset_sync u_rst_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

  always @(core_rst_n) flag_rst_n_late <= #(skew_ps) core_rst_n;
  assign flag_rst_n = (skew_ps == 0) ? core_rst_n : flag_rst_n_late;

  // DUT
  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [31:0]       hwdata;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;
  logic              irq;
  logic              ahb_req;
  logic [1:0]        ahb_sel;
  logic              ahb_write;
  logic [MACROS-1:0] ahb_wdata;
  logic              ahb_ack;
  logic [MACROS-1:0] ahb_rdata;
  logic              ahb_ready;
  logic              tap_ack;
  logic              tap_ready;
  logic              snap_req;
  logic [3*MACROS-1:0] snap_data;
  logic              bad_event = 0;
  logic [3:0]        bad_gray;
  logic [2:0]        done_gray;
  logic [MACROS-1:0] bist_start;
  logic [MACROS-1:0] bist_done;

  core_regs #(.MACROS(MACROS)) u_core_regs (
    .clk(clk), .rst_n(core_rst_n),
    .ahb_req(ahb_req), .ahb_sel(ahb_sel), .ahb_write(ahb_write), .ahb_wdata(ahb_wdata),
    .ahb_ack(ahb_ack), .ahb_rdata(ahb_rdata), .ahb_ready(ahb_ready),
    .tap_req(1'b0), .tap_start('0), .tap_ack(tap_ack), .tap_ready(tap_ready),
    .snap_req(snap_req), .snap_data(snap_data), .snap_ack(snap_req),
    .bad_event(bad_event), .bad_gray(bad_gray), .done_gray(done_gray),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail('0), .bist_busy('0));

  ahb_regs #(.MACROS(MACROS)) u_ahb (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hwdata(hwdata), .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .irq(irq), .core_rst_n(flag_rst_n), .core_ready(ahb_ready), .core_req(ahb_req),
    .core_sel(ahb_sel), .core_write(ahb_write), .core_wdata(ahb_wdata), .core_ack(ahb_ack),
    .core_rdata(ahb_rdata), .bad_gray(bad_gray), .done_gray(done_gray));

  // BIST completions come from controllers that the clk-domain reset clears.
  logic [MACROS-1:0] done_level = '0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) bist_done <= '0;
    else bist_done <= done_level;
  end

  // AHB-LITE MASTER
  task automatic ahb_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    hsel   = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = addr;
    @(posedge hclk);
    #1;
    hsel   = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = wdata;
    do @(negedge hclk); while (!hreadyout);
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
    #1;
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    ahb_access(addr, 0, '0, rdata, error);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    ahb_access(addr, 1, wdata, rdata, error);
  endtask

  task automatic expect_read(input string what, input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    checks++;
    bus_read(addr, rdata);
    if (rdata !== want) begin
      errors++;
      $display("FAIL %s: read %h, expected %h at %0t", what, rdata, want, $time);
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      bus_read(ADDR_STATUS, status);
      polls++;
    end while (status[8] && polls < 20);
    checks++;
    if (status[8]) begin
      errors++;
      $display("FAIL STATUS.CORE_RESET still set after the rst_n release at %0t", $time);
    end
  endtask

  // EVENTS
  task automatic bad_events();
    for (int i = 0; i < EVENTS; i++) begin
      @(posedge clk);
      bad_event <= 1;
      @(posedge clk);
      bad_event <= 0;
    end
  endtask

  task automatic done_events();
    for (int i = 0; i < EVENTS; i++) begin
      @(posedge clk);
      done_level <= 10'h001;
      repeat (2) @(posedge clk);
      done_level <= '0;
      repeat (2) @(posedge clk);
    end
  endtask

  // ONE TRIAL
  // field 0 counts bad code-blocks, field 1 BIST completions. The counts stand at EVENTS, the STATUS bit
  // is cleared and its IRQ_EN bit set when rst_n falls phase steps after a rising edge of hclk.
  bit irq_watch = 0;
  bit irq_rose;

  always @(posedge irq) if (irq_watch) irq_rose = 1;

  task automatic trial(input int field, input int phase, output bit bad);
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] count_after;
    logic [31:0] status_after;
    logic [31:0] status_released;

    rst_n = 1;
    wait_core_ready();
    bus_write(ADDR_IRQ_EN, 32'h0);
    bus_write(ADDR_BAD_COUNT, 32'h0);
    bus_write(ADDR_STATUS, 32'h7);
    if (field == 0) bad_events();
    else done_events();
    repeat (8) @(posedge hclk);
    #1;
    expect_read("STATUS after the events", ADDR_STATUS, field == 0 ? 32'h1 : 32'h2);
    bus_write(ADDR_STATUS, 32'h7);
    bus_write(ADDR_IRQ_EN, field == 0 ? 32'h1 : 32'h2);
    bus_read(ADDR_BAD_COUNT, count);
    bus_read(ADDR_STATUS, status);
    checks++;
    if (count !== (field == 0 ? EVENTS : 0) || status !== 32'h0 || irq !== 0) begin
      errors++;
      $display("FAIL set-up of phase %0d: BAD_COUNT %0d, STATUS %h, irq %b", phase, count, status, irq);
    end

    irq_rose = 0;
    irq_watch = 1;
    @(posedge hclk);
    #((2 * phase + 1) * HCLK_PERIOD / (2 * PHASES));
    rst_n = 0;
    repeat (10) @(posedge hclk);
    #1;
    bus_read(ADDR_BAD_COUNT, count_after);
    bus_read(ADDR_STATUS, status_after);
    rst_n = 1;
    wait_core_ready();
    repeat (8) @(posedge hclk);
    #1;
    bus_read(ADDR_STATUS, status_released);
    irq_watch = 0;

    checks++;
    bad = count_after !== count || status_after !== 32'h100 || status_released !== 32'h0 || irq_rose;
    if (bad) begin
      errors++;
      $display("FAIL %s, skew %0d ps, rst_n %0d ps after hclk: BAD_COUNT %0d to %0d, STATUS %h in reset and %h after, irq %s",
               field_name(field), skew_ps, (2 * phase + 1) * HCLK_PERIOD / (2 * PHASES), count, count_after,
               status_after, status_released, irq_rose ? "rose" : "low");
    end
  endtask

  function automatic string field_name(input int field);
    if (field == 0) return "bad code-blocks";
    return "BIST completions";
  endfunction

  // SWEEP
  bit bad;
  int failed;

  initial begin
    errors = 0;
    checks = 0;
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

    for (int field = 0; field < 2; field++) begin
      foreach (SKEWS_PS[s]) begin
        skew_ps = SKEWS_PS[s];
        failed = 0;
        for (int phase = 0; phase < PHASES; phase++) begin
          trial(field, phase, bad);
          if (bad) failed++;
        end
        $display("%s, skew %0d ps: %0d of %0d phases changed BAD_COUNT, STATUS or irq", field_name(field),
                 skew_ps, failed, PHASES);
      end
    end

    if (errors != 0) $fatal(1, "tb_reset_skew: %0d of %0d checks failed", errors, checks);
    $display("tb_reset_skew PASS: %0d checks", checks);
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "tb_reset_skew: time-out");
  end

endmodule
