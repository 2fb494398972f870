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

![placed layout](runs/3_place.png)

**Status: not signed off.** The design is synthesized, scan-inserted and
placed, and the RTL bench, coverage and mutants pass under the sign-off
command. A first pass reached GDS with detailed routing stopped at about
30,700 violations (runs/first_full_pass.rst), so routing, timing after
extraction and the full sign-off run in every mode are open. The bench,
coverage and mutant figures come from commit f0028f9, the placed ones from
run 5 (commit 8c1b361) and the routed ones from run 6, both in
[runs/README.rst](runs/README.rst).

| target | limit | measured | from |
|---|---|---|---|
| throughput, symbols per lane per 1000 cycles | at least 2000 | 2115 | signoff bench, workload run |
| bench runs on the RTL | all pass | 12 of 12 | signoff bench |
| coverage, lines and branches | 90% | pass | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | pass | signoff mutants |
| synthesized cells, buffers and ties aside | at most 93,000 | 89,504 | flow synthesis |
| placed utilization | 53% | 51.0% | run 5, placed |
| placed setup slack, slow corner, func | no worse than -0.43 ns before the first full run | -0.32 ns | run 5, placed |
| early sign-off (lock, sdc, constrained, exceptions) | pass | pass, every mode | signoff --early on the placed database |
| scan chains | 16, lengths within 1%, hops up to 250 um | 16, 0.10%, 213 um | run 5 |
| setup and hold in every mode, routed | met | open | |
| static IR drop per rail | 2% at 1.25 x peak | 0.48% (placed, estimate) | scripts/check_ir on run 4 |
| insertion delay / register skew, clk | 3.0 ns / 0.6 ns | 2.81 ns / 0.79 ns at global route | run 6 |
| hold buffers | under 8% of cell area | 1.04% | run 6 |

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
