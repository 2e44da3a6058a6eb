source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# the parasitics are read again after the constraints, because the port budgets are set from
# the mean clock arrival and a load set before that is timed wrongly until the SPEF is read
read_libraries
read_db $stages/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $stages/final.spef
}
read_backend_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $stages/final.spef
}

set block [ord::get_db_block]
set lines {}
set failures {}

# instances by kind, and standard cells by threshold voltage
set area {cells 0.0 taps 0.0 decaps 0.0 macros 0.0 fillers 0.0}
set count {cells 0 taps 0 decaps 0 macros 0 fillers 0}
set vt_counts {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    set kind fillers
  } elseif {[string match DECAP* $name]} {
    set kind decaps
  } else {
    set kind cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      set vt other
    }
    dict incr vt_counts $vt
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] +
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {[dict get $area cells] + [dict get $area decaps] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {$used / $core_area}]
lappend lines [format "core %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] \
  [ord::dbu_to_microns [$core dy]] $core_area]
foreach kind {cells decaps taps macros fillers} label {"standard cells" decaps taps macros "fillers (not counted)"} {
  lappend lines [format "  %-22s %7d  %9.1f um2  %5.1f%%" $label [dict get $count $kind] [dict get $area $kind] \
    [expr {100 * [dict get $area $kind] / $core_area}]]
}
set verdict [expr {$utilization <= $max_placed_utilization ? "pass" : "FAIL"}]
lappend lines [format "utilization: %s, %.1f%% of the core (%.0f%% at synthesis, ceiling %.0f%%)" $verdict \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $max_placed_utilization}]]
if {$verdict ne "pass"} {
  lappend failures utilization
}

# slvt share: taps, fillers and decaps carry no logic and are left out
set max_slvt_share 0.35
set cells [dict get $count cells]
set slvt_share [expr {$cells ? double([dict get $vt_counts SL]) / $cells : 1.0}]
lappend lines ""
lappend lines [format "standard cells by threshold voltage: LVT %d, RVT %d, SLVT %d, unknown %d" \
  [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] [dict get $vt_counts other]]
set verdict [expr {$cells && $slvt_share <= $max_slvt_share && ![dict get $vt_counts other] ? "pass" : "FAIL"}]
lappend lines [format "slvt share: %s, %.1f%% of %d standard cells (limit %.0f%%)" $verdict \
  [expr {100 * $slvt_share}] $cells [expr {100 * $max_slvt_share}]]
if {$verdict ne "pass"} {
  lappend failures "slvt share"
}

# insertion delay at the port registers, against the mean of every core_clk register
lassign [::clock_arrival::measure core_clk] clock latencies means
set register_pins {}
dict for {pin corners} $latencies {
  dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
lappend lines ""
if {[lsort [dict keys $means]] ne {ff ss}} {
  lappend lines "clock: FAIL, core_clk arrivals found at corners {[dict keys $means]}, not at ss and ff"
  lappend failures clock
  set means {}
}

foreach corner [dict keys $means] {
  set values {}
  dict for {pin corners} $latencies {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lines [format "core_clk %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
    $corner [llength $values] [expr {[dict get $means $corner] * 1e12}] $low $high [expr {$high - $low}]]
}

file mkdir $stages/reports
set table [open $stages/reports/final_port_registers.txt w]
puts $table [format "%-9s %7s %7s %7s %7s  %s" interface ss offset ff offset register]
foreach {interface pattern} {rx rx_* axi axi_*} {
  if {![dict size $means]} {
    break
  }
  set registers {}
  set other 0
  foreach register [port_registers $pattern] {
    if {[dict exists $register_pins $register]} {
      lappend registers $register
    } else {
      incr other
    }
  }
  if {![llength $registers]} {
    lappend lines "$interface: FAIL, no core_clk register found at the $pattern ports"
    lappend failures clock
    continue
  }

  foreach corner {ss ff} {
    set mean [expr {[dict get $means $corner] * 1e12}]
    set values {}
    foreach register $registers {
      lappend values [expr {[dict get $latencies [dict get $register_pins $register] $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%s %s: %d port registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps, offset from the core_clk mean %+.1f to %+.1f ps" \
      $interface $corner [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high \
      [expr {$high - $low}] [expr {$low - $mean}] [expr {$high - $mean}]]
  }
  if {$other} {
    lappend lines "$interface: $other clock gates or macros at the $pattern ports left out"
  }

  foreach register $registers {
    set row [format "%-9s" $interface]
    foreach corner {ss ff} {
      set time [expr {[dict get $latencies [dict get $register_pins $register] $corner] * 1e12}]
      append row [format " %7.1f %+7.1f" $time [expr {$time - [dict get $means $corner] * 1e12}]]
    }
    puts $table "$row  $register"
  }
}
close $table

# the offsets are signoff's to judge (clocks), so they are only reported here
set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
lappend lines [format "port register offsets are judged by signoff (clocks): within %.1f ps (5%% of the period) or 30 ps of the mean" \
  [expr {0.05 * $period}]]

lappend lines ""
if {[llength $failures]} {
  lappend lines "final checks: FAIL ([join [lsort -unique $failures] {, }])"
} else {
  lappend lines "final checks: pass"
}
set stream [open $stages/reports/final_checks.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
