set start_db $::env(GCR_RESULTS)/6_final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# PARASITICS
# The sign-off's own SPEF files are read where a run left them, else the routed wires are extracted.
set spef_dir [expr {[info exists ::env(GCR_SPEF_DIR)] ? $::env(GCR_SPEF_DIR) : "build/signoff/full/parasitics"}]
if {[file exists $spef_dir/slow_1p08V_125C.spef] && [file exists $spef_dir/fast_1p32V_m40C.spef]} {
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
} else {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}
puts "eco start: setup [format %.3f [sta::worst_slack -max -corner slow]] ns, hold [format %.3f [sta::worst_slack -min -corner fast]] ns"

# STANDING CELLS
# Every cell is noted with its place and master so that the nets of new, moved and resized cells can be
# found after the edits. Standing cells are locked while the new ones are legalized.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# EDITS
# Repairs come first; a hand edit of a round goes below them, as plain commands on the database.
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $post_cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
puts "eco: [dict size $touched] nets rerouted"

# ROUTE AGAIN
global_route -end_incremental
detailed_route -output_drc $results_dir/6_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement
check_antennas

extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "eco end: setup [format %.3f [sta::worst_slack -max -corner slow]] ns, hold [format %.3f [sta::worst_slack -min -corner fast]] ns"

write_db $results_dir/6_eco.odb
write_def $results_dir/6_eco.def
