# Clock spread by branch
source checks/flat_common.tcl
set tag clock_spread

set port_clocks [check_setting CHECK_LANE_CLOCK_PORTS {clk_div4_free clk_div4 clk_lane_div4 clk_lane_div4 clk_lane_div2 clk_div2}]
set lanes [dict keys [check_setting CHECK_BLOCK_SPEFS]]
if {[llength $lanes] == 0} {
  check_fail $tag "no lanes given (CHECK_BLOCK_SPEFS)"
}
if {[check_setting CHECK_NETLISTS] eq ""} {
  check_fail $tag "the spread is measured on the flat view, and CHECK_NETLISTS names no netlist"
}

load_flat_timing $tag
set spread_clock [check_setting CHECK_SPREAD_CLOCK clk_div4]
set corner [string toupper [check_setting CHECK_CORNER ss]]
set block [ord::get_db_block]

# Arrivals without derate, as the clock report takes them
unset_timing_derate

proc plain {name} {
  string map {\\ {}} $name
}

proc pin_value {name property} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at $name"
  }
  return $value
}

proc arrival {name} {
  global arrival_cache
  if {![info exists arrival_cache($name)]} {
    if {[string match port:* $name]} {
      set port [get_ports -quiet [string range $name 5 end]]
      if {[llength $port] != 1} {
        error "no port [string range $name 5 end]"
      }
      set value [get_property $port arrival_max_rise]
      if {![string is double -strict $value]} {
        error "no arrival_max_rise at the port [string range $name 5 end]"
      }
      set arrival_cache($name) $value
    } else {
      set arrival_cache($name) [pin_value $name arrival_max_rise]
    }
  }
  return $arrival_cache($name)
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return other
}

# Trace each clock pin up to its port
# A node is a cell output on the clock path, linked to the node above it.
# The cell's clock input and master are kept for the cell's own delay.
array set parent {}
array set node_input {}
array set node_master {}

proc trace_up {name iterm} {
  global parent node_input node_master
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$name has no clock net"
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
      break
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
      error "clock net [plain [$net getName]] has no driver"
    }
    set parent($name) "port:[[lindex $bterms 0] getName]"
    return
  }
  set inst [$driver getInst]
  set above [plain "[$inst getName]/[[$driver getMTerm] getName]"]
  set parent($name) $above
  if {[info exists parent($above)]} {
    return
  }
  set input [clock_input $inst]
  set node_input($above) [plain "[$inst getName]/[[$input getMTerm] getName]"]
  set node_master($above) [[$inst getMaster] getName]
  trace_up $above $input
}

proc trace_pin {name} {
  global block
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name in the database"
  }
  trace_up $name $iterm
  return $iterm
}

# Path from the port down to a pin, as a list of nodes
proc path_to {name} {
  global parent
  set path {}
  set node $name
  while {[info exists parent($node)]} {
    set node $parent($node)
    set path [linsert $path 0 $node]
  }
  return $path
}

proc lane_of {name} {
  global lanes
  foreach lane $lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return ""
}

