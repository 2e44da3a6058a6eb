proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
set corner 4.0

# west: payload beside the payload row, header, control and credits below it
set_io_pin_constraint -region left:[span $row_y [expr {$die_y1 - $corner}]] \
  -pin_names [ports {rx_data[*]}]
set_io_pin_constraint -region left:[span $corner [expr {$row_y - $macro_halo}]] \
  -pin_names [ports {rx_hdr[*] rx_pasid_valid rx_pasid[*] rx_valid rx_sop rx_eop rx_ph_credit rx_pd_credit[*]}]

# east: write data beside the row, address and response below it
set_io_pin_constraint -region right:[span $row_y [expr {$die_y1 - $corner}]] \
  -pin_names [ports {axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_wready}]
set_io_pin_constraint -region right:[span $corner [expr {$row_y - $macro_halo}]] \
  -pin_names [ports {axi_aw* axi_b*}]

# south: the core clock at the centre, APB west of it, and one scan pair below each core
# chain's stripe, moved clear of the small macros that stand on this edge
set centre [expr {$die_x1 / 2}]
set south_spans [dict create west {} east {}]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [[[ord::get_db_block] getCoreArea] yMin]} {
    set low [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 2}]
    set high [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 2}]
    set side [expr {$low < $centre ? "west" : "east"}]
    dict lappend south_spans $side $low $high
  }
}
proc clear_of {x spans} {
  dict for {side edges} $spans {
    if {[llength $edges]} {
      set low [tcl::mathfunc::min {*}$edges]
      set high [tcl::mathfunc::max {*}$edges]
      if {$x > $low && $x < $high} {
        set x [expr {$x - $low < $high - $x ? $low : $high}]
      }
    }
  }
  return $x
}

set_io_pin_constraint -region bottom:[span [expr {$centre - 3}] [expr {$centre + 3}]] \
  -pin_names [ports {clk rst_n scan_mode scan_enable}]
set apb_x1 [expr {$centre - 8}]
set apb_x0 [expr {$apb_x1 - 36}]
set_io_pin_constraint -region bottom:[span $apb_x0 $apb_x1] \
  -pin_names [ports {pclk presetn apb_* scan_in[15] scan_out[15]}]
set stripe [expr {$core_width / $core_scan_chains}]
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set x [clear_of [expr {$core_x0 + ($chain + 0.5) * $stripe}] $south_spans]
  set_io_pin_constraint -region bottom:[span [expr {$x - 2}] [expr {$x + 2}]] \
    -pin_names [ports [list scan_in\[$chain\] scan_out\[$chain\]]]
}

place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers -corner_avoidance $corner -min_distance 2 -min_distance_in_tracks
