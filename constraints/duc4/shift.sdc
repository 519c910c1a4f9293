# Scan shift mode of duc4
set design_prefix u_duc.
set sdc_mode shift
source constraints/clocks.sdc

# Scan shift
# Shift holds scan_mode high, which opens the divider gates. scan_en stays free
# and is timed from its budget, to the lane gates and into every lane.
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.sdc
# Search the crossings inside duc's own logic alone
# A lane's model lists its pins under every lane clock, so the lanes stay out
# of the search like the two-port memories, and their one crossing pin is
# bounded on its own.
lappend macro_cells lane
source constraints/crossings.sdc
source constraints/duc4/lanes.sdc
