`timescale 1ps/1ps
module tb_handoff;

  localparam int MACROS = 10;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_BIST_START = 12'h020;
  localparam logic [11:0] ADDR_BIST_DONE  = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL  = 12'h028;
  localparam logic [MACROS-1:0] START_MASK  = 10'h01F;
  localparam logic [MACROS-1:0] DONE_VALUE  = 10'h2A5;
  localparam logic [MACROS-1:0] FAIL_VALUE  = 10'h0C3;
  localparam logic [MACROS-1:0] BUSY_VALUE  = 10'h118;
  localparam int CLK_HALF  = 4348;
  localparam int HCLK_HALF = 10000;
  localparam int TCK_HALF  = 20000;
  localparam int STEP_PS   = 250;

  int errors;
  int checks;

  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic trst_n = 0;

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;
  always #TCK_HALF tck = !tck;

  // DUT
  logic                core_rst_n;
  logic                hsel = 0;
  logic [11:0]         haddr = '0;
  logic [1:0]          htrans = '0;
  logic                hwrite = 0;
  logic [31:0]         hwdata = '0;
  logic [31:0]         hrdata;
  logic                hreadyout;
  logic                hresp;
  logic                irq;
  logic                tms = 1;
  logic                tdi = 0;
  logic                tdo;
  logic                tdo_en;
  logic                ahb_req;
  logic [1:0]          ahb_sel;
  logic                ahb_write;
  logic [MACROS-1:0]   ahb_wdata;
  logic                ahb_ack;
  logic [MACROS-1:0]   ahb_rdata;
  logic                ahb_ready;
  logic                tap_req;
  logic [MACROS-1:0]   tap_start;
  logic                tap_ack;
  logic                tap_ready;
  logic                snap_req;
  logic [3*MACROS-1:0] snap_data;
  logic                snap_ack;
  logic [3:0]          bad_gray;
  logic [2:0]          done_gray;
  logic [MACROS-1:0]   bist_start;
  logic [MACROS-1:0]   bist_done;
  logic [MACROS-1:0]   bist_fail;
  logic [MACROS-1:0]   bist_busy;

  // PER-BIT CLEAR SKEW
  // With skew_on, each data line from the hclk and tck sides reaches core_regs with its own delay, so
  // that a reset which clears the lines together reaches the receiving flops bit by bit. core_sel
  // arrives before core_write, which turns a cleared write to BIST_FAIL into a write to BIST_START.
  localparam int AHB_LINES = 3 + MACROS;
  bit skew_on = 0;

  logic [AHB_LINES-1:0] ahb_lines;
  logic [AHB_LINES-1:0] ahb_lines_late;
  logic [AHB_LINES-1:0] ahb_lines_in;
  logic [MACROS-1:0]    tap_start_late;
  logic [MACROS-1:0]    tap_start_in;

  assign ahb_lines = {ahb_sel, ahb_write, ahb_wdata};

  for (genvar b = 0; b < AHB_LINES; b++) begin : g_ahb_skew
    localparam int DELAY = (b >= MACROS + 1) ? 500 : (b == MACROS) ? 3000 : (b < 5) ? 500 + 600 * b : 1000;
    always @(ahb_lines[b]) ahb_lines_late[b] <= #(DELAY) ahb_lines[b];
  end

  for (genvar b = 0; b < MACROS; b++) begin : g_tap_skew
    localparam int DELAY = (b < 5) ? 3000 - 600 * b : 1000;
    always @(tap_start[b]) tap_start_late[b] <= #(DELAY) tap_start[b];
  end

  assign ahb_lines_in = skew_on ? ahb_lines_late : ahb_lines;
  assign tap_start_in = skew_on ? tap_start_late : tap_start;

  reset_sync u_rst_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

  core_regs #(.MACROS(MACROS)) u_core_regs (
    .clk(clk), .rst_n(core_rst_n),
    .ahb_req(ahb_req), .ahb_sel(ahb_lines_in[AHB_LINES-1 -: 2]), .ahb_write(ahb_lines_in[MACROS]),
    .ahb_wdata(ahb_lines_in[MACROS-1:0]), .ahb_ack(ahb_ack), .ahb_rdata(ahb_rdata), .ahb_ready(ahb_ready),
    .tap_req(tap_req), .tap_start(tap_start_in), .tap_ack(tap_ack), .tap_ready(tap_ready),
    .snap_req(snap_req), .snap_data(snap_data), .snap_ack(snap_ack),
    .bad_event(1'b0), .bad_gray(bad_gray), .done_gray(done_gray),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail), .bist_busy(bist_busy));

  ahb_regs #(.MACROS(MACROS)) u_ahb (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hwdata(hwdata), .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .irq(irq), .core_rst_n(core_rst_n), .core_ready(ahb_ready), .core_req(ahb_req),
    .core_sel(ahb_sel), .core_write(ahb_write), .core_wdata(ahb_wdata), .core_ack(ahb_ack),
    .core_rdata(ahb_rdata), .bad_gray(bad_gray), .done_gray(done_gray));

  tap #(.MACROS(MACROS)) u_tap (
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
    .core_rst_n(core_rst_n), .core_ready(tap_ready), .start_req(tap_req), .start_bits(tap_start),
    .start_ack(tap_ack), .snap_req(snap_req), .snap_data(snap_data), .snap_ack(snap_ack));

  // BIST status as the lanes hold it, lost in the clk-domain reset
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done <= '0;
      bist_fail <= '0;
      bist_busy <= '0;
    end else begin
      bist_done <= DONE_VALUE;
      bist_fail <= FAIL_VALUE;
      bist_busy <= BUSY_VALUE;
    end
  end

  logic [MACROS-1:0] started = '0;

  always @(posedge clk) started <= started | bist_start;

  // HANDSHAKE MONITORS
  // The data of a four-phase request must hold from the rise of the request until the receiving side
  // raises its acknowledge, which it does at the edge that takes the data. Read data goes the other
  // way: it must hold from the rise of ahb_ack until the hclk side drops ahb_req, which it does at the
  // edge that copies it. A line seen to move in that window is counted against the current sweep.
  // late_takes counts takes whose request had already been withdrawn by a reset, which shows that a
  // sweep reached the window between the synchronizer and the take.
  int late_takes;
  int moved_request;
  int moved_tap;
  int moved_read;
  int moved_snap;

  bit                   request_open = 0;
  bit                   request_moved;
  logic [AHB_LINES-1:0] request_sent;

  always @(posedge ahb_req) begin
    #1;
    request_open = 1;
    request_moved = 0;
    request_sent = ahb_lines;
  end

  always @(ahb_lines) if (request_open && ahb_lines !== request_sent) request_moved = 1;

  always @(posedge ahb_ack) begin
    if (request_open && !ahb_req) late_takes++;
    if (request_open && request_moved) begin
      moved_request++;
      $display("FAIL core_sel, core_write or core_wdata moved from %h before ahb_ack rose at %0t", request_sent,
               $time);
    end
    request_open = 0;
  end

  bit                tap_open = 0;
  bit                tap_moved;
  logic [MACROS-1:0] tap_sent;

  always @(posedge tap_req) begin
    #1;
    tap_open = 1;
    tap_moved = 0;
    tap_sent = tap_start;
  end

  always @(tap_start) if (tap_open && tap_start !== tap_sent) tap_moved = 1;

  always @(posedge tap_ack) begin
    if (tap_open && !tap_req) late_takes++;
    if (tap_open && tap_moved) begin
      moved_tap++;
      $display("FAIL start_bits moved from %h before tap_ack rose at %0t", tap_sent, $time);
    end
    tap_open = 0;
  end

  bit                read_open = 0;
  bit                read_moved;
  logic [MACROS-1:0] read_sent;

  always @(posedge ahb_ack) begin
    #1;
    read_open = !ahb_write;
    read_moved = 0;
    read_sent = ahb_rdata;
  end

  always @(ahb_rdata) if (read_open && ahb_rdata !== read_sent) read_moved = 1;

  always @(negedge ahb_req) begin
    if (read_open && read_moved) begin
      moved_read++;
      $display("FAIL ahb_rdata moved from %h before ahb_req fell at %0t", read_sent, $time);
    end
    read_open = 0;
  end

  bit                  snap_open = 0;
  bit                  snap_moved;
  logic [3*MACROS-1:0] snap_sent;

  always @(posedge snap_req) begin
    #1;
    snap_open = 1;
    snap_moved = 0;
    snap_sent = snap_data;
  end

  always @(snap_data) if (snap_open && snap_data !== snap_sent) snap_moved = 1;

  always @(posedge snap_ack) begin
    if (snap_open && !snap_req) late_takes++;
    if (snap_open && snap_moved) begin
      moved_snap++;
      $display("FAIL snap_data moved from %h before snap_ack rose at %0t", snap_sent, $time);
    end
    snap_open = 0;
  end

  // AHB-LITE MASTER
  // hresetn ends a data phase at once, since the slave then drives hreadyout high.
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

  task automatic wait_core_ready();
    logic [31:0] status;
    logic error;
    int polls = 0;
    do begin
      ahb_access(ADDR_STATUS, 0, '0, status, error);
      polls++;
    end while (status[8] && polls < 20);
    if (status[8]) begin
      errors++;
      $display("FAIL STATUS.CORE_RESET still set after the rst_n release at %0t", $time);
    end
  endtask

  // TAP MASTER
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // From Run-Test/Idle: BIST_START into IR, then the start bits into DR. start_req rises at the
  // edge that leaves Update-DR, which is the last edge of this task.
  task automatic tap_bist_start(input logic [MACROS-1:0] bits);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, i == 3);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < MACROS; i++) tap_step(i == MACROS - 1, bits[i]);
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  // SWEEPS
  // Each trial asserts a reset offset ps after the rise of the request (or of ahb_ack or snap_req),
  // from 0 to window ps in steps of STEP_PS, which covers every clk edge that can take it.
  int wrong_start;
  int wrong_read;
  int outcomes [2];  // all started or none, OKAY or ERROR

  task automatic report(input string what, input string outcome, input int trials, input bit covered);
    checks++;
    $display("%s: %0d offsets%s; data moved before take: request %0d, TAP %0d, read %0d, snapshot %0d; wrong start %0d, wrong read %0d",
             what, trials, outcome, moved_request, moved_tap, moved_read, moved_snap, wrong_start, wrong_read);
    if (moved_request + moved_tap + moved_read + moved_snap + wrong_start + wrong_read != 0) errors++;
    if (!covered) begin
      errors++;
      $display("FAIL %s: the sweep did not reach both sides of the take", what);
    end
    late_takes = 0;
    moved_request = 0;
    moved_tap = 0;
    moved_read = 0;
    moved_snap = 0;
    wrong_start = 0;
    wrong_read = 0;
    outcomes = '{0, 0};
  endtask

  function automatic string start_outcome();
    return $sformatf(" (all started %0d, none %0d, taken after the reset %0d)", outcomes[0], outcomes[1],
                     late_takes);
  endfunction

  task automatic count_start(input logic [MACROS-1:0] mask);
    if (started == mask) outcomes[0]++;
    if (started == '0) outcomes[1]++;
  endtask

  // hresetn while a write to BIST_START or BIST_FAIL is handed to clk
  task automatic sweep_ahb_write(input logic [11:0] addr, input int window);
    logic [31:0] rdata;
    logic error;
    int trials = 0;
    for (int offset = 0; offset <= window; offset += STEP_PS) begin
      started = '0;
      fork
        begin
          @(posedge ahb_req);
          #(offset);
          hresetn = 0;
          @(posedge hclk);
          #1;
          hresetn = 1;
        end
        ahb_access(addr, 1, 32'(START_MASK), rdata, error);
      join
      repeat (12) @(posedge hclk);
      #1;
      if (!(started == '0 || (addr == ADDR_BIST_START && started == START_MASK))) begin
        wrong_start++;
        $display("FAIL write of %h to %h, hresetn %0d ps after the request: BIST started on %h", START_MASK,
                 addr, offset, started);
      end
      count_start(START_MASK);
      trials++;
    end
    report($sformatf("write to %h, hresetn, skew %s", addr, skew_name()), start_outcome(), trials,
           late_takes > 0 && outcomes[1] > 0 && (addr != ADDR_BIST_START || outcomes[0] > 0));
  endtask

  // trst_n while a TAP start is handed to clk
  task automatic sweep_tap_start(input int window);
    int trials = 0;
    for (int offset = 0; offset <= window; offset += STEP_PS) begin
      started = '0;
      fork
        begin
          @(posedge tap_req);
          #(offset);
          trst_n = 0;
          tms = 1;
          #(3 * TCK_HALF);
          trst_n = 1;
        end
        tap_bist_start(START_MASK);
      join
      tap_step(0, 0);
      repeat (12) @(posedge hclk);
      #1;
      if (!(started == '0 || started == START_MASK)) begin
        wrong_start++;
        $display("FAIL TAP start of %h, trst_n %0d ps after the request: BIST started on %h", START_MASK, offset,
                 started);
      end
      count_start(START_MASK);
      trials++;
    end
    report($sformatf("TAP start, trst_n, skew %s", skew_name()), start_outcome(), trials,
           late_takes > 0 && outcomes[0] > 0 && outcomes[1] > 0);
  endtask

  // rst_n while the data of a read of BIST_DONE goes back to hclk: the read ends with ERROR, or
  // with OKAY and the value that the clk domain read.
  task automatic sweep_read(input int window);
    logic [31:0] rdata;
    logic error;
    bit exposed;
    int exposed_okay = 0;
    int trials = 0;
    for (int offset = 0; offset <= window; offset += 2 * STEP_PS) begin
      fork
        begin
          @(posedge ahb_ack);
          #(offset);
          rst_n = 0;
          exposed = read_open;
        end
      join_none
      ahb_access(ADDR_BIST_DONE, 0, '0, rdata, error);
      wait (!rst_n);
      if (!error && rdata !== 32'(DONE_VALUE)) begin
        wrong_read++;
        $display("FAIL read of BIST_DONE, rst_n %0d ps after ahb_ack: OKAY with %h, expected %h or ERROR", offset,
                 rdata, DONE_VALUE);
      end
      outcomes[error]++;
      if (!error && exposed) exposed_okay++;
      repeat (4) @(posedge hclk);
      #1;
      rst_n = 1;
      wait_core_ready();
      trials++;
    end
    report("read of BIST_DONE, rst_n",
           $sformatf(" (OKAY %0d, of which rst_n after ahb_ack %0d, ERROR %0d)", outcomes[0], exposed_okay,
                     outcomes[1]), trials, exposed_okay > 0 && outcomes[1] > 0);
  endtask

  // rst_n while a status snapshot goes to the TAP
  task automatic sweep_snapshot(input int window);
    int trials = 0;
    for (int offset = 0; offset <= window; offset += 2 * STEP_PS) begin
      repeat (4) @(posedge tck);
      @(posedge snap_req);
      #(offset);
      rst_n = 0;
      repeat (8) @(posedge tck);
      #1;
      rst_n = 1;
      repeat (8) @(posedge tck);
      trials++;
    end
    report("status snapshot, rst_n", $sformatf(" (taken after the reset %0d)", late_takes), trials,
           late_takes > 0);
  endtask

  function automatic string skew_name();
    if (skew_on) return "on";
    return "off";
  endfunction

  initial begin
    errors = 0;
    outcomes = '{0, 0};
    late_takes = 0;
    checks = 0;
    moved_request = 0;
    moved_tap = 0;
    moved_read = 0;
    moved_snap = 0;
    wrong_start = 0;
    wrong_read = 0;
    #100000;
    rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    @(negedge tck);
    trst_n = 1;
    tap_step(0, 0);
    wait_core_ready();

    for (int skew = 0; skew < 2; skew++) begin
      skew_on = skew;
      sweep_ahb_write(ADDR_BIST_START, 8 * CLK_HALF);
      sweep_ahb_write(ADDR_BIST_FAIL, 8 * CLK_HALF);
      sweep_tap_start(8 * CLK_HALF);
    end
    skew_on = 0;
    sweep_read(6 * HCLK_HALF);
    sweep_snapshot(4 * TCK_HALF);

    if (errors != 0) $fatal(1, "tb_handoff: %0d of %0d sweeps failed", errors, checks);
    $display("tb_handoff PASS: %0d sweeps", checks);
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "tb_handoff: time-out");
  end

endmodule
