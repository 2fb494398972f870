// Clock-domain side of the register block: BIST control, status snapshots and event sources.
module core_regs #(
  parameter int MACROS = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  // requests from the AHB-Lite slave, held on the hclk side
  input  logic                ahb_req,
  input  logic [1:0]          ahb_sel,
  input  logic                ahb_write,
  input  logic [MACROS-1:0]   ahb_wdata,
  output logic                ahb_ack,
  output logic [MACROS-1:0]   ahb_rdata,
  output logic                ahb_ready,
  // BIST starts from the TAP, held on the tck side
  input  logic                tap_req,
  input  logic [MACROS-1:0]   tap_start,
  output logic                tap_ack,
  output logic                tap_ready,
  // status snapshots for the TAP
  output logic                snap_req,
  output logic [3*MACROS-1:0] snap_data,
  input  logic                snap_ack,
  // events for STATUS and BAD_COUNT
  input  logic                bad_event,
  output logic [3:0]          bad_gray,
  output logic [2:0]          done_gray,
  // BIST controllers
  output logic [MACROS-1:0]   bist_start,
  input  logic [MACROS-1:0]   bist_done,
  input  logic [MACROS-1:0]   bist_fail,
  input  logic [MACROS-1:0]   bist_busy
);

  localparam logic [1:0] SEL_START = 2'd0;
  localparam logic [1:0] SEL_DONE  = 2'd1;
  localparam logic [1:0] SEL_FAIL  = 2'd2;

  logic              ahb_take;
  logic              tap_take;
  logic              snap_ack_seen;
  logic [MACROS-1:0] ahb_start;
  logic [MACROS-1:0] done_last;
  logic [3:0]        bad_count;
  logic [3:0]        bad_count_next;
  logic [2:0]        done_count;
  logic [2:0]        done_count_next;

  // REQUEST ENDPOINTS
  handshake_sink u_ahb_sink (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ahb_req),
    .take  (ahb_take),
    .ack   (ahb_ack),
    .ready (ahb_ready)
  );

  handshake_sink u_tap_sink (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (tap_req),
    .take  (tap_take),
    .ack   (tap_ack),
    .ready (tap_ready)
  );

  // BIST STARTS AND READS
  assign ahb_start = (ahb_take && ahb_write && ahb_sel == SEL_START) ? ahb_wdata : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= '0;
    end else begin
      bist_start <= ahb_start | (tap_take ? tap_start : '0);
    end
  end

  // Read data and snapshots have no reset, because the other side can take them under an
  // acknowledge or request that rst_n is just clearing, and a clear arriving bit by bit would
  // hand over a mix. Each is written before its handshake raises.
  always_ff @(posedge clk) begin
    if (ahb_take && !ahb_write) begin
      case (ahb_sel)
        SEL_START: ahb_rdata <= '0;
        SEL_DONE:  ahb_rdata <= bist_done;
        SEL_FAIL:  ahb_rdata <= bist_fail;
        default:   ahb_rdata <= bist_busy;
      endcase
    end
  end

  // SNAPSHOTS FOR THE TAP
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end else if (!snap_req && !snap_ack_seen) begin
      snap_req <= 1'b1;
    end else if (snap_req && snap_ack_seen) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!snap_req && !snap_ack_seen) begin
      snap_data <= {bist_busy, bist_fail, bist_done};
    end
  end

  // EVENTS
  // Bad code-blocks can come one per cycle, faster than hclk samples, so they are counted in
  // Gray code and the hclk side adds up the difference. BIST completions of two macros can fall
  // within one hclk period, where a toggle would flip back unseen, so they are counted the same way.
  assign bad_count_next  = bad_count + 1'b1;
  assign done_count_next = done_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_count   <= '0;
      bad_gray    <= '0;
      done_last   <= '0;
      done_count  <= '0;
      done_gray   <= '0;
    end else begin
      if (bad_event) begin
        bad_count <= bad_count_next;
        bad_gray  <= bad_count_next ^ (bad_count_next >> 1);
      end
      done_last <= bist_done;
      if (|(bist_done & ~done_last)) begin
        done_count <= done_count_next;
        done_gray  <= done_count_next ^ (done_count_next >> 1);
      end
    end
  end

endmodule
