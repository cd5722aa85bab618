source [file join [file dirname [info script]] .. .. flow config.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]
}

proc is_gate {master} {
  return [string match sg13g2_slgcp_* $master]
}

proc net_length {net} {
  global units
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($units)}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}

# WALK FROM THE CLOCK PORT
# Each cell of the tree is noted with the clock gate above it (or the port), its depth and its loads.
set clock_net [[$block findBTerm clk] getNet]
set rows {}
set sinks {}
set gates {}
set queue [list [list $clock_net clk 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net group depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_tree_cell $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output [$term getNet]
        }
      }
      set loads 0
      set registers 0
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        incr loads
        set load_master [[$load getInst] getMaster]
        if {[$load_master isBlock] || ([[$load getMTerm] getName] eq "CLK" && ![is_gate [$load_master getName]])} {
          incr registers
        }
      }
      set box [$inst getBBox]
      lappend rows [list [$inst getName] $master $group [expr {$depth + 1}] $loads $registers \
        [format %.1f [net_length $output]] [format %.1f [expr {[$box xCenter] / double($units)}]] \
        [format %.1f [expr {[$box yCenter] / double($units)}]]]
      lappend queue [list $output $group [expr {$depth + 1}]]
    } elseif {[is_gate $master]} {
      set box [$inst getBBox]
      dict set gates [$inst getName] [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}] $depth]
      lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$depth + 1}]]
    } else {
      lassign [$iterm getAvgXY] found x y
      dict lappend sinks $group [list [expr {$x / double($units)}] [expr {$y / double($units)}] $depth]
    }
  }
}

# TABLE OF TREE CELLS
set output [open $::env(TRIAL_OUT) w]
puts $output "instance\tmaster\tgroup\tdepth\tloads\tregisters\tnet_um\tx_um\ty_um"
foreach row $rows {
  puts $output [join $row \t]
}
close $output

# SUMMARY BY GROUP
puts [format "%-28s %6s %6s %6s %7s %9s %9s %9s" group sinks leaves inner fanout leaf_um gate_dist sink_span]
dict for {group points} $sinks {
  set leaves 0
  set inner 0
  set fanout 0
  set leaf_wire 0.0
  foreach row $rows {
    if {[lindex $row 2] ne $group} {
      continue
    }
    if {[lindex $row 5] > 0} {
      incr leaves
      incr fanout [lindex $row 5]
      set leaf_wire [expr {$leaf_wire + [lindex $row 6]}]
    } else {
      incr inner
    }
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set span [format "%.0fx%.0f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set distance -
  if {[dict exists $gates $group]} {
    lassign [dict get $gates $group] gate_x gate_y
    set distance [format %.0f [expr {abs($gate_x - $mean_x) + abs($gate_y - $mean_y)}]]
  }
  puts [format "%-28s %6d %6d %6d %7.2f %9.0f %9s %9s" $group [llength $points] $leaves $inner \
    [expr {$leaves ? double($fanout) / $leaves : 0}] $leaf_wire $distance $span]
}
