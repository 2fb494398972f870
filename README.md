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

![placed layout](doc/layout.png)

**Status: not signed off.** The design is placed; clock tree, routing and the
full sign-off run are open. Figures below come from commit `HEAD` unless a row
names another run.

| target | limit | measured | run |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | bench workload (signoff bench) |
| bench runs | all pass | 12 of 12 | signoff bench |
| coverage, lines and branches | 90% | pass | signoff coverage |
| mutants | 26 of 30, 14 of 20 | pass | signoff mutants |
| synthesized cells, buffers and ties aside | at most 93,000 | see runs/ | flow synth |
| setup and hold, every mode | met | open | |
| static IR drop per rail | 2% at 1.25 x peak | open | |
| insertion delay / skew | 3.0 ns / 0.6 ns | open | |
| scan chains | within 1%, hop 250 um | open | |
| hold buffers | under 8% of cell area | open | |
| utilization | 53% | see runs/ | flow place |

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
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and run records |

## Tools

The project needs Yosys (with read_slang), Verilator 5, Icarus Verilog,
OpenROAD and OpenSTA, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS`
counts as signed off.

## Test

```
make ci
```

runs the model's self-checks, `signoff run signoff/gander_t1d.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its checks, the floorplan check and `signoff run --early` on the placed
database. `make signoff` is the full run outside CI.
