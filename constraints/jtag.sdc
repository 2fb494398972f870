source constraints/clocks.sdc

# MODE
# TAP access to BIST runs at the functional periods with both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
