source [file join [file dirname [info script]] .. flow config.tcl]
set check_db $::env(GCR_CHECK_DB)
set sinks_file $::env(GCR_CLOCK_SINKS)

read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $check_db
set block [ord::get_db_block]

# CLOCK ROOTS
# Both clocks come in on their own ports in every mode, scan shift included, so no test clock is looked for.
set roots {}
foreach name {clk hclk} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL clock sinks: no port $name"
    exit 1
  }
  lappend roots $name [$port getNet]
}

proc is_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

proc is_clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp_} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A gate's enable and test enable are named by their net, and by the port behind it where buffers lead to one.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  set name [string map {\\ {}} [$net getName]]
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_tree_cell [[$driver getMaster] getName]]} {
      return $name
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  return [format "%s(%s%s)" $name [expr {$inverted ? "!" : ""}] [[lindex [$net getBTerms] 0] getName]]
}

# WALK
# Each net is followed from its root through buffers, inverters and clock gates. A gate becomes the nearest
# gate of everything below it; a clock pin of a register or SRAM ends the walk.
set rows {}
set clock_nets {}
set gates {}
set visited [dict create]
foreach {root root_net} $roots {
  set nets [list [list $root_net none]]
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      lassign $item net gate
      if {[dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      lappend clock_nets [list $net $root $gate]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_clock_gate $master] && $pin eq "CLK"} {
          lappend rows [list $name $master gate $pin $root $gate]
          lappend gates $name [list $root $gate [pin_net $inst GATE] [pin_net $inst SCE]]
          lappend next [list [output_net $inst] $name]
        } elseif {[is_tree_cell $master]} {
          lappend rows [list $name $master tree $pin $root $gate]
          lappend next [list [output_net $inst] $gate]
        } elseif {[[$inst getMaster] isBlock] && $pin eq "A_CLK"} {
          lappend rows [list $name $master sram $pin $root $gate]
        } elseif {$pin eq "CLK" && [regexp {^sg13g2_s?df} $master]} {
          lappend rows [list $name $master flop $pin $root $gate]
        } else {
          lappend rows [list $name $master other $pin $root $gate]
        }
      }
    }
    set nets [lsearch -all -inline -not -index 0 $next NULL]
  }
}

# FLOPS BEHIND EACH GATE
set behind [dict create]
set registers [dict create]
foreach row $rows {
  lassign $row name master role pin root gate
  if {$role eq "flop"} {
    dict incr behind "$root $gate"
    dict incr registers $root
  }
}

# TABLE
set table [open $sinks_file w]
puts $table [join {instance cell role pin root gate enable_net test_enable_net flops_behind} \t]
foreach row $rows {
  lassign $row name master role pin root gate
  set enable -
  set test_enable -
  set count -
  if {$role eq "gate"} {
    lassign [dict get $gates $name] gate_root upstream enable test_enable
    set count [expr {[dict exists $behind "$root $name"] ? [dict get $behind "$root $name"] : 0}]
  }
  puts $table [join [list $name $master $role $pin $root $gate $enable $test_enable $count] \t]
}
close $table

# SUMMARY
# Wire length is the routed length of each clock net, from the root port to the last clock pin.
set units [$block getDbUnitsPerMicron]
set summary [dict create]
set unrouted {}
foreach item $clock_nets {
  lassign $item net root gate
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  dict incr summary "$root $gate nets"
  if {![dict exists $summary "$root $gate wire"]} {
    dict set summary "$root $gate wire" 0.0
  }
  dict set summary "$root $gate wire" [expr {[dict get $summary "$root $gate wire"] + [$wire getLength] / double($units)}]
}
foreach row $rows {
  lassign $row name master role pin root gate
  dict incr summary "$root $gate $role"
}
set total_nets 0
set total_wire 0.0
puts [format "%-6s %-36s %6s %6s %5s %5s %5s %5s %10s" root gate flops tree gates srams other nets wire_um]
foreach {root net} $roots {
  set groups none
  foreach {name data} $gates {
    if {[lindex $data 0] eq $root} {
      lappend groups $name
    }
  }
  foreach gate $groups {
    set counts {}
    foreach key {flop tree gate sram other nets} {
      lappend counts [expr {[dict exists $summary "$root $gate $key"] ? [dict get $summary "$root $gate $key"] : 0}]
    }
    set wire [expr {[dict exists $summary "$root $gate wire"] ? [dict get $summary "$root $gate wire"] : 0.0}]
    set total_nets [expr {$total_nets + [lindex $counts end]}]
    set total_wire [expr {$total_wire + $wire}]
    puts [format "%-6s %-36s %6d %6d %5d %5d %5d %5d %10.0f" $root $gate {*}$counts $wire]
  }
}
puts [format "clock nets %d, wire %.0f um, sinks %d, table %s" $total_nets $total_wire [llength $rows] $sinks_file]
foreach {name data} $gates {
  lassign $data root upstream enable test_enable
  puts "gate $name root $root upstream $upstream enable $enable test_enable $test_enable"
}

# VERDICT
foreach {root net} $roots {
  if {![dict exists $registers $root]} {
    puts "FAIL clock sinks: no register found on $root"
    exit 1
  }
}
if {[llength $unrouted]} {
  puts "FAIL clock sinks: [llength $unrouted] clock nets have no wire, [lindex $unrouted 0] first"
  exit 1
}
