# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Place the cells once, without timing, to see where the flops are
global_placement -density [place_density_with_lb_addon] -overflow 0.3

# Add the spare cells of a layout that asks for them, so that their flops join the chains
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# Sort the scan flops into the two clock domains
set register_domain {}
foreach cell [all_registers -clock reg_clk -edge_triggered] {
  dict set register_domain [get_full_name $cell] 1
}
set core_domain {}
foreach cell [all_registers -clock clk -edge_triggered] {
  dict set core_domain [get_full_name $cell] 1
}
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  set on_register [dict exists $register_domain $name]
  set on_core [dict exists $core_domain $name]
  if {$on_register && !$on_core} {
    lappend register_flops [list $inst $x $y]
  } elseif {$on_core && !$on_register} {
    lappend core_flops [list $inst $x $y]
  } else {
    utl::error FLW 940 "$name is clocked by neither clk nor reg_clk alone"
  }
}
puts "scan: [llength $core_flops] flops on clk, [llength $register_flops] on reg_clk"

# Order a slab of flops up its west half and down its east half, so that it starts and ends
# near the pins on the south edge
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Cut the core flops into vertical slabs of equal count, one chain each; the last chain is reg_clk's
set order [lsort -integer -index 1 $core_flops]
set core_chains [expr {$chains - 1}]
set start 0
set chain_list {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {([llength $order] - $start) / ($core_chains - $chain)}]
  lappend chain_list [serpentine [lrange $order $start [expr {$start + $size - 1}]]]
  incr start $size
}
lappend chain_list [serpentine $register_flops]

# Move a synchronizer's first stage off the end of a chain: scan_out must not read it
proc first_stage {inst} {
  return [regexp {(^|[./])stage1\M} [$inst getName]]
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock flops first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_list $chain]
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [first_stage [lindex $flops $last]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 941 "chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # Feed the first flop from scan_in and each next one from the inverted output before it
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # Drive scan_out through a buffer of its own, and drop the tie that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set held [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_${chain}_net"]
  $port connect $out_net
  set driver [odb::dbInst_create $block $buffer "scan_out_${chain}_buffer"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  $driver setLocation {*}[[lindex $flops end] getLocation]
  $driver setPlacementStatus PLACED
  if {$held ne "NULL" && [llength [$held getBTerms]] == 0} {
    foreach iterm [$held getITerms] {
      set cell [$iterm getInst]
      if {[string match "TIE*" [[$cell getMaster] getName]] && [llength [$held getITerms]] == 1} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$held getITerms]] == 0} {
      odb::dbNet_destroy $held
    }
  }

  set clock [expr {$chain == $chains - 1 ? "reg_clk" : "clk"}]
  puts $report "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "scan: chain $chain on $clock, [llength $flops] flops"
}
close $report

write_def $::env(RESULTS_DIR)/3_1_place_gp_skip_io.def
