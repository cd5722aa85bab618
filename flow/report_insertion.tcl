source [file join [file dirname [info script]] config.tcl]
set check_db $::env(GCR_CHECK_DB)
set corner $::env(GCR_CORNER)

# ONE CORNER
# Each corner is timed in a session of its own, as the sign-off does.
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL  insertion/$corner: no such corner"
  exit 1
}
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_liberty $cell_lib
foreach size $sram_sizes {
  read_liberty [sram_view $size lib $sram_suffix]
}
read_db $check_db
set ::clock_tree_built 1
read_sdc $results_dir/1_synth.sdc
set_estimate_rc $corner

# PARASITICS
# A routed database is extracted as the sign-off does it, or takes the sign-off's SPEF of this corner where one
# is named; a placed one is estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(GCR_SPEF)]} {
  read_spef $::env(GCR_SPEF)
  set parasitics "SPEF $::env(GCR_SPEF)"
} elseif {$routed} {
  read_extracted_parasitics $results_dir/insertion_$corner $corner
  file delete $results_dir/insertion_${corner}_$corner.spef
  set parasitics "extracted as at sign-off, capacitance times [dict get $capacitance_scale $corner]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# LATENCY AT EVERY CLOCK PIN
# Latency counts from the clk port, its driving cell and the constraints' derates included.
set cap 2.7
set pins [all_registers -clock clk -clock_pins]
if {![llength $pins]} {
  puts "FAIL  insertion/$corner: no clock pins of clk found"
  exit 1
}
set rows {}
set untimed 0
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    incr untimed
    continue
  }
  set is_sram [string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]
  lappend rows [list $arrival [get_full_name $pin] $is_sram]
}
set rows [lsort -real -index 0 -decreasing $rows]

puts "insertion delay of clk at $corner, parasitics $parasitics, cap $cap ns"
set total 0.0
foreach row $rows {
  set total [expr {$total + [lindex $row 0]}]
}
set count [llength $rows]
puts [format "pins %d, latest %.3f ns, earliest %.3f ns, mean %.3f ns, untimed %d" $count [lindex $rows 0 0] \
  [lindex $rows end 0] [expr {$count ? $total / $count : 0.0}] $untimed]
puts "latest pins"
foreach row [lrange $rows 0 4] {
  puts [format "  %7.3f  %s" [lindex $row 0] [lindex $row 1]]
}
puts "earliest pins"
foreach row [lrange $rows end-4 end] {
  puts [format "  %7.3f  %s" [lindex $row 0] [lindex $row 1]]
}
puts "SRAM clock pins"
set srams 0
foreach row $rows {
  if {[lindex $row 2]} {
    puts [format "  %7.3f  %s" [lindex $row 0] [lindex $row 1]]
    incr srams
  }
}

# VERDICT
set latest [lindex $rows 0 0]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set passed [expr {$untimed == 0 && $srams == $macros && $latest <= $cap}]
puts [format "%s  insertion/%s: latest %.3f ns at %d pins (%d SRAM, %d untimed), cap %.3f ns" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $latest $count $srams $untimed $cap]
exit [expr {!$passed}]
