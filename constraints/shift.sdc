# CLOCKS
# The tester drives clk and hclk from one 25 MHz source, in phase, so chains cross between them through lockup latches.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift selects the scan input of every flip-flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The TAP is off the chains and the tester holds tck low and every reset inactive while shifting.
set_case_analysis 0 [get_ports tck]
set_case_analysis 1 [get_ports {rst_n hresetn trst_n}]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# TESTER PINS
# The tester drives every data input and strobes every output at 40% of its period, scan ports and functional
# ports alike. Each interface counts from the clock that launches or captures it there: AHB-Lite from hclk and
# the rest from clk. The TAP ports stay on clk, because tck is held low and no TAP flop moves while shifting.
set shift_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set shift_inputs [get_ports {cb_valid cb_last cb_data[*] cf_ready tms tdi scan_in[*]}]
set shift_outputs [get_ports {cb_ready cf_valid cf_last cf_data[*] tdo tdo_en scan_out[*]}]
set_input_delay {*}$shift_clock -max 16.0 $shift_inputs
set_input_delay {*}$shift_clock -min 0.0 $shift_inputs
set_output_delay {*}$shift_clock -max 16.0 $shift_outputs
set_output_delay {*}$shift_clock -min 0.0 $shift_outputs
set_input_delay {*}$bus_clock -max 16.0 $ahb_inputs
set_input_delay {*}$bus_clock -min 0.0 $ahb_inputs
set_output_delay {*}$bus_clock -max 16.0 $ahb_outputs
set_output_delay {*}$bus_clock -min 0.0 $ahb_outputs
