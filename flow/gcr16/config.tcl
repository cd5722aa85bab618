# COMMON
set design gcr16
set sram_sizes {1024x16 1024x32 1024x64 256x16 512x32}
set macro_count 7

# FLOORPLAN
# The outline holds the die width and height in um from the synthesis of the frozen RTL. Neighbours in a row
# stand two halos apart, as 120 um channels would not fit the narrower core.
set frozen_outline {2112.39 1408.26}
set macro_channel 80.0
set host_strip_least 150.0
set scan_strip 60.0
set lane_group_count 4

# The clock trunk runs up the middle of the channel between the south row's two groups, in a corridor that the
# solver's region leaves free.
set clock_corridor 40.0
set corridor_density 10

# FILTER STAGES
# The adder tree has two stages at 16 lanes.
set filter_stages {
  multiply_1 {u_filter.*u_lane.operand_*} {u_filter.*u_lane.partial_high* u_filter.*u_lane.held_*}
  multiply_2 {u_filter.*u_lane.partial_high* u_filter.*u_lane.held_*} {u_filter.*u_lane.lane_product*}
  tree_1 {u_filter.*u_lane.lane_product*} {u_filter.u_tree.first_sum*}
  tree_2 {u_filter.u_tree.first_sum*} {u_filter.u_tree.sum*}
  accumulator {u_filter.u_tree.sum*} {u_filter.accumulator*}
}

# PINS
# Every signal pin stands where release 1.3's committed abstract has it, so that revision 3 is a drop-in for it.
set pin_reference [file normalize [file join [file dirname [info script]] .. .. views gcr16 gcr16.lef]]
