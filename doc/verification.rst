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

``make unit`` runs the four scripts below, and ``make unit-checks`` runs them
and then the proofs in ``tb/formal`` (Surviving mutants). ``make signoff`` runs
``make unit-checks`` before its layout stages, and ``make ci`` runs it after
the RTL items of the sign-off command. Either stops on a failed case, a build
that fails, a missing tool, or a proof task that does not end as it expects.

.. list-table::
   :header-rows: 1

   * - command
     - what it covers
   * - ``tests/unit/engines/run.sh``
     - the MQ decoder on stressed codewords (carries, markers, truncation,
       stalls) and each engine against the model's pass traces on random
       blocks of every size and orientation, truncated ones included
   * - ``tests/unit/lane/run.sh``
     - BIST on good and faulty macro models (bridged bits, a stuck mask bit,
       port-B read bits stuck at either value) with the exact run length, the
       segment reader, the state link and the lane controller against the
       model, and a whole lane on model code-blocks with BIST in mid-traffic
       and BIST starts around a code-block start, failed BIST runs that keep
       the lane out of the rotation (``+fail_test``), and SP1's job end with
       MR1 held back (lane_drain, below); thirteen fault-injected cases that
       must fail
   * - ``tests/unit/lane/run.sh lane_workload``
     - a whole lane on all 46 workload code-blocks (counts checked against
       ``tests/cases/workload.meta.hex``), with the handoff wait of all six
       links of the engine ring held to five cycles (Handoff wait, below)
   * - ``tests/unit/top/run``
     - the registers in two- and four-state simulation (the ERROR response
       and STATUS.ERR included), BIST completions close together, the TAP after trst_n, every bad code-block class in the
       loader, the lane choice against a model of the rule (rotation flags
       changing in every cycle included), the output unit, the top with
       the real lanes, rst_n reaching the CORE_RESET flag later than the
       event counters, the data of the four-phase crossings across hresetn,
       trst_n and rst_n, and the noisy slice and the queue case on a top
       with three lanes

Handoff wait
------------

State written by one engine must be visible to the next within five cycles
(:doc:`plan`, Column words and the engine ring). ``tb_lane`` measures this on
every link of the ring, the five handoff FIFOs and the state link from CU1
to SP0 through the state SRAM. A wait runs from the first cycle in which the
upstream engine offers a word, or the link holds one, while the downstream
engine sees none, up to the cycle before it sees one. A word written in cycle
t and seen at the next engine's input in cycle t+n is a wait of n cycles. The
words held are counted at the link's ports, so a word that waits behind
others that the next engine has not yet taken does not count.

The testbench keeps the longest wait of each link, prints it as ``FIGURE
handoff_wait_max_cycles_<link>`` and fails the run when any link waited more
than 5 cycles. The bound applies to every run of ``tb_lane`` in
``tests/unit/lane/run.sh``, and ``run.sh`` fails lane_workload when its log
lacks one of the six figures.

A FIFO word is seen in the cycle after its write. The state link writes the
SRAM in cycle t, reads it in t+1 and registers the read data in t+3, and its
output buffer presents the word to SP0 in t+4.

Case lane_workload (seed 1) ran 134,703 cycles with 268,068 handoffs, and
no wait ended without a handoff:

.. list-table::
   :header-rows: 1

   * - link
     - through
     - handoffs
     - longest wait, cycles
   * - sp0_mr0
     - handoff FIFO
     - 47,592
     - 1
   * - mr0_cu0
     - handoff FIFO
     - 47,592
     - 1
   * - cu0_sp1
     - handoff FIFO
     - 38,376
     - 1
   * - sp1_mr1
     - handoff FIFO
     - 44,836
     - 1
   * - mr1_cu1
     - handoff FIFO
     - 44,836
     - 1
   * - cu1_sp0
     - state SRAM
     - 44,836
     - 4

Two cases of ``run.sh`` must fail:

- lane_workload_dead_probe puts every probe on a FIFO that is never written.
  The run fails for want of a handoff.
- lane_workload_dead_state (``+define+STATE_LINK_DEAD``) puts the probe of
  cu1_sp0 on a second ``state_link`` that is held in reset. It takes every
  word that CU1 offers and delivers none, so its wait grows to 134,684
  cycles and the run fails on the bound.

Release 1.3 changes
-------------------

