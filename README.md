# GANDER-T1D

GANDER-T1D is the JPEG 2000 tier-1 (EBCOT) code-block decoder of a medical
image decoder chip. It takes code-blocks from the tier-2 parser on a 32-bit
valid/ready stream, decodes each in one of two lanes of six pass engines
(significance propagation, magnitude refinement and cleanup, two sets on
alternate bit-planes, each engine with its own MQ decoder), and sends four
16-bit sign-magnitude coefficients per beat to the dequantizer. AHB-Lite on
the fabric clock carries configuration and status, and an IEEE 1149.1 TAP
starts and reads the memory BIST. The block is one flat level, `gander_t1d`,
in IHP SG13G2 at 115 MHz with ten SRAM macros.

![routed layout](runs/layout.png)

**Status: release 1.4 (commit c45faf9, SIGNOFF PASS, every own check
passing) is the block for the chip.**

Release 1.4 repairs three faults of release 1.3's RTL (RTL freeze, below)
and needs new flip-flops, so it is a new layout of the whole block from rtl/
on release 1.2's outline, floorplan and supply taps, with every spare unused.
On this machine the flow built it from an empty folder at commit 98db8ab's
RTL. Sizing the descriptor queue by lane count (three lanes, below) left the
two-lane netlist unchanged, so every stage up to the detailed route was kept
by content. The ECO stage was then changed for the misses of the first
sign-off run (a slow SRAM address pin, clk insertion and tck skew) and for a
hold chain on the worst path, and gained a fifth round. `make signoff
SIGNOFF_FLAGS=--record` ran at commit c45faf9 from 17:57 to 20:07 UTC and gave
SIGNOFF PASS with 29 checks passing ([runs/release.rst](runs/release.rst),
Release 1.4 layout). The figures below are from that run, and the picture
above is its final database. Later commits change documents, the run records
and scripts/write_bist_description only.

