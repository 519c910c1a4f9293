# Scan shift mode of lane
set sdc_mode shift
source constraints/lane/clocks.sdc

# Scan shift
# Shift holds both scan controls high, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source constraints/lane/ports.sdc
source constraints/lane/crossings.sdc
