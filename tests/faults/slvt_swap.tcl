# Deliberate test bug: every LVT and RVT logic cell swapped to SLVT
# The cells check must then find the SLVT share over its limit and fail.

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every LVT and RVT logic cell that has an SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_[LR]$} $name] || [regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|ICG)} $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"
write_db $::env(LAYOUT)
