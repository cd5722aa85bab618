source [file join [file dirname [info script]] .. setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# AREA WITH SCAN
set cell_area 0.0
set macro_area 0.0
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set area [master_area [$db findMaster [dict get $scan_twins [$master getName]]]]
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}

# OUTLINE
# The rule of gcr: a die 1.5 times as wide as tall whose core holds cells with scan and macros at 62%. The die
# height h solves (1.5 h - 2 m) (h - 2 m) = core area, with m the margin. GCR_OUTLINE may name another die
# width and height, for the floorplan check's run on an outline that is too small.
if {[info exists ::env(GCR_OUTLINE)]} {
  lassign $::env(GCR_OUTLINE) die_width die_height
} elseif {[llength $frozen_outline]} {
  lassign $frozen_outline die_width die_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set linear [expr {2.0 * $core_margin * ($aspect_ratio + 1.0)}]
  set constant [expr {4.0 * $core_margin * $core_margin - $core_target}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]
  set die_height [expr {round($die_height * 100.0) / 100.0}]
  set die_width [expr {$aspect_ratio * $die_height}]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site CoreSite \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# MACROS
proc find_macros {cell pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no $cell under $pattern"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set spectrum [find_macros RM_IHPSG13_1P_1024x64_c2_bm_bist u_transform.*]
set banks [find_macros RM_IHPSG13_1P_1024x32_c2_bm_bist u_transform.*]
set twiddles [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist u_transform.*]
set capture [find_macros RM_IHPSG13_1P_1024x32_c2_bm_bist u_capture.*]
set history [find_macros RM_IHPSG13_1P_1024x16_c2_bm_bist u_filter.*]
set taps [find_macros RM_IHPSG13_1P_256x16_c2_bm_bist u_solver.*]

proc row_width {macros channel} {
  set width [expr {$channel * ([llength $macros] - 1)}]
  foreach name $macros {
    set width [expr {$width + [lindex [macro_size $name] 0]}]
  }
  return $width
}

# Each macro starts on the site grid, at or west of its nominal place.
proc place_row {macros x y orientation channel} {
  global site_width
  foreach name $macros {
    lassign [macro_size $name] width height
    set bottom [expr {$orientation eq "R0" ? $y - $height : $y}]
    set left [expr {floor($x / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation -exact
    set x [expr {$x + $width + $channel}]
  }
}

# NORTH ROW
# From the east: FFT bank 1, FFT bank 0 and the inverse spectrum, pins facing down over the transform logic.
# The host strip is what is left at the west end.
set north_row [concat $spectrum $banks]
set north_x0 [expr {$core_x1 - [row_width $north_row $macro_channel]}]
set host_strip [expr {$north_x0 - $core_x0}]
if {$host_strip < $host_strip_least} {
  puts "floorplan: host strip of [format %.1f $host_strip] um is narrower than $host_strip_least um"
}
place_row $north_row $north_x0 $core_y1 R0 $macro_channel

# SOUTH ROW
# Mirrored so that the pins face up. The west group (capture SRAM under the FIR lanes, the history copy under
# the west end of the windows) follows the scan pin strip; the east group (tap store beside the solver, then
# the twiddles) ends at the east edge. The clock channel between them holds the middle of the edge.
set south_west [concat $capture $history]
set south_east [concat $taps $twiddles]
place_row $south_west [expr {$core_x0 + $scan_strip}] $core_y0 MX $macro_channel
place_row $south_east [expr {$core_x1 - [row_width $south_east $macro_channel]}] $core_y0 MX $macro_channel

set macro_names [concat $north_row $south_west $south_east]
set halo [ord::microns_to_dbu $macro_halo]
foreach name $macro_names {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# GAPS
# Only the gaps between neighbours in a row carry soft blockages, so that repair buffers may land there. The
# clock channel stays open for the solver.
foreach row [list $north_row $south_west $south_east] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign [macro_box $left] -> left_y0 left_x1 left_y1
    lassign [macro_box $right] right_x0 right_y0 -> right_y1
    create_blockage -region [list $left_x1 [expr {max($left_y0, $right_y0)}] $right_x0 [expr {min($left_y1, $right_y1)}]] -soft
  }
}

# CLOCK CHANNEL
set channel_x0 [expr {[lindex [macro_box [lindex $south_west end]] 2] + $macro_halo}]
set channel_x1 [expr {[lindex [macro_box [lindex $south_east 0]] 0] - $macro_halo}]
set clock_x [expr {round($die_width / 2.0 / $track_pitch_x) * $track_pitch_x}]
if {$clock_x - $channel_x0 < $clock_clearance || $channel_x1 - $clock_x < $clock_clearance} {
  puts "floorplan: clock pin at $clock_x um is within $clock_clearance um of a halo ($channel_x0 to $channel_x1 um)"
}

# REGIONS
# Each region is sized from its unit's cell area at a stated density: the lane array from the west edge across
# the band, the transform logic at its east end, the host under its pins and the solver in the clock channel.
set band_y0 [expr {[lindex [macro_box [lindex $history 0]] 3] + $macro_halo}]
set band_y1 [expr {[lindex [macro_box [lindex $spectrum 0]] 1] - $macro_halo}]
set band_height [expr {$band_y1 - $band_y0}]

set lane_width [expr {$unit_area(u_filter) / ($lane_density * $band_height)}]

# The transform takes the east end at the unit density where the band has room for it, else all that the lane
# array leaves but one lane channel, at a density no higher than the lane array's. A misfit is reported and left
# for the floorplan check to judge, so that an outline that is too small still gives a database to check.
set transform_density $unit_density
set transform_room [expr {$core_width - $lane_width - $lane_channel}]
if {$transform_room > 0 && $unit_area(u_transform) / ($unit_density * $band_height) > $transform_room} {
  set transform_density [expr {min($lane_density, $unit_area(u_transform) / ($transform_room * $band_height))}]
}
set transform_width [expr {$unit_area(u_transform) / ($transform_density * $band_height)}]
if {$lane_width + $transform_width > $core_width} {
  puts "floorplan: lane array ($lane_width um) and transform ($transform_width um) do not fit across the band"
}
set lane_box [list $core_x0 $band_y0 [expr {$core_x0 + $lane_width}] $band_y1]
set transform_box [list [expr {$core_x1 - $transform_width}] $band_y0 $core_x1 $band_y1]

# The solver takes the channel on both sides of the trunk's corridor, the west part first, and then the band
# between the lane array and the transform as far up as its area needs.
set corridor_x0 [expr {$clock_x - $clock_corridor / 2.0}]
set corridor_x1 [expr {$clock_x + $clock_corridor / 2.0}]
set channel_area [expr {($channel_x1 - $channel_x0 - $clock_corridor) * ($band_y0 - $core_y0)}]

# The corridor takes a partial blockage to keep the solver's logic out of it. The legalizer treats it as full,
# so it stays empty of cells and fill, and the trunk's buffers stand at its edges.
create_blockage -region [list $corridor_x0 $core_y0 $corridor_x1 $band_y0] -max_density $corridor_density
set solver_boxes [list \
  [list $channel_x0 $core_y0 $corridor_x0 $band_y0] \
  [list $corridor_x1 $core_y0 $channel_x1 $band_y0]]
set solver_rest [expr {$unit_area(u_solver) / $unit_density - $channel_area}]
if {$solver_rest > 0} {
  set middle_x0 [lindex $lane_box 2]
  set middle_x1 [lindex $transform_box 0]
  if {$middle_x1 > $middle_x0} {
    set solver_top [expr {min($band_y1, $band_y0 + $solver_rest / ($middle_x1 - $middle_x0))}]
    lappend solver_boxes [list $middle_x0 $band_y0 $middle_x1 $solver_top]
  } else {
    puts "floorplan: no band left between the lane array and the transform for the solver"
  }
}

set host_x1 [expr {[lindex [macro_box [lindex $spectrum 0]] 0] - $macro_halo}]
set host_height [expr {$unit_area(u_host) / ($unit_density * ($host_x1 - $core_x0))}]
set host_box [list $core_x0 [expr {$core_y1 - $host_height}] $host_x1 $core_y1]

# LANE ARRAY
# Four lane groups of four lanes in two columns: the FIR groups at the west end by the video inputs, then
# windows 0 and 1. Window 0 takes the south row, over the history copy that both windows read. A spine between
# the rows takes the adder tree and the filter's control.
source [file join [file dirname [info script]] .. lane_groups.tcl]
set group_area [lrepeat $lane_group_count 0.0]
dict for {inst group} [lane_groups] {
  if {$group < 0} {
    continue
  }
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  lset group_area $group [expr {[lindex $group_area $group] + [master_area $master]}]
}
set grouped_area [tcl::mathop::+ {*}$group_area]
set spine_height [expr {max($spine_least, ($unit_area(u_filter) - $grouped_area) / ($unit_density * $lane_width))}]
set row_height_um [expr {($band_height - $spine_height) / 2.0}]
set column_area {}
for {set column 0} {$column < $lane_group_count / 2} {incr column} {
  lappend column_area [expr {max([lindex $group_area [expr {2 * $column}]], [lindex $group_area [expr {2 * $column + 1}]])}]
}
set columns_width [expr {$lane_width - ([llength $column_area] - 1) * $lane_channel}]
set group_boxes {}
set x $core_x0
foreach area $column_area {
  set width [expr {$columns_width * $area / [tcl::mathop::+ {*}$column_area]}]
  lappend group_boxes [list $x $band_y0 [expr {$x + $width}] [expr {$band_y0 + $row_height_um}]]
  lappend group_boxes [list $x [expr {$band_y1 - $row_height_um}] [expr {$x + $width}] $band_y1]
  set x [expr {$x + $width + $lane_channel}]
}
set spine_box [list $core_x0 [expr {$band_y0 + $row_height_um}] [lindex $lane_box 2] [expr {$band_y1 - $row_height_um}]]

# Unit regions stay empty and only seed their unit's cells; lane groups hold theirs through global placement.
set region_report {}
set regions [list \
    u_filter [list $spine_box] $unit_density \
    u_transform [list $transform_box] $transform_density \
    u_solver $solver_boxes $unit_density \
    u_host [list $host_box] $unit_density]
for {set group 0} {$group < $lane_group_count} {incr group} {
  lassign [lindex $group_boxes $group] x0 y0 x1 y1
  lappend regions lane_group_$group [list [lindex $group_boxes $group]] \
    [expr {[lindex $group_area $group] / (($x1 - $x0) * ($y1 - $y0))}]
}
foreach {name boxes density} $regions {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    lappend region_report [format "%-12s %8.1f %8.1f %8.1f %8.1f %5.0f %%" $name $x0 $y0 $x1 $y1 [expr {100.0 * $density}]]
  }
}

# PINS
# Video in on the west and out on the east within the band, host pins over the host strip, scan pins in the
# strip west of the capture SRAM, and the clock in the middle of the south edge. The scan pins need the whole
# strip, up to the capture SRAM's edge, because its halo leaves only 20 um of sites.
# A revision keeps every signal pin of the reference abstract.
if {[info exists pin_reference]} {
  source [file join [file dirname [info script]] .. reference_pins.tcl]
} else {
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary

  set capture_x0 [lindex [macro_box [lindex $capture 0]] 0]
  set_io_pin_constraint -pin_names [get_ports {vin_* rst_n}] -region left:[expr {round($band_y0)}]-[expr {round($band_y1)}]
  set_io_pin_constraint -pin_names [get_ports {vout_*}] -region right:[expr {round($band_y0)}]-[expr {round($band_y1)}]
  set_io_pin_constraint -pin_names [get_ports {h* irq_update}] -region top:[expr {round($core_x0)}]-[expr {round($host_x1)}]
  set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:[expr {round($core_x0)}]-[expr {round($capture_x0)}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# SCAN AND POWER
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. pdn.tcl]

# REPORT
set report [open $results_dir/2_floorplan.rpt w]
puts $report [format "die          %9.2f x %9.2f um (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core         %9.2f x %9.2f um at %.2f, %.2f" $core_width $core_height $core_x0 $core_y0]
puts $report [format "cells        %12.1f um2 with scan" $cell_area]
puts $report [format "macros       %12.1f um2" $macro_area]
puts $report [format "utilization  %9.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "host strip   %9.2f um" $host_strip]
puts $report [format "band         %9.2f to %9.2f um" $band_y0 $band_y1]
puts $report [format "clock pin    %9.2f um, channel %.2f to %.2f um, corridor %.2f to %.2f um" \
  $clock_x $channel_x0 $channel_x1 $corridor_x0 $corridor_x1]
puts $report "units (um2 with scan)"
foreach unit [lsort [array names unit_area]] {
  puts $report [format "  %-14s %12.1f" $unit $unit_area($unit)]
}
puts $report "regions: name x0 y0 x1 y1 density"
foreach line $region_report {
  puts $report "  $line"
}
puts $report "macros"
foreach name $macro_names {
  set inst [$block findInst $name]
  puts $report [format "  %-40s %-4s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] {*}[macro_box $name]]
}
close $report

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
