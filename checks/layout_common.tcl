# Layout loading for the checks
source flow/libraries.tcl

proc check_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_fail {tag message} {
  puts "$tag: FAIL $message"
  exit 1
}

# Read a layout as .odb or as DEF with the LEFs
proc load_layout {tag path} {
  global lef_files
  if {$path eq "" || ![file readable $path]} {
    check_fail $tag "cannot read the layout '$path'"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    foreach file $lef_files {
      read_lef $file
    }
    read_def $path
  }
  puts "$tag: layout $path"
  return [ord::get_db_block]
}

# Liberty at SS, the mission SDC and the parasitics, clocks propagated
# Without a SPEF the wires are estimated from placement, and only when
# CHECK_PARASITICS=placement says so, because the limits hold for extracted
# parasitics.
proc load_timing {tag} {
  global liberty_files platform

  # Read every level's netlist and SPEF instead when CHECK_NETLISTS names them
  if {[check_setting CHECK_NETLISTS] ne ""} {
    uplevel #0 {source checks/flat_common.tcl}
    load_flat_timing $tag
    return
  }
  foreach file $liberty_files {
    read_liberty $file
  }
  set layout [check_setting CHECK_DB]
  load_layout $tag $layout
  set sdc [check_setting CHECK_SDC constraints/func.sdc]
  if {![file readable $sdc]} {
    check_fail $tag "cannot read the SDC '$sdc'"
  }
  read_sdc $sdc
  puts "$tag: constraints $sdc"
  set spef [check_setting CHECK_SPEF]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      check_fail $tag "cannot read the SPEF '$spef'"
    }
    read_spef $spef
    puts "$tag: parasitics extracted, $spef"
  } elseif {[check_setting CHECK_PARASITICS] eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "$tag: parasitics estimated from placement, no SPEF given"
  } else {
    check_fail $tag "no SPEF given (CHECK_SPEF), and CHECK_PARASITICS=placement not set"
  }
  set_propagated_clock [all_clocks]
}

# Capture what a report command prints
proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Every loaded net must have its parasitics
# The extraction leaves out a driver that has no load, such as an unused
# adder output, so only drivers with a load count.
proc check_annotation {tag} {
  set text [report_text report_parasitic_annotation -report_unannotated]
  set parsed 0
  set partial 0
  set listed {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      incr parsed
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      incr parsed
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend listed $name
    }
  }
  if {$parsed != 2} {
    puts $text
    check_fail $tag "cannot read the annotation report"
  }
  set missing {}
  foreach name $listed {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $object] == 0} {
      set object [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $object] != 1} {
      check_fail $tag "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] == 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend missing $name
    }
  }
  puts "$tag: [llength $listed] drivers without parasitics, [expr {[llength $listed] - [llength $missing]}] of them without a load, $partial annotated in part"
  foreach name [lrange $missing 0 4] {
    puts "    no parasitics at $name"
  }
  if {[llength $missing] > 0 || $partial > 0} {
    check_fail $tag "[expr {[llength $missing] + $partial}] loaded drivers lack parasitics"
  }
}

proc is_macro_cell {cell_name} {
  return [expr {[string match fakeram* $cell_name] || [string match fakeregfile* $cell_name]}]
}

# Clock arrival at every register and macro clock pin, as {clock kind late early}
# Clock gates are not registers and are left out. kind is flop or macro.
# Pins with no clock or with several are counted in ::unclocked_pins.
proc register_arrivals {} {
  set arrivals {}
  set ::unclocked_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend ::unclocked_pins [get_full_name $pin]
      continue
    }
    set kind [expr {[is_macro_cell $cell] ? "macro" : "flop"}]
    dict set arrivals [get_full_name $pin] [list [get_name [lindex $clocks 0]] $kind \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  # Add the macro clock pins that the timer does not list as register pins
  # The write clocks of the register files have no check of their own there.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_macro_cell [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      if {[dict exists $arrivals [get_full_name $pin]]} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        lappend ::unclocked_pins $name
        continue
      }
      dict set arrivals [get_full_name $pin] [list [get_name [lindex $clocks 0]] macro \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  return $arrivals
}

# Standard cells that the share and area counts leave out
proc is_physical_only {master} {
  set type [$master getType]
  set name [$master getName]
  return [expr {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP $type] ||
                [string match ENDCAP* $type] || [string match FILLER* $name] ||
                [string match TAPCELL* $name] || [string match DECAP* $name]}]
}

# Input pin through which a clock reaches a tree cell
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "cannot follow the clock through [$inst getName] ([[$inst getMaster] getName])"
}
