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

**Status: release 1.0, SIGNOFF PASS.** Run 11 took the RTL of commit 9c40fc7 through
every stage of `make` on the locked outline with the flow of commit 22b822f
(runs/release.rst). The release run then built the same flow from a clean
checkout with an empty build folder and ran `make signoff`: every stage, the
full `signoff run signoff/gander_t1d.toml --record` and the own checks in
scripts/. Its final database is bit for bit run 11's. `signoff run` gave SIGNOFF PASS: 28
checks pass, among them slack in every mode and corner, electrical, antenna,
DRC, LVS, equivalence, crossings, clocks, IR and the outline goals, and lock,
frozen, rebuilt, levels, faults and record have nothing to judge there (lock
because the release checkout's folder holds no locked limits to compare;
`signoff run --only lock` on the working checkout passes).
signoff/pending and tb/pending are empty. One own check misses its target:
scripts/check_outline reads 54.40% utilization of the final database against
53% within 1% (below the table), so `make signoff` ended with an error after
its last check. Every figure in the table comes from the release run; run 11,
whose final database is the same bit for bit, gave the same figures. Both runs
are listed in [runs/README.rst](runs/README.rst).

| target | limit | measured | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | signoff bench, workload run |
| bench runs on the RTL | all pass | 17 of 17 items | signoff bench |
| coverage, lines and branches | 90% | pass | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | pass, 6 survivors (doc/verification.rst) | signoff mutants |
| cells, synthesized / placed | planned 91,000, at most 136,500 | 97,336 synthesized (89,903 logic), 117,372 placed at the end; the size check passes | signoff size and placement |
| setup, func, capture, mbist and jtag | met | 0.031 ns slow, 2.005 ns typical, 2.271 ns fast | signoff slack |
| setup, shift | met | 17.690 ns slow | signoff slack |
| hold, func, capture, mbist and jtag | met | 0.124 ns slow, 0.088 ns typical, 0.049 ns fast | signoff slack |
| hold, shift | met | 0.064 ns slow, 0.037 ns typical, 0.015 ns fast | signoff slack |
| MQ symbol loop, setup slow | met | 0.314 ns over 540 endpoints | scripts/endpoint_groups on sign-off's func/slow report |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer on every switching port | all met, 46 of 46 items | signoff electrical |
| clk insertion / register skew | 3.0 / 0.6 ns | 2.758 / 0.461 ns | scripts/check_clock |
| hclk insertion / register skew | 3.0 / 0.6 ns | 2.464 / 0.008 ns | scripts/check_clock |
| tck insertion / register skew | 3.0 / 0.6 ns | 2.644 / 0.063 ns | scripts/check_clock |
| registers on port paths near their clock's mean | sign-off's clocks check | pass, 52 of 52 items | signoff clocks |
| SRAM clock pins ahead of the clk register mean | 0.35 +/- 0.1 ns | 0.331 to 0.402 ns | scripts/check_clock |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16 of 991 and 992 flops, 0.10%, 2 lockup latches; longest hop 232.5 um | scripts/check_chains |
| scan shift simulation, final netlist | no wrong bit | 31,767 bits, none wrong | scripts/sim_scan_shift |
| BIST simulation, final netlist | every macro from AHB-Lite and TAP | 20 of 20 runs pass, 5,893 and 12,805 cycles | scripts/sim_bist |
| four-state reset check, RTL and final netlist | no unknown after reset | none in 3,052 ns of each | scripts/sim_four_state |
| five-cycle state handoff | under 5 cycles | longest wait 1 cycle over 46 workload code-blocks | tests/unit/lane/run.sh lane_workload |
| hold buffers | under 8% of cell area | 1.14% | scripts/check_hold_buffers |
| power, decode workload | | 168.1 mW at the typical corner | signoff power |
| static IR drop per rail | 2% at 1.25 x peak | 0.66% VDD, 1.30% VSS (own check, decode at 1.25 x 168.1 mW); BIST 0.53% / 1.22%; sign-off 0.41% VDD / 0.51% VSS at 168.1 mW | scripts/check_ir and signoff ir |
| utilization, final database | 53% | 54.40% (cells 2.177 mm2, SRAMs 0.993 mm2; missed) | scripts/check_outline |
| outline | die 6.38 to 6.51 mm2, aspect 1.47 to 1.53 | 3078.72 x 2090.34 um, 6.436 mm2, aspect 1.473 | signoff goals |
| antenna | none over the kit's ratios | none | signoff antenna |
| router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass (SRAMs as black boxes, density not checked) | signoff routing, drc, lvs |
| centre SRAM seam, flat DRC deck with the macros | no marker beyond the macros' own | none (3.0 um gap; 0 markers beyond the macros' own) | scripts/check_seam |

