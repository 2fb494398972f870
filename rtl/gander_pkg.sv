// Types shared by the lanes, the loader and the output unit.
package gander_pkg;

  localparam int LANES_MAX     = 3;

  // Segment descriptors a lane holds per pass type. One code-block of 43 passes has (43 + 2) / 3 of a
  // type. Three lanes share the loader's word per cycle, so each also holds its next such code-block.
  function automatic int segment_queue(int lanes);
    return (lanes > 2) ? 30 : 15;
  endfunction

  typedef enum logic [1:0] {
    MODE_DECODE  = 2'd0,
    MODE_ZERO    = 2'd1,
    MODE_FORWARD = 2'd2
  } job_mode_e;

  typedef enum logic [1:0] {
    PASS_SP = 2'd0,
    PASS_MR = 2'd1,
    PASS_CU = 2'd2
  } pass_e;

  typedef struct packed {
    logic [5:0] width;      // 1..32
    logic [5:0] height;     // 1..32
    logic [1:0] orient;     // 0 LL, 1 HL, 2 LH, 3 HH
    logic [3:0] plane;
    job_mode_e  mode;
    logic       first;      // first coded plane, CU writes whole words
    logic       last;       // last plane of the code-block
    logic       drop;       // discard output words
    logic       half;       // bit-plane SRAM half
  } job_t;

  typedef struct packed {
    logic [5:0] width;
    logic [5:0] height;
    logic [1:0] orient;
    logic [3:0] first_plane;
    logic [5:0] passes;     // at most 3P+1
  } block_t;

  typedef struct packed {
    logic       half;
    logic [7:0] addr;       // {stripe, column}
    logic [3:0] plane;
    logic       first;      // whole-word write
    logic [3:0] mag;        // rows 0..3
    logic [3:0] sign;       // rows 0..3, 1 = negative
  } bp_req_t;

endpackage
