# BROADCAST REGISTERS
# Each register that drives every lane is copied so that each copy serves the loads of one stretch of the lane
# array. Loads are split by their placed x, since the lanes lie west to east, and each copy is placed at the
# centre of its loads.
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

set clone_rows {}
set clone_groups {}
foreach pattern $clone_registers {
  foreach cell [get_cells $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set output [register_output $inst]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set fanout [llength $loads]
    set copies [expr {int(ceil($fanout / double($clone_fanout)))}]
    set slack_before [pin_slack $inst]
    if {$copies < 2} {
      lappend clone_rows [list [$inst getName] $fanout $slack_before 1]
      continue
    }

    # Split the loads into copies of about equal count, west to east.
    set loads [lsort -integer -index 0 $loads]
    set share [expr {int(ceil($fanout / double($copies)))}]
    set members [list $inst]
    for {set copy 1} {$copy < $copies} {incr copy} {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$copy"]
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$copy"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set pin_net [$iterm getNet]
        if {$pin eq "Q"} {
          [$clone findITerm Q] connect $clone_net
        } elseif {$pin eq "SCD"} {
          [$clone findITerm SCD] connect $clone_net
        } elseif {$pin_net ne "NULL"} {
          [$clone findITerm $pin] connect $pin_net
        }
      }
      set sum_x 0
      set sum_y 0
      set group [lrange $loads [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $clone_net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
      lappend members $clone
    }

    # The original keeps the westmost loads and moves to their centre.
    set sum_x 0
    set sum_y 0
    set group [lrange $loads 0 [expr {$share - 1}]]
    foreach load $group {
      lassign $load x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend clone_rows [list [$inst getName] $fanout $slack_before $copies]
    lappend clone_groups [lmap member $members { $member getName }]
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
  puts $report [format "%-60s %7s %9s %7s" "register before cloning" fanout slack copies]
  foreach row $clone_rows {
    puts $report [format "%-60s %7d %9s %7d" {*}$row]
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
