source [file join [file dirname [info script]] setup.tcl]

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
# The die is 1.5 times as wide as tall, and the core inside its margin holds cells and macros at the target
# share: the die height h solves (1.5 h - 2 m) (h - 2 m) = core area, with m the margin.
if {[llength $frozen_outline]} {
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

# The core snaps to whole sites and rows; everything below works from the core as made.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# TRACKS
# Metal1 to Metal5 share the cell grid: 0.48 um across and 0.42 um along the rows.
# TopMetal1 keeps the pitch of its LEF; it carries only the supply straps.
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

set spectrum [find_macros RM_IHPSG13_1P_1024x64_c2_bm_bist u_transform.*]
set banks [find_macros RM_IHPSG13_1P_1024x32_c2_bm_bist u_transform.*]
set twiddles [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist u_transform.*]
set capture [find_macros RM_IHPSG13_1P_1024x32_c2_bm_bist u_capture.*]
set history [find_macros RM_IHPSG13_1P_1024x16_c2_bm_bist u_filter.*]
set taps [find_macros RM_IHPSG13_1P_512x16_c2_bm_bist u_solver.*]

# Each row is a list of macros from west to east; a gap of one channel lies between neighbours.
proc row_width {macros channel} {
  set width [expr {$channel * ([llength $macros] - 1)}]
  foreach name $macros {
    set width [expr {$width + [lindex [macro_size $name] 0]}]
  }
  return $width
}

# Each macro starts on the site grid, at or west of its nominal place, so that a row stays inside the core.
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

# The north row faces its pins down into the band and ends at the east edge over the transform logic; the host
# strip takes the rest of the west end.
set north_row [concat $spectrum $banks]
set north_x0 [expr {$core_x1 - [row_width $north_row $macro_channel]}]
set host_strip [expr {$north_x0 - $core_x0}]
if {$host_strip < $host_strip_least} {
  error "host strip of $host_strip um is narrower than $host_strip_least um"
}
place_row $north_row $north_x0 $core_y1 R0 $macro_channel

# The south row is mirrored so that its pins face up. History copies and tap store sit under the window lanes
# after the scan pin strip, and capture and twiddles close the east end. The clock pin enters between them.
# The west group moves west of its nominal place where that keeps the clock pin clear of the tap store's halo.
set south_west [concat $history $taps]
set south_east [concat $capture $twiddles]
set clock_x [expr {round($die_width / 2.0 / $track_pitch_x) * $track_pitch_x}]
set south_west_x0 [expr {min($core_x0 + $scan_strip,
  $clock_x - $clock_clearance - $macro_halo - [row_width $south_west $macro_channel])}]
if {$south_west_x0 < $core_x0 + $scan_strip_least} {
  error "scan pin strip of [expr {$south_west_x0 - $core_x0}] um is narrower than $scan_strip_least um"
}
place_row $south_west $south_west_x0 $core_y0 MX $macro_channel
set south_east_x0 [expr {$core_x1 - [row_width $south_east $macro_channel]}]
place_row $south_east $south_east_x0 $core_y0 MX $macro_channel

# Each macro keeps its halo, and no row is left inside one.
set macro_names [concat $north_row $south_west $south_east]
set halo [ord::microns_to_dbu $macro_halo]
foreach name $macro_names {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# CHANNELS
# Channels between neighbours in a row carry soft blockages so that only repair buffers land there.
foreach row [list $north_row $south_west $south_east] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign [macro_box $left] -> left_y0 left_x1 left_y1
    lassign [macro_box $right] right_x0 right_y0 -> right_y1
    create_blockage -region [list $left_x1 [expr {max($left_y0, $right_y0)}] $right_x0 [expr {min($left_y1, $right_y1)}]] -soft
  }
}

# REGIONS
# Each region is sized from its unit's cell area at a stated density. The lane array spans the band from the
# west edge, the transform logic its east end, the solver the clock channel and the host the strip under its pins.
set band_y0 [expr {[lindex [macro_box [lindex $history 0]] 3] + $macro_halo}]
set band_y1 [expr {[lindex [macro_box [lindex $spectrum 0]] 1] - $macro_halo}]
set band_height [expr {$band_y1 - $band_y0}]

set lane_width [expr {$unit_area(u_filter) / ($lane_density * $band_height)}]

# The transform takes the east end at the unit density where the band has room for it, else all that the lane
# array leaves but one lane channel, at a density no higher than the lane array's.
set transform_density $unit_density
set transform_room [expr {$core_width - $lane_width - $lane_channel}]
if {$unit_area(u_transform) / ($unit_density * $band_height) > $transform_room} {
  set transform_density [expr {$unit_area(u_transform) / ($transform_room * $band_height)}]
}
if {$transform_room <= 0 || $transform_density > $lane_density} {
  error "lane array ($lane_width um) leaves $transform_room um of the band, too little for the transform"
}
set transform_width [expr {$unit_area(u_transform) / ($transform_density * $band_height)}]
set lane_box [list $core_x0 $band_y0 [expr {$core_x0 + $lane_width}] $band_y1]
set transform_box [list [expr {$core_x1 - $transform_width}] $band_y0 $core_x1 $band_y1]

