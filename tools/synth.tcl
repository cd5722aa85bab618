lassign $argv result_dir lanes sdc_file top
set sources [lrange $argv 4 end]
set_thread_count 8

# LIBRARIES
# The views are the sign-off's: the platform's cells and technology, the kit's SRAM Liberty (two of the
# platform's give max_capacitance in farads). The standard cells come first because the first library sets
# the units.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc sram_view {size kind {corner ""}} {
  global platform kit
  set name RM_IHPSG13_1P_${size}_c2_bm_bist[expr {$corner eq "" ? "" : "_$corner"}].$kind
  if {$kind eq "lef" && [file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  return $kit/sg13g2_sram/$kind/$name
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_sizes {1024x16 1024x32 1024x64 512x16 512x32 256x16}
foreach size $sram_sizes {
  read_liberty [sram_view $size lib slow_1p08V_125C]
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}

# CELLS
# Flops must have a scan twin for the swap after the floorplan, so the scan flops themselves stay out of
# mapping, and so does sg13g2_dfrbp_2, which the platform bars. Delay cells are left to hold repair.
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity from the RTL so that the netlist checks pair them one to one. The
# library has no usable flop with a set pin, so registers that reset to 1 store their complement; the register
# record lists them as inverted.
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS
# Unit borders are kept for the cell count by unit; the netlist is written flat with their paths.
set_keep_hierarchy gcr_video_in gcr_filter gcr_capture gcr_transform gcr_solver gcr_host

# DESIGN
if {$lanes eq "rtl"} {
  read_rtl -top $top {*}$sources
} else {
  read_rtl -top $top -parameter LANES=$lanes {*}$sources
}

# The constraints name cells by their flat path, as the netlist has them. A kept unit shows as a level of its
# own here, so this run reads a copy in which the unit's name ends in a slash.
set input [open $sdc_file r]
set constraints [read $input]
close $input
set units {u_video_in u_filter u_capture u_transform u_solver u_host}
set synthesis_sdc $result_dir/synth_input.sdc
set output [open $synthesis_sdc w]
puts -nonewline $output [regsub -all "\\m([join $units |])\\." $constraints {\1/}]
close $output
read_sdc -read_dir /opt/signoff $synthesis_sdc

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $result_dir/stages

# REPORTS
report_results > $result_dir/synth_results.txt
report_cell_usage > $result_dir/synth_cells_by_unit.txt
report_cell_usage -flat > $result_dir/synth_cells.txt
report_estimate -path_count 4 > $result_dir/synth_estimate.txt
report_memories > $result_dir/synth_memories.txt

# RESULTS
write_netlist -flat -paths $result_dir/1_synth.v
write_register_record -flat $result_dir/1_synth.registers.tsv

set output [open $result_dir/1_synth.sdc w]
puts -nonewline $output [netlist_names $constraints]
close $output
