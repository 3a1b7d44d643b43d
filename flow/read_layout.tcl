# Layout reader

# Read a database as it is, or a DEF over the technology and cell views
set layout $::env(LAYOUT)
if {![file exists $layout]} {
  puts "layout: $layout does not exist"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  suppress_message ORD 2011
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "layout: [file tail $layout], [llength [$block getInsts]] instances"

# Tell taps, fill, decaps and end caps from the cells with logic
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Return the clock port of a clock pin, walking back through buffers, inverters and clock gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set input [$driver findITerm [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}