# Find each lane port's branch
# The port's net inside the lane reaches the lane's first clock cells, and
# the cell that drives that net in the top is the branch's last buffer.
puts "$tag: corner $corner, clock $spread_clock, [llength $lanes] lanes, ports [dict keys $port_clocks]"
set branches {}
set branch_of_node {}
foreach lane $lanes {
  foreach port [dict keys $port_clocks] {
    set pin_name "$lane/$port"
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      check_fail $tag "no lane clock pin $pin_name"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      check_fail $tag "$pin_name carries [llength $clocks] clocks"
    }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $pin_name]]
    set loads {}
    if {[llength $net] == 1} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] == 0} {
      check_fail $tag "the net of $pin_name reaches no cell inside the lane"
    }
    set first_arrival ""
    set first_slew ""
    set buffers {}
    foreach load $loads {
      set load_name [get_full_name $load]
      if {[catch {
        set iterm [trace_pin $load_name]
        set late [arrival $load_name]
        set slew [pin_value $load_name slew_max_rise]
      } message]} {
        check_fail $tag "cannot measure the branch of $pin_name: $message"
      }
      if {$first_arrival eq "" || $late > $first_arrival} {
        set first_arrival $late
      }
      if {$first_slew eq "" || $slew > $first_slew} {
        set first_slew $slew
      }
      set node $parent($load_name)
      if {[string match port:* $node] || [lane_of $node] ne ""} {
        check_fail $tag "$pin_name is not driven from the top ($node)"
      }
      lappend buffers $node
    }
    set buffers [lsort -unique $buffers]
    if {[llength $buffers] != 1} {
      check_fail $tag "$pin_name is driven by [llength $buffers] cells"
    }
    set buffer [lindex $buffers 0]
    if {[dict exists $branch_of_node $buffer]} {
      check_fail $tag "$buffer drives two lane clock pins"
    }
    dict set branch_of_node $buffer $pin_name
    dict set branches $pin_name [dict create lane $lane port $port clock [get_name [lindex $clocks 0]] \
      buffer $buffer at_lane $first_arrival slew $first_slew]
  }
}
puts "$tag: [dict size $branches] branches found"

# Split each branch by stage
# The gates run from the port to the last clock gate, the chain from there
# to the branch buffer, and the branch wire from that buffer to the lane's
# first clock cells. Each wire on the way counts with the cell that it feeds.
proc cell_delay {node} {
  global node_input
  expr {[arrival $node] - [arrival $node_input($node)]}
}
proc wire_delay {node} {
  global node_input parent
  expr {[arrival $node_input($node)] - [arrival $parent($node)]}
}

puts [format "%-14s %-6s %-14s %-9s %6s  %-24s %6s %6s %6s %6s %6s %7s %6s" branch lane port clock gates \
  "chain" chain chain buffer buffer branch "at" slew]
puts [format "%-14s %-6s %-14s %-9s %6s  %-24s %6s %6s %6s %6s %6s %7s %6s" "" "" "" "" "out ps" cells cell wire cell wire \
  wire "lane ps" ps]
proc branch_line {pin_name branch} {
  global branches node_master tag
  set buffer [dict get $branch buffer]
  set path [concat [path_to $buffer] [list $buffer]]
  set last_gate -1
  foreach node $path index [lsearch -all $path *] {
    if {[info exists node_master($node)] && [string match ICG* $node_master($node)]} {
      set last_gate $index
    }
  }
  if {$last_gate < 0} {
    error "the branch of $pin_name passes no clock gate"
  }
  set gate [lindex $path $last_gate]
  set chain_cells {}
  set chain_cell 0.0
  set chain_wire 0.0
  foreach node [lrange $path [expr {$last_gate + 1}] end-1] {
    lappend chain_cells [regsub {_ASAP7_75t_} $node_master($node) _]
    set chain_cell [expr {$chain_cell + [cell_delay $node]}]
    set chain_wire [expr {$chain_wire + [wire_delay $node]}]
  }
  set counted {}
  foreach cell [lsort -unique $chain_cells] {
    lappend counted "[llength [lsearch -all $chain_cells $cell]] $cell"
  }
  set chain_text [expr {[llength $chain_cells] == 0 ? "none" : [join $counted ", "]}]
  set buffer_cell [cell_delay $buffer]
  set buffer_wire [wire_delay $buffer]
  set branch_wire [expr {[dict get $branch at_lane] - [arrival $buffer]}]
  dict set branches $pin_name gate $gate
  dict set branches $pin_name at_gate [arrival $gate]
  puts [format "%-14s %-6s %-14s %-9s %6.1f  %-24s %6.1f %6.1f %6.1f %6.1f %6.1f %7.1f %6.1f" [lindex [split $buffer /] 0] \
    [regsub {.*\[([0-9]+)\].*} [dict get $branch lane] {\1}] [dict get $branch port] [dict get $branch clock] \
    [arrival $gate] $chain_text $chain_cell $chain_wire $buffer_cell $buffer_wire $branch_wire [dict get $branch at_lane] \
    [dict get $branch slew]]
  puts "    [lindex [split $buffer /] 0]: [regsub {_ASAP7_75t_} $node_master($buffer) _] after [plain [lindex [split $gate /] 0]] ([regsub {_ASAP7_75t_} $node_master($gate) _])"
}
dict for {pin_name branch} $branches {
  if {[catch {branch_line $pin_name $branch} message]} {
    check_fail $tag "cannot split the branch of $pin_name: $message"
  }
}

