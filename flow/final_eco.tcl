source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] final_eco_procs.tcl]

# The margins are small because every untouched net keeps its extracted wire.
set final_setup_margin 10
set final_slew_target 290.0
set final_sizing_rounds 3
set final_hold_margin 0

read_extracted
set block [ord::get_db_block]
report_stage ${eco_out}_eco_before
report_check_types -max_slew -violators > $stages/reports/${eco_out}_eco_slew_before.txt
set before [routed_cells]
set wired [wired_nets]
set count [swap_slew_vt $stages/reports/${eco_out}_eco_slew_vt.txt $final_setup_margin]
puts "$eco_out eco: $count cells swapped to another threshold voltage for slew"
start_incremental_route

# setup by sizing alone; a resized cell keeps its pin and net names, so its nets take their
# extracted parasitics again after each round
for {set round 1} {$round <= $final_sizing_rounds} {incr round} {
  repair_timing -setup -setup_margin $final_setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  read_extracted_wires
  report_stage ${eco_out}_eco_sizing_$round
}

# slew by driver sizing: repair_design stops on this database with RSZ-0074, as it cannot
# build trees from the incremental global route of a routed block, and its long-wire buffers
# of the first ECO (wire*) were legalized far from their loads. A driver takes the SL cell of
# its family whose drive covers the slew ratio, and the extracted wires are read again.
proc size_slew_drivers {report target_ps} {
  set misses [slew_misses $report]
  set resized {}
  foreach miss $misses {
    lassign $miss name limit slew
    set pin [miss_pin $name]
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
  return [list [llength $misses] [dict size $resized]]
}

for {set round 1} {$round <= $final_sizing_rounds} {incr round} {
  lassign [size_slew_drivers $stages/reports/${eco_out}_eco_slew_$round.txt $final_slew_target] over count
  puts "$eco_out eco: slew round $round, $over pins over, $count drivers resized"
  read_extracted_wires
  if {$count == 0} {
    break
  }
}

# setup once more around the larger drivers, and hold only where a path now misses
repair_timing -setup -setup_margin $final_setup_margin -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
read_extracted_wires
if {[sta::worst_slack_scene [sta::find_scene ff] min] < 0 || [sta::worst_slack_scene [sta::find_scene ss] min] < 0} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $final_hold_margin -max_buffer_percent 1 -verbose
}
report_stage ${eco_out}_eco_repaired

# a long wire that a buffer of the first ECO drives from its input's end keeps its slew at
# the far loads however large the buffer, so the buffer moves halfway to its loads; its two
# nets are routed again and are timed only once extracted
set moved {}
foreach miss [slew_misses $stages/reports/${eco_out}_eco_slew_estimated.txt] {
  set name [lindex $miss 0]
  set pin [miss_pin $name]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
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
legalize_changed $before $moved
finish_round $before $wired
