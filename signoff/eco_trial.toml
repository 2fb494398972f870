# Configuration of the trial metal-only change (make eco-trial, flow/eco_trial.tcl), run as
# `signoff run signoff/eco_trial.toml --only frozen --out build/signoff_trial`. The trial is not released:
# its database changes the function of one AHB-Lite slave register, so only the frozen check is run on it.
include = "signoff/gander_t1d.limits.toml"
design = "design.json"
name = "gander_t1d_eco_trial"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/trial/6_final.odb"
gds = "build/trial/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# A metal-only change: every cell of the released database, fill included, in the same place, with the pins
# and the outline unchanged. The wiring of Metal1 to TopMetal1 and their vias may change.
[frozen]
start = "build/route/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a late fix is made in Metal1 to TopMetal1 and their vias only, on the spare cells placed in the base"