# Sinks of the clock
set arrivals [register_arrivals]
if {[llength $::unclocked_pins] > 0} {
  check_fail $tag "[llength $::unclocked_pins] register clock pins have no single clock, first [lindex $::unclocked_pins 0]"
}
set sinks {}
dict for {name entry} $arrivals {
  lassign $entry pin_clock kind late
  if {$pin_clock eq $spread_clock} {
    if {![string is double -strict $late]} {
      check_fail $tag "no clock arrival at $name"
    }
    dict set sinks $name $late
  }
}
if {[dict size $sinks] == 0} {
  check_fail $tag "$spread_clock reaches no register"
}
puts "$tag: [dict size $sinks] $spread_clock sinks, tracing them up to the port"

# Group each sink by the branch that feeds it
# A lane's sink belongs to the branch buffer above it, and a top sink to the
# last clock gate above it.
proc group_of {name} {
  global parent branch_of_node node_master group_cache
  if {[info exists group_cache($name)]} {
    return $group_cache($name)
  }
  set node $name
  set gate ""
  while {[info exists parent($node)]} {
    set node $parent($node)
    if {[dict exists $branch_of_node $node]} {
      set group_cache($name) [dict get $branch_of_node $node]
      return $group_cache($name)
    }
    if {$gate eq "" && [info exists node_master($node)] && [string match ICG* $node_master($node)]} {
      set gate $node
    }
  }
  if {$gate eq ""} {
    error "$name passes neither a lane branch nor a clock gate"
  }
  set group_cache($name) "top:$gate"
  return $group_cache($name)
}

set groups {}
if {[catch {
  dict for {name late} $sinks {
    trace_pin $name
    set group [group_of $name]
    set lane [lane_of $name]
    if {$lane ne "" && (![dict exists $branches $group] || [dict get $branches $group lane] ne $lane)} {
      error "$name in $lane is fed by $group"
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list $late $name $late $name 0 0.0]
    }
    lassign [dict get $groups $group] low low_pin high high_pin count sum
    if {$late < $low} {
      set low $late
      set low_pin $name
    }
    if {$late > $high} {
      set high $late
      set high_pin $name
    }
    dict set groups $group [list $low $low_pin $high $high_pin [incr count] [expr {$sum + $late}]]
  }
} message]} {
  check_fail $tag "tree trace: $message"
}

# Every branch that carries the clock must feed some of its sinks
dict for {pin_name branch} $branches {
  if {[dict get $branch clock] eq $spread_clock && ![dict exists $groups $pin_name]} {
    check_fail $tag "the branch of $pin_name carries $spread_clock but feeds none of its sinks"
  }
}

# Report the groups
# A group's root is the lane's first clock cells for a branch and the
# gate's output for the top, and its middle is halfway between its earliest
# and latest sink.
proc group_label {group} {
  global branches
  if {[string match top:* $group]} {
    return "top, [lindex [split [string range $group 4 end] /] 0]"
  }
  return "[lindex [split [dict get $branches $group buffer] /] 0], lane [regsub {.*\[([0-9]+)\].*} $group {\1}] [dict get $branches $group port]"
}

