# Clocks of lane

# Periods by mode, in ps
# In shift mode the top's divider gates are open, so both divided clocks are
# clk_core at the scan rate.
if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode eq "shift"} {
  array set clock_period {clk_div4 5000.0 clk_div2 5000.0 clk_fh 5000.0}
} else {
  array set clock_period {clk_div4 2963.0 clk_div2 1481.5 clk_fh 2560.0}
}

# Divided clocks at the east edge
# The ungated and the gated clk_div4 branch enter on two ports and are one
# clock. Both divided clocks are pulses of clk_core, high for half a clk_core
# cycle, and every clk_div4 edge meets a clk_div2 edge.
set core_half_period [expr {$sdc_mode eq "shift" ? 2500.0 : 370.35}]
if {[info exists clocks_by_port] && $clocks_by_port} {
  # The timing model gives clock-tree arcs to the first port of a clock only,
  # so the views give the gated branch a clock of its own.
  create_clock -name clk_div4 -period $clock_period(clk_div4) -waveform [list 0.0 $core_half_period] \
    [get_ports clk_div4_free]
  create_clock -name clk_lane_div4 -period $clock_period(clk_div4) -waveform [list 0.0 $core_half_period] \
    [get_ports clk_lane_div4]
} else {
  create_clock -name clk_div4 -period $clock_period(clk_div4) -waveform [list 0.0 $core_half_period] \
    [get_ports {clk_div4_free clk_lane_div4}]
}
create_clock -name clk_div2 -period $clock_period(clk_div2) -waveform [list 0.0 $core_half_period] \
  [get_ports clk_lane_div2]

# Fronthaul clock at the west edge
create_clock -name clk_fh -period $clock_period(clk_fh) [get_ports clk_fh]

# Uncertainty
if {$sdc_mode eq "shift"} {
  array set setup_uncertainty {clk_div4 150.0 clk_div2 150.0 clk_fh 150.0}
} else {
  array set setup_uncertainty {clk_div4 88.9 clk_div2 44.5 clk_fh 76.8}
}
if {[llength [get_clocks -quiet clk_lane_div4]] > 0} {
  set setup_uncertainty(clk_lane_div4) $setup_uncertainty(clk_div4)
}
foreach name [array names setup_uncertainty] {
  set_clock_uncertainty -setup $setup_uncertainty($name) [get_clocks $name]
  set_clock_uncertainty -hold 8.0 [get_clocks $name]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros have a typical view only, so they take twice the cell derate.
set macro_cells {fakeram* fakeregfile*}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap name $macro_cells {string cat */ $name}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap name $macro_cells {string cat */ $name}]]
