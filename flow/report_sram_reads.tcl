source [file join [file dirname [info script]] config.tcl]
set check_db $::env(GCR_CHECK_DB)
set corner [expr {[info exists ::env(GCR_CORNER)] ? $::env(GCR_CORNER) : "slow"}]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_liberty [dict get $cell_libs $corner]
foreach size $sram_sizes {
  read_liberty [sram_view $size lib $sram_corner]
}
read_db $check_db

set block [ord::get_db_block]
set ::clock_tree_built [expr {[$block findInst clkbuf_0_clk] ne "NULL"}]
read_sdc $results_dir/1_synth.sdc
set_estimate_rc $corner

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_extracted_parasitics $results_dir/sram_reads $corner
  file delete $results_dir/sram_reads_$corner.spef
} else {
  estimate_parasitics -placement
}

proc pin_name {iterm} {
  set name [[$iterm getMTerm] getName]
  return "[[$iterm getInst] getName]/[string map {\[ \\\[ \] \\\]} $name]"
}

proc pin_property {iterm property} {
  return [get_property [get_pins [pin_name $iterm]] $property]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The register loaded from an SRAM pin, through any buffer that repair put between them.
proc has_loads {iterm} {
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc read_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load getInst] findITerm CLK] ne "NULL"} {
        return $load
      }
      set output [[$load getInst] findITerm X]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  return ""
}

# READ WIRES
# Every read bit: the SRAM pin, its register, the distance between their pins and, once routed, the wire drawn.
puts [format "sram reads at the %s corner, %s" $corner [expr {$routed ? "extracted wires" : "placement estimate"}]]
set macros {}
set bad {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] isBlock]} {
    lappend macros $sram
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach sram $macros {
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $name] || [$iterm getNet] eq "NULL" || ![has_loads $iterm]} {
      continue
    }
    set net [$iterm getNet]
    set register [read_register $iterm]
    if {$register eq ""} {
      lappend bad "[$sram getName]/$name"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$register getAvgXY] found register_x register_y
    set distance [microns [expr {abs($pin_x - $register_x) + abs($pin_y - $register_y)}]]
    set buffered [expr {[$register getNet] ne $net ? " buffered" : ""}]
    set wire [expr {[$net getWire] eq "NULL" ? "-" : [format %.1f [microns [[$net getWire] getLength]]]}]
    puts [format "wire %-45s %-12s %-60s %7.1f um  routed %6s um  slack %6.3f ns%s" [$sram getName] $name \
      [[$register getInst] getName] $distance $wire [pin_property $register slack_max] $buffered]
  }
}

# CLOCK PINS AND INPUTS
# Each SRAM's clock pin latency and slew beside its read registers' latencies, the worst read slack, and the
# worst setup and hold slack at its inputs.
foreach sram $macros {
  set arrivals {}
  set read_slack 1e9
  set setup_slack 1e9
  set hold_slack 1e9
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $name eq "A_CLK"} {
      continue
    }
    if {[string match A_DOUT* $name]} {
      set load [read_register $iterm]
      if {$load eq ""} {
        continue
      }
      lappend arrivals [pin_property [[$load getInst] findITerm CLK] arrival_max_rise]
      set read_slack [expr {min($read_slack, [pin_property $load slack_max])}]
    } elseif {[$iterm isInputSignal]} {
      set setup_slack [expr {min($setup_slack, [pin_property $iterm slack_max])}]
      set hold_slack [expr {min($hold_slack, [pin_property $iterm slack_min])}]
    }
  }
  set clock_pin [$sram findITerm A_CLK]
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "clock %-45s pin %6.3f slew %5.3f  read registers %6.3f %6.3f %6.3f (min mean max)  lead %6.3f  read %6.3f  inputs setup %6.3f hold %6.3f" \
    [$sram getName] [pin_property $clock_pin arrival_max_rise] [pin_property $clock_pin slew_max] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {$mean - [pin_property $clock_pin arrival_max_rise]}] \
    $read_slack $setup_slack $hold_slack]
}

if {[llength $bad]} {
  puts "FAIL  sram reads: no register on [join $bad {, }]"
  exit 1
}
puts "sram reads: [llength $macros] SRAMs reported"