puts [format "%-44s %6s %8s %17s %7s %17s %7s %7s" group sinks "root ps" "from root ps" spread "sinks ps" middle mean]
set spans {}
dict for {group range} [lsort -stride 2 -index 0 $groups] {
  lassign $range low low_pin high high_pin count sum
  if {[string match top:* $group]} {
    set root [arrival [string range $group 4 end]]
  } else {
    set root [dict get $branches $group at_lane]
  }
  dict set spans $group [list $low $high [expr {($low + $high) / 2.0}] $root]
  puts [format "%-44s %6d %8.1f %8.1f to %5.1f %7.1f %8.1f to %5.1f %7.1f %7.1f" [group_label $group] $count $root \
    [expr {$low - $root}] [expr {$high - $root}] [expr {$high - $low}] $low $high [expr {($low + $high) / 2.0}] \
    [expr {$sum / $count}]]
}

# Compose the paths to each group's earliest and latest sink
# Cell delays are summed by threshold flavour and level, wires by the level
# of the cell that drives them.
proc compose {sink} {
  global parent node_master
  set parts [dict create top,SL 0.0 top,L 0.0 top,R 0.0 top,wire 0.0 lane,SL 0.0 lane,L 0.0 lane,R 0.0 lane,wire 0.0]
  set chains 0.0
  set driver $parent($sink)
  set level [expr {[string match port:* $driver] || [lane_of $driver] eq "" ? "top" : "lane"}]
  dict set parts $level,wire [expr {[arrival $sink] - [arrival $driver]}]
  set node $driver
  while {![string match port:* $node]} {
    set level [expr {[lane_of $node] eq "" ? "top" : "lane"}]
    set vt [flavour $node_master($node)]
    if {$vt eq "other"} {
      error "cell $node_master($node) at $node has no threshold flavour"
    }
    dict set parts $level,$vt [expr {[dict get $parts $level,$vt] + [cell_delay $node]}]
    if {$level eq "top" && [regexp {_delay[0-9]*/[A-Z]+$} $node]} {
      set chains [expr {$chains + [cell_delay $node]}]
    }
    set above $parent($node)
    set above_level [expr {[string match port:* $above] || [lane_of $above] eq "" ? "top" : "lane"}]
    dict set parts $above_level,wire [expr {[dict get $parts $above_level,wire] + [wire_delay $node]}]
    set node $above
  }
  return [list $parts $chains]
}

puts "$tag: paths to each group's earliest and latest sink, cells by flavour and wires, ps"
puts "$tag: the top's delay chains are counted among its cells and shown apart"
puts [format "%-44s %-6s %6s %6s %6s %6s  %6s %6s %6s %6s  %7s %7s" group sink "top SL" "L" "R" wire \
  "lane SL" "L" "R" wire total chains]
dict for {group range} [lsort -stride 2 -index 0 $groups] {
  lassign $range low low_pin high high_pin
  set label [group_label $group]
  foreach which {early late} sink [list $low_pin $high_pin] {
    if {[catch {compose $sink} composed]} {
      check_fail $tag "cannot compose the path to $sink: $composed"
    }
    lassign $composed parts chains
    set total 0.0
    foreach value [dict values $parts] {
      set total [expr {$total + $value}]
    }
    set port [lindex [path_to $sink] 0]
    set total [expr {$total + [arrival $port]}]
    if {abs($total - [arrival $sink]) > 0.05} {
      check_fail $tag [format "the parts of the path to %s add up to %.1f ps, not %.1f" $sink $total [arrival $sink]]
    }
    puts [format "%-44s %-6s %6.1f %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f %6.1f  %7.1f %7.1f" $label $which \
      {*}[dict values $parts] $total $chains]
    set label ""
  }
  puts "    earliest $low_pin"
  puts "    latest $high_pin"
}

