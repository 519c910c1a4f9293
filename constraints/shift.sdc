# Scan shift mode of duc
set sdc_mode shift
source constraints/clocks.sdc

# Scan shift
# Shift holds scan_mode high, which opens the divider gates and releases the
# synchronous resets. scan_en stays free and is timed from its budget, so its
# paths to the lane gates and to the scan enable of every flop are checked, and
# so are both inputs of every scan flop.
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
