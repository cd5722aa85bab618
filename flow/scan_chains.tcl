# SCAN CHAINS
# The scan flops are stitched in the order of their placed locations. The clk flops are cut into vertical
# slabs of equal count, one chain each from west to east, and each chain climbs the west half of its slab and
# comes down the east half, so that both of its ends lie near the south edge with the scan pins. The hclk
# flops form the last chain on their own, so that no chain crosses a clock domain.
set block [ord::get_db_block]
set db [ord::get_db]

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Serpentine order within a box: bands of rows, alternating in x, going up or down.
proc serpentine {flops upward} {
  global row_height scan_band_rows
  set band [ord::microns_to_dbu [expr {$scan_band_rows * $row_height}]]
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set level [expr {$y / $band}]
    set along [expr {$level % 2 ? -$x : $x}]
    lappend keyed [list $level $along $inst]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 1 -increasing $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

proc u_turn {flops} {
  set keyed [lsort -integer -index 0 [lmap inst $flops { list [lindex [flop_center $inst] 0] $inst }]]
  set half [expr {[llength $keyed] / 2}]
  set west [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }]
  set east [lmap item [lrange $keyed $half end] { lindex $item 1 }]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# A chain must not end on a synchronizer stage: the scan output would be a second load on it, which the
# crossing check does not allow on a first stage. The nearest ordinary flop before the end moves to the end.
proc fix_tail {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {\.stage\[[0-9]+\]} [string map {\\ {}} [[lindex $chain $index] getName]]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain holds only synchronizer stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# FLOPS BY DOMAIN
set scan_cells [dict values $scan_twins]
# The timer drops the escapes that the database keeps in bus names, so names are compared without them.
set hclk_names {}
foreach cell [all_registers -clock hclk -cells] {
  dict set hclk_names [string map {\\ {}} [get_full_name $cell]] 1
}
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  if {[dict exists $hclk_names [string map {\\ {}} [$inst getName]]]} {
    lappend hclk_flops $inst
  } else {
    lappend clk_flops $inst
  }
}
set registers 0
foreach cell [all_registers -cells] {
  if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    incr registers
  }
}
if {[llength $clk_flops] + [llength $hclk_flops] != $registers} {
  error "scan: [expr {[llength $clk_flops] + [llength $hclk_flops]}] scan flops against $registers registers"
}

# SLABS
set clk_chains [expr {$scan_chain_count - 1}]
set keyed [lsort -integer -index 0 [lmap inst $clk_flops { list [lindex [flop_center $inst] 0] $inst }]]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $keyed] / $clk_chains}]
  set slab [lmap item [lrange $keyed $start [expr {$end - 1}]] { lindex $item 1 }]
  lappend chains [fix_tail [u_turn $slab]]
  set start $end
}
lappend chains [fix_tail [u_turn $hclk_flops]]

# STITCHING
# Each chain runs scan_in[k], an input buffer, the flops from SCD to Q, an output buffer and scan_out[k]. The
# RTL ties every scan output low, so each output pin is moved off the tie net first.
set buffer_master [$db findMaster $port_buffer]
proc pin_point {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list [$box xCenter] [expr {max([$box yCenter], [$core yMin])}]]
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# The tie net keeps the name of the first scan output, which would then name two nets in the netlist.
set tie_net [[$block findBTerm "scan_out\[0\]"] getNet]
if {$tie_net ne "NULL" && [$tie_net getName] eq "scan_out\[0\]"} {
  $tie_net rename scan_tie_low
}

set chain_report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no pins for chain $chain"
  }

  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm X] connect $previous
  $input_buffer setLocation {*}[pin_point $scan_in]
  $input_buffer setPlacementStatus PLACED

  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
  }

  $scan_out disconnect
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$output_buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  $output_buffer setLocation {*}[pin_point $scan_out]
  $output_buffer setPlacementStatus PLACED

  set clock [expr {$chain == $scan_chain_count - 1 ? "hclk" : "clk"}]
  lappend chain_report [list $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName] $clock]
}

# Repairs would otherwise take the port buffers out again.
set_dont_touch [concat [get_cells scan_in_buffer_*] [get_cells scan_out_buffer_*]]

# Tie cells that drove only the scan outputs are left without a load.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# REPORT
set report [open $results_dir/3_place_chains.rpt w]
puts $report [format "%-5s %6s  %-70s %-70s %s" chain length first last clock]
foreach row $chain_report {
  puts $report [format "%-5d %6d  %-70s %-70s %s" {*}$row]
}
close $report
puts "scan: [llength $clk_flops] clk flops in $clk_chains chains, [llength $hclk_flops] hclk flops in chain $clk_chains"
