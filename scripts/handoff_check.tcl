set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set session $::env(HANDOFF_SESSION)
set facts [open $::env(HANDOFF_FACTS) w]

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc port_facts {} {
  set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                  slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [sta::pin_direction $pin]
    if {$direction in {input output}} {
      fact port [get_full_name $pin] $direction {*}[lmap property $properties {get_property $pin $property}]
    }
  }
  $pins finish
}

# the model as the integrating level times it: instantiated in a top level of the same ports,
# clocks propagated through its clock tree arcs, the constraints' output load
if {$session eq "model"} {
  set model $views/doris_ido_[string tolower $corner].lib
  read_liberty $model
  fact model [get_name [lindex [get_lib_cells */doris_ido] 0]]
  read_verilog $::env(HANDOFF_MODEL_TOP)
  link_design doris_ido_model_top
  read_sdc $::env(HANDOFF_MODEL_SDC)

  # the arrivals are found by a search that a report starts
  report_worst_slack -max
  port_facts
  fact end
  close $facts
  exit
}

# kit libraries of the corner and the macros' typical views
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $kit/asap7sc7p5t_$name
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $views/doris_ido.v
link_design doris_ido
read_spef $views/doris_ido.spef

# loaded nets without parasitics; drivers whose net has no load are left out
set unannotated 0
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[llength [set pin [get_pins -quiet $name]]]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    fact unannotated $name
  }
}
fact annotation $unannotated

# the port facts are taken as the model was written, without a driving cell at the inputs
if {$session eq "ports"} {
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
}
read_sdc $views/doris_ido_$mode.sdc

# the parasitics again, since the output loads of the constraints reach a net's reduced model
# only when it is made
read_spef $views/doris_ido.spef

# the model writer times the block at nominal delays and without clock uncertainty, which the
# integrating level adds for the block as for its own cells
if {$session eq "ports"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}

foreach side {max min} kind {setup hold} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  fact wns $kind [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
}

# the clock arrival at every reference pin of the constraints, early and late
set stream [open $views/doris_ido_$mode.sdc]
set text [read $stream]
close $stream
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  set reference [get_pins $pin]
  fact reference $clock $pin [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]
}

if {$session eq "ports"} {
  port_facts
}
fact end
close $facts
