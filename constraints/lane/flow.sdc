# Layout constraints of lane

# Mission clocks with the scan controls free
set sdc_mode func
source constraints/lane/clocks.sdc
source constraints/lane/ports.sdc
source constraints/lane/crossings.sdc

# Hold of the scan enable
# Shift mode times scan_en with no minimum delay after the clk_div4 mean
# arrival. The layout takes that minimum alone, so that hold repair covers
# the scan enables, and leaves their setup to the 5 ns shift clock.
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
