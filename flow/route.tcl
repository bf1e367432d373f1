source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/query.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding

# SRAM INPUT NETS
# Sign-off's antenna check credits no diffusion to the wire on an SRAM input
# pin, so all met4 of such a net counts against the pin's gate alone. These
# nets keep below met4 but for the way into the pin, where the router offers a
# way to ask for that. So do the nets that a metal revision taps.
set metal_revision_nets [metal_revision_nets]
if {[info exists ::env(PNR_NET_LAYERS)] && $::env(PNR_NET_LAYERS) ne ""} {
  source $::env(PNR_NET_LAYERS)
}

# GLOBAL ROUTE
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_report_file $reports_dir/5_congestion.rpt
puts "route: global route [expr {[clock seconds] - $start}] s"

# REPAIR
# The repairs run inside an incremental session, so the routes follow the
# cells that they add and move.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin $route_setup_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
puts "route: detailed route [expr {[clock seconds] - $start}] s"

# ROUTED REPAIR
# Extraction reads long nets well above the global routes' estimate, so the
# routed design is repaired on its own parasitics where the router provides a
# step for that. Sign-off's extraction read up to 9% more slew on a long net
# than the flow's, so this repair works to a tighter slew limit.
set_max_transition $routed_max_slew [current_design]
if {[info exists ::env(PNR_ROUTED_REPAIR)] && $::env(PNR_ROUTED_REPAIR) ne ""} {
  set start [clock seconds]
  source $::env(PNR_ROUTED_REPAIR)
  puts "route: repair on extracted parasitics [expr {[clock seconds] - $start}] s"
}
check_antennas -report_file $reports_dir/5_antennas.rpt

connect_supplies
save_stage 5_route def
