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

**Status: not signed off.** Run 9 took the RTL of commit 9c40fc7 through every
stage of `make` on the locked outline, and `signoff run` judged that database
in every mode (runs/closure_pass.rst). The verdict is SIGNOFF FAIL: 26 checks pass, among them routing, LVS, equivalence, crossings, clocks, IR and the outline goals, and three fail, slack (setup by 0.067 ns on 11 endpoints, hold by up to 0.029 ns), electrical (37 slew pins, one capacitance pin, 32 scan ports without buffers) and DRC (8 pSD.k markers). The open items stand in
signoff/pending with their figures, and the own checks that miss their target
are listed below the table. Every figure comes from run 9 and its sign-off
run, listed in [runs/README.rst](runs/README.rst). Run 9 was built from the flow and RTL of
commit 17dae04, and later commits change only documents, records and the own
checks' lists.

| target | limit | measured | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | signoff bench, workload run |
| bench runs on the RTL | all pass | 17 of 17 items | signoff bench |
| coverage, lines and branches | 90% | pass | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | pass, 6 survivors (doc/verification.rst) | signoff mutants |
| cells, synthesized / logic / placed | planned 91,000, at most 136,500 | 97,346 synthesized (91,358 without ABC's buffers), 114,526 placed at the end; size check passes | signoff size, run 9 |
| setup, func, capture, mbist and jtag | met | -0.067 ns slow (11 endpoints), 2.301 ns typical, 3.133 ns fast | signoff slack, run 9 |
| setup, shift | met | 17.660 ns slow | signoff slack, run 9 |
| hold, func, capture, mbist and jtag | met | 0.057 ns slow, 0.043 ns typical, -0.003 ns fast (one scan input) | signoff slack, run 9 |
| hold, shift | met | 0.006 ns slow, -0.005 ns typical, -0.029 ns fast (scan_in ports without buffers); output hold 0.152 ns fast | signoff slack, run 9 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer on every switching port | 37 slew pins (0.628 against 0.595 ns), 1 capacitance pin (65.3 against 64 fF), fanout met, 32 scan ports unbuffered | signoff electrical, run 9 |
| clk insertion / register skew | 3.0 / 0.6 ns | 2.715 / 0.479 ns | scripts/check_clock, run 9 |
| hclk insertion / register skew | 3.0 / 0.6 ns | 2.431 / 0.007 ns | scripts/check_clock, run 9 |
| tck insertion / register skew | 3.0 / 0.6 ns | 2.728 / 0.211 ns | scripts/check_clock, run 9 |
| SRAM clock pins ahead of the clk register mean | 0.35 +/- 0.1 ns | 0.247 to 0.457 ns (missed) | scripts/check_clock, run 9 |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16 of 991 and 992 flops, 0.10%, 2 lockup latches; longest hop 380.5 um (missed) | scripts/check_chains, run 9 |
| scan shift simulation, final netlist | no wrong bit | 31,767 bits, none wrong | scripts/sim_scan_shift, run 9 |
| BIST simulation, final netlist | every macro from AHB-Lite and TAP | 20 of 20 runs pass, 5,893 and 12,805 cycles | scripts/sim_bist, run 9 |
| five-cycle state handoff | under 5 cycles | longest wait 1 cycle over 46 workload code-blocks | tests/unit/lane/run.sh lane_workload |
| hold buffers | under 8% of cell area | 0.81% | scripts/check_hold_buffers, run 9 |
| power, decode workload | | 165.5 mW at the typical corner | signoff power, run 9 |
| static IR drop per rail | 2% at 1.25 x peak | 0.84% VDD, 1.09% VSS (own check, decode at 1.25 x 165.5 mW); BIST 0.59% / 0.75%; sign-off 0.41% / 0.49% at 165.5 mW | scripts/check_ir and signoff ir, run 9 |
| utilization, placed | 53% | 54.12% (cells 2.160 mm2, SRAMs 0.993 mm2; missed) | scripts/check_outline, run 9 |
| outline | die 6.38 to 6.51 mm2, aspect 1.47 to 1.53 | 3078.72 x 2090.34 um, 6.436 mm2, aspect 1.473 | signoff goals, run 9 |
| router violations, DRC, LVS | none | 0 router violations; LVS passes; DRC fails on 8 pSD.k markers (SRAMs as black boxes, density not checked) | signoff routing, drc, lvs, run 9 |
| centre SRAM seam, flat DRC deck with the macros | no marker beyond the macros' own | none (3.0 um gap) | scripts/check_seam, run 9 |

The own checks of scripts/ that miss their target on run 9, with the cause
found:

- check_chains: ten chains start more than 250 um from their scan_in pin
  (380.5 um at most), because placement left few flip-flops near the south
  edge under the test pins.
- check_clock: four SRAMs' clock pins lead the register mean by up to 7 ps
  more or less than the 0.25 to 0.45 ns window. The roots and taps were split
  to a fanout of 8 after the SRAM branches had been lengthened.
- check_outline: placed utilization is 54.12% against 53% within 1%. The
  port and SRAM output buffers and repair with margins added 2.9% of cell
  area over run 8's.

What comes next for each open item is in runs/closure_pass.rst.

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
