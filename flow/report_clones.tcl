source [file join [file dirname [info script]] config.tcl]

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
read_db $::env(GCR_CHECK_DB)
set ::clock_tree_built 1
read_sdc $results_dir/1_synth.sdc
if {[info exists ::env(GCR_SPEF)]} {
  read_spef $::env(GCR_SPEF)
} else {
  read_extracted_parasitics $results_dir/clones slow
  file delete $results_dir/clones_slow.spef
}
set block [ord::get_db_block]

# COPIES
# Each broadcast register with its copies, their loads and the worst setup slack through each. Copies are
# named after their register with a _clone suffix.
proc slack_of {inst} {
  set slack [get_property [get_pins [$inst getName]/Q] slack_max]
  return [expr {abs($slack) > 1e20 ? "none" : [format %.3f $slack]}]
}

proc loads_of {inst} {
  return [expr {[llength [[[$inst findITerm Q] getNet] getITerms]] - 1}]
}

set registers {}
foreach pattern $clone_registers {
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {![string match *_clone* $name] && [[$block findInst $name] findITerm Q] ne "NULL"} {
      lappend registers $name
    }
  }
}
if {![llength $registers]} {
  puts "FAIL  clones: no broadcast register found"
  exit 1
}

puts [format "%-55s %6s %6s %9s %9s %9s" register copies loads "worst ns" "best ns" "max loads"]
set total_copies 0
foreach name [lsort -dictionary $registers] {
  set members [list [$block findInst $name]]
  set index 1
  while {[set copy [$block findInst "${name}_clone$index"]] ne "NULL"} {
    lappend members $copy
    incr index
  }
  set slacks [lmap member $members { slack_of $member }]
  set numeric [lsearch -all -inline -not $slacks none]
  set loads [lmap member $members { loads_of $member }]
  puts [format "%-55s %6d %6d %9s %9s %9d" [string map {\\ {}} $name] [expr {[llength $members] - 1}] \
    [tcl::mathop::+ {*}$loads] [expr {[llength $numeric] ? [tcl::mathfunc::min {*}$numeric] : "none"}] \
    [expr {[llength $numeric] ? [tcl::mathfunc::max {*}$numeric] : "none"}] [tcl::mathfunc::max {*}$loads]]
  incr total_copies [expr {[llength $members] - 1}]
}
puts "registers [llength $registers], copies $total_copies"
