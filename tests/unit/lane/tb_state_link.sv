`timescale 1ns/1ps
// State link through the state SRAM with random writer and reader traffic.
module tb_state_link;

  localparam int WORDS   = 6000;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = !clk;

  logic        in_valid;
  logic        in_ready;
  logic [19:0] in_word;
  logic        out_valid;
  logic        out_ready;
  logic [19:0] out_word;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic        read_en;
  logic [7:0]  read_addr;
  logic [15:0] read_data;
  logic        idle;
  logic [15:0] dout_a;
  logic [15:0] dout_b;

  state_link u_dut (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_ready (in_ready), .in_word (in_word),
    .out_valid (out_valid), .out_ready (out_ready), .out_word (out_word),
    .write_en (write_en), .write_addr (write_addr), .write_data (write_data),
    .read_en (read_en), .read_addr (read_addr), .read_data (read_data), .idle (idle)
  );

  sram_state u_sram (
    .clk (clk), .rst_n (rst_n),
    .write_en (write_en), .write_addr (write_addr), .write_data (write_data),
    .read_en (read_en), .read_addr (read_addr), .read_data (read_data),
    .bist_en (1'b0), .bist_men_a (1'b0), .bist_wen_a (1'b0), .bist_ren_a (1'b0),
    .bist_men_b (1'b0), .bist_addr (8'd0),
    .bist_data_even (1'b0), .bist_data_odd (1'b0), .bist_mask_even (1'b0), .bist_mask_odd (1'b0),
    .bist_dout_a (dout_a), .bist_dout_b (dout_b)
  );

  function automatic logic [19:0] word_of(int index);
    logic [31:0] mixed;
    mixed = index * 32'h9E37_79B9;
    return mixed[31:12];
  endfunction

  int written;
  int taken;
  int limit;                   // how far the writer runs ahead of the reader before it waits by itself
  int write_rate;
  int read_rate;
  int errors;
  int cycles;
  int first_write_cycle;
  int first_read_cycle;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (in_valid && in_ready) begin
        if (written == 0) begin
          first_write_cycle = cycles;
        end
        written = written + 1;
      end
      if (out_valid && out_ready) begin
        if (out_word !== {4'b0000, word_of(taken)[15:0]}) begin
          $display("ERROR word %0d: %h, expected %h", taken, out_word, {4'b0000, word_of(taken)[15:0]});
          errors = errors + 1;
        end
        if (taken == 0) begin
          first_read_cycle = cycles;
        end
        taken = taken + 1;
      end
      if (written < WORDS && written - taken < limit && $urandom_range(99) < write_rate) begin
        in_valid <= 1'b1;
        in_word  <= word_of(written);
      end else begin
        in_valid <= 1'b0;
      end
      out_ready <= ($urandom_range(99) < read_rate);
    end
  end

  initial begin
    errors    = 0;
    written   = 0;
    taken     = 0;
    cycles    = 0;
    in_valid  = 1'b0;
    in_word   = '0;
    out_ready = 1'b0;
    if (!$value$plusargs("limit=%d", limit)) limit = 256;
    if (!$value$plusargs("write_rate=%d", write_rate)) write_rate = 60;
    if (!$value$plusargs("read_rate=%d", read_rate)) read_rate = 60;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (taken == WORDS || cycles == TIMEOUT);
    repeat (5) @(posedge clk);

    if (taken != WORDS) begin
      $display("ERROR %0d of %0d words after %0d cycles", taken, WORDS, cycles);
      errors = errors + 1;
    end
    if (!idle) begin
      $display("ERROR link not idle at the end");
      errors = errors + 1;
    end
    $display("%0d words in %0d cycles, first word out %0d cycles after its write",
             taken, cycles, first_read_cycle - first_write_cycle);
    if (errors == 0) begin
      $display("PASS tb_state_link");
    end else begin
      $display("FAIL tb_state_link: %0d errors", errors);
    end
    $finish;
  end

endmodule
