source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage placed
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the platform estimates clock wires at 51 ohm/um; the trunks run on M5, which has 19
set_wire_rc -clock -layer M5

# SRAM clock pins leave the net while the tree is built, because the builder would give the
# macros a tree of their own, skewed against the registers that they talk to
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $clock_port} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off $clock_port"

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr root_only
set_propagated_clock [all_clocks]

# the port's driver is a BUFx2 in the constraints, too weak for the 80 um to the root buffer
# (140 ps of slew there at SS), so a tree buffer beside the pin takes the port's loads
set port_loads {}
foreach iterm [[$block findNet $clock_port] getITerms] {
  lappend port_loads [get_pins [$iterm getName]]
}
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 1.0}]
insert_buffer -buffer_cell $clock_buffer -net [get_nets $clock_port] -load_pins $port_loads \
  -location [list $pin_x $pin_y] -buffer_name clkbuf_port -net_name clknet_port

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
proc distance {a b} {
  lassign [$a getAvgXY] -> ax ay
  lassign [$b getAvgXY] -> bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# the clock gate, or the root net, above a clock net
proc clock_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# leaf nets of the tree, those whose buffer drives register clock pins, by clock domain
proc register_leaves {} {
  global registers
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $registers [$iterm getInst]]} {
        dict lappend leaves [clock_domain $net] $net
        break
      }
    }
  }
  return $leaves
}

# the builder can leave a register 100 um from its leaf, where the slew limit breaks: such a
# register moves to the nearest leaf of its own clock gate, or else shares a new leaf buffer
# with the far registers of its leaf in the same square of the cluster diameter, fed from the
# level above its leaf. One buffer for all far registers of a leaf left 100 um wires and 120 ps
# of slew at the registers.
set moved 0
set far {}
dict for {domain nets} [register_leaves] {
  foreach net $nets {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $registers [$iterm getInst]]
          || [distance $driver $iterm] <= $clock_leaf_reach} {
        continue
      }
      set best $net
      set best_distance [distance $driver $iterm]
      foreach other $nets {
        set length [distance [$other getFirstOutput] $iterm]
        if {$length < $best_distance} {
          set best $other
          set best_distance $length
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
      if {$best_distance > $clock_leaf_reach} {
        lassign [$iterm getAvgXY] -> x y
        set square [list [expr {int([ord::dbu_to_microns $x] / $clock_cluster_diameter)}] \
          [expr {int([ord::dbu_to_microns $y] / $clock_cluster_diameter)}]]
        dict lappend far [list $best $square] $iterm
      }
    }
  }
}
set index 0
dict for {group iterms} $far {
  set net [lindex $group 0]
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  set load_pins {}
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $parent
    lappend load_pins [get_pins [$iterm getName]]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$parent getName]] -load_pins $load_pins \
    -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
    -buffer_name clkbuf_far_$index -net_name clknet_far_$index
  incr index
}
puts "cts: $moved registers moved to a nearer leaf, $index leaf buffers added for the rest"

# each SRAM is clocked from the register tree through buffers of its own, one beside its pins
# and one for every further 50 um to the nearest ungated leaf, fed from as many levels above
# the leaf so that the macro arrives with the registers
set leaves [dict get [register_leaves] $clock_port]
set macros {}
foreach iterm $sram_clock_pins {
  dict lappend macros [$iterm getInst] $iterm
}
dict for {inst pins} $macros {
  set pin [lindex $pins 0]
  set best ""
  set best_distance 0
  foreach net $leaves {
    set length [distance [$net getFirstOutput] $pin]
    if {$best eq "" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  set buffer_count [expr {max(1, int(ceil($best_distance / $sram_clock_reach)))}]
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  for {set level 1} {$level < $buffer_count} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  lassign [[$feed getFirstOutput] getAvgXY] -> feed_x feed_y

  # the first buffer goes just outside the macro's pin edge, past its halo
  lassign [$pin getAvgXY] -> x y
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set pin_x [expr {[ord::dbu_to_microns $edge] + $side * ($macro_halo + 1.0)}]
  set pin_y [ord::dbu_to_microns $y]
  foreach iterm $pins {
    $iterm connect $feed
  }
  set loads $pins
  set name [string map {/ _ \\ {} [ {} ] {}} [$inst getName]]
  for {set stage 0} {$stage < $buffer_count} {incr stage} {
    set share [expr {double($stage) / $buffer_count}]
    set buffer_x [expr {$pin_x + $share * ([ord::dbu_to_microns $feed_x] - $pin_x)}]
    set buffer_y [expr {$pin_y + $share * ([ord::dbu_to_microns $feed_y] - $pin_y)}]
    set load_pins {}
    foreach iterm $loads {
      lappend load_pins [get_pins [$iterm getName]]
    }
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$feed getName]] -load_pins $load_pins \
      -location [list $buffer_x $buffer_y] -buffer_name clkbuf_sram_${stage}_$name -net_name clknet_sram_${stage}_$name
    set loads [list [[[[[lindex $loads 0] getNet] getFirstOutput] getInst] findITerm A]]
  }
  puts [format "cts: %s from %s through %d buffers, %.1f um from the leaf" [$inst getName] [$feed getName] \
    $buffer_count $best_distance]
}
detailed_placement
estimate_parasitics -placement

# the builder balances gated branches coarsely, so a gate whose registers come early gets a
# buffer on its output, a round at a time until none is early by more than a buffer's delay
for {set round 1} {$round <= 3} {incr round} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && [dict exists $corners ss]} {
      dict lappend times [clock_domain [[$inst findITerm CLK] getNet]] [dict get $corners ss]
    }
  }
  set all [concat {*}[dict values $times]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set delayed 0
  dict for {domain values} $times {
    set offset [expr {([tcl::mathop::+ {*}$values] / [llength $values] - $mean) * 1e12}]
    set gate [$block findInst $domain]
    if {$offset > -$clock_gate_step || $gate eq "NULL"} {
      continue
    }
    set output [$gate findITerm GCLK]
    lassign [$output getAvgXY] -> x y
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [[$output getNet] getName]] \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
      -buffer_name clkbuf_gate_$round -net_name clknet_gate_$round
    puts [format "cts: round %d, %s %.1f ps early, one buffer added" $round $domain [expr {-$offset}]]
    incr delayed
  }
  if {!$delayed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# port budgets count from the mean arrival once the tree is built
read_backend_constraints
estimate_parasitics -placement
report_stage cts_tree

repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_repair_percent -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage cts
set stream [open $stages/reports/cts_clock.txt w]
report_clock_tree $stream core_clk $clock_port {rx_* axi_*}
report_vt_mix $stream cts
close $stream
puts [exec cat $stages/reports/cts_clock.txt]
save_stage cts
