# the flow times the shift paths in the same session as the function, so that hold repair
# reaches them, and leaves the scan controls free with the half period that they have while
# shifting. Only the sign-off modes hold them
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_enable]
set scan_controls [get_ports {scan_mode scan_enable}]
set_input_delay -clock core_clk 0 $scan_controls
set_max_delay 5000 -from $scan_controls
