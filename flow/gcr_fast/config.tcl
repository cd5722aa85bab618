# GCR_LP SETTINGS
# The speed grade starts from the low-power implementation's lanes, tree and pins.
source [file join [file dirname [info script]] .. gcr_lp config.tcl]

# READ MEASURES
# GCR_FAST_MEASURES may name a subset of the measures below, so that each one's gain can be built again on its
# own (make gcr_fast-measure MEASURES=...). The layout takes all three.
set read_measures {place slew lead}
if {[info exists ::env(GCR_FAST_MEASURES)]} {
  set read_measures $::env(GCR_FAST_MEASURES)
}

# SRAM READ REGISTERS
# Each wrapper's read register stands in front of the SRAM pin that loads it.
if {"place" in $read_measures} {
  set read_register_placement 1
}

# SRAM CLOCK PINS
# The access grows with the clock slew at the SRAM (7.27 ns at 8 ps, 7.33 ns at 0.19 ns on the 1024x64), so
# each SRAM clock pin takes an eight-drive buffer of its own at its halo's edge, and a sixteen-drive one where
# its slew still exceeds 40 ps at the slow corner.
if {"slew" in $read_measures} {
  set sram_clock_buffer sg13g2_buf_8
  set sram_clock_strong_buffer sg13g2_buf_16
  set sram_clock_pin_slew 0.04
}

# SRAM CLOCK LEAD
# Each SRAM is clocked ahead of the mean of its read registers by its input setup slack less 1.0 ns, at most
# 0.5 ns. Its inputs keep more than 1.6 ns of setup at 8.474 ns, and the earlier clock adds to their hold.
if {"lead" in $read_measures} {
  set sram_clock_lead 0.5
  set sram_input_reserve 1.0
}

# PLACEMENT REPAIR
# The placement estimate read the adder tree's second stage 1.04 ns behind its third (gcr_fast-route-04), so
# placement repairs every register path to 0.6 ns, with the SRAM reads set aside, and the placed stage slacks
# stay within the 1.0 ns spread.
set setup_margin 0.6
set place_repair_skips_sram_reads 1
