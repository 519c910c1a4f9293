# Flat view of a hardened hierarchy
if {[info procs check_setting] eq ""} {
  source checks/layout_common.tcl
}

# Liberty of one corner, every level's netlist, the mode SDC and every SPEF
# CHECK_NETLISTS lists the final netlists, blocks first, and CHECK_TOP names
# the top module. CHECK_SPEF is the top's own extraction and CHECK_BLOCK_SPEFS
# pairs each block instance with its extraction. Clocks are propagated.
# No LEF is read, because the timer keeps the hierarchy that read_spef -path
# needs only when the design is linked from Liberty alone. Macro masters are
# then no blocks and are known by name.
proc load_flat_timing {tag} {
  global liberty_files
  set corner [string tolower [check_setting CHECK_CORNER ss]]
  if {$corner ni {ss tt ff}} {
    check_fail $tag "unknown corner '$corner'"
  }
  foreach file $liberty_files {
    set file [string map [list _SS_ _[string toupper $corner]_] $file]
    if {![file readable $file]} {
      check_fail $tag "cannot read the Liberty file $file"
    }
    read_liberty $file
  }
  puts "$tag: corner [string toupper $corner]"

  # Link the top with every block as a module of its own
  set netlists [check_setting CHECK_NETLISTS]
  if {[llength $netlists] == 0} {
    check_fail $tag "no netlists given (CHECK_NETLISTS)"
  }
  foreach file $netlists {
    if {![file readable $file]} {
      check_fail $tag "cannot read the netlist $file"
    }
    read_verilog $file
    puts "$tag: netlist $file"
  }
  set top [check_setting CHECK_TOP]
  if {[catch {link_design $top} message] || [catch {ord::get_db_block}]} {
    check_fail $tag "cannot link $top: $message"
  }
  set blocks [check_setting CHECK_BLOCK_SPEFS]
  foreach {instance spef} $blocks {
    if {[llength [get_cells -quiet [string map {[ \\[ ] \\]} $instance]]] != 1} {
      check_fail $tag "no instance $instance in $top"
    }
  }
  puts "$tag: $top linked, [llength [get_cells -hierarchical *]] instances in the hierarchy"

  # Walk the fanout across the blocks' ports
  # The timer's get_fanout stops at a block's ports in the linked hierarchy,
  # so the crossing endpoints that the constraints look up would leave out
  # every synchronizer behind a lane port. The walk goes on over the nets of
  # the flattened database until no new load is found.
  if {[info commands flat_fanout_within] eq ""} {
    rename get_fanout flat_fanout_within
    proc get_fanout {args} {
      if {[llength $args] != 3 || [lindex $args 0] ne "-from" || [lindex $args 2] ne "-endpoints_only"} {
        return [flat_fanout_within {*}$args]
      }
      set block [ord::get_db_block]
      set frontier [lindex $args 1]
      set seen {}
      set endpoints {}
      while {[llength $frontier] > 0} {
        foreach pin [flat_fanout_within -from $frontier -endpoints_only] {
          dict set endpoints [get_full_name $pin] $pin
        }
        set reached {}
        foreach pin [flat_fanout_within -from $frontier] {
          dict set reached [get_full_name $pin] $pin
        }
        set frontier {}
        dict for {name pin} $reached {
          if {[get_property $pin direction] ne "output"} {
            continue
          }
          set split [string last / $name]
          set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
          if {$inst eq "NULL"} {
            continue
          }
          set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
          if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set load_name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[dict exists $reached $load_name] || [dict exists $seen $load_name]} {
              continue
            }
            dict set seen $load_name 1
            lappend frontier {*}[get_pins -quiet [string map {[ \\[ ] \\]} $load_name]]
          }
        }
      }
      return [dict values $endpoints]
    }
  }

  # Read the top's parasitics, then each block copy's under its instance
  # They come before the constraints, which count the port budgets from the
  # register nearest the mean of the extracted clock arrivals.
  set spef [check_setting CHECK_SPEF]
  if {$spef eq "" || ![file readable $spef]} {
    check_fail $tag "cannot read the top's SPEF '$spef'"
  }
  read_spef $spef
  puts "$tag: parasitics of $top, $spef"
  foreach {instance spef} $blocks {
    if {![file readable $spef]} {
      check_fail $tag "cannot read the SPEF '$spef' of $instance"
    }
    if {[catch {read_spef -path $instance $spef} message]} {
      check_fail $tag "cannot read $spef under $instance: $message"
    }
    puts "$tag: parasitics of $instance, $spef"
  }

  # Apply the layout tool's timer settings
  set settings [check_setting CHECK_TIMER_SETTINGS]
  if {$settings ne ""} {
    if {![file readable $settings]} {
      check_fail $tag "cannot read the timer settings '$settings'"
    }
    source $settings
    puts "$tag: timer settings $settings"
  }

  # Read the constraints as after the clock tree
  set sdc [check_setting CHECK_SDC]
  if {![file readable $sdc]} {
    check_fail $tag "cannot read the SDC '$sdc'"
  }
  set ::clock_tree_built 1

  # Count the port budgets from the top's own registers
  # The constraints count each budget from the register nearest the mean of
  # its clock's arrivals, which flat can fall inside a block. With
  # CHECK_TOP_REFERENCE set, only the top's registers are candidates for the
  # rest of the session, as when the top is timed with the blocks' models.
  set top_reference [expr {[check_setting CHECK_TOP_REFERENCE] ne ""}]
  if {$top_reference} {
    rename all_registers flat_all_registers
    proc all_registers {args} {
      set found [flat_all_registers {*}$args]
      if {"-clock_pins" ni $args || "-edge_triggered" ni $args} {
        return $found
      }
      set prefixes [lmap instance [dict keys [check_setting CHECK_BLOCK_SPEFS]] {string cat $instance /}]
      set kept {}
      foreach pin $found {
        set name [get_full_name $pin]
        set inside 0
        foreach prefix $prefixes {
          if {[string first $prefix $name] == 0} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend kept $pin
        }
      }
      return $kept
    }
  }
  read_sdc $sdc
  if {$top_reference} {
    puts "$tag: port budgets count from the top's own registers"
  }
  puts "$tag: constraints $sdc"

  set_propagated_clock [all_clocks]

  check_annotation $tag
}
