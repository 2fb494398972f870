GANDER-T1D specification
========================

GANDER-T1D is the tier-1 (EBCOT) code-block decoder of the medical image
decoder chip. It takes JPEG 2000 code-blocks from the tier-2 parser on a 32-bit
valid/ready stream, decodes each one in one of two lanes, and sends
sign-magnitude coefficients to the dequantizer on a 64-bit valid/ready stream.
An AHB-Lite slave on the fabric clock carries configuration and status, and an
IEEE 1149.1 TAP gives the tester access to memory BIST. The block is one flat
level, ``gander_t1d``, in IHP SG13G2 at 115 MHz with ten SRAM macros.

What is seen at the ports and registers is specified in
:doc:`interface`. This document covers the decoding method, the units, the
memories, clocking and reset, test, floorplan, spare cells and budgets. The review table is
in :doc:`design_review`.

Decoding method
---------------

The encoder of the imaging system sets three code-block style options: reset
of the context states at every pass (RESET), termination of every pass
(TERMALL) and stripe-causal context formation (VCAUSAL). Every pass is then an
MQ codeword of its own that starts from the initial context states, and no
context looks at the stripe below. That is what lets the significance
propagation (SP), magnitude refinement (MR) and cleanup (CU) passes of one
code-block run at the same time, each a short distance behind the pass before
it.

A code-block is 1 to 32 samples wide and high. It is coded in stripes of four
rows, so it has at most 8 stripes and 256 stripe columns. The first coded
plane P is 0 to 14, and the passes come in the order CU(P), SP(P-1),
MR(P-1), CU(P-1) and so on down to CU(0), possibly truncated after any pass.
A code-block with N passes therefore covers the planes P down to
P - ceil((N-1)/3), and N is at most 3P + 1. N may be zero.

The contexts are those of the JPEG 2000 standard (ISO/IEC 15444-1, Annex D):
nine zero-coding contexts chosen by the subband orientation, five sign
contexts with their XOR bit, three refinement contexts, the run-length context
and the uniform context. The MQ decoder is that of Annex C, with its 47-state
probability table. Stripe-causal formation treats every sample of the stripe
below as insignificant. The reference model in ``model/`` is the executable
form of these rules, and the RTL and the testbench are held to it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - job
   * - loader
     - 1
     - parses and checks headers, picks a lane, writes each segment into that
       lane's ring for its pass type, pushes the verdict to the order FIFO
   * - order FIFO
     - 1
     - holds the lane, verdict and size of each code-block in arrival order
   * - lane
     - 2
     - decodes code-blocks with two engine sets and holds their coefficients
   * - engine set
     - 2 per lane
     - one SP, one MR and one CU engine; set 0 takes the even planes and set 1
       the odd ones
   * - SP, MR, CU engine
     - 6 per lane
     - context formation, its own MQ decoder and its own context states
   * - handoff FIFO
     - 5 per lane
     - carries column words from one engine to the next
   * - state link
     - 1 per lane
     - carries column words from CU1 to SP0 through the state SRAM
   * - segment reader
     - 3 per lane
     - streams one ring to the two engines of its pass type
   * - lane controller
     - 1 per lane
     - turns each code-block into plane jobs for the six engines
   * - bit-plane writer
     - 1 per lane
     - merges the writes of CU0 and CU1 into the bit-plane SRAM
   * - readout
     - 1 per lane
     - reads finished code-blocks from the bit-plane SRAM
   * - memory BIST
     - 1 per macro
     - March C- and the background and mask tests through the BIST port
   * - output unit
     - 1
     - sends beats in code-block arrival order, and zeros for a bad block
   * - AHB-Lite slave and registers
     - 1
     - configuration, status, interrupt, BIST control
   * - TAP
     - 1
     - IDCODE, BYPASS, BIST control and status

LANES is the sizing parameter of the top, 2 by default. Each lane carries two
engine sets because one engine per pass type cannot reach the throughput
target (see Throughput).

Column words and the engine ring
--------------------------------

The six engines of a lane form a ring in pass order: SP0, MR0, CU0, SP1,
MR1, CU1 and back to SP0, since CU(p) feeds SP(p-1), which belongs to the
other set. Each link carries one column word per stripe column, in column
order (stripe 0 columns 0 to W-1, then stripe 1, and so on). A column word is
20 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning for row r of the stripe column (r = 0 to 3)
   * - 4r
     - significant
     - the sample is significant
   * - 4r+1
     - sign
     - its sign, 1 for negative
   * - 4r+2
     - refined
     - it has had a refinement symbol
   * - 4r+3
     - visited
     - it was coded by SP in this plane
   * - 16+r
     - magnitude bit
     - its magnitude bit in the current plane

