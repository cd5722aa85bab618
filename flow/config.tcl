# COMMON
set design gcr
set results_dir $::env(GCR_RESULTS)
set thread_count 8
set sram_sizes {1024x16 1024x32 1024x64 512x16 512x32}
set macro_count 8

# VIEWS
# The sign-off reads the platform's technology and cell views, whose via rules differ from the kit's, so the
# flow takes the same files. Two SRAMs' Liberty files in the platform give max_capacitance in farads, so
# every SRAM takes the kit's Liberty, which the sign-off's corrected copies equal.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_libs [dict create slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc sram_view {size kind {corner ""}} {
  global platform kit
  set name RM_IHPSG13_1P_${size}_c2_bm_bist[expr {$corner eq "" ? "" : "_$corner"}].$kind
  if {$kind eq "lef" && [file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  return $kit/sg13g2_sram/$kind/$name
}

# CELLS
set dont_use_cells {
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}

# FLOORPLAN
# The outline followed the cell area until the RTL was frozen; it now holds the die's width and height in um
# from run place-10, and a change of area shows as a change of utilization.
set frozen_outline {2664.165 1776.11}
set utilization 0.62
set aspect_ratio 1.5
set core_margin 10.0
set row_height 3.78
set site_width 0.48
set macro_halo 40.0
set macro_channel 120.0
set host_strip_least 300.0
set scan_strip 200.0
set scan_strip_least 120.0
set clock_clearance 60.0
set lane_density 0.70
set lane_group_count 10
set lane_channel 15.0
set spine_least 40.0
set unit_density 0.55
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# SCAN
# Each plain flop of the netlist and its twin with a scan multiplexer.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 16
set scan_band_rows 4

# POWER GRID
set rail_width 0.44
# Metal5 straps run along the middle of a row, clear of the rails, so that the via stacks from the rails up to
# TopMetal1 never pass through them.
set strap_m5_width 1.0
set strap_m5_pitch [expr {20 * $row_height}]
set strap_m5_offset [expr {5.5 * $row_height - $strap_m5_width / 2.0}]
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6
set strap_tm1_offset 30.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# FILTER STAGES
# Each stage of the multiply and add pipeline, by the registers that launch and capture it, for the stage
# slack report.
set filter_stages {
  multiply_1 {u_filter.*u_lane.operand_*} {u_filter.*u_lane.partial_high* u_filter.*u_lane.held_*}
  multiply_2 {u_filter.*u_lane.partial_high* u_filter.*u_lane.held_*} {u_filter.*u_lane.lane_product*}
  tree_1 {u_filter.*u_lane.lane_product*} {u_filter.u_tree.first_sum*}
  tree_2 {u_filter.u_tree.first_sum*} {u_filter.u_tree.second_sum*}
  tree_3 {u_filter.u_tree.second_sum*} {u_filter.u_tree.sum*}
  accumulator {u_filter.u_tree.sum*} {u_filter.accumulator*}
}

# PLACEMENT
set place_density 0.70
set port_buffer sg13g2_buf_4
set setup_margin 0.0

# REPAIR AFTER THE TREE
# With the sign-off's capacitance spread and the LEF's cut resistance, the flow read the worst 100 sign-off
# endpoints of route-04 at most 6 ps better than the sign-off (run corr-01), so the ECO round on extracted
# wires keeps 0.05 ns of setup in hand. Repairs on estimated wires after the tree keep 0.3 ns, for the drift
# from global routes to extracted wires, and a fifth of each slew and load limit.
set repair_slew_margin 20
set repair_cap_margin 20
set post_cts_setup_margin 0.3
set eco_setup_margin 0.05

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.2
set gate_buffer_reach 20.0

# HOLD
# SRAM address and data inputs take 0.1 ns of hold margin in all, the rest of the design 0.03 ns.
set hold_uncertainty 0.05
set hold_margin 0.03
set sram_hold_margin 0.07

# CLONING
# Registers of the filter that reach every lane: the broadcast sample, the one-hot lane select, the bank swap
# and the tap loader's word, position and lane. Each copy serves about one lane's share of the lane select's
# loads (26 operand bits), and repair buffers the rest below the Liberty fanout limit.
set clone_registers {
  u_filter.broadcast_sample* u_filter.lane_select* u_filter.bank_swap*
  u_filter.shadow_value* u_filter.shadow_position* u_filter.shadow_lane* u_filter.shadow_all*
}
set clone_share 26

# VIDEO RESET
# The trunk and the three halving levels take the strongest buffer, with repeaters at most 500 um apart; the
# levels below take smaller buffers as their groups shrink, down to eight loads a leaf.
set reset_top_buffer sg13g2_buf_16
set reset_repeater_spacing 500.0
set reset_top_levels 3
set reset_tree_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set reset_fanout 8

# SPARE CELLS
# Each cluster holds the gates that late fixes most often need, one scan flop of its clock domain and the tie
# cells for their inputs. Clusters stand on a regular grid over the core, at half its pitch over the host strip
# and the solver, and along the filter's control spine between the grid's rows. The floorplan notes derive the
# pitch, the reach and the mix.
set spare_pitch 220.0
set spare_dense_pitch 110.0
set spare_cluster_width 34.0
set spare_gates {
  inv sg13g2_inv_2 inv sg13g2_inv_2
  nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2
  nor2 sg13g2_nor2_2 nor2 sg13g2_nor2_2
  mux2 sg13g2_mux2_2 ao21 sg13g2_a21o_2 xor2 sg13g2_xor2_1 buf sg13g2_buf_8
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_reach 250.0

# ROUTING
# Global route keeps back 65% of Metal2 and 50% of Metal3 for pin access and 15% above.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_setup_gate 0.5
set route_time_limit 3600
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# EXTRACTION
# The kit's rules are nominal. Each corner reads them with the capacitance spread of the kit's other rule sets,
# as the sign-off does, and cuts keep the technology LEF's resistance.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Cut resistance of the technology LEF, layer by layer. A database written by a session that read the
# platform's wire values holds a tenth of it, so the LEF is read again.
proc lef_cut_resistance {} {
  global tech_lef
  set input [open $tech_lef r]
  set lines [split [read $input] \n]
  close $input
  set found {}
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([-+.0-9eE]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  if {![dict size $found]} {
    error "no cut resistance in $tech_lef"
  }
  return $found
}

# Extracts the routed wires once and reads them for each corner named, from a copy whose capacitance unit
# carries the corner's scale. A session of one corner reads its copy without a corner name.
proc read_extracted_parasitics {prefix corners} {
  global extraction_rules capacitance_scale
  dict for {layer ohms} [lef_cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $prefix.spef
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${prefix}_$corner.spef
    } else {
      read_spef ${prefix}_$corner.spef
    }
  }
  file delete $prefix.spef
}

# Wire estimates before extraction take the platform's correlated layer values with the same capacitance
# spread, and the cuts keep the technology LEF's resistance in place of the platform's tenth of it.
proc set_estimate_rc {corners} {
  global platform capacitance_scale
  set input [open $platform/setRC.tcl r]
  set lines [split [read $input] \n]
  close $input
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {![regexp {^(set_layer_rc|set_wire_rc) (.*-capacitance) (\S+)(.*)$} $line -> command head capacitance tail]} {
        continue
      }
      {*}$command {*}$options {*}$head [expr {$capacitance * $scale}] {*}$tail
    }
    dict for {layer ohms} [lef_cut_resistance] {
      set_layer_rc {*}$options -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# DERIVATIVE
# A derivative block's own settings stand in flow/<design>/config.tcl and replace those above.
if {[info exists ::env(GCR_DESIGN)]} {
  set block_config [file join [file dirname [info script]] $::env(GCR_DESIGN) config.tcl]
  if {[file exists $block_config]} {
    source $block_config
  }
}
