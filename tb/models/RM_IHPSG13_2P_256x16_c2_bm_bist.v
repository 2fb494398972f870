// Behavioural model of the SRAM macro RM_IHPSG13_2P_256x16_c2_bm_bist, with BIST faults set by plusargs (tb/models/README.rst).
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
  B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);
  localparam DW    = 16;    // data bits
  localparam AW    = 8;     // address bits
  localparam WORDS = 256;

  input           A_CLK;
  input           A_MEN;
  input           A_WEN;
  input           A_REN;
  input  [AW-1:0] A_ADDR;
  input  [DW-1:0] A_DIN;
  input           A_DLY;
  output [DW-1:0] A_DOUT;
  input  [DW-1:0] A_BM;
  input           A_BIST_CLK;
  input           A_BIST_EN;
  input           A_BIST_MEN;
  input           A_BIST_WEN;
  input           A_BIST_REN;
  input  [AW-1:0] A_BIST_ADDR;
  input  [DW-1:0] A_BIST_DIN;
  input  [DW-1:0] A_BIST_BM;
  input           B_CLK;
  input           B_MEN;
  input           B_WEN;
  input           B_REN;
  input  [AW-1:0] B_ADDR;
  input  [DW-1:0] B_DIN;
  input           B_DLY;
  output [DW-1:0] B_DOUT;
  input  [DW-1:0] B_BM;
  input           B_BIST_CLK;
  input           B_BIST_EN;
  input           B_BIST_MEN;
  input           B_BIST_WEN;
  input           B_BIST_REN;
  input  [AW-1:0] B_BIST_ADDR;
  input  [DW-1:0] B_BIST_DIN;
  input  [DW-1:0] B_BIST_BM;

  reg [DW-1:0] array [0:WORDS-1];

  // PORT A
  // An unknown A_BIST_EN gives the bits on which both pin sets agree, and unknown ones elsewhere.
  wire          sel_a  = (A_BIST_EN == 1'b1);
  wire          clk_a  = sel_a ? A_BIST_CLK  : A_CLK;
  wire          men_a  = sel_a ? A_BIST_MEN  : A_MEN;
  wire          wen_a  = sel_a ? A_BIST_WEN  : A_WEN;
  wire          ren_a  = sel_a ? A_BIST_REN  : A_REN;
  wire [AW-1:0] addr_a = sel_a ? A_BIST_ADDR : A_ADDR;
  wire [DW-1:0] din_a  = sel_a ? A_BIST_DIN  : A_DIN;
  wire [DW-1:0] bm_a   = sel_a ? A_BIST_BM   : A_BM;
  reg  [DW-1:0] q_a;     // data out, held until the port's next read

  always @(posedge clk_a) begin
    if (men_a == 1'b1 && wen_a == 1'b1) begin
      array[addr_a] <= (din_a & bm_a) | (array[addr_a] & ~bm_a);
      if (ren_a == 1'b1)
        q_a <= (din_a & bm_a) | (array[addr_a] & ~bm_a);
    end else if (men_a == 1'b1 && ren_a == 1'b1) begin
      q_a <= array[addr_a];
    end
  end

  // PORT B
  wire          sel_b  = (B_BIST_EN == 1'b1);
  wire          clk_b  = sel_b ? B_BIST_CLK  : B_CLK;
  wire          men_b  = sel_b ? B_BIST_MEN  : B_MEN;
  wire          wen_b  = sel_b ? B_BIST_WEN  : B_WEN;
  wire          ren_b  = sel_b ? B_BIST_REN  : B_REN;
  wire [AW-1:0] addr_b = sel_b ? B_BIST_ADDR : B_ADDR;
  wire [DW-1:0] din_b  = sel_b ? B_BIST_DIN  : B_DIN;
  wire [DW-1:0] bm_b   = sel_b ? B_BIST_BM   : B_BM;
  reg  [DW-1:0] q_b;

  always @(posedge clk_b) begin
    if (men_b == 1'b1 && wen_b == 1'b1) begin
      array[addr_b] <= (din_b & bm_b) | (array[addr_b] & ~bm_b);
      if (ren_b == 1'b1)
        q_b <= (din_b & bm_b) | (array[addr_b] & ~bm_b);
    end else if (men_b == 1'b1 && ren_b == 1'b1) begin
      q_b <= array[addr_b];
    end
  end

  // FAULT INJECTION
  integer      fault_macro;      // this instance's M, -1 where its path names no macro of the design
  integer      fault_runs = 0;   // K, 0 for a clean instance
  integer      fault_bit = 0;
  integer      fault_value = 0;
  integer      runs_begun = 0;
  integer      runs_ended = 0;
  reg          in_run = 1'b0;
  reg          parse_error;
  reg          lane_found;
  integer      lane;
  integer      unit;
  integer      number;
  integer      digits;
  integer      entry_macro;
  integer      at;
  integer      letter;
  reg [8*512-1:0] path;
  reg [8*512-1:0] list;
  reg [8*16-1:0] kind;
  reg [DW-1:0] fault_mask = {DW{1'b0}};

  wire fault_on = fault_runs > 0 && runs_begun > 0 && runs_ended < fault_runs;
  wire [DW-1:0] stuck = (fault_value != 0) ? fault_mask : {DW{1'b0}};

  assign A_DOUT = fault_on ? (q_a & ~fault_mask) | stuck : q_a;
  assign B_DOUT = fault_on ? (q_b & ~fault_mask) | stuck : q_b;

  // 1 when text holds word; both are strings as Verilog keeps them, right-aligned with zero bytes before.
  function holds;
    input [8*512-1:0] text;
    input [8*16-1:0]  word;
    integer i, j, size;
    reg same;
    begin
      size = 0;
      for (j = 0; j < 16; j = j + 1)
        if (word[8*j +: 8] != 8'd0) size = j + 1;
      holds = 1'b0;
      for (i = 0; i + size <= 512; i = i + 1) begin
        same = 1'b1;
        for (j = 0; j < size; j = j + 1)
          if (text[8*(i+j) +: 8] != word[8*j +: 8]) same = 1'b0;
        if (same) holds = 1'b1;
      end
    end
  endfunction

  initial begin
    parse_error = 1'b0;

    // Which macro this is: lane from g_lane[L], kind from the wrapper's instance name.
    $sformat(path, "%m");
    lane_found = 1'b1;
    lane = 0;
    if (holds(path, "g_lane[1]")) lane = 1;
    else if (!holds(path, "g_lane[0]")) lane_found = 1'b0;
    unit = -1;
    if (holds(path, "u_seg_sp")) unit = 0;
    else if (holds(path, "u_seg_mr")) unit = 1;
    else if (holds(path, "u_seg_cu")) unit = 2;
    else if (holds(path, "u_state")) unit = 3;
    else if (holds(path, "u_bitplane")) unit = 4;
    fault_macro = (lane_found && unit >= 0) ? 5 * lane + unit : -1;

    // +sram_fault=M:K,M:K,... read left to right; a later entry for the same macro replaces an earlier one.
    if ($value$plusargs("sram_fault=%s", list)) begin
      number = 0;
      digits = 0;
      entry_macro = -1;
      for (at = 512; at >= 0; at = at - 1) begin
        letter = 44;                            // a comma after the end closes the last entry
        if (at > 0) letter = {24'd0, list[8*(at-1) +: 8]};
        if (letter == 0) begin
          // padding before the string
        end else if (letter >= "0" && letter <= "9") begin
          number = 10 * number + letter - 48;
          digits = digits + 1;
        end else if (letter == ":" && entry_macro < 0 && digits > 0) begin
          entry_macro = number;
          number = 0;
          digits = 0;
        end else if (letter == "," && entry_macro >= 0 && digits > 0 && number > 0) begin
          if (entry_macro == fault_macro) fault_runs = number;
          entry_macro = -1;
          number = 0;
          digits = 0;
        end else if (!(letter == "," && at == 0 && entry_macro < 0 && digits == 0)) begin
          parse_error = 1'b1;
        end
      end
      if (parse_error)
        $error("SRAM FAULT: +sram_fault takes entries M:K with K >= 1, separated by commas, not '%0s'", list);
    end
    if ($value$plusargs("sram_fault_bit=%d", fault_bit) && (fault_bit < 0 || fault_bit >= DW) && fault_runs > 0)
      $error("SRAM FAULT: +sram_fault_bit=%0d is beyond the %0d data bits of %m", fault_bit, DW);
    if ($value$plusargs("sram_fault_value=%d", fault_value) && fault_value != 0 && fault_value != 1)
      $error("SRAM FAULT: +sram_fault_value is 0 or 1, not %0d", fault_value);
    if (fault_runs > 0 && fault_bit >= 0 && fault_bit < DW) begin
      fault_mask[fault_bit] = 1'b1;
      case (unit)
        0: kind = "u_seg_sp";
        1: kind = "u_seg_mr";
        2: kind = "u_seg_cu";
        3: kind = "u_state";
        default: kind = "u_bitplane";
      endcase
      if (fault_runs == 1)
        $display("SRAM FAULT g_lane[%0d].%0s: bit %0d stuck at %0d for 1 BIST run", lane, kind, fault_bit, fault_value);
      else
        $display("SRAM FAULT g_lane[%0d].%0s: bit %0d stuck at %0d for %0d BIST runs", lane, kind, fault_bit, fault_value, fault_runs);
    end else begin
      fault_runs = 0;
    end
  end

  // A BIST run is one high period of A_BIST_EN.
  always @(posedge A_BIST_EN)
    if ($realtime > 0.0 && A_BIST_EN === 1'b1 && !in_run) begin
      in_run = 1'b1;
      runs_begun = runs_begun + 1;
    end

  always @(negedge A_BIST_EN)
    if ($realtime > 0.0 && A_BIST_EN === 1'b0 && in_run) begin
      in_run = 1'b0;
      runs_ended = runs_ended + 1;
    end

endmodule