SP sets the magnitude bit of a sample that becomes significant, MR sets it to
the refinement symbol, and CU sets it for a sample that becomes significant.
CU clears the visited bits and the magnitude bits on output. Five links are
handoff FIFOs of 20-bit words. The sixth, from CU1 to SP0, is the state
SRAM: CU1 writes the 16-bit state of column i at address i, and SP0 reads
address i. The magnitude bits are not needed there, since CU1 has already
issued its bit-plane write.

Each engine holds a window of three column words of its current stripe (the
columns to the left and right of the column being coded) and a line buffer of
32 entries with the significance and sign of row 3 of the stripe above, taken
from its own output. An engine codes a column once it holds that column and,
if the stripe has one, the column to its right. The window fill comes from the
upstream link in order, so the upstream position is the interlock: a FIFO word
exists only once the upstream engine has finished that column. The state link
counts columns that CU1 has written and SP0 has not read, and presents the
SRAM to SP0 as a FIFO. CU1's writes for plane p and SP0's reads for plane p-1
pair off in order, one write job with one read job, so the count compares
positions within one (code-block, plane) pair and never mixes code-blocks. A
state word written by one engine is usable by the next within five cycles
(FIFO: two cycles; state link: four cycles from the write to the captured read
data). Every FIFO and each SRAM port has exactly one writer and one reader.

Within one code-block, CU(p) at column i needs CU(p+1) at column i+1 or later
through the three links between them, so CU1 can overwrite a word only after
SP0 has read it. Across code-blocks this does not hold. The first plane of a
code-block reads no input, so with P odd CU1 can run ahead while SP0 still
reads the last plane of the code-block before. The state link therefore holds
CU1 back while the SRAM holds 256 unread words, and an assertion checks that it
never holds more. This cannot deadlock, because what SP0 still has to do then
feeds only MR0 and CU0 of the last plane, whose output is dropped.

Plane jobs
----------

The lane controller turns each code-block into one job for each engine and
each plane that the code-block covers on that engine's set. A job holds the
width, height, orientation, plane, the half of the bit-plane SRAM, and a
mode:

.. list-table::
   :header-rows: 1

   * - mode
     - used for
     - the engine
   * - decode
     - a coded pass
     - decodes its segment and updates the column words
   * - zero
     - SP of the first plane P
     - sends W x ceil(H/4) zero words, reads no input and no segment
   * - forward
     - MR of the first plane, a pass that truncation removed from the last
       plane, and CU(P) when N = 0
     - passes the column words through, reads no segment

A job also has a drop flag, set on every engine of the last plane whose output
has no reader. CU of the last plane always runs (in decode or forward mode),
so the bit-plane writes of that plane are always issued, and truncation after
an SP or MR pass keeps the coefficients that pass decoded. CU drops its output
words on the last plane, and nothing else is dropped, so no stale word is left
in a link. A code-block with no pass runs CU(P) in forward mode on zero words,
which issues the first-plane writes of zero.

Engines take jobs in order, and a lane may hold jobs of two code-blocks at
once: the engines of the next code-block start as soon as they have finished
their part of the last one, since every link carries words in order.

Engines
-------

An engine runs its pass over the column words as the standard describes,
with the MQ decoder deciding one symbol per cycle, renormalization and byte
input included. SP codes each insignificant sample with a significant
neighbour (zero coding, then a sign symbol for a sample that becomes
significant) and sets visited on each one it codes. MR codes each sample that
is significant and not visited. CU codes each sample that is neither
significant nor visited, using run-length mode for a full four-row column whose
samples are all insignificant, not visited and without a significant neighbour.
The neighbours of row 0 in the stripe above come from the line buffer, those to
the left from the window after this pass's updates, and those to the right from
the window before them. Samples outside the code-block, and every sample of the
stripe below, count as insignificant.

The decoder keeps the context states (index, Qe and the MPS) in registers
reset to the initial states of the standard at each job. Qe and its
renormalization shift are kept beside each state index, so the symbol loop
needs no table read after the decision. Both possible next contexts are
prepared before the decision is known, and the decision picks one. Renormalization
shifts up to 15 bits in one cycle and takes in up to two bytes, from a byte
queue filled by the segment reader. After the segment's last word the reader
sends 0xFFFFFFFF, which the decoder reads as a marker, as the standard
requires at the end of a codeword. A column with nothing to code costs one
cycle, and the engines never idle between two symbols of consecutive columns
when the window holds the next column.

