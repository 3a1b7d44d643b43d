# Recovery edits and routing

read_db $::env(ECO_START)
read_lef $::env(ECO_RVT_LEF)
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: [file tail $::env(ECO_START)], [llength [$block getInsts]] instances"

# Read a list file, leaving out comments
proc read_list {path} {
  set rows {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend rows $line
  }
  close $in
  return $rows
}

# Swap the listed cells to their RVT twins; the pins and outlines are the same, so no wire moves
set swapped 0
foreach row [read_list $::env(ECO_SWAP)] {
  lassign $row name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || [$inst isDoNotTouch]} {
    puts "eco: FAIL cannot swap $name to $master_name"
    exit 1
  }
  $inst swapMaster $master
  incr swapped
}
puts "eco: $swapped cells swapped"

# Remove the listed hold buffers: the loads join the buffer's input net, whose wires go
set changed {}
set removed 0
foreach name [read_list $::env(ECO_REMOVE)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match $::env(HOLD_BUFFER_NAMES) $name]} {
    puts "eco: FAIL $name is not a hold buffer of the layout"
    exit 1
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    puts "eco: FAIL $name drives a port"
    exit 1
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict set changed [$input_net getName] 1
  incr removed
}
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset changed $name
  }
}
puts "eco: $removed hold buffers removed, [dict size $changed] nets to route again"

# Fill the sites that the buffers left, keeping every other filler where it is
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "eco: [expr {[llength [$block getInsts]] - $before}] filler cells added"
global_connect
check_placement

# Route the changed nets again: their wires go, and the router adds them to its routes
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db $::env(ECO_OUT)/eco_1_grt.odb

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set unrouted 0
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  puts "eco: FAIL $unrouted changed nets have no wires after detailed routing"
  exit 1
}
write_db $::env(ECO_OUT)/eco_2_route.odb
puts "eco: routed"
