# Scan shift mode of duc
set sdc_mode shift
source constraints/clocks.sdc

# Scan shift
# Shift holds both scan controls high. scan_mode opens the divider gates and
# releases the synchronous resets, and scan_en opens the lane gates and
# selects the scan input of every scan flop.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source constraints/ports.sdc
source constraints/crossings.sdc
