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
# Both divided clocks are pulses of clk_core, high for half a clk_core cycle,
# and every clk_div4 edge meets a clk_div2 edge. The ungated and the gated
# clk_div4 branch enter on two ports, and each is a clock of its own, because
# the top delivers them by separate branches and the timing model gives
# clock-tree arcs to the first port of a clock only.
set core_half_period [expr {$sdc_mode eq "shift" ? 2500.0 : 370.35}]
create_clock -name clk_div4 -period $clock_period(clk_div4) -waveform [list 0.0 $core_half_period] \
  [get_ports clk_div4_free]
create_clock -name clk_lane_div4 -period $clock_period(clk_div4) -waveform [list 0.0 $core_half_period] \
  [get_ports clk_lane_div4]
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
set setup_uncertainty(clk_lane_div4) $setup_uncertainty(clk_div4)
foreach name [array names setup_uncertainty] {
  set_clock_uncertainty -setup $setup_uncertainty($name) [get_clocks $name]
  set_clock_uncertainty -hold 8.0 [get_clocks $name]
}

# Uncertainty between the core-family ports
# A path from one of these ports to another inside the lane is timed against
# the context of duc4: the capture clock's own uncertainty plus what the top's
# delivery adds between the two ports.
source constraints/lane/context.tcl
foreach launch {clk_div4 clk_lane_div4 clk_div2} {
  foreach capture {clk_div4 clk_lane_div4 clk_div2} {
    if {$launch eq $capture} {
      continue
    }
    set_clock_uncertainty -setup [expr {$setup_uncertainty($capture) + $lane_context(setup,$launch,$capture)}] \
      -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {8.0 + $lane_context(hold,$launch,$capture)}] \
      -from [get_clocks $launch] -to [get_clocks $capture]
  }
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
