"""Netlists, cell models and Verilator builds for the checks' own simulations."""

import os
import re
from pathlib import Path

from check_common import BUILD, THREADS

PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = PDK / "sg13g2_sram" / "verilog"
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Yosys leaves the integrated clock gates out of the Liberty models, so they are written here.
CLOCK_GATES = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def sram_models(check):
    names = [f"{name}.v" for name in SRAMS]
    names += ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    return [check.need(SRAM_MODELS / name, "SRAM model") for name in names]


def liberty_cells(check):
    """Zero-delay cell models from the typical Liberty, with the clock gates added."""
    liberty = check.need(PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "Liberty")
    models = BUILD / "cells" / "liberty_cells.v"
    models.parent.mkdir(parents=True, exist_ok=True)
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}.raw"
    check.run(["yosys", "-q", "-p", script], BUILD / "cells" / "yosys.log", 300)
    text = Path(f"{models}.raw").read_text()
    if "module sg13g2_sdfrbpq_1(" not in text or "module sg13g2_dllrq_1(" not in text:
        check.stop("Liberty models lack the scan flop or the lockup latch")
    models.write_text("`timescale 1ns/1ps\n" + text + CLOCK_GATES)
    return models


def write_netlist(check, database, netlist):
    netlist.parent.mkdir(parents=True, exist_ok=True)
    check.openroad("scripts/write_netlist.tcl", netlist.with_suffix(".log"), 600,
                   {"CHECK_ODB": str(database), "CHECK_NETLIST": str(netlist)})
    if not re.search(r"^module gander_t1d", netlist.read_text(), re.M):
        check.stop(f"no module gander_t1d in {netlist}")
    return netlist


def verilator(check, top, files, folder, timeout, options=()):
    """Builds a simulation binary in folder and returns its path."""
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "--Mdir", folder, "-o", top,
               "--output-groups", 8, "--output-split-cfuncs", 1000, "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-DFUNCTIONAL", *options, *files]
    check.run(command, Path(folder).with_suffix(".build.log"), timeout)
    binary = Path(folder) / top
    if not binary.is_file():
        check.stop(f"verilator built no {binary}")
    return binary
