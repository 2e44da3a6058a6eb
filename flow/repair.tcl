source [file join [file dirname [info script]] load.tcl]

load_stage chains
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
global_connect
estimate_parasitics -placement

report_stage resized
save_stage resized
