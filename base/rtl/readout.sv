// Reads finished code-blocks out of the bit-plane SRAM as coefficient beats.
module readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_valid,      // next finished code-block
  output logic        start_ready,
  input  logic [5:0]  start_width,
  input  logic [5:0]  start_height,
  input  logic        start_half,
  output logic        read_request,
  output logic [8:0]  read_addr,
  input  logic        read_grant,
  input  logic [63:0] read_data,        // two cycles after the grant
  output logic        half_free,        // pulse, the last word of the half has been read
  output logic        half_free_index,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        busy
);

  localparam int BUFFER_DEPTH = 4;

  logic       active;
  logic [5:0] width;
  logic       half;
  logic [2:0] stripe;
  logic [4:0] column;
  logic [2:0] stripe_last;
  logic [3:0] rows_last;               // rows of the last stripe
  logic       word_last;
  logic [2:0] outstanding;             // reads granted and beats not yet sent
  logic       take;

  logic [1:0] stage_valid;
  logic [1:0] stage_last;
  logic [3:0] stage_rows [2];
  logic [3:0] rows;
  logic [63:0] masked_data;
  logic        buffer_ready;

  // ADDRESS SEQUENCE
  assign start_ready  = !active;
  assign word_last    = (stripe == stripe_last) && (column == 5'(width - 1'b1));
  assign rows         = (stripe == stripe_last) ? rows_last : 4'b1111;
  assign read_request = active && (outstanding != 3'(BUFFER_DEPTH));
  assign read_addr    = {half, stripe, column};
  assign take         = beat_valid && beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      width           <= '0;
      half            <= 1'b0;
      stripe          <= '0;
      column          <= '0;
      stripe_last     <= '0;
      rows_last       <= '0;
      half_free       <= 1'b0;
      half_free_index <= 1'b0;
    end else begin
      half_free <= 1'b0;
      if (start_valid && start_ready) begin
        active      <= 1'b1;
        width       <= start_width;
        half        <= start_half;
        stripe      <= '0;
        column      <= '0;
        stripe_last <= 3'((start_height - 1'b1) >> 2);
        case (2'(start_height - 1'b1))
          2'd0:    rows_last <= 4'b0001;
          2'd1:    rows_last <= 4'b0011;
          2'd2:    rows_last <= 4'b0111;
          default: rows_last <= 4'b1111;
        endcase
      end else if (read_grant) begin
        if (word_last) begin
          active          <= 1'b0;
          half_free       <= 1'b1;
          half_free_index <= half;
        end else if (column == 5'(width - 1'b1)) begin
          column <= '0;
          stripe <= stripe + 1'b1;
        end else begin
          column <= column + 1'b1;
        end
      end
    end
  end

  // READS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      stage_valid <= '0;
      stage_last  <= '0;
      stage_rows[0] <= '0;
      stage_rows[1] <= '0;
    end else begin
      if (read_grant && !take) begin
        outstanding <= outstanding + 1'b1;
      end else if (take && !read_grant) begin
        outstanding <= outstanding - 1'b1;
      end
      stage_valid   <= {stage_valid[0], read_grant};
      stage_last    <= {stage_last[0], word_last};
      stage_rows[0] <= rows;
      stage_rows[1] <= stage_rows[0];
    end
  end

  // Rows below the code-block height are sent as zero.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      masked_data[16*r +: 16] = stage_rows[1][r] ? read_data[16*r +: 16] : 16'd0;
    end
  end

  // OUTPUT BUFFER
  sync_fifo #(
    .WIDTH (65),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid[1]),
    .in_ready  (buffer_ready),
    .in_data   ({stage_last[1], masked_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  assign busy = active || (outstanding != 3'd0);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !read_grant || read_request);
  assert property (@(posedge clk) disable iff (!rst_n) !stage_valid[1] || buffer_ready);

endmodule
