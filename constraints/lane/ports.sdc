# Port drivers, loads and budgets of lane

# Drivers and loads
# Every lane pin faces a top register or a short top path, so it is driven
# and loaded like a functional port of duc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Groups of pins by the clock at the far end
set fronthaul_inputs [get_ports {fh_write fh_stream[*] fh_second fh_advance[*] fh_data[*] fh_flush_request rst_fh_sn}]
set fronthaul_outputs [get_ports {fh_region_free[*] fh_lane_open fh_lane_gsm fh_flush_ack}]
set control_inputs [get_ports {cfg_request cfg_write cfg_table cfg_address[*] cfg_write_data[*]}]
set control_outputs [get_ports {cfg_ack cfg_read_data[*] lane_gate_enable}]
set ramp_inputs [get_ports {ramp_valid ramp_stream[*] ramp_rise_word[*] ramp_fall_word[*]}]
set ramp_outputs [get_ports {ramp_rise_address[*] ramp_fall_address[*]}]
set core_div4_inputs [get_ports {combiner_index[*]}]
set core_div4_outputs [get_ports {window_start[*] window_end[*] window_end_valid window_active}]
set core_div2_inputs [get_ports {hand_next_index[*]}]
set core_div2_outputs [get_ports {hand_valid hand_index[*] hand_data[*]}]
set reset_div4 [get_ports rst_div4_sn]
set reset_div2 [get_ports rst_div2_sn]

# Budgets in ps
# A path between the lane and a clk_core register of the top has one
# clk_core cycle, which ends one divided period after the launch edge less
# the rest of that cycle, so the outside delays of these pins count from the
# divided clock. Inputs from the combiner keep 600 ps of the cycle, because
# its registers face the lane's east edge, and the core resets keep 500 ps
# for their fan-out to every register of the lane. Outputs to the combiner
# keep half the cycle. Every outside delay also carries the 30 ps window
# between the top's sinks and the lane's, because one lane layout must meet
# the latest of them.
set window 30.0
if {$sdc_mode eq "shift"} {
  foreach group {fronthaul control core_div4 core_div2 reset_div4 reset_div2 scan} {
    set port_budget($group) {1000.0 1000.0}
  }
} else {
  set core_cycle 740.7
  array set port_budget [list \
    fronthaul [list [expr {1024.0 + $window}] [expr {1024.0 + $window}]] \
    control [list [expr {1185.2 + $window}] [expr {1185.2 + $window}]] \
    scan {100.0 100.0}]
  foreach {group clock input_share output_share} {
    core_div4 clk_div4 600.0 370.35
    core_div2 clk_div2 600.0 370.35
    reset_div4 clk_div4 500.0 -
    reset_div2 clk_div2 500.0 -
  } {
    set input [expr {$clock_period($clock) - $input_share + $window}]
    set output [expr {$output_share eq "-" ? "-" : $clock_period($clock) - $output_share + $window}]
    set port_budget($group) [list $input $output]
  }
}

# Lockstep loop budgets
# frame_timer leaves a top register, passes this lane's window compare to
# lane_ready, the top's AND of the four lanes to index_go, and every lane's
# index add and compare to its control registers, all in one clk_div4 cycle.
# The top takes 200 ps up to the lane pins and 300 ps from lane_ready back to
# index_go, the compare takes 700 ps, and the add and compare the rest of the
# cycle after the uncertainty and the window.
if {$sdc_mode eq "shift"} {
  array set loop_budget {frame_timer 1000.0 lane_ready 1000.0 index_go 1000.0}
} else {
  set loop_launch 200.0
  set loop_return 300.0
  set loop_compare 700.0
  set loop_budget(frame_timer) [expr {$loop_launch + $window}]
  set loop_budget(lane_ready) [expr {$clock_period(clk_div4) - $setup_uncertainty(clk_div4) \
    - $loop_budget(frame_timer) - $loop_compare}]
  set loop_budget(index_go) [expr {$loop_budget(frame_timer) + $loop_compare + $loop_return}]
}

# Fronthaul side on clk_fh
set outside [at_mean_arrival clk_fh]
set_input_delay {*}$outside -min 0.0 $fronthaul_inputs
set_input_delay {*}$outside -max [lindex $port_budget(fronthaul) 0] $fronthaul_inputs
set_output_delay {*}$outside -min 0.0 $fronthaul_outputs
set_output_delay {*}$outside -max [lindex $port_budget(fronthaul) 1] $fronthaul_outputs

