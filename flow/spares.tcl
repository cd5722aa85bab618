# SPARE CELLS
# Clusters are added once global placement has spread the logic, so that legalization moves only a few
# neighbours. Gate inputs and the flop's data pin take tie-low cells, a few inputs each, and the flop's reset
# takes a tie-high cell. Outputs stay open.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site [ord::microns_to_dbu $site_width]
set row [ord::microns_to_dbu $row_height]

proc box_of {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# CLUSTER CONTENT
# Flops, the gates of the mix, one tie-low cell for every few inputs and a tie-high cell for the resets, packed
# in order into rows no wider than a cluster may be.
proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc cluster_cells {domains} {
  global spare_gates spare_flop spare_tie_low spare_tie_high spare_tie_fanout
  set db [ord::get_db]
  set cells {}
  set inputs 0
  foreach domain $domains {
    lappend cells [list flop_$domain $spare_flop]
    incr inputs
  }
  set counts [dict create]
  foreach {type master} $spare_gates {
    dict incr counts $type
    lappend cells [list ${type}_[expr {[dict get $counts $type] - 1}] $master]
    incr inputs [input_count [$db findMaster $master]]
  }
  for {set tie 0} {$tie * $spare_tie_fanout < $inputs} {incr tie} {
    lappend cells [list tie_low_$tie $spare_tie_low]
  }
  lappend cells [list tie_high $spare_tie_high]
  return $cells
}

# Offsets of each cell from the cluster's lower left corner, and the cluster's width and height.
proc cluster_layout {cells} {
  global spare_cluster_width row
  set db [ord::get_db]
  set limit [ord::microns_to_dbu $spare_cluster_width]
  set widths {}
  set offsets {}
  foreach cell $cells {
    set width [[$db findMaster [lindex $cell 1]] getWidth]
    set line 0
    while {$line < [llength $widths] && [lindex $widths $line] + $width > $limit} {
      incr line
    }
    if {$line == [llength $widths]} {
      lappend widths 0
    }
    lappend offsets [list [lindex $widths $line] [expr {$line * $row}]]
    lset widths $line [expr {[lindex $widths $line] + $width}]
  }
  return [list $offsets [tcl::mathfunc::max {*}$widths] [expr {[llength $widths] * $row}]]
}

# KEEP-OUTS
# Macros with their halo and hard blockages. Channels between macros may take a cluster.
set halo [ord::microns_to_dbu $macro_halo]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fits {x y width height} {
  global keep_out core
  set x0 [expr {$x - $width / 2}]
  set x1 [expr {$x + $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set y1 [expr {$y + $height / 2}]
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keep_out {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# The nearest place within a search radius where a cluster fits, or nothing.
proc fitting_place {x y width height} {
  set step [ord::microns_to_dbu 5.0]
  for {set ring 0} {$ring <= 30} {incr ring} {
    set best ""
    set best_distance inf
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        if {[fits $cx $cy $width $height]} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$distance < $best_distance} {
            set best [list $cx $cy]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# SITES
# The regular grid starts half a pitch inside the core. Dense sites fill the host strip and the solver at half
# the pitch, and the spine, which runs between two of the grid's rows, at the full pitch, except where a grid
# site already stands within half the dense pitch. Rows that are
# still beyond the reach, less the cluster's own extent, then get a site at their farthest point, in the
# channels between macros and along the core's edges.
set host_box [box_of u_host]
lassign [cluster_layout [cluster_cells clk]] -> cluster_width cluster_height
lassign [cluster_layout [cluster_cells {hclk clk}]] -> host_width host_height
proc site_fits {x y} {
  global host_box cluster_width cluster_height host_width host_height
  if {[inside $x $y $host_box]} {
    return [fits $x $y $host_width $host_height]
  }
  return [fits $x $y $cluster_width $cluster_height]
}

set pitch [ord::microns_to_dbu $spare_pitch]
set dense_pitch [ord::microns_to_dbu $spare_dense_pitch]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[site_fits $x $y]} {
      lappend points [list $x $y]
    }
  }
}
foreach {box step} [list $host_box $dense_pitch [box_of u_solver] $dense_pitch [box_of u_filter] $pitch] {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(round(($x1 - $x0) / double($step))))}]
  set rows [expr {max(1, int(round(($y1 - $y0) / double($dense_pitch))))}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2 * $rows)}]
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) < $dense_pitch / 2 && abs([lindex $point 1] - $y) < $dense_pitch / 2} {
          set near 1
          break
        }
      }
      if {!$near && [site_fits $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
}

set samples {}
set sample_step [ord::microns_to_dbu 10.0]
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample_step} {
    lappend samples [list $x [$box yCenter]]
  }
}
set target [expr {[ord::microns_to_dbu $spare_reach] - ($cluster_width + $cluster_height) / 2}]
set nearest {}
foreach sample $samples {
  lassign $sample sx sy
  set best inf
  foreach point $points {
    set best [expr {min($best, abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1]))}]
  }
  lappend nearest $best
}
set gap_sites 0
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $target} {
    break
  }
  set index [lsearch -exact $nearest $worst]
  lassign [lindex $samples $index] sx sy
  set place [fitting_place $sx $sy [expr {max($cluster_width, $host_width)}] [expr {max($cluster_height, $host_height)}]]
  if {$place eq ""} {
    error "spares: no room for a cluster near ([expr {$sx / 1000.0}], [expr {$sy / 1000.0}])"
  }
  lappend points $place
  incr gap_sites
  lassign $place px py
  set nearest [lmap sample $samples best $nearest {
    expr {min($best, abs([lindex $sample 0] - $px) + abs([lindex $sample 1] - $py))}
  }]
}
puts "spares: [llength $points] sites, $gap_sites of them where rows were beyond reach"

