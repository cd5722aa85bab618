set start_db $::env(GCR_RESULTS)/4_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# LAYERS
# Metal2 and Metal3 carry most pin access, so they give up more of their capacity to the router's detailed
# stage than the upper layers do.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# A route with overflow stops the stage here, so no detailed route starts on it.
global_route -congestion_report_file $results_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
puts "global route: setup [format %.3f [sta::worst_slack -max -corner slow]] ns, hold [format %.3f [sta::worst_slack -min -corner fast]] ns"

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# REPAIR ON ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $post_cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# REPORTS
set summary [open $results_dir/5_1_global_route.rpt w]
puts $summary "setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]]"
puts $summary "cells [llength [get_cells *]]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results_dir/5_1_global_route_checks.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results_dir/5_1_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/5_1_global_route_electrical.rpt
report_design_area

write_db $results_dir/5_1_global_route.odb
write_guides $results_dir/5_1_global_route.guide
