# Placement regions of duc4

# Keep the core-family registers in the east column
# The legalizer moves cells by up to 3 um at every stage, and without a fence
# it moved a register at the column's west edge into the south strip. Each
# legalization therefore holds the east column as a region of the
# core-family registers and of every cell that stands in it. The region
# stands only while the legalizer runs, because the tree builder placed the
# top's tree 100 to 270 ps later with it in the database.
proc placement_regions {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lanes_east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
      set edge [[$inst getBBox] xMax]
      if {$lanes_east eq "" || $edge > $lanes_east} {
        set lanes_east $edge
      }
    }
  }
  if {$lanes_east eq ""} {
    error "regions: no lane in the layout"
  }
  set region [odb::dbRegion_create $block east_column]
  odb::dbBox_create $region [expr {$lanes_east + round(1.0 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
  set count 0
  foreach clock {clk_core clk_div2 clk_div4} {
    foreach cell [all_registers -cells -edge_triggered -clock $clock] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr count
      }
    }
  }
  if {$count == 0} {
    error "regions: no core-family register found"
  }
  puts "regions: $count core-family registers held in the east column"
}
