source /opt/signoff/sdc.tcl

# CODE-BLOCK AND COEFFICIENT STREAMS
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports {cb_valid cb_last cb_data[*] cf_ready}]
set stream_outputs [get_ports {cb_ready cf_valid cf_last cf_data[*]}]
set_input_delay {*}$core_clock -max 3.9 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.5 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# AHB-LITE
# The fabric releases hresetn on an hclk edge, so the release is timed as recovery like a request input.
set fabric_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric_clock -max 11.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 11.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# TAP
set test_clock [at_mean_arrival tck]
set_input_delay {*}$test_clock -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$test_clock -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max 16.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test_clock -min 0.0 [get_ports {tdo tdo_en}]
