kind = "block"
kit = "ihp-sg13g2"
cells = 91000                       # planned size of two lanes of six engines, about twice the first estimate

[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 times peak power, held at the decode workload's power

[routing]
top_layer = "TopMetal1"             # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.695                # a crossing or asynchronous input settles within one clk period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 8.695                   # 115 MHz
uncertainty_ns = [0.05, 0.261]      # hold 50 ps, setup 3%

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 20.0                    # 50 MHz fabric clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 40.0                    # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["cb_*", "cf_*"]             # adjacent neighbours
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]
against = "mean"

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 11.0]              # distant fabric
output_ns = [0.0, 11.0]
against = "mean"

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "capture", "mbist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_lane_symbols_per_kcycle"   # FIGURE lane_symbols_per_kcycle of the workload run
min = 2000

# OUTLINE
# 53% utilization of 3,093,344 um2 of cells and SRAMs placed at RTL freeze, on a 1.5 to 1 core of
# 2958.8 x 1972.6 um inside a 60 um ring margin; within 1%.
[[goal]]
figure = "die_area_um2"
min = 6380000
max = 6510000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
