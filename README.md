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

**Status: not signed off.** The RTL is frozen at commit 9d3a2f3. Run 8 took
it through every stage of `make` to GDS, and `signoff run` judged that
database in every mode (runs/routed_pass.rst). The verdict is SIGNOFF FAIL
on two checks, slack (setup at the slow corner, hold in shift mode) and
electrical (slew, capacitance, fanout and port buffers). The other 27 checks pass, routing,
DRC and LVS among them. The open items stand in signoff/pending with their
figures. The bench, coverage and
mutant figures come from commit 9d3a2f3, the layout figures from run 8, both
listed in [runs/README.rst](runs/README.rst).

| target | limit | measured | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | signoff bench, workload run |
| bench runs on the RTL | all pass | 17 of 17 items | signoff bench |
| coverage, lines and branches | 90% | pass | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | pass | signoff mutants |
| synthesized cells, buffers and ties aside | at most 93,000 | 90,914 | flow synthesis |
| utilization, routed | 53% planned | 54.6% (cells 2.10 mm2, SRAMs 0.99 mm2) | run 8 |
| setup and hold, every mode and corner | met | setup -0.945 ns slow in func, capture, mbist and jtag; hold -1.409 ns in shift (open) | signoff slack, run 8 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer on every port | 228 slew, 52 capacitance and 4 fanout pins over, 186 ports unbuffered (open) | signoff electrical, run 8 |
| power on the decode workload | | 161.9 mW at the typical corner | signoff power, run 8 |
| clk insertion delay / register skew | 3.0 ns / 0.6 ns | 2.585 ns / 0.405 ns | scripts/check_clock, run 8 |
| SRAM clock pins ahead of the register mean | 0.35 +/- 0.1 ns | 0.300 to 0.435 ns | scripts/check_clock, run 8 |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16, 0.10%, 231.4 um; shift simulation clean | scripts/check_chains, run 8 |
| hold buffers | under 8% of cell area | 0.71% | scripts/check_hold_buffers, run 8 |
| static IR drop per rail | 2% at 1.25 x peak | 0.59% (own check); sign-off ir pass | scripts/check_ir, run 8 |
| router violations, DRC, LVS | none | 0 router violations, DRC and LVS pass (SRAMs as black boxes) | signoff routing, drc, lvs, run 8 |

## RTL freeze

The RTL was frozen at commit 9d3a2f3, after the crossings check on the first
netlist with a clock tree showed that BIST completions could be lost (review
row S8 in doc/design_review.rst). From there on an RTL change needs a reason
from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface.rst, design_review.rst, verification.rst |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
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
OpenROAD and OpenSTA, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS`
counts as signed off.

## Build and sign-off

| command | what it does |
|---|---|
| `make ci` | the test command (below) |
| `make finish` | synthesis, floorplan, scan, placement, clock tree, routing, ECO and GDS in build/route, each stage rerun only when its inputs change |
| `make signoff` | `make finish`, then `signoff run signoff/gander_t1d.toml` in full and the own checks in scripts/ on the final database; hours from a clean checkout |
| `make views` | the hand-off views in build/views: GDS, LEF abstract, Liberty for the slow and fast corners, netlists, SPEF for each corner, SDC for every mode and the scan chain description |

## Test

```
make ci
```

runs the model's self-checks, `signoff run signoff/gander_t1d.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its checks, the floorplan check and `signoff run --early` on the placed
database.
