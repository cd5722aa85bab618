# FILTER STAGES
# The lanes have one multiplier stage, from the operand registers to the lane product.
set filter_stages {
  multiply {u_filter.*u_lane.operand_*} {u_filter.*u_lane.lane_product*}
  tree_1 {u_filter.*u_lane.lane_product*} {u_filter.u_tree.first_sum*}
  tree_2 {u_filter.u_tree.first_sum*} {u_filter.u_tree.second_sum*}
  tree_3 {u_filter.u_tree.second_sum*} {u_filter.u_tree.sum*}
  accumulator {u_filter.u_tree.sum*} {u_filter.accumulator*}
}

# CLOCK TREE
# Sink clusters span 120 um on two-drive leaf buffers, whose internal energy is about half the four-drive
# one's. A leaf of eight registers is some 35 fF, which the two-drive buffer turns in about 0.13 ns at the slow
# corner, so the slew aim at the clock pins is 0.18 ns in place of the libraries' 84 ps.
set cts_cluster_diameter 120.0
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer sg13g2_buf_2
set cts_clock_pin_slew 0.18

# PINS
# Every signal pin stands where release 1.1's committed abstract has it.
set pin_reference [file normalize [file join [file dirname [info script]] .. .. views gcr.lef]]
