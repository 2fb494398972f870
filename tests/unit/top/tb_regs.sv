`timescale 1ps/1ps
module tb_regs;

  localparam int MACROS = 10;
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_IRQ_EN     = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_BAD_COUNT  = 12'h00C;
  localparam logic [11:0] ADDR_BIST_START = 12'h020;
  localparam logic [11:0] ADDR_BIST_DONE  = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL  = 12'h028;
  localparam logic [11:0] ADDR_BIST_BUSY  = 12'h02C;
  localparam int BIST_CYCLES = 300;
  localparam int FAILING_MACRO = 8;

  // A bad input for the check of the checks: +break=N corrupts expectation N.
  int break_case;
  int errors;

  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic trst_n = 0;
  logic test_mode = 0;

  localparam int CLK_HALF  = 4348;
  localparam int HCLK_HALF = 10000;

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;
  always #20000 tck = !tck;

  // DUT
  logic              core_rst_n;
  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [31:0]       hwdata;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;
  logic              irq;
  logic              tms;
  logic              tdi;
  logic              tdo;
  logic              tdo_en;
  logic              ahb_req;
  logic [1:0]        ahb_sel;
  logic              ahb_write;
  logic [MACROS-1:0] ahb_wdata;
  logic              ahb_ack;
  logic [MACROS-1:0] ahb_rdata;
  logic              ahb_ready;
  logic              tap_req;
  logic [MACROS-1:0] tap_start;
  logic              tap_ack;
  logic              tap_ready;
  logic              snap_req;
  logic [3*MACROS-1:0] snap_data;
  logic              snap_ack;
  logic              bad_event = 0;
  logic [3:0]        bad_gray;
  logic [2:0]        done_gray;
  logic [MACROS-1:0] bist_start;
  logic [MACROS-1:0] bist_done;
  logic [MACROS-1:0] bist_fail;
  logic [MACROS-1:0] bist_busy;

  reset_sync u_rst_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));

  core_regs #(.MACROS(MACROS)) u_core_regs (
    .clk(clk), .rst_n(core_rst_n),
    .ahb_req(ahb_req), .ahb_sel(ahb_sel), .ahb_write(ahb_write), .ahb_wdata(ahb_wdata),
    .ahb_ack(ahb_ack), .ahb_rdata(ahb_rdata), .ahb_ready(ahb_ready),
    .tap_req(tap_req), .tap_start(tap_start), .tap_ack(tap_ack), .tap_ready(tap_ready),
    .snap_req(snap_req), .snap_data(snap_data), .snap_ack(snap_ack),
    .bad_event(bad_event), .bad_gray(bad_gray), .done_gray(done_gray),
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

  // BIST MODEL
  // A start while a run is pending or running is merged with it, as the lane's controllers do.
  // done_drop and done_raise override the model's done bits of idle macros at a chosen clk edge.
  int busy_count [MACROS];
  int runs [MACROS];
  logic [MACROS-1:0] done_drop = '0;
  logic [MACROS-1:0] done_raise = '0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done <= '0;
      bist_fail <= '0;
      bist_busy <= '0;
      for (int m = 0; m < MACROS; m++) busy_count[m] = 0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (bist_start[m] && !bist_busy[m]) begin
          bist_busy[m] <= 1;
          bist_done[m] <= 0;
          bist_fail[m] <= 0;
          busy_count[m] = BIST_CYCLES;
          runs[m]++;
        end else if (bist_busy[m]) begin
          busy_count[m]--;
          if (busy_count[m] == 0) begin
            bist_busy[m] <= 0;
            bist_done[m] <= 1;
            bist_fail[m] <= (m == FAILING_MACRO);
          end
        end
        if (done_drop[m]) bist_done[m] <= 0;
        if (done_raise[m]) bist_done[m] <= 1;
      end
    end
  end

  // CHECKS
  int check_index;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    check_index++;
    if (check_index == break_case) want = want ^ 32'h1;
    if (got !== want) begin
      errors++;
      $display("FAIL %0d %s: got %h, expected %h at %0t", check_index, what, got, want, $time);
    end
  endtask

  // AHB-LITE MASTER
  // One transfer at a time unless pipelined: the next address phase goes out in the data phase.
  task automatic ahb_idle();
    hsel   = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr  = '0;
  endtask

  task automatic ahb_address(input logic [11:0] addr, input logic write);
    hsel   = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = addr;
  endtask

  // Waits for the end of the current data phase; returns the response and the wait states.
  // error_first tells whether hresp was already high in the last wait state.
  logic error_first;

  task automatic ahb_finish(output logic [31:0] rdata, output logic error, output int waits);
    waits = 0;
    error_first = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout) break;
      error_first = hresp;
      waits++;
    end
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
    #1;
  endtask

  task automatic ahb_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    ahb_address(addr, write);
    @(posedge hclk);
    #1;
    ahb_idle();
    hwdata = wdata;
    ahb_finish(rdata, error, waits);
  endtask

  task automatic ahb_read_check(input string what, input logic [11:0] addr, input logic [31:0] want,
                                input logic want_error = 0);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_access(addr, 0, '0, rdata, error, waits);
    expect_equal({what, " response"}, 32'(error), 32'(want_error));
    if (!want_error) expect_equal(what, rdata, want);
  endtask

  task automatic ahb_write_check(input string what, input logic [11:0] addr, input logic [31:0] data,
                                 input logic want_error = 0);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_access(addr, 1, data, rdata, error, waits);
    expect_equal({what, " response"}, 32'(error), 32'(want_error));
  endtask

  // Two transfers back to back: the second address phase is driven in the first data phase and
  // taken in the cycle in which that data phase ends.
  task automatic ahb_pair(input logic [11:0] first_addr, input logic first_write, input logic [31:0] first_data,
                          input logic [11:0] second_addr, input logic second_write,
                          input logic [31:0] second_data, output logic first_error, output logic [31:0] rdata,
                          output logic error, output int waits);
    ahb_address(first_addr, first_write);
    @(posedge hclk);
    #1;
    hwdata = first_data;
    ahb_address(second_addr, second_write);
    forever begin
      @(negedge hclk);
      if (hreadyout) break;
    end
    first_error = hresp;
    @(posedge hclk);
    #1;
    ahb_idle();
    hwdata = second_data;
    ahb_finish(rdata, error, waits);
  endtask

  // An unlisted address: ERROR in two cycles, the first with hreadyout low and hresp high, and a
  // read returns 0.
  task automatic ahb_error_check(input string what, input logic [11:0] addr, input logic write,
                                 input logic [31:0] data = '0);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_access(addr, write, data, rdata, error, waits);
    expect_equal({what, " response"}, {error_first, error, 30'(waits)}, {2'b11, 30'd1});
    if (!write) expect_equal({what, " read value"}, rdata, 32'h0);
  endtask

  // TAP MASTER
  // tms and tdi change on the falling edge, tdo is sampled on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_moves(input logic [15:0] moves, input int count);
    logic unused;
    for (int i = 0; i < count; i++) tap_step(moves[i], 0, unused);
  endtask

  // From Shift-IR or Shift-DR: shifts count bits and leaves through Exit1 and Update to Run-Test/Idle.
  task automatic tap_shift(input logic [63:0] data_in, input int count, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_moves(16'b01, 2);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    tap_moves(16'b0011, 4);
    tap_shift(64'(instruction), 4, out);
    captured = out[3:0];
  endtask

  task automatic tap_dr(input logic [63:0] data_in, input int count, output logic [63:0] data_out);
    tap_moves(16'b001, 3);
    tap_shift(data_in, count, data_out);
  endtask

  task automatic tap_status(output logic [31:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    tap_ir(4'b1001, captured);
    tap_dr('0, 32, out);
    status = out[31:0];
  endtask

  task automatic tap_bist_start(input logic [9:0] macros);
    logic [3:0] captured;
    logic [63:0] out;
    tap_ir(4'b1000, captured);
    tap_dr(64'(macros), 10, out);
  endtask

  // tdo_en must be high exactly in the shift states, seen on the falling edge after entering them.
  always @(negedge tck) begin
    #1;
    if (trst_n && tdo_en !== (u_tap.state == u_tap.SHIFT_IR || u_tap.state == u_tap.SHIFT_DR)) begin
      errors++;
      $display("FAIL tdo_en %b in TAP state %0d at %0t", tdo_en, u_tap.state, $time);
    end
  end

  task automatic wait_hclk(input int n);
    repeat (n) @(posedge hclk);
    #1;
  endtask

  // BIST COMPLETIONS CLOSE TOGETHER
  localparam int PHASES = 40;

  longint hclk_rise = 0;
  always @(posedge hclk) hclk_rise = $time;

  // Two idle macros finish spacing clk cycles apart, the first in step phase of the hclk period.
  task automatic bist_done_pair(input int phase, input int spacing, output logic seen);
    int first;
    int second;
    logic [MACROS-1:0] first_mask;
    logic [MACROS-1:0] second_mask;
    longint offset;
    int tries;
    logic [31:0] rdata;
    logic error;
    int waits;
    string what;

    first  = phase % MACROS;
    second = (first + 1 + phase % (MACROS - 1)) % MACROS;
    first_mask  = '0;
    second_mask = '0;
    first_mask[first]   = 1;
    second_mask[second] = 1;

    // Falling done bits
    @(posedge clk);
    done_drop <= first_mask | second_mask;
    @(posedge clk);
    done_drop <= '0;
    wait_hclk(6);
    ahb_read_check("STATUS after bist_done falls", ADDR_STATUS, 32'h0);

    // The model takes done_raise on the next clk edge, so the offset is that of the next edge.
    tries = 0;
    do begin
      @(posedge clk);
      offset = ($time + 2 * CLK_HALF - hclk_rise) % (2 * HCLK_HALF);
      tries++;
    end while (offset * PHASES / (2 * HCLK_HALF) != phase && tries < 1000);
    if (tries == 1000) begin
      errors++;
      $display("FAIL no clk edge found at phase %0d of %0d", phase, PHASES);
    end

    // Rising done bits
    for (int cycle = 0; cycle <= spacing; cycle++) begin
      if (cycle > 0) @(posedge clk);
      done_raise <= (cycle == 0 ? first_mask : '0) | (cycle == spacing ? second_mask : '0);
    end
    @(posedge clk);
    done_raise <= '0;

    // Status, irq and clear
    wait_hclk(6);
    ahb_access(ADDR_STATUS, 0, '0, rdata, error, waits);
    seen = rdata[1];
    what = $sformatf("STATUS.BIST_DONE for macros %0d and %0d, %0d clk apart at %0d ps",
                     first, second, spacing, offset);
    expect_equal(what, rdata, 32'h2);
    expect_equal({what, ", irq"}, 32'(irq), 1);
    ahb_write_check("STATUS W1C of BIST_DONE", ADDR_STATUS, 32'h2);
    ahb_read_check("STATUS cleared after the pair", ADDR_STATUS, 32'h0);
    expect_equal("irq cleared after the pair", 32'(irq), 0);
  endtask

  // TESTS
  logic [31:0] rdata;
  logic        error;
  int          waits;
  int          max_waits;
  int          min_waits;
  logic [31:0] status;
  logic [3:0]  captured;
  logic [63:0] out;
  logic        seen;
  int          seen_count;

  initial begin
    if (!$value$plusargs("break=%d", break_case)) break_case = -1;
    errors = 0;
    check_index = 0;
    ahb_idle();
    hwdata = '0;
    tms = 1;
    tdi = 0;
    for (int m = 0; m < MACROS; m++) runs[m] = 0;

    // Power-on: rst_n first, then hresetn released synchronously, first access in the next cycle.
    #100000;
    rst_n = 1;
    #200000;
    @(posedge hclk);
    #1;
    hresetn = 1;
    ahb_read_check("ID in the first cycle after hresetn", ADDR_ID, 32'h4754_3144);

    // Local registers
    ahb_read_check("STATUS after reset", ADDR_STATUS, 32'h0);
    ahb_write_check("IRQ_EN write", ADDR_IRQ_EN, 32'hFFFF_FFFF);
    ahb_read_check("IRQ_EN", ADDR_IRQ_EN, 32'h3);
    ahb_read_check("BAD_COUNT after reset", ADDR_BAD_COUNT, 32'h0);

    // Unlisted addresses: ERROR, no effect of a write, STATUS.ERR set without irq
    ahb_error_check("unlisted read 0x010", 12'h010, 0);
    ahb_read_check("STATUS.ERR after an unlisted read", ADDR_STATUS, 32'h4);
    expect_equal("irq with STATUS.ERR and both enables", 32'(irq), 0);
    ahb_write_check("STATUS W1C of ERR", ADDR_STATUS, 32'h4);
    ahb_read_check("STATUS.ERR cleared", ADDR_STATUS, 32'h0);
    ahb_error_check("unlisted write 0x014", 12'h014, 1, 32'h0);
    ahb_read_check("IRQ_EN after a write to 0x014", ADDR_IRQ_EN, 32'h3);
    ahb_read_check("STATUS.ERR after an unlisted write", ADDR_STATUS, 32'h4);
    ahb_error_check("unlisted write 0x018", 12'h018, 1, 32'h4);
    ahb_read_check("STATUS.ERR after a write of 4 to 0x018", ADDR_STATUS, 32'h4);
    ahb_error_check("unlisted write 0x01C", 12'h01C, 1, 32'hFFFF_FFFF);
    ahb_error_check("unlisted read 0x01C", 12'h01C, 0);
    ahb_error_check("unlisted write 0x030", 12'h030, 1, 32'h3FF);
    ahb_error_check("unlisted read 0x030", 12'h030, 0);
    ahb_error_check("unlisted write 0x420", 12'h420, 1, 32'h3FF);
    ahb_error_check("unlisted write 0xFFC", 12'hFFC, 1, 32'h3FF);
    ahb_error_check("unlisted read 0xFFC", 12'hFFC, 0);
    ahb_write_check("STATUS W1C of BAD and BIST_DONE", ADDR_STATUS, 32'hFFFF_FFFB);
    ahb_read_check("STATUS.ERR kept by a clear of the other bits", ADDR_STATUS, 32'h4);
    ahb_read_check("IRQ_EN after unlisted writes", ADDR_IRQ_EN, 32'h3);
    ahb_read_check("BIST_BUSY after unlisted writes", ADDR_BIST_BUSY, 32'h0);
    expect_equal("irq after unlisted accesses", 32'(irq), 0);

    // STATUS read in the second ERROR cycle
    ahb_write_check("STATUS W1C of ERR again", ADDR_STATUS, 32'h4);
    ahb_pair(12'h030, 0, '0, ADDR_STATUS, 0, '0, seen, rdata, error, waits);
    expect_equal("unlisted 0x030 then STATUS, responses", {seen, error, 30'(waits)}, {2'b10, 30'd0});
    expect_equal("STATUS read in the second ERROR cycle", rdata, 32'h4);

    // An unlisted access in the cycle after a clk-domain access ends
    ahb_write_check("STATUS W1C of ERR before the clk-domain pair", ADDR_STATUS, 32'h4);
    ahb_pair(ADDR_BIST_DONE, 0, '0, 12'h010, 0, '0, seen, rdata, error, waits);
    expect_equal("BIST_DONE then unlisted 0x010, responses", {seen, error, error_first, 29'(waits)},
                 {3'b011, 29'd1});
    ahb_read_check("STATUS.ERR after the access behind BIST_DONE", ADDR_STATUS, 32'h4);
    ahb_write_check("STATUS W1C of ERR after the clk-domain pair", ADDR_STATUS, 32'h4);
    ahb_write_check("ID write ignored", ADDR_ID, 32'h1234_5678);
    ahb_read_check("ID", ADDR_ID, 32'h4754_3144);

    // Write then read in the next cycle (pipelined address phase)
    ahb_address(ADDR_IRQ_EN, 1);
    @(posedge hclk);
    #1;
    hwdata = 32'h1;
    ahb_address(ADDR_IRQ_EN, 0);
    @(posedge hclk);
    #1;
    ahb_idle();
    ahb_finish(rdata, error, waits);
    expect_equal("IRQ_EN read right after its write", rdata, 32'h1);

    // BIST through AHB-Lite: start, busy, done, fail, STATUS.BIST_DONE and irq
    max_waits = 0;
    ahb_access(ADDR_BIST_START, 1, 32'h0000_0301, rdata, error, waits);
    expect_equal("BIST_START response", 32'(error), 0);
    if (waits > max_waits) max_waits = waits;
    ahb_access(ADDR_BIST_BUSY, 0, '0, rdata, error, waits);
    expect_equal("BIST_BUSY during the runs", rdata, 32'h301);
    if (waits > max_waits) max_waits = waits;
    ahb_read_check("BIST_START reads 0", ADDR_BIST_START, 32'h0);
    ahb_read_check("BIST_DONE during the runs", ADDR_BIST_DONE, 32'h0);
    expect_equal("irq before the runs end", 32'(irq), 0);
    wait_hclk(BIST_CYCLES / 2 + 20);
    ahb_read_check("BIST_BUSY after the runs", ADDR_BIST_BUSY, 32'h0);
    ahb_read_check("BIST_DONE after the runs", ADDR_BIST_DONE, 32'h301);
    ahb_read_check("BIST_FAIL after the runs", ADDR_BIST_FAIL, 32'h100);
    ahb_read_check("STATUS.BIST_DONE", ADDR_STATUS, 32'h2);
    expect_equal("irq with IRQ_EN.BAD only", 32'(irq), 0);
    ahb_write_check("IRQ_EN both", ADDR_IRQ_EN, 32'h3);
    expect_equal("irq on BIST_DONE", 32'(irq), 1);
    ahb_write_check("STATUS W1C of BAD only", ADDR_STATUS, 32'h1);
    ahb_read_check("STATUS.BIST_DONE kept", ADDR_STATUS, 32'h2);
    ahb_write_check("STATUS W1C of BIST_DONE", ADDR_STATUS, 32'h2);
    ahb_read_check("STATUS cleared", ADDR_STATUS, 32'h0);
    expect_equal("irq cleared", 32'(irq), 0);
    ahb_write_check("write to a read-only clk register", ADDR_BIST_DONE, 32'h3FF);
    ahb_read_check("BIST_DONE unchanged", ADDR_BIST_DONE, 32'h301);

    // Bad code-block events: a burst at full clk rate and single ones
    @(posedge clk);
    bad_event <= 1;
    repeat (5) @(posedge clk);
    bad_event <= 0;
    repeat (7) begin
      repeat (13) @(posedge clk);
      bad_event <= 1;
      @(posedge clk);
      bad_event <= 0;
    end
    wait_hclk(6);
    ahb_read_check("BAD_COUNT after 12 events", ADDR_BAD_COUNT, 32'd12);
    ahb_read_check("STATUS.BAD", ADDR_STATUS, 32'h1);
    expect_equal("irq on BAD", 32'(irq), 1);

    // A clear of all three STATUS bits in the cycle that an ERROR starts: ERR stays set
    @(posedge clk);
    done_drop <= 10'h001;
    @(posedge clk);
    done_drop <= '0;
    @(posedge clk);
    done_raise <= 10'h001;
    @(posedge clk);
    done_raise <= '0;
    wait_hclk(6);
    ahb_error_check("unlisted read before the clear", 12'hFFC, 0);
    ahb_read_check("STATUS before the clear", ADDR_STATUS, 32'h7);
    ahb_pair(ADDR_STATUS, 1, 32'h7, 12'h01C, 0, '0, seen, rdata, error, waits);
    expect_equal("STATUS clear then unlisted 0x01C, responses", {seen, error, 30'(waits)}, {2'b01, 30'd1});
    ahb_read_check("STATUS after a clear in the cycle an ERROR starts", ADDR_STATUS, 32'h4);
    expect_equal("irq with ERR alone", 32'(irq), 0);
    ahb_write_check("STATUS W1C of ERR after the clear", ADDR_STATUS, 32'h4);
    ahb_read_check("STATUS clear after the set-wins case", ADDR_STATUS, 32'h0);
    @(posedge clk);
    bad_event <= 1;
    @(posedge clk);
    bad_event <= 0;
    wait_hclk(6);
    ahb_read_check("BAD_COUNT after 13 events", ADDR_BAD_COUNT, 32'd13);
    ahb_write_check("BAD_COUNT clear", ADDR_BAD_COUNT, 32'h0);
    ahb_read_check("BAD_COUNT cleared", ADDR_BAD_COUNT, 32'd0);
    ahb_write_check("STATUS W1C of BAD", ADDR_STATUS, 32'h1);
    ahb_read_check("STATUS cleared again", ADDR_STATUS, 32'h0);

    // BAD_COUNT saturates
    @(posedge clk);
    bad_event <= 1;
    repeat (65540) @(posedge clk);
    bad_event <= 0;
    wait_hclk(6);
    ahb_read_check("BAD_COUNT saturated", ADDR_BAD_COUNT, 32'hFFFF);
    ahb_write_check("BAD_COUNT clear after saturation", ADDR_BAD_COUNT, 32'h5);
    ahb_read_check("BAD_COUNT cleared after saturation", ADDR_BAD_COUNT, 32'd0);
    ahb_write_check("STATUS W1C", ADDR_STATUS, 32'h3);

    // TAP right after trst_n release: tms 0,1,1,0,0 reaches Shift-IR, Capture-IR loads 0b0001
    @(negedge tck);
    tms = 1;
    #5000;
    trst_n = 1;
    tms = 0;
    tap_moves(16'b00110, 5);
    tap_shift(64'b0001, 4, out);
    expect_equal("Capture-IR value", 32'(out[3:0]), 32'b0001);
    tap_dr('0, 32, out);
    expect_equal("IDCODE", out[31:0], 32'h0A7D_1001);

    // IDCODE after Test-Logic-Reset without an IR scan
    tap_moves(16'b11111, 5);
    tap_moves(16'b0, 1);
    tap_dr(64'hFFFF_FFFF, 32, out);
    expect_equal("IDCODE after Test-Logic-Reset", out[31:0], 32'h0A7D_1001);

    // BYPASS, for 1111 and for an unused code
    tap_ir(4'b1111, captured);
    tap_dr(64'h0000_0000_0000_00B5, 9, out);
    expect_equal("BYPASS shifts through one bit", 32'(out[8:0]), 32'h16A);
    tap_ir(4'b0110, captured);
    tap_dr(64'h0000_0000_0000_0003, 3, out);
    expect_equal("unused code is BYPASS", 32'(out[2:0]), 32'h6);

    // BIST from the TAP, with AHB-Lite starting the same macro in the same window
    tap_bist_start(10'h012);
    ahb_write_check("BIST_START of macro 1 beside the TAP", ADDR_BIST_START, 32'h002);
    tap_status(status);
    expect_equal("BIST_STATUS busy", status, {1'b0, 1'b0, 10'h012, 10'h100, 10'h301});
    wait_hclk(BIST_CYCLES / 2 + 40);
    tap_status(status);
    expect_equal("BIST_STATUS done", status, {1'b0, 1'b0, 10'h000, 10'h100, 10'h313});
    expect_equal("one run of macro 1 for two starts", 32'(runs[1]), 1);
    expect_equal("one run of macro 4", 32'(runs[4]), 1);
    ahb_read_check("STATUS.BIST_DONE after the TAP runs", ADDR_STATUS, 32'h2);
    ahb_write_check("STATUS W1C", ADDR_STATUS, 32'h3);

    // rst_n alone: ERROR from the clk registers, local registers kept, TAP start refused
    ahb_write_check("IRQ_EN before rst_n", ADDR_IRQ_EN, 32'h1);
    @(posedge hclk);
    #1;
    ahb_address(ADDR_BIST_START, 1);
    rst_n = 0;
    @(posedge hclk);
    #1;
    ahb_idle();
    hwdata = 32'h3FF;
    ahb_finish(rdata, error, waits);
    expect_equal("BIST_START open when rst_n falls", 32'(error), 1);
    ahb_read_check("STATUS in rst_n", ADDR_STATUS, 32'h104);
    ahb_write_check("STATUS W1C of ERR in rst_n", ADDR_STATUS, 32'h4);
    ahb_read_check("STATUS.ERR cleared in rst_n", ADDR_STATUS, 32'h100);
    ahb_read_check("IRQ_EN kept in rst_n", ADDR_IRQ_EN, 32'h1);
    ahb_read_check("BIST_DONE in rst_n", ADDR_BIST_DONE, 32'h0, 1);
    ahb_read_check("STATUS.ERR set by a refused read", ADDR_STATUS, 32'h104);
    ahb_write_check("BIST_START in rst_n", ADDR_BIST_START, 32'h3FF, 1);
    ahb_pair(ADDR_BIST_BUSY, 0, '0, 12'h01C, 0, '0, seen, rdata, error, waits);
    expect_equal("refused BIST_BUSY then unlisted 0x01C, responses", {seen, error, error_first, 29'(waits)},
                 {3'b111, 29'd1});
    tap_bist_start(10'h3FF);
    tap_status(status);
    expect_equal("BIST_STATUS in rst_n", status, {1'b1, 1'b1, 30'h0});

    // First accesses after the rst_n release: ERROR until CORE_RESET clears, then OKAY
    @(posedge clk);
    #1;
    rst_n = 1;
    ahb_access(ADDR_STATUS, 0, '0, rdata, error, waits);
    expect_equal("STATUS.ERR in the first access after the rst_n release", 32'(rdata[2]), 1);
    waits = 0;
    do begin
      ahb_access(ADDR_BIST_DONE, 0, '0, rdata, error, max_waits);
      waits++;
    end while (error && waits < 20);
    expect_equal("BIST_DONE after rst_n, not ERROR", 32'(error), 0);
    expect_equal("BIST_DONE lost in rst_n", rdata, 32'h0);
    if (waits > 4) begin
      errors++;
      $display("FAIL clk registers answered ERROR for %0d accesses after rst_n", waits);
    end
    ahb_read_check("BIST_BUSY after rst_n, nothing started", ADDR_BIST_BUSY, 32'h0);
    ahb_read_check("STATUS after rst_n, ERR kept", ADDR_STATUS, 32'h4);
    tap_status(status);
    expect_equal("REFUSED kept after rst_n", status, {1'b1, 1'b0, 30'h0});
    tap_bist_start(10'h001);
    tap_status(status);
    expect_equal("REFUSED cleared by an accepted start", status, {1'b0, 1'b0, 10'h001, 10'h000, 10'h000});
    wait_hclk(BIST_CYCLES / 2 + 40);

    // hresetn in the second cycle of an ERROR response ends it at once and clears STATUS.ERR
    ahb_address(12'hFFC, 0);
    @(posedge hclk);
    #1;
    ahb_idle();
    @(posedge hclk);
    #1;
    expect_equal("second ERROR cycle before hresetn", 32'({hreadyout, hresp}), 32'b11);
    hresetn = 0;
    #1;
    expect_equal("ERROR response ended by hresetn", 32'({hreadyout, hresp}), 32'b10);
    @(posedge hclk);
    #1;
    hresetn = 1;
    ahb_read_check("STATUS in the first cycle after hresetn in an ERROR response", ADDR_STATUS, 32'h0);

    // hresetn in the first ERROR cycle, then an unlisted access in the first cycle after it
    ahb_address(12'h030, 1);
    @(posedge hclk);
    #1;
    ahb_idle();
    expect_equal("first ERROR cycle before hresetn", 32'({hreadyout, hresp}), 32'b01);
    hresetn = 0;
    #1;
    expect_equal("first ERROR cycle ended by hresetn", 32'({hreadyout, hresp}), 32'b10);
    @(posedge hclk);
    #1;
    hresetn = 1;
    ahb_error_check("unlisted read in the first cycle after hresetn", 12'h01C, 0);
    ahb_read_check("STATUS.ERR after that read", ADDR_STATUS, 32'h4);

    // hresetn alone as a BIST_START is raised: not taken, and the first access after it works
    ahb_address(ADDR_BIST_START, 1);
    @(posedge hclk);
    #1;
    ahb_idle();
    hwdata = 32'h004;
    @(posedge hclk);
    #1;
    hresetn = 0;
    #3000;
    hresetn = 1;
    ahb_read_check("BIST_BUSY in the first cycle after hresetn", ADDR_BIST_BUSY, 32'h000);
    ahb_read_check("IRQ_EN after hresetn", ADDR_IRQ_EN, 32'h0);
    expect_equal("start dropped by hresetn did not run", 32'(runs[2]), 0);

    // hresetn alone once the clk domain has taken the start: the run goes on
    ahb_address(ADDR_BIST_START, 1);
    @(posedge hclk);
    #1;
    ahb_idle();
    hwdata = 32'h004;
    @(posedge hclk);
    #35000;
    hresetn = 0;
    @(posedge hclk);
    #1;
    hresetn = 1;
    ahb_read_check("BIST_BUSY in the first cycle after a later hresetn", ADDR_BIST_BUSY, 32'h004);
    wait_hclk(BIST_CYCLES / 2 + 40);
    expect_equal("start taken before hresetn ran once", 32'(runs[2]), 1);
    ahb_read_check("BIST_DONE after hresetn", ADDR_BIST_DONE, 32'h005);

    // trst_n alone once the start has been handed over: the run goes on
    tap_ir(4'b1000, captured);
    tap_dr(64'h008, 10, out);
    #60000;
    trst_n = 0;
    tms = 1;
    #50000;
    trst_n = 1;
    wait_hclk(5);
    ahb_read_check("TAP start handed over before trst_n", ADDR_BIST_BUSY, 32'h008);
    wait_hclk(BIST_CYCLES / 2 + 40);
    expect_equal("TAP start before trst_n ran once", 32'(runs[3]), 1);

    // Wait states of clk-domain accesses, single and back to back, over many clock phases
    max_waits = 0;
    min_waits = 100;
    for (int i = 0; i < 200; i++) begin
      ahb_access(i % 2 ? ADDR_BIST_FAIL : ADDR_BIST_DONE, 0, '0, rdata, error, waits);
      if (waits > max_waits) max_waits = waits;
      if (waits < min_waits) min_waits = waits;
      if (i % 3 == 0) #(1000 + 997 * i % 17000);
    end
    $display("wait states of a clk-domain access: %0d to %0d", min_waits, max_waits);
    if (max_waits > 9) begin
      errors++;
      $display("FAIL a clk-domain access waited %0d cycles", max_waits);
    end

    // BIST completions of two macros 0, 1 and 2 clk cycles apart, over the hclk phase
    ahb_write_check("STATUS W1C before the pairs", ADDR_STATUS, 32'h3);
    ahb_write_check("IRQ_EN BIST_DONE only", ADDR_IRQ_EN, 32'h2);
    for (int spacing = 0; spacing <= 2; spacing++) begin
      seen_count = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        bist_done_pair(phase, spacing, seen);
        if (seen) seen_count++;
      end
      $display("STATUS.BIST_DONE set for completions %0d clk apart: %0d of %0d phases",
               spacing, seen_count, PHASES);
    end

    if (errors != 0) $fatal(1, "tb_regs: %0d checks failed", errors);
    $display("tb_regs PASS: %0d checks", check_index);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_regs: time-out");
  end

endmodule
