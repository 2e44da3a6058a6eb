source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stages $::env(FLOW_OUT)

# macro views as scripts/memory_list.py found them in the kit
set stream [open $stages/macros.mk]
foreach {-> name value} [regexp -all -inline -line {^(MACRO_\w+) := (.*)$} [read $stream]] {
  set macro_views($name) $value
}
close $stream

proc read_lefs {} {
  global platform_dir macro_views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_views(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_libraries {} {
  global platform_dir macro_views

  # setup at the slow corner, hold at both; the macros' typical views stand at each
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners ss ff
  foreach {corner process macro_libs} [list ss SS $macro_views(MACRO_LIBS_WC) ff FF $macro_views(MACRO_LIBS_BC)] {
    foreach vt {LVT RVT SLVT} {
      foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                        OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global platform_dir

  read_sdc $::env(PROJECT)/constraints/func.sdc
  read_sdc $::env(PROJECT)/flow/scan_free.sdc
  source $platform_dir/setRC.tcl

  # the platform's list less SDF* and ICG*, so that repair may size scan flip-flops and clock gates
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

proc load_stage {name} {
  global stages
  read_libraries
  read_db $stages/$name.odb
  read_constraints
}

proc save_stage {name} {
  global stages
  write_db $stages/$name.odb
}

# the worst setup paths of a group at ss, with their logic levels
proc worst_paths {stream group count} {
  puts $stream "\nworst setup paths of $group at ss: slack (ps), logic levels, start -> end"
  foreach path_end [find_timing_paths -path_delay max -scenes ss -path_group $group \
                      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
        incr levels
      }
    }
    puts $stream [format "%8.1f %3d  %s -> %s" [get_property $path_end slack] $levels \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# slow-corner setup, hold at both corners, and the area
proc report_stage {name} {
  global stages
  set report $stages/reports/$name.txt
  file mkdir [file dirname $report]

  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set summary [format "%s: setup ss WNS %.1f ps TNS %.1f ps, hold ss %.1f ps, hold ff %.1f ps" $name \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
    [expr {[sta::worst_slack_scene $ss min] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]
  puts $summary

  set cells 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set area [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" $name \
    $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]
  puts $area

  set stream [open $report w]
  puts $stream $summary
  puts $stream $area
  foreach group {core_clk apb_clk} {
    worst_paths $stream $group 10
  }
  puts $stream ""
  close $stream
  report_checks -path_delay max -corner ss -path_group core_clk -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 >> $report
  report_checks -path_delay min -corner ss -digits 1 >> $report
  report_checks -path_delay min -corner ff -digits 1 >> $report
}
