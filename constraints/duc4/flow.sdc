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

# Hold of the scan enable
# Shift mode times scan_en with no minimum delay after the clk_core mean
# arrival. The layout takes that minimum alone, so that hold repair covers
# the scan enables, and leaves their setup to the 5 ns shift clock.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
