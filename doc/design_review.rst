Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below came with a worked case that
fails. The plan in :doc:`plan` carries every fix. R1 to R17 come from the first
reading, S1 to S6 from a second reading of the same plan, S7 from the
work on the BIST controller, S8 and S9 from the crossings check on the
first netlist with a clock tree, and S10 from the timing of the first routed
database (run 8 in :doc:`../runs/routed_pass`). E1 to E5 come from a reading of
release 1.3's change (ERROR on unlisted AHB-Lite addresses with STATUS.ERR, and
a lane with a failed macro kept out of the rotation) by a reader with no part
in it, who had the requirements, the plan and the change's specification and
RTL, worked cases through them cycle by cycle and ran short directed benches
of the AHB-Lite slave, a lane and the loader. The RTL did what the
specification said in every case worked; the faults were in the documents and
in the tests that had not yet been written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With one engine per pass type a lane is held to its busiest engine.
       Symbol counts per pass of Laplacian blocks gave ceilings of 1.68, 1.55
       and 1.13 symbols per cycle, below the target of 2.
     - serious
     - Two engine sets per lane on alternate planes, six engines in a ring, and
       one cycle for a column with nothing to code.
     - model throughput run; bench run workload (FIGURE
       lane_symbols_per_kcycle against 2000)
   * - R2
     - A 1x1 block with P = 3 deadlocks while SP waits for a column to its
       right that does not exist. A 32x32 block followed by a 4x4 block in one
       lane lets SP read the old block's state.
     - serious
     - Links carry words in column order and pair write jobs with read jobs,
       and an engine waits for the right-hand column only where the stripe has
       one.
     - bench run sizes (1x1, 2x4, 3x4, 32x1, 1x32, a 32x32 block followed by a
       small one in the same lane)
   * - R3
     - Lengths of 10, 6 and 6 words with cb_last two words early leave the MR
       reader waiting for words that never come, and every later block waits
       behind it.
     - serious
     - The loader pads an early end with 0xFFFFFFFF and drops words past a late
       one. The verdict goes to the order FIFO at cb_last and the output unit
       sends zeros for a bad block.
     - bench run bad (cb_last early, late and on time, then good traffic)
   * - R4
     - A BIST start on seg_mr0 in mid-traffic makes lane 0 decode March data
       as segments. A start on bitplane0 during readout sends March data out.
     - serious
     - A start takes the lane out of rotation and waits until the lane has no
       code-block in decoding or readout. Ports are idle for a cycle around
       each BIST_EN change.
     - bench runs bist_ahb and bist_tap
   * - R5
     - An AHB BIST start in the 20 to 40 ns after rst_n falls gets OKAY and is
       lost. A TAP start during rst_n is lost silently.
     - serious
     - clk-domain accesses use a request and acknowledge handshake and end with
       ERROR while the clk domain is in reset. The TAP shows CORE_RESET and
       REFUSED.
     - bench run reset_core
   * - R6
     - A stream alternating large and small blocks sends the large ones to lane
       0 while lane 1 idles, at about 0.6 of one lane's rate.
     - serious
     - Each block goes to the next lane in turn whose rings have room for its
       declared lengths, else to the lane with the most free ring words.
     - model two-lane run; bench run workload
   * - R7
     - A flip-flop beside bitplane0 driving A_DIN misses hold by 0.42 ns at
       the slow corner even with the SRAM clock 0.35 ns early. One delay cell
       on every SRAM input is 7.1% of cell area.
     - serious
     - Keep the clock advance, tie DIN and BM on read-only ports and BM on
       whole-word ports, drive BIST busses from two nets each, and budget one
       delay cell per toggling SRAM input.
     - hold-buffer area against 8% after routing; hold slack in every mode
       (full flow, not run yet)
   * - R8
     - Counting the SRAM clock pins in the register skew gives 0.35 ns plus the
       register spread, and the 0.6 ns limit fails.
     - serious
     - Register skew is measured over register clock pins per domain, and the
       SRAM pins are reported as their own offset window (0.35 ns within
       0.1 ns).
     - insertion delay and skew script on the routed database (not run yet)
   * - R9
     - A core sized from the synthesized area reads about 59% once scan, the
       clock tree and repair are added.
     - serious
     - The outline is set from the placed area of the first full pass.
     - floorplan check in CI; utilisation_pct at sign-off
   * - R10
     - A chain crossing the center rows makes one hop of at least 443 um.
     - serious
     - The center rows hold only the state and bit-plane SRAMs, leaving logic
       columns at both ends for chains to cross.
     - scan chain script (lengths within 1%, no hop over 250 um)
   * - R11
     - MR segments of large lossless blocks reach 209 to 404 words, so a ring
       holds one block, not two.
     - minor
     - Segments are limited to 80 words and the rings are streaming buffers.
       The model counts loader stalls.
     - model throughput run
   * - R12
     - The plan claimed no contention for the single-port bit-plane SRAM.
     - minor
     - Writes go first, readout takes free cycles, and the longest pause is
       stated.
     - bench runs workload and backpressure
   * - R13
     - The FIFO depth was both fixed and to be set from measurement.
     - minor
     - The model picks the smallest depth that meets the target, at most 34.
     - model throughput run
   * - R14
     - A 6-bit size field admits 33 to 63.
     - minor
     - Sizes outside 1 to 32 make the block bad.
     - bench run bad
   * - R15
     - Missing passes ran as pass-through, and a zero-pass block skipped its
       first-plane write.
     - minor
     - A block ends after its last coded pass, CU of the last plane always
       runs, and its first-plane write is issued with no pass.
     - bench run passes (zero and one pass)
   * - R16
     - rst_n alone in mid-block makes the loader read a segment word as a
       header.
     - minor
     - rst_n is tied to the resets of the parser and the dequantizer, so the
       first word after it is a header.
     - bench run reset_core
   * - R17
     - "Mirrored" lanes contradicted the table of the south row.
     - minor
     - Lane 1 is flipped to face north and keeps the table's x order.
     - floorplan check in CI
   * - S1
     - A block truncated after MR(3), where SP(3) makes a sample significant at
       8 and MR(3) refines one at 16 with a 1, reads out 0 and 16 instead of 8
       and 24, because only CU writes the bit-plane SRAM and CU(3) never ran.
     - serious
     - The column word carries the magnitude bit of the current plane. On the
       last plane the passes that truncation removed run in forward mode, and
       CU always issues the bit-plane writes.
     - bench run passes (truncation after SP and after MR, and this case)
   * - S2
     - A corrupt block declaring a 400-word SP segment fills the ring while CU
       waits for its own later segment, so cb_last is never taken and both
       lanes stop.
     - serious
     - Header and length faults are found before a lane is chosen, and such a
       block goes to no lane. The output unit sends its zeros without a lane.
     - bench run bad (oversized segment, then good traffic)
   * - S3
     - Bits 4 and 5 of a segment SRAM bridged, or a stuck-on mask bit of
       u_bitplane, pass a March test whose data bits and mask bits are all
       equal.
     - serious
     - BIST data and mask busses come from two nets each, March C- runs with a
       solid and an alternating background, and the bit-plane SRAM gets a mask
       test.
     - BIST unit tests with a bridged bit and a stuck mask bit; bench run
       bist_all
   * - S4
     - After hresetn is released, a NONSEQ write at the next edge is lost
       behind a release synchronizer. After trst_n, tms = 0,1,1,0,0 misses
       Shift-IR.
     - serious
     - hresetn and trst_n reset the AHB slave and the TAP directly. hresetn is
       released synchronously and timed as recovery, and tms is high at the
       trst_n release.
     - bench runs reset_ahb and reset_tap
   * - S5
     - The CORE_RESET flag, set directly by rst_n, changes at an hclk edge
       inside the AHB response logic and can give a one-cycle ERROR.
     - serious
     - The flag passes through two more hclk flip-flops that rst_n does not
       touch, and a waiting access ends with the two-cycle ERROR.
     - bench run reset_core; crossings at sign-off
   * - S6
     - Scaling the decode drop to the heavier BIST power misses that BIST draws
       its current at the macros, far from the supply taps.
     - serious
     - A second static drop analysis with the per-instance power of the
       all-macro BIST run, against the same limit at 1.25 times that power.
     - scripts/check_ir on the routed database of run 8 (0.41% and 0.48% at
       1.25 times the BIST run's power, 0.56% and 0.59% for decoding)
   * - S7
     - The port-B read step of a two-port macro's BIST reads one background
       only. An odd bit of port B's read path stuck at 1, or an even bit stuck
       at 0, is not detected.
     - minor
     - Port B reads the alternating background that the March leaves, port A
       writes its complement, and port B reads every word again, so each bit
       of port B is read as 0 and as 1. A two-port run grows by 512 cycles to
       5,896.
     - tests/unit/lane/run.sh, mbist_port_b_odd_one and mbist_port_b_even_zero
       (port B's read bit 9 stuck at 1, bit 2 stuck at 0, on the ring and
       state macros); both pass unnoticed with the controller of commit
       9d3a2f3
   * - S8
     - BIST completions reach hclk as a one-bit toggle. Two macros that finish
       one or two clk cycles apart flip it twice within one hclk period, so
       STATUS.BIST_DONE and the interrupt can stay clear.
     - serious
     - The completions are counted in a 3-bit Gray code, synchronized bit by
       bit into hclk, and any change of the count sets STATUS.BIST_DONE.
     - tests/unit/top/tb_regs.sv, completions 0, 1 and 2 cycles apart at 40
       phases (17 and 35 of 40 set before the fix, 40 of 40 after); crossings
       at sign-off
   * - S9
     - The scan order put a lockup latch behind the first stage of the AHB
       acknowledge synchronizer, so the first stage fed a second flip-flop.
     - serious
     - The scan order swaps a first stage ahead of any domain change with its
       neighbour, as it already does at the end of a chain.
     - crossings at sign-off
   * - S10
     - In run 8 the worst setup path ran from lane 0's BIST busy flag
       (g_lane[0].u_lane.u_bist_state.busy) through the lane's in_rotation
       and the loader's lane choice to u_loader.op_queue[36], -0.945 ns at the
       slow corner and 8.56 ns from clock pin to data pin. 169 of the 1,266
       failing setup endpoints of the run's func-mode report at the slow
       corner start at that flag.
     - serious
     - The loader registers in_rotation (rotation) ahead of the lane choice.
       It can then still start a code-block on a lane in the cycle after that
       lane took a BIST start, so the lane adds rotation_left, a register of
       !in_rotation, to its idle check. No controller leaves S_WAIT before
       such a code-block shows in loader_active. The layout has not been run
       again with this change.
     - tests/unit/lane/run.sh, lane_model with a BIST start one cycle before,
       in the same cycle as and one cycle after a code-block start, under the
       assertion bist_after_loader, and lane_bist_early (the assertion fires
       without rotation_left, as with lane.sv of commit 9d3a2f3);
       tests/unit/top/tb_loader.sv with the rotation flags changed in every
       cycle
   * - E1
     - Both lanes run BIST on every macro and one run in each lane ends with
       FAIL. The interface's row for BIST on every macro of both lanes still
       let cb_ready rise once either lane's runs had ended, and the plan let
       a lane return once no BIST of its macros was pending, so a bench
       written from either expects the lanes back and the RTL stalls.
     - serious
     - One rule everywhere: a lane is in the rotation while none of its macros
       has BUSY or FAIL set. The interface row and the plan's Memory BIST and
       Loader sections now say so.
     - bench run bist_ahb (both lanes out after failed runs, cb_ready held,
       then one lane's reruns pass)
   * - E2
     - A lane with two failed macros, rerun one at a time: the new table row
       put the lane's return a cycle later than the RTL and the new
       paragraph, and named in_rotation, which no port shows.
     - minor
     - The row and the paragraph tie the return to the edge at which the last
       rerun sets DONE without FAIL, with the loader giving a code-block from
       the next edge on.
     - bench run bist_ahb (rerun of one of two failed macros, then the other);
       tests/unit/lane
   * - E3
     - With both lanes out and code-blocks with one length word waiting, the
       loader took 5 words, where the text allowed the header and length
       words and two more; behind a 31-word bad code-block it took 34. The
       text dates from the BIST rules of release 1.0 and matters more now
       that the stall can last until rst_n.
     - minor
     - The interface states the bound as the loader's queue holds it: words
       are taken until two items wait for a lane (two code-block starts, or a
       start and its first segment word), with a bad code-block's words
       dropped at full rate, then at most two more words.
     - the reader's loader bench only (5, 34 and 4 words for the three
       streams); no project test counts the words
   * - E4
     - The change came without tests: the register unit test and the top
       bench expected OKAY and 0 at unlisted addresses and STATUS without
       bit 2, and no test kept a failed lane out, so no mutant in the new
       logic could be caught.
     - serious
     - Tests written from the interface for every case of the reading, each
       seen to fail on release 1.2's RTL.
     - bench runs regs, reset_core, reset_ahb and bist_ahb;
       tests/unit/top/tb_regs.sv; tests/unit/lane; :doc:`verification`
   * - E5
     - A driver written for release 1.2 that touches 0x010 to 0x01C or an
       address above 0x02C now gets a bus fault, and after a BIST with one
       failing macro the block decodes at half rate, or stalls with a failure
       in each lane; the integration and test notes said none of this.
     - minor
     - :doc:`integration` and :doc:`test` give the ERROR response, STATUS.ERR,
       the lane rule and its effect on throughput, and advise rst_n or a
       passing rerun after a failed BIST before decoding resumes.
     - the documents only
