source [file join [file dirname [info script]] config.tcl]
set view $::env(GCR_VIEW)
set view_dir $results_dir/views
set final_db $results_dir/6_final.odb
set constraints_dir [file join [file dirname [info script]] .. constraints]
if {[info exists ::env(GCR_CONSTRAINTS)]} {
  set constraints_dir [file normalize $::env(GCR_CONSTRAINTS)]
}
file mkdir $view_dir

# The first line of every written view names its generator in place of the tool's stamp, so that the copies
# committed in views/ equal the built views word for word.
proc name_generator {path open close} {
  set input [open $path r]
  set text [read $input]
  close $input
  regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
  set output [open $path w]
  puts $output "$open Written by make views from the final database.$close"
  puts -nonewline $output $text
  close $output
}

read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}

# ABSTRACT, NETLIST AND CONSTRAINTS OF EACH MODE
# The constraints of each mode are written as they resolve at the slow corner with its SPEF, so that every port
# budget names its reference register and the file needs no helper to be read.
if {$view eq "abstract"} {
  read_liberty [dict get $cell_libs slow]
  foreach size $sram_sizes {
    read_liberty [sram_view $size lib slow_1p08V_125C]
  }
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  name_generator $view_dir/$design.lef "#" ""
  write_verilog -remove_cells [get_lib_cells [concat $fill_cells sg13g2_decap_*]] $view_dir/$design.v

  read_spef $view_dir/${design}_slow.spef
  set ::clock_tree_built 1
  foreach {mode sdc} [list func $design.sdc shift ${design}_shift.sdc] {
    set_mode $mode
    read_sdc $constraints_dir/$mode.sdc
    write_sdc -mode $mode $view_dir/$sdc
    name_generator $view_dir/$sdc "#" ""
  }
  exit 0
}

# ONE CORNER
# Each corner has a session of its own, as a timing view written with several corners loaded takes the slow
# clock-to-output delays into the fast one.
set corner_views [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  typical [list sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
lassign [dict get $corner_views $view] cell_lib sram_suffix
read_liberty $platform/lib/$cell_lib
foreach size $sram_sizes {
  read_liberty [sram_view $size lib $sram_suffix]
}
read_db $final_db

# PARASITICS
# Extracted as the sign-off extracts, with the corner's capacitance scale in the SPEF's unit.
read_extracted_parasitics $view_dir/extracted_$view $view
file rename -force $view_dir/extracted_${view}_$view.spef $view_dir/${design}_$view.spef

# TIMING VIEW
# Written from the functional constraints without set_driving_cell, which would otherwise count the driving
# cell's delay into every arc from an input.
set input [open $constraints_dir/func.sdc r]
set constraints [read $input]
close $input
set model_sdc $view_dir/model_$view.sdc
set output [open $model_sdc w]
puts -nonewline $output [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
name_generator $view_dir/${design}_$view.lib "/*" " */"
