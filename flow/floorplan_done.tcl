# Floorplan checks

# Connect the taps and fail on any supply pin left off its net
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 930 "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
