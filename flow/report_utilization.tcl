source [file join [file dirname [info script]] config.tcl]
set check_db $::env(GCR_CHECK_DB)

read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $check_db
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
# The die must be the outline frozen with the RTL.
if {[llength $frozen_outline] != 2} {
  puts "FAIL  utilization/outline: no frozen outline in the settings"
  exit 1
}
lassign $frozen_outline frozen_width frozen_height
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set outline_kept [expr {abs($die_width - $frozen_width) < 0.01 && abs($die_height - $frozen_height) < 0.01}]
puts [format "%s  utilization/outline: die %.3f x %.3f um, frozen %.3f x %.3f um" \
  [expr {$outline_kept ? "PASS" : "FAIL"}] $die_width $die_height $frozen_width $frozen_height]

# AREA
# Standard cells count without fill; macros count whole.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, %d fill cells left out" $cell_area $macro_area $core_area $fill]

# The outline was sized so that the synthesized cells with scan and the macros fill the target share of the
# core. Tree, repair and antenna cells add to that, and a routed block must still leave room for the router.
set target [expr {100.0 * $utilization}]
set ceiling 70.0
set fits [expr {$used >= $target - 1.0 && $used <= $ceiling}]
puts [format "%s  utilization/core: %.2f %% (floor %.1f %%, ceiling %.1f %%)" \
  [expr {$fits ? "PASS" : "FAIL"}] $used [expr {$target - 1.0}] $ceiling]
exit [expr {!($outline_kept && $fits)}]
