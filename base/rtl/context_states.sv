// Context states of one engine, with the state of the context to decode next.
module context_states #(
  parameter int COUNT = 14,
  parameter int LABEL_BITS = 4,
  parameter int SECOND_BASE = 9,      // first label reachable as candidate 1
  parameter int SECOND_COUNT = 5,
  parameter logic [6*COUNT-1:0] INITIAL = '0   // initial index of each context, context 0 in bits 5:0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  write,          // a decision updates the current context
  input  logic [5:0]            write_index,
  input  logic                  write_mps,
  input  logic [15:0]           write_qe,
  input  logic [3:0]            write_shift,
  input  logic                  load,           // move to the next context
  input  logic                  select,         // take candidate 1
  input  logic [LABEL_BITS-1:0] label0,
  input  logic [2:0]            offset1,        // candidate 1 is label SECOND_BASE + offset1
  output logic [5:0]            index,
  output logic                  mps,
  output logic [15:0]           qe,
  output logic [3:0]            shift
);

  // A state holds the index, the MPS, bits 14:1 of Qe and the shift. Bit 0 of Qe is always 1
  // and bit 15 always 0, so they are not stored.
  localparam int STATE_BITS = 25;

  // Only states 0, 3, 4 and 46 start a codeword, and 46 has the Qe of state 0.
  function automatic logic [STATE_BITS-1:0] initial_state(input logic [5:0] state_index);
    logic [15:0] initial_qe;
    logic [3:0]  initial_shift;
    case (state_index)
      6'd3: begin
        initial_qe = 16'h0AC1;
        initial_shift = 4'd4;
      end
      6'd4: begin
        initial_qe = 16'h0521;
        initial_shift = 4'd5;
      end
      default: begin
        initial_qe = 16'h5601;
        initial_shift = 4'd1;
      end
    endcase
    return {state_index, 1'b0, initial_qe[14:1], initial_shift};
  endfunction

  logic [STATE_BITS-1:0] states [COUNT];
  logic [STATE_BITS-1:0] current;
  logic [LABEL_BITS-1:0] current_label;
  logic [STATE_BITS-1:0] written;
  logic [LABEL_BITS-1:0] label1;
  logic [STATE_BITS-1:0] second [SECOND_COUNT];
  logic [STATE_BITS-1:0] candidate0;
  logic [STATE_BITS-1:0] candidate1;

  assign written = {write_index, write_mps, write_qe[14:1], write_shift};
  assign label1 = LABEL_BITS'(SECOND_BASE) + LABEL_BITS'(offset1);

  // STATE FILE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNT; i++) begin
        states[i] <= initial_state(INITIAL[6 * i +: 6]);
      end
    end else if (start) begin
      for (int i = 0; i < COUNT; i++) begin
        states[i] <= initial_state(INITIAL[6 * i +: 6]);
      end
    end else if (write) begin
      states[current_label] <= written;
    end
  end

  // NEXT CONTEXT
  // The decision of this cycle may have changed the state that a candidate reads.
  always_comb begin
    for (int j = 0; j < SECOND_COUNT; j++) begin
      second[j] = states[SECOND_BASE + j];
    end
  end

  always_comb begin
    candidate0 = states[label0];
    if (write && (label0 == current_label)) begin
      candidate0 = written;
    end
    candidate1 = second[offset1];
    if (write && (label1 == current_label)) begin
      candidate1 = written;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_label <= '0;
    end else if (load && select) begin
      current <= candidate1;
      current_label <= label1;
    end else if (load) begin
      current <= candidate0;
      current_label <= label0;
    end
  end

  assign index = current[24:19];
  assign mps = current[18];
  assign qe = {1'b0, current[17:4], 1'b1};
  assign shift = current[3:0];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(load && !select) || int'(label0) < COUNT);
  assert property (@(posedge clk) disable iff (!rst_n) !(load && select) || int'(offset1) < SECOND_COUNT);

endmodule
