# Deliberate test bug: one SRAM clock pin hung on the clock root
# The clock check must then find the pin far ahead of the flops and fail.

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# Move the first macro clock pin from its buffer to the root net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} continue
  $pin disconnect
  $pin connect $root
  puts "fault: [$inst getName]/clk now on [$root getName]"
  break
}
write_db $::env(LAYOUT)
