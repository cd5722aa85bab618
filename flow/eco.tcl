set start_db $::env(GCR_RESULTS)/6_1_finish.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# PARASITICS
read_extracted_parasitics $results_dir/6_eco_start {slow fast}

proc violations {} {
  return [list \
    setup [sta::worst_slack -max -corner slow] \
    hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc report_violations {label figures} {
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures capacitance] \
    [dict get $figures fanout]]
}

# HOLD MARGIN
# The round holds the flow's own hold margin, with the SRAM inputs' extra margin as an uncertainty on their
# clock pins, as the repair after the tree does.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [$inst getName]/A_CLK
  }
}
set sram_clock_pins [get_pins $sram_clock_pins]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins

set before [violations]
report_violations start $before
set clean [expr {[dict get $before setup] >= $eco_setup_margin && [dict get $before hold] >= $hold_margin &&
  [dict get $before slew] == 0 && [dict get $before capacitance] == 0 && [dict get $before fanout] == 0}]

if {!$clean} {
  # STANDING CELLS
  # Every cell is noted with its place and master so that the nets of new, moved and resized cells can be
  # found after the edits. Standing cells are locked while the new ones are legalized.
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # EDITS
  # Repairs come first; a hand edit of a round goes below them, as plain commands on the database.
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin

  foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # TOUCHED NETS
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $standing]}] cells added, [dict size $touched] nets rerouted"

  # ROUTE AGAIN
  global_route -end_incremental
  detailed_route -output_drc $results_dir/6_final_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
  check_antennas
} else {
  puts "eco: nothing to repair"
  drt::check_drc -output_file $results_dir/6_final_drc.rpt
}

unset_clock_uncertainty -hold $sram_clock_pins

# RESULTS
# The database is written ahead of extraction, which drops the router's patches from it.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
if {!$clean} {
  read_extracted_parasitics $results_dir/6_eco_end {slow fast}
}
report_violations end [violations]

set summary [open $results_dir/6_final.rpt w]
puts $summary "setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]]"
puts $summary "cells [llength [get_cells *]]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results_dir/6_final_checks.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_electrical.rpt
report_clock_latency -clock {clk hclk} > $results_dir/6_final_latency.rpt
report_design_area
