set start_db $::env(GCR_RESULTS)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

# PORT BUFFERS
# Synthesis left buffer trees for placement to rebuild; none is a clock tree yet.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Inputs under case analysis get no buffer from buffer_ports, so these two get one by hand.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# LANE GROUPS
# Each lane group's cells are held in their region through global placement.
source [file join [file dirname [info script]] lane_groups.tcl]
set block [ord::get_db_block]
set groups {}
for {set group 0} {$group < $lane_group_count} {incr group} {
  set region [$block findRegion lane_group_$group]
  $region setRegionType EXCLUSIVE
  lappend groups [odb::dbGroup_create $region lane_group_$group]
}
dict for {inst group} [lane_groups] {
  if {$group >= 0} {
    [lindex $groups $group] addInst $inst
  }
}

# SEED
# Each cell of a lane group or of a unit with a region starts spread over that region, in a fixed
# pseudo-random order.
proc seed_cells {box cells} {
  set index 0
  foreach inst $cells {
    set x [expr {[$box xMin] + ($index * 7919 % 1000) * [$box getDX] / 1000}]
    set y [expr {[$box yMin] + ($index * 104729 % 997) * [$box getDY] / 997}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  return $index
}

set seeded 0
foreach group $groups {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  incr seeded [seed_cells $box [$group getInsts]]
}
foreach region [$block getRegions] {
  if {[llength [$region getGroups]]} {
    continue
  }
  set prefix "[$region getName].*"
  set cells {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [string match $prefix [$inst getName]]} {
      lappend cells $inst
    }
  }
  # A region of several boxes shares its unit's cells among them by area.
  set boxes [$region getBoundaries]
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + double([$box getDX]) * [$box getDY]}]
  }
  set start 0
  foreach box $boxes {
    set share [expr {$box eq [lindex $boxes end] ? [llength $cells] - $start :
      round([llength $cells] * double([$box getDX]) * [$box getDY] / $total)}]
    incr seeded [seed_cells $box [lrange $cells $start [expr {$start + $share - 1}]]]
    incr start $share
  }
}
puts "seed: $seeded cells started in their regions"

# GLOBAL PLACEMENT
# Timing weights the nets, but the netlist stays as it is until the broadcast registers are copied.
global_placement -timing_driven -skip_initial_place -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement

# The groups are released once placed, so that clone copies, repair buffers and the clock tree may stand among
# their cells.
foreach group $groups {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# A block may place each SRAM read register in front of the pin that drives it.
if {[info exists read_register_placement] && $read_register_placement} {
  source [file join [file dirname [info script]] read_registers.tcl]
}

source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
detailed_placement

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
# A block may set its SRAM reads aside here, since no repair shortens an access and a margin that they cannot
# reach would stop repair of every other path.
if {[info exists place_repair_skips_sram_reads] && $place_repair_skips_sram_reads} {
  set sram_cells [get_cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
  set_false_path -setup -from $sram_cells
  repair_timing -setup -setup_margin $setup_margin
  unset_path_exceptions -setup -from $sram_cells
} else {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_clones $results_dir/3_place_clones.rpt "At the end of placement, after repair"

# Worst endpoints overall and in each path group, with the number of cells on each path.
proc report_worst_paths {file count} {
  set report [open $file w]
  foreach {group options} {all {} clk {-path_group clk} hclk {-path_group hclk} asynchronous {-path_group asynchronous}} {
    puts $report "$group"
    puts $report [format "%-70s %-75s %9s %6s" start end slack stages]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -sort_by_slack {*}$options] {
      set stages 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          incr stages
        }
      }
      puts $report [format "%-70s %-75s %9.3f %6d" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] $stages]
    }
    puts $report ""
  }
  close $report
}
report_worst_paths $results_dir/3_place_paths.rpt 8

set summary [open $results_dir/3_place.rpt w]
puts $summary "setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "cells [llength [get_cells *]]"
close $summary
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results_dir/3_place_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/3_place_electrical.rpt

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
