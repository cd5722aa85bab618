# LANE GROUPS
# The 40 lanes form ten groups of four, the groups that the adder tree's first stage sums: FIR lanes 0 to 3 and
# 4 to 7, then window w for w = 0 to 7. A group holds its lanes' registers, the window's head register and the
# tree's first sum of that group. Synthesis names only registers, so the logic between them is found by a
# breadth-first search over nets of few pins from every register at once. Logic that a group shares with the
# rest of the filter is split where the searches meet, and broadcast nets are never crossed. The settings give
# the number of groups.
set lane_group_net_pins 12

# Names in the database keep the netlist's escaped brackets.
proc lane_group_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_filter\.g_fir\[(\d+)\]\.} $name -> lane]} {
    return [expr {$lane / 4}]
  }
  if {[regexp {^u_filter\.g_(window|head)\[(\d+)\]\.} $name -> kind window]} {
    return [expr {2 + $window}]
  }
  if {[regexp {^u_filter\.u_tree\.first_sum\[(\d+)\]} $name -> group]} {
    return $group
  }
  return -1
}

# Group of every instance that the search reaches, -1 for those outside the lane groups.
proc lane_groups {} {
  global lane_group_net_pins
  set block [ord::get_db_block]
  set owner [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      dict set owner $inst [lane_group_of [$inst getName]]
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set group [dict get $owner $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $lane_group_net_pins} {
          continue
        }
        foreach pin $pins {
          set neighbour [$pin getInst]
          if {![dict exists $owner $neighbour]} {
            dict set owner $neighbour $group
            lappend next $neighbour
          }
        }
      }
    }
    set frontier $next
  }
  return $owner
}
