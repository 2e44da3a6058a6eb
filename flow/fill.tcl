source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db $stages/routed.odb

# filler cells in every gap; the taps stay
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage filled
