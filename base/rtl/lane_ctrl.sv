// Turns code-block descriptors into plane jobs for the six engines of a lane.
module lane_ctrl
  import gander_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       blk_valid,
  output logic       blk_ready,
  input  block_t     blk,
  output logic [5:0] job_valid,         // SP0, MR0, CU0, SP1, MR1, CU1
  input  logic [5:0] job_ready,
  output job_t       job [6],
  input  logic [5:0] job_done,
  input  logic [1:0] half_pending,      // bit-plane writes not yet in the SRAM
  output logic       readout_valid,
  input  logic       readout_ready,
  output logic [5:0] readout_width,
  output logic [5:0] readout_height,
  output logic       readout_half,
  input  logic       half_free,
  input  logic       half_free_index,
  output logic       idle
);

  localparam int JOB_DEPTH   = 2;
  localparam int BLOCK_DEPTH = 2;

  // block queue
  logic       block_valid;
  logic       block_take;
  block_t     block_head;

  // generator
  logic       generating;
  logic [5:0] passes;
  logic       current_half;
  logic [3:0] plane;
  pass_e      pass_type;
  logic [5:0] pass_base;                // 3 (P - plane), CU pass index of this plane
  logic       plane_last;
  logic [5:0] pass_index;
  logic [2:0] engine;
  logic [5:0] queue_in_ready;
  logic       push;
  job_mode_e  mode_next;
  logic [9:0] entry_next;               // job fields that differ between the jobs of a block
  logic [5:0][9:0] entry_head;

  // halves
  logic [1:0]      half_used;
  logic [1:0]      half_decoded;        // last CU job done
  logic [1:0][5:0] half_width;
  logic [1:0][5:0] half_height;
  logic [1:0][1:0] half_orient;
  logic            free_half;
  logic            order_in_ready;
  logic            order_valid;
  logic            order_head;
  logic            complete;

  // jobs in the engines
  logic [5:0]      job_take;
  logic [5:0]      queue_empty;
  logic [5:0][1:0] running;             // jobs taken and not yet done
  logic [1:0]      track_in_ready;
  logic [1:0]      track_valid;
  logic [1:0][1:0] track_head;          // {last, half} of the oldest CU job
  logic [1:0]      decoded_now;

  // BLOCK QUEUE
  sync_fifo #(
    .WIDTH ($bits(block_t)),
    .DEPTH (BLOCK_DEPTH)
  ) u_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (blk_valid),
    .in_ready  (blk_ready),
    .in_data   (blk),
    .out_valid (block_valid),
    .out_ready (block_take),
    .out_data  (block_head)
  );

  assign free_half  = half_used[0];
  assign block_take = block_valid && !generating && !(half_used[0] && half_used[1]) && order_in_ready;

  // JOB GENERATION
  // Plane p < P is coded down to the last plane, where 3 (P - p) + 1 reaches the pass count.
  assign plane_last = (pass_base + 6'd1 >= passes);
  assign pass_index = pass_base - 6'd2 + 6'(pass_type);
  assign engine     = plane[0] ? 3'd3 + 3'(pass_type) : 3'(pass_type);
  assign push       = generating && queue_in_ready[engine];

  always_comb begin
    if (pass_base == 6'd0) begin
      if (pass_type == PASS_SP) begin
        mode_next = MODE_ZERO;
      end else if (pass_type == PASS_MR) begin
        mode_next = MODE_FORWARD;
      end else if (passes != 6'd0) begin
        mode_next = MODE_DECODE;
      end else begin
        mode_next = MODE_FORWARD;
      end
    end else if (pass_index < passes) begin
      mode_next = MODE_DECODE;
    end else begin
      mode_next = MODE_FORWARD;
    end
  end

  // plane, mode, first, last, drop, half, the low bits of job_t
  assign entry_next = {plane, mode_next, pass_base == 6'd0, plane_last, plane_last && pass_type == PASS_CU, current_half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating   <= 1'b0;
      passes       <= '0;
      current_half <= 1'b0;
      plane        <= '0;
      pass_type    <= PASS_SP;
      pass_base    <= '0;
    end else if (block_take) begin
      generating   <= 1'b1;
      passes       <= block_head.passes;
      current_half <= free_half;
      plane        <= block_head.first_plane;
      pass_type    <= PASS_SP;
      pass_base    <= '0;
    end else if (push) begin
      case (pass_type)
        PASS_SP: begin
          pass_type <= PASS_MR;
        end
        PASS_MR: begin
          pass_type <= PASS_CU;
        end
        default: begin
          pass_type <= PASS_SP;
          if (plane_last) begin
            generating <= 1'b0;
          end else begin
            plane     <= plane - 1'b1;
            pass_base <= pass_base + 6'd3;
          end
        end
      endcase
    end
  end

  // JOB QUEUES
  // Size and orientation stay in the record of the block's half, which outlives its jobs.
  for (genvar e = 0; e < 6; e++) begin : g_engine
    sync_fifo #(
      .WIDTH (10),
      .DEPTH (JOB_DEPTH)
    ) u_jobs (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (push && engine == 3'(e)),
      .in_ready  (queue_in_ready[e]),
      .in_data   (entry_next),
      .out_valid (job_valid[e]),
      .out_ready (job_ready[e]),
      .out_data  (entry_head[e])
    );

    // width, height, orient, then the queued fields in job_t order
    assign job[e] = {half_width[entry_head[e][0]], half_height[entry_head[e][0]], half_orient[entry_head[e][0]], entry_head[e]};

    assign job_take[e]    = job_valid[e] && job_ready[e];
    assign queue_empty[e] = queue_in_ready[e] && !job_valid[e];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running[e] <= '0;
      end else if (job_take[e] && !job_done[e]) begin
        running[e] <= running[e] + 1'b1;
      end else if (job_done[e] && !job_take[e]) begin
        running[e] <= running[e] - 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !job_done[e] || running[e] != 2'd0);
    assert property (@(posedge clk) disable iff (!rst_n) !job_take[e] || running[e] != 2'd3);
  end

  // CU JOBS IN FLIGHT
  // The last-plane CU job of a code-block marks its half decoded when it is done.
  for (genvar c = 0; c < 2; c++) begin : g_track
    sync_fifo #(
      .WIDTH (2),
      .DEPTH (2)
    ) u_track (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (job_take[3*c+2]),
      .in_ready  (track_in_ready[c]),
      .in_data   ({entry_head[3*c+2][2], entry_head[3*c+2][0]}),
      .out_valid (track_valid[c]),
      .out_ready (job_done[3*c+2]),
      .out_data  (track_head[c])
    );

    assert property (@(posedge clk) disable iff (!rst_n) !job_take[3*c+2] || track_in_ready[c]);
    assert property (@(posedge clk) disable iff (!rst_n) !job_done[3*c+2] || track_valid[c]);
  end

  // A CU job with last set marks its half decoded when it is done.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      decoded_now[h] = (job_done[2] && track_head[0][1] && track_head[0][0] == 1'(h))
                    || (job_done[5] && track_head[1][1] && track_head[1][0] == 1'(h));
    end
  end

  // HALVES
  // Code-blocks go to readout in the order they started, once decoded and written.
  sync_fifo #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (block_take),
    .in_ready  (order_in_ready),
    .in_data   (free_half),
    .out_valid (order_valid),
    .out_ready (readout_valid && readout_ready),
    .out_data  (order_head)
  );

  assign complete       = half_decoded[order_head] && !half_pending[order_head];
  assign readout_valid  = order_valid && complete;
  assign readout_width  = half_width[order_head];
  assign readout_height = half_height[order_head];
  assign readout_half   = order_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_used    <= '0;
      half_decoded <= '0;
      half_width   <= '0;
      half_height  <= '0;
      half_orient  <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (block_take && free_half == 1'(h)) begin
          half_used[h]   <= 1'b1;
          half_width[h]  <= block_head.width;
          half_height[h] <= block_head.height;
          half_orient[h] <= block_head.orient;
        end else if (half_free && half_free_index == 1'(h)) begin
          half_used[h] <= 1'b0;
        end
        if (readout_valid && readout_ready && order_head == 1'(h)) begin
          half_decoded[h] <= 1'b0;
        end else begin
          if (decoded_now[h]) begin
            half_decoded[h] <= 1'b1;
          end
        end
      end
    end
  end

  assign idle = !block_valid && !generating && (&queue_empty) && (running == '0) && (half_used == 2'b00);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(half_free && !half_used[half_free_index]));

endmodule
