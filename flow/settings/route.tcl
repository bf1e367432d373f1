# GLOBAL ROUTE
# Less capacity on the lower layers, where pins and rails crowd the tracks.
set layer_adjustments {
  met1 0.45
  met2 0.35
  met3 0.15
  met4 0.15
}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# REPAIR
set route_setup_margin 0.0
set route_hold_margin  0.05

# DETAILED ROUTE
set route_bottom_layer met1
set route_top_layer    met4
