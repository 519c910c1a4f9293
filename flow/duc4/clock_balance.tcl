# Clock balance of duc4 on the routed layout

# The clock tree stage matches the lanes' branches and the top's trees with
# delay chains sized on estimated wires. On the extracted routing the top's
# clk_div4 sinks came out about 10 ps later than estimated and the lanes'
# earliest sinks 20 ps earlier. This step brings the sinks behind each chain
# to the family's 300 ps in three steps of falling size: it takes out a delay
# buffer (about 20 ps), sizes the chain (a few ps), and, once the ECO's
# routes are final, swaps cells for their other threshold-voltage flavours
# (3 to 9 ps a cell, with no wire changed). It is sourced by the ECO stage
# inside an incremental global route, with the extracted parasitics read.
# The lane's arcs are read from its SS model.
source flow/common.tcl
source flow/duc4/lane_clock.tcl
lane_clock_tables $::env(LANE_VIEWS)/lane_func_ss.lib

# Measure as the clock report does
balance_enter
set balance_target_ps 300.0
set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set ::clock_balance_inserted 0
set ::clock_balance_resized {}
set ::clock_balance_nets {}
set block [ord::get_db_block]

# Group the delay chains by the branch or tree that they feed
set chains {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf_lane_[0-9]+)_branch_delay} $name -> branch]} {
    dict lappend chains $branch $name
  } elseif {[regexp {^(clkbuf_top_.*)_delay[0-9]*$} $name -> tree]} {
    dict lappend chains $tree $name
  }
}

# Take in the lane branches without a delay buffer, which the trim can move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_lane_[0-9]+$} $name] && ![dict exists $chains $name]} {
    dict set chains $name {}
  }
}
if {[dict size $chains] == 0} {
  error "clock_balance: no delay chain of the clock tree stage found"
}

