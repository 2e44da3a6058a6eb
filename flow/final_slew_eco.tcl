source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] final_eco_procs.tcl]

# A round on the extracted wires of the first, for the slew misses that its rerouted nets
# left. After the threshold-voltage swaps (swap_slew_vt), each driver of a miss left tries the
# SL cells of its family in order of drive and keeps the first whose slew at every load of
# the net is within the target on those wires. No cell moves, because a buffer moved towards
# its loads by the first round's rule left them on a longer wire in an earlier try.
set slew_target 290.0
set setup_margin 10
set hold_margin 0

read_extracted
report_stage ${eco_out}_eco_before
set before [routed_cells]
set wired [wired_nets]
set count [swap_slew_vt $stages/reports/${eco_out}_eco_slew_before.txt $setup_margin]
puts "$eco_out eco: $count cells swapped to another threshold voltage for slew"
start_incremental_route

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc larger_drives {lib} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} $lib -> base drive]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $lib]} {
    return {}
  }
  set candidates {}
  foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_SL] {
    set name [get_name $candidate]
    if {[regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_SL\$" $name -> candidate_drive] && $candidate_drive > $drive} {
      lappend candidates [list $candidate_drive $name]
    }
  }
  return [lsort -integer -index 0 [lsort -unique -index 1 $candidates]]
}

set resized {}
foreach miss [slew_misses $stages/reports/${eco_out}_eco_slew_sized.txt] {
  lassign $miss name limit slew
  set pin [miss_pin $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell_name [get_full_name [get_cells -of_objects $driver]]
    set lib [get_property [get_cells $cell_name] ref_name]
    if {[dict exists $resized $cell_name]} {
      continue
    }
    set best $lib
    set best_slew [worst_load_slew $net]
    foreach candidate [larger_drives $lib] {
      replace_cell $cell_name [lindex $candidate 1]
      read_extracted_wires
      set candidate_slew [worst_load_slew $net]
      puts [format "$eco_out eco: %s as %s, %.1f ps at its worst load" $cell_name [lindex $candidate 1] $candidate_slew]
      if {$candidate_slew < $best_slew} {
        set best [lindex $candidate 1]
        set best_slew $candidate_slew
      }
      if {$candidate_slew <= $slew_target} {
        break
      }
    }
    if {[get_property [get_cells $cell_name] ref_name] ne $best} {
      replace_cell $cell_name $best
      read_extracted_wires
    }
    puts [format "$eco_out eco: %s %s -> %s for %.1f ps at %s, %.1f ps at its worst load" \
            $cell_name $lib $best $slew $name $best_slew]
    dict set resized $cell_name $best
  }
}
report_stage ${eco_out}_eco_sized

# setup and hold repair only where the larger drivers made a path miss
if {[sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  read_extracted_wires
}
if {[sta::worst_slack_scene [sta::find_scene ff] min] < 0 || [sta::worst_slack_scene [sta::find_scene ss] min] < 0} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose
}
report_stage ${eco_out}_eco_repaired
set left [slew_misses $stages/reports/${eco_out}_eco_slew_estimated.txt]
puts "$eco_out eco: [llength $left] slew misses left on the estimate"

legalize_changed $before {}
finish_round $before $wired
