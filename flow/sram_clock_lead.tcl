# EARLIER SRAM CLOCKS
# An SRAM's read path starts at its clock pin and ends at the wrapper's read register, so a clock pin that
# arrives before the read registers' clocks gains that time on every read. It costs setup at the SRAM's own
# inputs, so each macro's lead is its input setup slack less a reserve, capped by sram_clock_lead. The macro's
# clock buffer is moved up the tree, one net at a time, until its clock pin arrives that far ahead of the mean of
# its read registers. The tree above a clock gate is never used, so a gated SRAM stays gated.
proc pin_name {iterm} {
  set name [[$iterm getMTerm] getName]
  return "[[$iterm getInst] getName]/[string map {\[ \\\[ \] \\\]} $name]"
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set lead_report {}
foreach entry $sram_clocks {
  set sram [lindex $entry 0]
  set clock_pin [$sram findITerm A_CLK]
  set buffer [[net_driver [$clock_pin getNet]] getInst]

  # Read registers and input slack
  set arrivals {}
  set input_slack 1e9
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $name eq "A_CLK"} {
      continue
    }
    if {[string match A_DOUT* $name]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend arrivals [pin_arrival [[$load getInst] findITerm CLK]]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set slack [get_property [get_pins [pin_name $iterm]] slack_max]
      if {$slack < $input_slack} {
        set input_slack $slack
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set lead [expr {min($sram_clock_lead, $input_slack - $sram_input_reserve)}]
  set target [expr {$mean - $lead}]
  set before [pin_arrival $clock_pin]

  # Climb while the pin is later than its target, through buffers only and past no net at the fanout limit.
  set net [[$buffer findITerm A] getNet]
  set levels 0
  while {[pin_arrival $clock_pin] > $target} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [net_driver $above]
    if {$above_driver eq "" || [[$above_driver getMTerm] getName] ne "X"} {
      break
    }
    if {[llength [$above getITerms]] - 1 >= $cts_cluster_size} {
      set net $above
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $above
    set net $above
    incr levels
    estimate_parasitics -placement
  }
  lappend lead_report [list [$sram getName] $input_slack $lead $mean $before [pin_arrival $clock_pin] $levels [$net getName]]
}

set report [open $results_dir/4_cts_sram_lead.rpt w]
puts $report "sram clock lead at the slow corner before repair: sram, input setup slack, lead aimed, read registers' mean arrival, clock pin arrival before and after, levels climbed, net"
foreach row $lead_report {
  puts $report [format "  %-45s %7.3f %7.3f %7.3f %7.3f %7.3f %3d  %s" {*}$row]
}
close $report