Release 1.3 changes two things (:doc:`plan`, Release 1.3 change). The
AHB-Lite slave ends an access at an unlisted address with the two-cycle ERROR
response and sets STATUS.ERR for every ERROR, and a lane stays out of the
rotation while any of its macros has FAIL set. We test both at the ports of the
top-level testbench, in the unit testbenches of the registers and the lane, and
by running the new items on release 1.2's RTL.

The top-level items are folded into existing runs, since the sign-off allows
twelve. ``regs``, ``reset_ahb`` and ``reset_core`` carry the register items.
``bist_tap`` and ``reset_core`` carry the failing BIST runs, with
``+sram_fault`` plusargs for the SRAM models of ``tb/models``
(``tb/README.rst``, Failing BIST runs). Where a failed lane might be wrongly
back in the rotation, the bench sees it in one of two ways. Either a memory of
that lane is still faulty and its beats come out wrong, or the other lane is
held busy by a BIST run and the loader takes more words than the two-header
hold allows. Every STATUS read is also checked against the value of ERR that
the accesses before it leave.

The register unit test, ``tb_regs``, covers the same cases on ``ahb_regs``
alone. The lane unit test forces the BIST read data of a macro to all ones.
It fails each of the five macros alone and reruns it, then fails seg_mr and
state together, reruns them one at a time, fails state again and applies rst_n.
``tb_lane`` counts every block started while a FAIL bit is set. Each macro is
failed alone because a rotation flag that missed one macro's FAIL would pass
every other case. Three such flags (seg_sp, seg_cu or the bit-plane macro left
out) were built once by hand and each fails ``tb_lane``. The top-level runs
leave a lane out on one FAIL bit alone for seg_sp of lane 0, seg_mr of lane 0
and seg_cu of lane 1.

Runs on release 1.2's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

We copied the repository with the bench, the SRAM models and their
configuration to a scratch folder, copied ``base/rtl`` over ``rtl/`` there and
ran ``signoff run signoff/gander_t1d.toml --only lock,design,bench`` in it. The
same command in an unchanged copy is the release 1.3 column. Each run that
failed on the old RTL was then repeated from its ``.cmd`` file with
``+errors_max=100000``, so that every failing check shows. Four runs fail on the
old RTL (``regs`` with 86 failed checks, ``reset_ahb`` 11, ``reset_core`` 44,
``bist_tap`` 296), the other eight pass on both, and all twelve pass on the new
RTL.

.. list-table::
   :header-rows: 1

   * - item
     - run
     - release 1.2 RTL
     - release 1.3 RTL
   * - unlisted reads and writes at 0x010 to 0x01C, 0x030, 0x034, 0x03C,
       0x040, 0x104, 0x420, 0x808, 0x824, 0x82C and 0xFFC: two-cycle ERROR,
       read 0, no effect on IRQ_EN, STATUS.ERR and BIST, ERR set, W1C of ERR
     - regs
     - fail: every access ends with OKAY and no ERROR cycle; 16 reads of
       STATUS give 00000000 where 00000004 is due
     - pass
   * - STATUS read in the second cycle of an ERROR response
     - regs
     - fail: STATUS 00000000, 00000004 expected
     - pass
   * - unlisted access in the cycle after a clk-domain access ends
     - regs
     - fail: OKAY, and STATUS 00000000 after it
     - pass
   * - clear of STATUS 0x7 in the cycle an ERROR starts
     - regs
     - fail: STATUS 00000000 after it, 00000004 expected
     - pass
   * - rst_n during a BIST register read with an unlisted access behind it,
       refused accesses setting ERR, unlisted access in the second ERROR cycle
       of a refused one
     - reset_core
     - fail: OKAY for 0x030 and 0x01C, STATUS 00000100 where 00000104 is due;
       over the whole run 25 STATUS reads give ERR 0 after ERROR responses
     - pass
   * - unlisted access in the first hclk cycle after the rst_n release, ERR
       kept through it
     - reset_core
     - fail: OKAY, STATUS 00000000 where ERR alone is due
     - pass
   * - hresetn in the second and in the first ERROR cycle, STATUS after the
       release, unlisted access in the first cycle after it
     - reset_ahb
     - fail: hreadyout 1 and hresp 0 where ERROR is due, the read not cut,
       OKAY in the first cycle
     - pass
   * - lane 0 fails seg_mr and state while lane 1 holds a code-block
     - bist_tap
     - fail: 16 wrong beats in code-block 35, the first taken after the runs
       ended
     - pass, code-blocks 33 to 35 in flight when the runs ended
   * - state passes a rerun, lane 0 stays out while seg_mr holds FAIL
     - bist_tap
     - fail: 121 wrong beats in code-blocks 40, 42, 44 and 48
     - pass
   * - seg_mr fails its rerun while lane 1 runs BIST on macro 9
     - bist_tap
     - fail: 27 to 60 words taken where at most 18 are allowed, 158 failed
       checks
     - pass
   * - seg_mr passes the next rerun, lane 0 takes code-blocks while lane 1
       is busy
     - bist_tap
     - pass, 84 words taken
     - pass, 134 words taken in the 966 cycles before macro 9 ended
   * - both lanes fail (seg_sp of lane 0, seg_cu of lane 1) with code-blocks
       waiting
     - reset_core
     - fail: 561 words taken after the runs, at most 18 allowed
     - pass, 10 words taken
   * - rst_n in an ERROR response with both lanes out, then each lane takes
       code-blocks while the other runs BIST
     - reset_core
     - fail: no ERROR in flight, ERR lost through rst_n; the lanes take
       code-blocks after it on both
     - pass

