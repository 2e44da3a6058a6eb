source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# A round of the last timing ECO on an extracted routed database: ECO_IN names the database
# and its parasitics, ECO_OUT the round, whose database before routing (ECO_OUT_placed) and
# list of changed nets (ECO_OUT_nets.txt) flow/final_eco_route.tcl takes on. The margins are
# small because every untouched net keeps its extracted wire.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set final_setup_margin 10
set final_slew_target 290.0
set final_sizing_rounds 3
set final_hold_margin 0

read_libraries
read_db $stages/$eco_in.odb
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $stages/$eco_in.spef
}
read_backend_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $stages/$eco_in.spef
}
report_stage ${eco_out}_eco_before
report_check_types -max_slew -violators > $stages/reports/${eco_out}_eco_slew_before.txt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# cells as routed; a threshold-voltage swap keeps the footprint and every wire
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {ss ff} {
  read_spef -corner $corner $stages/$eco_in.spef
}

# setup by sizing alone; a resized cell keeps its pin and net names, so its nets take their
# extracted parasitics again after each round
for {set round 1} {$round <= $final_sizing_rounds} {incr round} {
  repair_timing -setup -setup_margin $final_setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/$eco_in.spef
  }
  report_stage ${eco_out}_eco_sizing_$round
}

# slew by driver sizing: repair_design stops on this database with RSZ-0074, as it cannot
# build trees from the incremental global route of a routed block, and its long-wire buffers
# of the first ECO (wire*) were legalized far from their loads. A driver takes the SL cell of
# its family whose drive covers the slew ratio, and the extracted wires are read again.
proc size_slew_drivers {report target_ps} {
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set over [regexp -all -line {\(VIOLATED\)} $text]
  set resized {}
  set parsed 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
      continue
    }
    incr parsed
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set ratio [expr {$slew / $target_ps}]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      set lib [get_property $cell ref_name]
      if {[dict exists $resized $cell_name]
          || ![regexp {^(.*)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} $lib -> base drive fraction vt]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $lib]} {
        continue
      }
      set needed [expr {$drive * $ratio}]
      set best ""
      foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_SL] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_SL\$" $candidate_name -> candidate_drive]
            || $candidate_drive <= $drive} {
          continue
        }
        if {$best eq "" || ($best_drive < $needed && $candidate_drive > $best_drive)
            || ($candidate_drive >= $needed && $candidate_drive < $best_drive)} {
          set best $candidate_name
          set best_drive $candidate_drive
        }
      }
      if {$best ne ""} {
        puts "$::eco_out eco: $cell_name $lib -> $best for [format %.1f $slew] ps at $name"
        replace_cell $cell_name $best
        dict set resized $cell_name $best
      }
    }
  }
  if {$parsed != $over} {
    error "$::eco_out eco: $over slew misses reported, $parsed parsed"
  }
  return [list $over [dict size $resized]]
}

for {set round 1} {$round <= $final_sizing_rounds} {incr round} {
  lassign [size_slew_drivers $stages/reports/${eco_out}_eco_slew_$round.txt $final_slew_target] over count
  puts "$eco_out eco: slew round $round, $over pins over, $count drivers resized"
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/$eco_in.spef
  }
  if {$count == 0} {
    break
  }
}

# setup once more around the larger drivers, and hold only where a path now misses
repair_timing -setup -setup_margin $final_setup_margin -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
foreach corner {ss ff} {
  read_spef -corner $corner $stages/$eco_in.spef
}
if {[sta::worst_slack_scene [sta::find_scene ff] min] < 0 || [sta::worst_slack_scene [sta::find_scene ss] min] < 0} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $final_hold_margin -max_buffer_percent 1 -verbose
}
report_stage ${eco_out}_eco_repaired
report_check_types -max_slew -violators > $stages/reports/${eco_out}_eco_slew_estimated.txt

# a long wire that a buffer of the first ECO drives from its input's end keeps its slew at
# the far loads however large the buffer, so the buffer moves halfway to its loads; its two
# nets are routed again and are timed only once extracted
set stream [open $stages/reports/${eco_out}_eco_slew_estimated.txt]
set moved {}
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[dict exists $moved [$inst getName]] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
      continue
    }
    set source ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getLocation]
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getLocation]
      }
    }
    if {$source eq "" || [llength $loads] == 0} {
      continue
    }
    set load_x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads]}]
    set x [expr {([lindex $source 0] + $load_x) / 2}]
    set y [expr {([lindex $source 1] + $load_y) / 2}]
    puts "$eco_out eco: [$inst getName] moves from [$inst getLocation] to $x $y for $name"
    $inst setLocation $x $y
    dict set moved [$inst getName] 1
  }
}
close $stream

# new and resized cells are legalized around the routed ones
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint $inst]
      && ![dict exists $moved $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set largest 0.0
set largest_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $moved $name]} {
    continue
  }
  lassign [lindex [dict get $before $name] 1] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > $largest} {
    set largest $distance
    set largest_name $name
  }
}
puts [format "$eco_out eco: largest move of a routed cell %.2f um (%s)" $largest $largest_name]

# nets of changed cells
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "$eco_out eco: $changed cells new, resized to another footprint or moved, [dict size $touched] nets routed again"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $stages/reports/congestion_${eco_out}_eco.rpt

# the changed nets for the route stage; every net keeps its guides in the database
set stream [open $stages/${eco_out}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
save_stage ${eco_out}_placed
