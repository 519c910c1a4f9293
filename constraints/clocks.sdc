# Clocks of duc and duc4

# Periods by mode, in ps
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Hierarchy above duc's own instances, empty in duc and u_duc. in duc4
if {![info exists design_prefix]} {
  set design_prefix ""
}
if {$sdc_mode eq "shift"} {
  array set clock_period {clk_core 5000.0 clk_fh 5000.0 clk_jesd 5000.0 clk_ring 5000.0}
  set div2_edges {1 2 3}
  set div4_edges {1 2 3}
} else {
  array set clock_period {clk_core 740.7 clk_fh 2560.0 clk_jesd 4069.0 clk_ring 10000.0}
  set div2_edges {1 2 5}
  set div4_edges {1 2 9}
}

# Port clocks
foreach name {clk_core clk_fh clk_jesd clk_ring} {
  create_clock -name $name -period $clock_period($name) [get_ports $name]
}

# Divided clocks
# Each is declared on its level-1 divider gate output, so that every rising
# edge coincides with a clk_core edge. In shift mode scan_mode holds the gates
# open and both clocks follow clk_core edge for edge.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
  -edges $div2_edges [get_pins ${design_prefix}u_clock_reset.u_gate_div2.u_cell/GCLK]

# The clk_div4 gate passes every fourth clk_core pulse in mission mode.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
  -edges $div4_edges [get_pins ${design_prefix}u_clock_reset.u_gate_div4.u_cell/GCLK]
set clock_period(clk_div2) [expr {$clock_period(clk_core) * ([lindex $div2_edges 2] - 1) / 2.0}]
set clock_period(clk_div4) [expr {$clock_period(clk_core) * ([lindex $div4_edges 2] - 1) / 2.0}]

# Uncertainty
if {$sdc_mode eq "shift"} {
  array set setup_uncertainty {clk_core 150.0 clk_div2 150.0 clk_div4 150.0 clk_fh 150.0 clk_jesd 150.0 clk_ring 150.0}
} else {
  array set setup_uncertainty {clk_core 22.3 clk_div2 44.5 clk_div4 88.9 clk_fh 76.8 clk_jesd 122.1 clk_ring 300.0}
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