The one own check that misses its target:

- check_outline: utilization of the final database is 54.40% against 53%
  within 1% (at most 53.53%). The core is the locked outline's; the globally
  placed design fills 50.3% of it, and the clock tree, repair and hold
  buffers add the rest. Of the 2.177 mm2 of cells, 0.142 mm2 are the tree's
  3,126 sg13g2_buf_16 buffers and 0.018 mm2 its 949 dummy loads. Six
  attempts have been made. The largest die the outline allows (run 10) was
  dropped; a tree of sg13g2_buf_8 without dummy loads (runs 12 to 16) meets
  the target, and the question has been setup after routing: run 13 missed
  by 0.199 ns, run 14 by 0.368 ns, run 15 was stopped at -0.031 ns at its
  first route. Run 16 (branch run-16, flow of commit 90b91dc) closes the last
  paths in the ECO stage by edits at their weak drivers, and from a clean
  checkout `make signoff` gave setup +0.048 ns and hold +0.031 ns (shift,
  fast) in every mode and corner, 53.22% utilization and every own check
  passing, but SIGNOFF FAIL on one item: the clock pin of
  g_lane[1].u_lane.bp_req[30] at 155.5 ps of slew at the typical corner,
  against 150 ps. Commit 7516108 on the branch has the ECO stage size up the
  clock buffer behind such a pin; on run 16's routed database
  `signoff run --only clocks,slack,electrical` then passed (123.5 ps), but
  it has not yet been through a full sign-off (nor has commit 79fe235,
  which ends the detailed route stage after its first route and gives the
  same routed database). Main builds release 1.0 until a run of the branch gives SIGNOFF
  PASS. The record is [runs/utilization.rst](runs/utilization.rst); the
  flows of runs 13 to 15 are on the branch run-13.

## Release 1.0

Release 1.0 is commit 2c432e1, on which the release run ran `make signoff`
from a clean checkout (flow of commit 22b822f, RTL of commit 9c40fc7; 2c432e1
only emptied signoff/pending). On main, later commits change documents and
records; the flow changes of runs 12 and 13 were made and reverted, so the
flow, constraints and RTL on main are those of 2c432e1 (`make finish` on
the release database keeps every stage). Verdict: SIGNOFF PASS. Open items: none in signoff/pending or tb/pending; scripts/check_outline
misses (above). The hand-off views (`make views`) come from the release run's
database; doc/integration.rst and doc/test.rst give their figures.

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
| `make finish` | synthesis, floorplan, scan, placement, clock tree, routing (with a timing repair on the routed wires), ECO and GDS in build/route, each stage rerun only when its inputs change |
| `make signoff` | `make finish`, then `signoff run signoff/gander_t1d.toml` in full and the own checks in scripts/ on the final database; hours from a clean checkout |
| `make views` | the hand-off views in build/views: GDS, LEF abstract, Liberty and SPEF for the typical, slow and fast corners, netlists with and without supply pins, SDC for every mode, the scan chain description and the BIST description |

## Test

```
make ci
```

runs the model's self-checks, `signoff run signoff/gander_t1d.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its checks, the floorplan check and `signoff run --early` on the placed
database.
