# Deliberate test bug: one SRAM clock tap outside its window
# A weaker buffer beside one queue store macro makes its clock about 13 ps later at SS, within
# release 3.0's 25 ps of the tap table but not within release 3.1's 8 ps.

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set buffer [$block findInst macro_clock_buffer_5]
if {$buffer eq "NULL"} {
  puts "fault: FAIL no macro_clock_buffer_5 in the layout"
  exit 1
}
set weaker [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
$buffer setDoNotTouch 0
$buffer swapMaster $weaker
puts "fault: [$buffer getName] is now [$weaker getName]"
write_db $::env(LAYOUT)
