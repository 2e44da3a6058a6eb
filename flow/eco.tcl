source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# timed on the extracted parasitics of the filled database, read again after the constraints
read_libraries
read_db $stages/filled.odb
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $stages/filled.spef
}
read_backend_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $stages/filled.spef
}
report_stage eco_before
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# every cell as it stands, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# sizing and threshold swaps for setup, buffers for hold only, to keep the reroute small
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_repair_percent -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# only new and resized cells are legalized; the rest stay where they were routed
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
# the routed wires fill the global grid, so the 1,300 rerouted nets of run f3 ended in
# congestion (GRT-0116); the detailed router is left to settle the few crowded tiles
global_route -end_incremental -allow_congestion -congestion_report_file $stages/reports/congestion_eco.rpt

detailed_route -output_drc $stages/reports/eco_route_drc.rpt \
  -droute_end_iter $detail_route_iterations -verbose 1
check_antennas -report_file $stages/reports/eco_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect

# written before any extraction, which would drop the router's patches
save_stage final
write_def $stages/final.def
write_verilog $stages/final.v
