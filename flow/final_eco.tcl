source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# last timing ECO on the extracted swapped database; the margins are small because every
# untouched net keeps its extracted wire
set final_setup_margin 10
set final_slew_target 290.0
set final_sizing_rounds 3
set final_hold_margin 0

read_libraries
read_db $stages/swapped.odb
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $stages/swapped.spef
}
read_backend_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $stages/swapped.spef
}
report_stage final_eco_before
report_check_types -max_slew -violators > $stages/reports/final_eco_slew_before.txt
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
  read_spef -corner $corner $stages/swapped.spef
}

# setup by sizing alone; a resized cell keeps its pin and net names, so its nets take their
# extracted parasitics again after each round
for {set round 1} {$round <= $final_sizing_rounds} {incr round} {
  repair_timing -setup -setup_margin $final_setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/swapped.spef
  }
  report_stage final_eco_sizing_$round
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
        puts "final_eco: $cell_name $lib -> $best for [format %.1f $slew] ps at $name"
        replace_cell $cell_name $best
        dict set resized $cell_name $best
      }
    }
  }
  if {$parsed != $over} {
    error "final_eco: $over slew misses reported, $parsed parsed"
  }
  return [list $over [dict size $resized]]
}

for {set round 1} {$round <= $final_sizing_rounds} {incr round} {
  lassign [size_slew_drivers $stages/reports/final_eco_slew_$round.txt $final_slew_target] over count
  puts "final_eco: slew round $round, $over pins over, $count drivers resized"
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/swapped.spef
  }
  if {$count == 0} {
    break
  }
}

# setup once more around the larger drivers, and hold only where a path now misses
repair_timing -setup -setup_margin $final_setup_margin -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
foreach corner {ss ff} {
  read_spef -corner $corner $stages/swapped.spef
}
if {[sta::worst_slack_scene [sta::find_scene ff] min] < 0 || [sta::worst_slack_scene [sta::find_scene ss] min] < 0} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $final_hold_margin -max_buffer_percent 1 -verbose
}
report_stage final_eco_repaired
report_check_types -max_slew -violators > $stages/reports/final_eco_slew_estimated.txt

# a long wire that a buffer of the first ECO drives from its input's end keeps its slew at
# the far loads however large the buffer, so the buffer moves halfway to its loads; its two
# nets are routed again and are timed only once extracted
set stream [open $stages/reports/final_eco_slew_estimated.txt]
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
    puts "final_eco: [$inst getName] moves from [$inst getLocation] to $x $y for $name"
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
puts [format "final_eco: largest move of a routed cell %.2f um (%s)" $largest $largest_name]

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
puts "final_eco: $changed cells new, resized to another footprint or moved, [dict size $touched] nets routed again"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $stages/reports/congestion_final_eco.rpt

# The detailed router routes again every net that has a guide, and with all 830,022 guides
# the first ECO rerouted the whole block. Only the changed nets and the nets of cells within
# reach of their pins keep their guides here; every other net keeps its extracted wire. The
# router still stalls at about 1,500 violations, most of them on unchanged clock nets whose
# guides were cleared (M1 and M2 spacing at the register pins).
set reach [expr {1 * [$block getDbUnitsPerMicron]}]
set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
set windows {}
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                  [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set column [expr {[lindex $window 0] / $bucket - 1}]} {$column <= [lindex $window 2] / $bucket} {incr column} {
      for {set row [expr {[lindex $window 1] / $bucket - 1}]} {$row <= [lindex $window 3] / $bucket} {incr row} {
        dict lappend windows "$column $row" $window
      }
    }
  }
}
set neighbours $touched
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]"
  if {![dict exists $windows $key]} {
    continue
  }
  foreach window [dict get $windows $key] {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set neighbours [$net getName] $net
        }
      }
      break
    }
  }
}
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $neighbours [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  }
}
puts "final_eco: [dict size $neighbours] nets keep their guides, guides cleared on $cleared routed nets"

detailed_route -output_drc $stages/reports/final_eco_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $detail_route_iterations -verbose 1
check_antennas -report_file $stages/reports/final_eco_antennas.txt

filler_placement $fill_cells
check_placement -verbose
global_connect

# written before any extraction, which would drop the router's patches
save_stage final
write_def $stages/final.def
write_verilog $stages/final.v
