# REFERENCE PINS
# Signal pins of an abstract, as name, layer and rectangle in um.
proc abstract_pins {path} {
  set input [open $path r]
  set lines [split [read $input] \n]
  close $input
  set pins {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> found]} {
      set name $found
      set signal 1
    } elseif {$name ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set signal 0
    } elseif {$name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$name ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend pins [list $name $pin_layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> found] && $found eq $name} {
      set name ""
    }
  }
  return $pins
}

# A drop-in block keeps every signal pin of the reference abstract at its place and on its layer.
set reference_pins [abstract_pins $pin_reference]
set ports [lsort [lmap term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
if {[lsort [lmap pin $reference_pins { lindex $pin 0 }]] ne $ports} {
  error "the signal pins of $pin_reference are not the netlist's [llength $ports] ports"
}
foreach pin $reference_pins {
  lassign $pin name layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
