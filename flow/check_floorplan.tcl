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
check macros/count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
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

puts "floorplan check ($stage): [expr {$checks - $misses}] passed, $misses failed"
exit [expr {$misses > 0}]
