# BROADCAST REGISTERS
# Each register that drives every lane is copied so that each copy serves one placed cluster of its loads.
# Buffers on its net are taken out first, the loads are grouped by their placed x and y, and each copy stands
# at the centre of its group.
set block [ord::get_db_block]

proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      return $iterm
    }
  }
  error "[$inst getName] has no Q pin"
}

proc pin_slack {inst} {
  set slack [get_property [get_pins [$inst getName]/Q] slack_max]
  return [expr {abs($slack) > 1e20 ? "none" : [format %.3f $slack]}]
}

proc load_count {inst} {
  return [expr {[llength [[[register_output $inst] getNet] getITerms]] - 1}]
}

# Buffers that a net drives, and the buffers behind them.
proc net_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      lappend found {*}[net_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Groups of points by k-means on x and y. Centres start at evenly spaced points of the list sorted by x, and
# ten rounds settle them; empty groups are dropped.
proc cluster_loads {loads count} {
  set loads [lsort -integer -index 0 $loads]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set load [lindex $loads [expr {int(($index + 0.5) * [llength $loads] / $count)}]]
    lappend centres [lrange $load 0 1]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    foreach load $loads {
      lassign $load x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set groups [lmap group $groups { expr {[llength $group] ? $group : [continue]} }]
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return [lmap group $groups centre $centres { list $centre $group }]
}

# GCR_CLONING=off leaves every register single, for a placement run that shows what the copies gain.
set cloning [expr {![info exists ::env(GCR_CLONING)] || $::env(GCR_CLONING) ne "off"}]
set clone_rows {}
set clone_groups {}
foreach pattern $clone_registers {
  foreach cell [get_cells -quiet $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set output [register_output $inst]
    set net [$output getNet]
    set buffers [expr {$cloning ? [net_buffers $net] : {}}]
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
      set net [$output getNet]
    }

    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set fanout [llength $loads]
    set slack_before [pin_slack $inst]
    set copies [expr {int(ceil($fanout / double($clone_share)))}]
    if {$copies < 2 || !$cloning} {
      lappend clone_rows [list [$inst getName] $fanout $slack_before 1 [llength $buffers]]
      continue
    }

    # The original keeps the first group; each other group gets a copy on a net of its own.
    set clusters [cluster_loads $loads $copies]
    set members {}
    set copy 0
    foreach cluster $clusters {
      lassign $cluster centre group
      if {$copy == 0} {
        set member $inst
      } else {
        set member [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$copy"]
        set clone_net [odb::dbNet_create $block "[$net getName]_clone$copy"]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set pin_net [$iterm getNet]
          if {$pin in {Q SCD}} {
            [$member findITerm $pin] connect $clone_net
          } elseif {$pin_net ne "NULL"} {
            [$member findITerm $pin] connect $pin_net
          }
        }
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $clone_net
        }
      }
      $member setLocation {*}$centre
      $member setPlacementStatus PLACED
      lappend members [$member getName]
      incr copy
    }
    lappend clone_rows [list [$inst getName] $fanout $slack_before [llength $members] [llength $buffers]]
    lappend clone_groups $members
  }
}

detailed_placement
estimate_parasitics -placement

# REPORT
# One line for each register before cloning, then one for each copy and each register that stayed single.
proc report_clones {file title} {
  global clone_rows clone_groups
  set block [ord::get_db_block]
  set report [open $file a]
  puts $report "$title\n"
  puts $report [format "%-60s %7s %9s %7s %8s" "register before cloning" fanout slack copies buffers]
  foreach row $clone_rows {
    puts $report [format "%-60s %7d %9s %7d %8d" {*}$row]
  }
  puts $report [format "\n%-60s %7s %9s" "register or copy after" fanout slack]
  foreach row $clone_rows {
    if {[lindex $row 3] == 1} {
      set inst [$block findInst [lindex $row 0]]
      puts $report [format "%-60s %7d %9s" [lindex $row 0] [load_count $inst] [pin_slack $inst]]
    }
  }
  foreach group $clone_groups {
    foreach name $group {
      set inst [$block findInst $name]
      puts $report [format "%-60s %7d %9s" $name [load_count $inst] [pin_slack $inst]]
    }
  }
  puts $report ""
  close $report
}

file delete $results_dir/3_place_clones.rpt
report_clones $results_dir/3_place_clones.rpt "At global placement, before repair"
