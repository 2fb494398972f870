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

**Status: release 1.1, SIGNOFF PASS.** Release 1.1 is commit 7161626. A clean
clone of it, beside the copy of the locked limits and with an empty build
folder, ran `make signoff SIGNOFF_FLAGS=--record`: every stage on the locked
outline, the full `signoff run signoff/gander_t1d.toml --record` and the own
checks in scripts/. `signoff run` gave SIGNOFF PASS with 29 checks passing,
the lock check among them, and frozen, rebuilt, levels, faults and record with
nothing to judge. Every own check passed, the utilization check included
(53.22% against 53% within 1%), and `make signoff` exited 0.
signoff/pending is empty, and no testbench run is a listed miss (there is no
tb/pending list). Its databases are those of run 17
by md5 (the GDS differs only in its date fields), and every figure in the
table comes from the release 1.1 run
([runs/release.rst](runs/release.rst), Release 1.1), except the state handoff
wait and the SP1 drain case, which the lane's unit testbench measures on the
same RTL. Commits after 7161626 change documents and records only. Release
1.0 is described below as history.

| database | md5, release 1.1 run |
|---|---|
| build/flow/1_synth.v | 2c76e3ae6498eabc9bf79f00ad8eeda6 |
| build/flow/3_place.odb | 50004c51d64e5e0e2e2f81f6c5dcc6a2 |
| build/route/4_cts.odb | 5f087e2023db9119705d7975ec6ef31b |
| build/route/5_route.odb | d6987d36984bbbfb4f7f136fdcc8ef98 |
| build/route/6_final.odb | 2923a6108a601c3aa0e19929c8ab92e5 |
| build/route/6_final.gds | ebfb365f0548546928ee80b64e00233d |

| target | limit | measured | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | signoff bench, workload run |
| bench runs on the RTL | all pass | 17 of 17 items | signoff bench |
| coverage, lines and branches | 90% | 98.8% lines, 97.7% branches | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20; 6 survivors, listed in doc/verification.rst; two are caught by unit testbenches and one is proved harmless | signoff mutants |
| cells, synthesized / placed | planned 91,000, at most 136,500 | 97,336 synthesized (89,903 logic), 116,727 placed at the end; the size check passes | signoff size and placement |
| setup, func, capture, mbist and jtag | met | 0.048 ns slow, 2.127 ns typical, 2.365 ns fast | signoff slack |
| setup, shift | met | 17.736 ns slow | signoff slack |
| hold, func, capture, mbist and jtag | met | 0.137 ns slow, 0.112 ns typical, 0.050 ns fast | signoff slack |
| hold, shift | met | 0.110 ns slow, 0.070 ns typical, 0.031 ns fast | signoff slack |
| MQ symbol loop, setup slow | met | 0.178 ns over 561 endpoints | scripts/endpoint_groups on sign-off's func/slow report |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer on every switching port | all met, 46 of 46 items | signoff electrical |
| clk insertion / register skew | 3.0 / 0.6 ns | 2.856 / 0.513 ns | scripts/check_clock |
| hclk insertion / register skew | 3.0 / 0.6 ns | 2.679 / 0.007 ns | scripts/check_clock |
| tck insertion / register skew | 3.0 / 0.6 ns | 2.746 / 0.181 ns | scripts/check_clock |
| registers on port paths near their clock's mean, clock pin slew | sign-off's clocks check, 150 ps at typical | pass, 52 of 52 items; worst clock pin slew 123.5 ps | signoff clocks |
| SRAM clock pins ahead of the clk register mean | 0.35 +/- 0.1 ns | 0.304 to 0.387 ns | scripts/check_clock |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16 of 991 and 992 flops, 0.10%, 2 lockup latches; longest hop 232.5 um | scripts/check_chains |
| scan shift simulation, final netlist | no wrong bit | 31,767 bits, none wrong | scripts/sim_scan_shift |
| BIST simulation, final netlist | every macro from AHB-Lite and TAP | 20 of 20 runs pass, 5,893 and 12,805 cycles | scripts/sim_bist |
| four-state reset check, RTL and final netlist | no unknown after reset | none in 3,052 ns of each | scripts/sim_four_state |
| five-cycle state handoff | under 5 cycles | longest wait 1 cycle over 46 workload code-blocks | tests/unit/lane/run.sh lane_workload |
| SP1 job end with its output held by MR1 | no early job done | 192 of 276 SP1 job ends held, none early; the `!out_full` mutant fails | tests/unit/lane/run.sh lane_drain, lane_drain_early |
| hold buffers | under 8% of cell area | 1.33% (1,714 buffers) | scripts/check_hold_buffers |
| power, decode workload | | 138.4 mW at the typical corner (clock network 51.0 mW) | signoff power |
| static IR drop per rail | 2% at 1.25 x peak | slow corner, share of 1.08 V: decode 0.89% VDD, 0.81% VSS (1.25 x 126.5 mW); BIST 0.79% / 0.71%. Typical, share of 1.2 V: decode 0.70% / 0.71% (1.25 x 138.4 mW); BIST 0.74% / 0.61%. Sign-off 0.34% VDD / 0.42% VSS at 138.4 mW | scripts/check_ir and signoff ir |
| utilization, final database | 53% | 53.22% (cells 2.108 mm2, SRAMs 0.993 mm2) | scripts/check_outline |
| outline | die 6.38 to 6.51 mm2, aspect 1.47 to 1.53 | 3078.72 x 2090.34 um, 6.436 mm2, aspect 1.473 | signoff goals |
| antenna | none over the kit's ratios | none | signoff antenna |
| router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass (SRAMs as black boxes, density not checked) | signoff routing, drc, lvs |
| centre SRAM seam, flat DRC deck with the macros | no marker beyond the macros' own | none (3.0 um gap; 0 markers beyond the macros' own) | scripts/check_seam |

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

