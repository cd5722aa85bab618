source [file join [file dirname [info script]] config.tcl]
set view $::env(GCR_VIEW)
set view_dir $results_dir/views
set final_db $results_dir/6_final.odb

read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$view eq "abstract"} {
  read_liberty [dict get $cell_libs slow]
  foreach size $sram_sizes {
    read_liberty [sram_view $size lib slow_1p08V_125C]
  }
  read_db $final_db
  set ::clock_tree_built 1
  read_sdc $results_dir/1_synth.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/gcr.lef
  write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $view_dir/gcr.v
  write_sdc -no_timestamp $view_dir/gcr.sdc
  exit 0
}

# TIMING VIEW AND PARASITICS OF ONE CORNER
# The timing view is written from the constraints without set_driving_cell, which would otherwise count the
# driving cell's delay into every arc from an input.
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
lassign [dict get $corner_libs $view] cell_lib sram_suffix
read_liberty $cell_lib
foreach size $sram_sizes {
  read_liberty [sram_view $size lib $sram_suffix]
}
read_db $final_db

set input [open $results_dir/1_synth.sdc r]
set constraints [read $input]
close $input
set model_sdc $view_dir/model.sdc
set output [open $model_sdc w]
puts -nonewline $output [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
source $platform/setRC.tcl

extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/gcr_$view.spef
read_spef $view_dir/gcr_$view.spef
write_timing_model -library_name gcr_$view -cell_name gcr $view_dir/gcr_$view.lib
