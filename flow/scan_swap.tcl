# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Map each plain flop to the scan flop of the same drive; SDFH has only QN, so chains invert
set twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

# Replace each flop by its twin under the same name, on the same nets
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^((?:DFF|DHL|DLL)[A-Za-z0-9]*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} continue
  if {![dict exists $twins $kind]} {
    utl::error FLW 910 "[$inst getName]: no scan twin for [$master getName]"
  }
  set twin [$db findMaster [dict get $twins $kind]_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Put every clock gate's test enable on scan_en, so that gated flops shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_en} {
    $test disconnect
    $test connect $scan_en
    incr gates
  }
}
puts "scan: $gates clock gates moved to scan_en"

# Remove tie cells that no longer drive anything
set ties 0
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr ties
  }
}
puts "scan: $ties idle tie cells removed"

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
