// Segment reader of one pass type, serving the engines of both sets from one ring.
module seg_reader
  import gander_pkg::*;
#(
  parameter int SEGMENT_QUEUE = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             desc_valid,      // segment descriptors in stream order
  output logic             desc_ready,
  input  logic             desc_set,
  input  logic [8:0]       desc_start,
  input  logic [6:0]       desc_len,
  input  logic [8:0]       written_ptr,     // ring position after the last word in the SRAM
  output logic             free_valid,
  output logic [6:0]       free_len,
  output logic [1:0]       seg_valid,       // per set
  input  logic [1:0]       seg_ready,
  output logic [1:0][31:0] seg_word,
  input  logic [1:0]       seg_end,
  output logic             read_en,         // ring port B
  output logic [7:0]       read_addr,
  input  logic [31:0]      read_data,       // two cycles after read_en
  output logic             idle
);

  localparam int ORDER_DEPTH = 4;              // descriptors in the set registers or waiting to free

  logic             waiting_valid;
  logic [7:0]       waiting_head;     // {set, length}
  logic             waiting_set;
  logic             dispatch;
  logic [8:0]       dispatch_start;
  logic [1:0]       queue_in_ready;
  logic [1:0]       queue_valid;
  logic [1:0][15:0] queue_head;
  logic [1:0][8:0]  head_start;
  logic [1:0][6:0]  head_len;
  logic             order_in_ready;
  logic             order_valid;
  logic             order_head;
  logic             order_pop;

  logic [1:0][6:0]  offset;           // words of the head segment already requested
  logic [1:0][8:0]  position;
  logic [1:0][8:0]  written_gap;
  logic [1:0]       credit;
  logic [1:0]       want_read;
  logic [1:0]       want_pad;
  logic [1:0]       grant;
  logic [1:0]       take;
  logic             priority_set;     // set served first when both want the SRAM

  logic [1:0]       stage_valid [2];  // requests in flight, per set
  logic [1:0]       stage_pad [2];
  logic [1:0]       arrive;
  logic [1:0][31:0] arrive_word;

  logic [1:0][1:0]  buffer_count;
  logic [1:0][31:0] buffer_first;
  logic [1:0][31:0] buffer_second;
  logic [1:0]       pop;

  logic [1:0]       free_pending;
  logic [1:0][6:0]  free_pending_len;
  logic             free_select;
  logic [1:0][8:0]  free_pending_start;   // checks only
  logic [8:0]       free_position;        // checks only
  logic [8:0]       desc_position;        // checks only

  // DESCRIPTOR QUEUE
  // Descriptors of both sets wait in stream order without their start. The segments of one pass
  // type lie back to back in the ring, so each start is the one before plus its length, and it is
  // added back as the descriptor moves on to its set.
  sync_fifo #(
    .WIDTH (8),
    .DEPTH (SEGMENT_QUEUE)
  ) u_waiting (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   ({desc_set, desc_len}),
    .out_valid (waiting_valid),
    .out_ready (dispatch),
    .out_data  (waiting_head)
  );

  assign waiting_set = waiting_head[7];
  assign dispatch    = waiting_valid && queue_in_ready[waiting_set] && order_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_start <= '0;
    end else if (dispatch) begin
      dispatch_start <= dispatch_start + 9'(waiting_head[6:0]);
    end
  end

  // One descriptor per set: the segment being read.
  for (genvar n = 0; n < 2; n++) begin : g_queue
    sync_fifo #(
      .WIDTH (16),
      .DEPTH (1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (dispatch && waiting_set == 1'(n)),
      .in_ready  (queue_in_ready[n]),
      .in_data   ({dispatch_start, waiting_head[6:0]}),
      .out_valid (queue_valid[n]),
      .out_ready (seg_end[n]),
      .out_data  (queue_head[n])
    );

    assign head_start[n] = queue_head[n][15:7];
    assign head_len[n]   = queue_head[n][6:0];
  end

  // Set of each dispatched descriptor in stream order, which is the order of the frees.
  sync_fifo #(
    .WIDTH (1),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dispatch),
    .in_ready  (order_in_ready),
    .in_data   (waiting_set),
    .out_valid (order_valid),
    .out_ready (order_pop),
    .out_data  (order_head)
  );

  // REQUESTS
  // A word may be read once the loader's written pointer is past it. The difference is taken
  // minus one, so it is below 256 exactly for the 256 positions below the pointer.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      position[s]    = head_start[s] + 9'(offset[s]);
      written_gap[s] = written_ptr - position[s] - 9'd1;
      credit[s]      = (3'(buffer_count[s]) + 3'(stage_valid[0][s]) + 3'(stage_valid[1][s])) < 3'd2;
      want_read[s]   = queue_valid[s] && credit[s] && (offset[s] != head_len[s]) && (written_gap[s] < 9'd256);
      want_pad[s]    = queue_valid[s] && credit[s] && (offset[s] == head_len[s]);
    end
  end

  always_comb begin
    grant = 2'b00;
    if (want_read[priority_set]) begin
      grant[priority_set] = 1'b1;
    end else if (want_read[!priority_set]) begin
      grant[!priority_set] = 1'b1;
    end
  end

  assign take      = grant | want_pad;
  assign read_en   = |grant;
  assign read_addr = grant[1] ? position[1][7:0] : position[0][7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_set <= 1'b0;
      offset       <= '0;
    end else begin
      if (read_en) begin
        priority_set <= !grant[1];
      end
      for (int s = 0; s < 2; s++) begin
        if (seg_end[s]) begin
          offset[s] <= '0;
        end else if (grant[s]) begin
          offset[s] <= offset[s] + 1'b1;
        end
      end
    end
  end

  // IN FLIGHT
  // Padding words go through the same two stages as SRAM reads to keep each set in order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= '0;
      stage_valid[1] <= '0;
      stage_pad[0]   <= '0;
      stage_pad[1]   <= '0;
    end else begin
      stage_valid[0] <= take & ~seg_end;
      stage_pad[0]   <= want_pad;
      stage_valid[1] <= stage_valid[0] & ~seg_end;
      stage_pad[1]   <= stage_pad[0];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arrive[s]      = stage_valid[1][s];
      arrive_word[s] = stage_pad[1][s] ? 32'hFFFF_FFFF : read_data;
    end
  end

  // WORD BUFFERS
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      seg_valid[s] = (buffer_count[s] != 2'd0);
      seg_word[s]  = buffer_first[s];
      pop[s]       = seg_valid[s] && seg_ready[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count  <= '0;
      buffer_first  <= '0;
      buffer_second <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (seg_end[s]) begin
          buffer_count[s] <= 2'd0;
        end else begin
          case ({arrive[s], pop[s]})
            2'b10: begin
              buffer_count[s] <= buffer_count[s] + 1'b1;
              if (buffer_count[s] == 2'd0) begin
                buffer_first[s] <= arrive_word[s];
              end else begin
                buffer_second[s] <= arrive_word[s];
              end
            end
            2'b01: begin
              buffer_count[s] <= buffer_count[s] - 1'b1;
              buffer_first[s] <= buffer_second[s];
            end
            2'b11: begin
              if (buffer_count[s] == 2'd1) begin
                buffer_first[s] <= arrive_word[s];
              end else begin
                buffer_first[s]  <= buffer_second[s];
                buffer_second[s] <= arrive_word[s];
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // FREES
  // A set keeps its free until the order queue reaches it. Both sets can end in one cycle, and the
  // first CU pass of a code-block can end before the last CU pass of the one before, because its
  // SP and MR jobs read no input.
  assign free_select = order_head;
  assign order_pop   = order_valid && free_pending[free_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending     <= '0;
      free_pending_len <= '0;
      free_valid       <= 1'b0;
      free_len         <= '0;
    end else begin
      free_valid <= order_pop;
      if (order_pop) begin
        free_len <= free_pending_len[free_select];
      end
      for (int s = 0; s < 2; s++) begin
        if (seg_end[s]) begin
          free_pending[s]     <= 1'b1;
          free_pending_len[s] <= head_len[s];
        end else if (order_pop && free_select == 1'(s)) begin
          free_pending[s] <= 1'b0;
        end
      end
    end
  end

  assign idle = !waiting_valid && !queue_valid[0] && !queue_valid[1] && !order_valid && !free_valid;

  // CHECKS
  // Frees leave in ring order, each starting where the last one ended, and a set ends at most
  // one segment ahead of that order. The position restarts from the next descriptor once the
  // ring is empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending_start <= '0;
      free_position      <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (seg_end[s]) begin
          free_pending_start[s] <= head_start[s];
        end
      end
      if (dispatch && !order_valid) begin
        free_position <= dispatch_start;
      end else if (order_pop) begin
        free_position <= free_position + 9'(free_pending_len[free_select]);
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !seg_end[n] || (queue_valid[n] && !free_pending[n]));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !order_pop || (free_pending[free_select] && free_pending_start[free_select] == free_position));

  // The loader's start of each descriptor is the one that the queue adds back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_position <= '0;
    end else if (desc_valid && desc_ready) begin
      desc_position <= desc_start + 9'(desc_len);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(desc_valid && desc_ready) || desc_start == desc_position)
    else $error("descriptor start %0d, expected %0d", desc_start, desc_position);

endmodule
