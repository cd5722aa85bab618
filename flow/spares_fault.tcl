source [file join [file dirname [info script]] config.tcl]

# FAULTS
# A copy of the final database with one spare input cut from its tie and every spare XOR of one cluster
# removed, for the spare report to fail on. Their ties and nets are freed for the edit first.
read_lef $tech_lef
read_lef $cell_lef
foreach size $sram_sizes {
  read_lef [sram_view $size lef]
}
read_db $::env(GCR_CHECK_DB)
set block [ord::get_db_block]
set cut [$block findInst spare_0_nand2_0]
$cut setDoNotTouch 0
[[$cut findITerm A] getNet] setDoNotTouch 0
[$cut findITerm A] disconnect
foreach inst [$block getInsts] {
  if {[string match spare_1_xor2_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
write_db $::env(GCR_FAULT_DB)