Three checks also pass on the old RTL, because release 1.2 already behaves so
there. Each was seen to fail on a copy of the new RTL with one fault put in:

- irq with STATUS.ERR set and both enables: with ERR ORed into irq, ``regs``
  and ``reset_core`` fail on ``irq high before any enabled event`` and
  ``reset_ahb`` on ``irq is 1, expected 0 after hresetn with STATUS.ERR set``.
- lane 0 back after seg_mr passes: with a lane flag that any FAIL sets and
  only rst_n clears, ``bist_tap`` fails on ``lane 0 took 0 words while lane 1
  was busy after macro 1 passed``.
- both lanes taking code-blocks after rst_n: with the FAIL register of
  ``mbist`` left out of rst_n, ``reset_core`` fails on ``read of 0x028 gave
  00000081`` and ``lane 1 took 4 words while lane 0 was busy after rst_n``.

Unit tests on the old RTL:

- ``tb_regs`` on the register files of ``base/rtl``: 31 failed checks in
  Verilator and 31 in Icarus Verilog. On ``rtl/`` it passes with 1,135
  checks in both.
- ``lane_fail_ignored`` builds the lane with the release 1.2 rotation flag.
  It fails with the lane in the rotation in 2,000 of 2,000 cycles after both
  runs failed and after seg_mr passed again. ``lane_fail_kept`` leaves FAIL
  out of the reset of ``mbist`` and fails on the lane still out after rst_n.

Coverage and mutants on release 1.3's RTL, from ``signoff run
signoff/gander_t1d.toml --only lock,design,bench,coverage,mutants`` in the
repository (``make signoff-rtl``):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 bench on release 1.2's RTL
     - this bench on release 1.3's RTL
   * - bench
     - 12 of 12 runs
     - 12 of 12 runs, 9.3 s of simulation in all
   * - lines
     - 98.8%
     - 99.1% (1,864 of 1,881)
   * - branches
     - 97.7%
     - 97.9% (902 of 921)
   * - mutants, all modules
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 17 of 20
     - 17 of 20

The six survivors of this draw are listed, each with its answer, under
Surviving mutants below. The fixed
draw puts no mutant on the lines that release 1.3 added (STATUS.ERR, the
unlisted term, the FAIL term of in_rotation), so the mutants check says nothing
about them, and the faults above stand in for it. The two
refusal paths of a clk-domain access (in its wait for the request and in its
wait for the acknowledge) are both reached, by the two rst_n of
``reset_core``. In ``ahb_regs`` only BAD_COUNT saturation and the wait for an
old acknowledge to fall stay unreached.

Limits of these tests:

- The bench cannot name the lane that took a code-block. It infers it from
  wrong beats or from the words taken while the other lane is busy.
- A failed lane wrongly back is seen in the beats only while one of its
  memories is still faulty, and a stuck bit may leave a code-block's
  coefficients unchanged. The runs above show 16 to 121 wrong beats for each
  such window.
- The window in which lane 0 is back while lane 1 still runs BIST on macro 9
  is 966 cycles. If BIST runs grew by about that much, the check would find
  no window and fail.

Lane availability and the port-B BIST step
------------------------------------------

