# Scan insertion
# ASAP7's SDFH flops have QN only, as the DFFHQN flops that they replace, so
# the functional polarity is kept and every shift inverts. A chain of odd
# length ends in an inverter and one of even length in a buffer, so that each
# chain passes its scan input to its scan output unchanged.

# Synchronizer first stages stay out of the chains
set scan_excluded {*.first_stage *.first_stage$*}

# Swap each plain flop for its scan twin, with SE on scan_en
proc scan_swap {} {
  global scan_excluded
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }

    # Replace the instance under its own name
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer first stages kept out"
}

# Port clock that reaches a clock pin through gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        dict set inputs [[$candidate getMTerm] getName] [$candidate getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops along horizontal strips, alternating direction
proc scan_snake {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Net of an output pin, made if the pin drives nothing yet
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Link one chain from its scan input port to its scan output port
proc scan_link {chain flops} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net [$inst findITerm QN]]
  }

  # Free the scan output from its tie-off
  set output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }

  # Drive the port so that the chain does not invert
  set length [llength $flops]
  set kind [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end [expr {$length % 2 ? "an inverter" : "a buffer"}]
  set driver [odb::dbInst_create $block [$db findMaster $kind] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  lassign [[lindex $flops end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return [list $length $end]
}

# Chain plan
# Each entry gives a label, a chain count and the port clocks of the flops
# that its chains hold, and chains are numbered in the order of the plan.
# SCAN_PLAN replaces duc's 16 chains: 13 over the clk_core family (clk_core,
# clk_div2, clk_div4) and one each for clk_fh, clk_jesd and clk_ring.
if {[info exists ::env(SCAN_PLAN)]} {
  set scan_plan $::env(SCAN_PLAN)
} else {
  set scan_plan {clk_core 13 clk_core clk_fh 1 clk_fh clk_jesd 1 clk_jesd clk_ring 1 clk_ring}
}

# Stitch the chains of the plan by location
# A group of several chains is cut from one snake with two strips a chain, so
# that each chain starts and ends on the same side. A single chain snakes
# along strips of 10 um.
proc scan_stitch {report} {
  global scan_plan
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups {}
  set group_of {}
  foreach {label count roots} $scan_plan {
    dict set groups $label {}
    foreach root $roots {
      dict set group_of $root $label
    }
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $group_of $root]} {
      error "scan: [$inst getName] has no port clock of a chain ($root)"
    }
    dict lappend groups [dict get $group_of $root] $inst
  }

  set core_height [expr {[[$block getCoreArea] dy]}]
  set chains {}
  set chain 0
  foreach {label count roots} $scan_plan {
    set flops [dict get $groups $label]
    if {$count == 1} {
      lappend chains $chain $label [scan_snake $flops [expr {10 * $dbu}]]
      incr chain
      continue
    }
    set ordered [scan_snake $flops [expr {$core_height / (2 * $count)}]]
    set share [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend chains $chain $label [lrange $ordered [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
      incr chain
    }
  }

  set file [open $report w]
  puts $file "chain clock flops end"
  foreach {chain clock flops} $chains {
    if {[llength $flops] == 0} {
      error "scan: chain $chain has no flops"
    }
    lassign [scan_link $chain $flops] length end
    puts $file "$chain $clock $length [lindex $end end]"
    puts "scan: chain $chain on $clock, $length flops, ends in $end"
  }
  close $file
}
