source [file join [file dirname [info script]] config.tcl]
set check_db $::env(GCR_CHECK_DB)
set stage $::env(GCR_CHECK_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $check_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0
set checks 0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc check {name passed detail} {
  global misses checks
  incr checks
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "MISS  %-28s %s" $name $detail]
    incr misses
  }
}

# FLOW SETTINGS
check settings/utilization [expr {$utilization == 0.62}] "utilization $utilization"
check settings/aspect [expr {$aspect_ratio == 1.5}] "aspect ratio $aspect_ratio"
check settings/halo [expr {$macro_halo >= 40.0}] "macro halo $macro_halo um"
check settings/signal_layers [expr {$signal_layers eq "Metal2-Metal5"}] "signal layers $signal_layers, Metal1 for cell pins"

# OUTLINE
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
check outline/aspect [expr {abs($aspect - 1.5) <= 0.005}] [format "%.2f x %.2f um, %.4f" $die_width $die_height $aspect]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set plain_flops 0
set scan_flops 0
set free_scan_enables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set cell [$master getName]
  if {[dict exists $scan_twins $cell]} {
    incr plain_flops
  } elseif {$cell in [dict values $scan_twins]} {
    incr scan_flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [$enable getName] in {VDD VSS}} {
      incr free_scan_enables
    }
  }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  check outline/utilization [expr {abs($used - 62.0) <= 1.0}] [format "%.2f %% of the core (cells with scan and macros)" $used]
} else {
  puts [format "INFO  %-28s %.2f %% of the core after placement and repair" outline/utilization $used]
}

# SCAN
check scan/flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"
check scan/enable [expr {$free_scan_enables == 0}] "$free_scan_enables scan flops without a scan enable"

# MACROS
# North row macros face their pins down (R0), south row macros face them up (MX).
set die_middle [expr {$die_height / 2.0}]
check macros/count [expr {[llength $macros] == $macro_count}] "[llength $macros] SRAMs"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set north [expr {[microns [$box yCenter]] > $die_middle}]
  set wanted [expr {$north ? "R0" : "MX"}]
  check macros/orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient]"
  check macros/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    check macros/halo 0 "$name has no halo"
  } else {
    set least [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    check macros/halo [expr {$least >= $macro_halo}] "$name [format %.1f $least] um"
  }
}

# ROWS
# The host strip is the core's width west of the north row. The clock pin must stand in the south row's
# channel, clear of both halos by the set margin. No macro may stand within three halos in front of another's
# pin edge, where the registers at the pins belong.
proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core_x0 [microns [$core xMin]]
set north_x0 [microns [$die xMax]]
set south_boxes {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {($y0 + $y1) / 2.0 > $die_middle} {
    set north_x0 [expr {min($north_x0, $x0)}]
  } else {
    lappend south_boxes [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]]
  }
}
set host_strip [expr {$north_x0 - $core_x0}]
check rows/host_strip [expr {$host_strip >= $host_strip_least}] [format "%.1f um west of the north row, least %.1f um" $host_strip $host_strip_least]

set clock_x [microns [[[$block findBTerm clk] getBBox] xCenter]]
set clearance inf
foreach span $south_boxes {
  lassign $span x0 x1
  if {$clock_x > $x0 && $clock_x < $x1} {
    set clearance 0.0
  } else {
    set clearance [expr {min($clearance, abs($clock_x - $x0), abs($clock_x - $x1))}]
  }
}
check rows/clock_channel [expr {$clearance >= $clock_clearance}] [format "clk %.1f um from the nearest south halo, least %.1f um" $clearance $clock_clearance]

set facing {}
foreach inst $macros {
  set low 0
  set high 0
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[microns $y] < ($y0 + $y1) / 2.0} {
      incr low
    } else {
      incr high
    }
  }
  set depth [expr {3.0 * $macro_halo}]
  set front [expr {$high > $low ? [list $x0 $y1 $x1 [expr {$y1 + $depth}]] : [list $x0 [expr {$y0 - $depth}] $x1 $y0]}]
  lassign $front fx0 fy0 fx1 fy1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 < $fx1 && $ox1 > $fx0 && $oy0 < $fy1 && $oy1 > $fy0} {
      lappend facing "[$other getName] faces [$inst getName]"
    }
  }
}
check rows/pin_edges [expr {![llength $facing]}] [expr {[llength $facing] ? [join $facing {, }] : "no macro within [format %.0f [expr {3.0 * $macro_halo}]] um of another's pin edge"}]

# SRAM SUPPLY
# Every VDD!, VDDARRAY! and VSS! pin of every SRAM must be crossed by a Metal5 strap of its supply.
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        dict lappend straps $name [box_um $box]
      }
    }
  }
}
set supply_pins 0
set uncrossed {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
  set orient [$inst getOrient]
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if {$pin ni {VDD! VDDARRAY! VSS!}} {
      continue
    }
    set supply [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        incr supply_pins
        lassign [box_um $box] bx0 by0 bx1 by1
        set px0 [expr {$ix0 + $bx0}]
        set px1 [expr {$ix0 + $bx1}]
        if {$orient eq "MX"} {
          set py0 [expr {$iy1 - $by1}]
          set py1 [expr {$iy1 - $by0}]
        } else {
          set py0 [expr {$iy0 + $by0}]
          set py1 [expr {$iy0 + $by1}]
        }
        set crossed 0
        foreach strap [dict get $straps $supply] {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 < $px1 && $sx1 > $px0 && $sy0 < $py1 && $sy1 > $py0} {
            set crossed 1
            break
          }
        }
        if {!$crossed} {
          lappend uncrossed "[$inst getName] $pin at [format %.1f,%.1f $px0 $py0]"
        }
      }
    }
  }
}
check supply/sram_straps [expr {$supply_pins > 0 && ![llength $uncrossed]}] \
  [expr {[llength $uncrossed] ? [join [lrange $uncrossed 0 3] {, }] : "$supply_pins SRAM supply pins on Metal4, each crossed by a Metal5 strap"}]

