# Layout constraints of duc4

# Mission clocks with the scan controls free
# duc4 holds duc as u_duc, so the clocks, ports and crossings of duc serve
# under that prefix.
set design_prefix u_duc.
set sdc_mode func
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
