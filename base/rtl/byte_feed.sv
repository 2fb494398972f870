// Byte queue that turns segment words into stuffed bit groups for the MQ decoder.
module byte_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        enable,
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [31:0] seg_word,
  output logic        taken,          // a word was accepted since the start
  input  logic [1:0]  pop,            // groups shifted in by the decoder this cycle
  output logic        groups_valid,
  output logic [7:0]  first_bits,     // first bit in bit 7
  output logic        first_long,     // 8 bits, else 7
  output logic        first_carry,    // carry into the byte before
  output logic [7:0]  second_bits,
  output logic        second_long,
  output logic        second_carry
);

  // BYTE BUFFER
  logic [7:0][7:0] buffer;            // two word slots
  logic [2:0]      read_pointer;
  logic [3:0]      byte_count;
  logic            write_slot;
  logic [7:0]      tail_byte;         // last byte moved into the head
  logic            tail_marker;       // a marker was found and the stream reads as ones
  logic            accept;

  assign seg_ready = enable && (byte_count <= 4'd4);
  assign accept = seg_valid && seg_ready;

  // HEAD GROUPS
  logic [1:0] head_count;
  logic [7:0] head_bits [2];
  logic       head_long [2];
  logic       head_carry [2];

  assign groups_valid = (head_count == 2'd2);
  assign first_bits = head_bits[0];
  assign first_long = head_long[0];
  assign first_carry = head_carry[0];
  assign second_bits = head_bits[1];
  assign second_long = head_long[1];
  assign second_carry = head_carry[1];

  // CANDIDATE GROUPS FROM THE BUFFER
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic       marker0;
  logic       marker1;
  logic       stuffed0;
  logic       stuffed1;
  logic       valid0;
  logic       valid1;
  logic [7:0] bits0;
  logic [7:0] bits1;
  logic       long0;
  logic       long1;
  logic       carry0;
  logic       carry1;

  assign byte0 = buffer[read_pointer];
  assign byte1 = buffer[read_pointer + 3'd1];

  // A byte above 0x8F after 0xFF is a marker and is never consumed.
  assign stuffed0 = (tail_byte == 8'hFF);
  assign marker0 = tail_marker || (stuffed0 && (byte0 > 8'h8F));
  assign valid0 = tail_marker || (byte_count != 4'd0);
  assign bits0 = marker0 ? 8'hFF : (stuffed0 ? {byte0[6:0], 1'b0} : byte0);
  assign long0 = marker0 || !stuffed0;
  assign carry0 = !marker0 && stuffed0 && byte0[7];

  assign stuffed1 = (byte0 == 8'hFF);
  assign marker1 = marker0 || (stuffed1 && (byte1 > 8'h8F));
  assign valid1 = valid0 && (marker0 || byte_count >= 4'd2);
  assign bits1 = marker1 ? 8'hFF : (stuffed1 ? {byte1[6:0], 1'b0} : byte1);
  assign long1 = marker1 || !stuffed1;
  assign carry1 = !marker1 && stuffed1 && byte1[7];

  // HEAD REFILL
  logic [1:0] kept;
  logic       take0;
  logic       take1;
  logic [1:0] used;

  assign kept = head_count - pop;
  assign take0 = (kept != 2'd2) && valid0;
  assign take1 = (kept == 2'd0) && valid1;
  assign used = {1'b0, take0 && !marker0} + {1'b0, take1 && !marker1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= 2'd0;
      head_bits[0] <= 8'h00;
      head_bits[1] <= 8'h00;
      head_long[0] <= 1'b0;
      head_long[1] <= 1'b0;
      head_carry[0] <= 1'b0;
      head_carry[1] <= 1'b0;
      tail_byte <= 8'h00;
      tail_marker <= 1'b0;
    end else if (start) begin
      head_count <= 2'd0;
      tail_byte <= 8'h00;
      tail_marker <= 1'b0;
    end else begin
      head_count <= kept + {1'b0, take0} + {1'b0, take1};
      if (kept == 2'd0) begin
        head_bits[0] <= bits0;
        head_long[0] <= long0;
        head_carry[0] <= carry0;
        head_bits[1] <= bits1;
        head_long[1] <= long1;
        head_carry[1] <= carry1;
      end else if (kept == 2'd1) begin
        if (pop != 2'd0) begin
          head_bits[0] <= head_bits[1];
          head_long[0] <= head_long[1];
          head_carry[0] <= head_carry[1];
        end
        head_bits[1] <= bits0;
        head_long[1] <= long0;
        head_carry[1] <= carry0;
      end
      if (take1) begin
        tail_marker <= marker1;
        if (!marker1) begin
          tail_byte <= byte1;
        end
      end else if (take0) begin
        tail_marker <= marker0;
        if (!marker0) begin
          tail_byte <= byte0;
        end
      end
    end
  end

  // BUFFER POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      byte_count <= 4'd0;
      write_slot <= 1'b0;
      taken <= 1'b0;
    end else if (start) begin
      read_pointer <= 3'd0;
      byte_count <= 4'd0;
      write_slot <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (accept) begin
        taken <= 1'b1;
      end
      read_pointer <= read_pointer + {1'b0, used};
      byte_count <= byte_count - {2'b00, used} + (accept ? 4'd4 : 4'd0);
      if (accept) begin
        write_slot <= !write_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (accept) begin
      buffer[{write_slot, 2'd0}] <= seg_word[31:24];
      buffer[{write_slot, 2'd1}] <= seg_word[23:16];
      buffer[{write_slot, 2'd2}] <= seg_word[15:8];
      buffer[{write_slot, 2'd3}] <= seg_word[7:0];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) pop <= head_count);
  assert property (@(posedge clk) disable iff (!rst_n) !accept || byte_count <= 4'd4);
  assert property (@(posedge clk) disable iff (!rst_n) {2'b00, used} <= byte_count);

endmodule
