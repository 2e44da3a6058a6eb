# rounds of the last sizing ECO (flow/final_eco.tcl, flow/final_slew_eco.tcl): ECO_IN names
# the routed database and its parasitics, ECO_OUT the round, whose database before routing
# (ECO_OUT_placed) and list of changed nets (ECO_OUT_nets.txt) flow/final_eco_route.tcl takes on
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

# a resized cell keeps its pin and net names, so its nets take their extracted wires again
proc read_extracted_wires {} {
  global stages eco_in
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/$eco_in.spef
  }
}

proc read_extracted {} {
  global stages eco_in
  read_libraries
  read_db $stages/$eco_in.odb
  read_extracted_wires
  read_backend_constraints
  read_extracted_wires
}

# cells as routed; a threshold-voltage swap keeps the footprint and every wire
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
}

proc routed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# signal nets that have wires as routed
proc wired_nets {} {
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  return $wired
}

# A cell swapped to another cell of its footprint after this (by replace_cell or by
# repair_timing) loses the wires of all its nets at the incremental global route's end, so
# such swaps come before it (swap_slew_vt) and finish_round routes again every net that has
# lost its wire
proc start_incremental_route {} {
  global min_routing_layer max_routing_layer min_clock_layer route_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  remove_fillers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted_wires
}

# pin, limit and slew of every slew miss, as report_check_types lists them
proc slew_misses {report} {
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
      lappend misses [list $name $limit $slew]
    }
  }
  set over [regexp -all -line {\(VIOLATED\)} $text]
  if {[llength $misses] != $over} {
    error "$::eco_out eco: $over slew misses reported, [llength $misses] parsed"
  }
  return $misses
}

proc miss_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

# new and resized cells are legalized around the routed ones
proc legalize_changed {before moved} {
  set block [ord::get_db_block]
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
  puts [format "$::eco_out eco: largest move of a routed cell %.2f um (%s)" $largest $largest_name]
}

# the nets of changed cells lose their wires and take new guides, as do the nets that lost
# their wires in the round (on run m1's swapped database, the 162 nets of 52 cells swapped
# within the incremental route, left open when the list held no net); every other net keeps
# its guides in the database, and the route stage reads the list
proc finish_round {before wired} {
  global stages eco_out
  set touched {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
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
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $stages/reports/congestion_${eco_out}_eco.rpt
  set lost 0
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr lost
    }
  }
  puts "$eco_out eco: $changed cells new, resized to another footprint or moved, $lost other nets without their wires, [dict size $touched] nets routed again"

  set stream [open $stages/${eco_out}_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $stream $name
  }
  close $stream
  save_stage ${eco_out}_placed
}

# Slew by threshold-voltage swaps, which keep every footprint and wire, before any cell is
# resized: the driver of a miss takes the SL cell of its footprint, and each load on the net
# takes the cell of its footprint (L, R or SL) whose pin has the least capacitance at either
# corner, kept only where the worst setup slack at the cell's pins stays at the margin or
# does not fall. On the swapped database of run m1, an RVT flip-flop drove one miss, and the
# other three lay on one scan-enable net of 52 LVT loads whose RVT pins are 3% smaller;
# resizing its buffer instead rerouted that net among the kept wires and did not converge.
# Returns the number of cells swapped; the extracted wires are read again.
proc pin_capacitance {lib_cell port} {
  set capacitance 0.0
  foreach pin [get_lib_pins -quiet */$lib_cell/$port] {
    set capacitance [expr {max($capacitance, [get_property $pin capacitance])}]
  }
  return $capacitance
}

proc cell_setup_slack {cell_name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $cell_name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_slew_vt {report margin} {
  set swapped {}
  set nets_done {}
  foreach miss [slew_misses $report] {
    set pin [miss_pin [lindex $miss 0]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[dict exists $nets_done [get_full_name $net]]} {
      continue
    }
    dict set nets_done [get_full_name $net] 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell_name [get_full_name [get_cells -of_objects $driver]]
      set lib [get_property [get_cells $cell_name] ref_name]
      set fast [regsub {_ASAP7_75t_(L|R)$} $lib _ASAP7_75t_SL]
      if {$fast ne $lib && ![dict exists $swapped $cell_name] && [llength [get_lib_cells -quiet */$fast]] > 0} {
        replace_cell $cell_name $fast
        dict set swapped $cell_name $fast
        puts "$::eco_out eco: driver $cell_name $lib -> $fast for [lindex $miss 0]"
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell_name [get_full_name [get_cells -of_objects $load]]
      set lib [get_property [get_cells $cell_name] ref_name]
      if {[dict exists $swapped $cell_name] || ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $lib -> base]} {
        continue
      }
      set port [get_property $load lib_pin_name]
      set best $lib
      set best_capacitance [pin_capacitance $lib $port]
      foreach vt {L R SL} {
        set candidate ${base}_ASAP7_75t_$vt
        if {[llength [get_lib_cells -quiet */$candidate]] == 0} {
          continue
        }
        set capacitance [pin_capacitance $candidate $port]
        if {$capacitance < $best_capacitance} {
          set best $candidate
          set best_capacitance $capacitance
        }
      }
      if {$best eq $lib} {
        continue
      }
      set slack_before [cell_setup_slack $cell_name]
      replace_cell $cell_name $best
      set slack_after [cell_setup_slack $cell_name]
      if {$slack_after < $margin && $slack_after < $slack_before} {
        replace_cell $cell_name $lib
        puts [format "$::eco_out eco: load %s stays %s, as %s its slack falls to %.1f ps" $cell_name $lib $best $slack_after]
        continue
      }
      dict set swapped $cell_name $best
      puts "$::eco_out eco: load $cell_name $lib -> $best for [lindex $miss 0]"
    }
  }
  read_extracted_wires
  return [dict size $swapped]
}
