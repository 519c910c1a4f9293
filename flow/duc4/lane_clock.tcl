# Clock arrival of the hardened lanes

# The model gives each clock pin's earliest and latest sink as min and max
# clock-tree-path arcs over the pin's input slew. The lane's sinks are taken
# at the middle of the two, at the slew that the pin sees.
proc lane_arc_table {file pin kind} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "lane_clock: $file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set arc_pattern {_clock_tree_path;.*?cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]+)"}
  if {![regexp "$kind$arc_pattern" $body -> template values]} {
    error "lane_clock: $file gives $pin no ${kind}_clock_tree_path"
  }
  set index_pattern {\)\s*\{[^\}]*index_1\("([^"]+)"}
  if {![regexp "lu_table_template\\($template$index_pattern" $text -> index]} {
    error "lane_clock: $file has no index for $template"
  }
  list [split $index ,] [split $values ,]
}

proc table_at {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# Names from the database carry their escapes already, names made here don't
proc escaped {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

# Read the arcs of the three core-family clock ports
proc lane_clock_tables {file} {
  global lane_table
  set ::lane_clock_pins {clk_div4_free clk_lane_div4 clk_lane_div2}
  foreach pin $::lane_clock_pins {
    set lane_table($pin,min) [lane_arc_table $file $pin min]
    set lane_table($pin,max) [lane_arc_table $file $pin max]
    puts [format "lane_clock: the lane's tree from %s takes %.1f to %.1f ps at SS at the sharpest edge" $pin \
      [table_at $lane_table($pin,min) 0.0] [table_at $lane_table($pin,max) 0.0]]
  }
}

# Middle insertion of a lane behind one of its clock pins
# The lane balances the sinks of its three ports against each other, and its
# own sign-off times them with the ports in step. Every port of a lane is
# therefore given the mean of the three ports' middles, at the slew that the
# pin sees, so that the top delivers the three in step too.
proc lane_middle {pin_name pin} {
  global lane_table
  set slew [get_property [get_pins $pin_name] slew_max_rise]
  set sum 0.0
  foreach port $::lane_clock_pins {
    set sum [expr {$sum + [table_at $lane_table($port,min) $slew] + [table_at $lane_table($port,max) $slew]}]
  }
  expr {$sum / (2.0 * [llength $::lane_clock_pins])}
}

# Arrival of a lane's sinks behind one of its clock pins
proc lane_sinks {pin_name pin} {
  expr {[get_property [get_pins $pin_name] arrival_max_rise] + [lane_middle $pin_name $pin]}
}

# Clock pins below some loads of a clock net, through its buffers
proc downstream_sinks {iterms} {
  set sinks {}
  set frontier $iterms
  while {[llength $frontier] > 0} {
    set next {}
    foreach iterm $frontier {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next $load
          }
        }
      } else {
        lappend sinks [get_pins "[escaped [$inst getName]]/[[$iterm getMTerm] getName]"]
      }
    }
    set frontier $next
  }
  return $sinks
}

# Mean arrival over some clock pins
proc sinks_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
