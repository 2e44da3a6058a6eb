source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# worst setup paths of the extracted filled database, and the same paths on the global-route
# estimate, for scripts/correlate.py
set mode $::env(CORRELATE_MODE)
set extracted_report $stages/reports/correlation_extracted.txt

proc dump_path {stream tag path_end} {
  puts $stream [format "PATH %s %.2f %s %s" $tag [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set net ""
    if {![sta::Pin_is_top_level_port $pin] && [get_nets -quiet -of_objects $pin] ne ""} {
      set net [get_full_name [get_nets -of_objects $pin]]
    }
    puts $stream [format "POINT %s %s %.2f %s" [get_full_name $pin] [get_property $pin direction] \
      [get_property $point arrival] $net]
  }
}

proc dump_nets {stream nets} {
  foreach net [lsort -unique $nets] {
    puts $stream "NET $net"
    sta::redirect_string_begin
    report_net -digits 3 $net
    puts $stream [sta::redirect_string_end]
  }
}

if {$mode eq "extracted"} {
  read_libraries
  read_db $stages/filled.odb
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/filled.spef
  }
  read_backend_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $stages/filled.spef
  }
  set paths [find_timing_paths -path_delay max -scenes ss -path_group core_clk -group_path_count 60 \
    -endpoint_path_count 1 -sort_by_slack]
} else {
  load_backend_stage global_route
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing

  set stream [open $extracted_report]
  set paths {}
  set pins {}
  foreach line [split [read $stream] "\n"] {
    switch [lindex $line 0] {
      PATH {
        if {[llength $pins]} {
          lappend paths $pins
        }
        set pins {}
      }
      POINT {
        lappend pins [lindex $line 1]
      }
    }
  }
  lappend paths $pins
  close $stream
  proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {$found eq ""} {
      set found [get_ports $name]
    }
    return $found
  }
  set pin_lists $paths
}

# a path object lasts only until the next search, so each path is written as it is found
set stream [open $stages/reports/correlation_$mode.txt w]
set nets {}
set index 0
proc write_path {stream index path_end} {
  upvar nets nets
  dump_path $stream $index $path_end
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![sta::Pin_is_top_level_port $pin] && [get_nets -quiet -of_objects $pin] ne ""} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
if {$mode eq "extracted"} {
  foreach path_end $paths {
    write_path $stream [incr index] $path_end
  }
} else {
  foreach pins $pin_lists {
    set through {}
    foreach pin [lrange $pins 1 end-1] {
      lappend through -through [pin_or_port $pin]
    }
    write_path $stream [incr index] [lindex [find_timing_paths -path_delay max -scenes ss \
      -from [pin_or_port [lindex $pins 0]] {*}$through -to [pin_or_port [lindex $pins end]]] 0]
  }
}
dump_nets $stream $nets
close $stream
