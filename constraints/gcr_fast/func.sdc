source /opt/signoff/sdc.tcl

# CLOCKS
# The speed grade's clk period; the scan port budgets and the crossings' bounds follow it.
set clk_period 8.474
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# The flow sets clock_tree_built once the tree is in and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds both test controls low, as the interface specifies.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in circuit; test_mode only bypasses them for scan.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {vout_*}]
set_load 0.020 [get_ports {hreadyout hrdata* hresp irq_update scan_out*}]

# VIDEO PORTS
set video_clock [at_mean_arrival clk]
set video_inputs [get_ports {vin_*}]
set video_outputs [get_ports {vout_*}]
set_input_delay {*}$video_clock -max 3.7 $video_inputs
set_input_delay {*}$video_clock -min 0.0 $video_inputs
set_output_delay {*}$video_clock -max 4.2 $video_outputs
set_output_delay {*}$video_clock -min 0.0 $video_outputs

# HOST PORTS
set host_clock [at_mean_arrival hclk]
set host_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set host_outputs [get_ports {hreadyout hrdata* hresp irq_update}]
set_input_delay {*}$host_clock -max 9.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 10.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# SCAN PORTS
# Chain 15 holds the hclk flops, so its pins are timed on hclk.
set scan_share 0.4
set video_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set video_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$video_clock -max [expr {$scan_share * $clk_period}] [concat $video_scan_inputs [get_ports scan_en]]
set_input_delay {*}$video_clock -min 0.0 [concat $video_scan_inputs [get_ports scan_en]]
set_output_delay {*}$video_clock -max [expr {$scan_share * $clk_period}] $video_scan_outputs
set_output_delay {*}$video_clock -min 0.0 $video_scan_outputs
set_input_delay {*}$host_clock -max [expr {$scan_share * 20.0}] [get_ports {scan_in[15]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[15]}]
set_input_delay {*}$host_clock -max [expr {$scan_share * 20.0}] -add_delay [get_ports scan_en]
set_input_delay {*}$host_clock -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$host_clock -max [expr {$scan_share * 20.0}] [get_ports {scan_out[15]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESET
# rst_n reaches only the reset synchronizers here, the video one and the host's video reset indicator. Bound it
# to one clk period so that it settles inside their resolution cycle; hold does not apply, as it is asynchronous.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# Every synchronizer's first stage in the host port takes its data from the other clock: request, acknowledge,
# update toggle, reset indicators and each bit of the Gray counts. One clk period bounds the skew between bits,
# so that a Gray count is never more than one step off, and hold does not apply to an asynchronous arrival.
set first_stages [get_pins {u_host.*.stage[0]$*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {clk hclk}] -to $first_stages
set_false_path -hold -from [get_clocks {clk hclk}] -to $first_stages

# The held request word is loaded by the synchronized request and the held result by the synchronized
# acknowledge. The same bound keeps each word settled before the other side loads it.
set held_request [get_cells {u_host.u_handshake.shadow[*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]
set held_result [get_cells {u_host.u_handshake.result[*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_result -to [get_clocks hclk]
set_false_path -hold -from $held_result -to [get_clocks hclk]

# The host reset presets the clk-side host reset indicator through an hclk flop that hresetn clears directly,
# so that a short pulse is seen. One clk period bounds the preset's arrival as for the other crossings.
set host_running [get_cells {u_host.host_running*}]
set_max_delay $clk_period -ignore_clock_latency -from $host_running -to [get_clocks clk]
set_false_path -hold -from $host_running -to [get_clocks clk]
