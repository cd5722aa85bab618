set start_db $::env(TRIAL_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set block [ord::get_db_block]

# PARASITICS
read_extracted_parasitics $results_dir/6_recover_start {slow fast}

proc figures {} {
  return [list \
    setup [sta::worst_slack -max -corner slow] \
    hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc report_figures {label figures} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "recover %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d, cell area %.0f um2" \
    $label [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout] $area]
}

# HOLD MARGIN
# As in the released ECO round, SRAM inputs keep their extra hold margin while cells change.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [$inst getName]/A_CLK
  }
}
set sram_clock_pins [get_pins $sram_clock_pins]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
report_figures start [figures]

# STANDING CELLS
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# DOWNSIZING
# Cells on paths with slack take smaller sizes down to the ECO round's setup margin on extracted wires; hold
# is repaired after, since a smaller driver can shorten a hold path.
set recover_percent 100
repair_timing -recover_power $recover_percent -setup_margin $eco_setup_margin
report_figures downsized [figures]
repair_timing -hold -hold_margin $hold_margin
report_figures "hold repaired" [figures]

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
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} {
    lassign [dict get $standing $name] location master
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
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
set removed 0
dict for {name entry} $standing {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $standing] + $removed}]
puts "recover: $resized cells resized, $moved moved, $added added, $removed removed, [dict size $touched] nets rerouted"

# ROUTE AGAIN
global_route -end_incremental
detailed_route -output_drc $results_dir/6_final_drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement
check_antennas
unset_clock_uncertainty -hold $sram_clock_pins

# RESULTS
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
read_extracted_parasitics $results_dir/6_recover_end {slow fast}
report_figures end [figures]

set summary [open $results_dir/6_final.rpt w]
puts $summary "setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]]"
puts $summary "cells [llength [get_cells *]]"
puts $summary "cells_resized $resized"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results_dir/6_final_checks.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_electrical.rpt
report_clock_latency -clock {clk hclk} > $results_dir/6_final_latency.rpt
report_design_area
