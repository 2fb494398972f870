GANDER-T1D interface
====================

This is what the tier-2 parser, the dequantizer, the fabric and the tester see
of GANDER-T1D. Unless a rule below says otherwise, a port behaves as its
protocol (AXI-Stream-style valid/ready, AMBA 3 AHB-Lite, IEEE 1149.1) requires.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 115 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - cb_valid, cb_ready
     - in, out
     - 1, 1
     - clk
     - code-block word handshake
   * - cb_last
     - in
     - 1
     - clk
     - last word of a code-block
   * - cb_data
     - in
     - 32
     - clk
     - code-block word
   * - cf_valid, cf_ready
     - out, in
     - 1, 1
     - clk
     - coefficient beat handshake
   * - cf_last
     - out
     - 1
     - clk
     - last beat of a code-block
   * - cf_data
     - out
     - 64
     - clk
     - four coefficients
   * - hclk, hresetn
     - in
     - 1, 1
     -
     - fabric clock and its reset, active low, released synchronously
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite request
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite response
   * - irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - tck, trst_n
     - in
     - 1, 1
     -
     - test clock and TAP reset, active low
   * - tms, tdi
     - in
     - 1, 1
     - tck
     - TAP inputs, sampled on the rising edge
   * - tdo, tdo_en
     - out
     - 1, 1
     - tck
     - TAP output and its enable, changed on the falling edge
   * - test_mode, scan_en
     - in
     - 1, 1
     - static, shift clock
     - test controls, 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - shift clock
     - scan chains

Code-block stream
-----------------

A word moves when cb_valid and cb_ready are both high at a rising edge of clk.
Each code-block is a header word, then the length words, then the segment
words, with cb_last high on its final word and low on every other.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - values
   * - 5:0
     - width W
     - 1 to 32
   * - 11:6
     - height H
     - 1 to 32
   * - 13:12
     - orientation
     - 0 LL, 1 HL, 2 LH, 3 HH
   * - 17:14
     - first coded plane P
     - 0 to 14
   * - 23:18
     - pass count N
     - 0 to 3P + 1
   * - 29:24
     - style
     - bit 24 BYPASS (0), 25 RESET (1), 26 TERMALL (1), 27 VCAUSAL (1),
       28 PTERM (any), 29 SEGSYM (0)
   * - 31:30
     - reserved
     - ignored

The length words follow, ceil(N/4) of them. Word k holds the lengths of passes
4k to 4k+3 in its bytes, pass 4k in bits 7:0. A length counts 32-bit words and
is 0 to 80. Unused bytes of the last length word are ignored. The segment of
each pass follows in pass order. A segment is the pass's codeword, its first
byte in bits 31:24 of its first word, padded with 0xFF bytes to a whole word.
A code-block with N = 0 is one header word, with cb_last set.

The stream may pause anywhere, and cb_valid may be low for any number of
cycles between words.

Coefficient stream
------------------

A beat moves when cf_valid and cf_ready are both high at a rising edge of clk.
Each code-block is W x ceil(H/4) beats in stripe column order: stripe 0 from
column 0 to W-1, then stripe 1, and so on. A beat holds the four rows of one
stripe column, row 4s + r in bits 16r+15 to 16r, each a 16-bit sign-magnitude
coefficient (bit 15 the sign, 1 for negative; bits 14 to 0 the magnitude as
decoded, with the planes below the last decoded plane zero). Rows below H in
the last stripe are zero. cf_last is high on the last beat of each code-block.
Code-blocks leave in the order they arrived, and cf_data, cf_last and cf_valid
hold while cf_valid is high and cf_ready low.

A bad code-block (see below) is sent as W x ceil(H/4) zero beats, with W and H
taken from its header fields as they stand (up to 63 each), and as one zero
beat if either is 0.

Bad code-blocks
---------------

A code-block is bad if any of these holds: a style bit differs from the values
in the header table; W or H is outside 1 to 32; P is above 14; N is above
3P + 1; a length is above 80; or cb_last is not on the word that the lengths
declare last. For each bad code-block, STATUS.BAD is set and BAD_COUNT counts
one when the output unit takes the code-block up. That is once its verdict is
queued (at cb_last, or after the padding) and the code-block before it has
passed its last beat to the output stage. For a code-block decoded by a lane,
this can be long before its zeros start. The interrupt follows if enabled.
Decoding of every other code-block is unaffected.

- A header or length fault: the words up to cb_last are taken at full rate
  and dropped.
- cb_last early: the loader spends one cycle per missing word while it pads
  the segments, and cb_ready goes low for up to that many cycles (two fewer
  words are held in its input buffer).
- cb_last before the length words are complete: the lengths are unknown, so
  the code-block goes to no lane.
- cb_last late: the words after the declared last one are taken at full rate
  and dropped up to cb_last.

Timing of the streams
---------------------

