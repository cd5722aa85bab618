# VIDEO RESET TREE
# The test-mode multiplexer after the reset synchronizer drives every clk flop's reset. A root buffer beside it
# drives a trunk of repeaters to the loads' centre. From there the loads are halved three times across their
# wider extent, then split into at most eight groups a node down to groups of eight loads, the Liberty fanout
# limit. Each group's buffer stands at the centre of its loads.
set block [ord::get_db_block]

proc reset_root_net {} {
  set block [ord::get_db_block]
  set stage [$block findInst {u_reset_sync.stage[1]$_DFF_PN0_}]
  if {$stage eq "NULL"} {
    error "reset tree: no u_reset_sync.stage\[1\] register"
  }
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "reset tree: no test-mode multiplexer after u_reset_sync.stage\[1\]"
}

# Splits loads into a number of groups of near-equal count, halving across the wider extent each time.
proc split_loads {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  set first [expr {$count / 2}]
  set cut [expr {[llength $loads] * $first / $count}]
  return [concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $first] \
    [split_loads [lrange $loads $cut end] [expr {$count - $first}]]]
}

proc centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# A buffer of the tree at a place, driven by a net; returns the net that it drives.
proc tree_buffer {master name net place} {
  global reset_tree_cells reset_tree_nets
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set child [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $child
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend reset_tree_cells $name
  lappend reset_tree_nets ${name}_net
  return $child
}

proc build_level {net loads level} {
  global reset_fanout reset_tree_buffers reset_tree_count
  if {[llength $loads] <= $reset_fanout} {
    foreach load $loads {
      [lindex $load 2] connect $net
    }
    return
  }
  set groups [expr {[llength $loads] > $reset_fanout * $reset_fanout ? $reset_fanout :
    int(ceil([llength $loads] / double($reset_fanout)))}]
  set master [[ord::get_db] findMaster [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]]
  set block [ord::get_db_block]
  foreach group [split_loads $loads $groups] {
    set child [tree_buffer $master reset_tree_${level}_$reset_tree_count $net [centre $group]]
    incr reset_tree_count
    build_level $child $group [expr {$level + 1}]
  }
}

# The top levels halve the loads, so that each net joins two buffers about a quarter of its group apart.
proc build_top {net loads depth} {
  global reset_top_levels reset_top_buffer
  if {$depth == $reset_top_levels} {
    build_level $net $loads 1
    return
  }
  set master [[ord::get_db] findMaster $reset_top_buffer]
  foreach group [split_loads $loads 2] {
    set child [tree_buffer $master reset_tree_top_${depth}_[incr ::reset_top_count] $net [centre $group]]
    build_top $child $group [expr {$depth + 1}]
  }
}

# Synthesis may have buffered the root net with buffers or inverter pairs. A buffer or inverter whose loads
# all reach the reset in its own sense is folded into the tree, so the tree drives every reset pin itself. An
# inverter with a load that would see the reset inverted stays, as a load of the tree.
proc reset_fold {net inverted} {
  set leaves {}
  set folded {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverter [string match sg13g2_inv_* $master]
    if {$inverter || [string match sg13g2_buf_* $master]} {
      set output [$inst findITerm [expr {$inverter ? "Y" : "X"}]]
      set found [reset_fold [$output getNet] [expr {$inverted ^ $inverter}]]
      if {$found ne ""} {
        lassign $found below cells
        lappend leaves {*}$below
        lappend folded {*}$cells $inst
        continue
      }
    }
    if {$inverted} {
      return ""
    }
    lappend leaves $iterm
  }
  return [list $leaves $folded]
}

set root_net [reset_root_net]
set multiplexer [lindex [lmap iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  $iterm getInst
}] 0]
lassign [reset_fold $root_net 0] leaves folded
set loads {}
foreach iterm $leaves {
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $x $y $iterm]
  $iterm disconnect
}
foreach inst $folded {
  set nets [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts "reset tree: [llength $folded] buffers and inverters of synthesis folded into the tree"

# TRUNK
# Repeaters at most a spacing apart along the path from the root buffer, first along x in the band, then
# along y, to the loads' centre.
set reset_tree_count 0
set reset_top_count 0
set reset_tree_cells {}
set reset_tree_nets {}
set master [[ord::get_db] findMaster $reset_top_buffer]
lassign [lrange [[$multiplexer findITerm X] getAvgXY] 1 2] start_x start_y
set net [tree_buffer $master reset_tree_root $root_net [list $start_x $start_y]]
lassign [centre $loads] end_x end_y
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set spacing [ord::microns_to_dbu $reset_repeater_spacing]
set repeaters [expr {int(ceil($length / double($spacing)))}]
for {set step 1} {$step <= $repeaters} {incr step} {
  set along [expr {$length * $step / $repeaters}]
  set run_x [expr {abs($end_x - $start_x)}]
  if {$along <= $run_x} {
    set place [list [expr {$start_x + ($end_x > $start_x ? $along : -$along)}] $start_y]
  } else {
    set rest [expr {$along - $run_x}]
    set place [list $end_x [expr {$start_y + ($end_y > $start_y ? $rest : -$rest)}]]
  }
  set name [expr {$step == $repeaters ? "reset_tree_centre" : "reset_tree_trunk_$step"}]
  set net [tree_buffer $master $name $net $place]
}
build_top $net $loads 0

# Repair would size the tree down to its smallest buffers and then chain buffers behind them, so the tree's
# cells and nets stay as built.
set_dont_touch [get_cells $reset_tree_cells]
set_dont_touch [get_nets $reset_tree_nets]
puts "reset tree: [llength $loads] loads of [$root_net getName], [llength $reset_tree_cells] buffers, trunk of $repeaters"