# Ramp tables on the gated clk_div4
# The power ramp stands on the lane's gated branch, so its pins count from
# that branch's registers.
set outside [at_mean_arrival clk_lane_div4]
set_input_delay {*}$outside -min 0.0 $ramp_inputs
set_input_delay {*}$outside -max [lindex $port_budget(control) 0] $ramp_inputs
set_output_delay {*}$outside -min 0.0 $ramp_outputs
set_output_delay {*}$outside -max [lindex $port_budget(control) 1] $ramp_outputs

# Frame timer and ring on clk_div4
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -min 0.0 $control_inputs
set_input_delay {*}$outside -max [lindex $port_budget(control) 0] $control_inputs
set_output_delay {*}$outside -min 0.0 $control_outputs
set_output_delay {*}$outside -max [lindex $port_budget(control) 1] $control_outputs
set_input_delay {*}$outside -min 0.0 [get_ports {frame_timer[*] index_go}]
set_input_delay {*}$outside -max $loop_budget(frame_timer) [get_ports {frame_timer[*]}]
set_input_delay {*}$outside -max $loop_budget(index_go) [get_ports index_go]

# Combiner on clk_core, against clk_div4
set_input_delay {*}$outside -min 0.0 $core_div4_inputs
set_input_delay {*}$outside -max [lindex $port_budget(core_div4) 0] $core_div4_inputs
set_output_delay {*}$outside -min 0.0 $core_div4_outputs
set_output_delay {*}$outside -max [lindex $port_budget(core_div4) 1] $core_div4_outputs

# Reset sequencer on clk_core, against clk_div4
# rst_div4_sn reaches registers of both clk_div4 branches, and lane_ready
# leaves registers of both. They count from clk_div4, so the paths on the
# gated branch also carry the uncertainty between the two branches.
set_input_delay {*}$outside -min 0.0 $reset_div4
set_input_delay {*}$outside -max [lindex $port_budget(reset_div4) 0] $reset_div4
set_output_delay {*}$outside -min 0.0 [get_ports lane_ready]
set_output_delay {*}$outside -max $loop_budget(lane_ready) [get_ports lane_ready]

# Combiner and reset sequencer on clk_core, against clk_div2
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -min 0.0 [concat $core_div2_inputs $reset_div2]
set_input_delay {*}$outside -max [lindex $port_budget(reset_div2) 0] $reset_div2
set_input_delay {*}$outside -max [lindex $port_budget(core_div2) 0] $core_div2_inputs
set_output_delay {*}$outside -min 0.0 $core_div2_outputs
set_output_delay {*}$outside -max [lindex $port_budget(core_div2) 1] $core_div2_outputs

# Scan ports, each on its chain's clock
# Chains 0 to 2 run on the core-derived clocks and chain 3 on clk_fh. In
# mission mode they carry no data. The core-family chains run straight
# between the lane and duc4's scan ports, whose budgets count in clk_core
# cycles, so their pins keep the combiner's share of one clk_core cycle.
# The clk_fh chain keeps 100 ps of outside delay.
# A core-family chain is stitched by location after placement, so it may
# begin or end on any of the lane's core-family clocks, and each of its pins
# counts from the clock of the register that it meets. Before stitching the
# pins meet no register and count from clk_div4.
proc scan_pin_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  set clocks {}
  foreach pin $pins {
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
      if {[get_property $clock_pin is_register_clock]} {
        foreach clock [get_property $clock_pin clocks] {
          lappend clocks [get_name $clock]
        }
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    error "[get_full_name $port] meets registers of [join $clocks {, }]"
  }
  return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "clk_div4"}]
}
for {set chain 0} {$chain < 4} {incr chain} {
  foreach {direction port} [list in [get_ports "scan_in\[$chain\]"] out [get_ports "scan_out\[$chain\]"]] {
    if {$chain < 3} {
      set outside [at_mean_arrival [scan_pin_clock $port]]
      set budget [expr {$sdc_mode eq "shift" ? $port_budget(scan) : $port_budget(core_div4)}]
    } else {
      set outside [at_mean_arrival clk_fh]
      set budget $port_budget(scan)
    }
    if {$direction eq "in"} {
      set_input_delay {*}$outside -min 0.0 $port
      set_input_delay {*}$outside -max [lindex $budget 0] $port
    } else {
      set_output_delay {*}$outside -min 0.0 $port
      set_output_delay {*}$outside -max [lindex $budget 1] $port
    }
  }
}

# Scan enable
# Shift mode times scan_en on clk_div4 with the scan budget, as in duc, and
# scan_mode, held by case analysis, has none.
if {$sdc_mode eq "shift"} {
  set outside [at_mean_arrival clk_div4]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
  set_input_delay {*}$outside -max [lindex $port_budget(scan) 0] [get_ports scan_en]
}
