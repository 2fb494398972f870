// GANDER-T1D top level: loader, lanes, output unit, register block, TAP and reset.
module gander_t1d
  import gander_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  // code-blocks
  input  logic        cb_valid,
  output logic        cb_ready,
  input  logic        cb_last,
  input  logic [31:0] cb_data,
  // coefficients
  output logic        cf_valid,
  input  logic        cf_ready,
  output logic        cf_last,
  output logic [63:0] cf_data,
  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int MACROS      = 5 * LANES;
  localparam int ORDER_DEPTH = 8;

  logic core_rst_n;

  // LOADER TO LANES
  logic [LANES-1:0] blk_valid;
  logic [LANES-1:0] blk_ready;
  block_t           blk [LANES];
  logic [LANES-1:0] sdesc_valid;
  logic [LANES-1:0] sdesc_ready;
  pass_e            sdesc_type [LANES];
  logic [LANES-1:0] sdesc_set;
  logic [8:0]       sdesc_start [LANES];
  logic [6:0]       sdesc_len [LANES];
  logic [LANES-1:0] ring_wr_en;
  pass_e            ring_wr_type [LANES];
  logic [7:0]       ring_wr_addr [LANES];
  logic [31:0]      ring_wr_data [LANES];
  logic [8:0]       ring_wr_ptr [LANES][3];
  logic [2:0]       ring_free_valid [LANES];
  logic [6:0]       ring_free_len [LANES][3];
  logic [LANES-1:0] in_rotation;
  logic [LANES-1:0] loader_active;

  // ORDER FIFO
  logic             order_in_valid;
  logic             order_in_ready;
  logic [15:0]      order_in_data;
  logic             order_out_valid;
  logic             order_out_ready;
  logic [15:0]      order_out_data;

  // LANES TO OUTPUT UNIT
  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0] beat_ready;
  logic [63:0]      beat_data [LANES];
  logic [LANES-1:0] beat_last;

  // REGISTERS AND BIST
  logic                bad_event;
  logic [MACROS-1:0]   bist_start;
  logic [MACROS-1:0]   bist_done;
  logic [MACROS-1:0]   bist_fail;
  logic [MACROS-1:0]   bist_busy;
  logic                ahb_req;
  logic [1:0]          ahb_sel;
  logic                ahb_write;
  logic [MACROS-1:0]   ahb_wdata;
  logic                ahb_ack;
  logic [MACROS-1:0]   ahb_rdata;
  logic                ahb_ready;
  logic                tap_req;
  logic [MACROS-1:0]   tap_start;
  logic                tap_ack;
  logic                tap_ready;
  logic                snap_req;
  logic [3*MACROS-1:0] snap_data;
  logic                snap_ack;
  logic [3:0]          bad_gray;
  logic [2:0]          done_gray;

  // RESET
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // LOADER
  loader #(
    .LANES (LANES)
  ) u_loader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cb_valid        (cb_valid),
    .cb_ready        (cb_ready),
    .cb_last         (cb_last),
    .cb_data         (cb_data),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk             (blk),
    .sdesc_valid     (sdesc_valid),
    .sdesc_ready     (sdesc_ready),
    .sdesc_type      (sdesc_type),
    .sdesc_set       (sdesc_set),
    .sdesc_start     (sdesc_start),
    .sdesc_len       (sdesc_len),
    .ring_wr_en      (ring_wr_en),
    .ring_wr_type    (ring_wr_type),
    .ring_wr_addr    (ring_wr_addr),
    .ring_wr_data    (ring_wr_data),
    .ring_wr_ptr     (ring_wr_ptr),
    .ring_free_valid (ring_free_valid),
    .ring_free_len   (ring_free_len),
    .in_rotation     (in_rotation),
    .loader_active   (loader_active),
    .order_valid     (order_in_valid),
    .order_ready     (order_in_ready),
    .order_data      (order_in_data)
  );

  sync_fifo #(
    .WIDTH (16),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (order_in_valid),
    .in_ready  (order_in_ready),
    .in_data   (order_in_data),
    .out_valid (order_out_valid),
    .out_ready (order_out_ready),
    .out_data  (order_out_data)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [8:0] lane_wr_ptr [3];
    logic [6:0] lane_free_len [3];

    for (genvar t = 0; t < 3; t++) begin : g_type
      assign lane_wr_ptr[t]      = ring_wr_ptr[i][t];
      assign ring_free_len[i][t] = lane_free_len[t];
    end

    lane #(
      .SEGMENT_QUEUE (segment_queue(LANES))
    ) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .blk_valid        (blk_valid[i]),
      .blk_ready        (blk_ready[i]),
      .blk              (blk[i]),
      .sdesc_valid      (sdesc_valid[i]),
      .sdesc_ready      (sdesc_ready[i]),
      .sdesc_type       (sdesc_type[i]),
      .sdesc_set        (sdesc_set[i]),
      .sdesc_start      (sdesc_start[i]),
      .sdesc_len        (sdesc_len[i]),
      .ring_wr_en       (ring_wr_en[i]),
      .ring_wr_type     (ring_wr_type[i]),
      .ring_wr_addr     (ring_wr_addr[i]),
      .ring_wr_data     (ring_wr_data[i]),
      .ring_wr_ptr      (lane_wr_ptr),
      .ring_free_valid  (ring_free_valid[i]),
      .ring_free_len    (lane_free_len),
      .beat_valid       (beat_valid[i]),
      .beat_ready       (beat_ready[i]),
      .beat_data        (beat_data[i]),
      .beat_last        (beat_last[i]),
      .bist_start       (bist_start[5*i +: 5]),
      .bist_done        (bist_done[5*i +: 5]),
      .bist_fail        (bist_fail[5*i +: 5]),
      .bist_busy        (bist_busy[5*i +: 5]),
      .loader_active    (loader_active[i]),
      .in_rotation      (in_rotation[i]),
      .symbol_count_inc ()
    );
  end

  // OUTPUT UNIT
  output_unit #(
    .LANES (LANES)
  ) u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .order_valid (order_out_valid),
    .order_ready (order_out_ready),
    .order_data  (order_out_data),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .cf_valid    (cf_valid),
    .cf_ready    (cf_ready),
    .cf_data     (cf_data),
    .cf_last     (cf_last),
    .bad_event   (bad_event)
  );

  // REGISTER BLOCK
  core_regs #(
    .MACROS (MACROS)
  ) u_core_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ahb_req     (ahb_req),
    .ahb_sel     (ahb_sel),
    .ahb_write   (ahb_write),
    .ahb_wdata   (ahb_wdata),
    .ahb_ack     (ahb_ack),
    .ahb_rdata   (ahb_rdata),
    .ahb_ready   (ahb_ready),
    .tap_req     (tap_req),
    .tap_start   (tap_start),
    .tap_ack     (tap_ack),
    .tap_ready   (tap_ready),
    .snap_req    (snap_req),
    .snap_data   (snap_data),
    .snap_ack    (snap_ack),
    .bad_event   (bad_event),
    .bad_gray    (bad_gray),
    .done_gray   (done_gray),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_busy   (bist_busy)
  );

  ahb_regs #(
    .MACROS (MACROS)
  ) u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .core_rst_n  (core_rst_n),
    .core_ready  (ahb_ready),
    .core_req    (ahb_req),
    .core_sel    (ahb_sel),
    .core_write  (ahb_write),
    .core_wdata  (ahb_wdata),
    .core_ack    (ahb_ack),
    .core_rdata  (ahb_rdata),
    .bad_gray    (bad_gray),
    .done_gray   (done_gray)
  );

  // TAP
  tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .core_rst_n (core_rst_n),
    .core_ready (tap_ready),
    .start_req  (tap_req),
    .start_bits (tap_start),
    .start_ack  (tap_ack),
    .snap_req   (snap_req),
    .snap_data  (snap_data),
    .snap_ack   (snap_ack)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
