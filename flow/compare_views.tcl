source [file join [file dirname [info script]] config.tcl]
set view $::env(GCR_VIEW)
set side $::env(GCR_SIDE)
set view_dir $results_dir/views
set constraints_dir [file join [file dirname [info script]] .. constraints]
if {[info exists ::env(GCR_CONSTRAINTS)]} {
  set constraints_dir [file normalize $::env(GCR_CONSTRAINTS)]
}
set model_lib $view_dir/${design}_$view.lib
set block_figures $view_dir/compare_block_$view.tsv

# A model arc may lie this far from the block's own timing of the same path. It is a fifth of the hold
# uncertainty, the smallest margin that the chip keeps across the boundary.
set tolerance 0.010

# PORTS AND THEIR CLOCKS
# As the functional constraints time them. rst_n is bound only by a maximum delay that ignores the clock
# latency, which no arc to a clock pin holds, so it is listed and not compared.
set host_ports {h* irq_update {scan_in\[15\]} {scan_out\[15\]}}
set skipped_ports [dict create rst_n "bound by set_max_delay -ignore_clock_latency, which a clock arc cannot hold"]
proc port_clock {name} {
  foreach pattern $::host_ports {
    if {[string match $pattern $name]} {
      return hclk
    }
  }
  return clk
}

# The constraints that the timing view was written from, less the port delays. Each compared port then gets
# a delay of zero against its clock, so that both sides time the same arc.
proc read_constraints {keep_commands drop_commands} {
  set input [open $::constraints_dir/func.sdc r]
  set text [read $input]
  close $input
  set lines {}
  foreach line [split $text \n] {
    set command [lindex [regexp -inline {^\s*([a-z_]+)} $line] 1]
    # A speed grade's period variable stands before the clocks that use it.
    if {[regexp {^set clk_period } $line]} {
      lappend lines $line
      continue
    }
    if {$command in $drop_commands || ([llength $keep_commands] && $command ni $keep_commands)} {
      continue
    }
    lappend lines $line
  }
  set sdc $::view_dir/compare_$::side\_$::view.sdc
  set output [open $sdc w]
  puts $output [join $lines \n]
  close $output
  set ::clock_tree_built 1
  read_sdc $sdc
}

proc zero_port_delays {} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $::skipped_ports $name] || $name in {clk hclk}} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set_input_delay 0.0 -clock [port_clock $name] $port
    } elseif {$direction eq "output"} {
      set_output_delay 0.0 -clock [port_clock $name] $port
    }
  }
}

# The four figures of a port: setup and hold slack of an input by edge, or late and early arrival of an output.
proc port_figures {port} {
  set figures {}
  if {[get_property $port direction] eq "input"} {
    set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  } else {
    set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
  }
  foreach property $properties {
    set value [get_property $port $property]
    if {$value eq "" || abs($value) > 1e20} {
      set value untimed
    }
    lappend figures $property $value
  }
  return $figures
}

set corner_libs [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]

# BLOCK SIDE
# The final database with the parasitics and constraints of the view, figures written for the model side.
if {$side eq "block"} {
  lassign [dict get $corner_libs $view] cell_lib sram_suffix
  read_lef $tech_lef
  read_lef $cell_lef
  foreach size $sram_sizes {
    read_lef [sram_view $size lef]
  }
  read_liberty $platform/lib/$cell_lib
  foreach size $sram_sizes {
    read_liberty [sram_view $size lib $sram_suffix]
  }
  read_db $results_dir/6_final.odb
  read_spef $view_dir/${design}_$view.spef
  read_constraints {} {set_driving_cell set_input_delay set_output_delay}
  zero_port_delays

  set output [open $block_figures w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] in {input output} && $name ni {clk hclk}} {
      puts $output "$name\t[join [port_figures $port] \t]"
    }
  }
  close $output
  exit 0
}

# MODEL SIDE
# The timing view as the chip reads it: one instance under a top whose ports carry the block's names, with
# the clocks, uncertainty, OCV derates and loads of the functional constraints.
read_liberty $model_lib
set library [get_name [lindex [get_libs ${design}_$view] 0]]
set buses {}
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects [get_lib_cells $library/$design]] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } elseif {![regexp {\[} $name]} {
    lappend bits $name
    dict set directions $name $direction
  }
}
set bits [lmap name $bits {expr {[dict exists $buses $name] ? [continue] : $name}}]
set wrapper $view_dir/compare_top_$view.v
set output [open $wrapper w]
puts $output "module ${design}_top ([join [dict keys $directions] {, }]);"
foreach name $bits {
  puts $output "  [dict get $directions $name] $name;"
}
dict for {bus indices} $buses {
  puts $output "  [dict get $directions $bus] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
}
set connections [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}]
puts $output "  $design u_$design ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${design}_top
read_constraints {source create_clock set_clock_uncertainty set_timing_derate set_load} {}
set_propagated_clock [all_clocks]
zero_port_delays

# COMPARISON
set input [open $block_figures r]
set block_rows [split [string trim [read $input]] \n]
close $input
puts "port arcs of the $view view against the block's own timing, tolerance [format %.3f $tolerance] ns"
puts [format "%-18s %-5s %-16s %9s %9s %8s" port clock figure block model difference]
set compared 0
set failed {}
set skipped 0
set untimed 0
foreach row $block_rows {
  set fields [split $row \t]
  set name [lindex $fields 0]
  set block [lrange $fields 1 end]
  if {[dict exists $skipped_ports $name]} {
    puts [format "%-18s not compared: %s" $name [dict get $skipped_ports $name]]
    incr skipped
    continue
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend failed "$name has no pin in the model"
    continue
  }
  set model [port_figures $port]
  if {[lsort -unique [concat [dict values $block] [dict values $model]]] eq "untimed"} {
    puts [format "%-18s untimed on both sides" $name]
    incr untimed
    continue
  }
  foreach {figure block_value} $block {
    set model_value [dict get $model $figure]
    if {$block_value eq "untimed" && $model_value eq "untimed"} {
      continue
    }
    incr compared
    if {$block_value eq "untimed" || $model_value eq "untimed"} {
      puts [format "%-18s %-5s %-16s %9s %9s %8s  FAIL" $name [port_clock $name] $figure $block_value $model_value --]
      lappend failed "$name $figure timed on one side only"
      continue
    }
    set difference [expr {$model_value - $block_value}]
    set passed [expr {abs($difference) <= $tolerance}]
    puts [format "%-18s %-5s %-16s %9.3f %9.3f %8.3f%s" $name [port_clock $name] $figure $block_value $model_value \
      $difference [expr {$passed ? "" : "  FAIL"}]]
    if {!$passed} {
      lappend failed "$name $figure [format %+.3f $difference] ns"
    }
  }
}
set block_ports [lmap row $block_rows {lindex [split $row \t] 0}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] in {input output} && $name ni {clk hclk} && $name ni $block_ports} {
    lappend failed "$name of the model is no port of the block"
  }
}
set passed [expr {$compared > 0 && [llength $failed] == 0}]
puts [format "%s  views/%s: %d figures compared, %d beyond %.3f ns, %d ports not compared, %d untimed%s" \
  [expr {$passed ? "PASS" : "FAIL"}] $view $compared [llength $failed] $tolerance $skipped $untimed \
  [expr {[llength $failed] ? " ([join [lrange $failed 0 4] {; }])" : ""}]]
exit [expr {!$passed}]
