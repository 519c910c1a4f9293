# Placement of duc4
source flow/libraries.tcl
source flow/common.tcl
set out_dir $::env(OUT_DIR)

# Read the floorplan
foreach file $liberty_files {
  read_liberty $file
}
if {$::env(LANE_LIBERTY) ne ""} {
  read_liberty $::env(LANE_LIBERTY)
}
read_db $::env(IN_DB)
read_sdc constraints/duc4/flow.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Set the placement density
# Every core-family register of the top stands in the east column, which
# holds about 90% of the top's cells in a quarter of its rows. At a density
# of 0.70 the placer pushed the column's logic out into the south strip, and
# the combiner's paths ran 200 um west and back.
set density 0.85
puts [format "place: cells fill %.1f%% of the rows, density %.2f" [expr {100.0 * [cell_fill]}] $density]

# Fence the top's logic into its columns
# The lanes block M1 to M7 and the top's clocks cannot cross them, so every
# core-family register of the top stands in the east column, near the clock
# root, with the clk_jesd registers beside the output buffers. The
# deframer's clk_fh registers stand in the west column beside the lanes'
# fronthaul pins. The placer keeps cells outside a fence out of it, so each
# fence also takes the logic cones that feed its registers, memories, lane
# pins and ports. The rest, the ring node and its logic, goes to the south
# strip. The fences hold through both global placements and are taken off
# before repair, because the repair cells belong to no fence. Every
# legalization then holds the east column (flow/duc4/regions.tcl).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set lanes_west ""
set lanes_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set box [$inst getBBox]
    if {$lanes_west eq "" || [$box xMin] < $lanes_west} { set lanes_west [$box xMin] }
    if {$lanes_east eq "" || [$box xMax] > $lanes_east} { set lanes_east [$box xMax] }
  }
}
set registers {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![dict exists $registers [$inst getName]]} {
      dict set registers [$inst getName] [get_name $clock]
    }
  }
}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![dict exists $registers [$inst getName]]} {
    dict set registers [$inst getName] ""
  }
}

# Walk a fence's cones back from its sinks
proc fence_cone {region sinks} {
  global registers
  set count 0
  set frontier $sinks
  while {[llength $frontier] > 0} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]] || [$inst getRegion] ne "NULL"} {
        continue
      }
      $region addInst $inst
      incr count
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $count
}

proc fence_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk wclk rclk}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set halo [expr {round(1.0 * $dbu)}]
set columns [list \
  west_column [list [$core xMin] [$core yMin] [expr {$lanes_west - $halo}] [$core yMax]] {clk_fh} west {fh_ready} \
  east_column [list [expr {$lanes_east + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
    {clk_core clk_div2 clk_div4 clk_jesd} east {jesd_*}]
foreach {name box clocks side ports} $columns {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set sinks {}
  set register_count 0
  dict for {inst_name clock} $registers {
    if {$clock in $clocks} {
      set inst [$block findInst $inst_name]
      $region addInst $inst
      incr register_count
      lappend sinks {*}[fence_inputs $inst]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] ne "lane"} {
      set inst_side [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 > $lanes_east ? "east" : "west"}]
      if {$inst_side eq $side} {
        lappend sinks {*}[fence_inputs $inst]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_side [expr {[[$iterm getBBox] xMin] > ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 ? "east" : "west"}]
      if {$pin_side eq $side} {
        lappend sinks $iterm
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [lsearch -glob $ports [$bterm getName]] >= 0} {
      foreach iterm [[$bterm getNet] getITerms] {
        lappend sinks $iterm
      }
    }
  }
  set logic_count [fence_cone $region $sinks]
  puts [format "place: %s fence %.1f um wide, %d registers of %s and %d cells of their cones" $name \
    [expr {double([lindex $box 2] - [lindex $box 0]) / $dbu}] $register_count $clocks $logic_count]
}

# Place once to order the scan chains
global_placement -density $density

# Stitch the scan chains through the lanes
source flow/duc4/scan.tcl
duc4_scan_stitch $out_dir/scan_chains.txt

# Connect the supplies of the chain end cells
global_connect

# Buffer the ports
# Each new buffer joins the fence of a fenced cell on its nets.
set known {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
buffer_ports -inputs -outputs
set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set region [[$other getInst] getRegion]
      if {$region ne "NULL" && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr joined
      }
    }
  }
}
puts "place: $joined port buffers joined a fence"

# Place for timing
global_placement -timing_driven -density $density -incremental

# Take the fences off
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
place_port_buffers

# Feed the lanes' scan enables by a branch of their own
# Left on the scan enable's net, the lanes' pins hung at the end of a chain
# of fan-out buffers through the top's scan flops, up to 2.0 ns from the pin.
# With the lane's own distribution behind it, the flat shift timing missed
# setup at SS by 280 ps (run duc4-7). The branch starts beside the port
# buffer.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] lane_scan_enable_buffer]
set enable_net [odb::dbNet_create $block lane_scan_enable]
[$enable_buffer findITerm A] connect [[$port_buffer findITerm Y] getNet]
[$enable_buffer findITerm Y] connect $enable_net
lassign [$port_buffer getLocation] x y
$enable_buffer setLocation $x $y
$enable_buffer setPlacementStatus PLACED
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} {
    continue
  }
  set iterm [$inst findITerm scan_en]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $enable_net
  incr moved

  # Take out a buffer that drove the lane's pin alone
  set loads 0
  foreach other [$old_net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  set driver [$old_net getFirstOutput]
  if {$loads == 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set dead [$driver getInst]
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $old_net
  }
}
if {$moved != 4} {
  error "place: found $moved lane scan enables, 4 expected"
}
global_connect
puts "place: the lanes' scan enables hang on a branch of their own"

# Repair slew, capacitance and fan-out
# The scan enable reaches every scan flop and the four lanes, and is buffered
# into a tree here.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

# Legalize, with the core-family registers held in the east column
source flow/duc4/regions.tcl
legalize 0 0
legalize 1
check_placement -verbose

# Save the placement
write_db $out_dir/duc4.odb
write_def $out_dir/duc4.def

# Report timing at SS with the flow constraints
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
