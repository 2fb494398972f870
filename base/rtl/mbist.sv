// March C- memory BIST controller for one SRAM macro, driving its BIST port.
module mbist #(
  parameter int   WIDTH     = 32,
  parameter int   DEPTH     = 256,
  parameter bit   TWO_PORT  = 1'b1,
  parameter bit   MASK_TEST = 1'b0,
  localparam int  ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,           // one-cycle pulse
  input  logic                 lane_idle,
  output logic                 busy,            // pending or running
  output logic                 done,
  output logic                 fail,
  output logic                 bist_en,
  output logic                 bist_men_a,
  output logic                 bist_wen_a,
  output logic                 bist_ren_a,
  output logic                 bist_men_b,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic                 bist_data_even,
  output logic                 bist_data_odd,
  output logic                 bist_mask_even,
  output logic                 bist_mask_odd,
  input  logic [WIDTH-1:0]     bist_dout_a,     // wrapper output registers
  input  logic [WIDTH-1:0]     bist_dout_b
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT,
    S_ENTER,
    S_RUN,
    S_DRAIN,
    S_EXIT
  } state_e;

  localparam logic [1:0] PHASE_SOLID = 2'd0;
  localparam logic [1:0] PHASE_ALT   = 2'd1;
  localparam logic [1:0] PHASE_MASK  = 2'd2;
  localparam logic [1:0] PHASE_PORTB = 2'd3;

  localparam logic [ADDR_BITS-1:0] ADDR_LAST = ADDR_BITS'(DEPTH - 1);

  state_e                 state;
  logic [1:0]             wait_count;
  logic [1:0]             phase;
  logic [2:0]             element;
  logic                   second;          // second operation of the element
  logic [ADDR_BITS-1:0]   address;
  logic                   miss;

  // operation decode
  logic                   op_write;
  logic                   op_port_b;
  logic                   op_value_even;
  logic                   op_value_odd;
  logic                   op_mask_even;
  logic                   op_mask_odd;
  logic                   element_pair;    // element has two operations
  logic                   element_down;
  logic                   element_last;    // last element of the phase
  logic                   element_end;
  logic                   op_last;

  // next element
  logic [1:0]             next_phase;
  logic [2:0]             next_element;
  logic                   next_down;
  logic                   run_end;

  // compare pipeline
  logic                   check_valid [2];
  logic                   check_port_b [2];
  logic                   check_even [2];
  logic                   check_odd [2];
  logic [WIDTH-1:0]       compare_word;
  logic                   mismatch;

  // OPERATION DECODE
  always_comb begin
    op_write      = 1'b0;
    op_port_b     = 1'b0;
    op_value_even = 1'b0;
    op_value_odd  = 1'b0;
    op_mask_even  = 1'b1;
    op_mask_odd   = 1'b1;
    element_pair  = 1'b0;
    element_down  = 1'b0;
    element_last  = 1'b0;

    case (phase)
      PHASE_SOLID, PHASE_ALT: begin
        element_pair = (element != 3'd0) && (element != 3'd5);
        element_down = (element >= 3'd3);
        element_last = (element == 3'd5);
        case (element)
          3'd0: begin
            op_write      = 1'b1;
            op_value_even = 1'b0;
          end
          3'd1, 3'd3: begin
            op_write      = second;
            op_value_even = second;
          end
          3'd2, 3'd4: begin
            op_write      = second;
            op_value_even = !second;
          end
          default: begin
            op_write      = 1'b0;
            op_value_even = 1'b0;
          end
        endcase
        op_value_odd = op_value_even ^ (phase == PHASE_ALT);
      end

      PHASE_MASK: begin
        element_pair = (element != 3'd0);
        element_last = (element == 3'd2);
        case (element)
          3'd0: begin
            op_write = 1'b1;
          end
          3'd1: begin
            op_write      = !second;
            op_value_even = 1'b1;
            op_value_odd  = !second;
            op_mask_odd   = second;
          end
          default: begin
            op_write      = !second;
            op_value_even = 1'b1;
            op_value_odd  = 1'b1;
            op_mask_even  = second;
          end
        endcase
      end

      // Port B reads the alternating background that the March left, port A writes its
      // complement, and port B reads that too, so that every bit of port B is read as 0 and as 1.
      default: begin
        element_last  = (element == 3'd2);
        op_port_b     = (element != 3'd1);
        op_write      = (element == 3'd1);
        op_value_even = (element != 3'd0);
        op_value_odd  = (element == 3'd0);
      end
    endcase
  end

  assign op_last     = !element_pair || second;
  assign element_end = op_last && (address == (element_down ? '0 : ADDR_LAST));

  // NEXT ELEMENT
  always_comb begin
    next_phase   = phase;
    next_element = element + 1'b1;
    run_end      = 1'b0;
    if (element_last) begin
      next_element = 3'd0;
      case (phase)
        PHASE_SOLID: begin
          next_phase = PHASE_ALT;
        end
        PHASE_ALT: begin
          if (MASK_TEST) begin
            next_phase = PHASE_MASK;
          end else if (TWO_PORT) begin
            next_phase = PHASE_PORTB;
          end else begin
            run_end = 1'b1;
          end
        end
        PHASE_MASK: begin
          if (TWO_PORT) begin
            next_phase = PHASE_PORTB;
          end else begin
            run_end = 1'b1;
          end
        end
        default: begin
          run_end = 1'b1;
        end
      endcase
    end
    next_down = (next_phase <= PHASE_ALT) && (next_element >= 3'd3);
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      wait_count <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      bist_en    <= 1'b0;
      phase      <= PHASE_SOLID;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_WAIT;
            busy  <= 1'b1;
            done  <= 1'b0;
            fail  <= 1'b0;
          end
        end

        S_WAIT: begin
          if (lane_idle) begin
            state      <= S_ENTER;
            bist_en    <= 1'b1;
            wait_count <= '0;
            phase      <= PHASE_SOLID;
            element    <= '0;
            second     <= 1'b0;
            address    <= '0;
          end
        end

        S_ENTER: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd1) begin
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (!op_last) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end else if (run_end) begin
              state      <= S_DRAIN;
              wait_count <= '0;
            end else begin
              phase   <= next_phase;
              element <= next_element;
              address <= next_down ? ADDR_LAST : '0;
            end
          end
        end

        S_DRAIN: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd2) begin
            state      <= S_EXIT;
            bist_en    <= 1'b0;
            wait_count <= '0;
          end
        end

        default: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd1) begin
            state <= S_IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
            fail  <= miss;
          end
        end
      endcase
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_a     <= 1'b0;
      bist_wen_a     <= 1'b0;
      bist_ren_a     <= 1'b0;
      bist_men_b     <= 1'b0;
      bist_addr      <= '0;
      bist_data_even <= 1'b0;
      bist_data_odd  <= 1'b0;
      bist_mask_even <= 1'b1;
      bist_mask_odd  <= 1'b1;
    end else begin
      bist_men_a <= (state == S_RUN) && !op_port_b;
      bist_men_b <= (state == S_RUN) && op_port_b;
      bist_wen_a <= op_write;
      bist_ren_a <= !op_write;
      if (state == S_RUN) begin
        bist_addr      <= address;
        bist_data_even <= op_value_even;
        bist_data_odd  <= op_value_odd;
        bist_mask_even <= op_mask_even;
        bist_mask_odd  <= op_mask_odd;
      end
    end
  end

  // COMPARE
  // Read data reaches the wrapper output register two cycles after the issue register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid[0]  <= 1'b0;
      check_valid[1]  <= 1'b0;
      check_port_b[0] <= 1'b0;
      check_port_b[1] <= 1'b0;
      check_even[0]   <= 1'b0;
      check_even[1]   <= 1'b0;
      check_odd[0]    <= 1'b0;
      check_odd[1]    <= 1'b0;
    end else begin
      check_valid[0]  <= (bist_men_a && bist_ren_a) || bist_men_b;
      check_port_b[0] <= bist_men_b;
      check_even[0]   <= bist_data_even;
      check_odd[0]    <= bist_data_odd;
      check_valid[1]  <= check_valid[0];
      check_port_b[1] <= check_port_b[0];
      check_even[1]   <= check_even[0];
      check_odd[1]    <= check_odd[0];
    end
  end

  assign compare_word = check_port_b[1] ? bist_dout_b : bist_dout_a;

  always_comb begin
    mismatch = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      if (compare_word[i] != ((i % 2 == 0) ? check_even[1] : check_odd[1])) begin
        mismatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss <= 1'b0;
    end else if (state == S_WAIT) begin
      miss <= 1'b0;
    end else if (check_valid[1] && mismatch) begin
      miss <= 1'b1;
    end
  end

endmodule
