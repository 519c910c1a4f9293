# Layout constraints of lane

# Mission clocks with the scan controls free
set sdc_mode func
source constraints/lane/clocks.sdc
source constraints/lane/ports.sdc
source constraints/lane/crossings.sdc
