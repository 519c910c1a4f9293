# Mission mode of lane
set sdc_mode func
source constraints/lane/clocks.sdc

# Scan off
# Mission mode holds both scan controls low, so every scan flop takes its
# functional input.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/lane/ports.sdc
source constraints/lane/crossings.sdc
