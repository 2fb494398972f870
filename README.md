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

**Status: not signed off.** Run 10 took the RTL of commit 9c40fc7 through
every stage of `make` on the locked outline, with the fixes that run 9's
reports pointed to, and `signoff run` judged that database in every mode
(runs/closure_fixes.rst). The verdict is SIGNOFF FAIL: 26 checks pass, among them DRC (the 8 pSD.k
markers of run 9 are gone), LVS, routing, equivalence, crossings, clocks, IR
and the outline goals, and three fail, slack (setup by 0.110 ns on 23
endpoints, hold by 0.029 ns on one SRAM input and by 0.011 ns on seven scan
inputs in shift), electrical (one SRAM output at 66.03 against 64 fF) and
antenna (one net). A run of those three checks against signoff/pending
gives OPEN for each.
The open items stand in signoff/pending with their figures, and the own
checks that miss their target are listed below the table. Every figure comes
from run 10 and its sign-off run, listed in [runs/README.rst](runs/README.rst).
Run 10 was built from the flow and RTL of commit
7a0a146, and later commits change only documents and records.

| target | limit | measured | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | signoff bench, workload run |
| bench runs on the RTL | all pass | 17 of 17 items | signoff bench |
| coverage, lines and branches | 90% | pass | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | pass, 6 survivors (doc/verification.rst) | signoff mutants |
| cells, synthesized / logic / placed | planned 91,000, at most 136,500 | 97,346 synthesized (91,358 without ABC's buffers), 114,807 placed at the end; the size check passes | signoff size, run 10 |
| setup, func, capture, mbist and jtag | met | -0.110 ns slow (23 endpoints), 1.438 ns typical, 1.906 ns fast | signoff slack, run 10 |
| setup, shift | met | 17.700 ns slow | signoff slack, run 10 |
| hold, func, capture, mbist and jtag | met | -0.029 ns slow (one SRAM data input), 0.052 ns typical, 0.004 ns fast | signoff slack, run 10 |
| hold, shift | met | -0.029 ns slow (the same SRAM input), 0.003 ns typical, -0.011 ns fast (7 paths from scan_in) | signoff slack, run 10 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer on every switching port | slew, fanout and port buffers met; 1 capacitance pin (SRAM A_DOUT[57], 66.03 against 64 fF) | signoff electrical, run 10 |
| clk insertion / register skew | 3.0 / 0.6 ns | 2.705 / 0.419 ns | scripts/check_clock, run 10 |
| hclk insertion / register skew | 3.0 / 0.6 ns | 2.451 / 0.008 ns | scripts/check_clock, run 10 |
| tck insertion / register skew | 3.0 / 0.6 ns | 3.396 / 0.924 ns (missed, tdo and tdo_en) | scripts/check_clock, run 10 |
| registers on port paths near their clock's mean | sign-off's clocks check | pass | signoff clocks, run 10 |
| SRAM clock pins ahead of the clk register mean | 0.35 +/- 0.1 ns | 0.351 to 0.401 ns | scripts/check_clock, run 10 |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16 of 991 and 992 flops, 0.10%, 2 lockup latches; longest hop 232.5 um | scripts/check_chains, run 10 |
| scan shift simulation, final netlist | no wrong bit | 31,767 bits, none wrong | scripts/sim_scan_shift, run 10 |
| BIST simulation, final netlist | every macro from AHB-Lite and TAP | 20 of 20 runs pass, 5,893 and 12,805 cycles | scripts/sim_bist, run 10 |
| five-cycle state handoff | under 5 cycles | longest wait 1 cycle over 46 workload code-blocks | tests/unit/lane/run.sh lane_workload |
| hold buffers | under 8% of cell area | 0.74% | scripts/check_hold_buffers, run 10 |
| power, decode workload | | 168.1 mW at the typical corner | signoff power, run 10 |
| static IR drop per rail | 2% at 1.25 x peak | 0.73% VDD, 1.30% VSS (own check, decode at 1.25 x 168.1 mW); BIST 0.78% / 1.22%; sign-off 0.41% / 0.51% at 168.1 mW | scripts/check_ir and signoff ir, run 10 |
| utilization, placed | 53% | 54.24% (cells 2.168 mm2, SRAMs 0.993 mm2; missed) | scripts/check_outline, run 10 |
| outline | die 6.38 to 6.51 mm2, aspect 1.47 to 1.53 | 3078.72 x 2090.34 um, 6.436 mm2, aspect 1.473 | signoff goals, run 10 |
| antenna | none over the kit's ratios | 1 net (u_loader.op_block[22], Metal3, 376.6 against 200) | signoff antenna, run 10 |
| router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass (SRAMs as black boxes, density not checked) | signoff routing, drc, lvs, run 10 |
| centre SRAM seam, flat DRC deck with the macros | no marker beyond the macros' own | none (3.0 um gap; 0 markers beyond the macros' own at the seam) | scripts/check_seam, run 10 |

The own checks of scripts/ that miss their target on run 10, with the cause
found:

- check_clock: tck's insertion is 3.396 ns and its skew 0.924 ns, over 3.0
  and 0.6 ns, through the two falling-edge TAP registers (tdo and tdo_en).
  The TAP's inverted branch hangs on the tck pin after the delay cells that
  bring tck's register mean to clk's, and adds 1.9 ns of its own over about
  3,500 um. Sign-off's clocks check, which holds registers on port paths to
  0.8 ns of their clock's mean at tck's period, passes.
- check_outline: utilization of the final database is 54.24% against 53%
  within 1%. A larger die within the outline limits was tried and put the
  globally placed design at 49.6%, below the 50% that the flow's CI check
  holds there, so the outline stayed at run 9's.

What comes next for each open item is in runs/closure_fixes.rst.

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
| `make finish` | synthesis, floorplan, scan, placement, clock tree, routing, ECO and GDS in build/route, each stage rerun only when its inputs change |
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
