source [file join [file dirname [info script]] config.tcl]
lassign $argv lef_file netlist_file

set failures 0
proc verdict {passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}]  abstract: $text"
  if {!$passed} {
    incr failures
  }
}

# EXPECTED PINS
# Edges as the interface gives them. The first pattern that matches a port decides.
set edges {
  clk south
  {scan_*} south
  test_mode south
  {vin_*} west
  rst_n west
  {vout_*} east
  {h*} north
  irq_update north
}
set edge_layers [dict create north $pin_layer_vertical south $pin_layer_vertical \
  east $pin_layer_horizontal west $pin_layer_horizontal]
set supply_layer TopMetal1
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layer TopMetal2

# NETLIST PORTS
set input [open $netlist_file r]
set ports {}
set in_top 0
while {[gets $input line] >= 0} {
  if {[regexp "^\\s*module\\s+$design\\y" $line]} {
    set in_top 1
  } elseif {$in_top && [regexp {^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {$in_top && [regexp {^\s*(endmodule|wire|\S+\s+\S+\s*\()} $line]} {
    break
  }
}
close $input
verdict [expr {[dict size $ports] > 0}] "[dict size $ports] ports in the netlist's top module"

# READ THE ABSTRACT
set input [open $lef_file r]
set lines [split [read $input] \n]
close $input
set size ""
set pins {}
set obstructions {}
set used_layers {}
set section ""
set pin ""
set layer ""
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^SIZE\s+([-.0-9]+)\s+BY\s+([-.0-9]+)\s*;$} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin {direction "" use SIGNAL shapes {}}
  } elseif {$section eq "pin" && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
    set section ""
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && $line eq "END"} {
    set section ""
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\w+)\s*;$} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$section eq "pin" && [regexp {^USE\s+(\w+)\s*;$} $line -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
    dict set used_layers $layer 1
    if {$section eq "obs"} {
      dict set obstructions $layer 1
    }
  } elseif {[regexp {^RECT\s+([-.0-9]+)\s+([-.0-9]+)\s+([-.0-9]+)\s+([-.0-9]+)\s*;$} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      dict with pins $pin {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
  } elseif {[regexp {^(ANTENNA|PORT|END|CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE|MACRO|VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE)} $line]} {
    continue
  } else {
    verdict 0 "line $line_number not understood: $line"
  }
}

# OUTLINE
lassign $frozen_outline die_width die_height
verdict [expr {$size ne "" && abs([lindex $size 0] - $die_width) < 0.001 && abs([lindex $size 1] - $die_height) < 0.001}] \
  "size [join $size { x }] um, frozen outline [join $frozen_outline { x }] um"

# SIGNAL PINS
set wrong {}
set signal_count 0
dict for {name pin} $pins {
  if {[dict get $pin use] ne "SIGNAL"} {
    continue
  }
  incr signal_count
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set expected_direction [string toupper [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]]
  set shapes [dict get $pin shapes]
  if {$edge eq ""} {
    lappend wrong "$name has no edge in the interface"
  } elseif {[dict get $pin direction] ne $expected_direction} {
    lappend wrong "$name is [dict get $pin direction], the netlist has [string tolower $expected_direction]"
  } elseif {[llength $shapes] != 1} {
    lappend wrong "$name has [llength $shapes] shapes"
  } else {
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set on_edge [dict get {north {abs($y1 - $die_height) < 0.001} south {abs($y0) < 0.001}
      east {abs($x1 - $die_width) < 0.001} west {abs($x0) < 0.001}} $edge]
    if {$layer ne [dict get $edge_layers $edge]} {
      lappend wrong "$name is on $layer, not [dict get $edge_layers $edge]"
    } elseif {![expr $on_edge]} {
      lappend wrong "$name at ($x0 $y0 $x1 $y1) is not on the $edge edge"
    }
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend wrong "$name of the netlist has no pin"
  }
}
verdict [expr {[llength $wrong] == 0}] "$signal_count signal pins on their edges and layers[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}][expr {[llength $wrong] > 5 ? " and [expr {[llength $wrong] - 5}] more" : ""}]"

# SUPPLY PINS
foreach {net use} {VDD POWER VSS GROUND} {
  set layers {}
  set count 0
  if {[dict exists $pins $net]} {
    foreach shape [dict get $pins $net shapes] {
      dict set layers [lindex $shape 0] 1
      incr count
    }
  }
  verdict [expr {[dict exists $pins $net] && [dict get $pins $net use] eq $use && [dict keys $layers] eq [list $supply_layer]}] \
    "$net ($use) with $count shapes on [expr {[dict size $layers] ? [join [dict keys $layers] {, }] : "no layer"}]"
}

# OBSTRUCTIONS
set blocked [lsort [dict keys $obstructions]]
verdict [expr {$blocked eq [lsort $blocked_layers]}] "obstructions on [join $blocked {, }]"
verdict [expr {![dict exists $used_layers $chip_layer]}] "nothing on $chip_layer"

puts [expr {$failures ? "FAIL  abstract: $failures failed" : "PASS  abstract: all passed"}]
exit [expr {$failures != 0}]