# NETS THE FLOPS JOIN
set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $spare_flop} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "spares: no scan enable net found"
}

# CLUSTERS
set spare_cells {}
set spare_nets {}
set cluster 0
foreach point $points {
  lassign $point centre_x centre_y
  set domains [expr {[inside $centre_x $centre_y $host_box] ? {hclk clk} : {clk}}]
  set cells [cluster_cells $domains]
  lassign [cluster_layout $cells] offsets width height
  set x0 [expr {[$core xMin] + (($centre_x - $width / 2 - [$core xMin]) / $site) * $site}]
  set y0 [expr {[$core yMin] + (($centre_y - $height / 2 - [$core yMin]) / $row) * $row}]

  set low_inputs {}
  set high_inputs {}
  set low_nets {}
  set high_net ""
  foreach cell $cells offset $offsets {
    lassign $cell kind master
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind]
    $inst setLocation [expr {$x0 + [lindex $offset 0]}] [expr {$y0 + [lindex $offset 1]}]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    if {[regexp {^flop_(.*)$} $kind -> domain]} {
      [$inst findITerm CLK] connect [dict get $clock_nets $domain]
      [$inst findITerm SCE] connect $scan_enable
      lappend low_inputs [$inst findITerm D]
      lappend high_inputs [$inst findITerm RESET_B]
    } elseif {[string match tie_low_* $kind]} {
      set net [odb::dbNet_create $block spare_${cluster}_low_[llength $low_nets]]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    } elseif {$kind eq "tie_high"} {
      set high_net [odb::dbNet_create $block spare_${cluster}_high]
      [$inst findITerm L_HI] connect $high_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend low_inputs $iterm
        }
      }
    }
  }

  # TIES
  set index 0
  foreach iterm $low_inputs {
    $iterm connect [lindex $low_nets [expr {$index / $spare_tie_fanout}]]
    incr index
  }
  foreach iterm $high_inputs {
    $iterm connect $high_net
  }
  lappend spare_nets {*}$low_nets $high_net
  incr cluster
}
global_connect

# Gates, ties and their nets stay out of repair. The flops are left free until the tree is built, since a
# flop that may not be touched stops the tree builder.
set_dont_touch [get_cells [lmap inst $spare_cells {
  expr {[[$inst getMaster] getName] eq $spare_flop ? [continue] : [$inst getName]}
}]]
set_dont_touch [get_nets [lmap net $spare_nets { $net getName }]]

set spare_area 0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster [llength $spare_cells] $spare_area]