set channel_x0 [expr {[lindex [macro_box [lindex $taps end]] 2] + $macro_halo}]
set channel_x1 [expr {[lindex [macro_box [lindex $capture 0]] 0] - $macro_halo}]
set solver_height [expr {$unit_area(u_solver) / ($unit_density * ($channel_x1 - $channel_x0))}]
set solver_box [list $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + $solver_height}]]

set host_x1 [expr {[lindex [macro_box [lindex $spectrum 0]] 0] - $macro_halo}]
set host_height [expr {$unit_area(u_host) / ($unit_density * ($host_x1 - $core_x0))}]
set host_box [list $core_x0 [expr {$core_y1 - $host_height}] $host_x1 $core_y1]

# LANE ARRAY
# The lane box holds the ten lane groups in five columns of two, in the adder tree's order: the FIR groups at
# the west end by the video inputs, then windows 0 and 1, 2 and 3, 4 and 5, 6 and 7, so that the groups of each
# second-stage sum (0 to 3, 4 to 7, 8 and 9) stand side by side. Even windows read history copy 0 and take the
# south row, nearer the history SRAMs; odd windows read copy 1 from the north row. A spine between the rows
# takes the later tree stages and the filter's control, and channels between the columns take clone copies
# and repair buffers. Column widths follow the larger group of each column.
source [file join [file dirname [info script]] lane_groups.tcl]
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

# The placer closes a region that holds cells to every other cell, clock and repair buffers too, and a partial
# blockage stops legalization. So each unit's region is kept as an empty one, named after its unit, and
# placement starts the unit's cells inside it. The lane groups' regions hold their cells during global
# placement only.
set region_report {}
set regions [list \
    u_filter $spine_box $unit_density \
    u_transform $transform_box $transform_density \
    u_solver $solver_box $unit_density \
    u_host $host_box $unit_density]
for {set group 0} {$group < $lane_group_count} {incr group} {
  lassign [lindex $group_boxes $group] x0 y0 x1 y1
  lappend regions lane_group_$group [lindex $group_boxes $group] \
    [expr {[lindex $group_area $group] / (($x1 - $x0) * ($y1 - $y0))}]
}
foreach {name box density} $regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  lappend region_report [format "%-12s %8.1f %8.1f %8.1f %8.1f %5.0f %%" $name $x0 $y0 $x1 $y1 [expr {100.0 * $density}]]
}

# PINS
# Video in on the west and out on the east, both within the band; host pins over the host strip on the north;
# scan pins in the strip at the west end of the south edge; the clock in the middle of the south edge.
if {$clock_x < $channel_x0 || $clock_x > $channel_x1} {
  error "clock pin at $clock_x um lies outside the channel $channel_x0 to $channel_x1 um"
}

# Signal pins of an abstract, as name, layer and rectangle in um.
proc abstract_pins {path} {
  set input [open $path r]
  set lines [split [read $input] \n]
  close $input
  set pins {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> found]} {
      set name $found
      set signal 1
    } elseif {$name ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set signal 0
    } elseif {$name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$name ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend pins [list $name $pin_layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> found] && $found eq $name} {
      set name ""
    }
  }
  return $pins
}

if {[info exists pin_reference]} {
  # A drop-in block keeps every signal pin of the reference abstract at its place and on its layer.
  set reference_pins [abstract_pins $pin_reference]
  set ports [lsort [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
  }]]
  if {[lsort [lmap pin $reference_pins { lindex $pin 0 }]] ne $ports} {
    error "the signal pins of $pin_reference are not the netlist's [llength $ports] ports"
  }
  foreach pin $reference_pins {
    lassign $pin name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
} else {
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary

  set history_x0 [lindex [macro_box [lindex $history 0]] 0]
  set_io_pin_constraint -pin_names [get_ports {vin_* rst_n}] -region left:[expr {round($band_y0)}]-[expr {round($band_y1)}]
  set_io_pin_constraint -pin_names [get_ports {vout_*}] -region right:[expr {round($band_y0)}]-[expr {round($band_y1)}]
  set_io_pin_constraint -pin_names [get_ports {h* irq_update}] -region top:[expr {round($core_x0)}]-[expr {round($host_x1)}]
  set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:[expr {round($core_x0)}]-[expr {round($history_x0 - $macro_halo)}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# SCAN AND POWER
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# REPORT
set report [open $results_dir/2_floorplan.rpt w]
puts $report [format "die          %9.2f x %9.2f um (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core         %9.2f x %9.2f um at %.2f, %.2f" $core_width $core_height $core_x0 $core_y0]
puts $report [format "cells        %12.1f um2 with scan" $cell_area]
puts $report [format "macros       %12.1f um2" $macro_area]
puts $report [format "utilization  %9.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "host strip   %9.2f um" $host_strip]
puts $report [format "band         %9.2f to %9.2f um" $band_y0 $band_y1]
puts $report [format "clock pin    %9.2f um, channel %.2f to %.2f um" $clock_x $channel_x0 $channel_x1]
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
