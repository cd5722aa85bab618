source [file join [file dirname [info script]] .. config.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $::env(GCR_CHECK_DB)
set block [ord::get_db_block]

proc find_macro {cell} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_${cell}_c2_bm_bist"} {
      return $inst
    }
  }
  error "no $cell SRAM"
}

# STACKED TAP STORE
# The tap store moves onto the history copy, 80 um above its pin edge.
set history [find_macro 1024x16]
set taps [find_macro 256x16]
set history_box [$history getBBox]
$taps setPlacementStatus PLACED
$taps setLocation [$history_box xMin] [expr {[$history_box yMax] + [ord::microns_to_dbu 80.0]}]
$taps setPlacementStatus FIRM

# CLOCK PIN IN A HALO
# The clk pin moves 20 um east of the history copy, inside its halo.
set clock_x [expr {[$history_box xMax] / double([$block getDbUnitsPerMicron]) + 20.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary

# STRAPS OFF THE HISTORY COPY
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      if {[$box xMin] < [$history_box xMax] && [$box xMax] > [$history_box xMin] \
        && [$box yMin] < [$history_box yMax] && [$box yMax] > [$history_box yMin]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "fault: tap store stacked on the history copy, clk at $clock_x um, $removed Metal5 straps removed"
write_db $::env(GCR_FAULT_DB)
