source [file join [file dirname [info script]] load.tcl]

# parasitics of a routed stage; the database is never written here, because extraction drops
# the router's patches
set stage $::env(EXTRACT_STAGE)
read_libraries
read_db $stages/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stages/$stage.spef
