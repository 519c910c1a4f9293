# Layout constraints of duc4

# Mission clocks with the scan controls free
# duc4 holds duc as u_duc, so the clocks, ports and crossings of duc serve
# under that prefix.
set design_prefix u_duc.
set sdc_mode func
source constraints/clocks.sdc
source constraints/ports.sdc
# Search the crossings inside duc's own logic alone
# A lane's model lists its pins under every lane clock, so the lanes stay out
# of the search like the two-port memories, and their one crossing pin is
# bounded on its own.
lappend macro_cells lane
source constraints/crossings.sdc
source constraints/duc4/lanes.sdc
