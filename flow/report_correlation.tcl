source [file join [file dirname [info script]] config.tcl]
set check_db $::env(GCR_CHECK_DB)
set reading $::env(GCR_READING)
set table $::env(GCR_TABLE)

# SLOW CORNER ALONE
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_liberty [dict get $cell_libs slow]
foreach size $sram_sizes {
  read_liberty [sram_view $size lib slow_1p08V_125C]
}
read_db $check_db
set ::clock_tree_built 1
read_sdc $results_dir/1_synth.sdc

# PARASITICS
# unscaled: the routed wires extracted with the kit's nominal rules, as the flow read them up to route-04.
# scaled: the same extraction read with the slow corner's capacitance spread.
# signoff: the SPEF that a sign-off run wrote for this database.
switch $reading {
  unscaled {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [file rootname $table].spef
    read_spef [file rootname $table].spef
    file delete [file rootname $table].spef
  }
  scaled {
    read_extracted_parasitics [file rootname $table] slow
    file delete [file rootname $table]_slow.spef
  }
  signoff {
    read_spef $::env(GCR_SPEF)
  }
  default {
    error "unknown reading $reading"
  }
}

# WORST ENDPOINTS
set output [open $table w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  puts $output [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $output
puts "correlation: $reading [format %.3f [sta::worst_slack -max]] ns worst setup"
