# Netlist of a layout

source [file join [file dirname [info script]] read_layout.tcl]

# Leave out taps, fill and decaps, which have no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  if {[physical_only $master]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: [file tail $::env(NETLIST_OUT)] written, without [llength $physical] kinds of physical-only cell"

# Write a copy without the scan outputs, which the RTL drives low
if {[info exists ::env(NETLIST_NO_SCAN_OUT)]} {
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_NO_SCAN_OUT)
  puts "netlist: [file tail $::env(NETLIST_NO_SCAN_OUT)] written without scan_out"
}
