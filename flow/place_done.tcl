# Detailed placement done

source [file join [file dirname [info script]] path_groups.tcl]

# Report the worst path of each path group, with ideal clocks
stage_path_report 3_place

write_def $::env(RESULTS_DIR)/3_place.def
