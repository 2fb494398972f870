// AHB-Lite slave with the fabric-side registers and the hclk ends of the crossings.
module ahb_regs #(
  parameter int MACROS = 10
) (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic              irq,
  // clk domain
  input  logic              core_rst_n,
  input  logic              core_ready,
  output logic              core_req,
  output logic [1:0]        core_sel,
  output logic              core_write,
  output logic [MACROS-1:0] core_wdata,
  input  logic              core_ack,
  input  logic [MACROS-1:0] core_rdata,
  input  logic [3:0]        bad_gray,
  input  logic [2:0]        done_gray
);

  localparam logic [31:0] ID_VALUE = 32'h4754_3144;

  // word addresses, haddr[11:2]
  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_IRQ_EN    = 10'h001;
  localparam logic [9:0] WORD_STATUS    = 10'h002;
  localparam logic [9:0] WORD_BAD_COUNT = 10'h003;
  localparam logic [7:0] WORD_BIST      = 8'h02;   // 0x020 to 0x02C, haddr[11:4]

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_CLK_WAIT,
    BUS_CLK_ACK,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_e;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_IRQ_EN,
    TARGET_STATUS,
    TARGET_BAD_COUNT
  } target_e;

  bus_state_e  state;
  target_e     write_target;
  logic        write_pending;
  logic        address_phase;
  logic [9:0]  word;
  logic        clk_access;
  logic        unlisted;
  logic [31:0] read_value;
  logic [31:0] rdata;
  logic        ready_out;
  logic        error_out;

  logic        core_reset_sync;
  logic [1:0]  core_reset_pipe;
  logic        core_reset;
  logic        ack_seen;

  logic [3:0]  bad_gray_seen;
  logic [3:0]  bad_last;
  logic [3:0]  bad_gray_held;
  logic [2:0]  done_seen;
  logic [2:0]  done_held;
  logic [2:0]  done_last;
  logic [3:0]  events_armed;
  logic        events_valid;
  logic [3:0]  bad_delta;
  logic        bad_event;
  logic        done_event;

  logic [1:0]  irq_en;
  logic        status_bad;
  logic        status_done;
  logic        status_err;
  logic [15:0] bad_count;
  logic [1:0]  irq_en_next;
  logic        status_bad_next;
  logic        status_done_next;
  logic        status_err_next;
  logic        error_start;
  logic [15:0] bad_count_base;
  logic [16:0] bad_count_sum;
  logic [15:0] bad_count_next;

  // CORE RESET FLAG
  // The synchronizer is set asynchronously by the clk-domain reset and released once the clk side
  // is ready. Two more flops, which that reset does not touch, keep its asynchronous set away from
  // the bus logic.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (!core_ready),
    .q     (core_reset_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_pipe <= '0;
    end else begin
      core_reset_pipe <= {core_reset_pipe[0], core_reset_sync};
    end
  end

  assign core_reset = core_reset_pipe[1];

  // ACKNOWLEDGE
  // Reset to 1, so that after hresetn no request is raised before the real acknowledge level is seen.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // EVENTS
  for (genvar b = 0; b < 4; b++) begin : g_bad_sync
    sync_2ff u_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (bad_gray[b]),
      .q     (bad_gray_seen[b])
    );
  end

  for (genvar b = 0; b < 3; b++) begin : g_done_sync
    sync_2ff u_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (done_gray[b]),
      .q     (done_seen[b])
    );
  end

  // Events count only once both samples of a difference are real, and never while the clk domain
  // is in reset, since its counters then jump to zero. The counts are held one hclk stage past their
  // synchronizers, so that the core reset flag, which rst_n sets through two flops, is up at least
  // one period before a cleared count can reach the difference, whatever skew rst_n has between them.
  assign events_valid = events_armed[3] && !core_reset;
  assign bad_delta    = gray_to_binary(bad_gray_held) - gray_to_binary(bad_last);
  assign bad_event    = events_valid && (bad_delta != '0);
  assign done_event   = events_valid && (done_held != done_last);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      events_armed  <= '0;
      bad_gray_held <= '0;
      bad_last      <= '0;
      done_held     <= '0;
      done_last     <= '0;
    end else begin
      events_armed  <= {events_armed[2:0], 1'b1};
      bad_gray_held <= bad_gray_seen;
      bad_last      <= bad_gray_held;
      done_held     <= done_seen;
      done_last     <= done_held;
    end
  end

  // REGISTER UPDATES
  assign irq_en_next      = (write_pending && write_target == TARGET_IRQ_EN) ? hwdata[1:0] : irq_en;
  assign status_bad_next  = bad_event
                         || (status_bad && !(write_pending && write_target == TARGET_STATUS && hwdata[0]));
  assign status_done_next = done_event
                         || (status_done && !(write_pending && write_target == TARGET_STATUS && hwdata[1]));
  assign status_err_next  = error_start
                         || (status_err && !(write_pending && write_target == TARGET_STATUS && hwdata[2]));
  assign bad_count_base   = (write_pending && write_target == TARGET_BAD_COUNT) ? '0 : bad_count;
  assign bad_count_sum    = {1'b0, bad_count_base} + (bad_event ? 17'(bad_delta) : 17'd0);
  assign bad_count_next   = bad_count_sum[16] ? 16'hFFFF : bad_count_sum[15:0];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_en      <= '0;
      status_bad  <= 1'b0;
      status_done <= 1'b0;
      status_err  <= 1'b0;
      bad_count   <= '0;
    end else begin
      irq_en      <= irq_en_next;
      status_bad  <= status_bad_next;
      status_done <= status_done_next;
      status_err  <= status_err_next;
      bad_count   <= bad_count_next;
    end
  end

  assign irq = |({status_done, status_bad} & irq_en);

  // ADDRESS DECODE
  assign address_phase = hsel && hready && htrans[1]
                      && (state == BUS_IDLE || state == BUS_ERROR_END);
  assign word          = haddr[11:2];
  assign clk_access    = (word[9:2] == WORD_BIST);
  // Listed: ID to BAD_COUNT (0x000 to 0x00C) and the BIST registers (0x020 to 0x02C).
  assign unlisted      = (word[9:2] != 8'h00) && !clk_access;

  // An ERROR response starts at the edge that takes the bus to BUS_ERROR: an unlisted access, or a
  // clk-domain access refused because the clk domain is in reset when it starts or before it ends.
  assign error_start   = (address_phase && (unlisted || (clk_access && core_reset)))
                      || ((state == BUS_CLK_WAIT || state == BUS_CLK_ACK) && core_reset);

  // A read in the cycle after a write sees the written value, since it reads the next values.
  always_comb begin
    case (word)
      WORD_ID:        read_value = ID_VALUE;
      WORD_IRQ_EN:    read_value = {30'd0, irq_en_next};
      WORD_STATUS:    read_value = {23'd0, core_reset, 6'd0, status_done_next, status_bad_next};
      WORD_BAD_COUNT: read_value = {16'd0, bad_count_next};
      default:        read_value = '0;
    endcase
  end

  // BUS STATE MACHINE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= BUS_IDLE;
      write_pending <= 1'b0;
      write_target  <= TARGET_NONE;
      rdata         <= '0;
      ready_out     <= 1'b1;
      error_out     <= 1'b0;
      core_req      <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      case (state)
        BUS_IDLE, BUS_ERROR_END: begin
          error_out <= 1'b0;
          if (address_phase) begin
            rdata <= hwrite ? '0 : read_value;
            if (clk_access) begin
              ready_out  <= 1'b0;
              if (core_reset) begin
                error_out <= 1'b1;
                state     <= BUS_ERROR;
              end else begin
                state <= BUS_CLK_WAIT;
              end
            end else begin
              // A write at an unlisted address sets write_pending with no target, so it has no effect.
              write_pending <= hwrite;
              state         <= BUS_IDLE;
              case (word)
                WORD_IRQ_EN:    write_target <= TARGET_IRQ_EN;
                WORD_STATUS:    write_target <= TARGET_STATUS;
                WORD_BAD_COUNT: write_target <= TARGET_BAD_COUNT;
                default:        write_target <= TARGET_NONE;
              endcase
            end
          end else begin
            state <= BUS_IDLE;
          end
        end

        BUS_CLK_WAIT: begin
          if (core_reset) begin
            error_out <= 1'b1;
            state     <= BUS_ERROR;
          end else if (!ack_seen) begin
            core_req   <= 1'b1;
            state      <= BUS_CLK_ACK;
          end
        end

        BUS_CLK_ACK: begin
          if (core_reset) begin
            core_req  <= 1'b0;
            error_out <= 1'b1;
            state     <= BUS_ERROR;
          end else if (ack_seen) begin
            core_req  <= 1'b0;
            ready_out <= 1'b1;
            state     <= BUS_IDLE;
            if (!core_write) begin
              rdata <= 32'(core_rdata);
            end
          end
        end

        default: begin
          ready_out <= 1'b1;
          state     <= BUS_ERROR_END;
        end
      endcase

      // UNLISTED ADDRESS AND STATUS.ERR
      // Both are overrides after the bus state machine, because release 1.3 makes them in metal on release
      // 1.2's netlist: the synthesized next state is then release 1.2's with these terms in front, in every
      // state of the one-hot registers, which the equivalence check compares.
      if (address_phase && unlisted) begin
        ready_out <= 1'b0;
        error_out <= 1'b1;
        state     <= BUS_ERROR;
      end
      if (address_phase && !hwrite && word == WORD_STATUS) begin
        rdata[2] <= status_err_next;
      end
    end
  end

  // REQUEST DATA
  // No reset, because the clk domain can still take a request that hresetn has just withdrawn, and a
  // clear arriving bit by bit at that edge would hand over part of a write. The fields change only
  // at the address phase and at the request, so they are stable under every open request.
  always_ff @(posedge hclk) begin
    if (address_phase && clk_access) begin
      core_sel   <= word[1:0];
      core_write <= hwrite;
    end
    if (state == BUS_CLK_WAIT && !core_reset && !ack_seen) begin
      core_wdata <= hwdata[MACROS-1:0];
    end
  end

  assign hrdata    = rdata;
  assign hreadyout = ready_out;
  assign hresp     = error_out;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

endmodule
