GANDER-T1D test
===============

GANDER-T1D is tested in two ways. Every flip-flop of the clk and hclk domains
sits on one of 16 scan chains, which the tester loads and unloads through
dedicated ports on the south edge. The ten SRAM macros are tested by their own
memory BIST controllers, which the tester starts and reads through the IEEE
1149.1 TAP, and the system through AHB-Lite. The TAP itself is off the chains.

Two generated files from ``make views`` go with this note:

- build/views/gander_t1d_chains.txt lists every chain element by element, from
  scan_in to scan_out, with its clock and place.
- build/views/gander_t1d_bist.txt describes each macro's BIST, from the RTL
  parameters and the register map, with run lengths from a simulation of the
  controller.

Scan
----

.. list-table:: Test ports
   :header-rows: 1

   * - port
     - dir
     - use
   * - test_mode
     - in
     - 1 for shift and capture, 0 otherwise
   * - scan_en
     - in
     - 1 to shift, 0 to capture
   * - scan_in[15:0]
     - in
     - chain k starts at scan_in[k]
   * - scan_out[15:0]
     - out
     - chain k ends at scan_out[k]
   * - clk, hclk
     - in
     - shift clock, both from one tester source
   * - tck
     - in
     - held low in shift and capture

Each chain is made of mux-D scan flip-flops (sg13g2_sdfrbpq_1 and _2)
with scan_en on their scan enable. scan_in and scan_out pass AND gates with
scan_en, so scan_out reads 0 whenever scan_en is low. The first bit shifted in
leaves scan_out after as many shift cycles as the chain has flip-flops, and no
chain inverts.

Chains are stitched after placement, so their order and lengths change with
every layout run. Release 1.4 is a new layout of the whole block from
``rtl/``, so its chains are new and patterns must be generated again. The
table was written from the chain description that scripts/check_chains wrote
from release 1.4's final database (build/route/6_final.odb at commit c45faf9,
build/checks/chains.txt in that run), not from ``make views``, by reading each
chain's header and its first and last elements.

