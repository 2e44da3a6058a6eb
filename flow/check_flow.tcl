source [file join [file dirname [info script]] load.tcl]

set failures {}
proc fail {message} {
  global failures
  puts "check_flow: $message"
  lappend failures $message
}

read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# a pattern in the constraints that matches nothing stops the check
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command ${command}_unchecked
  proc $command {args} [format {
    set found [%1$s_unchecked {*}$args]
    if {[llength $found] == 0} {
      error "constraint matches nothing: %1$s $args"
    }
    return $found
  } $command]
}
foreach sdc $::env(CHECK_SDC) {
  if {[catch {read_sdc $::env(PROJECT)/$sdc} message]} {
    fail "$sdc: $message"
  }
}

# OpenSTA passes no edge through a clock gate whose test enable is held, so in shift mode the
# constraints are only read here and sign-off times the gated registers
if {$::env(CHECK_MODE) eq "shift"} {
  if {[llength $failures]} {
    exit 1
  }
  puts "check_flow: shift constraints clean"
  exit 0
}

# unconstrained endpoints, unclocked registers, inputs and outputs without delay
set report $stages/reports/check_setup.txt
check_setup -verbose > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  puts $text
  fail "check_setup is not clean"
}

# macros: fixed, inside the core, on the manufacturing grid, apart, pins on their tracks
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $origin) % $step} {
      fail "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# supply pins: every one on its net, and the grid joined up
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: constraints, macros and supplies clean"