Segment rings and readers
-------------------------

Each lane has a ring of 256 32-bit words per pass type, in a two-port SRAM.
The loader writes port A, and the segment reader reads port B. Segments of one
type lie in the ring in stream order, each starting where the last ended. A
segment is at most 80 words, so three always fit. The reader serves the
engines of both sets, each through a two-word buffer, one read per cycle.

Descriptors wait in one queue per type, in stream order, as a set bit and a
length. With two lanes the queue holds 15, the CU segments of a code-block with
P = 14 and 43 passes, so a lane always has room for the largest code-block once
its earlier ones are freed. With three lanes it holds 30, so that a lane can
load its next such code-block while it decodes the current one. Three lanes
share the loader's one word per cycle, and a lane that has to free its last
code-block's segments before it takes the next one then sits idle while that
one loads. The queue is sized by lane count because the two-lane block meets
its rate with 15 (:doc:`verification`, Loader rate and reset crossings). At 30
the two-lane block synthesized to 64,000 um2 more cells (720 flip-flops and
their read multiplexers), more than one point of utilization over the 53%
target on the outline fixed at RTL freeze. Each start is the previous start
plus its length, so the reader adds it back as it moves a descriptor on to its
set's register, which holds the segment being read. Leaving the start out of
the queue halves its flip-flops. Reads never pass the loader's written pointer,
which is a 9-bit position with a wrap bit. Past its declared length a segment
reads as 0xFFFFFFFF without an SRAM access.

A segment's words are freed when its engine ends the pass. Within a
code-block, passes of one type end in ring order, since SP(p-1) is always
behind SP(p). The first CU pass of a code-block can end before the last CU pass
of the code-block before it, so the reader holds each set's free until it is
the oldest and reports frees in ring order. The loader then counts the
segment's length back into its free count for that ring. Each word
is freed only after its read data was captured, and a word is written only
into free space, so the two ports never meet on one address in one cycle. An
assertion in the ring wrapper checks that.

Deadlock freedom follows from the write order. The loader blocks only when a
ring holds at least three segments of one type, for planes p, p-1 and p-2. The
six passes in flight then all come before SP(p-2) or its equal in the stream,
so all their segments are written and each of them can finish. A code-block
that waits for room before it starts holds no lane, and every code-block
already given to a lane is written in full, so the lanes drain and room comes.

Bit-plane SRAM
--------------

Each lane has one single-port 512 x 64 SRAM, in two halves of 256 words, one
for each of two code-blocks. Word s*32 + c of a half holds the stripe column
at stripe s and column c: coefficient row r in bits 16r+15 to 16r, with the
sign in bit 15 and the magnitude in bits 14 to 0. For plane P, CU writes the
whole word of every column, zero bits included. For a later plane p, it writes
only columns with a magnitude bit set, with the bit mask selecting bit p of
those rows and their sign bits.

The bit-plane writer takes the writes of CU0 and CU1 through two queues of four
entries, round robin, and builds data and mask. Readout uses the port only in a
cycle with no write. Since CU0 and CU1 each write at most one word per column,
the writes use at most two cycles in three on a busy lane, and readout of a
32 x 32 code-block finishes within 768 cycles of its start. Readout can wait
behind a run of writes for at most 256 cycles.

The lane controller starts a code-block only when one half is free, and a
half is free once its readout has ended. A lane therefore decodes into one
half while the other is read out.

Loader and lane choice
----------------------

The loader reads the header and the length words, checks them, and only then
picks a lane. A code-block goes to the next lane in turn, after the one that
took the last code-block, that has room for all of it:

- a free block register;
- in each of its three rings, the sum of the declared segment lengths of that
  type;
- in each of its three descriptor queues, the segments of that type.

The loader counts each lane's free descriptors per type, from 15 or 30 as the
queue holds, and adds one back with every free. If no lane has room, the
code-block waits until one has, so a busy lane never holds up the stream while
the other drains. Only a code-block that declares more than 256 words of one
type can never have ring room. It goes to the lane with the most free ring
words in total among those with a free block register and descriptor room,
lower index first on a tie, and the loader waits for ring words segment by
segment. A lane with a BIST run pending or running, or with a macro whose last
run failed, is out of the rotation and is skipped. The loader registers the
lanes' rotation flags, because they come from the far side of the block, so it
sees a lane leave the rotation one cycle late.

A code-block is bad if any of these holds:

