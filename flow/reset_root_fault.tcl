set_thread_count 4
read_db $::env(GCR_CHECK_DB)
set block [ord::get_db_block]
set fault_dir $::env(GCR_FAULT_DIR)
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]

# ROOT AND ONE LEAF
set stage [$block findInst {u_reset_sync.stage[1]$_DFF_PN0_}]
foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set root [[[$iterm getInst] findITerm X] getNet]
  }
}
set pins {}
foreach inst [$block getInsts] {
  if {![string match reset_tree_* [$inst getName]]} {
    continue
  }
  set leaf_net [[$inst findITerm X] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    break
  }
}
if {![llength $pins]} {
  error "no tree buffer drives reset pins"
}

# The tree's cells and nets are held against repair, so the copy releases those that it edits.
$leaf_net setDoNotTouch 0
[$block findInst reset_tree_root] setDoNotTouch 0
$root setDoNotTouch 0

# INVERTER ON THE ROOT
# An inverter takes the root net as data and drives one leaf's reset pins, as synthesis did when an enable
# term took the reset.
set inverter [odb::dbInst_create $block $inverter_master reset_root_fault_inverter]
[$inverter findITerm A] connect $root
set inverted [odb::dbNet_create $block reset_root_fault_inverted]
[$inverter findITerm Y] connect $inverted
foreach pin $pins {
  $pin disconnect
  $pin connect $inverted
}
write_db $fault_dir/inverter.odb
puts "fault inverter: reset_root_fault_inverter on [$root getName] drives [llength $pins] reset pins of [$leaf_net getName]"
foreach pin $pins {
  $pin disconnect
  $pin connect $leaf_net
}
odb::dbInst_destroy $inverter
odb::dbNet_destroy $inverted

# DATA PIN ON THE ROOT
set flop [[lindex $pins 0] getInst]
set data [$flop findITerm D]
set data_net [$data getNet]
$data disconnect
$data connect $root
write_db $fault_dir/data.odb
puts "fault data: [$flop getName]/D on [$root getName]"
$data disconnect
$data connect $data_net

# NO TREE
# Two inverters stand between the root and the tree's first buffer, so that the reset keeps its polarity and
# the root net drives logic only.
set first [$block findInst reset_tree_root]
[$first findITerm A] disconnect
set net $root
foreach step {1 2} {
  set gate [odb::dbInst_create $block $inverter_master reset_root_fault_gate_$step]
  [$gate findITerm A] connect $net
  set net [odb::dbNet_create $block reset_root_fault_gate_${step}_net]
  [$gate findITerm Y] connect $net
}
[$first findITerm A] connect $net
write_db $fault_dir/tree.odb
puts "fault tree: reset_tree_root behind reset_root_fault_gate_1 and reset_root_fault_gate_2 on [$root getName]"
