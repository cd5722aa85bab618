source [file join [file dirname [info script]] config.tcl]
set_thread_count 4
read_db $::env(GCR_CHECK_DB)
set block [ord::get_db_block]

proc stop {message} {
  puts "FAIL reset root: $message"
  exit 1
}

# ROOT
# The test-mode multiplexer behind the reset synchronizer's second stage drives the root net. Hold repair may
# put buffers or delay cells between the stage and the multiplexer, and those are walked through.
set stage [$block findInst {u_reset_sync.stage[1]$_DFF_PN0_}]
if {$stage eq "NULL"} {
  stop "no u_reset_sync.stage\[1\] register"
}
set multiplexers {}
set stage_nets [list [[$stage findITerm Q] getNet]]
while {[llength $stage_nets]} {
  set net [lindex $stage_nets 0]
  set stage_nets [lrange $stage_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match sg13g2_mux2_* $master]} {
      lappend multiplexers $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
      lappend stage_nets [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $multiplexers] != 1} {
  stop "[llength $multiplexers] test-mode multiplexers after u_reset_sync.stage\[1\], expected 1"
}
set root [[[lindex $multiplexers 0] findITerm X] getNet]
if {$root eq "NULL"} {
  stop "the test-mode multiplexer drives no net"
}

# WALK
# Only a buffer that the tree step placed is walked through. Every other load, an inverter among them, is
# listed, because a cell that is not a buffer takes the reset as data.
set tree_masters [lsort -unique [concat $reset_top_buffer $reset_tree_buffers]]
set reset_pins 0
set buffers 0
set shallowest ""
set deepest 0
set bad {}
set reached [dict create]
set nets [list [list $root 0]]
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net depth
    set drivers 0
    foreach bterm [$net getBTerms] {
      lappend bad "port [$bterm getName], net [$net getName], depth $depth"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal] && $pin eq "RESET_B" && [regexp {^sg13g2_s?df} $master]} {
        incr reset_pins
        set deepest [expr {max($deepest, $depth)}]
        set shallowest [expr {$shallowest eq "" ? $depth : min($shallowest, $depth)}]
      } elseif {[$iterm isInputSignal] && $pin eq "A" && [string match reset_tree_* $name]
          && $master in $tree_masters && ![dict exists $reached $name]} {
        incr buffers
        dict set reached $name 1
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
          lappend bad "$name/X ($master) drives no net, depth [expr {$depth + 1}]"
        } else {
          lappend next [list $output [expr {$depth + 1}]]
        }
      } else {
        lappend bad "$name/$pin ($master), net [$net getName], depth $depth"
      }
    }
    if {$drivers != 1} {
      lappend bad "net [$net getName] has $drivers drivers, depth $depth"
    }
  }
  set nets $next
}

# TREE BUFFERS OFF THE ROOT
set detached {}
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]] && ![dict exists $reached [$inst getName]]} {
    lappend detached [$inst getName]
  }
}

# VERDICT
foreach load $bad {
  puts "not a reset load: $load"
}
set problems {}
if {[llength $bad]} {
  lappend problems "[llength $bad] other [expr {[llength $bad] == 1 ? "load" : "loads"}]"
}
if {$buffers == 0} {
  lappend problems "no tree buffer"
}
if {$reset_pins == 0} {
  lappend problems "no reset pin"
}
if {[llength $detached]} {
  lappend problems "[llength $detached] tree buffers not reached from the root (first [lindex $detached 0])"
}
set counts "$reset_pins reset pins, $buffers tree buffers, depth [expr {$shallowest eq "" || $shallowest == $deepest ?
  $deepest : "$shallowest to $deepest"}]"
if {[llength $problems]} {
  puts "FAIL reset root [$root getName]: [join $problems {, }]; $counts"
  exit 1
}
puts "PASS reset root [$root getName]: $counts"
