# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set faults 0

# Read the mode's constraints and fail on a name that matches nothing
set sdc $::env(MODE_SDC)
tee -variable text -quiet [list read_sdc $sdc]
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $text]
foreach line $unmatched {
  puts "check: $line"
}
incr faults [llength $unmatched]
puts "check: [file tail $sdc] read, [llength $unmatched] names match nothing"

# Fail on any endpoint, input or clock that the constraints leave open
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -variable text -quiet { check_setup -verbose }

set lines [llength [regexp -all -line -inline {\S} $text]]
if {$lines > 0} {
  puts "check: check_setup reports:"
  puts [join [lrange [split [string trim $text] "\n"] 0 40] "\n"]
  incr faults
} else {
  puts "check: check_setup is clean"
}

# Fail on a supply pin off its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "check: $open supply pins unconnected"
incr faults $open

# Fail on a grid that is not joined. Cells reach their rows only in detailed placement, so judge
# the grid itself.
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    puts "check: $net grid: $message"
    incr faults
  }
}

# Check the macros alone: take every other cell but the taps out of this session, then let the
# placement check judge macros against each other, the rows and the taps
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      puts "check: macro [$inst getName] is not fixed"
      incr faults
    }
  } elseif {![string match "TAPCELL*" [$master getName]]} {
    # The port buffers and the spare cells and their tie nets are dont_touch, which bars their
    # removal even from this session
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
if {[catch { check_placement -verbose } message]} {
  puts "check: macro placement: $message"
  incr faults
} else {
  puts "check: $macros macros placed legally"
}

if {$faults > 0} {
  utl::error FLW 950 "$faults flow check faults"
}
puts "check: flow checks pass"
