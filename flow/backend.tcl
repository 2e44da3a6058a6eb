# clock tree
set clock_port clk
set clock_buffer BUFx12_ASAP7_75t_L
set min_clock_layer M4
set clock_cluster_size 10
set clock_cluster_diameter 20
set clock_leaf_reach 30.0
set clock_gate_step 20.0
set sram_clock_reach 50.0

# routing: track reductions for global route, by layer. The overflow sits in the tracker
# matrices on the horizontal layers (M2, M4, M6) at the platform's 0.25 while the block uses
# under a third of its tracks, so M4 and M6 keep nearly all of theirs
set route_adjustments {M2 0.2 M3 0.2 M4 0.05 M5 0.1 M6 0.05 M7 0.1}
set detail_route_iterations 64

# fill: one filler of each threshold voltage, as the placer matches the neighbours' implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# repair: setup at ss, hold at ss and ff with room for the top level's own hold
set setup_margin 0
set hold_margin 10

# the platform bars every *xp* cell, the delay cells among them, which leaves hold repair only
# the BUFx2 and thousands of them on the scan paths
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 25
set tns_repair_percent 10

# constraints once the tree is built, with the scan controls' hold left out: both sign-off
# modes hold them constant, and their free input delay counts from the clock source, which
# makes every scan-enable pin a hold miss of the whole insertion delay
proc read_backend_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_false_path -hold -from [get_ports {scan_mode scan_enable}]
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

# a stage after the tree: the constraints are read once parasitics exist, so that the port
# budgets count from the register nearest the real mean arrival
proc load_backend_stage {name} {
  global stages platform_dir
  read_libraries
  read_db $stages/$name.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_backend_constraints
  estimate_parasitics -placement
}

# every load pin of the clock network, through buffers, inverters and clock gates, with its
# kind: a sink (register or SRAM clock pin) or a pin inside the tree
proc clock_tree_pins {root} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [$block findNet $root]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|CKINV|INV|HB|ICG)} [$master getName]]} {
        lappend pins [list [$iterm getName] sink]
        continue
      }
      lappend pins [list [$iterm getName] tree]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# registers whose data comes from or goes to one of the ports
proc port_registers {ports} {
  set registers {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![sta::Pin_is_top_level_port $pin]} {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $registers]
}

# latency, skew, slew at the clock pins, SRAM and port-register offsets from the mean
proc report_clock_tree {stream clock root port_patterns} {
  set period [get_property [get_clocks $clock] period]
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set ports [port_registers $port_patterns]
  set pins [clock_tree_pins $root]
  set macro_insts {}
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_insts [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [regexp {clk$} [[$iterm getMTerm] getName]]} {
          lappend macro_pins $iterm
        }
      }
    }
  }

  foreach scene {ss ff} {
    set registers {}
    dict for {pin corners} $latencies {
      if {![dict exists $corners $scene]} {
        continue
      }
      set time [expr {[dict get $corners $scene] * 1e12}]
      set name [get_full_name $pin]
      if {![dict exists $macro_insts [get_full_name [get_cells -of_objects $pin]]]} {
        dict set registers $name $time
      }
    }
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $stream [format "%s %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
      $clock $scene [llength $values] $mean $low $high [expr {$high - $low}]]

    set worst 0.0
    set worst_pin ""
    foreach register $ports {
      if {[dict exists $registers $register/CLK]} {
        set offset [expr {[dict get $registers $register/CLK] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin $register/CLK
        }
      }
    }
    puts $stream [format "%s %s: %d port registers, worst offset from the mean %+.1f ps at %s (limit %.1f ps or 30 ps)" \
      $clock $scene [llength $ports] $worst $worst_pin [expr {0.05 * $period}]]

    foreach iterm $macro_pins {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise]
      if {[dict exists $arrival $clock $scene]} {
        set time [expr {[dict get $arrival $clock $scene] * 1e12}]
        puts $stream [format "%s %s: SRAM %s at %.1f ps, %+.1f ps from the mean" $clock $scene [$iterm getName] \
          $time [expr {$time - $mean}]]
      }
    }

    set scene_object [sta::find_scene $scene]
    set worst {tree 0.0 sink 0.0}
    set where {tree "" sink ""}
    foreach entry $pins {
      lassign $entry pin kind
      foreach vertex [[get_pins $pin] vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge [list $scene_object] max 0 3]
          if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set where $kind $pin
          }
        }
      }
    }
    puts $stream [format "%s %s: %d clock tree pins, worst slew %.1f ps at register and SRAM clock pins (%s), %.1f ps at buffer and gate inputs (%s)" \
      $clock $scene [llength $pins] [dict get $worst sink] [dict get $where sink] [dict get $worst tree] [dict get $where tree]]
  }
}

# share of instances in each threshold voltage, taps and fill left out
proc report_vt_mix {stream name} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      continue
    }
    dict incr counts $vt
    incr total
  }
  puts $stream [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (limit 35%%)" $name $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}
