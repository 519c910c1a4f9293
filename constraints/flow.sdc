# Layout constraints of duc

# Mission clocks with the scan controls free
# No case analysis holds scan_mode or scan_en, so that the shift paths through
# every scan input are timed and get hold repair as well.
set sdc_mode func
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# Hold of the scan enable
# Shift mode times scan_en with no minimum delay after the clk_core mean
# arrival. The layout takes that minimum alone, so that hold repair covers
# the scan enables, and leaves their setup to the 5 ns shift clock.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