# Split the span
# The span is the latest group's top less the earliest group's bottom, so
# it is the distance between those groups' middles plus half of each
# group's own spread.
set earliest ""
set latest ""
dict for {group span} $spans {
  lassign $span low high
  if {$earliest eq "" || $low < [lindex [dict get $spans $earliest] 0]} {
    set earliest $group
  }
  if {$latest eq "" || $high > [lindex [dict get $spans $latest] 1]} {
    set latest $group
  }
}
lassign [dict get $spans $earliest] early_low early_high early_middle
lassign [dict get $spans $latest] late_low late_high late_middle
set span [expr {$late_high - $early_low}]
puts [format "%s: %s at %s, sinks %.1f to %.1f ps, span %.1f ps" $tag $spread_clock $corner $early_low $late_high $span]
puts "    earliest [lindex [dict get $groups $earliest] 1] ($earliest)"
puts "    latest [lindex [dict get $groups $latest] 3] ($latest)"
puts [format "    middles apart %.1f ps, half the latest group's spread %.1f ps, half the earliest group's %.1f ps" \
  [expr {$late_middle - $early_middle}] [expr {($late_high - $late_low) / 2.0}] [expr {($early_high - $early_low) / 2.0}]]

# The same two sinks with the clock report's derates after CPPR
set early_path [path_to [lindex [dict get $groups $earliest] 1]]
set late_path [path_to [lindex [dict get $groups $latest] 3]]
set common ""
foreach early_node $early_path late_node $late_path {
  if {$early_node ne $late_node} {
    break
  }
  set common $early_node
}
if {$common eq ""} {
  check_fail $tag "the earliest and latest sinks share no clock node"
}
set derated [expr {1.05 * $late_high - 0.95 * $early_low - 0.10 * [arrival $common]}]
puts [format "    the two with the 5%% derates after CPPR: %.1f ps, parting at %s (%.1f ps)" $derated $common [arrival $common]]

# Summaries of the three parts
set lane_roots {}
set lane_middles {}
set lane_spreads {}
set top_low ""
set top_high ""
dict for {group span} $spans {
  lassign $span low high middle root
  if {[string match top:* $group]} {
    set top_low [expr {$top_low eq "" ? $low : min($top_low, $low)}]
    set top_high [expr {$top_high eq "" ? $high : max($top_high, $high)}]
  } else {
    lappend lane_roots $root
    lappend lane_middles $middle
    lappend lane_spreads [expr {$high - $low}]
  }
}
if {[llength $lane_roots] > 0} {
  puts [format "    branches: %d at the lanes' first clock cells from %.1f to %.1f ps (%.1f apart), their groups' middles from %.1f to %.1f ps (%.1f apart)" \
    [llength $lane_roots] [tcl::mathfunc::min {*}$lane_roots] [tcl::mathfunc::max {*}$lane_roots] \
    [expr {[tcl::mathfunc::max {*}$lane_roots] - [tcl::mathfunc::min {*}$lane_roots]}] \
    [tcl::mathfunc::min {*}$lane_middles] [tcl::mathfunc::max {*}$lane_middles] \
    [expr {[tcl::mathfunc::max {*}$lane_middles] - [tcl::mathfunc::min {*}$lane_middles]}]]
  puts [format "    lane trees: spread behind a port %.1f to %.1f ps" [tcl::mathfunc::min {*}$lane_spreads] \
    [tcl::mathfunc::max {*}$lane_spreads]]
}
if {$top_low ne ""} {
  set line [format "    top: sinks %.1f to %.1f ps, span %.1f ps, middle %.1f ps" $top_low $top_high \
    [expr {$top_high - $top_low}] [expr {($top_low + $top_high) / 2.0}]]
  if {[llength $lane_middles] > 0} {
    set lane_mean [expr {[tcl::mathop::+ {*}$lane_middles] / [llength $lane_middles]}]
    append line [format ", %.1f ps from the mean of the lane groups' middles (%.1f ps)" \
      [expr {($top_low + $top_high) / 2.0 - $lane_mean}] $lane_mean]
  }
  puts $line
} else {
  puts "    top: no $spread_clock sink of its own"
}
puts "$tag: done"
