# Scan chains of duc4
# The swap and the chain pieces come from the shared scan script. A lane's
# chain passes its scan input to its scan output unchanged, so only the top's
# flops count towards the inversion at a chain's end.
source flow/scan.tcl

# Lanes by number
proc duc4_scan_lanes {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
      if {![regexp {gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
        error "scan: no lane number in [$inst getName]"
      }
      dict set lanes $lane $inst
    }
  }
  if {[dict size $lanes] != 4} {
    error "scan: [dict size $lanes] lanes found, 4 expected"
  }
  return $lanes
}

# Order flops along the U around the lanes
# The path runs down the west column, east along the south strip and up the
# east column, so that no link of a chain crosses the lanes.
proc duc4_scan_along {flops} {
  set lanes [duc4_scan_lanes]
  set left ""
  set right ""
  set bottom ""
  set top ""
  foreach inst [dict values $lanes] {
    set box [$inst getBBox]
    if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
    if {$right eq "" || [$box xMax] > $right} { set right [$box xMax] }
    if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
    if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$y >= $bottom && $x < $left} {
      set along [expr {$top - $y}]
    } elseif {$y >= $bottom && $x >= $right} {
      set along [expr {2 * ($top - $bottom) + ($right - $left) + ($y - $bottom)}]
    } else {
      set along [expr {($top - $bottom) + ($bottom - $y) + $x}]
    }
    lappend keyed [list $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Link one chain of top flops and lane chains
# Each element is {flop INST} or {lane INST CHAIN}. A lane's scan input is
# taken off its tie-off net first.
proc duc4_scan_link {chain elements} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  set flops 0
  set lanes {}
  set last_location ""
  foreach element $elements {
    lassign $element kind inst lane_chain
    if {$kind eq "flop"} {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net [$inst findITerm QN]]
      set last_location [$inst getLocation]
      incr flops
    } else {
      set scan_input [$inst findITerm "scan_in\[$lane_chain\]"]
      set scan_output [$inst findITerm "scan_out\[$lane_chain\]"]
      if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
        error "scan: [$inst getName] has no scan pins of chain $lane_chain"
      }
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [scan_output_net $scan_output]
      set box [$scan_output getBBox]
      set last_location [list [$box xMin] [$box yMin]]
      lappend lanes "[$inst getName]/scan_out\[$lane_chain\]"
    }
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
      $iterm disconnect
    }
  }

  # Drive the port so that the chain does not invert
  set kind [expr {$flops % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end [expr {$flops % 2 ? "an inverter" : "a buffer"}]
  set driver [odb::dbInst_create $block [$db findMaster $kind] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  lassign $last_location x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return [list $flops $lanes $end]
}

# Remove tie cells that drive nothing
proc duc4_scan_sweep_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          set used 1
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "scan: $removed unused tie cells removed"
}

# Stitch the 16 chains
# Chains 3l+k (k = 0 to 2) run through lane l's chain k, chain 12 holds the
# top's clk_core family flops, chain 13 every lane's chain 3 from lane 0 to
# lane 3 and then the top's clk_fh flops, and chains 14 and 15 the clk_jesd
# and clk_ring flops.
proc duc4_scan_stitch {report} {
  set block [ord::get_db_block]
  set lanes [duc4_scan_lanes]
  set domains {clk_core {} clk_fh {} clk_jesd {} clk_ring {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan: [$inst getName] has no port clock of a chain ($root)"
    }
    dict lappend domains $root $inst
  }

  set chains {}
  foreach lane [lsort -integer [dict keys $lanes]] {
    for {set lane_chain 0} {$lane_chain < 3} {incr lane_chain} {
      lappend chains [expr {3 * $lane + $lane_chain}] clk_core \
        [list [list lane [dict get $lanes $lane] $lane_chain]]
    }
  }
  set elements {}
  foreach inst [duc4_scan_along [dict get $domains clk_core]] {
    lappend elements [list flop $inst]
  }
  lappend chains 12 clk_core $elements

  # Start chain 13 at the lanes, as the RTL wires their scan inputs
  # Lane 0's chain takes scan_in[13] and each later lane the one before it,
  # so that every lane pin carries in the netlist what it carries in the RTL.
  set elements {}
  foreach lane [lsort -integer [dict keys $lanes]] {
    lappend elements [list lane [dict get $lanes $lane] 3]
  }
  foreach inst [duc4_scan_along [dict get $domains clk_fh]] {
    lappend elements [list flop $inst]
  }
  lappend chains 13 clk_fh $elements
  foreach clock {clk_jesd clk_ring} chain {14 15} {
    set elements {}
    foreach inst [duc4_scan_along [dict get $domains $clock]] {
      lappend elements [list flop $inst]
    }
    lappend chains $chain $clock $elements
  }

  set file [open $report w]
  puts $file "chain clock flops lanes end"
  foreach {chain clock elements} $chains {
    if {[llength $elements] == 0} {
      error "scan: chain $chain has no flops"
    }
    lassign [duc4_scan_link $chain $elements] flops lane_pins end
    puts $file "$chain $clock $flops [llength $lane_pins] [lindex $end end]"
    puts "scan: chain $chain on $clock, $flops top flops and [llength $lane_pins] lane chains, ends in $end"
  }
  close $file
  duc4_scan_sweep_ties
}