- RESET, TERMALL or VCAUSAL is clear, or BYPASS or SEGSYM is set;
- the width or height is outside 1 to 32;
- the first plane is above 14;
- the pass count is above 3P + 1;
- a segment is longer than 80 words;
- cb_last comes before or after the word that the lengths declare last.

The first five are found in the header and length words. Such a code-block goes
to no lane: the loader takes its words up to cb_last and drops them. Its
engines never start, so a corrupt length cannot fill a ring. The last is found
at cb_last, after the code-block was given to a lane. If cb_last comes early,
the loader writes 0xFFFFFFFF for every declared word still missing, so the
engines finish. If it comes late, the loader drops the extra words. The verdict
and the declared size go to the order FIFO when cb_last is taken, and for an
early cb_last after the padding. The output unit waits for each verdict and
sends an all-zero code-block for a bad one.

Output unit
-----------

The output unit takes the order FIFO in arrival order. For a good code-block it
sends the lane's readout beats as they come. For a bad one decoded by a lane,
it reads the lane's half out as usual and sends zeros in its place. For a bad
one that went to no lane, it sends zeros of the declared size. Beat counts are
given in :doc:`interface`.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance (per lane)
     - macro
     - size um
     - port A
     - port B
   * - u_seg_sp, u_seg_mr, u_seg_cu
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - loader writes the ring
     - segment reader reads
   * - u_state
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 420.0 x 137.0
     - CU1 writes column state
     - SP0 reads column state
   * - u_bitplane
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - bit-plane writer and readout
     - none

Every macro sits behind a wrapper module, and every macro output is registered
in the wrapper before any logic, the BIST compare included. Read-only ports tie
DIN and BM, and write-only ports tie REN low. The state SRAM ties BM on, since
every write is a whole word. A_DLY and B_DLY are tied to 1, as the macro
datasheet requires.

The BIST port of each macro is driven by its own controller. Data and mask
busses of a BIST port are driven from two nets each, one for the even bits and
one for the odd bits, so that a bridge between neighbouring bits is found and
few SRAM inputs toggle.

Memory BIST
-----------

Each macro has a controller with its own start, done and fail bits. A run has
three phases through port A's BIST inputs, with reads taken after the output
register:

1. March C- with a solid background: up w0; up r0 w1; up r1 w0; down r0 w1;
   down r1 w0; down r0.
2. March C- again with the alternating background (even bits 0, odd bits 1 for
   "0").
3. Bit-plane SRAM only, the mask test: write 0 everywhere with all mask bits
   on; write ones with only the even mask bits on and read back 0x5555...;
   write ones with only the odd mask bits on and read back all ones. Each mask
   bit stuck on or off then reads wrong.

For the two-port macros a fourth step tests port B's read path. Port B reads
every word, which holds the alternating background, port A writes the
complement everywhere, and port B reads every word again. Each bit of port B
is then read as 0 and as 1. A run does one operation per cycle and takes
12,808 cycles for the 512-word macro and 5,896 for a 256-word one.

A start takes the macro's lane out of the loader's rotation. The controller
waits until the lane has no code-block in decoding or readout, then raises
BIST_EN. Because the loader can still start a code-block on the lane in the
cycle after the start, the controller also waits until the lane has been out
of the rotation for a cycle, when such a code-block shows in loader_active.
The wrapper holds both functional and BIST ports idle for one cycle on each
side of a BIST_EN change, as the datasheet requires. After the run the
lane's rings and state link restart empty and the lane returns to the rotation
once none of its macros has a run pending or a FAIL set, so a lane whose run
found a fault stays out until a new run of that macro passes, or rst_n. All ten controllers can run at once.
A start that comes while that macro's run is pending or running is merged with
it, so AHB-Lite and the TAP asking together give one run, seen by both.

Throughput
----------

Each MQ decoder decides at most one symbol per cycle, so a lane is held to the
share of its busiest engine. With two engine sets, two passes of one type run
at once on alternate planes. The reference model counts cycles for the loader,
both lanes and the output unit, with the rules above, on a lossless workload
that mixes subbands of several decomposition levels. The target is 2 symbols
per cycle per lane, measured from the first accepted word to the last beat.

.. include:: model_figures.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - clk
     - 8.695 ns (115 MHz)
     - chip spine, southwest corner
     - loader, lanes, output unit, BIST
   * - hclk
     - 20 ns (50 MHz)
     - fabric
     - AHB-Lite slave and registers
   * - tck
     - 40 ns (25 MHz)
     - tester
     - TAP

The three clocks are asynchronous to each other. Every crossing goes through a
synchronizer wrapper (two flip-flops) or is held data qualified by a
synchronized request or acknowledge. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps.

