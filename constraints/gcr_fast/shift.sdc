source /opt/signoff/sdc.tcl

# CLOCKS
# The functional clk period bounds the crossings in this mode too. The tester shifts both domains at 25 MHz.
set clk_period 8.474
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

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
# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers so that the reset pins reach every flop.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Every port takes 40 percent of its clock's period on the tester. Chain 15 holds the hclk flops.
set port_share 0.4
set video_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival hclk]
set video_inputs [get_ports {vin_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set video_outputs [get_ports {vout_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set host_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[15]}]
set host_outputs [get_ports {hreadyout hrdata* hresp irq_update scan_out[15]}]

set_input_delay {*}$video_clock -max [expr {$port_share * 40.0}] $video_inputs
set_input_delay {*}$video_clock -min 0.0 $video_inputs
set_output_delay {*}$video_clock -max [expr {$port_share * 40.0}] $video_outputs
set_output_delay {*}$video_clock -min 0.0 $video_outputs
set_input_delay {*}$host_clock -max [expr {$port_share * 40.0}] $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max [expr {$port_share * 40.0}] $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# ASYNCHRONOUS RESETS
# Both reset pins stay asynchronous in test: through the bypass they reach every flop of their domain, and each
# presets the other domain's reset indicator. One clk period bounds them, and hold does not apply to an
# asynchronous arrival.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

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
