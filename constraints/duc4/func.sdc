# Mission mode of duc4
set design_prefix u_duc.
set sdc_mode func
source constraints/clocks.sdc

# Scan off
# Mission mode holds both scan controls low, so the divider gates run, the
# lane gates follow their enables and every scan flop takes its functional
# input.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/ports.sdc
# Search the crossings inside duc's own logic alone
# A lane's model lists its pins under every lane clock, so the lanes stay out
# of the search like the two-port memories, and their one crossing pin is
# bounded on its own.
lappend macro_cells lane
source constraints/crossings.sdc
source constraints/duc4/lanes.sdc
