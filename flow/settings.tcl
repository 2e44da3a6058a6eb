# outline
set core_utilization 0.52
set core_aspect_ratio 1.4
set core_margin 2.16

# payload row along the north edge
set west_strip 10.0
set east_strip 39.0
set slice_channel 10.0

# small macros along the south edge, pins facing the core's centre
set south_inset 30.0
set south_gap 6.0

# keep-out around every macro, for pin access and the macro grid
set macro_halo 2.0

# pins
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}

# power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set top_strap_pitch 21.6

# placement
set tap_distance 25
# the cells fill about 35% of the area beside the macros, and the tracker's matrices wire every
# entry to every other, so they are spread rather than packed to a higher local density
set place_density 0.45
set max_placed_utilization 0.70
set min_routing_layer M2
set max_routing_layer M7

# scan
set core_scan_chains 15
set apb_scan_chains 1
