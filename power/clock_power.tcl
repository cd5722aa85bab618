set run $::env(GCR_POWER_RUN)
set sinks_file $::env(GCR_CLOCK_SINKS)
set report_file $::env(GCR_CLOCK_POWER)

proc fail {message} {
  puts "FAIL clock power: $message"
  exit 1
}

# LIBRARIES AND DESIGN
# The run's own typical Liberty list, with its macro views, so that every cell is timed as in its power run.
set power_script [open $run/power/power.tcl]
set libs_line [lsearch -inline -regexp [split [read $power_script] \n] {^set ::so::libs }]
close $power_script
if {$libs_line eq ""} {
  fail "no Liberty list in $run/power/power.tcl"
}
foreach {quoted lib} [regexp -all -inline {"([^"]+)"} $libs_line] {
  read_liberty $lib
}
set netlist [open $run/layout/final.v]
if {![regexp {module\s+(\S+)\s*\(} [read $netlist 200] -> top]} {
  fail "no module in $run/layout/final.v"
}
close $netlist
read_verilog $run/layout/final.v
link_design $top
read_spef $run/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# WORKLOAD ACTIVITY
# Only the values are read from the file. Its closing loop would annotate every pin as the run did.
set activity_file [open $run/activity/activity.tcl]
while {[gets $activity_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    set activity([subst -nocommands -novariables $key]) [list $density $duty]
  }
}
close $activity_file
if {![array exists activity]} {
  fail "no activity in $run/activity/activity.tcl"
}

# CLOCK CELLS AND SINKS
set sinks [open $sinks_file]
gets $sinks header
set role_of [dict create]
set group_of [dict create]
set clock_pins [dict create]
while {[gets $sinks line] >= 0} {
  lassign [split $line \t] name cell role pin root gate
  dict set role_of $name $role
  dict set group_of $name "$root $gate"
  dict set clock_pins $name.$pin 1
}
close $sinks

# ANNOTATION
# Tree cells and clock gates keep the workload's activity on every pin, the enables included, since their whole
# power is clock power. A sink keeps it on its clock pin only. Every other pin keeps its duty without toggles,
# so that a register's internal power is what its clock pin costs in the states that the workload holds it in.
# The SRAM models book their read and write energy on A_CLK under A_MEN, so A_MEN is held low and the access
# energy stays with the SRAMs. The file counts toggles per second, and the command takes them per ns.
set missing 0
foreach inst [sta::network_leaf_instances] {
  set inst_name [string map {\\ {}} [get_full_name $inst]]
  set role [expr {[dict exists $role_of $inst_name] ? [dict get $role_of $inst_name] : "data"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] eq "NULL"} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists activity($key)]} {
      incr missing
      continue
    }
    lassign $activity($key) density duty
    if {$role ni {tree gate} && ![dict exists $clock_pins $key]} {
      set density 0
      if {$role eq "sram" && [$pin port_name] eq "A_MEN"} {
        set duty 0
      }
    }
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
}
foreach port {clk hclk} {
  lassign $activity($port) density duty
  set_power_activity -input_ports [get_ports $port] -density [expr {$density * 1e-9}] -duty $duty
}
if {$missing} {
  fail "$missing pins have no activity in $run/activity/activity.tcl"
}

# POWER BY GROUP
# Each clock net's switching is shared between its wire and the pins on it by their capacitance.
proc add {sums key values} {
  upvar $sums table
  if {![info exists table($key)]} {
    set table($key) [lrepeat [llength $values] 0.0]
  }
  set table($key) [lmap sum $table($key) value $values { expr {$sum + $value} }]
}

set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $role_of $name]} {
    continue
  }
  set role [dict get $role_of $name]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set wire_switching 0.0
  if {$role in {tree gate}} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} {
        continue
      }
      set net [$pin net]
      set wire [$net wire_capacitance $scene max]
      set pins [$net pin_capacitance $scene max]
      if {$wire + $pins > 0} {
        set wire_switching [expr {$switching * $wire / ($wire + $pins)}]
      }
    }
  }
  set values [list 1 $internal $switching $leakage $wire_switching]
  add classes $role $values
  add groups "[dict get $group_of $name] $role" $values
}
foreach role {tree gate flop sram} {
  if {![info exists classes($role)]} {
    fail "no $role found on the clock nets"
  }
}