rst_n is asserted asynchronously and released through a reset synchronizer in
the clk domain. hresetn and trst_n reset the AHB-Lite slave and the TAP
directly, so that neither loses the first access after release. The fabric
releases hresetn synchronously to hclk, and the tester holds tms high while it
releases trst_n. The release of hresetn is timed as recovery against hclk, and
trst_n is released with the TAP in Test-Logic-Reset and tms high, so it
changes nothing at the next edge.

What each reset alone does is given in :doc:`interface`. In short, rst_n
clears all decoding and BIST state and makes the hclk side answer ERROR to
accesses that need the clk domain. hresetn and trst_n reset only their own
port's logic and never stop decoding or a BIST run.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
     - what is timed
   * - func
     - 0
     - 0
     - clk, hclk, tck as above
     - decoding, AHB-Lite, TAP
   * - shift
     - 1
     - 1
     - clk and hclk at 40 ns from the tester, in phase
     - scan chains and lockup latches
   * - capture
     - 1
     - 0
     - functional periods
     - at-speed capture, resets taken from the pins
   * - mbist
     - 0
     - 0
     - functional periods
     - BIST controllers on the macros' BIST ports at 115 MHz
   * - jtag
     - 0
     - 0
     - functional periods
     - TAP access to BIST control and status

Test
----

Every clk and hclk flip-flop is on a scan chain. The TAP's own registers are
not, and are tested in jtag mode. Nor are the spare flip-flops, whose clock is
tied off (see Spare cells). There are 16 chains, stitched by placement,
equal in length within 1%, with no hop over 250 um between consecutive
elements, scan ports included. A lockup latch (sg13g2_dllrq_1) sits at each
change of clock domain in a chain. Clock gates are sg13g2_slgcp_1 behind a
wrapper, with scan_en on the test enable. In test_mode the reset synchronizer
passes rst_n straight through. The RTL declares scan_in, scan_out, scan_en and
test_mode, with scan_out tied low, and scan insertion swaps flip-flops and
stitches chains after placement. Equivalence holds scan_en and test_mode at 0,
and clock gates are proved as enables, as "Logic equivalence checking in
signoff" (section Setup that decides the result) sets out for scan and clock
gating, so the scanned netlist stays provable against the RTL.

Floorplan
---------

The block is a rectangle of 1.5 to 1, long east-west, at 53% utilization,
where utilization counts the placed cells, taps and macros over the core, as
sign-off does. The macros cover 0.993 mm2:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - area um2
   * - RM_IHPSG13_2P_256x32_c2_bm_bist (702.8 x 137.0)
     - 6
     - 577,700
   * - RM_IHPSG13_2P_256x16_c2_bm_bist (420.0 x 137.0)
     - 2
     - 115,080
   * - RM_IHPSG13_1P_512x64_c2_bm_bist (784.5 x 191.3)
     - 2
     - 300,150

Scan, the clock tree and repair add about 30% to the synthesized cell area. The
first estimate was about 1.15 mm2 of placed cells. The outline was fixed at RTL
freeze from the first full pass instead, which placed 2.100 mm2 of cells beside
the 0.993 mm2 of macros. At 53% that asks for a core of 5.836 mm2. With 1.5 to
1 and whole rows (3.78 um) and sites (0.48 um), the core is 2958.72 x 1969.38
um (521 rows, aspect 1.502), and the 60 um ring margin gives a die of
3078.72 x 2090.34 um (6.436 mm2, aspect 1.473).

The spare cells (see Spare cells) take 0.019 mm2 more. Run 17 ended
with 2.108 mm2 of cells, so with the spares and the macros the block holds
3.120 mm2, which at 53% asks for a core of 5.888 mm2. One row and 46
sites more give a core of 2980.80 x 1973.16 um (522 rows, 5.882 mm2, aspect
1.511) at 53.05%, and a die of 3100.80 x 2094.12 um (6.493 mm2, aspect
1.481), inside the locked 6.38 to 6.51 mm2 and 1.47 to 1.53. Widening more
than heightening moves the die aspect away from its lower limit, and the core
aspect stays within 1% of 1.5.

Lane 0 takes the north half and lane 1 the south half:

