# Paths named for the derivative with 32 walk entries

source [file join [file dirname [info script]] named_paths.tcl]

# Records into the walk table's retry compare, and the walk match's key compare and priority cones
lappend named_paths \
  "request records into the walk table (retry compare)" {list -from [registers_named u_complete/u_record_*] -to [registers_named u_walk_match/*]} \
  "walk match key compare, ingress stage into the walk table" {list -from [registers_named u_ingress/stage*] -to [registers_named u_walk_match/*]} \
  "walk match priority, into the pick" {list -to [cell_pins [registers_named u_walk_match/pick*] D]}
