source [file join [file dirname [info script]] load.tcl]

load_stage resized
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_stage placed
save_stage placed
write_def $stages/placed.def
