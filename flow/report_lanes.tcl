source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $::env(GCR_CHECK_DB)
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# LANE EXTENT
# Bounding box of each lane's registers, the only lane cells that synthesis names.
array set lane_box {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_filter\.g_fir\[\d+\]|u_filter\.g_window\[\d+\]\.g_quarter\[\d+\])\.u_lane\.} $name -> lane]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![info exists lane_box($lane)]} {
    set lane_box($lane) [list $x $y $x $y]
  }
  lassign $lane_box($lane) x0 y0 x1 y1
  set lane_box($lane) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set rows {}
foreach lane [array names lane_box] {
  lassign $lane_box($lane) x0 y0 x1 y1
  lappend rows [list $lane [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}
set rows [lsort -real -decreasing -index 1 [lsort -real -decreasing -index 2 $rows]]
puts [format "%-45s %9s %9s" lane "width um" "height um"]
foreach row [lrange [lsort -real -decreasing -command {apply {{a b} {
  expr {[lindex $a 1] * [lindex $a 2] < [lindex $b 1] * [lindex $b 2] ? -1 : 1}}}} $rows] 0 4] {
  puts [format "%-45s %9.1f %9.1f" {*}$row]
}
puts "lanes [llength $rows]"

# SELECT NETS
# Half perimeter of each net that a lane select register or one of its copies drives.
set nets {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {u_filter.lane_select*} $name] && ![string match {u_filter.slot_select*} $name]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set box [$net getTermBBox]
  lappend nets [list [$net getName] [llength [$net getITerms]] [microns [expr {[$box getDX] + [$box getDY]}]]]
}
puts [format "\n%-60s %6s %9s" "select net" pins "hpwl um"]
foreach row [lrange [lsort -real -decreasing -index 2 $nets] 0 4] {
  puts [format "%-60s %6d %9.1f" {*}$row]
}
puts "select nets [llength $nets]"