.. list-table::
   :header-rows: 1

   * - row, north to south
     - macros, west to east
     - pins face
   * - north edge
     - seg_sp0, seg_mr0, seg_cu0; AHB-Lite logic in the northeast corner
     - south, into band 0
   * - band 0
     - lane 0 engines, FIFOs and BIST
     -
   * - center row 0
     - loader logic; state0, bitplane0; output logic
     - north, into band 0
   * - center row 1
     - loader logic; state1, bitplane1; output logic
     - south, into band 1
   * - band 1
     - lane 1 engines, FIFOs and BIST
     -
   * - south edge
     - clock entry, TAP and test logic in the southwest corner; seg_sp1,
       seg_mr1, seg_cu1
     - north, into band 1

Lane 1's macros are flipped to face north but keep the table's x order. The
two center rows stand 3.0 um apart. Back to back, the wells and Metal2 of the
two rows came closer than NW.b1 (1.8 um) and M2.b allow, which a flat run of
the kit's DRC deck with the macros' layouts showed along the seam. The
north row is 3 x 702.8 = 2108 um wide, which leaves 350 um for the AHB-Lite
logic. The center rows hold only the state and bit-plane SRAMs, 1205 um wide
with their halo, so logic columns of about 610 um remain at both ends. The
loader fills the west column beside the code-block pins and the output unit the
east column beside the coefficient pins. These columns join the two bands,
and scan chains and band-to-band wires cross there through placed cells.
Macro rows take 2 x 137.0 + 2 x 191.3 = 657 um of height and their 30 um halos
on pin edges another 120 um, which leaves two bands of about 430 um. Each
engine sits between its segment ring and its lane's state and bit-plane SRAMs.

Clock tree
----------

The clock enters at the southwest corner. A trunk of placed buffers on Metal5
and TopMetal1, at double width and spacing, runs through band 1 to a tap at
its middle and crosses the center rows on TopMetal1 to a tap at the middle of
band 0. The tree is built below the taps. Insertion delay is at most 3.0 ns and
register skew at most 0.6 ns per domain at the slow corner. The SRAM clock pins
are 0.35 ns (within 0.1 ns) ahead of the register mean. This useful skew
halves the hold delay that the SRAM inputs need, and it is reported on its own,
outside the register skew.

On the routed database, the ECO stage gives a register that launches a failing
path its clock from ahead of its leaf buffer, where its own inputs have the
room, and a capturing register with room at its output a clock one
sg13g2_buf_4 later. The hold repair that follows covers the paths out of an
earlier register. The tree stage lengthens gated branches that lag the free
registers but not those that lead them, and the BIST gates' small branches
lead by up to 0.5 ns. With the later capture clocks that took clk's register
skew past 0.6 ns, so the ECO stage also puts sg13g2_buf_8 buffers in series at
the output of every clock gate whose earliest register leads the register mean
by more than 0.25 ns. The stage runs three rounds, each on the wires that the
one before left.

hclk and tck enter near their own logic and need short trees, about 0.6 ns.
In shift mode the tester runs every clock in phase, and the paths between the
domains then carry hold checks against clk's 2.5 ns tree. Delay cells at the
hclk and tck pins bring their register means to clk's, so all three domains
reach their registers together. The chip sees the same insertion on all three
clocks, which it must balance against its other sinks of hclk and tck. Every
clock net keeps Liberty's fanout limit of 8: a root or tap that drives more is
split behind copies of its buffer, and the two halves are balanced again.

Power grid
----------

Signals route on Metal2 to TopMetal1, and clocks on Metal3 to TopMetal1.
Metal1 carries the rails and the cell pins. TopMetal2 belongs to the chip. The
grid has Metal1 rails, vertical TopMetal1 straps, horizontal Metal5 straps
between the rails and over the SRAMs, and a core ring. The rails reach the
Metal5 straps through 2 um Metal4 stripes under the middle of each TopMetal1
strap, so that the via stacks from the rails stay narrow and leave Metal2 to
Metal4 free for signals under the straps. VDD and VSS each enter at
five TopMetal1 pins, three on the north edge and two on the south edge, whose
positions are fixed at RTL freeze and are the supply sources of the drop
analysis. The outline grew by 42.7 um to the east and 25.4 um to the north
after the freeze, while the ring margin and the strap pitch stayed, so every
tap still lies on its strap at the same x position. The spare cells grew it by
another 22.08 um to the east and 3.78 um to the north on the same terms. The
taps keep their x positions and their edges, so the two south taps of each
rail stay where they were and the three north taps move up with the north
edge by 3.78 um. The static drop must stay within 2% per rail at 1.25 times peak
power, where peak is the heavier of full-rate decoding and BIST on every macro
at once. Sign-off holds the decode workload to 1.6% (2% / 1.25). A second
analysis with the per-instance power of the all-macro BIST run is held to the
same limit, because BIST draws its current at the macros, in the center rows
far from the taps.

