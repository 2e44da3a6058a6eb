source [file join [file dirname [info script]] load.tcl]

# one corner a session: with several loaded, a timing model takes the slow clock-to-output at
# the fast corner too
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_OUT)
set process [string toupper $corner]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}

# the macros have a typical view only, which stands at every corner
foreach lib $macro_views([dict get {ss MACRO_LIBS_WC tt MACRO_LIBS_WC ff MACRO_LIBS_BC} $corner]) {
  read_liberty $lib
}
read_db $stages/final.odb
read_spef $stages/final.spef

# the views take no driving cell at the inputs, which would add the port driver's delay to
# every arc of the model and show the integrating level a better hold than it has
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $handoff/doris_ido_func.sdc

write_timing_model -library_name doris_ido_$corner -cell_name doris_ido $handoff/doris_ido_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff/doris_ido.lef
  write_verilog $handoff/doris_ido.v
}
