// Merges the bit-plane writes of CU0 and CU1 into the bit-plane SRAM port.
module bitplane_writer
  import gander_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  request_valid,    // CU0, CU1
  output logic [1:0]  request_ready,
  input  bp_req_t     request [2],
  input  logic        read_request,     // readout
  input  logic [8:0]  read_addr,
  output logic        read_grant,
  output logic        sram_access,
  output logic        sram_write,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_data,
  output logic [63:0] sram_mask,
  output logic [1:0]  half_pending      // writes of a half not yet in the SRAM
);

  localparam int QUEUE_DEPTH = 4;

  logic [1:0] request_half;
  logic [1:0] queue_valid;
  logic [1:0] queue_pop;
  bp_req_t    queue_head [2];
  logic       last_served;              // queue served last
  logic       select;
  logic       issue;
  bp_req_t    chosen;
  logic [3:0] chosen_mag;
  logic [3:0] chosen_sign;
  logic [15:0] plane_bit;
  logic [63:0] data_next;
  logic [63:0] mask_next;

  logic        write_valid;
  logic        write_half;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic [1:0][3:0] pending_count;

  // REQUEST QUEUES
  for (genvar q = 0; q < 2; q++) begin : g_queue
    bp_req_t incoming;

    assign incoming        = request[q];
    assign request_half[q] = incoming.half;

    sync_fifo #(
      .WIDTH ($bits(bp_req_t)),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (request_valid[q]),
      .in_ready  (request_ready[q]),
      .in_data   (incoming),
      .out_valid (queue_valid[q]),
      .out_ready (queue_pop[q]),
      .out_data  (queue_head[q])
    );
  end

  // ROUND ROBIN
  always_comb begin
    if (queue_valid[0] && queue_valid[1]) begin
      select = !last_served;
    end else begin
      select = queue_valid[1];
    end
  end

  assign issue     = |queue_valid;
  assign chosen    = queue_head[select];
  assign queue_pop = issue ? (select ? 2'b10 : 2'b01) : 2'b00;

  // DATA AND MASK
  // The first plane writes whole words. A later plane sets bit p and the sign of each row with a
  // magnitude bit, and leaves the other bits as they are.
  assign chosen_mag  = chosen.mag;
  assign chosen_sign = chosen.sign;
  assign plane_bit   = 16'(1) << chosen.plane;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      data_next[16*r +: 16] = ({16{chosen_mag[r]}} & plane_bit) | {chosen_sign[r], 15'd0};
      if (chosen.first) begin
        mask_next[16*r +: 16] = 16'hFFFF;
      end else begin
        mask_next[16*r +: 16] = {16{chosen_mag[r]}} & (plane_bit | 16'h8000);
      end
    end
  end

  // WRITE REGISTER
  // The data side loads in every cycle, so the queue-empty decode drives only the valid bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 1'b0;
      write_valid <= 1'b0;
      write_half  <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
      write_mask  <= '0;
    end else begin
      write_valid <= issue;
      write_half  <= chosen.half;
      write_addr  <= {chosen.half, chosen.addr};
      write_data  <= data_next;
      write_mask  <= mask_next;
      if (issue) begin
        last_served <= select;
      end
    end
  end

  // SRAM PORT
  // Writes go first. Readout takes the port in a cycle with no write.
  assign read_grant  = read_request && !write_valid;
  assign sram_access = write_valid || read_request;
  assign sram_write  = write_valid;
  assign sram_addr   = write_valid ? write_addr : read_addr;
  assign sram_data   = write_data;
  assign sram_mask   = write_mask;

  // PENDING WRITES PER HALF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pending_count[h] <= pending_count[h]
                          + 4'(request_valid[0] && request_ready[0] && request_half[0] == 1'(h))
                          + 4'(request_valid[1] && request_ready[1] && request_half[1] == 1'(h))
                          - 4'(write_valid && write_half == 1'(h));
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_pending[h] = (pending_count[h] != 4'd0);
    end
  end

endmodule
