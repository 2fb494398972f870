source constraints/clocks.sdc

# MODE
# Capture runs at the functional periods from the scan state, with the reset synchronizer bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
