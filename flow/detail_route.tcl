source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db $stages/global_route.odb
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $stages/reports/route_drc.rpt -output_maze $stages/reports/route_maze.log \
  -droute_end_iter $detail_route_iterations -drc_report_iter_step 5 -verbose 1

# the ASAP7 technology LEF has no antenna rules, so this check has nothing to find
check_antennas -report_file $stages/reports/route_antennas.txt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "detail_route: $unrouted nets without wires"
if {$unrouted} {
  error "$unrouted nets are not routed"
}
save_stage routed
