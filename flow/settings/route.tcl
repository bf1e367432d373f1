# GLOBAL ROUTE
# Less capacity on the lower layers, where pins and rails crowd the tracks.
set layer_adjustments {
  met1 0.45
  met2 0.35
  met3 0.15
  met4 0.15
}

# ANTENNAS
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
set sram_net_layers met1-met3   ;# nets into SRAM inputs, whose pins are on met4

# METAL-REVISION NETS
# Kept below met4 like the SRAM nets, from a trial of the lane mask (design
# plan, Spare cells).
set metal_revision_registers {
  u_registers.held_* u_registers.data_held u_registers.address_held u_registers.running
  u_registers.s_axi_rvalid u_registers.s_axi_rdata* u_lane_*.stub_valid
}
set metal_revision_loads {u_registers.enable u_registers.half_match u_registers.ring_offset*}
set metal_revision_ports s_axi_*

# REPAIR
# Extraction after routing read long nets up to 1.8 times the slew that the
# global routes gave, so slew and load are repaired here with room to spare.
set route_slew_margin  30     ;# percent
set route_cap_margin   30     ;# percent
set routed_limit_margin 15    ;# percent, on the routed design's own extraction
set routed_max_slew   1.30    ;# ns, where the constraints allow 1.5
set route_setup_margin 0.1
set route_hold_margin  0.05

# DETAILED ROUTE
set route_bottom_layer met1
set route_top_layer    met4

# ECO
set eco_slew_margin 10        ;# percent of each slew limit kept in hand
