# Scan shift mode of duc4
set design_prefix u_duc.
set sdc_mode shift
source constraints/clocks.sdc

# Scan shift
# Shift holds both scan controls high. scan_mode opens the divider gates and
# scan_en the lane gates.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source constraints/ports.sdc
source constraints/crossings.sdc