# REGIONS
# On the floorplan, no lane group may overlap the transform's region.
set transform_region [$block findRegion u_transform]
if {$stage eq "floorplan" && $transform_region ne "NULL"} {
  lassign [box_um [lindex [$transform_region getBoundaries] 0]] tx0 ty0 tx1 ty1
  set overlaps {}
  foreach region [$block getRegions] {
    if {![string match lane_group_* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lassign [box_um $box] x0 y0 x1 y1
      if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} {
        lappend overlaps [$region getName]
      }
    }
  }
  check regions/band [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? "[join $overlaps {, }] overlap the transform" : "lane groups clear of the transform"}]
}

# KEEP-OUTS
# No standard cell may stand inside a macro's halo.
set intruders 0
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $macro_halo]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
check keepouts/cells [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# PINS
proc pin_edge {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set distances [list [expr {$y}] south [expr {$die_height - $y}] north [expr {$x}] west [expr {$die_width - $x}] east]
  set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $nearest
}

set pin_rules {
  vin_* west rst_n west vout_* east h* north irq_update north scan_* south test_mode south clk south
}
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set wanted ""
  foreach {pattern edge} $pin_rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set edge [pin_edge $bterm]
  if {$wanted eq "" || $edge ne $wanted} {
    lappend pin_misses "$name on $edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > [[$tech findLayer Metal5] getRoutingLevel]} {
        lappend pin_misses "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
check pins/sides [expr {![llength $pin_misses]}] "$pin_count signal pins [join [lrange $pin_misses 0 4] {, }]"

set clock_x [microns [[[$block findBTerm clk] getBBox] xCenter]]
check pins/clock [expr {abs($clock_x - $die_width / 2.0) <= 1.0}] [format "clk at %.2f um of %.2f um" $clock_x $die_width]

# LAYERS AND SUPPLY
set top_signal [$block getMaxRoutingLayer]
set wanted_top [[$tech findLayer Metal5] getRoutingLevel]
check layers/routing [expr {$top_signal > 0 && $top_signal <= $wanted_top}] "highest signal layer level $top_signal"

set supply_misses {}
set above {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_misses "$name has no pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "TopMetal1"} {
    lappend supply_misses "$name pins on [join $layers { }]"
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend above $name
      }
    }
  }
}
check supply/pins [expr {![llength $supply_misses]}] [expr {[llength $supply_misses] ? [join $supply_misses {, }] : "VDD and VSS on TopMetal1"}]
check supply/topmetal2 [expr {![llength $above]}] "[llength $above] grid shapes on TopMetal2"

# SCAN CHAINS
# Chains are stitched after the first global placement, so the floorplan has none to trace. Each chain
# runs from its scan_in pin through the scan data pins (SCD), across any repair buffers, to its scan_out pin.
# Repair may put buffers, delay cells or inverter pairs on a chain, so the trace passes through them and
# keeps the count of inversions, which must be even at every scan data pin.
proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} $name]} {
    return inverter
  }
  return ""
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc chain_sinks {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $parity]
      } elseif {$kind ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
          }
        }
      }
    }
  }
  return $found
}

if {$stage ne "floorplan"} {
  set chain_lengths {}
  set chain_problems {}
  set chained 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      set port [$block findBTerm "scan_in\[$chain\]"]
    }
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_problems "chain $chain has no scan_in pin"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set ending ""
    while {1} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        set at [expr {$last eq "" ? "scan_in" : [$last getName]}]
        lappend chain_problems "chain $chain forks or stops after $length flops at $at ([llength $sinks] sinks on [$net getName])"
        break
      }
      lassign [lindex $sinks 0] kind item parity
      if {$parity} {
        lappend chain_problems "chain $chain inverts after $length flops"
      }
      if {$kind eq "port"} {
        set ending $item
        break
      }
      incr length
      set last $item
      set clock_pin [$item findITerm CLK]
      lappend clocks [clock_root $clock_pin]
      set net [[$item findITerm Q] getNet]
      if {$net eq "NULL" || $length > 5000} {
        lappend chain_problems "chain $chain breaks after $length flops"
        break
      }
    }
    incr chained $length
    set clocks [lsort -unique $clocks]
    if {$ending ne "scan_out\[$chain\]"} {
      lappend chain_problems "chain $chain ends at '$ending'"
    }
    if {[llength $clocks] != 1} {
      lappend chain_problems "chain $chain mixes clocks: $clocks"
    } elseif {$chain == 15 && $clocks ne "hclk"} {
      lappend chain_problems "chain 15 runs on $clocks, not hclk"
    } elseif {$chain != 15 && $clocks ne "clk"} {
      lappend chain_problems "chain $chain runs on $clocks, not clk"
    }
    if {$last ne "" && [string match {*stage\[0\]*} [$last getName]]} {
      lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$chain != 15} {
      lappend chain_lengths $length
    }
  }
  foreach problem $chain_problems {
    puts "INFO  scan chain problem: $problem"
  }
  check scan/chains [expr {![llength $chain_problems]}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] {, }] : "16 chains traced from scan_in to scan_out"}]
  check scan/chained [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
  if {[llength $chain_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
    check scan/balance [expr {$spread <= 1}] "clk chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops"
  }
}

puts "floorplan check ($stage): [expr {$checks - $misses}] passed, $misses failed"
exit [expr {$misses > 0}]
