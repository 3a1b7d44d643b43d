# Macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $units}]
set right [expr {double([$core xMax]) / $units}]
set top [expr {double([$core yMax]) / $units}]
set channel $::env(MACRO_CHANNEL)

# Find the macros of one store by unit and master, in name order
proc find_store {unit master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\[/.\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 920 "$unit: found [llength $found] $master macros, expected $count"
  }
  return [lsort -dictionary $found]
}

# Place one macro by its lower left corner. The pins snap to the M4 tracks, which can lift a macro
# past the core edge by a few nanometres: step it down a track until it lies inside.
proc place {name x y orientation} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set step [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $units}]
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
    set y [expr {$y - $step}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  set box [$inst getBBox]
  puts [format "macros: %-48s %-3s at %8.3f %8.3f" $name $orientation \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  return [expr {double([$box yMin]) / $units}]
}

# Read a macro's width and height from its master
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}
lassign [master_size fakeram_256x64] wide_width tall
lassign [master_size fakeram7_256x32] link_width
lassign [master_size fakeram7_256x34] group_width
lassign [master_size fakeregfile_64x64] file_width file_height

# Each pair faces a shared channel: the west macro is mirrored (MY) so that its pins, which sit on
# the left edge, turn east. Backs of neighbouring pairs abut.

# Queue store: two tiers of two pairs, flush with the west and north core edges
set queue [find_store u_queue_store fakeram_256x64 8]
set upper [place [lindex $queue 0] $left [expr {$top - $tall}] MY]
# The lower tier stands off the upper one: its top pins lie 0.3 um under its edge, too close to the
# upper macro's supply pins for the router to reach them cleanly.
set lower [expr {$upper - $tall - $::env(MACRO_TIER_GAP)}]
set pair_width [expr {2 * $wide_width + $channel}]
foreach {first second} $queue tier {upper upper lower lower} column {0 1 0 1} {
  set x [expr {$left + $column * $pair_width}]
  if {$first ne [lindex $queue 0]} {
    place $first $x [set $tier] MY
  }
  place $second [expr {$x + $wide_width + $channel}] [set $tier] R0
}
set x [expr {$left + 2 * $pair_width}]

# Open groups on the north edge, with the fenced response register files under them on the same channel
lassign [find_store u_group_tracker fakeram7_256x34 2] first second
place $first $x $upper MY
place $second [expr {$x + $group_width + $channel}] $upper R0
# A 1 um gap above the register files absorbs their snap to the M4 tracks.
lassign [find_store u_fence fakeregfile_64x64 2] first second
set files [expr {$upper - 1.0 - $file_height}]
place $first [expr {$x + $group_width - $file_width}] $files MY
place $second [expr {$x + $group_width + $channel}] $files R0

# Request records over the completion store, flush with the east and north core edges
set x [expr {$right - 2 * $wide_width - $channel}]
lassign [find_store u_complete fakeram_256x64 2] first second
place $first $x $upper MY
place $second [expr {$x + $wide_width + $channel}] $upper R0
lassign [find_store u_cpl_queue fakeram_256x64 2] first second
place $first $x $lower MY
place $second [expr {$x + $wide_width + $channel}] $lower R0

# Waiter links back to back with the records, pins towards the walk match logic
set links [find_store u_complete fakeram7_256x32 1]
place [lindex $links 0] [expr {$x - $link_width}] $upper R0

# Fix the macros so that the macro placer leaves them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      utl::error FLW 921 "[$inst getName] is not placed"
    }
    $inst setPlacementStatus FIRM
  }
}
