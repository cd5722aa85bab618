# SCAN FLOPS
# Every plain flop becomes its scan twin. The scan enable drives each multiplexer select, and each scan data pin
# takes the flop's own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $scan_twins $cell]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $cell]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}.plain
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
