// Column-state link from CU1 to SP0, a queue held in the state SRAM.
module state_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,         // CU1 output words
  output logic        in_ready,
  input  logic [19:0] in_word,
  output logic        out_valid,        // SP0 input words
  input  logic        out_ready,
  output logic [19:0] out_word,
  output logic        write_en,         // state SRAM port A
  output logic [7:0]  write_addr,
  output logic [15:0] write_data,
  output logic        read_en,          // state SRAM port B
  output logic [7:0]  read_addr,
  input  logic [15:0] read_data,        // two cycles after read_en
  output logic        idle
);

  localparam int BUFFER_DEPTH = 4;

  logic [8:0]  write_position;
  logic [8:0]  read_position;
  logic [8:0]  stored;                  // words in the SRAM not yet read
  logic [2:0]  outstanding;             // reads issued and not yet taken by SP0
  logic [1:0]  stage_valid;
  logic        buffer_ready;
  logic [15:0] buffer_word;
  logic        take;

  // WRITE SIDE
  // Within a code-block the ring keeps CU1 less than 256 words ahead of SP0. The first CU pass of
  // the next code-block reads no input and can run further ahead while SP0 still reads the last
  // plane of the one before, so CU1 waits while the SRAM is full.
  assign in_ready   = (stored != 9'd256);
  assign write_en   = in_valid && in_ready;
  assign write_addr = write_position[7:0];
  assign write_data = in_word[15:0];

  // READ SIDE
  assign stored    = write_position - read_position;
  assign read_en   = (stored != 9'd0) && (outstanding != 3'(BUFFER_DEPTH));
  assign read_addr = read_position[7:0];
  assign take      = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      read_position  <= '0;
      outstanding    <= '0;
      stage_valid    <= '0;
    end else begin
      if (write_en) begin
        write_position <= write_position + 1'b1;
      end
      if (read_en) begin
        read_position <= read_position + 1'b1;
      end
      if (read_en && !take) begin
        outstanding <= outstanding + 1'b1;
      end else if (take && !read_en) begin
        outstanding <= outstanding - 1'b1;
      end
      stage_valid <= {stage_valid[0], read_en};
    end
  end

  // OUTPUT BUFFER
  sync_fifo #(
    .WIDTH (16),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid[1]),
    .in_ready  (buffer_ready),
    .in_data   (read_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (buffer_word)
  );

  assign out_word = {4'b0000, buffer_word};
  assign idle     = (stored == 9'd0) && (outstanding == 3'd0);

  // CHECKS
  // Cycles in which the link holds a word that SP0 cannot see yet. A word written by CU1 must be
  // usable by SP0 within five cycles, so this count never reaches five.
  logic [2:0] handoff_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_wait <= '0;
    end else if (idle || out_valid) begin
      handoff_wait <= '0;
    end else begin
      handoff_wait <= handoff_wait + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) handoff_wait < 3'd5);

  // The SRAM never holds more than 256 unread words, so CU1 never overwrites one SP0 still needs.
  assert property (@(posedge clk) disable iff (!rst_n) stored <= 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) !(write_en && stored == 9'd256));
  assert property (@(posedge clk) disable iff (!rst_n) !stage_valid[1] || buffer_ready);

endmodule
