source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db $stages/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $stages/final.spef
}
read_backend_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $stages/final.spef
}

report_stage final
set report $stages/reports/final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set stream [open $stages/reports/final_clock.txt w]
report_clock_tree $stream core_clk $clock_port {rx_* axi_*}
report_vt_mix $stream final
close $stream
puts [exec cat $stages/reports/final_clock.txt]
