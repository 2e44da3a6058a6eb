source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# the ECO on extracted wires: every failing endpoint, slew and capacitance with some room
set eco_setup_margin 30
set eco_tns_repair_percent 100
set eco_slew_margin 10
set eco_sizing_rounds 3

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
# nets that the repair makes or changes are estimated from the incremental global route; the
# rest keep their extracted parasitics, read again over the estimate. With no estimate at all
# (run f3's first ECO) new nets were timed with no wire, and the buffers that repair_design
# placed on that belief took the extracted setup slack from -168 to -454 ps
estimate_parasitics -global_routing
foreach corner {ss ff} {
  read_spef -corner $corner $stages/filled.spef
}
report_stage eco_spef

# setup first, by sizing and threshold swaps alone, which keep every net as it was extracted. A
# resized cell's nets fall back to the global-route estimate, which is lighter than the
# extracted wire in the tracker (+1.3 ps estimated where -168.1 ps was extracted on run f3),
# so the extracted parasitics are read again after each round and the repair resumes on them
for {set round 1} {$round <= $eco_sizing_rounds} {incr round} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_tns_repair_percent -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/filled.spef
  }
  report_stage eco_sizing_$round
}
# then slew and capacitance: 270 pins were over Liberty's 320 ps at SS on run f3's routed
# database, on wires that grew in detailed routing; the buffers it inserts make new nets, timed
# on the global-route estimate, and setup is sized once more around them
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_tns_repair_percent -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
report_stage eco_design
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
puts "eco: [dict size $touched] nets on new, resized or moved cells"
# the routed wires fill the global grid, so the 1,300 rerouted nets of run f3 ended in
# congestion (GRT-0116); the detailed router is left to settle the few crowded tiles
global_route -end_incremental -allow_congestion -congestion_report_file $stages/reports/congestion_eco.rpt

# every signal and clock wire is then removed and the whole block is routed again on the
# global routes. Routed among the old wires, run f3's 1,692 nets took 2 hours 37 minutes and 35
# iterations, and run m1's stopped three times on pins of untouched registers that a new or
# moved cell had left without access point (DRT-1231); the detailed-route stage routes the whole
# block in about 1 hour 50 minutes. The sign-off command's notes on tool traps ('signoff help
# closing', 'asap7, at 20,000 cells and more') give both remedies
set removed_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
puts "eco: wires of $removed_wires nets removed, the whole block is routed again"

# should the router still stop on a pin without access point (DRT-1231), the named nets are
# cleared and the route runs again
set route_attempts 10
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $stages/reports/eco_route_drc.rpt \
      -droute_end_iter $detail_route_iterations -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set removed 0
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
      puts "eco: $pin has no access point, so the wires of [$net getName] are removed"
    }
  }
  if {$attempt >= $route_attempts || $removed == 0} {
    error $message
  }
  puts "eco: route attempt $attempt stopped, $removed nets lost their wires, routing again"
}
check_antennas -report_file $stages/reports/eco_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect

# written before any extraction, which would drop the router's patches; the final database,
# DEF and netlist come from the threshold-voltage swap after it
save_stage eco