cb_ready is low while rst_n is asserted and until the loader has left reset,
and cf_valid is low while rst_n is asserted. The loader takes one word per
cycle while the chosen lane has room, where room is a free block register and,
for each pass type, the code-block's declared words in the 256-word ring and
its segments in the descriptor queue (a segment counts until the lane frees
it). The queue holds 15 segments per type in a block of two lanes and 30 in a
block of three. The loader spends one cycle more on each segment of length 0. A
code-block waits after its length words until some lane has room for all of
it. Only a code-block that declares more than 256 words of one type starts
without ring room, on the lane with the most free words, and the loader then
waits on that ring word by word. Decoding keeps at least two
symbols per cycle per lane on sustained lossless data (see the plan's
Throughput section). A code-block's first beat can leave once its decoding
has ended and every older code-block has left.

AHB-Lite registers
------------------

The slave decodes haddr[11:2]. Every access is a 32-bit word. Write-only
fields, and bits that no field names, read as 0. Writes to bits that no field
names are ignored. The slave inserts wait states only for the BIST registers,
which live in the clk domain, and for the ERROR response.

An access is a transfer with hsel, hready and htrans NONSEQ or SEQ in its
address phase; IDLE and BUSY transfers end at once with OKAY, as before. An
access at an unlisted address, 0x010 to 0x01C or 0x030 to 0xFFC, ends with the
two-cycle ERROR response: in its first data-phase cycle hreadyout is low and
hresp high, in the second both are high. A write there has no effect and a read
there returns 0 on hrdata. The next access may start in the second cycle, as
AHB-Lite allows, and is then taken; the master may also cancel it and go IDLE.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x47543144 ("GT1D")
   * - 0x004
     - IRQ_EN
     - RW
     - bit 0 BAD, bit 1 BIST_DONE
   * - 0x008
     - STATUS
     - RO, W1C
     - bit 0 BAD (sticky, write 1 to clear), bit 1 BIST_DONE (sticky, write 1
       to clear), bit 2 ERR (sticky, write 1 to clear), bit 8 CORE_RESET (RO,
       1 while the clk domain is in reset)
   * - 0x00C
     - BAD_COUNT
     - RO, W1C
     - bits 15:0 count of bad code-blocks, saturating; any write clears it
   * - 0x020
     - BIST_START
     - WO, clk domain
     - bits 5L-1:0 (L is LANES, 2 as built), a 1 starts the BIST of that
       macro
   * - 0x024
     - BIST_DONE
     - RO, clk domain
     - bits 5L-1:0, the macro's last run has ended
   * - 0x028
     - BIST_FAIL
     - RO, clk domain
     - bits 5L-1:0, the macro's last run found a fault
   * - 0x02C
     - BIST_BUSY
     - RO, clk domain
     - bits 5L-1:0, a run is pending or in progress

irq is STATUS[1:0] AND IRQ_EN[1:0], OR-reduced. The BAD and BIST_DONE events
reach STATUS three to five hclk cycles after the event in the clk domain.

STATUS.ERR is set at the rising edge of hclk that starts an ERROR response,
whatever its cause: an access at an unlisted address, or a clk-domain access
refused because of the clk domain's reset (below). It reads 1 from the first
cycle of that response on, so a read of STATUS whose address phase is the
response's second cycle returns it set. A write to STATUS with bit 2 set clears
ERR at the end of its data phase; if an ERROR response starts at that same edge
(the next access, at an unlisted address, has its address phase in the write's
data phase), the set wins and ERR stays 1. As for the other fields, a read of
STATUS in the cycle after a write to it returns the value after the write. ERR
does not drive irq, and IRQ_EN has no bit for it. hresetn clears ERR; rst_n
alone leaves it as it is (and the clk-domain accesses that rst_n refuses set
it).

Macro m is lane m/5, and within the lane 0 seg_sp, 1 seg_mr, 2 seg_cu,
3 state, 4 bitplane. A BIST start sets BUSY, clears DONE and FAIL for that
macro, and at the end sets DONE, sets FAIL if a compare missed, and clears
BUSY.

A lane is in the rotation, and the loader may give it code-blocks, only while
none of its five macros has BUSY or FAIL set. So a lane whose BIST found a
fault in any of its macros stays out of the rotation until a new run of each
such macro has passed (the new run clears that FAIL at its start and keeps the
lane out with BUSY), or until rst_n, which clears every FAIL. Code-blocks given
to the lane before it left the rotation are decoded and sent as before. A
lane is back in the rotation at the clk edge at which the last of its runs
ends and passes (BUSY cleared and DONE set with no FAIL left in the lane), and
the loader can give it a code-block from the next edge on, as after a run that
passes in release 1.2.

With both lanes out of the rotation, by BUSY, FAIL or both, the loader goes on
taking words until two items wait for a lane (two code-block starts, or one
start and the first segment word behind it). Every word of a bad code-block
ahead of them is taken and dropped at full rate. It then takes at most two
more words into its input buffer and holds cb_ready low until a lane is back.

