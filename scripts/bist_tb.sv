// Runs the BIST of every SRAM macro of the netlist, started once from AHB-Lite and once from the TAP.
`timescale 1ns/1ps

module bist_tb;

  localparam int MACROS = 10;
  localparam int DEPTH_MAX = 512;
  localparam int STUCK_BIT = 5;
  localparam longint RUN_LIMIT = 200000;  // clk cycles from a start to BUSY clear

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_START = 12'h020;
  localparam logic [11:0] ADDR_BIST_DONE = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h028;
  localparam logic [11:0] ADDR_BIST_BUSY = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4754_3144;

  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A7D_1001;

  // CLOCKS
  localparam real CLK_PERIOD = 8.695;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real HCLK_SKEW = 2.0;
  localparam real TCK_SKEW = 3.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  longint cycle = 0;

  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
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

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [31:0] hrdata;
  logic [63:0] cf_data;
  logic [15:0] scan_out;
  logic cb_ready, cf_valid, cf_last, hreadyout, hresp, irq, tdo, tdo_en;

  gander_t1d dut (
    .clk (clk), .rst_n (rst_n),
    .cb_valid (1'b0), .cb_ready (cb_ready), .cb_last (1'b0), .cb_data (32'h0),
    .cf_valid (cf_valid), .cf_ready (1'b1), .cf_last (cf_last), .cf_data (cf_data),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (3'b010), .hwdata (hwdata), .hready (hreadyout), .hrdata (hrdata), .hreadyout (hreadyout),
    .hresp (hresp), .irq (irq),
    .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi), .tdo (tdo), .tdo_en (tdo_en),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out)
  );

  // MACRO PINS
  // Macro m is lane m / 5, then seg_sp, seg_mr, seg_cu, state and bitplane within the lane.
  string macro_name [MACROS] = '{"lane0_seg_sp", "lane0_seg_mr", "lane0_seg_cu", "lane0_state", "lane0_bitplane",
                                 "lane1_seg_sp", "lane1_seg_mr", "lane1_seg_cu", "lane1_state", "lane1_bitplane"};
  int depth [MACROS] = '{256, 256, 256, 256, 512, 256, 256, 256, 256, 512};
  logic enable [MACROS];  // BIST_EN
  logic access_a [MACROS];
  logic access_b [MACROS];
  logic [8:0] address_a [MACROS];
  logic [8:0] address_b [MACROS];

  assign enable[0] = dut.\g_lane[0].u_lane.u_seg_sp.u_mem .A_BIST_EN;
  assign access_a[0] = dut.\g_lane[0].u_lane.u_seg_sp.u_mem .A_BIST_MEN;
  assign access_b[0] = dut.\g_lane[0].u_lane.u_seg_sp.u_mem .B_BIST_MEN;
  assign address_a[0] = {1'b0, dut.\g_lane[0].u_lane.u_seg_sp.u_mem .A_BIST_ADDR};
  assign address_b[0] = {1'b0, dut.\g_lane[0].u_lane.u_seg_sp.u_mem .B_BIST_ADDR};

  assign enable[1] = dut.\g_lane[0].u_lane.u_seg_mr.u_mem .A_BIST_EN;
  assign access_a[1] = dut.\g_lane[0].u_lane.u_seg_mr.u_mem .A_BIST_MEN;
  assign access_b[1] = dut.\g_lane[0].u_lane.u_seg_mr.u_mem .B_BIST_MEN;
  assign address_a[1] = {1'b0, dut.\g_lane[0].u_lane.u_seg_mr.u_mem .A_BIST_ADDR};
  assign address_b[1] = {1'b0, dut.\g_lane[0].u_lane.u_seg_mr.u_mem .B_BIST_ADDR};

  assign enable[2] = dut.\g_lane[0].u_lane.u_seg_cu.u_mem .A_BIST_EN;
  assign access_a[2] = dut.\g_lane[0].u_lane.u_seg_cu.u_mem .A_BIST_MEN;
  assign access_b[2] = dut.\g_lane[0].u_lane.u_seg_cu.u_mem .B_BIST_MEN;
  assign address_a[2] = {1'b0, dut.\g_lane[0].u_lane.u_seg_cu.u_mem .A_BIST_ADDR};
  assign address_b[2] = {1'b0, dut.\g_lane[0].u_lane.u_seg_cu.u_mem .B_BIST_ADDR};

  assign enable[3] = dut.\g_lane[0].u_lane.u_state.u_mem .A_BIST_EN;
  assign access_a[3] = dut.\g_lane[0].u_lane.u_state.u_mem .A_BIST_MEN;
  assign access_b[3] = dut.\g_lane[0].u_lane.u_state.u_mem .B_BIST_MEN;
  assign address_a[3] = {1'b0, dut.\g_lane[0].u_lane.u_state.u_mem .A_BIST_ADDR};
  assign address_b[3] = {1'b0, dut.\g_lane[0].u_lane.u_state.u_mem .B_BIST_ADDR};

  assign enable[4] = dut.\g_lane[0].u_lane.u_bitplane.u_mem .A_BIST_EN;
  assign access_a[4] = dut.\g_lane[0].u_lane.u_bitplane.u_mem .A_BIST_MEN;
  assign access_b[4] = 1'b0;
  assign address_a[4] = dut.\g_lane[0].u_lane.u_bitplane.u_mem .A_BIST_ADDR;
  assign address_b[4] = '0;

  assign enable[5] = dut.\g_lane[1].u_lane.u_seg_sp.u_mem .A_BIST_EN;
  assign access_a[5] = dut.\g_lane[1].u_lane.u_seg_sp.u_mem .A_BIST_MEN;
  assign access_b[5] = dut.\g_lane[1].u_lane.u_seg_sp.u_mem .B_BIST_MEN;
  assign address_a[5] = {1'b0, dut.\g_lane[1].u_lane.u_seg_sp.u_mem .A_BIST_ADDR};
  assign address_b[5] = {1'b0, dut.\g_lane[1].u_lane.u_seg_sp.u_mem .B_BIST_ADDR};

  assign enable[6] = dut.\g_lane[1].u_lane.u_seg_mr.u_mem .A_BIST_EN;
  assign access_a[6] = dut.\g_lane[1].u_lane.u_seg_mr.u_mem .A_BIST_MEN;
  assign access_b[6] = dut.\g_lane[1].u_lane.u_seg_mr.u_mem .B_BIST_MEN;
  assign address_a[6] = {1'b0, dut.\g_lane[1].u_lane.u_seg_mr.u_mem .A_BIST_ADDR};
  assign address_b[6] = {1'b0, dut.\g_lane[1].u_lane.u_seg_mr.u_mem .B_BIST_ADDR};

  assign enable[7] = dut.\g_lane[1].u_lane.u_seg_cu.u_mem .A_BIST_EN;
  assign access_a[7] = dut.\g_lane[1].u_lane.u_seg_cu.u_mem .A_BIST_MEN;
  assign access_b[7] = dut.\g_lane[1].u_lane.u_seg_cu.u_mem .B_BIST_MEN;
  assign address_a[7] = {1'b0, dut.\g_lane[1].u_lane.u_seg_cu.u_mem .A_BIST_ADDR};
  assign address_b[7] = {1'b0, dut.\g_lane[1].u_lane.u_seg_cu.u_mem .B_BIST_ADDR};

  assign enable[8] = dut.\g_lane[1].u_lane.u_state.u_mem .A_BIST_EN;
  assign access_a[8] = dut.\g_lane[1].u_lane.u_state.u_mem .A_BIST_MEN;
  assign access_b[8] = dut.\g_lane[1].u_lane.u_state.u_mem .B_BIST_MEN;
  assign address_a[8] = {1'b0, dut.\g_lane[1].u_lane.u_state.u_mem .A_BIST_ADDR};
  assign address_b[8] = {1'b0, dut.\g_lane[1].u_lane.u_state.u_mem .B_BIST_ADDR};

  assign enable[9] = dut.\g_lane[1].u_lane.u_bitplane.u_mem .A_BIST_EN;
  assign access_a[9] = dut.\g_lane[1].u_lane.u_bitplane.u_mem .A_BIST_MEN;
  assign access_b[9] = 1'b0;
  assign address_a[9] = dut.\g_lane[1].u_lane.u_bitplane.u_mem .A_BIST_ADDR;
  assign address_b[9] = '0;

  // STUCK DATA OUTPUT
  // +stuck=M holds bit 5 of macro M's A_DOUT (B_DOUT with +stuck_port=b) at +stuck_value.
  // Each force takes a constant, since the right-hand side of a force may not name an automatic variable.
  int stuck = -1;
  int stuck_value = 0;
  string stuck_port = "a";

  task automatic stick(input int m, input string port, input int value);
    if (port == "a") begin
      case (m)
        0: if (value != 0) force dut.\g_lane[0].u_lane.u_seg_sp.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_seg_sp.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        1: if (value != 0) force dut.\g_lane[0].u_lane.u_seg_mr.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_seg_mr.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        2: if (value != 0) force dut.\g_lane[0].u_lane.u_seg_cu.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_seg_cu.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        3: if (value != 0) force dut.\g_lane[0].u_lane.u_state.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_state.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        4: if (value != 0) force dut.\g_lane[0].u_lane.u_bitplane.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_bitplane.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        5: if (value != 0) force dut.\g_lane[1].u_lane.u_seg_sp.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_seg_sp.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        6: if (value != 0) force dut.\g_lane[1].u_lane.u_seg_mr.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_seg_mr.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        7: if (value != 0) force dut.\g_lane[1].u_lane.u_seg_cu.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_seg_cu.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        8: if (value != 0) force dut.\g_lane[1].u_lane.u_state.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_state.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        9: if (value != 0) force dut.\g_lane[1].u_lane.u_bitplane.u_mem .A_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_bitplane.u_mem .A_DOUT[STUCK_BIT] = 1'b0;
        default: ;
      endcase
    end else begin
      case (m)
        0: if (value != 0) force dut.\g_lane[0].u_lane.u_seg_sp.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_seg_sp.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        1: if (value != 0) force dut.\g_lane[0].u_lane.u_seg_mr.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_seg_mr.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        2: if (value != 0) force dut.\g_lane[0].u_lane.u_seg_cu.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_seg_cu.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        3: if (value != 0) force dut.\g_lane[0].u_lane.u_state.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[0].u_lane.u_state.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        5: if (value != 0) force dut.\g_lane[1].u_lane.u_seg_sp.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_seg_sp.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        6: if (value != 0) force dut.\g_lane[1].u_lane.u_seg_mr.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_seg_mr.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        7: if (value != 0) force dut.\g_lane[1].u_lane.u_seg_cu.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_seg_cu.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        8: if (value != 0) force dut.\g_lane[1].u_lane.u_state.u_mem .B_DOUT[STUCK_BIT] = 1'b1;
           else force dut.\g_lane[1].u_lane.u_state.u_mem .B_DOUT[STUCK_BIT] = 1'b0;
        default: ;
      endcase
    end
  endtask

  task automatic unstick(input int m);
    case (m)
      0: release dut.\g_lane[0].u_lane.u_seg_sp.u_mem .A_DOUT[STUCK_BIT];
      1: release dut.\g_lane[0].u_lane.u_seg_mr.u_mem .A_DOUT[STUCK_BIT];
      2: release dut.\g_lane[0].u_lane.u_seg_cu.u_mem .A_DOUT[STUCK_BIT];
      3: release dut.\g_lane[0].u_lane.u_state.u_mem .A_DOUT[STUCK_BIT];
      4: release dut.\g_lane[0].u_lane.u_bitplane.u_mem .A_DOUT[STUCK_BIT];
      5: release dut.\g_lane[1].u_lane.u_seg_sp.u_mem .A_DOUT[STUCK_BIT];
      6: release dut.\g_lane[1].u_lane.u_seg_mr.u_mem .A_DOUT[STUCK_BIT];
      7: release dut.\g_lane[1].u_lane.u_seg_cu.u_mem .A_DOUT[STUCK_BIT];
      8: release dut.\g_lane[1].u_lane.u_state.u_mem .A_DOUT[STUCK_BIT];
      9: release dut.\g_lane[1].u_lane.u_bitplane.u_mem .A_DOUT[STUCK_BIT];
      default: ;
    endcase
  endtask

  initial begin
    void'($value$plusargs("stuck=%d", stuck));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("stuck_port=%s", stuck_port));
    if (stuck >= 0) begin
      if (stuck >= MACROS || stuck_value > 1 || (stuck_port != "a" && stuck_port != "b") || (stuck % 5 == 4 && stuck_port == "b"))
        $fatal(1, "no such stuck-at fault: +stuck=%0d +stuck_port=%s +stuck_value=%0d", stuck, stuck_port,
               stuck_value);
      $display("note: %s_DOUT[%0d] of macro %0d (%s) stuck at %0d", stuck_port == "a" ? "A" : "B", STUCK_BIT, stuck,
               macro_name[stuck], stuck_value);
      stick(stuck, stuck_port, stuck_value);
    end
  end

  // ROTATION FLAGS
  // Both flip-flops hold 1 while the lane is out of the loader's rotation: the loader's flag resets to "in"
  // and is stored inverted, since the scan flop has no set.
  logic [1:0] loader_out;
  logic [1:0] lane_out;

  assign loader_out[0] = dut.\u_loader.rotation[0]$_DFF_PN1_ .Q;
  assign loader_out[1] = dut.\u_loader.rotation[1]$_DFF_PN1_ .Q;
  assign lane_out[0] = dut.\g_lane[0].u_lane.rotation_left$_DFF_PN0_ .Q;
  assign lane_out[1] = dut.\g_lane[1].u_lane.rotation_left$_DFF_PN0_ .Q;

  // While watch_lane is set, every clk cycle in which that lane reads as in the rotation is counted.
  int watch_lane = -1;
  int watch_cycles = 0;
  int watch_loader_in = 0;
  int watch_lane_in = 0;

  always @(negedge clk) begin
    if (watch_lane >= 0) begin
      watch_cycles++;
      if (loader_out[watch_lane] !== 1'b1)
        watch_loader_in++;
      if (lane_out[watch_lane] !== 1'b1)
        watch_lane_in++;
    end
  end

  // RUN MONITOR
  // The pins change after the rising edge of clk, so they are sampled on the falling edge.
  int enable_cycles [MACROS];
  int operations [MACROS];
  int touches [MACROS][DEPTH_MAX];
  int touches_b [MACROS][DEPTH_MAX];

  always @(negedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (enable[m] === 1'b1)
        enable_cycles[m]++;
      if (access_a[m] === 1'b1) begin
        operations[m]++;
        touches[m][address_a[m]]++;
      end
      if (access_b[m] === 1'b1) begin
        operations[m]++;
        touches[m][address_b[m]]++;
        touches_b[m][address_b[m]]++;
      end
    end
  end

  function automatic void monitor_clear(input int m);
    enable_cycles[m] = 0;
    operations[m] = 0;
    for (int a = 0; a < DEPTH_MAX; a++) begin
      touches[m][a] = 0;
      touches_b[m][a] = 0;
    end
  endfunction

  // AHB-LITE MASTER
  // One transfer at a time. Outputs are sampled on the falling edge of hclk.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_out,
                              output logic [31:0] data_in);
    @(posedge hclk);
    #(HCLK_SKEW);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(posedge hclk);
    #(HCLK_SKEW);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data_out : 32'h0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
    end
    data_in = hrdata;
    if (hresp !== 1'b0)
      $display("ERROR AHB-Lite %s of 0x%03h ended with ERROR", write ? "write" : "read", address);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data_in);
    ahb_transfer(1'b0, address, 32'h0, data_in);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data_out);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data_out, ignored);
  endtask

  // TAP MASTER
  // Every scan starts and ends in Run-Test/Idle.
  task automatic tap_step(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    #(TCK_SKEW);
  endtask

  task automatic tap_scan(input bit ir, input int length, input logic [31:0] value, output logic [31:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    if (ir)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      $display("ERROR TAP Capture-IR gave %04b", captured[3:0]);
  endtask

  // RESETS
  task automatic power_on();
    logic [31:0] value;
    bit out;
    repeat (5) @(posedge tck);
    #(TCK_SKEW);
    trst_n = 1'b1;
    @(posedge hclk);
    #(HCLK_SKEW);
    hresetn = 1'b1;
    #7.7;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    for (int i = 0; i < 10; i++) begin
      ahb_read(ADDR_STATUS, value);
      if (value[8] === 1'b0)
        break;
    end
    if (value[8] !== 1'b0)
      $display("ERROR STATUS.CORE_RESET still set after the rst_n release");
    @(posedge tck);
    #(TCK_SKEW);
    tap_step(1'b0, 1'b0, out);
  endtask

  // ONE RUN
  // Starts the BIST of macro m, waits until its BUSY bit clears and reports what the start path reads.
  task automatic run(input int m, input bit from_tap);
    logic [31:0] status;
    logic [31:0] busy;
    logic [31:0] done;
    logic [31:0] failed;
    logic [31:0] started;
    longint start;
    int least, most, least_b;

    monitor_clear(m);
    start = cycle;
    if (from_tap) begin
      tap_ir(IR_BIST_START);
      tap_scan(1'b0, 10, 32'(1 << m), status);
      tap_ir(IR_BIST_STATUS);
      tap_scan(1'b0, 32, 32'h0, status);
      started = {22'h0, status[29:20]};
      while (status[20 + m] !== 1'b0 && cycle - start < RUN_LIMIT)
        tap_scan(1'b0, 32, 32'h0, status);
      busy = {22'h0, status[29:20]};
      done = {22'h0, status[9:0]};
      failed = {22'h0, status[19:10]};
      if (status[31:30] !== 2'b00)
        $display("ERROR TAP BIST_STATUS %08h shows CORE_RESET or REFUSED", status);
    end else begin
      ahb_write(ADDR_BIST_START, 32'(1 << m));
      ahb_read(ADDR_BIST_BUSY, started);
      busy = started;
      while (busy[m] !== 1'b0 && cycle - start < RUN_LIMIT) begin
        repeat (10) @(posedge hclk);
        ahb_read(ADDR_BIST_BUSY, busy);
      end
      ahb_read(ADDR_BIST_DONE, done);
      ahb_read(ADDR_BIST_FAIL, failed);
    end
    repeat (4) @(posedge clk);

    least = DEPTH_MAX * 64;
    most = 0;
    least_b = DEPTH_MAX * 64;
    for (int a = 0; a < depth[m]; a++) begin
      least = (touches[m][a] < least) ? touches[m][a] : least;
      most = (touches[m][a] > most) ? touches[m][a] : most;
      least_b = (touches_b[m][a] < least_b) ? touches_b[m][a] : least_b;
    end
    $display("RUN %0d %s %s started %03h busy %03h done %03h fail %03h cycles %0d operations %0d per_address %0d %0d port_b %0d enable %b",
             m, macro_name[m], from_tap ? "tap" : "ahb", started[9:0], busy[9:0], done[9:0], failed[9:0],
             enable_cycles[m], operations[m], least, most, least_b, enable[m]);
  endtask

  // FAILED RUN AND ROTATION
  // Macro 7 runs from AHB-Lite with A_DOUT bit 5 stuck at 0, so its FAIL is set, and its lane must stay out
  // of the rotation after BUSY clears. Then the fault is taken off, a second run passes, and the lane must
  // come back. Each step prints the macro's status bits and the flags of both lanes.
  localparam int ROTATION_MACRO = 7;
  localparam int ROTATION_HOLD = 2000;  // clk cycles watched after the failed run

  task automatic rotation_report(input string step, input int m, input logic [31:0] busy, input logic [31:0] done,
                                 input logic [31:0] failed);
    @(negedge clk);
    $display("ROTATION %s %0d %0d busy %b done %b fail %b loader %b %b left %b %b watched %0d %0d %0d",
             step, m, m / 5, busy[m], done[m], failed[m], loader_out[0], loader_out[1], lane_out[0], lane_out[1],
             watch_cycles, watch_loader_in, watch_lane_in);
  endtask

  task automatic rotation_run(input int m, input string step);
    logic [31:0] busy, done, failed;
    longint start;
    start = cycle;
    ahb_write(ADDR_BIST_START, 32'(1 << m));
    ahb_read(ADDR_BIST_BUSY, busy);
    repeat (100) @(posedge clk);
    rotation_report({step, "_busy"}, m, busy, 32'h0, 32'h0);
    while (busy[m] !== 1'b0 && cycle - start < RUN_LIMIT) begin
      repeat (10) @(posedge hclk);
      ahb_read(ADDR_BIST_BUSY, busy);
    end
    ahb_read(ADDR_BIST_DONE, done);
    ahb_read(ADDR_BIST_FAIL, failed);
    repeat (20) @(posedge clk);
    rotation_report(step, m, busy, done, failed);
  endtask

  task automatic rotation_case();
    logic [31:0] value;
    int m = ROTATION_MACRO;
    rotation_report("before", m, 32'h0, 32'h0, 32'h0);

    stick(m, "a", 0);
    rotation_run(m, "failed");

    watch_cycles = 0;
    watch_loader_in = 0;
    watch_lane_in = 0;
    watch_lane = m / 5;
    repeat (ROTATION_HOLD) @(posedge clk);
    ahb_read(ADDR_STATUS, value);
    watch_lane = -1;
    rotation_report("held", m, 32'h0, 32'h0, 32'h0);

    unstick(m);
    if (stuck >= 0)
      stick(stuck, stuck_port, stuck_value);
    rotation_run(m, "rerun");
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    power_on();

    ahb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      $display("ERROR AHB-Lite ID reads %08h", value);
    tap_scan(1'b0, 32, 32'h0, value);
    if (value !== IDCODE_VALUE)
      $display("ERROR TAP IDCODE reads %08h", value);

    for (int m = 0; m < MACROS; m++)
      run(m, 1'b0);
    for (int m = 0; m < MACROS; m++)
      run(m, 1'b1);
    rotation_case();

    $display("FIGURE bist_sim_clk_cycles %0d", cycle);
    $display("BIST END");
    $finish;
  end

endmodule