# Tell what each chain moves
# A lane branch moves its lane's sinks, at the pin's arrival plus the lane's
# middle insertion, and a top tree's chain the middle of the earliest and
# latest clock pins below the tree's root.
proc sinks_middle {pins} {
  lassign [arrival_range $pins] low high
  expr {($low + $high) / 2.0}
}
set measures {}
dict for {chain members} $chains {
  if {[string match clkbuf_lane_* $chain]} {
    set branch [$block findInst $chain]
    set lane_pin ""
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "lane"} {
        set lane_pin [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[$iterm getMTerm] getName]]
      }
    }
    if {$lane_pin eq ""} {
      error "clock_balance: $chain drives no lane clock pin"
    }
    dict set measures $chain [concat lane_sinks $lane_pin]
  } else {
    set last ""
    foreach name $members {
      set loads [[[[$block findInst $name] findITerm Y] getNet] getITerms]
      set feeds_chain 0
      foreach iterm $loads {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $members} {
          set feeds_chain 1
        }
      }
      if {!$feeds_chain} {
        set last $name
      }
    }
    set loads {}
    foreach iterm [[[[$block findInst $last] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    dict set measures $chain [list sinks_middle [downstream_sinks $loads]]
  }
}

# Cells that a chain's trim may swap: its delay buffers and a lane branch's
# own buffer
proc trim_cells {chain members} {
  if {[string match clkbuf_lane_* $chain]} {
    return [concat $members $chain]
  }
  return $members
}

# How far sizes and flavours can move a chain, each cell taken alone
# With sizes set, the delay buffers may take every size of the balance in
# every flavour; a lane branch's own buffer keeps its size.
proc chain_room {chain members measure sizes} {
  global balance_cells
  set down 0.0
  set up 0.0
  set now [eval $measure]
  foreach name [trim_cells $chain $members] {
    set kept [get_property [get_cells [escaped $name]] ref_name]
    set choices [vt_variants $kept]
    if {$sizes && $name ne $chain} {
      foreach cell $balance_cells {
        lappend choices {*}[vt_variants $cell]
      }
    }
    set low $now
    set high $now
    foreach cell $choices {
      replace_cell [escaped $name] $cell
      set trial [eval $measure]
      set low [expr {min($low, $trial)}]
      set high [expr {max($high, $trial)}]
    }
    replace_cell [escaped $name] $kept
    set down [expr {$down + $now - $low}]
    set up [expr {$up + $high - $now}]
  }
  list $down $up
}

# Distance of the target from a range of arrivals
proc range_miss {target low high} {
  expr {$target < $low ? $low - $target : ($target > $high ? $target - $high : 0.0)}
}

# Shorten a chain that sizes and flavours could not bring back
# The last delay buffer is taken out when the chain without it, with the
# room that is left to it, comes nearer the target than the whole chain can.
# The nets on both sides of a removed buffer are routed again. Returns the
# delay buffers that stay.
proc buffer_delay {name} {
  set input [get_property [get_pins "[escaped $name]/A"] arrival_max_rise]
  set output [get_property [get_pins "[escaped $name]/Y"] arrival_max_rise]
  expr {$output - $input}
}
proc shorten_chain {chain members sizes} {
  global measures balance_target_ps
  set measure [dict get $measures $chain]
  while {[llength $members] > 0} {
    set now [eval $measure]
    set last [lindex $members end]
    set rest [lrange $members 0 end-1]
    lassign [chain_room $chain $members $measure $sizes] down up
    lassign [chain_room $chain $rest $measure $sizes] rest_down rest_up
    set without [expr {$now - [buffer_delay $last]}]
    set keep_miss [range_miss $balance_target_ps [expr {$now - $down}] [expr {$now + $up}]]
    set take_miss [range_miss $balance_target_ps [expr {$without - $rest_down}] [expr {$without + $rest_up}]]
    if {$take_miss >= $keep_miss - 0.5} {
      break
    }
    lappend ::clock_balance_nets {*}[signal_nets [list $last]]
    set cell [get_cells [escaped $last]]
    if {$cell eq ""} {
      error "clock_balance: lost the delay buffer $last"
    }
    remove_buffers $cell
    incr ::clock_balance_inserted
    set members $rest
    puts [format "clock_balance: %s, one buffer taken out, %.1f ps, %.1f ps beyond the chain's reach before, %.1f after" \
      $chain [eval $measure] $keep_miss $take_miss]
  }
  return $members
}
dict for {chain members} $chains {
  dict set chains $chain [shorten_chain $chain $members 1]
}

# Size each chain nearest the target
# All its cells go to one size first, and then each cell alone in turn, for
# steps of a few ps.
dict for {chain members} $chains {
  if {[llength $members] == 0} {
    continue
  }
  set measure [dict get $measures $chain]
  set before [eval $measure]
  set originals {}
  foreach name $members {
    lappend originals [get_property [get_cells [escaped $name]] ref_name]
  }
  set best_error [expr {abs($before - $balance_target_ps)}]
  set best_cells $originals
  foreach cell $balance_cells {
    foreach name $members {
      replace_cell [escaped $name] $cell
    }
    set error [expr {abs([eval $measure] - $balance_target_ps)}]
    if {$error < $best_error - 0.2} {
      set best_error $error
      set best_cells [lrepeat [llength $members] $cell]
    }
  }
  foreach name $members cell $best_cells {
    replace_cell [escaped $name] $cell
  }
  foreach name $members index [lsearch -all $members *] {
    foreach cell $balance_cells {
      set kept [lindex $best_cells $index]
      replace_cell [escaped $name] $cell
      set error [expr {abs([eval $measure] - $balance_target_ps)}]
      if {$error < $best_error - 0.2} {
        set best_error $error
        lset best_cells $index $cell
      } else {
        replace_cell [escaped $name] $kept
      }
    }
  }
  puts [format "clock_balance: %s, %d buffers %s, from %.1f to %.1f ps" $chain [llength $members] \
    [lsort -unique $best_cells] $before [eval $measure]]
  foreach name $members original $originals cell $best_cells {
    if {$cell ne $original} {
      lappend ::clock_balance_resized $name
    }
  }
}

# Route every net at a resized buffer again
set ::clock_balance_nets [lsort -unique [concat $::clock_balance_nets [signal_nets $::clock_balance_resized]]]
puts "clock_balance: [llength $::clock_balance_resized] buffers resized and $::clock_balance_inserted taken out"

# Shorten and size the chains again, one cell at a time
# The ECO stage calls this on its own routes. A chain that the flavours
# cannot bring back loses a delay buffer, and a chain whose sinks stand more
# than 1 ps off the target gets its cells tried in turn.
proc balance_again {} {
  global chains measures balance_cells balance_target_ps
  balance_enter
  set resized 0
  set ::clock_balance_nets {}
  dict for {chain members} $chains {
    set measure [dict get $measures $chain]
    set before [eval $measure]
    set members [shorten_chain $chain $members 0]
    dict set chains $chain $members
    set best_error [expr {abs($before - $balance_target_ps)}]
    if {$best_error <= 1.0} {
      continue
    }
    foreach name $members {
      set kept [get_property [get_cells [escaped $name]] ref_name]
      foreach cell $balance_cells {
        replace_cell [escaped $name] $cell
        set error [expr {abs([eval $measure] - $balance_target_ps)}]
        if {$error < $best_error - 0.2} {
          set best_error $error
          set kept $cell
          incr resized
        }
      }
      replace_cell [escaped $name] $kept
    }
    puts [format "clock_balance: second pass, %s from %.1f to %.1f ps" $chain $before [eval $measure]]
  }
  puts "clock_balance: second pass, $resized sizes changed"
  balance_leave constraints/duc4/flow.sdc
}

# Buffers of a top tree between a sink and the tree's delay chain
proc tree_buffers {pin_name chain_members} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "clock_balance: no instance $inst_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set buffers {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]] || [$driver_inst getName] in $chain_members} {
      break
    }
    lappend buffers [$driver_inst getName]
    set iterm [$driver_inst findITerm A]
  }
  return $buffers
}

