# Crossing endpoints

# Find the register inputs that some sources reach
# The result holds the register inputs clocked by capture that the given pins
# or ports reach. Macro pins are left out, because a two-port macro lists
# every data pin under both of its clocks, and each of them is timed against
# its own port's clock.
proc fanout_endpoints {sources capture macro_cells} {
  if {[llength $sources] == 0} {
    return {}
  }
  set captured {}
  foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
    set cell [get_property [$pin instance] ref_name]
    set macro 0
    foreach pattern $macro_cells {
      if {[string match $pattern $cell]} {
        set macro 1
      }
    }
    if {!$macro} {
      dict set captured [get_full_name $pin] $pin
    }
  }
  set found {}
  foreach pin [get_fanout -from $sources -endpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $captured $name]} {
      dict set found $name [dict get $captured $name]
    }
  }
  return [dict values $found]
}

# Find the crossing endpoints
# The result holds the register inputs clocked by capture that logic launched
# by launch reaches.
proc crossing_endpoints {launch capture macro_cells} {
  fanout_endpoints [all_registers -clock [get_clocks $launch] -output_pins] $capture $macro_cells
}
