source [file join [file dirname [info script]] load.tcl]

read_lefs
read_libraries
read_verilog $stages/synth.v
link_design doris_ido
read_constraints

# one tie cell for each constant input, as the synthesis shares one among all
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

# outline, derived from the synthesized area until it is fixed
source $::env(OUTLINE)
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
# place_macro puts the pins on track, which can lift a macro a fraction of a pitch past the core's top
proc place_on_track {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set over [expr {[[$inst getBBox] yMax] - [[[ord::get_db_block] getCoreArea] yMax]}]
  if {$over > 0} {
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] -orientation $orientation
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# payload row: four 128-bit slices, each bank 0 (MY) and bank 1 (R0) with pins facing the channel
set payload [macros_of fakeram_256x128]
if {[llength $payload] != 8} {
  error "expected 8 fakeram_256x128 in the payload buffer, found [llength $payload]"
}
lassign [macro_size [lindex $payload 0]] ram_width ram_height
set slice_width [expr {2 * $ram_width + $slice_channel}]
set row_span [expr {$core_width - $west_strip - $east_strip}]
set slice_gap [expr {($row_span - 4 * $slice_width) / 3}]
if {$slice_gap < 0} {
  error "the core is [format %.1f $core_width] um wide; the payload row and its strips need [expr {$row_span - 3 * $slice_gap}]"
}
set row_y [expr {$core_y1 - $ram_height}]
foreach inst $payload {
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {slice[^0-9]*([0-9]+)} $name -> slice]} {
    error "$name: no bank and slice index in the name"
  }
  set slice_x [expr {$core_x0 + $west_strip + $slice * ($slice_width + $slice_gap)}]
  if {$bank == 0} {
    place_on_track $inst $slice_x $row_y MY
  } else {
    place_on_track $inst [expr {$slice_x + $ram_width + $slice_channel}] $row_y R0
  }
}

# south-west: tag ways and the allocation state, pins facing east
set alloc_state {}
set retire_state {}
foreach inst [macros_of fakeregfile_64x64] {
  if {[regexp -nocase {alloc} [$inst getName]]} {
    lappend alloc_state $inst
  } elseif {[regexp -nocase {retire} [$inst getName]]} {
    lappend retire_state $inst
  }
}
if {[llength $alloc_state] != 1 || [llength $retire_state] != 1} {
  error "expected one allocation and one retirement fakeregfile_64x64"
}
set x [expr {$core_x0 + $south_inset}]
foreach inst [concat [macros_of fakeregfile_32x46] $alloc_state] {
  place_on_track $inst $x $core_y0 MY
  set x [expr {$x + [lindex [macro_size $inst] 0] + $south_gap}]
}

# south-east: header RAMs and the retirement state, pins facing west
set x [expr {$core_x1 - $south_inset}]
foreach inst [lreverse [concat [macros_of fakeregfile_128x64] $retire_state]] {
  set x [expr {$x - [lindex [macro_size $inst] 0]}]
  place_on_track $inst $x $core_y0 R0
  set x [expr {$x - $south_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# rows are cut around the macros, then well taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pins.tcl]

report_stage floorplan
save_stage floorplan
