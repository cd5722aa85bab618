source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}

# CORNERS
# The SRAMs have their fast view at -55 C, the cells at -40 C; both stand for the fast corner.
define_corners slow fast
foreach {corner suffix} $sram_corners {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  foreach size $sram_sizes {
    read_liberty -corner $corner [sram_view $size lib $suffix]
  }
}

# DESIGN
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_verilog $results_dir/1_synth.v
  link_design $design
}
read_sdc $results_dir/1_synth.sdc

# RC
set_estimate_rc {slow fast}
set_dont_use $dont_use_cells
