set start_db $::env(GCR_RESULTS)/5_2_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# SUPPLY AND CHECKS
global_connect
check_placement
check_antennas
drt::check_drc -output_file $results_dir/6_1_finish_drc.rpt

# TIMING ON EXTRACTED WIRES
# The database is written ahead of extraction, which drops the router's patches from it.
write_db $results_dir/6_1_finish.odb
read_extracted_parasitics $results_dir/6_1_finish {slow fast}

set summary [open $results_dir/6_1_finish.rpt w]
puts $summary "setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]]"
puts $summary "cells [llength [get_cells *]]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results_dir/6_1_finish_checks.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results_dir/6_1_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_1_finish_electrical.rpt
report_design_area