# CLOCK NETWORK
# The network is the tree's and the gates' whole power (their switching is that of the clock nets) and the
# internal power at the sinks' clock pins. The sinks' leakage is not clock power and is left out.
set report [open $report_file w]
proc line {report text} {
  puts $report $text
  puts $text
}
proc mw {value} {
  return [format %9.4f [expr {$value * 1e3}]]
}
line $report "clock network of $run, typical corner"
line $report "clock pins at the workload's activity, other pins at their duty without toggles, SRAMs deselected, in mW"
line $report [format "%-34s %6s %9s %9s %9s %9s" part cells internal switching leakage clock]
set network 0.0
foreach {role label} {tree "tree buffers and inverters" gate "clock gates" flop "flop clock pins" sram "SRAM clock pins"} {
  lassign $classes($role) count internal switching leakage
  set clock [expr {$role in {tree gate} ? $internal + $leakage : $internal}]
  set network [expr {$network + $clock}]
  line $report [format "%-34s %6.0f %s %s %s %s" $label $count [mw $internal] [mw $switching] [mw $leakage] [mw $clock]]
}
set switching [expr {[lindex $classes(tree) 2] + [lindex $classes(gate) 2]}]
set wire_switching [expr {[lindex $classes(tree) 4] + [lindex $classes(gate) 4]}]
set network [expr {$network + $switching}]
line $report [format "%-34s %6s %s %s %s %s" "clock wires" - [mw 0] [mw $wire_switching] [mw 0] [mw $wire_switching]]
line $report [format "%-34s %6s %s %s %s %s" "clock pin loads" - [mw 0] [mw [expr {$switching - $wire_switching}]] \
  [mw 0] [mw [expr {$switching - $wire_switching}]]]
line $report [format "%-34s %6s %9s %9s %9s %s" "clock network" - - - - [mw $network]]
line $report ""

line $report "by clock group: tree and gate cells, clock net switching, and the clock pins of the sinks, in mW"
line $report [format "%-40s %6s %9s %9s %9s %9s %9s" group flops cells nets flop_pins sram_pins total]
set group_keys [dict create]
foreach key [lsort [array names groups]] {
  lassign $key root gate role
  dict lappend group_keys "$root $gate" $role
}
dict for {group roles} $group_keys {
  set cells 0.0
  set nets 0.0
  set flop_pins 0.0
  set sram_pins 0.0
  set flops 0
  foreach role $roles {
    lassign $groups($group $role) count internal switching leakage
    switch $role {
      tree - gate {
        set cells [expr {$cells + $internal + $leakage}]
        set nets [expr {$nets + $switching}]
      }
      flop {
        set flop_pins $internal
        set flops [expr {int($count)}]
      }
      sram {
        set sram_pins $internal
      }
    }
  }
  # A gate's own cell and output net count with the group of its input clock, like every cell above it.
  line $report [format "%-40s %6d %s %s %s %s %s" $group $flops [mw $cells] [mw $nets] [mw $flop_pins] [mw $sram_pins] \
    [mw [expr {$cells + $nets + $flop_pins + $sram_pins}]]]
}
line $report ""

# AGAINST THE RUN
# The run's clock figure is the whole power of the cells that drive clock nets, which is the tree and the gates
# here. It leaves out the sinks' clock pins, which the run counts as sequential power.
set report_json [open $run/report.json]
set json [read $report_json]
close $report_json
if {![regexp {"clock_power_mw":\s*\{\s*"value":\s*([0-9.eE+-]+)} $json -> run_clock]} {
  fail "no clock_power_mw in $run/report.json"
}
set cells_here 0.0
foreach role {tree gate} {
  lassign $classes($role) count internal switching leakage
  set cells_here [expr {$cells_here + $internal + $switching + $leakage}]
}
line $report [format "run's clock_power_mw %.4f, tree and gates here %.4f, difference %.4f mW" \
  $run_clock [expr {$cells_here * 1e3}] [expr {$cells_here * 1e3 - $run_clock}]]
close $report
