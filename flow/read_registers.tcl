# SRAM READ REGISTERS
# Each register loaded from an SRAM output stands just outside the macro's halo, in front of the pin that drives
# it, so that the access drives the shortest wire. Registers whose pins lie closer together than a cell's width
# take further rows away from the macro.
proc place_read_registers {} {
  global macro_halo row_height
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $macro_halo]
  set row [ord::microns_to_dbu $row_height]
  set placed 0
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set box [$sram getBBox]
    set registers {}
    foreach pin [$sram getITerms] {
      if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$pin getNet] getITerms] {
        if {$load ne $pin && [$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {![llength $loads]} {
        continue
      }
      if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
        error "[$sram getName] [[$pin getMTerm] getName] drives [llength $loads] loads, not one register's D"
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      lappend registers [list $pin_x $pin_y [$loads getInst]]
    }

    # Rows fill from the halo's edge outwards, each taking the registers that still fit beside the last one.
    set above [expr {[lindex $registers 0 1] > [$box yCenter]}]
    set rows {}
    foreach entry [lsort -integer -index 0 $registers] {
      lassign $entry pin_x pin_y register
      set width [[$register getMaster] getWidth]
      set x [expr {$pin_x - $width / 2}]
      set level 0
      while {[dict exists $rows $level] && [dict get $rows $level] > $x} {
        incr level
      }
      dict set rows $level [expr {$x + $width}]
      set height [[$register getMaster] getHeight]
      set y [expr {$above ? [$box yMax] + $halo + $level * $row : [$box yMin] - $halo - ($level + 1) * $row}]
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      incr placed
    }
  }
  puts "read registers: $placed placed in front of their SRAM pins"
}
place_read_registers
