set start_db $::env(GCR_RESULTS)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and balances it apart from the registers, so an SRAM and
# the registers at its pins would see different latencies. The SRAM clock pins are therefore taken off their
# nets here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend sram_clocks [list $inst $net]
  $pin disconnect
}

# TREE
# Each cell of the tree drives at most eight loads, the Liberty fanout limit, so sink clusters hold eight.
# Skew is bounded because the builder otherwise spends it on data paths, against the insertion delay cap.
# A block may name its own leaf buffer and a slew aim at the clock pins.
set leaf_options {}
if {[info exists cts_leaf_buffer]} {
  lappend leaf_options -sink_clustering_buffer $cts_leaf_buffer
}
if {[info exists cts_clock_pin_slew]} {
  set_max_transition -clock_path $cts_clock_pin_slew [all_clocks]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew {*}$leaf_options

# The spare flops have their clock now and stay out of repair from here on.
set_dont_touch [get_cells spare_*_flop_*]

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || ([$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK")}]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# Leaf cells of a tree: cells whose output reaches a register, searched from a net without passing a clock gate.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [$inst findITerm X] eq "NULL"} {
          continue
        }
        set output [[$inst findITerm X] getNet]
        set drives_register 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL" && ![is_clock_gate [$load getInst]]} {
            set drives_register 1
          }
        }
        if {$drives_register} {
          lappend leaves $inst
        } else {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
}

# Each SRAM gets a copy of the nearest leaf cell of its own tree, driven by the same net as that leaf, so that
# its clock pin sees the latency of the registers around it. A parent net already at the fanout limit is
# passed over for the next leaf.
set sram_report {}
foreach entry $sram_clocks {
  lassign $entry sram net
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaves [lsort -integer -index 0 [lmap leaf [tree_leaves $net] { list [distance $leaf $pin_x $pin_y] $leaf }]]
  set chosen ""
  foreach item $leaves {
    set leaf [lindex $item 1]
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 < $cts_cluster_size} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "no leaf of [$net getName] can take [$sram getName]"
  }
  set name "[$sram getName]_clock"
  set master [expr {[info exists sram_clock_buffer] ? [[ord::get_db] findMaster $sram_clock_buffer] : [$chosen getMaster]}]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  [$buffer findITerm A] connect $parent
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$buffer findITerm X] connect $sram_net
  $pin connect $sram_net

  # The buffer stands at the halo's edge, in front of the clock pin, which faces the band.
  set halo [ord::microns_to_dbu $macro_halo]
  set box [$sram getBBox]
  set buffer_y [expr {$pin_y > [$box yCenter] ? [$box yMax] + $halo : [$box yMin] - $halo - [[$buffer getMaster] getHeight]}]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend sram_report [list [$sram getName] [$net getName] [$chosen getName] [$chosen getMaster]]
}

# CLOCK GATES
# The kit's clock gate comes in its smallest drive only, so each gate must drive one buffer of the tree and no
# long net. A gate that drives anything else gets a buffer beside it.
set gate_report {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set near 0
  if {[llength $loads] == 1 && ![is_register_clock [lindex $loads 0]]} {
    set reach [ord::microns_to_dbu $gate_buffer_reach]
    set near [expr {[distance [[lindex $loads 0] getInst] $gate_x $gate_y] <= $reach}]
  }
  if {!$near} {
    set units [$block getDbUnitsPerMicron]
    insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer \
      -location [list [expr {$gate_x / double($units)}] [expr {$gate_y / double($units)}]] \
      -buffer_name "[$inst getName]_out" -net_name "[$net getName]_out"
  }
  lappend gate_report [list [$inst getName] [llength $loads] [expr {$near ? "tree buffer" : "buffer added"}]]
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival once the tree is in, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $results_dir/1_synth.sdc
estimate_parasitics -placement

# A block may clock its SRAMs ahead of their read registers, and aim at a slew of its own at their clock pins.
if {[info exists sram_clock_lead]} {
  source [file join [file dirname [info script]] sram_clock_lead.tcl]
}
if {[info exists sram_clock_pin_slew]} {
  foreach entry $sram_clocks {
    set clock_pin [[lindex $entry 0] findITerm A_CLK]
    set name "[[lindex $entry 0] getName]/A_CLK"
    if {[get_property [get_pins $name] slew_max] > $sram_clock_pin_slew} {
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] swapMaster [[ord::get_db] findMaster $sram_clock_strong_buffer]
        }
      }
    }
  }
  estimate_parasitics -placement
}

report_clock_latency -clock clk -corner slow > $results_dir/4_cts_latency_before_repair.rpt

# REPAIR
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $post_cts_setup_margin
detailed_placement
estimate_parasitics -placement

# SRAM inputs need most hold of all, so their clock pins carry an extra hold uncertainty while hold is repaired.
set sram_clock_pins [get_pins [lmap entry $sram_clocks { expr {"[[lindex $entry 0] getName]/A_CLK"} }]]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set report [open $results_dir/4_cts_tree.rpt w]
puts $report "sram clock pins: sram, clock net before the tree, leaf copied, cell"
foreach row $sram_report {
  puts $report [format "  %-45s %-25s %-40s %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] [[lindex $row 3] getName]]
}
puts $report "clock gates: gate, loads after the tree, outcome"
foreach row $gate_report {
  puts $report [format "  %-45s %5d  %s" {*}$row]
}
close $report

report_clock_latency -clock {clk hclk} > $results_dir/4_cts_latency.rpt
report_clock_skew > $results_dir/4_cts_skew.rpt

set summary [open $results_dir/4_cts.rpt w]
puts $summary "setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]]"
puts $summary "cells [llength [get_cells *]]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results_dir/4_cts_checks.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $results_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/4_cts_electrical.rpt
report_design_area

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
