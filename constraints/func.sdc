# clocks
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros come with a typical view only, so their delays take 10% instead and their
# setup checks grow by as much
set typical_only [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# functional mode: scan_mode and scan_enable are held low, so the reset synchronizers are in
# use and every scan flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# ingress and credit return, west
set rx_inputs [get_ports {rx_valid rx_sop rx_eop rx_data[*] rx_hdr[*] rx_pasid_valid rx_pasid[*]}]
set rx_outputs [get_ports {rx_ph_credit rx_pd_credit[*]}]
set_input_delay {*}$core -max 810 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 810 $rx_outputs
set_output_delay {*}$core -min 0 $rx_outputs

# axi write, east
set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_aw*[*] axi_awvalid axi_w*[*] axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$core -max 560 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 560 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# apb, south
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# both resets are asserted asynchronously and released through a reset_sync in each clock
# domain, so they are bounded to one core_clk period and have no hold check. Their delay counts
# from the pin, not from the mean clock arrival: no register in the block launches them, and the
# internal reset forces the valids and credits low in the cycle in which the pin falls, within
# the output budget
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports presetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# the APB request and acknowledge cross as toggles through two synchronizer stages, and the
# address and data that they qualify are held until the far side has seen the toggle, so every
# path between the clocks is bounded to one core_clk period and has no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# scan, south: idle in this mode, so given half the period of the chain's clock as in shift
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 625 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 625 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
