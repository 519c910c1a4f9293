# Hand-off views read back
source checks/layout_common.tcl
set tag views_readback

set side [check_setting READBACK_SIDE]
set mode [check_setting READBACK_MODE func]
set corner [check_setting READBACK_CORNER ss]
set handoff [check_setting READBACK_DIR build/handoff]
set out_file [check_setting READBACK_OUT]
if {$side ni {block model} || $out_file eq ""} {
  check_fail $tag "READBACK_SIDE must be block or model, and READBACK_OUT must be set"
}
puts "$tag: $side side, mode $mode, corner $corner"

# Pick the level
# READBACK_DESIGN names the views, duc by default. The block side reads the
# level's own constraints from READBACK_SDC_DIR, and READBACK_BLOCK_LIBERTY
# gives the models of the hardened blocks that the layout places, read first.
set design [check_setting READBACK_DESIGN duc]
set sdc_dir [check_setting READBACK_SDC_DIR constraints]
set block_liberty [check_setting READBACK_BLOCK_LIBERTY]

# Port groups by interface
set port_groups {
  fronthaul_in  {fh_data[*] fh_tag[*] fh_valid}
  fronthaul_out {fh_ready}
  east_out      {jesd_data[*] jesd_valid}
  ring_in       {ring_in_data[*] ring_in_frame}
  ring_out      {ring_out_data[*] ring_out_frame}
  scan_in       {scan_in[*]}
  scan_out      {scan_out[*]}
  scan_controls {scan_en scan_mode}
}
set port_clocks {clk_core clk_fh clk_jesd clk_ring}

proc corner_file {file corner} {
  return [string map [list _SS_ _[string toupper $corner]_] $file]
}

proc read_text {file} {
  if {![file readable $file]} {
    check_fail $::tag "cannot read $file"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# Worst slack of the paths from or to a port group, or "-" without a path
proc worst_slack {ports delay} {
  set worst ""
  foreach direction {-from -to} {
    set paths [find_timing_paths $direction $ports -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.1f $worst]
}

proc write_slacks {file} {
  set channel [open $file w]
  foreach {group patterns} $::port_groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      close $channel
      check_fail $::tag "no port matches $patterns"
    }
    set line "$group [llength $ports] [worst_slack $ports max] [worst_slack $ports min]"
    puts $channel $line
    puts "$::tag: $line"
  }
  close $channel
}

if {$side eq "block"} {
  # Time the routed block flat
  # With CHECK_NETLISTS the hardened blocks are timed from their own
  # netlists and extraction instead of their models (checks/flat_common.tcl).
  if {[check_setting CHECK_NETLISTS] ne ""} {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_SDC) $sdc_dir/$mode.sdc
    source checks/flat_common.tcl
    load_flat_timing $tag
  } else {
    foreach file $block_liberty {
      read_text $file
      read_liberty $file
    }
    foreach file $liberty_files {
      read_liberty [corner_file $file $corner]
    }
    read_db [check_setting CHECK_DB build/final/duc.odb]
    read_spef $handoff/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc

    # Take the timer settings of the models' own timing
    set settings [check_setting READBACK_TIMER_SETTINGS]
    if {$settings ne ""} {
      if {![file readable $settings]} {
        check_fail $tag "cannot read the timer settings '$settings'"
      }
      source $settings
      puts "$tag: timer settings $settings"
    }
  }

  # Record where the budgets start
  # Each port budget counts from the arrival at the register nearest the mean
  # of its clock, which the model side needs as the outside clock's latency.
  set channel [open [check_setting READBACK_CLOCKS] w]
  foreach clock $port_clocks {
    set words [at_mean_arrival $clock]
    set pin_index [lsearch $words -reference_pin]
    if {$pin_index < 0} {
      close $channel
      check_fail $tag "$clock has no register on its tree"
    }
    set pin [lindex $words [expr {$pin_index + 1}]]
    set line [format "%s %.1f %.1f" $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    puts $channel $line
    puts "$tag: latency $line ([get_full_name $pin])"
  }
  close $channel
  write_slacks $out_file
  exit
}

# Make a wrapper around the black box
set lef_file $handoff/$design.lef
set lef [read_text $lef_file]
set buses {}
set wires {}
foreach {match name direction} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\S+) ;\n    USE SIGNAL} $lef] {
  set base $name
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  set direction [string tolower $direction]
  if {$index eq ""} {
    dict set buses $base [list $direction -1]
  } elseif {![dict exists $buses $base] || [lindex [dict get $buses $base] 1] < $index} {
    dict set buses $base [list $direction $index]
  }
}
if {[dict size $buses] == 0} {
  check_fail $tag "no signal pin in $lef_file"
}
set declarations {}
set connections {}
dict for {base entry} $buses {
  lassign $entry direction high
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper [file rootname $out_file].v
set channel [open $wrapper w]
puts $channel "module ${design}_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_$design (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
puts "$tag: wrapper with [dict size $buses] ports in $wrapper"

# Read the black box and the port driver's library
set model $handoff/${design}_${mode}_$corner.lib
set model_text [read_text $model]
read_lef [lindex $lef_files 0]
read_lef $lef_file
read_liberty $model
foreach file $liberty_files {
  if {[string match *INVBUF_RVT* $file]} {
    read_liberty [corner_file $file $corner]
  }
}
read_verilog $wrapper
link_design ${design}_top

# Check the clock-tree arcs of every port clock
# With READBACK_CLOCK_ARCS set, each clock pin of the model must carry its
# minimum and maximum insertion, which the top needs to balance its tree.
if {[check_setting READBACK_CLOCK_ARCS] ne ""} {
  foreach clock $port_clocks {
    set pattern [string map [list CLOCK $clock] {\n    pin\("CLOCK"\) \{\n(.*?)\n    \}\n}]
    if {![regexp $pattern $model_text -> body]} {
      check_fail $tag "no pin $clock in $model"
    }
    foreach arc {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $arc;" $body]} {
        check_fail $tag "$clock has no $arc arc in $model"
      }
    }
  }
  puts "$tag: clock-tree arcs on [join $port_clocks {, }]"
}

