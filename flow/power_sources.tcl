source [file join [file dirname [info script]] config.tcl]

# CHIP GRID
# The chip's TopMetal2 straps run across the block's TopMetal1 straps, VDD and VSS alternating, each net every
# 180 um. The first VDD strap lies 45 um above the block's lower edge, so that the last VSS strap still lands
# inside the straps' ends.
set chip_strap_pitch 180.0
set chip_first_strap [dict create VDD 45.0 VSS [expr {45.0 + $chip_strap_pitch / 2}]]

read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $results_dir/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {double([$core yMax] - [$core yMin]) / $units}]

# LANDING POINTS
# Only straps that run over most of the core take a chip strap, and the short TopMetal1 pieces beside
# macro halos do not.
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y0 [expr {double([$box yMin]) / $units}]
      set y1 [expr {double([$box yMax]) / $units}]
      if {$y1 - $y0 >= 0.9 * $core_height} {
        lappend straps [list $x $y0 $y1]
      }
    }
  }
  set lines {}
  set count 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y0 y1
    set points {}
    for {set y [dict get $chip_first_strap $net_name]} {$y <= $y1 - $strap_tm1_width} {set y [expr {$y + $chip_strap_pitch}]} {
      if {$y >= $y0 + $strap_tm1_width} {
        lappend points [format {["TopMetal1", %.2f, %.1f]} $x $y]
      }
    }
    lappend lines "  [join $points {, }],"
    incr count [llength $points]
  }
  if {!$count} {
    error "no TopMetal1 strap of $net_name spans the core"
  }
  puts "# $net_name: [llength $straps] straps, $count points"
  puts "sources.$net_name = \["
  puts [join $lines \n]
  puts "\]"
}
