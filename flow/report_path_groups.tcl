source [file join [file dirname [info script]] config.tcl]
set check_db $::env(GCR_CHECK_DB)
set corner [expr {[info exists ::env(GCR_CORNER)] ? $::env(GCR_CORNER) : "slow"}]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_liberty [dict get $cell_libs $corner]
foreach size $sram_sizes {
  read_liberty [sram_view $size lib $sram_corner]
}
read_db $check_db

# A placed database has no clock tree yet, so its clocks stay ideal there.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[$block findInst clkbuf_0_clk] ne "NULL"}]
read_sdc $results_dir/1_synth.sdc
set_estimate_rc $corner

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(GCR_SPEF)]} {
  read_spef $::env(GCR_SPEF)
} elseif {$routed} {
  read_extracted_parasitics $results_dir/path_groups $corner
  file delete $results_dir/path_groups_$corner.spef
} else {
  estimate_parasitics -placement
}

# GROUPS
# Register groups count their data pins, and leave out the SRAM read registers, which have groups of their own.
proc data_pins {patterns {exclude {}}} {
  set pins {}
  foreach cell [get_cells -quiet $patterns] {
    set name [get_full_name $cell]
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    set skip [string match *.read_data* $name]
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
    }
  }
  return $pins
}

set macros [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]

set groups {}
foreach macro $macros {
  set unit [string map {\\ ""} [regsub {\.u_macro$} $macro ""]]
  lappend groups "read $unit" [list -from [get_cells $macro]]
}
foreach macro $macros {
  set unit [string map {\\ ""} [regsub {\.u_macro$} $macro ""]]
  lappend groups "sram inputs $unit" [list -to [get_cells $macro]]
}
set first_stages [get_pins -quiet {u_host.*.stage[0]$*/D}]
lappend groups \
  "video inputs" [list -from [get_ports vin_*]] \
  "video outputs" [list -to [get_ports vout_*]] \
  "scan inputs" [list -from [get_ports {scan_in* scan_en}]] \
  "scan outputs" [list -to [get_ports scan_out*]] \
  "host inputs" [list -from [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]] \
  "host outputs" [list -to [get_ports {hreadyout hrdata* hresp irq_update}]] \
  "filter control" [list -to [data_pins u_filter.* {u_filter.*u_lane.* u_filter.u_tree.*}]] \
  "adder tree" [list -to [data_pins u_filter.u_tree.*]] \
  "lanes" [list -to [data_pins u_filter.*u_lane.*]] \
  "transform" [list -to [data_pins u_transform.*]] \
  "solver" [list -to [data_pins u_solver.*]] \
  "capture" [list -to [data_pins u_capture.*]] \
  "video input" [list -to [data_pins u_video_in.*]] \
  "host clk side" [list -to [data_pins u_host.* {u_host.*.stage[0]$*}] -from [get_clocks clk]] \
  "host hclk side" [list -to [data_pins u_host.* {u_host.*.stage[0]$*}] -from [get_clocks hclk]] \
  "host crossings" [list -to $first_stages]

# REPORT
# Worst setup slack of each group, with the number of endpoints within 0.2 ns of it.
puts [format "path groups at the %s corner, %s" $corner [expr {[info exists ::env(GCR_SPEF)] || $routed ? "extracted wires" : "placement estimate"}]]
set missing {}
foreach {name options} $groups {
  if {[llength [lindex $options 1]] == 0} {
    lappend missing $name
    continue
  }
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend missing $name
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set near 0
  foreach path $paths {
    if {[get_property $path slack] <= $worst + 0.2} {
      incr near
    }
  }
  puts [format "group %-40s %8.3f ns  %4d within 0.2  %s" $name $worst $near \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
if {[llength $missing]} {
  puts "FAIL  path groups: no path in [join $missing {, }]"
  exit 1
}
puts "path groups: [expr {[llength $groups] / 2}] reported"
