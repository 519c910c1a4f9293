# Scan shift mode of lane
set sdc_mode shift
source constraints/lane/clocks.sdc

# Scan shift
# scan_mode reaches nothing in the lane and is held high as in duc4. scan_en
# stays free and is timed from its budget to the scan enable of every flop.
set_case_analysis 1 [get_ports scan_mode]

source constraints/lane/ports.sdc
source constraints/lane/crossings.sdc
