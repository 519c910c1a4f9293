# Port drivers, loads and budgets of duc

# Chain clocks of the scan ports
set scan_clock {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 13} {
    lappend scan_clock clk_core
  } else {
    lappend scan_clock [lindex {clk_fh clk_jesd clk_ring} [expr {$chain - 13}]]
  }
}

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads, in fF
if {$sdc_mode eq "shift"} {
  set_load 5.0 [all_outputs]
} else {
  set_load 3.0 [get_ports fh_ready]
  set_load 10.0 [get_ports {jesd_data[*] jesd_valid}]
  set_load 5.0 [get_ports {ring_out_data[*] ring_out_frame scan_out[*]}]
}

source /opt/signoff/sdc.tcl

# Maximum input and output delays in ps, with a minimum of 0 for both
if {$sdc_mode eq "shift"} {
  array set port_budget {fronthaul {1000.0 1000.0} east {- 1000.0} ring {1000.0 1000.0} scan {1000.0 1000.0}}
} else {
  array set port_budget {fronthaul {900.0 900.0} east {- 1800.0} ring {5000.0 4500.0} scan {100.0 100.0}}
}

# West, fronthaul on clk_fh
set outside [at_mean_arrival clk_fh]
set fronthaul_inputs [get_ports {fh_data[*] fh_tag[*] fh_valid}]
set_input_delay {*}$outside -min 0.0 $fronthaul_inputs
set_input_delay {*}$outside -max [lindex $port_budget(fronthaul) 0] $fronthaul_inputs
set_output_delay {*}$outside -min 0.0 [get_ports fh_ready]
set_output_delay {*}$outside -max [lindex $port_budget(fronthaul) 1] [get_ports fh_ready]

# East, JESD204C transport on clk_jesd
set outside [at_mean_arrival clk_jesd]
set east_outputs [get_ports {jesd_data[*] jesd_valid}]
set_output_delay {*}$outside -min 0.0 $east_outputs
set_output_delay {*}$outside -max [lindex $port_budget(east) 1] $east_outputs

# South, register ring on clk_ring
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_input_delay {*}$outside -max [lindex $port_budget(ring) 0] $ring_inputs
set_output_delay {*}$outside -min 0.0 $ring_outputs
set_output_delay {*}$outside -max [lindex $port_budget(ring) 1] $ring_outputs

# Scan ports, each on its chain's clock
# In mission mode they carry no data. They keep 100 ps of outside delay on
# their chain's clock, so that the chain ends stay timed at the mission clocks.
for {set chain 0} {$chain < 16} {incr chain} {
  set outside [at_mean_arrival [lindex $scan_clock $chain]]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max [lindex $port_budget(scan) 0] [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max [lindex $port_budget(scan) 1] [get_ports "scan_out\[$chain\]"]
}

# Scan enable
# scan_mode is static and held by case analysis in both modes, so it has no
# budget. Shift mode times scan_en on clk_core with the scan budget, because
# it changes between shift and capture. Mission mode holds it low, and the
# layout leaves it untimed because it reaches every clock domain.
if {$sdc_mode eq "shift"} {
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
  set_input_delay {*}$outside -max [lindex $port_budget(scan) 0] [get_ports scan_en]
}