Spare cells
-----------

A later fix is expected to be made in Metal1 to TopMetal1 only, with the base
layers unchanged: a small one in the AHB-Lite slave on hclk and one in a lane
on clk, each of a few flip-flops and a few dozen gates. The block therefore
carries islands of spare cells, placed and fixed at the floorplan, with every
input tied.

Each island holds the same mix, in two rows of 27.84 um (206.8 um2). The kinds
are those that the netlist uses most, counted in the synthesized netlist, and
the flip-flop is the scan twin that the registers become at scan insertion:

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - per island
     - reason
   * - flip-flop
     - sg13g2_sdfrbpq_1
     - 1
     - every register is an sg13g2_dfrbpq_1 (15,972) with an asynchronous
       low reset, scanned to sg13g2_sdfrbpq_1 or _2; with SCE low it serves
       as a plain register of any domain, the TAP's included
   * - NAND2
     - sg13g2_nand2_1
     - 2
     - 11,441 in the netlist
   * - NOR2
     - sg13g2_nor2_1
     - 2
     - 8,307
   * - inverter
     - sg13g2_inv_1
     - 2
     - 3,685, and it turns a spare NAND or NOR into AND or OR
   * - MUX2
     - sg13g2_mux2_1
     - 1
     - 6,568, a hold or load enable in front of a new register
   * - AOI21
     - sg13g2_a21oi_1
     - 1
     - 9,298
   * - OAI21
     - sg13g2_o21ai_1
     - 1
     - 12,773, the most used gate
   * - XNOR2
     - sg13g2_xnor2_1
     - 1
     - 2,091 against 996 XOR2; with a spare inverter it gives XOR2
   * - strong buffer
     - sg13g2_buf_8
     - 1
     - the buffer of the clock tree and of the ECO stage, for a long new net
   * - tie low
     - sg13g2_tielo
     - 2
     - the flip-flop's pins and half of the gate inputs
   * - tie high
     - sg13g2_tiehi
     - 2
     - the other gate inputs