.. list-table:: Chains of release 1.4, scan_in[k] to scan_out[k]
   :header-rows: 1

   * - chain
     - flip-flops
     - lockup latches
     - first element (next to scan_in)
     - last element (next to scan_out)
   * - 0
     - 1,001
     - 2
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[19\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_a\[6\]$_DFF_PN0_``
   * - 1
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.g_ring\[0\].set_seg_word\[35\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_a\[7\]$_DFF_PN0_``
   * - 2
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[27\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[31\]$_DFF_PN0_``
   * - 3
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[3\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[20\]$_DFF_PN0_``
   * - 4
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.g_ring\[0\].set_seg_word\[51\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[22\]$_DFF_PN0_``
   * - 5
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[23\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[21\]$_DFF_PN0_``
   * - 6
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[43\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[3\]$_DFF_PN0_``
   * - 7
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[38\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[30\]$_DFF_PN0_``
   * - 8
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[6\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[2\]$_DFF_PN0_``
   * - 9
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[45\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_ring\[0\].u_reader.buffer_second\[38\]$_DFFE_PN0P_``
   * - 10
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[44\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[17\]$_DFF_PN0_``
   * - 11
     - 1,001
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[47\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_ring\[0\].u_reader.buffer_second\[62\]$_DFFE_PN0P_``
   * - 12
     - 1,000
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[54\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_ring\[0\].set_seg_word\[46\]$_DFFE_PN0P_``
   * - 13
     - 1,000
     - 0
     - ``g_lane\[1\].u_lane.u_sp1.u_feed.buffer\[30\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_ring\[0\].u_reader.buffer_second\[59\]$_DFFE_PN0P_``
   * - 14
     - 1,000
     - 0
     - ``g_lane\[1\].u_lane.g_ring\[0\].set_seg_word\[59\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_ring\[0\].u_reader.buffer_second\[53\]$_DFFE_PN0P_``
   * - 15
     - 1,000
     - 0
     - ``g_lane\[1\].u_lane.g_ring\[0\].u_reader.buffer_second\[46\]$_DFFE_PN0P_``
     - ``g_lane\[1\].u_lane.g_bist_seg\[0\].u_bist.bist_dout_b\[25\]$_DFF_PN0_``

The names are those of the netlist, with the brackets escaped as in the chain
description. Chains 0 to 11 hold 1,001 flip-flops and chains 12 to 15 hold
1,000, so the chains hold 16,012 flip-flops (release 1.3: 15,866) and the
lengths spread by 0.10% (release 1.3: 0.20%). The longest hop is 233.9 um, in
chain 5, which meets the 250 um limit of the plan's Test section (release 1.3:
247.0 um). The chain description gives each chain's longest hop but not the
two elements it joins.

Lockup latches
~~~~~~~~~~~~~~

The 101 hclk flip-flops (release 1.3: 93) form one block inside chain 0,
elements 529 to 629, between two lockup latches (sg13g2_dllrq_1, transparent
while its clock is low). Each latch is clocked by the domain of the flip-flop
before it, so the bit it passes on is held through the next rising edge. No
other chain changes clock domain.

.. list-table:: Lockup latches of release 1.4
   :header-rows: 1

   * - latch
     - chain element
     - from
     - to
   * - ``scan_lockup_0_1``
     - 528
     - clk
     - hclk
   * - ``scan_lockup_0_2``
     - 630
     - hclk
     - clk

Element numbers count the latches with the flip-flops, from scan_in, so chain 0
has 1,003 elements.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

- The 107 flip-flops of the TAP, on tck. The TAP is the access path to the
  BIST and must keep its state while the chains shift, so tck is held low in
  shift and capture. The TAP is tested through its own instructions in jtag
  mode (IDCODE, BYPASS, BIST_START and BIST_STATUS).
- The SRAM macros. Their outputs are registered in their wrappers, and those
  registers are on the chains. The macros are tested by BIST.
- The 94 spare flip-flops (spare_NNN_flop, sg13g2_sdfrbpq_1), one in each
  island of spare cells (:doc:`plan`, Spare cells). Their D, SCD, SCE, CLK and
  RESET_B are tied low, so they hold 0 and never shift. Like the other 1,410
  spare gates and ties, they have constant inputs and open outputs and carry
  no fault that a pattern can detect. In release 1.4 every spare_* instance is
  unused, so a fault list can leave them all out. The views list them in
  gander_t1d_spares.txt.

STATUS.ERR is an ordinary hclk flip-flop from the RTL in release 1.4
(``u_ahb.status_err$_DFF_PN0_``, element 593 of chain 0, inside the hclk
block). Release 1.3's metal-only change had built it from spare_091_flop and
35 spare gates, and those cells are unused again, with tied inputs and open
outputs.

A later metal-only fix that uses a spare flip-flop threads it into a chain
between two flip-flops of its own clock domain, by rewiring SCD and the next
element's scan input, and ties its SCE to scan_en. The nearest chain at one hop
is not enough: where the nearest segment belongs to another domain, the hop
would need a lockup latch, and the spares hold none. That chain is then one
flop longer (1,001 or 1,002, still within 1%), and the fix's release comes
with a new gander_t1d_chains.txt, from which the patterns must be generated
again.

Shift
~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - shift
     - capture
   * - test_mode
     - 1
     - 1
   * - scan_en
     - 1
     - 0
   * - clk, hclk
     - one 25 MHz tester clock (40 ns), in phase
     - functional periods, 8.695 ns and 20 ns
   * - tck
     - 0
     - 0
   * - rst_n, hresetn, trst_n
     - 1
     - 1, or pulsed by the tester as resets
   * - scan_in, other inputs
     - driven and strobed at 40% of the period (16 ns)
     - held

In shift every clock gate is forced open by scan_en, so every flip-flop sees
the shift clock. Shift timing is checked in the shift mode of sign-off, with
the lockup latches covering the clk to hclk hops.

Capture
~~~~~~~

1. With test_mode at 1 and scan_en at 1, shift the load in for as many cycles
   as the longest chain in the chain description has flip-flops. Shorter
   chains take leading filler bits.
2. Stop clk and hclk low, set scan_en to 0 and let it settle. scan_en is a
   constant in every timing mode, so its change is not timed and must happen
   with the clocks stopped.
3. Apply the capture pulses at the functional periods. In test_mode the reset
   synchronizer passes rst_n straight through, so rst_n, hresetn and trst_n
   act as direct resets under the tester's control.
4. Stop the clocks, set scan_en to 1, and shift the response out while the
   next load shifts in.

clk and hclk are asynchronous in capture timing, and paths between them are
bounded only by one clk period. A capture that pulses both clocks must
therefore mask the flip-flops that receive a crossing, or pulse one domain per
capture.

Memory BIST
-----------

Each macro has its own controller, driving the macro's BIST inputs, with its
own start, done and fail bits. Macro m is in lane m/5, and within the lane
m mod 5 selects seg_sp, seg_mr, seg_cu, state or bitplane. The instance paths
are those of the netlist.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - master
     - words x bits
     - test
   * - 0, 5
     - ``g_lane[0|1].u_lane.u_seg_sp.u_mem``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 x 32
     - March C- twice, port B
   * - 1, 6
     - ``g_lane[0|1].u_lane.u_seg_mr.u_mem``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 x 32
     - March C- twice, port B
   * - 2, 7
     - ``g_lane[0|1].u_lane.u_seg_cu.u_mem``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 x 32
     - March C- twice, port B
   * - 3, 8
     - ``g_lane[0|1].u_lane.u_state.u_mem``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 256 x 16
     - March C- twice, port B
   * - 4, 9
     - ``g_lane[0|1].u_lane.u_bitplane.u_mem``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - March C- twice, mask test

Algorithm
~~~~~~~~~

A run does one operation per clk cycle, with reads compared after the
wrapper's output register. Data and mask of the BIST port are driven from one
net for the even bits and one for the odd bits. "0" is the background and "1"
its complement.

.. list-table::
   :header-rows: 1

   * - phase
     - macros
     - background ("0")
     - elements
   * - solid
     - all
     - all bits 0
     - up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0)
   * - alternating
     - all
     - even bits 0, odd bits 1 (0xAAAA...)
     - up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0)
   * - mask
     - bit-plane
     - all bits 0
     - up(w0); up(w1 with only the even mask bits, r 0x5555...);
       up(w1 with only the odd mask bits, r1)
   * - port B
     - two-port
     - 0xAAAA..., as the alternating phase left it
     - up(rB0); up(w1); up(rB1)

In the port B phase the reads go through port B's BIST inputs and the write
through port A's, so that every bit of port B is read as 0 and as 1. A mask bit
stuck on or off makes a mask test read wrong. A run overwrites the whole
macro, and the lane's rings and state link restart empty after it.

.. list-table:: Run length with the lane idle, from gander_t1d_bist.txt
   :header-rows: 1

   * - macros
     - operations
     - clk cycles of BUSY
     - us at 115 MHz
   * - 256-word, two-port (0 to 3, 5 to 8)
     - 23 x 256 = 5,888
     - 5,897
     - 51.27
   * - 512-word, single-port (4, 9)
     - 25 x 512 = 12,800
     - 12,809
     - 111.37

BUSY is high for the operations and nine cycles of entry, exit and the wait
for the lane. A start takes the macro's lane out of the loader's rotation, and
the run begins only when the lane has no code-block in decoding or readout, so
on a busy lane BUSY lasts longer by that wait. All ten controllers can run at
once.

Start and status over AHB-Lite
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - bit m
   * - 0x020
     - BIST_START
     - WO
     - 1 starts macro m
   * - 0x024
     - BIST_DONE
     - RO
     - the last run of macro m has ended
   * - 0x028
     - BIST_FAIL
     - RO
     - the last run of macro m found a miscompare
   * - 0x02C
     - BIST_BUSY
     - RO
     - a run of macro m is pending or running
   * - 0x008
     - STATUS
     - RO, W1C
     - bit 1 BIST_DONE, set when any macro's run ends; bit 8 CORE_RESET
   * - 0x004
     - IRQ_EN
     - RW
     - bit 1 raises irq on STATUS.BIST_DONE

Registers 0x020 to 0x02C live in the clk domain. Each access waits four to
six hclk cycles with hreadyout low, or up to seven when its address phase is
the last cycle of another clk-domain access, and ends with ERROR if the clk
domain is in reset. A start sets BUSY and clears DONE and FAIL of that macro. The end
sets DONE, sets FAIL on a miscompare and clears BUSY. To test every macro:

1. Write 0x000003FF to 0x020.
2. Poll 0x02C until it reads 0, or enable irq with 0x2 in 0x004 and wait
   for STATUS.BIST_DONE. STATUS.BIST_DONE is set at the first run to end, so
   BIST_BUSY still decides when all have ended.
3. Read 0x024, which must be 0x000003FF, and 0x028, where each set bit is a
   failing macro.
4. Write 0x2 to 0x008 to clear STATUS.BIST_DONE.

Start and status over the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0b0001, after reset
     - 32 bits, 0x0A7D1001
   * - BIST_START
     - 0b1000
     - 10 bits, bit m starts macro m at Update-DR; Capture-DR loads 0
   * - BIST_STATUS
     - 0b1001
     - 32 bits, see below
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

.. list-table:: BIST_STATUS, loaded at Capture-DR
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - DONE of macros 9 to 0
   * - 19:10
     - FAIL of macros 9 to 0
   * - 29:20
     - BUSY of macros 9 to 0
   * - 30
     - CORE_RESET, 1 while the clk domain is in reset
   * - 31
     - REFUSED, a start was lost to rst_n

Data and instructions shift in and out least significant bit first. tdi and
tms are sampled on the rising edge of tck, and tdo changes on the falling
edge, so the bit seen at the rising edge of shift step i is bit i of the
register. The status is a snapshot that the clk domain sends to the TAP
continuously, a few tck cycles old when captured.

The sequence below starts macros 5 and 6 from Run-Test/Idle, with one tms
value per rising edge of tck.

.. list-table::
   :header-rows: 1

   * - edges
     - tms
     - tdi
     - state reached
   * - 1, 2
     - 1, 1
     - x
     - Select-DR-Scan, Select-IR-Scan
   * - 3, 4
     - 0, 0
     - x
     - Capture-IR, Shift-IR
   * - 5 to 8
     - 0, 0, 0, 1
     - 0, 0, 0, 1 (0b1000); tdo gives 1, 0, 0, 0
     - Shift-IR, then Exit1-IR
   * - 9, 10
     - 1, 0
     - x
     - Update-IR, Run-Test/Idle; BIST_START is the instruction
   * - 11 to 13
     - 1, 0, 0
     - x
     - Select-DR-Scan, Capture-DR, Shift-DR
   * - 14 to 23
     - 0 (nine times), then 1
     - 0, 0, 0, 0, 0, 1, 1, 0, 0, 0 (0x060)
     - Shift-DR, then Exit1-DR
   * - 24, 25
     - 1, 0
     - x
     - Update-DR, where the starts are sent; Run-Test/Idle

Reading the status is the same with code 0b1001 (tdi 1, 0, 0, 1) and a 32-bit
data scan. After reset and with no other run, it reads 0x06000000 while
macros 5 and 6 run, and 0x00000060 once both have passed.

Both at once
~~~~~~~~~~~~

A start that reaches a macro while its run is pending or running is merged
with it. When AHB-Lite and the TAP start the same macro together, or one of
them starts it twice, there is one run and both see its DONE and FAIL. A start
after the end begins a new run. A TAP start that the clk domain cannot take
because rst_n is asserted is lost and sets REFUSED. trst_n clears REFUSED,
and every BIST_START update, all zeros included, sets it while the clk domain
is in reset and clears it otherwise. An AHB-Lite start in that case ends with ERROR and
has no effect.

Results on the final netlist
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
     - run
   * - scripts/sim_scan_shift, shift through all 16 chains
     - release 1.4 final netlist
     - 32,052 bits in 3,003 shift cycles, none wrong
     - release 1.4
   * - scripts/check_chains, chains read back from the database
     - release 1.4 final database
     - 16 chains of 1,000 and 1,001, 2 lockup latches, no flip-flop left out
       and no spare on a chain, longest hop 233.9 um
     - release 1.4
   * - scripts/sim_bist, BIST of every macro from AHB-Lite and the TAP
     - release 1.4 final netlist
     - 20 of 20 runs pass, with 5,893 cycles on the two-port macros and
       12,805 on the bit-plane macros
     - release 1.4
   * - scripts/sim_bist with CHECK_FAULT=stuck_b (B_DOUT[5] of macro 1 stuck
       at 1)
     - run 9 final netlist
     - FAIL set for macro 1 from AHB-Lite and the TAP, the other macros pass
     - 9
   * - scripts/write_bist_description, controller alone against a
       behavioural memory
     - RTL (rtl/mbist.sv)
     - run lengths above, and stuck-at cells, stuck port B outputs and an
       ignored write mask all set FAIL
     - RTL of commit 9c40fc7, which runs 9 to 17 and
       releases 1.0 to 1.2 took

Sign-off of run 10 missed hold in shift mode by 0.011 ns at the fast corner on
seven paths from scan_in through the scan port buffers to the first flip-flop
of their chain, because only the tree stage repaired hold with the shift
constraints. The route stage now repairs hold with them as well. The timing
reports of release 1.2's sign-off show shift-mode hold met in every corner, with
0.041 ns at the fast corner on lane 0's bitplane_write_mask[36] into its
bit-plane SRAM, the same path and figure as in func mode. Release 1.1's worst
shift-mode hold was 0.031 ns, on scan_in[11] to the first flip-flop of chain 11. The stuck port B case
was not simulated again after run 9.

The BIST simulation of the final netlist counts the cycles with BIST_EN high at
the macro, the operations and five more, which is four fewer than the BUSY
cycles in the run-length table.
