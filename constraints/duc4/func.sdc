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
source constraints/crossings.sdc