Every spare input is tied through a tie cell of its own island, each tie
driving at most 7 inputs on a net named after it with _net added (a net
named like its tie makes a SPEF node name read as one of the tie's pins). Liberty's default fanout limit is 8, so neither
repair nor sign-off sees a fanout violation, and each tie keeps one load free
for a constant that the fix may need. The flip-flop's D, SCD, SCE, CLK and
RESET_B are all tied low: its clock is stopped and its reset held, so its
output is a known 0 and nothing in an island switches.

Islands are spread on a 250 um lattice. Each lattice point is moved to the
nearest place where the island lies on whole rows, 10 um clear of the SRAMs
and their keep-outs, and outside the port-buffer strips, which reach 40 um
into the core and 40 um either side of every pin. A lattice point with no such
place within half a pitch is dropped. Islands are then added, each where it
reaches most of the points left over, until every point of the core outside
the SRAMs and their keep-outs lies within 180 um of an island centre. That
leaves every register within 200 um of each kind, measured centre to centre
in a straight line, which scripts/check_spares holds for the clk, hclk and
tck registers of a database. The islands are found by flow/spare_sites.py from
the floorplan's rows, keep-outs, macros and pins, so they follow any change of
the outline.

The floorplan places 94 islands, 92 from the lattice and 2 added, with 1,504
cells and 19,443 um2 of cell area. That is 0.92% of the 2.108 mm2 of cells
that run 17 ended with, and 0.99% of the cells at global placement. A clk
register has two islands within 200 um on average and at least one. The 92
hclk registers of the AHB-Lite slave lie in a strip of about 420 x 80 um
along the north edge, and four islands, with four flip-flops and 44 gates,
lie within 200 um of it.

The spare flip-flops keep their clock tied off until a fix connects it, and
they are not on the scan chains, for these reasons:

- A flip-flop that hangs on a clock tree belongs to one domain. With the clock
  tied off, each island's flip-flop can join clk, hclk or tck, whichever the
  fix needs, and the reach above holds for every domain with one flip-flop an
  island.
- A clocked spare adds load and a skew target to a leaf for every island and
  a sink that the tree builder must reach, and a dont_touch flip-flop on the
  tree stops the tree builder (ODB-0370). Tied off, the spares are no sinks,
  the tree and its skew are those of the design, and every spare can be
  dont_touch.
- A fix made in metal can reach everything the flip-flop needs: CLK joins the
  nearest leaf net of its domain that drives fewer than 8 sinks, RESET_B the
  domain's reset net, and SCD and the next element's scan input are rewired
  to thread the flip-flop into a chain between two flip-flops of its own clock
  domain. The nearest chain at one hop is not enough where its segment there
  belongs to another domain, since that hop would need a lockup latch and the
  spares hold none. One flip-flop more
  in a chain of 1,000 or 1,001 keeps the lengths within 1%. The added load moves
  that leaf's arrival by a few picoseconds, which the fix's timing run must
  show within the 0.6 ns skew limit.
- Until then the spares carry no testable fault, since every input is
  constant, and the chains, their 1% length spread and their 250 um hops stay
  as the design's registers make them.

The spares are created after the power grid, joined to the supplies, then set
LOCKED and dont_touch, so that global and detailed placement, repair_design,
repair_timing, the tree, hold repair, antenna repair and fill place around
them and never size, rewire or remove them. read_stage sets dont_touch again
at every stage. The floorplan stage writes each spare's master, place and
orientation to build/flow/2_floorplan.spares, and scripts/check_spares fails
a later database on any spare that is missing, resized, moved, not fixed or
not dont_touch, on a floating input or one tied from another island, on a
cell with tied inputs and no load that is not named spare_*, and on a register
over 200 um from a spare of any kind.

A fix first takes dont_touch off the spares it uses. Their places stay, so
only wires change.

Budgets
-------

- MQ symbol loop: 8.695 ns less 0.26 ns of uncertainty, the scan flop's clock
  to output and setup (about 0.6 ns) and 5% derates leave about 7.3 ns of
  logic for decision, interval update, renormalization, byte input and the
  choice of the next context.
- SRAM reads: 6.42 ns (512 x 64), 5.25 ns (256 x 32) and 5.07 ns (256 x 16)
  clock to output at the slow corner. The wrapper's output register keeps
  1.2 to 1.5 ns of slack after derates, uncertainty and the scan flop's setup.
- SRAM hold: about 1.05 ns on DIN and BM and 0.97 ns on the address at the
  slow corner. After the 0.35 ns clock advance each toggling SRAM input needs
  about one delay cell. With the tied pins that is about 900 cells, near 2% of
  the cell area, inside the 8% hold-buffer limit.
- Port budgets count from the mean clock arrival at the registers: 3.9 ns in
  and 3.5 ns out on the streams, 11 ns on AHB-Lite, 40% of the period on the
  TAP and scan ports. Stream ports are registered next to their pins.
- Placed timing at the slow corner in func mode, with scan flops, clock gates,
  derates and uncertainty, must be within 5% of the period (worst slack no
  worse than -0.43 ns) before the first full run.

Release 1.3 change
------------------

Release 1.3 changes the function in two places.

- An access at an unlisted address of the AHB-Lite window (0x010 to 0x01C and
  0x030 to 0xFFC) ends with the two-cycle ERROR response instead of OKAY, and
  every ERROR response, a refused clk-domain access included, sets the new
  sticky STATUS.ERR. The chip's bus fabric reports a slave's ERROR response to
  software as a bus fault. With OKAY and zero read data, a wrong pointer into
  the window went unseen.
- A lane stays out of the loader's rotation while any of its five macros has
  FAIL set, until a new run of each failed macro passes. In release 1.2 the
  lane came back as soon as its BIST runs had ended, whatever they found, so a
  faulty memory went on decoding image data. rst_n ends the hold, since it
  clears every FAIL and returns both lanes to the rotation untested.

The registers, the rotation rule and the cases where requests meet are
specified in :doc:`interface`, and the tests are described in
:doc:`verification`.

Release 1.4 layout
~~~~~~~~~~~~~~~~~~

Release 1.3 made these two changes in Metal1 to TopMetal1 on release 1.2's
spare cells. Release 1.4 adds three repairs that need new flip-flops (a
descriptor queue per pass type in each segment reader, a hold stage on the
STATUS and BAD_COUNT events, and crossing data without reset), so it is a new
layout of the whole block from ``rtl/``, on release 1.2's outline and
floorplan, with every spare unused. The RTL changes of release 1.3 are in that
layout as ordinary logic.

The scripts of the metal-only change (flow/metal_eco.tcl, flow/metal_change.tcl,
flow/metal_antennas.tcl, scripts/mask_list and the frozen copy of release 1.2's
RTL in base/rtl) and of the trial ECO (flow/eco_trial.tcl,
signoff/eco_trial.toml) stay in the tree, outside the build and CI. They run
at commit d79937d (make metal-eco, make eco-trial), where the Makefile still
has their targets.
