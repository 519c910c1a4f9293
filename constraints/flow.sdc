# Layout constraints of duc

# Mission clocks with the scan controls free
# No case analysis holds scan_mode or scan_en, so that the shift paths through
# every scan input are timed and get hold repair as well.
set sdc_mode func
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
