include = "signoff/gander_t1d.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/route/6_final.odb"
gds = "build/route/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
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

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement; functional mode holds the test controls at 0"

# PORT BUDGETS BEYOND THE LOCKED ONES
# hresetn comes from the fabric master, released synchronously to hclk, so it has the AHB-Lite budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 11.0]

# In shift mode the tester drives and samples every port at the shift clock, with the scan ports' 40%.
[[timing.port]]
name = ["cb_*", "cf_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq", "hresetn", "tms", "tdi", "tdo", "tdo_en"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
