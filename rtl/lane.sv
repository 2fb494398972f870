// One decoding lane: six pass engines, their links, segment rings, bit-plane memory and BIST.
module lane
  import gander_pkg::*;
#(
  parameter int FIFO_DEPTH    = 4,
  parameter int SEGMENT_QUEUE = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  block_t      blk,
  input  logic        sdesc_valid,
  output logic        sdesc_ready,
  input  pass_e       sdesc_type,
  input  logic        sdesc_set,
  input  logic [8:0]  sdesc_start,
  input  logic [6:0]  sdesc_len,
  input  logic        ring_wr_en,
  input  pass_e       ring_wr_type,
  input  logic [7:0]  ring_wr_addr,
  input  logic [31:0] ring_wr_data,
  input  logic [8:0]  ring_wr_ptr [3],
  output logic [2:0]  ring_free_valid,
  output logic [6:0]  ring_free_len [3],
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic [4:0]  bist_start,
  output logic [4:0]  bist_done,
  output logic [4:0]  bist_fail,
  output logic [4:0]  bist_busy,
  input  logic        loader_active,
  output logic        in_rotation,
  output logic        symbol_count_inc [6]
);

  // Engines are numbered SP0, MR0, CU0, SP1, MR1, CU1, which is also their order in the ring.
  localparam int ENGINES = 6;

  // ENGINE SIGNALS
  logic [ENGINES-1:0]        engine_clk;
  logic [ENGINES-1:0]        engine_enable;
  logic [ENGINES-1:0]        job_valid;
  logic [ENGINES-1:0]        job_ready;
  job_t                      job [ENGINES];
  logic [ENGINES-1:0]        job_done;
  logic [ENGINES-1:0]        in_valid;
  logic [ENGINES-1:0]        in_ready;
  logic [ENGINES-1:0][19:0]  in_word;
  logic [ENGINES-1:0]        out_valid;
  logic [ENGINES-1:0]        out_ready;
  logic [ENGINES-1:0][19:0]  out_word;
  logic [ENGINES-1:0]        seg_valid;
  logic [ENGINES-1:0]        seg_ready;
  logic [ENGINES-1:0][31:0]  seg_word;
  logic [ENGINES-1:0]        seg_end;
  logic [ENGINES-1:0]        symbol;
  logic [ENGINES-1:0]        engine_busy;
  logic [1:0]                bp_valid;
  logic [1:0]                bp_ready;
  bp_req_t                   bp_req [2];

  // RING WRITES AND READERS
  logic                      ring_write_en;
  pass_e                     ring_write_type;
  logic [7:0]                ring_write_addr;
  logic [31:0]               ring_write_data;
  logic [8:0]                written_early [3];
  logic [8:0]                written_ptr [3];
  logic [2:0]                desc_ready;
  logic [2:0]                reader_idle;
  logic [2:0]                ring_read_en;
  logic [2:0][7:0]           ring_read_addr;
  logic [2:0][31:0]          ring_read_data;

  // STATE LINK
  logic                      state_write_en;
  logic [7:0]                state_write_addr;
  logic [15:0]               state_write_data;
  logic                      state_read_en;
  logic [7:0]                state_read_addr;
  logic [15:0]               state_read_data;
  logic                      state_idle;

  // BIT-PLANE MEMORY
  logic [1:0]                half_pending;
  logic                      readout_valid;
  logic                      readout_ready;
  logic [5:0]                readout_width;
  logic [5:0]                readout_height;
  logic                      readout_half;
  logic                      half_free;
  logic                      half_free_index;
  logic                      readout_busy;
  logic                      bitplane_read_request;
  logic [8:0]                bitplane_read_addr;
  logic                      bitplane_read_grant;
  logic                      bitplane_access;
  logic                      bitplane_write;
  logic [8:0]                bitplane_addr;
  logic [63:0]               bitplane_write_data;
  logic [63:0]               bitplane_write_mask;
  logic [63:0]               bitplane_read_data;

  // BIST
  logic                      control_idle;
  logic                      lane_idle;
  logic [4:0]                bist_clk;
  logic [4:0]                bist_en;
  logic [4:0]                bist_men_a;
  logic [4:0]                bist_wen_a;
  logic [4:0]                bist_ren_a;
  logic [3:0]                bist_men_b;
  logic [3:0][7:0]           bist_addr_256;
  logic [8:0]                bist_addr_512;
  logic [4:0]                bist_data_even;
  logic [4:0]                bist_data_odd;
  logic [4:0]                bist_mask_even;
  logic [4:0]                bist_mask_odd;
  logic [2:0][31:0]          seg_dout_a;
  logic [2:0][31:0]          seg_dout_b;
  logic [15:0]               state_dout_a;
  logic [15:0]               state_dout_b;
  logic [63:0]               bitplane_dout;

  // LANE CONTROLLER
  lane_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk             (blk),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .job_done        (job_done),
    .half_pending    (half_pending),
    .readout_valid   (readout_valid),
    .readout_ready   (readout_ready),
    .readout_width   (readout_width),
    .readout_height  (readout_height),
    .readout_half    (readout_half),
    .half_free       (half_free),
    .half_free_index (half_free_index),
    .idle            (control_idle)
  );

  // ENGINE CLOCK GATES
  // A pulse output keeps the clock running for the edge that clears it.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_gate
    assign engine_enable[e] = engine_busy[e] || job_valid[e] || job_done[e] || seg_end[e];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (engine_enable[e]),
      .test_enable (scan_en),
      .gclk        (engine_clk[e])
    );

    assign symbol_count_inc[e] = symbol[e];

    // An engine with its clock stopped takes and sends nothing.
    assert property (@(posedge clk) disable iff (!rst_n)
      engine_enable[e] || !((in_valid[e] && in_ready[e]) || (out_valid[e] && out_ready[e]) || (seg_valid[e] && seg_ready[e])));
  end

  // ENGINES
  sp_engine u_sp0 (
    .clk       (engine_clk[0]),
    .rst_n     (rst_n),
    .job_valid (job_valid[0]),
    .job_ready (job_ready[0]),
    .job       (job[0]),
    .in_valid  (in_valid[0]),
    .in_ready  (in_ready[0]),
    .in_word   (in_word[0]),
    .out_valid (out_valid[0]),
    .out_ready (out_ready[0]),
    .out_word  (out_word[0]),
    .seg_valid (seg_valid[0]),
    .seg_ready (seg_ready[0]),
    .seg_word  (seg_word[0]),
    .seg_end   (seg_end[0]),
    .job_done  (job_done[0]),
    .symbol    (symbol[0]),
    .busy      (engine_busy[0])
  );

  mr_engine u_mr0 (
    .clk       (engine_clk[1]),
    .rst_n     (rst_n),
    .job_valid (job_valid[1]),
    .job_ready (job_ready[1]),
    .job       (job[1]),
    .in_valid  (in_valid[1]),
    .in_ready  (in_ready[1]),
    .in_word   (in_word[1]),
    .out_valid (out_valid[1]),
    .out_ready (out_ready[1]),
    .out_word  (out_word[1]),
    .seg_valid (seg_valid[1]),
    .seg_ready (seg_ready[1]),
    .seg_word  (seg_word[1]),
    .seg_end   (seg_end[1]),
    .job_done  (job_done[1]),
    .symbol    (symbol[1]),
    .busy      (engine_busy[1])
  );

  cu_engine u_cu0 (
    .clk       (engine_clk[2]),
    .rst_n     (rst_n),
    .job_valid (job_valid[2]),
    .job_ready (job_ready[2]),
    .job       (job[2]),
    .in_valid  (in_valid[2]),
    .in_ready  (in_ready[2]),
    .in_word   (in_word[2]),
    .out_valid (out_valid[2]),
    .out_ready (out_ready[2]),
    .out_word  (out_word[2]),
    .seg_valid (seg_valid[2]),
    .seg_ready (seg_ready[2]),
    .seg_word  (seg_word[2]),
    .seg_end   (seg_end[2]),
    .job_done  (job_done[2]),
    .symbol    (symbol[2]),
    .busy      (engine_busy[2]),
    .bp_valid  (bp_valid[0]),
    .bp_ready  (bp_ready[0]),
    .bp_req    (bp_req[0])
  );

  sp_engine u_sp1 (
    .clk       (engine_clk[3]),
    .rst_n     (rst_n),
    .job_valid (job_valid[3]),
    .job_ready (job_ready[3]),
    .job       (job[3]),
    .in_valid  (in_valid[3]),
    .in_ready  (in_ready[3]),
    .in_word   (in_word[3]),
    .out_valid (out_valid[3]),
    .out_ready (out_ready[3]),
    .out_word  (out_word[3]),
    .seg_valid (seg_valid[3]),
    .seg_ready (seg_ready[3]),
    .seg_word  (seg_word[3]),
    .seg_end   (seg_end[3]),
    .job_done  (job_done[3]),
    .symbol    (symbol[3]),
    .busy      (engine_busy[3])
  );

  mr_engine u_mr1 (
    .clk       (engine_clk[4]),
    .rst_n     (rst_n),
    .job_valid (job_valid[4]),
    .job_ready (job_ready[4]),
    .job       (job[4]),
    .in_valid  (in_valid[4]),
    .in_ready  (in_ready[4]),
    .in_word   (in_word[4]),
    .out_valid (out_valid[4]),
    .out_ready (out_ready[4]),
    .out_word  (out_word[4]),
    .seg_valid (seg_valid[4]),
    .seg_ready (seg_ready[4]),
    .seg_word  (seg_word[4]),
    .seg_end   (seg_end[4]),
    .job_done  (job_done[4]),
    .symbol    (symbol[4]),
    .busy      (engine_busy[4])
  );

  cu_engine u_cu1 (
    .clk       (engine_clk[5]),
    .rst_n     (rst_n),
    .job_valid (job_valid[5]),
    .job_ready (job_ready[5]),
    .job       (job[5]),
    .in_valid  (in_valid[5]),
    .in_ready  (in_ready[5]),
    .in_word   (in_word[5]),
    .out_valid (out_valid[5]),
    .out_ready (out_ready[5]),
    .out_word  (out_word[5]),
    .seg_valid (seg_valid[5]),
    .seg_ready (seg_ready[5]),
    .seg_word  (seg_word[5]),
    .seg_end   (seg_end[5]),
    .job_done  (job_done[5]),
    .symbol    (symbol[5]),
    .busy      (engine_busy[5]),
    .bp_valid  (bp_valid[1]),
    .bp_ready  (bp_ready[1]),
    .bp_req    (bp_req[1])
  );

  // HANDOFF FIFOS
  for (genvar e = 0; e < ENGINES - 1; e++) begin : g_handoff
    sync_fifo #(
      .WIDTH (20),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (out_valid[e]),
      .in_ready  (out_ready[e]),
      .in_data   (out_word[e]),
      .out_valid (in_valid[e+1]),
      .out_ready (in_ready[e+1]),
      .out_data  (in_word[e+1])
    );
  end

  // STATE LINK
  state_link u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (out_valid[5]),
    .in_ready   (out_ready[5]),
    .in_word    (out_word[5]),
    .out_valid  (in_valid[0]),
    .out_ready  (in_ready[0]),
    .out_word   (in_word[0]),
    .write_en   (state_write_en),
    .write_addr (state_write_addr),
    .write_data (state_write_data),
    .read_en    (state_read_en),
    .read_addr  (state_read_addr),
    .read_data  (state_read_data),
    .idle       (state_idle)
  );

  sram_state u_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_en       (state_write_en),
    .write_addr     (state_write_addr),
    .write_data     (state_write_data),
    .read_en        (state_read_en),
    .read_addr      (state_read_addr),
    .read_data      (state_read_data),
    .bist_en        (bist_en[3]),
    .bist_men_a     (bist_men_a[3]),
    .bist_wen_a     (bist_wen_a[3]),
    .bist_ren_a     (bist_ren_a[3]),
    .bist_men_b     (bist_men_b[3]),
    .bist_addr      (bist_addr_256[3]),
    .bist_data_even (bist_data_even[3]),
    .bist_data_odd  (bist_data_odd[3]),
    .bist_mask_even (bist_mask_even[3]),
    .bist_mask_odd  (bist_mask_odd[3]),
    .bist_dout_a    (state_dout_a),
    .bist_dout_b    (state_dout_b)
  );

  // RING WRITES
  // The written pointer is delayed by two cycles because it may already count a word whose
  // write is still in the input register, so a read never meets a write on one address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write_en   <= 1'b0;
      ring_write_type <= PASS_SP;
      ring_write_addr <= '0;
      ring_write_data <= '0;
      for (int t = 0; t < 3; t++) begin
        written_early[t] <= '0;
        written_ptr[t]   <= '0;
      end
    end else begin
      ring_write_en <= ring_wr_en;
      if (ring_wr_en) begin
        ring_write_type <= ring_wr_type;
        ring_write_addr <= ring_wr_addr;
        ring_write_data <= ring_wr_data;
      end
      for (int t = 0; t < 3; t++) begin
        written_early[t] <= ring_wr_ptr[t];
        written_ptr[t]   <= written_early[t];
      end
    end
  end

  assign sdesc_ready = desc_ready[sdesc_type];

  // SEGMENT READERS AND RINGS
  for (genvar t = 0; t < 3; t++) begin : g_ring
    logic [1:0]       set_seg_valid;
    logic [1:0][31:0] set_seg_word;

    seg_reader #(
      .SEGMENT_QUEUE (SEGMENT_QUEUE)
    ) u_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .desc_valid  (sdesc_valid && sdesc_type == pass_e'(t)),
      .desc_ready  (desc_ready[t]),
      .desc_set    (sdesc_set),
      .desc_start  (sdesc_start),
      .desc_len    (sdesc_len),
      .written_ptr (written_ptr[t]),
      .free_valid  (ring_free_valid[t]),
      .free_len    (ring_free_len[t]),
      .seg_valid   (set_seg_valid),
      .seg_ready   ({seg_ready[t+3], seg_ready[t]}),
      .seg_word    (set_seg_word),
      .seg_end     ({seg_end[t+3], seg_end[t]}),
      .read_en     (ring_read_en[t]),
      .read_addr   (ring_read_addr[t]),
      .read_data   (ring_read_data[t]),
      .idle        (reader_idle[t])
    );

    assign seg_valid[t]   = set_seg_valid[0];
    assign seg_valid[t+3] = set_seg_valid[1];
    assign seg_word[t]    = set_seg_word[0];
    assign seg_word[t+3]  = set_seg_word[1];
  end

  sram_seg u_seg_sp (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_en       (ring_write_en && ring_write_type == PASS_SP),
    .write_addr     (ring_write_addr),
    .write_data     (ring_write_data),
    .read_en        (ring_read_en[0]),
    .read_addr      (ring_read_addr[0]),
    .read_data      (ring_read_data[0]),
    .bist_en        (bist_en[0]),
    .bist_men_a     (bist_men_a[0]),
    .bist_wen_a     (bist_wen_a[0]),
    .bist_ren_a     (bist_ren_a[0]),
    .bist_men_b     (bist_men_b[0]),
    .bist_addr      (bist_addr_256[0]),
    .bist_data_even (bist_data_even[0]),
    .bist_data_odd  (bist_data_odd[0]),
    .bist_mask_even (bist_mask_even[0]),
    .bist_mask_odd  (bist_mask_odd[0]),
    .bist_dout_a    (seg_dout_a[0]),
    .bist_dout_b    (seg_dout_b[0])
  );

  sram_seg u_seg_mr (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_en       (ring_write_en && ring_write_type == PASS_MR),
    .write_addr     (ring_write_addr),
    .write_data     (ring_write_data),
    .read_en        (ring_read_en[1]),
    .read_addr      (ring_read_addr[1]),
    .read_data      (ring_read_data[1]),
    .bist_en        (bist_en[1]),
    .bist_men_a     (bist_men_a[1]),
    .bist_wen_a     (bist_wen_a[1]),
    .bist_ren_a     (bist_ren_a[1]),
    .bist_men_b     (bist_men_b[1]),
    .bist_addr      (bist_addr_256[1]),
    .bist_data_even (bist_data_even[1]),
    .bist_data_odd  (bist_data_odd[1]),
    .bist_mask_even (bist_mask_even[1]),
    .bist_mask_odd  (bist_mask_odd[1]),
    .bist_dout_a    (seg_dout_a[1]),
    .bist_dout_b    (seg_dout_b[1])
  );

  sram_seg u_seg_cu (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_en       (ring_write_en && ring_write_type == PASS_CU),
    .write_addr     (ring_write_addr),
    .write_data     (ring_write_data),
    .read_en        (ring_read_en[2]),
    .read_addr      (ring_read_addr[2]),
    .read_data      (ring_read_data[2]),
    .bist_en        (bist_en[2]),
    .bist_men_a     (bist_men_a[2]),
    .bist_wen_a     (bist_wen_a[2]),
    .bist_ren_a     (bist_ren_a[2]),
    .bist_men_b     (bist_men_b[2]),
    .bist_addr      (bist_addr_256[2]),
    .bist_data_even (bist_data_even[2]),
    .bist_data_odd  (bist_data_odd[2]),
    .bist_mask_even (bist_mask_even[2]),
    .bist_mask_odd  (bist_mask_odd[2]),
    .bist_dout_a    (seg_dout_a[2]),
    .bist_dout_b    (seg_dout_b[2])
  );

  // BIT-PLANE WRITES AND READOUT
  bitplane_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (bp_valid),
    .request_ready (bp_ready),
    .request       (bp_req),
    .read_request  (bitplane_read_request),
    .read_addr     (bitplane_read_addr),
    .read_grant    (bitplane_read_grant),
    .sram_access   (bitplane_access),
    .sram_write    (bitplane_write),
    .sram_addr     (bitplane_addr),
    .sram_data     (bitplane_write_data),
    .sram_mask     (bitplane_write_mask),
    .half_pending  (half_pending)
  );

  readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_valid     (readout_valid),
    .start_ready     (readout_ready),
    .start_width     (readout_width),
    .start_height    (readout_height),
    .start_half      (readout_half),
    .read_request    (bitplane_read_request),
    .read_addr       (bitplane_read_addr),
    .read_grant      (bitplane_read_grant),
    .read_data       (bitplane_read_data),
    .half_free       (half_free),
    .half_free_index (half_free_index),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .busy            (readout_busy)
  );

  sram_bitplane u_bitplane (
    .clk            (clk),
    .rst_n          (rst_n),
    .access         (bitplane_access),
    .write          (bitplane_write),
    .addr           (bitplane_addr),
    .write_data     (bitplane_write_data),
    .write_mask     (bitplane_write_mask),
    .read_data      (bitplane_read_data),
    .bist_en        (bist_en[4]),
    .bist_men_a     (bist_men_a[4]),
    .bist_wen_a     (bist_wen_a[4]),
    .bist_ren_a     (bist_ren_a[4]),
    .bist_addr      (bist_addr_512),
    .bist_data_even (bist_data_even[4]),
    .bist_data_odd  (bist_data_odd[4]),
    .bist_mask_even (bist_mask_even[4]),
    .bist_mask_odd  (bist_mask_odd[4]),
    .bist_dout_a    (bitplane_dout)
  );

  // LANE IDLE FOR BIST
  // The loader sees in_rotation a cycle late, so no BIST leaves its wait until a cycle after the
  // lane left the rotation, when a code-block started in that cycle shows in loader_active.
  logic rotation_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_left <= 1'b0;
    end else begin
      rotation_left <= !in_rotation;
    end
  end

  assign lane_idle = rotation_left
                  && control_idle
                  && (&reader_idle)
                  && state_idle
                  && !readout_busy
                  && (half_pending == 2'b00)
                  && !loader_active
                  && !blk_valid
                  && !sdesc_valid
                  && !ring_wr_en
                  && !ring_write_en;

  // A macro whose last BIST run failed keeps the lane out until a new run of it passes, or rst_n.
  assign in_rotation = (bist_busy == 5'b00000) && (bist_fail == 5'b00000);

  // BIST CONTROLLERS
  for (genvar m = 0; m < 5; m++) begin : g_bist_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bist_busy[m] || bist_start[m]),
      .test_enable (scan_en),
      .gclk        (bist_clk[m])
    );
  end

  for (genvar t = 0; t < 3; t++) begin : g_bist_seg
    mbist #(
      .WIDTH     (32),
      .DEPTH     (256),
      .TWO_PORT  (1'b1),
      .MASK_TEST (1'b0)
    ) u_bist (
      .clk            (bist_clk[t]),
      .rst_n          (rst_n),
      .start          (bist_start[t]),
      .lane_idle      (lane_idle),
      .busy           (bist_busy[t]),
      .done           (bist_done[t]),
      .fail           (bist_fail[t]),
      .bist_en        (bist_en[t]),
      .bist_men_a     (bist_men_a[t]),
      .bist_wen_a     (bist_wen_a[t]),
      .bist_ren_a     (bist_ren_a[t]),
      .bist_men_b     (bist_men_b[t]),
      .bist_addr      (bist_addr_256[t]),
      .bist_data_even (bist_data_even[t]),
      .bist_data_odd  (bist_data_odd[t]),
      .bist_mask_even (bist_mask_even[t]),
      .bist_mask_odd  (bist_mask_odd[t]),
      .bist_dout_a    (seg_dout_a[t]),
      .bist_dout_b    (seg_dout_b[t])
    );
  end

  mbist #(
    .WIDTH     (16),
    .DEPTH     (256),
    .TWO_PORT  (1'b1),
    .MASK_TEST (1'b0)
  ) u_bist_state (
    .clk            (bist_clk[3]),
    .rst_n          (rst_n),
    .start          (bist_start[3]),
    .lane_idle      (lane_idle),
    .busy           (bist_busy[3]),
    .done           (bist_done[3]),
    .fail           (bist_fail[3]),
    .bist_en        (bist_en[3]),
    .bist_men_a     (bist_men_a[3]),
    .bist_wen_a     (bist_wen_a[3]),
    .bist_ren_a     (bist_ren_a[3]),
    .bist_men_b     (bist_men_b[3]),
    .bist_addr      (bist_addr_256[3]),
    .bist_data_even (bist_data_even[3]),
    .bist_data_odd  (bist_data_odd[3]),
    .bist_mask_even (bist_mask_even[3]),
    .bist_mask_odd  (bist_mask_odd[3]),
    .bist_dout_a    (state_dout_a),
    .bist_dout_b    (state_dout_b)
  );

  mbist #(
    .WIDTH     (64),
    .DEPTH     (512),
    .TWO_PORT  (1'b0),
    .MASK_TEST (1'b1)
  ) u_bist_bitplane (
    .clk            (bist_clk[4]),
    .rst_n          (rst_n),
    .start          (bist_start[4]),
    .lane_idle      (lane_idle),
    .busy           (bist_busy[4]),
    .done           (bist_done[4]),
    .fail           (bist_fail[4]),
    .bist_en        (bist_en[4]),
    .bist_men_a     (bist_men_a[4]),
    .bist_wen_a     (bist_wen_a[4]),
    .bist_ren_a     (bist_ren_a[4]),
    .bist_men_b     (),
    .bist_addr      (bist_addr_512),
    .bist_data_even (bist_data_even[4]),
    .bist_data_odd  (bist_data_odd[4]),
    .bist_mask_even (bist_mask_even[4]),
    .bist_mask_odd  (bist_mask_odd[4]),
    .bist_dout_a    (bitplane_dout),
    .bist_dout_b    ('0)
  );

endmodule