# Take each mode's clocks from its hand-off constraints
# The port clocks are propagated through the port drivers into the model's
# clock pins. Each budget counts from a virtual clock of the same name and
# period, late by the block's own arrival, as in the block's constraints.
set sdc [read_text $handoff/${design}_$mode.sdc]
set latency [read_text [check_setting READBACK_CLOCKS]]
set latencies {}
foreach line [split [string trim $latency] \n] {
  lassign $line clock late early
  dict set latencies $clock [list $late $early]
}
foreach clock $port_clocks {
  if {![regexp "create_clock -name $clock -period (\\S+) " $sdc -> period]} {
    check_fail $tag "no clock $clock in $handoff/${design}_$mode.sdc"
  }
  if {![dict exists $latencies $clock]} {
    check_fail $tag "no latency of $clock in [check_setting READBACK_CLOCKS]"
  }
  create_clock -name port_$clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks port_$clock]
  create_clock -name $clock -period $period
  lassign [dict get $latencies $clock] late early
  set_clock_latency -max $late [get_clocks $clock]
  set_clock_latency -min $early [get_clocks $clock]
  foreach check {setup hold} {
    if {![regexp "set_clock_uncertainty -$check (\\S+) $clock\n" $sdc -> uncertainty]} {
      check_fail $tag "no $check uncertainty of $clock in $handoff/${design}_$mode.sdc"
    }
    set_clock_uncertainty -$check $uncertainty [get_clocks [list $clock port_$clock]]
  }
}

# Give clk_core inputs the largest uncertainty of the core family
# The model's clk_core arcs also stand for captures in clk_div2 and clk_div4,
# whose setup uncertainty is larger, and a model arc cannot carry it.
set family_setup 0.0
foreach clock {clk_core clk_div2 clk_div4} {
  if {![regexp "set_clock_uncertainty -setup (\\S+) $clock\n" $sdc -> uncertainty]} {
    check_fail $tag "no setup uncertainty of $clock in $handoff/${design}_$mode.sdc"
  }
  set family_setup [expr {max($family_setup, $uncertainty)}]
}
set_clock_uncertainty -setup $family_setup [get_clocks port_clk_core]
puts "$tag: clk_core inputs captured with $family_setup ps of setup uncertainty"
foreach {match value port} [regexp -all -inline {set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $sdc] {
  set_case_analysis $value [get_ports $port]
}

# Apply the block's port budgets, drivers and loads
set sdc_mode $mode
source constraints/ports.sdc

# Derate the model as the block's constraints derate the block
# The model's arcs are written at nominal delay, so without this its output
# arcs read up to 17 ps better than the block at SS.
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\\S+)$" $sdc -> factor]} {
    check_fail $tag "no $side derate in $handoff/${design}_$mode.sdc"
  }
  set_timing_derate -$side -cell_delay $factor
}
write_slacks $out_file
