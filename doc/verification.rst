Verification
============

The design is checked at three levels: the reference model against itself,
unit testbenches of the engines, lane and top units, and the top-level
testbench under the sign-off command.

Reference model
---------------

``python3 model/run.py --check`` encodes and decodes random and synthetic
code-blocks and checks the round trip, the pass traces against the decoded
result, truncation, the 5/3 transform, the stream writer and the committed
vectors. Each check is also run once on spoilt input and must fail there.
``python3 model/run.py`` then runs the cycle model and writes the vectors in
``tests/cases`` and the figures in :doc:`model_figures`.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - command
     - what it covers
   * - ``tests/unit/engines/run.sh``
     - the MQ decoder on stressed codewords (carries, markers, truncation,
       stalls) and each engine against the model's pass traces on random
       blocks of every size and orientation, truncated ones included
   * - ``tests/unit/lane/run.sh``
     - BIST on good and faulty macro models (bridged bits, a stuck mask bit, a
       port-B fault), the segment reader, the state link and the lane
       controller against the model, and a whole lane on model code-blocks with
       BIST in mid-traffic; nine fault-injected cases that must fail
   * - ``tests/unit/top/run``
     - the registers in two- and four-state simulation, BIST completions
       close together, the TAP after trst_n, every bad code-block class in the loader, the lane choice against a
       model of the rule, the output unit, and the top with the real lanes

BIST completions close together
-------------------------------

Completions reach STATUS.BIST_DONE through the Gray count ``done_gray``, which
core_regs steps on every rising bist_done bit and ahb_regs samples in hclk.
``tb_regs`` raises bist_done of two different macros 0, 1 and 2 clk cycles
apart. The first rise is placed at 40 offsets after a rising hclk edge, in
500 ps steps over the hclk period. After each pair the testbench reads STATUS
over AHB-Lite and expects BIST_DONE set and irq high (IRQ_EN.BIST_DONE only),
then clears the bit with a write of 1. STATUS must read 0 after the two bits
fall again, before the next pair.

We also ran the test on the earlier register block, in which core_regs
flipped a single ``done_toggle`` on each completion. Two flips within one hclk
period were then missed unless an hclk edge fell between them. The table gives
the offsets at which STATUS.BIST_DONE was set.

.. list-table::
   :header-rows: 1

   * - rises apart
     - done_toggle, two-state
     - done_toggle, four-state
     - done_gray, both
   * - 0 clk cycles
     - 40 of 40
     - 40 of 40
     - 40 of 40
   * - 1 clk cycle
     - 17 of 40
     - 18 of 40
     - 40 of 40
   * - 2 clk cycles
     - 35 of 40
     - 35 of 40
     - 40 of 40

The old counts follow the share of the 20 ns hclk period during which the
toggle stayed flipped (8.7 ns and 17.4 ns). The old block fails ``tb_regs``
with 56 failed checks in Verilator and 54 in Icarus Verilog, and the current
one passes in both.

Top-level testbench
-------------------

``tb/gander_t1d_tb.sv`` is written from :doc:`interface` and checks every
beat against the model's vectors. Its twelve runs are listed in ``tb/README.rst``.
The sign-off command runs them as its bench check. The figures below come
from ``signoff run signoff/gander_t1d.toml --only bench,mutants,coverage`` on
the commit that added this file.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass; workload 2115 symbols per lane per 1000 cycles
       (68,469 cycles)
   * - coverage
     - lines and branches above 90% (3 of 3 items)
   * - mutants
     - pass (both draws above their bars)

Surviving mutants
-----------------

Six mutants of the fixed draw survive. Two earlier survivors were answered
with new vectors (an early cb_last one word short, and one-column LL
code-blocks). We argue that the rest change no output:

- ``mq_decoder.sv``, ``renormalise`` stuck at 1 in the decision mux. Without
  renormalization the MPS path was taken with ``use_lps`` low, so both arms of
  the mux are equal.
- ``column_window.sv``, ``width_one`` stuck at 0 in lane 1's MR0. For a
  one-column block the right tap then comes from the held register instead of
  the centre word's row 3. MR never changes significance, so both hold the same
  bits during an MR pass. The same mutant in SP or CU would show.
- ``clock_gate.sv``, a BIST controller's gate enable stuck at 1. The clock then
  runs while the controller is idle, which costs power only.
- ``loader.sv``, ``cur_lane`` not reset. The first lane after reset differs,
  but code-blocks still leave in arrival order with the same data.
- ``sp_engine.sv``, ``!out_full`` stuck at 1 in the drain test. The job then
  ends while its last output word may still wait in the output register. Only
  CU's job ends are counted by the lane, so we expect no output change, but we
  have not proved it.
- ``mbist.sv``, the state test inverted where the BIST address, data and mask
  registers load. The run then works on stale values. The top-level
  testbench sees only good macros, where such a run still passes, so this
  mutant is a blind spot of the testbench, not an equivalent one. The lane's
  unit testbench covers the BIST compare with faulty macro models.

The first four rest on reading the RTL, not on a proof.
