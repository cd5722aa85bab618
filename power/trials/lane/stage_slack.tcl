set netlist_dir $::env(TRIAL_SYNTH)
set pipeline $::env(TRIAL_PIPELINE)

# SLOW CORNER, IDEAL CLOCKS
# A synthesized netlist is timed without wires, a placed database with the flow's wire estimate.
if {[info exists ::env(TRIAL_DB)]} {
  set ::env(GCR_RESULTS) [file dirname $::env(TRIAL_DB)]
  source flow/config.tcl
  read_lef $tech_lef
  read_lef $cell_lef
  foreach size $sram_sizes {
    read_lef [sram_view $size lef]
  }
  read_liberty [dict get $cell_libs slow]
  foreach size $sram_sizes {
    read_liberty [sram_view $size lib slow_1p08V_125C]
  }
  read_db $::env(TRIAL_DB)
  read_sdc $netlist_dir/1_synth.sdc
  set_estimate_rc slow
  estimate_parasitics -placement
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach size {1024x16 1024x32 1024x64 512x16 512x32} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  }
  read_verilog $netlist_dir/1_synth.v
  link_design gcr
  read_sdc $netlist_dir/1_synth.sdc
}

# STAGES
# Launch and capture registers of each stage. An empty launch list takes every register that reaches the
# capture registers' data pins, since the select stage starts at the data and tap banks and the slot select.
set lane u_filter.*u_lane
set tree_stages [list \
  tree_1 "$lane.lane_product*" u_filter.u_tree.first_sum* \
  tree_2 u_filter.u_tree.first_sum* u_filter.u_tree.second_sum* \
  tree_3 u_filter.u_tree.second_sum* u_filter.u_tree.sum* \
  accumulator u_filter.u_tree.sum* u_filter.accumulator*]
set multiplier_stages [dict create \
  two_stage [list \
    multiply_1 "$lane.operand_*" "$lane.partial_high* $lane.held_*" \
    multiply_2 "$lane.partial_high* $lane.held_*" "$lane.lane_product*"] \
  one_stage [list \
    multiply "$lane.operand_*" "$lane.lane_product*"] \
  no_operand [list \
    select_multiply_1 {} "$lane.partial_high* $lane.held_*" \
    multiply_2 "$lane.partial_high* $lane.held_*" "$lane.lane_product*"] \
  single_stage [list \
    select_multiply {} "$lane.lane_product*"]]
set stages [concat [dict get $multiplier_stages $pipeline] $tree_stages]

set slacks {}
foreach {stage from to} $stages {
  set to_pins {}
  foreach pattern $to {
    lappend to_pins {*}[get_pins $pattern/D]
  }
  if {$from eq ""} {
    set paths [find_timing_paths -to $to_pins -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -from [get_cells $from] -to $to_pins -path_delay max -group_path_count 1 \
      -sort_by_slack]
  }
  if {![llength $paths]} {
    puts "FAIL stage $stage: no path"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  lappend slacks $slack
  puts [format "stage %-18s %8.3f ns  %s -> %s" $stage $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -format end
}

set best [tcl::mathfunc::max {*}$slacks]
set worst [tcl::mathfunc::min {*}$slacks]
puts [format "spread %.3f ns (worst %.3f, best %.3f)" [expr {$best - $worst}] $worst $best]

# WORST PATH OF THE FIRST MULTIPLIER STAGE
set first_pins {}
foreach pattern [lindex [dict get $multiplier_stages $pipeline] 2] {
  lappend first_pins {*}[get_pins $pattern/D]
}
report_checks -to $first_pins -path_delay max -fields {fanout cap slew} -digits 3
exit 0