Every access to 0x020 to 0x02C, a read of BIST_START included, is a
clk-domain access. It waits (hreadyout low) while a request crosses to clk and
its acknowledge comes back, four to six hclk cycles, or up to seven when its
address phase is the last cycle of another clk-domain access. It ends with OKAY
once the clk domain has done it, or with the two-cycle ERROR response if the
clk domain is in reset when the access starts or enters reset at least three
hclk cycles before it would end. An access that ends with OKAY closer to the
reset was carried out in the clk domain before the reset, which then undoes
it. A write that ended with ERROR had no effect. STATUS.CORE_RESET
is set by rst_n within three hclk cycles and is cleared four to six hclk cycles
after the clk domain leaves reset. A request still open when rst_n was asserted
is never carried out after the release.

TAP
---

The TAP is a standard IEEE 1149.1 controller with a 4-bit instruction
register. Capture-IR loads 0b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0b0001, and after reset
     - 32 bits, 0x0A7D1001
   * - BIST_START
     - 0b1000
     - 5L bits (L is LANES, 2 as built); at Update-DR, each 1 starts that
       macro's BIST
   * - BIST_STATUS
     - 0b1001
     - 15L+2 bits (32 for two lanes, 47 for three), captured at Capture-DR:
       DONE 5L-1:0, FAIL 10L-1:5L, BUSY 15L-1:10L, CORE_RESET 15L,
       REFUSED 15L+1
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

A BIST start from the TAP while the clk domain is in reset, or one that rst_n
cuts off before the clk domain took it, has no effect and sets REFUSED.
trst_n clears REFUSED. Every BIST_START update, all zeros included, sets
REFUSED while the clk domain is in reset and clears it otherwise. BIST_STATUS
reads CORE_RESET 1, and starts are refused, for up to six tck cycles after
rst_n is released. Capture-DR of BIST_START loads 0.
tdo_en is high in Shift-IR and Shift-DR, from the falling edge after
entering the state to the falling edge after leaving it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB-Lite and TAP start the same macro's BIST in any order, or the
       same one twice
     - one run if the second start comes while the first is pending or
       running; a start after the end gives a new run
   * - BIST start while the macro's lane is decoding or reading out
     - the lane leaves the rotation at once, and the loader can still give it
       a code-block in the cycle after the start; the run starts when the lane
       has no code-block in decoding or readout; every code-block given to the
       lane is decoded and sent correctly
   * - BIST starts on every macro of both lanes
     - the loader takes words as for both lanes out of the rotation (above),
       then holds cb_ready low until every run of one lane has ended and
       passed, or rst_n
   * - BIST of one lane's macro ends with FAIL while the other lane is
       decoding
     - the failing lane stays out of the rotation; the other lane's
       code-block and every later one go to the other lane, decoded and sent
       as before
   * - both lanes out of the rotation after failed runs, with code-blocks
       waiting
     - the loader takes words as for both lanes out of the rotation, then
       cb_ready stays low until a rerun of every failed macro of one lane has
       passed, or rst_n
   * - a lane with two failed macros, rerun one at a time
     - the lane stays out after the first rerun passes; it is back at the
       edge at which the second rerun sets DONE without FAIL, and the loader
       can give it a code-block from the next edge on; a rerun that fails
       again keeps it out
   * - an access at an unlisted address in the cycle after a clk-domain
       access ends
     - taken: two-cycle ERROR response, STATUS.ERR set
   * - a write to STATUS clearing ERR in the cycle that a new ERROR response
       starts
     - ERR stays set (the set wins); BAD and BIST_DONE are cleared as written
   * - a write to STATUS that clears BAD or BIST_DONE, or a write to
       BAD_COUNT, at the edge at which a new event of that kind arrives
     - the event wins: the bit stays set, and BAD_COUNT holds the events of
       that edge
   * - bit-plane writes against readout on the one SRAM port
     - writes go first; readout waits at most 256 cycles; beats keep their
       order
   * - two code-blocks for one lane
     - decoded in arrival order; the second may start while the first is in
       readout
   * - malformed code-block
     - see Bad code-blocks; neighbours are unaffected

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - clk domain
     - hclk domain
     - TAP
   * - rst_n
     - everything in flight is lost: code-blocks, beats, BIST runs, BIST
       status; cb_ready and cf_valid low until the release; both lanes are
       in the rotation after it, whatever FAIL held
     - registers keep their values, STATUS.ERR included; CORE_RESET reads
       1; clk-domain accesses end with ERROR and set ERR
     - BIST_START is refused and REFUSED set; BIST_STATUS reads CORE_RESET 1
       and zeros; both hold for up to six tck cycles after the release
   * - hresetn
     - decoding and BIST go on; an access being handed to the clk domain
       completes there or not at all, with no effect on later accesses
     - registers go to their reset values (STATUS.ERR 0); irq low; an ERROR
       response in progress ends at once (hreadyout high, hresp low); the
       first access after the release is taken, an unlisted one with ERROR
     - no effect
   * - trst_n
     - no effect; a BIST start already handed over proceeds (a start is
       handed over by the second rising edge of tck after the one that enters
       Update-DR; trst_n before then may cancel it)
     - no effect
     - Test-Logic-Reset, IR holds IDCODE; the first tms edge after the release
       counts

The system ties rst_n to the resets of the tier-2 parser and the dequantizer,
so the first word after an rst_n release is a header, and hresetn to the
fabric master's reset.