# Narrow a top tree by the flavours of the buffers above its extreme sinks
# The tree builder left the top's clk_div4 tree 32 ps wide on the layout of
# the held east column, with its earliest sinks 26 ps before the middle. Each
# round tries the flavours of the buffers above the earliest and then the
# latest sink, nearest the sink first, and keeps the first swap that narrows
# the tree by more than 0.2 ps.
proc narrow_tree {chain pins chain_members} {
  set swapped 0
  for {set round 1} {$round <= 24} {incr round} {
    lassign [arrival_range $pins] low high mean earliest latest
    set spread [expr {$high - $low}]
    set gained 0
    foreach pin_name [list $earliest $latest] {
      foreach name [tree_buffers $pin_name $chain_members] {
        set kept [get_property [get_cells [escaped $name]] ref_name]
        set best $kept
        set best_spread $spread
        foreach cell [vt_variants $kept] {
          if {$cell eq $kept} {
            continue
          }
          replace_cell [escaped $name] $cell
          lassign [arrival_range $pins] trial_low trial_high
          if {$trial_high - $trial_low < $best_spread - 0.2} {
            set best $cell
            set best_spread [expr {$trial_high - $trial_low}]
          }
        }
        replace_cell [escaped $name] $best
        if {$best ne $kept} {
          puts [format "clock_balance: narrow, %s: %s from %s to %s, %.1f to %.1f ps wide" $chain $name $kept $best \
            $spread $best_spread]
          incr swapped
          set gained 1
          break
        }
      }
      if {$gained} {
        break
      }
    }
    if {!$gained} {
      break
    }
  }
  return $swapped
}

# Trim each chain by flavour on the final routes
# A top tree is narrowed first. Every mix of flavours over a chain's cells is
# then timed, and the one nearest the target stays, unless it gains less
# than 0.2 ps. The wires stay as they are, so the arrivals are those of the
# extraction.
# The lane was closed for clock edges no slower than its context's slew_max
# at its ports, so a mix that slows a lane pin's edge past it is not kept.
# The edge is read at the pin through the lane's timing model, whose pin load
# is the net that the flat clock report sees, because the lane holds the
# first cell of each clock tree beside its pin.
source constraints/lane/context.tcl
proc lane_pin_slew {pin_name} {
  set pin [get_pins $pin_name]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc trim_cost {chain measure} {
  global balance_target_ps lane_context
  set cost [expr {abs([eval $measure] - $balance_target_ps)}]
  if {[string match clkbuf_lane_* $chain] && [lane_pin_slew [lindex $measure 1]] > $lane_context(slew_max)} {
    set cost [expr {$cost + 1000.0}]
  }
  return $cost
}
proc balance_trim {} {
  global chains measures balance_target_ps
  balance_enter
  set swapped 0
  dict for {chain members} $chains {
    set measure [dict get $measures $chain]
    if {[string match clkbuf_top_* $chain]} {
      incr swapped [narrow_tree $chain [lindex $measure 1] $members]
    }
    set names [lmap name [trim_cells $chain $members] {escaped $name}]
    set before [eval $measure]
    incr swapped [llength [vt_best_mix $names {trim_cost $chain $measure}]]
    set flavours [lmap name $names {get_property [get_cells $name] ref_name}]
    puts [format "clock_balance: trim, %s from %.1f to %.1f ps, %s" $chain $before [eval $measure] $flavours]
    if {[string match clkbuf_lane_* $chain]} {
      puts [format "clock_balance: trim, %s edge at %s %.1f ps" $chain [lindex $measure 1] [lane_pin_slew [lindex $measure 1]]]
    }
  }
  puts "clock_balance: trim, $swapped cells swapped"
  balance_leave constraints/duc4/flow.sdc
}

# Report every chain's sinks again, after the ECO too
proc balance_measure {label} {
  global measures
  balance_enter
  dict for {chain measure} $measures {
    puts [format "clock_balance: %s: %s at %.1f ps" $label $chain [eval $measure]]
  }
  balance_leave constraints/duc4/flow.sdc
}
balance_leave constraints/duc4/flow.sdc
