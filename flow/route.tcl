set start_db $::env(GCR_RESULTS)/5_1_global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GATE
# Setup reads some 0.5 ns worse on global routes than once the wires are extracted, so a miss beyond that is
# repaired at global routing and never handed to the detailed router.
set input [open $results_dir/5_1_global_route.rpt r]
set figures [string map {\n " "} [read $input]]
close $input
set setup_slack [dict get $figures setup_wns_slow]
if {$setup_slack < -$route_setup_gate} {
  error "setup slack [format %.3f $setup_slack] ns on global routes is below -$route_setup_gate ns"
}

# FILL
# Plain fill only: the kit's decap cells break rule M1.b. Placed before the detailed route, fill stays clean.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
read_guides $results_dir/5_1_global_route.guide
detailed_route -output_drc $results_dir/5_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas

write_db $results_dir/5_2_route.odb
