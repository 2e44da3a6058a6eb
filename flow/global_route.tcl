source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_backend_stage cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $stages/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_initial

# repair with global-route parasitics; moved cells are routed again incrementally
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stages/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_repair_percent -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stages/reports/congestion_repair_timing.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing

# the ASAP7 technology LEF has no antenna rules, so this check has nothing to find
check_antennas -report_file $stages/reports/global_route_antennas.txt

report_stage global_route
set stream [open $stages/reports/global_route_clock.txt w]
report_clock_tree $stream core_clk $clock_port {rx_* axi_*}
report_vt_mix $stream global_route
close $stream
puts [exec cat $stages/reports/global_route_clock.txt]
save_stage global_route
