source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# detailed route of a round of the last sizing ECO (flow/final_eco_procs.tcl, ECO_OUT names the
# round) on the database that it saved; writes the round's database, DEF and netlist
set eco_out $::env(ECO_OUT)
read_db $stages/${eco_out}_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set touched {}
set stream [open $stages/${eco_out}_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$eco_out route: net $name not in the database"
  }
  dict set touched $name $net
}
close $stream

# The detailed router routes again every net that has a guide, and with all 830,022 guides
# the first ECO rerouted the whole block. Only the changed nets and the nets of cells within
# reach of their pins keep their guides here; every other net keeps its extracted wire. A
# neighbour that carries the tree's non-default rule keeps its wire too: on run m1 the first
# round's changed scan-enable net reached 39 such clock nets, which, routed again under the
# rule, held 526 of the 819 violations after the second iteration, most against the rails on
# M1 and M2.
#
# Such a kept wire is checked under its net's rule. The tree's trunk nets and the far-register
# leaf nets that insert_buffer made from them carry the tree's non-default rule (double
# spacing), and their wires at the register clock pins break it on M1 and M2 once they are
# read back rather than routed: with the rule left on, about 1,330 of the 1,790 violations
# after the first iteration lay on them, whether their guides were kept or cleared. A net
# that is not routed again therefore drops its non-default rule here; the deck that signs off
# the layout knows no such rule.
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
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
          dict set neighbours [$net getName] $net
        }
      }
      break
    }
  }
}

# guides and rules of the nets not routed again, put back after routing: the next round's
# incremental global route needs every net's guides (with only a few thousand nets' guides,
# estimate_parasitics -global_routing stops with EST-0005), and the database keeps the tree's
# rules
set cleared 0
set rules_dropped 0
set saved_guides {}
set saved_rules {}
foreach net [$block getNets] {
  if {[dict exists $neighbours [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set rows {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend rows [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved_guides [$net getName] $rows
  $net clearGuides
  incr cleared
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set saved_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
    incr rules_dropped
  }
}
puts "$eco_out route: [dict size $neighbours] nets keep their guides, guides cleared on $cleared routed nets, $rules_dropped of them drop their non-default rule"

# a round that changed nothing keeps its wires as they are. A resized neighbour can leave a pin
# of a net that is not routed again without an access point, and the router then stops
# (DRT-1231, run m1's first round at age_q[178]/SE). Each net so named gets its guides back and
# loses its wires, and the route runs again; a dropped rule comes back after the route
set route_attempts 10
if {[dict size $touched] > 0} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $stages/reports/${eco_out}_route_drc.rpt -drc_report_iter_step 1 \
        -droute_end_iter $detail_route_iterations -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set reopened 0
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set net [[$block findITerm $pin] getNet]
      set name [$net getName]
      if {![dict exists $saved_guides $name]} {
        # a net that kept its guides is routed again anyway; its old wire goes
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr reopened
          puts "$eco_out route: $pin has no access point, so the wires of $name are removed"
        }
        continue
      }
      foreach row [dict get $saved_guides $name] {
        lassign $row layer via_layer x0 y0 x1 y1 congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect box $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
      }
      dict unset saved_guides $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr reopened
      puts "$eco_out route: $pin has no access point, so $name is routed again"
    }
    if {$attempt >= $route_attempts || $reopened == 0} {
      error $message
    }
    puts "$eco_out route: attempt $attempt stopped, $reopened nets routed again, routing again"
  }
  # the router stops at its iteration limit without an error, so violations left fail the stage
  # (run m1's first round saved a database with 256 of them)
  set drc_stream [open $stages/reports/${eco_out}_route_drc.rpt]
  set left [regexp -all {violation type:} [read $drc_stream]]
  close $drc_stream
  if {$left > 0} {
    error "$eco_out route: $left violations left after the route"
  }
} else {
  puts "$eco_out route: no net changed, nothing routed"
}
check_antennas -report_file $stages/reports/${eco_out}_antennas.txt

set restored 0
dict for {name rows} $saved_guides {
  set net [$block findNet $name]
  foreach row $rows {
    lassign $row layer via_layer x0 y0 x1 y1 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect box $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
}
dict for {name rule} $saved_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "$eco_out route: $restored guides and [dict size $saved_rules] non-default rules put back"

filler_placement $fill_cells
check_placement -verbose
global_connect

# written before any extraction, which would drop the router's patches
save_stage $eco_out
write_def $stages/$eco_out.def
write_verilog $stages/$eco_out.v