| target | limit | measured, release 1.4 layout | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2224 on the workload slice (release 1.3: 2115); 2133 on a 44 HU noisy slice (release 1.3: 1986); with three lanes 2114 on the noisy slice (release 1.3: 1966) and 2088 on 60 code-blocks of 43 passes (15 descriptors: 1834) | signoff bench, workload and rate runs; tests/unit/top tb_rate |
| loader takes a word every cycle while a lane has room | no cb_ready gap over 4 cycles | none on two 32 x 32 code-blocks of 43 passes (release 1.3: 1,647 cycles) | signoff bench, rate run |
| bench runs on the RTL | all pass | 17 of 17 items | signoff bench |
| coverage, lines and branches | 90% | 99.0% lines, 97.7% branches | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20; 6 survivors, listed in doc/verification.rst; two are caught by unit testbenches and two are proved harmless | signoff mutants |
| five-cycle state handoff | at most 5 cycles from the write to the next engine's input, on every link | longest wait 4 cycles on the state link (CU1 to SP0) and 1 cycle on each of the five handoff FIFOs (SP0 to MR0, MR0 to CU0, CU0 to SP1, SP1 to MR1, MR1 to CU1), over 46 workload code-blocks | tests/unit/lane/run.sh lane_workload, in make unit-checks |
| cells, synthesized | at most 136,500 | 98,049 (90,549 without buffers and ties; release 1.3's base 97,336), 117,084 placed at the end | signoff size, flow |
| setup, func, capture, mbist and jtag | met | 0.010 ns slow (lane 0's u_cu1.state_qe[2] to u_window.queue[4]), 1.970 ns typical, 2.875 ns fast | signoff slack |
| setup, shift | met | 17.641 ns slow, 18.155 ns typical, 18.332 ns fast | signoff slack |
| hold, every mode | met | 0.115 ns slow, 0.070 ns typical, 0.039 ns fast | signoff slack |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass, 46 of 46 items; worst SRAM input slew 0.525 ns against 0.595 ns at the slow corner (release 1.4's first sign-off: 0.695 ns) | signoff electrical |
| clock checks of sign-off | port registers near their clock's mean, clock pin slew 150 ps at typical | pass, 52 of 52 items; port skew at most 0.146 ns (tck), clock pin slew 110.3 ps | signoff clocks |
| clk insertion / register skew | 3.0 / 0.6 ns | 2.980 / 0.441 ns | scripts/check_clock |
| hclk insertion / register skew | 3.0 / 0.6 ns | 2.804 / 0.014 ns | scripts/check_clock |
| tck insertion / register skew | 3.0 / 0.6 ns | 2.614 / 0.160 ns | scripts/check_clock |
| SRAM clock pins ahead of the clk register mean | 0.35 +/- 0.1 ns | 0.286 to 0.392 ns | scripts/check_clock |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16 of 1,000 and 1,001 flops, 0.10%, 2 lockup latches, longest hop 233.9 um | scripts/check_chains |
| scan shift simulation, BIST simulation, four-state check | pass | pass (32,052 bits, none wrong; 20 of 20 BIST runs; no unknown in 3,052 ns) | scripts/sim_scan_shift, sim_bist, sim_four_state |
| utilization, final database | 53% within 1% | 53.46% (cells 2.151 mm2, SRAMs 0.993 mm2) | scripts/check_outline |
| equivalence, crossings, gate-level simulation, LVS, routing, antenna, IR, power grid, spare cells, SRAM seam | pass | pass | signoff equiv, rtl, crossings, gatesim, lvs, routing, antenna, ir, grid; scripts/check_spares, check_seam |
| DRC | none | pass, 3 of 3 items (0 violations, 5,347 s; SRAMs as black boxes, density not checked) | signoff drc |
| power, decode workload | | 148.2 mW at the typical corner | signoff power |
| static IR drop per rail | 2% at 1.25 x peak | typical, share of 1.2 V at 1.39 times each case's power: decode 0.63% VDD / 0.65% VSS, BIST on every macro 0.47% / 0.59%; slow, share of 1.08 V: decode 0.76% / 0.75%, BIST 0.56% / 0.66%; sign-off 0.41% worst rail (VSS, 4.94 mV) | scripts/check_ir, signoff ir |
| hold buffers | under 8% of cell area | 1.41% (1,859 buffers) | scripts/check_hold_buffers |

Release 1.3's figures below are those of the block before release 1.4,
measured on its own RTL and database.

## Release 1.3 and the metal-only change

Release 1.3 is commit d79937d: release 1.2's database, rebuilt from committed
files with release 1.2's digests, changed in Metal1 to TopMetal1 and their
vias on its spare cells for two changes of function (RTL freeze, below). The
change took 35 spare gates and spare_091_flop from 9 islands, added, moved,
sized or removed no cell, and routed 3,266 nets again. `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with 30 checks passing, the frozen
check among them (base layers, pins and outline kept against release 1.2's
database), setup +0.010 ns at the slow corner, and every own check passed.
The GDS layers that differ from release 1.2's are Metal1 to TopMetal1 and
Via1 to TopVia1 (11 of 34). Its records are
[runs/metal_eco.rst](runs/metal_eco.rst) and
[runs/release.rst](runs/release.rst), Release 1.3.

The scripts of that change and of the earlier trial on release 1.2's database
(flow/metal_eco.tcl, flow/metal_change.tcl, flow/metal_antennas.tcl,
flow/eco_trial.tcl, signoff/eco_trial.toml, scripts/mask_list, and release
1.2's RTL in base/rtl) stay in the tree, outside the build and CI. They run at
commit d79937d with `make metal-eco`, `make eco-trial` and `make views`.

| database | md5, release 1.3 run | release 1.2 |
|---|---|---|
| build/flow/1_synth.v (base) | 2c76e3ae6498eabc9bf79f00ad8eeda6 | equal |
| build/flow/3_place.odb | a5fbae50b03e59ee770d28fe247fbc94 | equal |
| build/route/4_cts.odb | 9a8c30982eaca026c7da1389f94936b5 | equal |
| build/route/5_route.odb | 4583508bcaf5b473f8ae0c3a09146917 | equal |
| build/route/6_final.odb (base) | cf5bee981c1db88f23c40a6893723e59 | equal |
| build/route/6_final.gds (base) | 9727332ebc2f359fe654a718586f8595 | f841d9a95ac5bba08c6391b9103afdfc (GDS date fields) |
| build/synth_new/1_synth.v | e6046fc6aac7301b429924a352c77b14 | new |
| build/metal/6_final.odb | 6ce3b28c8cf58efb08f9cf8db235a059 | new |
| build/metal/6_final.gds | 14264a01395f8ac6b487cc56eca28add | new |

| target | limit | measured | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | signoff bench, workload run |
| bench runs on the RTL | all pass | 17 of 17 items | signoff bench |
| coverage, lines and branches | 90% | 99.1% lines, 97.9% branches | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20; 6 survivors, listed in doc/verification.rst of commit d79937d; two are caught by unit testbenches and one is proved harmless | signoff mutants |
| cells, synthesized / placed | planned 91,000, at most 136,500 | 97,501 synthesized from the changed RTL (90,080 logic; release 1.2's base 97,336), 118,081 placed at the end, 1,504 of them spares, 36 in use; the size check passes | signoff size and placement |
| setup, func, capture, mbist and jtag | met | 0.010 ns slow, 2.031 ns typical, 2.295 ns fast | signoff slack |
| setup, shift | met | 16.372 ns slow (release 1.2: 17.712), on hready to hrdata[2] through the STATUS read mux | signoff slack |
| hold, func, capture, mbist and jtag | met | 0.143 ns slow, 0.095 ns typical, 0.041 ns fast | signoff slack |
| hold, shift | met | 0.143 ns slow, 0.095 ns typical, 0.041 ns fast | signoff slack |
| MQ symbol loop, setup slow | met | 0.293 ns over 562 endpoints | scripts/endpoint_groups on sign-off's func/slow report |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer on every switching port | all met, 46 of 46 items | signoff electrical |
| clk insertion / register skew | 3.0 / 0.6 ns | 2.874 / 0.543 ns | scripts/check_clock |
| hclk insertion / register skew | 3.0 / 0.6 ns | 2.618 / 0.029 ns; spare_091_flop is the latest hclk register, at 2.618 ns, its leaf's 7 sinks within 2.609 to 2.618 ns | scripts/check_clock, scripts/clock_leaf.tcl on sign-off's slow SPEF |
| tck insertion / register skew | 3.0 / 0.6 ns | 2.686 / 0.107 ns | scripts/check_clock |
| registers on port paths near their clock's mean, clock pin slew | sign-off's clocks check, 150 ps at typical | pass, 52 of 52 items; worst clock pin slew 88.1 ps, port skew 0.124 ns | signoff clocks |
| SRAM clock pins ahead of the clk register mean | 0.35 +/- 0.1 ns | 0.302 to 0.397 ns | scripts/check_clock |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16 of 991 to 993 flops, 0.20%, 2 lockup latches; spare_091_flop in chain 0's hclk block (hops 48.2 and 63.5 um), no unused spare on a chain; longest hop 247.0 um | scripts/check_chains |
| scan shift simulation, final netlist | no wrong bit | 31,814 bits, none wrong | scripts/sim_scan_shift |
| BIST simulation, final netlist | every macro from AHB-Lite and TAP; a lane with a failed macro kept out | 20 of 20 runs pass, 5,893 and 12,805 cycles; with macro 7's data-out bit 5 stuck, lane 1 stays out of the rotation for 2,005 cycles after the failed run and comes back after a passing rerun | scripts/sim_bist |
| four-state reset check, RTL and final netlist | no unknown after reset | none in 3,052 ns of each | scripts/sim_four_state |
| five-cycle state handoff | under 5 cycles | longest wait 1 cycle over 46 workload code-blocks, on the five handoff FIFOs only (the state link was not measured) | tests/unit/lane/run.sh lane_workload |
| SP1 job end with its output held by MR1 | no early job done | 192 of 276 SP1 job ends held, none early; the `!out_full` mutant fails | tests/unit/lane/run.sh lane_drain, lane_drain_early |
| hold buffers | under 8% of cell area | 1.31% (1,702 buffers) | scripts/check_hold_buffers |
| power, decode workload | | 138.0 mW at the typical corner (clock network 50.7 mW) | signoff power |
| static IR drop per rail | 2% at 1.25 x peak | slow corner, share of 1.08 V: decode 0.79% VDD, 0.88% VSS (1.25 x 125.9 mW); BIST 0.62% / 0.83%. Typical, share of 1.2 V: decode 0.59% / 0.69% (1.25 x 138.0 mW); BIST 0.55% / 0.66%. Sign-off 0.41% worst rail (4.93 mV) at 138.0 mW | scripts/check_ir and signoff ir |
| spare cells | about 1% of cell area; every register within about 200 um of each kind | 1,504 in 94 islands, 19,443 um2 (0.91%), all unmoved since the floorplan; 36 used, each on the nets of the change list; every unused one tied and under dont_touch; for what is left, 14 of 33 kinds and domains over 200 um, at most 388.1 um (hclk registers to a free MUX2) | scripts/check_spares |
| utilization, final database | 53% | 53.03% (cells 2.126 mm2 with 0.019 mm2 of spares, SRAMs 0.993 mm2) | scripts/check_outline |
| outline | die 6.38 to 6.51 mm2, aspect 1.47 to 1.53 | 3100.80 x 2094.12 um, 6.493 mm2, aspect 1.481 | signoff goals |
| antenna | none over the kit's ratios | none; the metal-only change's first route left none | signoff antenna, make metal-eco |
| router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass (SRAMs as black boxes, density not checked) | signoff routing, drc, lvs |
| centre SRAM seam, flat DRC deck with the macros | no marker beyond the macros' own | none (3.0 um gap; 0 markers beyond the macros' own) | scripts/check_seam |
| metal-only change on release 1.2's database | base layers, pins and outline unchanged | 35 gates and a flip-flop on spares, 0 of 361,365 instances changed, 3,266 nets routed again, 0 router and antenna violations; frozen passes; GDS differs from release 1.2's on Metal1 to TopMetal1 and their vias only | make metal-eco, signoff frozen, scripts/mask_list |

## Release 1.2 and the spare cells

Release 1.2 is commit 28d95f7: release
1.1's block with 1,504 spare cells in 94 islands in the base layers, for a
later metal-only fix. A clean clone of it, beside the copy of the locked
limits and with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--record`:
every stage on the grown outline, the full `signoff run
signoff/gander_t1d.toml --record` and the own checks in scripts/. `signoff run` gave
SIGNOFF PASS with 29 checks passing, the lock check among them, and frozen,
rebuilt, levels, faults and record with nothing to judge. Every own check
passed, the utilization check (53.03% against 53% within 1%) and the spare
check included, and `make signoff` exited 0.
Its figures are in [runs/release.rst](runs/release.rst), Release 1.2.

Spare cells: each island holds one sg13g2_sdfrbpq_1 flip-flop, two each of
NAND2, NOR2 and inverter, one each of MUX2, AOI21, OAI21, XNOR2 and
sg13g2_buf_8, and two each of tie-low and tie-high, 19,443 um2 in all (0.91%
of the final cell area). Inputs are tied within the island, outputs open, the
flip-flops' clocks tied off and off the chains; every register lies within
181.5 um (clk), 171.4 um (hclk) and 165.5 um (tck) of a spare of each kind
(scripts/check_spares). The mix, placement and reasons are in doc/plan.rst
(Spare cells), the picture of the islands is [runs/spares.png](runs/spares.png),
and a trial change on release 1.2's database wired a spare NAND2 and flip-flop
into an AHB-Lite register in metal alone, with `signoff run --only frozen`
passing base layers, pins and outline
([runs/eco_trial.rst](runs/eco_trial.rst)).

| database | md5, release 1.2 run |
|---|---|
| build/flow/1_synth.v | 2c76e3ae6498eabc9bf79f00ad8eeda6 |
| build/flow/3_place.odb | a5fbae50b03e59ee770d28fe247fbc94 |
| build/route/4_cts.odb | 9a8c30982eaca026c7da1389f94936b5 |
| build/route/5_route.odb | 4583508bcaf5b473f8ae0c3a09146917 |
| build/route/6_final.odb | cf5bee981c1db88f23c40a6893723e59 |
| build/route/6_final.gds | f841d9a95ac5bba08c6391b9103afdfc |

## Release 1.1 and the way to release 1.2

Release 1.1 is commit 7161626, the flow of run 17, which gave SIGNOFF PASS
with every own check passing on the outline of 3078.72 x 2090.34 um
(utilization 53.22%, setup +0.048 ns slow). Release 1.2 adds the spare cells:
94 islands placed and locked at the floorplan, the outline grown by 22.08 x
3.78 um to keep 53% with them, and the supply taps kept at their x positions
(the north ones move up with the edge). With the islands in, the placement
came out different and the routed database missed setup by 0.323 ns, on
long nets of weak multi-load drivers and on the MQ state registers' paths, so
the ECO stage gained buffers at such drivers, useful skew (a launching
register's clock taken from ahead of its leaf buffer, a capturing register's
one sg13g2_buf_4 later) and a second round. Spare tie nets are named apart
from their tie cells, since the same name broke the SPEF and Verilog readers
of sign-off. The record of this work is
[runs/spare_cells.rst](runs/spare_cells.rst), and that of the release run
[runs/release.rst](runs/release.rst), Release 1.2.

## Release 1.0 and the way to release 1.1

Release 1.0 is commit 2c432e1, on which a release run ran `make signoff`
from a clean checkout (flow of commit 22b822f, RTL of commit 9c40fc7). It gave
SIGNOFF PASS, but scripts/check_outline read 54.40% utilization of its final
database against 53% within 1%, because its clock tree took 3,126
sg13g2_buf_16 buffers (0.142 mm2) and 949 dummy loads (0.018 mm2). It is not
the database to hand over. Runs 12 to 17 build the tree of sg13g2_buf_8
without dummy loads, which brings the block to 53.2%, and then had to win back
setup after routing. Run 17 closes the last three paths in the ECO stage by
edits at their weak drivers and sizes up the one clock buffer whose register
pin was over the clock slew limit. Release 1.1 builds the same databases. The
record of runs 12 to 17 is [runs/utilization.rst](runs/utilization.rst), and
that of both release runs [runs/release.rst](runs/release.rst).

Against release 1.0, release 1.1 changed what chip integration sees in the
clock insertion (clk 2.856 ns against 2.758 ns), in power (138.4 mW against
168.1 mW) and in the hand-off views. doc/integration.rst and doc/test.rst now
give release 1.2's figures.

## RTL freeze

The RTL was frozen at commit 9d3a2f3, after the crossings check on the first
netlist with a clock tree showed that BIST completions could be lost (review
row S8 in doc/design_review.rst). From there on an RTL change needs a reason
from a report, a review or a failing test. Two changes followed, both in
commit 9c40fc7: the loader registers the lanes' availability (S10, from run 8's
worst setup paths) and the port-B BIST step reads both backgrounds (S7).

Release 1.3 changes the function in two places (doc/plan.rst, Release 1.3
change). The AHB-Lite slave ends an access at an unlisted address with the
two-cycle ERROR response and records every ERROR in the new STATUS.ERR, because
the chip's bus fabric reports a slave's ERROR response to software as a bus
fault, and a wrong pointer into the window went unseen with OKAY. A lane whose
BIST found a fault stays out of the loader's rotation until each failed macro
has passed a new run, because in release 1.2 such a lane went back into the
rotation and its faulty memory decoded image data. rst_n ends the hold, since it
clears every FAIL and returns both lanes to the rotation untested. The
testbench items for the two changes fail on release 1.2's RTL (base/rtl) and
pass on release 1.3's (doc/verification.rst, Release 1.3 changes).

Release 1.4 repairs three faults found against the requirements and
doc/interface.rst, each at its cause, and each with a test that fails on
release 1.3's RTL and passes on release 1.4's (doc/verification.rst):

- The loader stopped for hundreds of cycles on a lane's descriptor queues
  (four per set of a pass type) while the rings had room, and with it the
  whole stream, so lanes fell below 2 symbols per cycle on noisy lossless
  slices. Descriptors now wait in one queue per pass type, and a code-block
  starts only on a lane with room for its words, its segments and its block
  register, else it waits for one. The queue holds 15, a whole code-block of
  43 passes, in the two-lane block, and 30 with three lanes, so that a lane
  can load its next such code-block while it decodes the current one. The
  two-lane netlist is the same as with 15 for every lane count. With three
  lanes, short streams of such code-blocks still read below 2 symbols per
  cycle per lane (1941 to 2000 on 24 of them), because the lanes drain
  unevenly at the end of the stream (doc/verification.rst, Three-lane
  descriptor queues).
- A clear of the clk-domain event counts under rst_n could reach the hclk
  side one edge before the CORE_RESET flag that masks it, and post bad
  code-blocks and a BIST completion that never happened. The counts are now
  held one hclk stage more than the flag.
- hresetn, trst_n or rst_n cleared request or response data of a four-phase
  crossing while the other side could still take it, so part of a BIST start
  could start. Those data registers have no reset now.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface.rst, design_review.rst, verification.rst, integration.rst (for chip integration), test.rst (scan and BIST for the test engineer) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, and SymbiYosys proofs of the BIST clock gate and of the loader's lane in tb/formal |
| model/ | Python reference model, cycle model and vector generator |
| tests/cases/ | vectors written by the model |
| tests/unit/ | unit testbenches of the engines, lane and top units |
| constraints/ | SDC by mode: func, shift, capture, mbist, jtag |
| flow/ | Tcl flow run by make |
| scripts/ | own checks for what the sign-off command does not measure |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | table of runs, run records and the layout picture |

## Tools

The project needs Yosys (with read_slang), Verilator 5, Icarus Verilog,
OpenROAD and OpenSTA, KLayout, SymbiYosys for the proofs in tb/formal, Python 3
with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS`
counts as signed off.

## Build and sign-off

| command | what it does |
|---|---|
| `make ci` | the test command (below) |
| `make finish` | the block from rtl/: synthesis, floorplan with the spare cell islands, scan, placement, clock tree, routing, ECO in five rounds on the routed database (TAP clock feed, buffers at the weak drivers of the last failing paths, logic taken off hold chains it does not need, launching registers' clocks earlier and capturing registers' later within the insertion limit, early clock gate branches and the TAP's inverted branch delayed, clock pin slew, drivers of SRAM inputs over their slew, hold) and GDS in build/route, each stage rerun only when its inputs change |
| `make unit-checks` | the unit testbenches (`make unit`) and the proofs in tb/formal (`make formal`) |
| `make signoff` | `make unit-checks` and `make finish`, the databases' md5 (`make digests`, kept in build/checks/digests.txt), then `signoff run signoff/gander_t1d.toml` in full and the own checks in scripts/ on build/route/6_final.odb; hours from a clean checkout |
| `make views` | the hand-off views in build/views: GDS, LEF abstract, Liberty and SPEF for the typical, slow and fast corners, netlists with and without supply pins, SDC for every mode, the scan chain description, the BIST description and the spare cell list |

## Test

```
make ci
```

runs the model's self-checks, `signoff run signoff/gander_t1d.toml --only
lock,design,bench,mutants,coverage`, the unit testbenches and the proofs, the flow through global placement with
its checks, the floorplan check and `signoff run --early` on the placed
database.