Against release 1.0, release 1.1 changes what chip integration sees in the
clock insertion (clk 2.856 ns against 2.758 ns), in power (138.4 mW against
168.1 mW) and in the hand-off views, which `make views` wrote from the release
1.1 database. doc/integration.rst and doc/test.rst give release 1.1's figures.

## RTL freeze

The RTL was frozen at commit 9d3a2f3, after the crossings check on the first
netlist with a clock tree showed that BIST completions could be lost (review
row S8 in doc/design_review.rst). From there on an RTL change needs a reason
from a report, a review or a failing test. Two changes followed, both in
commit 9c40fc7: the loader registers the lanes' availability (S10, from run 8's
worst setup paths) and the port-B BIST step reads both backgrounds (S7).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface.rst, design_review.rst, verification.rst, integration.rst (for chip integration), test.rst (scan and BIST for the test engineer) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, and a SymbiYosys proof of the BIST clock gate in tb/formal |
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
OpenROAD and OpenSTA, KLayout, SymbiYosys for the proof in tb/formal, Python 3
with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS`
counts as signed off.

## Build and sign-off

| command | what it does |
|---|---|
| `make ci` | the test command (below) |
| `make finish` | synthesis, floorplan, scan, placement, clock tree, routing, ECO (TAP clock feed, edits at the drivers of the last failing paths, clock pin slew, hold) and GDS in build/route, each stage rerun only when its inputs change |
| `make signoff` | `make finish`, the databases' md5 (`make digests`, kept in build/checks/digests.txt), then `signoff run signoff/gander_t1d.toml` in full and the own checks in scripts/ on the final database; hours from a clean checkout |
| `make views` | the hand-off views in build/views: GDS, LEF abstract, Liberty and SPEF for the typical, slow and fast corners, netlists with and without supply pins, SDC for every mode, the scan chain description and the BIST description |

## Test

```
make ci
```

runs the model's self-checks, `signoff run signoff/gander_t1d.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its checks, the floorplan check and `signoff run --early` on the placed
database.
