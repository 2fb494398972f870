// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST instructions.
module tap #(
  parameter int MACROS = 10
) (
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                tdo_en,
  // clk domain
  input  logic                core_rst_n,
  input  logic                core_ready,
  output logic                start_req,
  output logic [MACROS-1:0]   start_bits,
  input  logic                start_ack,
  input  logic                snap_req,
  input  logic [3*MACROS-1:0] snap_data,
  output logic                snap_ack
);

  localparam int STATUS_BITS = 3 * MACROS + 2;
  localparam int DR_BITS     = (STATUS_BITS > 32) ? STATUS_BITS : 32;

  localparam logic [31:0] IDCODE_VALUE   = 32'h0A7D_1001;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  tap_state_e               state;
  tap_state_e               state_next;
  logic [3:0]               ir;
  logic [3:0]               ir_shift;
  logic [DR_BITS-1:0]       dr;
  logic [DR_BITS-1:0]       dr_shifted;
  logic [DR_BITS-1:0]       dr_capture;
  logic [3*MACROS-1:0]      status;
  logic [3*MACROS-1:0]      status_shadow;
  logic                     refused;
  logic                     update_start;

  logic                     core_reset_sync;
  logic [1:0]               core_reset_pipe;
  logic                     core_reset;
  logic                     ack_seen;
  logic [MACROS-1:0]        start_queue;
  logic [MACROS-1:0]        queue_next;
  logic                     snap_seen;

  // CONTROLLER
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        SELECT_DR:        state_next = SELECT_IR;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        SELECT_IR:        state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        default:          state_next = SELECT_DR;
      endcase
    end else begin
      case (state)
        SELECT_DR:        state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        SELECT_IR:        state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        default:          state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // The instruction takes effect at the rising edge that leaves Update-IR, which no pin can tell
  // apart from the falling edge inside it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir       <= IR_IDCODE;
      ir_shift <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir       <= ir_shift;
        default:          ir       <= ir;
      endcase
    end
  end

  // DATA REGISTERS
  assign status = core_reset ? '0 : status_shadow;

  always_comb begin
    dr_capture = '0;
    dr_shifted = {1'b0, dr[DR_BITS-1:1]};
    case (ir)
      IR_IDCODE: begin
        dr_capture[31:0] = IDCODE_VALUE;
        dr_shifted[31]   = tdi;
      end
      IR_BIST_STATUS: begin
        dr_capture[STATUS_BITS-1:0] = {refused, core_reset, status};
        dr_shifted[STATUS_BITS-1]   = tdi;
      end
      IR_BIST_START: begin
        dr_shifted[MACROS-1] = tdi;
      end
      default: begin
        dr_shifted[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // CORE RESET FLAG
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (tck),
    .rst_n (core_rst_n),
    .d     (!core_ready),
    .q     (core_reset_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      core_reset_pipe <= '0;
    end else begin
      core_reset_pipe <= {core_reset_pipe[0], core_reset_sync};
    end
  end

  assign core_reset = core_reset_pipe[1];

  // BIST STARTS
  // Starts that come while a request is open are merged and sent with the next one. A start
  // still queued or open when the clk domain enters reset is lost, and reported as refused.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (start_ack),
    .q     (ack_seen)
  );

  assign update_start = (state == UPDATE_DR) && (ir == IR_BIST_START);
  assign queue_next   = start_queue | (update_start ? dr[MACROS-1:0] : '0);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      refused     <= 1'b0;
      start_queue <= '0;
      start_req   <= 1'b0;
    end else if (core_reset) begin
      start_queue <= '0;
      start_req   <= 1'b0;
      if (update_start || start_req || (start_queue != '0)) begin
        refused <= 1'b1;
      end
    end else begin
      if (update_start) begin
        refused <= 1'b0;
      end
      if (start_req) begin
        start_queue <= queue_next;
        if (ack_seen) begin
          start_req <= 1'b0;
        end
      end else if (!ack_seen && queue_next != '0) begin
        start_queue <= '0;
        start_req   <= 1'b1;
      end else begin
        start_queue <= queue_next;
      end
    end
  end

  // The start bits have no reset, so that trst_n cannot clear part of a start that the clk domain
  // is taking. They change only as a request is raised.
  always_ff @(posedge tck) begin
    if (!core_reset && !start_req && !ack_seen && queue_next != '0) begin
      start_bits <= queue_next;
    end
  end

  // STATUS SNAPSHOTS
  sync_2ff u_snap_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (snap_req),
    .q     (snap_seen)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      snap_ack      <= 1'b0;
      status_shadow <= '0;
    end else begin
      if (snap_seen && !snap_ack) begin
        snap_ack      <= 1'b1;
        status_shadow <= snap_data;
      end else if (!snap_seen && snap_ack) begin
        snap_ack <= 1'b0;
      end
      if (core_reset) begin
        status_shadow <= '0;
      end
    end
  end

endmodule
