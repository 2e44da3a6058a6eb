source [file join [file dirname [info script]] load.tcl]

load_stage pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# the synthesis buffers go, and every switching port gets a buffer of its own
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
global_connect

report_stage global_place
save_stage global_place
