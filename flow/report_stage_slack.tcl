source [file join [file dirname [info script]] config.tcl]
set check_db $::env(GCR_CHECK_DB)

# SLOW CORNER ALONE
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_liberty [dict get $cell_libs slow]
foreach size $sram_sizes {
  read_liberty [sram_view $size lib slow_1p08V_125C]
}
read_db $check_db

# A placed database has no clock tree yet, so its clocks stay ideal there.
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clkbuf_0_clk] ne "NULL"}]
read_sdc $results_dir/1_synth.sdc
set_estimate_rc slow

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(GCR_SPEF)]} {
  read_spef $::env(GCR_SPEF)
} elseif {$routed} {
  read_extracted_parasitics $results_dir/stage_slack slow
  file delete $results_dir/stage_slack_slow.spef
} else {
  estimate_parasitics -placement
}

# STAGES
set limit 1.0

set slacks {}
set missing {}
foreach {stage from to} $filter_stages {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    lappend missing $stage
    continue
  }
  set path [lindex [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend missing $stage
    continue
  }
  set slack [get_property $path slack]
  lappend slacks $slack
  puts [format "stage %-12s %8.3f ns  %s -> %s" $stage $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# VERDICT
if {[llength $missing]} {
  puts "FAIL  stage_slack: no path found for [join $missing {, }]"
  exit 1
}
set best [tcl::mathfunc::max {*}$slacks]
set worst [tcl::mathfunc::min {*}$slacks]
set spread [expr {$best - $worst}]
set passed [expr {$spread <= $limit}]
puts [format "%s  stage_slack: spread %.3f ns (worst %.3f, best %.3f), limit %.1f ns" \
  [expr {$passed ? "PASS" : "FAIL"}] $spread $worst $best $limit]
exit [expr {!$passed}]