Two RTL changes followed the RTL freeze (commit 9d3a2f3), for rows S7 and
S10 of :doc:`design_review`.

The loader now registers the lanes' in_rotation flags, so it can start a
code-block on a lane in the cycle after that lane took a BIST start. The lane
holds its controllers in S_WAIT for that cycle through rotation_left. The
lane testbench registers the rotation flag in its loader model in the same
way. With ``+bist_offset`` it holds its loader until the lane is empty, starts
one code-block at a set cycle and gives a BIST start on all five macros one
cycle before, in the same cycle or one cycle after. The assertion
``bist_after_loader`` fires if any controller is past S_WAIT while
loader_active or blk_valid is high, and the beats of every code-block are
compared with the model. ``tb_loader`` checks every lane choice against a
model that uses the rotation flags of the previous cycle, while the flags
change at random in every cycle over 80 code-blocks.

The port-B step now reads the alternating background, writes its complement
through port A and reads again through port B. ``tb_mbist`` places a stuck
bit in the port-B read data of both two-port macros and checks the run length
of every macro in cycles.

The new tests were run against the files of commit 9d3a2f3, copied into a build
folder, with the rest of the RTL current:

.. list-table::
   :header-rows: 1

   * - test
     - current RTL
     - file of commit 9d3a2f3
   * - lane_model, BIST start one cycle before the code-block start
     - pass
     - lane.sv: bist_after_loader fails, all five controllers past S_WAIT
       with blk_valid high
   * - lane_model, BIST start in the same cycle and one cycle after
     - pass
     - lane.sv: pass
   * - tb_loader, rotation flags changing in every cycle
     - pass, 32 code-blocks given to a lane in the cycle that it left the
       rotation
     - loader.sv: 54 failed checks, lane choices that differ from the model
       and no code-block given to a lane in the cycle that it left
   * - tb_mbist, port-B read bit 9 stuck at 1
     - fail reported on both two-port macros
     - mbist.sv: no fail reported
   * - tb_mbist, port-B read bit 2 stuck at 0
     - fail reported on both two-port macros
     - mbist.sv: no fail reported
   * - tb_mbist, run length of a 256-word two-port macro
     - 5,896 cycles
     - mbist.sv: 5,384 cycles, check fails

The timing of the registered flag has not been checked in a layout run yet.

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

The test was also run on the earlier register block, in which core_regs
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

Loader rate and reset crossings
-------------------------------

Four rules got tests ahead of the RTL changes for them. Each test failed on
the RTL of commit 39957c4 and passes on that of commit 98db8ab, which holds
the changes.

The loader must take one word per cycle while the chosen lane's ring has room
(:doc:`interface`, Timing of the streams). The ``rate`` run of the top-level
testbench offers the loader case with cb_valid high in every cycle. Its two
code-blocks of 98 words fit the rings of an empty lane many times over, so
cb_ready may be low for at most ``READY_GAP_MAX`` = 4 cycles in a row from the
first word taken to the last. The lanes must keep two symbols per cycle per
lane on sustained lossless data. The same run then plays the noisy case and
fails below 2000 symbols per lane per 1000 cycles, measured as the workload
run measures. ``tb_rate`` does the same on a top built with LANES = 3.

The noisy slice comes from phantom seed 4 with 44 HU of noise. We tried seeds
1 to 9 at 44 HU, which read 1986 to 2049 on two lanes of the old RTL, and
seed 4 was the only one below the bar. At 25 HU, seeds 1 to 3 read 2003 to
2053. The noisy case is therefore only 14 below 2000 on that RTL.

Under rst_n alone the hclk registers keep their values (:doc:`interface`,
Resets). ``tb_reset_skew`` builds core_regs and ahb_regs with the clk-domain
reset reaching the CORE_RESET synchronizer 0.5 to 3 ns after the event
counters. With BAD_COUNT at 5 or five BIST completions counted, the STATUS
bit cleared and its IRQ_EN bit set, rst_n is asserted at 80 phases of hclk.
BAD_COUNT and STATUS must not change and irq must stay low.

