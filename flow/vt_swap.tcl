source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# A metal-only ECO on the routed database: cells on failing setup paths at SS move to the
# super-low threshold voltage. ASAP7's L, R and SL views of a cell differ only in their
# threshold-voltage layers, so no pin or wire moves and nothing is routed again; the fillers
# are placed again to match their new neighbours. Registers, clock gates, delay cells and the
# clock tree keep their threshold voltage.
set swap_rounds 30
set swap_paths 500
# a swap is undone where it leaves a hold miss at FF
set swap_hold_floor 0.0

read_libraries
read_db $stages/eco.odb
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $stages/eco.spef
}
read_backend_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $stages/eco.spef
}
report_stage swap_before

proc swap_candidate {cell} {
  set lib [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $lib -> base vt]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $lib] || [regexp {^(clkbuf|delaybuf|clkload)} $name]} {
    return ""
  }
  return ${base}SL
}

remove_fillers
set swapped {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count $swap_paths \
              -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set count 0
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} {
        continue
      }
      set target [swap_candidate $cell]
      if {$target eq ""} {
        continue
      }
      dict set swapped $name [get_property $cell ref_name]
      replace_cell $name $target
      incr count
    }
  }
  puts [format "swap round %d: %d failing endpoints, %d cells swapped, setup ss WNS %.1f ps" $round \
    [llength $ends] $count [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]]
  if {$count == 0} {
    break
  }
}

# slew: the driver of each pin over its limit moves to SL as well, which drives harder
set report $stages/reports/vt_swap_slew.txt
report_check_types -max_slew -violators > $report
set stream [open $report]
set count 0
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set target [swap_candidate $cell]
    if {$target ne "" && ![dict exists $swapped $name]} {
      dict set swapped $name [get_property $cell ref_name]
      replace_cell $name $target
      incr count
    }
  }
}
close $stream
report_check_types -max_slew -violators > $stages/reports/vt_swap_slew_after.txt
set stream [open $stages/reports/vt_swap_slew_after.txt]
set over [regexp -all -line {\(VIOLATED\)} [read $stream]]
close $stream
puts "vt_swap: $count drivers of slew misses swapped, $over pins over now"

# undo the swaps that sit on a path missing hold at FF
set undone 0
foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $swap_hold_floor] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr undone
    }
  }
}
puts "vt_swap: [dict size $swapped] cells moved to SL, $undone undone for hold at FF"

set stream [open $stages/reports/vt_swap.txt w]
puts $stream "# cells moved to the SL threshold voltage by flow/vt_swap.tcl: instance, former cell"
dict for {name lib} $swapped {
  puts $stream "$name $lib"
}
close $stream

filler_placement $fill_cells
check_placement -verbose
global_connect
report_stage swap_after

# written before any extraction; flow/final_eco.tcl takes it on
save_stage swapped
