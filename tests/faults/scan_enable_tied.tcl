# Deliberate test bug: one scan flop's scan enable tied low
# That flop captures its data input while the chain shifts, so scan shift must fail.

read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Tie the scan enable of the middle scan flop of the block to a new tie-low cell
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match "SDF*" [[$inst getMaster] getName]] ? [$inst getName] : ""}
}] ?*]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie_low]
set net [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $net
puts "fault: [$flop getName]/SE tied low"
write_db $::env(LAYOUT)