Under hresetn an access handed to the clk domain completes there or not at
all, and under trst_n a BIST start already handed over proceeds (:doc:`interface`,
Resets). ``tb_handoff`` sweeps hresetn and trst_n in 0.25 ns steps over 35 ns
from the rise of the request, and rst_n over the return of read data and of
the status snapshot. Its monitors require the data of each four-phase
crossing to hold from the request until the acknowledge that marks the take
(core_sel, core_write, core_wdata, the TAP's start bits), and read data to
hold until the other side has copied it (ahb_rdata, snap_data). Zero-delay
simulation clears all bits of a register at once, so a second pass delays
each data line into core_regs by its own 0.5 to 3 ns. A start of 0x01F must
then start all five macros or none, and a write to BIST_FAIL must start none.
A sweep also fails if no take follows its reset, since it then missed the
window between the synchronizer and the take.

.. list-table::
   :header-rows: 1

   * - test
     - command
     - RTL of commit 39957c4
     - RTL of commit 98db8ab
   * - ``rate``, loader case
     - ``signoff run signoff/gander_t1d.toml --only lock,design,bench``
     - fail, cb_ready low for up to 1,647 cycles in a row, 7,534 such
       cycles in all
     - pass, cb_ready never low with a word offered
   * - ``rate``, noisy case
     - as above
     - fail, 1986 symbols per lane per 1000 cycles over 85,922 cycles
     - pass, 2133 over 79,979 cycles
   * - ``tb_rate``
     - ``tests/unit/top/run``
     - fail, 1966 symbols per lane per 1000 cycles on three lanes (the
       workload case reads 2010 there)
     - pass, 2133 over 53,334 cycles
   * - ``tb_reset_skew``
     - ``tests/unit/top/run``
     - fail at 2, 4, 8 and 12 of 80 phases for skews of 0.5, 1, 2 and 3 ns,
       BAD_COUNT 5 to 16 or STATUS.BIST_DONE set, irq raised; no phase fails
       without skew
     - pass, no phase fails
   * - ``tb_handoff``
     - ``tests/unit/top/run``
     - fail in all eight sweeps: 63 to 78 takes of moved request data and
       70 of moved start bits per sweep, 10 or 11 partial starts per sweep
       with the skew (0x010 to 0x01E, after writes to BIST_FAIL too), 68
       reads of BIST_DONE ending OKAY with 0, 120 snapshots taken after
       snap_data was cleared
     - pass, each sweep with takes after its reset; starts of 0x01F start
       all five macros at 122 to 129 offsets and none at the rest

The other eleven bench runs and the other unit tests of ``tests/unit/top/run``
pass on both. On 98db8ab the workload run reads 2224 symbols per lane per
1000 cycles, against 2115 on 39957c4.

The sign-off allows twelve bench runs, so ``rate`` took the place of
``passes``, and ``sizes`` now plays the passes case after its own. The twelve
runs took 17.0 to 21.1 s of simulation in all, as the load of the machine
varied, against 16.6 s before. That is inside the 40 s that design.json gives
the bench.

Three-lane descriptor queues
----------------------------

With three lanes each segment reader queues 30 descriptors per pass type, and
with two it keeps 15 (:doc:`plan`, Segment rings and readers). The two-lane
netlist that synthesis gives is the same file as before the change (md5
75619a7cd9842fa58f27bb4dd9c8de5e), so the layout of the block is not affected.

A lossless slice that reads below 2000 on three lanes with 15 descriptors
could not be found with the model. The phantom of ``model/images.py`` at seeds
0 to 40 with 25 and 44 HU of noise read 2091 to 2162 on the old RTL with
three lanes. A second phantom with a fat layer and a vessel of +350 HU, at
seeds 0 to 199 and both noise levels, read 2030 and above (it is not
committed, since no case uses it). These slices have 25 to 34 passes per
code-block, because a 12-bit component after four levels of the 5/3
transform never reaches P = 14.

The ``queue`` case therefore shows the cause directly. It holds 60 LL
code-blocks of P = 14 and N = 43, alternately 32 x 32 and 20 x 20, and a lane
can hold one of each only with 30 descriptors. ``tests/unit/top/run`` plays it
on ``tb_rate`` with LANES = 3.

.. list-table::
   :header-rows: 1

   * - case, three lanes
     - RTL of commit 3fcf16d (15 descriptors)
     - this RTL (30 descriptors)
   * - ``queue``
     - fail, 1834 symbols per lane per 1000 cycles over 73,606 cycles
     - pass, 2088 over 64,642 cycles
   * - ``noisy``
     - pass, 2133
     - pass, 2114
   * - ``workload``
     - 2215
     - 2213

On two lanes the queue case reads 2245. We chose the 60-block stream at seed
1000 among variants that pass, partly for its margin. The same stream at
seeds 2000 and 3000 reads 2069 and 2044.

The three-lane figure depends on the length of the stream. Streams of 24
such code-blocks read 1941 to 2000 on this RTL (1825 to 1835 on the old one),
and a stream of 32, 32 and 16 code-blocks in turn reads 2086 against 2274
before. With 30 descriptors the loader gives code-blocks to lanes well ahead
of their decoding, so one lane is still decoding its last ones when the others
have drained. A probe counted up to 4,314 idle cycles per lane after the last
word on such a stream, and almost none while a lane waited for work during the
stream. We tried two other lane choices for three lanes, the lane with the most
free descriptors and the lane with the most free ring words, with turn order
breaking ties. Neither was better overall (the phantom slices read lower on 31
to 38 of 40), so the loader keeps its turn order.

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

Six mutants of the fixed draw survive in
``signoff run signoff/gander_t1d.toml --only lock,design,bench,mutants``,
run on the RTL with the three-element port-B BIST step, and the mutants check
meets both of its bars. The handoff counter of ``state_link`` is not among
them in this draw. Two earlier survivors were answered with new vectors (an early cb_last
one word short, and one-column LL code-blocks).

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - effect
     - answer
   * - 0 (all)
     - ``mq_decoder.sv:166``, ``renormalise`` stuck at 1 in the decision
       mux of lane 1's CU1
     - none, both arms are equal when the mux would pick the MPS arm
     - reading the RTL
   * - 6 (all)
     - ``column_window.sv:199``, ``width_one`` stuck at 0 in the right tap
       of lane 1's MR0
     - none during an MR pass
     - reading the RTL
   * - 29 (all)
     - ``clock_gate.sv:9``, the gate enable of a BIST controller of lane 0
       stuck at 1
     - the controller is clocked while idle
     - proved to change only port A's BIST write and read enables while the
       macro takes no BIST access (``bist_gate_idle.sby``)
   * - 97 (control)
     - ``loader.sv:583``, ``cur_lane`` not reset
     - the lane field of an order entry given to no lane, ahead of the first
       start, is arbitrary
     - proved not to reach the block's ports (``order_lane.sby``), with the
       rest of the argument by reading
   * - 98 (control)
     - ``sp_engine.sv:420``, ``!out_full`` stuck at 1 in SP1's drain test
     - the job ends while its last output word may still wait in the output
       register
     - caught by ``tb_lane`` with MR1 held back (``lane_drain_early``), not
       by the top-level testbench
   * - 102 (control)
     - ``mbist.sv:291``, ``state == S_RUN`` inverted where the BIST address,
       data and mask registers load
     - the registers keep address 0, data 0 and mask 1 through the whole
       run, so every read expects 0 from address 0 and a good macro passes
     - caught by ``tb_mbist`` with a faulty macro, not by the top-level
       testbench

Three of the survivors (29, 98 and 102) need a view inside the design, which
the top-level testbench cannot have. The design check refuses a ``dut.``
reference or a ``bind`` in the bench, and mutants and gate-level runs
simulate a flat netlist in which the RTL hierarchy does not exist. A faulty
macro, a gated BIST clock and an output word held in SP1's register are
therefore out of its reach, and the bench already has the twelve runs that
the sign-off allows. These are answered at unit level instead, by cases and
proofs that ``make unit-checks`` runs in ``make signoff`` and ``make ci``.

For the BIST mutant the inversion was applied to a copy of ``mbist.sv``, and
the run built ``tb_mbist`` with the ``mbist_port_b`` fault of
``tests/unit/lane/run.sh`` (ring macro, port-B read data bit 3 forced to 0
at the output register). The ring macro then ends without fail while a fail
is expected, and the run fails with 2 errors. Without the mutant the same
build passes. The mutant also fails the good-macro run of ``tb_mbist``, with
1 error. A stuck-at-0 bit is the fault to use here, because the mutated
controller expects 0 from every read and would still report a bit stuck at 1.

For the clock gate, ``tb/formal/bist_gate_idle.sby`` proves on the ring
controller (32 bits, 256 words, two ports) that, from reset, a clock edge
taken while busy and start are both low changes none of its registers except
``bist_wen_a`` and ``bist_ren_a``, and that ``bist_men_a`` and ``bist_men_b``
are low whenever busy is low. The lane's latch gate passes an edge exactly
when busy or start was high in the low phase before it, and both come from
clk-domain registers. The extra edges of the mutant therefore change only
BIST_WEN and BIST_REN at the macro while BIST_MEN is low, and both are
loaded again from the same state at the next start. This is the class of
change on a RAM's idle pins that the sign-off sets aside, which its own
analysis did not finish on the full design. The ``prove`` task (abc pdr)
passes in 0.43 s. The ``open_gate`` task counts the start edge as closed as
well and fails at step 3, as it must. The state and bit-plane controllers
are other configurations of ``mbist`` and were not proved.

For SP1's drain test the lane's unit testbench holds MR1 back. With
``+mr1_rate=20`` MR1 takes a word from its input FIFO in one cycle of five
(in the others ``tb_lane`` forces the FIFO's ``out_valid`` towards MR1 and
MR1's ``in_ready`` to 0 together, so no word is lost), the FIFO fills, and
SP1 reaches its last column with its output register full and the FIFO not
ready. Two assertions watch it: ``sp1_done_drained`` (SP1 reports its job
done while its output register holds a word) and ``sp1_idle_drained`` (the
lane controller is idle while it does). The testbench counts SP1's job ends
and those in which the last word waited, and ``+drain_hold_min`` sets how
many such ends the run must reach. In ``tests/unit/lane/run.sh``:

- ``lane_drain`` on the 63 code-blocks of ``lane_cases.txt`` passes: 276 SP1
  job ends, 192 of them with the last word held, every beat equal to the
  reference model's.
- The same run with ``+drain_hold_min=100000`` fails, as it must, on the
  count.
- ``lane_drain_early`` builds the lane with ``drained`` stuck at 1
  (``1'b1 || out_ready`` in place of ``!out_full || out_ready``) and the same
  plusargs; ``sp1_done_drained`` fires at 12,516 ns.

``sp1_idle_drained`` did not fire in the mutant's run, since the first
assertion stops it. The lane controller's ``idle`` also needs both
bit-plane halves free, which cannot happen while SP1 still holds a word for
MR1, so no run of the mutant is known to reach that assertion; it stands as
a guard, not as a test that has been seen to fail.

The loader's ``cur_lane`` holds the lane of the code-block in flight and is
loaded from the lane choice at every start. The choice itself starts from
``last_lane``, which keeps its reset, so the mutant gives every code-block the
same lane as the RTL. Without the reset, ``cur_lane`` holds an arbitrary value
from reset to the first start (after a later reset, the lane it held before).
In ``loader.sv`` it is read by ``sdesc_free``, ``room``, ``cur_ptr`` and the
per-lane write, descriptor and closing strobes, all of which act only on a
segment word or an empty pass, and by the lane field of an order entry that is
not written at a start. ``output_unit.sv`` reads that field only with the given
bit (bit 15) set. ``tb/formal/order_lane.sby`` proves both halves:

- ``start_first`` (the loader, two lanes) proves that from reset to the first
  start the operation at the head of the loader's queue is never a segment
  word, an empty pass or the verdict of a code-block given to a lane. Reset may
  return at any time.
- ``unread`` (the order FIFO and the output unit as in ``gander_t1d``, twice)
  proves that the two copies drive the same in_ready, beat_ready, cf_valid,
  cf_data, cf_last and bad_event when one of them takes the lane field of every
  entry with the given bit clear from a free input. The beats are free inputs
  shared by both copies.

The only value of ``cur_lane`` that can leave the loader before the first
start is therefore the lane field of an entry with the given bit clear (a bad
header or bad length words ahead of the first good code-block), and the output
unit ignores it. From the first start on, the mutant's registers equal those
of the RTL. Three steps stay argued by reading: the list of readers of
``cur_lane`` above, that ``gander_t1d`` connects the order entry only to
``u_order`` and ``u_output``, and that the lanes see the same inputs in both
cases, so their beats are the same.

Both proofs use abc pdr. Each has a broken variant that must fail, and
``make formal`` requires both outcomes:

.. list-table::
   :header-rows: 1

   * - task
     - property
     - result
   * - ``start_first``
     - as above
     - PASS in 11 s
   * - ``any_end``
     - no verdict at all before the first start
     - FAIL at step 5, a bad header
   * - ``unread``
     - as above
     - PASS in 102 s
   * - ``given_lane``
     - the lane field replaced in every entry
     - FAIL at step 4

A single proof over both loaders (the RTL and a copy without the reset), the
two order FIFOs and the two output units was tried first. abc pdr had not
decided it after 25 minutes of wall time on a loaded machine, so it was split
into the two proofs above.

The last two survivors rest on reading the RTL, not on a proof:

- ``mq_decoder.sv``, ``renormalise`` stuck at 1 in the decision mux. The mux
  picks ``state_mps`` only when the MPS path is taken (``lps_path`` low) and
  A - Qe keeps bit 15 set. A is at least 0x8000 and every Qe of the table is
  below 0x8000, so A - Qe cannot wrap and, with bit 15 set, exceeds Qe.
  ``interval_small`` and ``use_lps`` are then low, and both arms of the mux
  are equal.
- ``column_window.sv``, ``width_one`` stuck at 0 in lane 1's MR0. For a
  one-column block the right tap then comes from the held register instead of
  the centre word's row 3. MR never changes significance, so both hold the same
  bits during an MR pass. The same mutant in SP or CU would show.

BIST on the final netlist
-------------------------

``scripts/sim_bist`` writes the netlist of a database (``build/route/6_final.odb``
unless another is given) and simulates it in Verilator with the PDK's SRAM
models and zero-delay cell models from the typical Liberty. Its testbench,
``scripts/bist_tb.sv``, applies the resets as :doc:`interface` (Resets)
describes, holds test_mode and scan_en at 0 and drives clk at 8.695 ns, hclk
at 20 ns and tck at 40 ns. Each macro's BIST is started once by a write to
BIST_START and once by the TAP instruction BIST_START, one macro at a time.
BUSY is then polled, and DONE and FAIL are read through the interface that
gave the start.

At the pins of each macro the testbench counts the clk cycles with BIST_EN
high, which is reported as the run length (``FIGURE bist_cycles_<macro>``), and
the BIST accesses to every address. A run passes when:

- BUSY shows exactly the started macro after the start, and clears later
- DONE is set and FAIL is clear
- every address sees the same number of accesses, and every address of a
  two-port macro is read through port B
- BIST_EN is low again at the end
- the TAP start gives the same run length as the AHB-Lite start

The run length is reported but not compared with a fixed figure. In every
run so far, the length was the access count plus five cycles, so a two-port
macro takes 23 x 256 + 5 = 5,893 cycles with the three-element port-B step.

CHECK_FAULT=stuck forces A_DOUT bit 5 of macro 7 (lane1_seg_cu) to 0, and the
check must then fail. CHECK_FAULT=stuck_b forces B_DOUT bit 5 of macro 1
(lane0_seg_mr) to 1, which only a port-B read of the complemented background
finds.

The table gives the runs of ``scripts/sim_bist`` on the final databases of
run 8 (the frozen RTL, whose port-B step is one read of the alternating
background) and run 9 (commit 9c40fc7).

.. list-table::
   :header-rows: 1

   * - database
     - run
     - exit
     - result
   * - run 9
     - clean
     - 0
     - 20 of 20 runs pass. Two-port macros 5,893 cycles, bit-plane macros
       12,805 cycles
   * - run 9
     - CHECK_FAULT=stuck_b
     - 1
     - macro 1 reports FAIL from AHB-Lite and from the TAP, the other 18
       runs pass
   * - run 8
     - clean
     - 0
     - 20 of 20 runs pass. Two-port macros 5,381 cycles (5,376 accesses, 21
       per address), bit-plane macros 12,805 cycles (12,800 accesses, 25 per
       address)
   * - run 8
     - CHECK_FAULT=stuck
     - 1
     - macro 7 reports FAIL from AHB-Lite and from the TAP, the other 18
       runs pass
   * - run 8
     - CHECK_FAULT=stuck_b
     - 0
     - no macro reports FAIL, the known miss of the old port-B step

Each run took 196 to 328 s of wall time, most of it in the Verilator build.
The simulation covers 142,254 clk cycles in 5 to 24 s.

The check has these limits:

- zero-delay cells and behavioural SRAM models, so no timing is checked
- one macro runs at a time, and the run of all ten together is left to
  ``bist_all`` of the top-level testbench on the RTL
- faults are placed only at the macros' data outputs
- the macro instance names are written into the testbench, so a renamed
  instance stops the Verilator build and fails the check
