set start_db $::env(GCR_CHECK_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
read_extracted_parasitics $results_dir/reset {slow fast}
foreach corner {slow fast} {
  file delete $results_dir/reset_$corner.spef
}

# ROOT
# The test-mode multiplexer behind the reset synchronizer's second stage.
# Hold repair may put buffers or delay cells between the stage and the multiplexer.
set stage [$block findInst {u_reset_sync.stage[1]$_DFF_PN0_}]
set root ""
set stage_nets [list [[$stage findITerm Q] getNet]]
while {[llength $stage_nets] && $root eq ""} {
  set net [lindex $stage_nets 0]
  set stage_nets [lrange $stage_nets 1 end]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match sg13g2_mux2_* $master]} {
      set root [[[$iterm getInst] findITerm X] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
      lappend stage_nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
if {$root eq ""} {
  puts "FAIL reset: no test-mode multiplexer after u_reset_sync.stage\[1\]"
  exit 1
}

# TREE
# Buffers and inverters below the multiplexer count as the tree; every other input pin is a load.
set depth_of [dict create]
set buffers [dict create]
set nets [list [list $root 0]]
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        dict incr buffers $master
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      } else {
        dict set depth_of "[$inst getName]/[[$iterm getMTerm] getName]" $depth
      }
    }
  }
  set nets $next
}

# TIMING AT THE LOADS
set deepest 0
set deepest_pin ""
set earliest inf
set latest -inf
set recovery inf
set removal inf
set timed 0
dict for {name depth} $depth_of {
  if {$depth > $deepest} {
    set deepest $depth
    set deepest_pin $name
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input" || [lindex [split $name /] end] ne "RESET_B"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    continue
  }
  incr timed
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
  set recovery [expr {min($recovery, [get_property $pin slack_max])}]
  set removal [expr {min($removal, [get_property $pin slack_min])}]
}
if {$timed == 0} {
  puts "FAIL reset: no timed reset pin below [$root getName]"
  exit 1
}

puts [format "reset root %s: %d loads, %d reset pins timed" [$root getName] [dict size $depth_of] $timed]
puts "buffers: [join [lmap {master count} $buffers { expr {"$master $count"} }] {, }]"
puts [format "deepest chain: %d buffers, to %s" $deepest $deepest_pin]
puts [format "arrival at the reset pins, slow corner: %.3f to %.3f ns, spread %.3f ns" $earliest $latest \
  [expr {$latest - $earliest}]]
puts [format "recovery slack %.3f ns, removal slack %.3f ns" $recovery $removal]
report_checks -path_delay max -to [get_pins -quiet $deepest_pin] -format full > $results_dir/reset_deepest.rpt
