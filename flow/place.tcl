source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/query.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

load_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding

# FIRST PLACEMENT
# Wire length only, to give the chains a location to be stitched by.
set start [clock seconds]
global_placement -density $place_density -skip_io
puts "place: first placement [expr {[clock seconds] - $start}] s"

# REGISTER-BLOCK SPARE FLOPS
# They join the axi_clk chain when the chains are stitched.
add_register_block_flops
[[ord::get_db_block] findInst spare_register_tie] setDoNotTouch 1

# The revision number's tie cells keep their places and loads, so a metal
# revision finds each bit on its own cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_registers.u_revision.* [plain_name $inst]]} {
    $inst setDoNotTouch 1
  }
}


# SCAN CHAINS
stitch_scan_chains $results_dir/scan_chains.txt
build_scan_enable_tree $scan_enable_buffer $scan_enable_fanout

# TIMING-DRIVEN PLACEMENT
# The placer's own repairs are not kept, because those made while the cells
# are still heaped up buffer wires that end up short.
set start [clock seconds]
global_placement -density $place_density -timing_driven -incremental -keep_resize_below_overflow 0
puts "place: timing-driven placement [expr {[clock seconds] - $start}] s"

# PORT BUFFERS
# Every port that switches meets one buffer first. The repairs skip ports
# under case analysis, so those get theirs by name.
buffer_ports -inputs -outputs
foreach port $case_ports {
  insert_buffer -buffer_cell $case_port_buffer -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The repairs may not rebuild the scan output gates into other logic, nor the
# reset synchronizers' bypass muxes, so that a raw reset pin reaches its reset
# tree only with test_mode high. Both are protected once the ports have their
# buffers, which a protected load would keep off its port.
set_dont_touch [get_cells scan_out_gate_*]
foreach net [[ord::get_db_block] getNets] {
  if {[string match *_reset_sync.reset_n [$net getName]]} {
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
}

# REPAIR AND LEGALIZE
# The buffers that repair adds land where the band is already full, so the
# placement is spread again around them before it is legalized.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation $tie_padding $tie_master/LO
repair_tie_fanout -separation $tie_padding $tie_master/HI
set start [clock seconds]
global_placement -density $place_density -incremental
puts "place: spreading after repair [expr {[clock seconds] - $start}] s"
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
puts "place: timing repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement

# SPARE CELLS
set free_sites [free_site_map]
add_register_block_gates free_sites
add_spare_clusters free_sites
set protected [protect_spares]
lassign [spare_count] count area
puts [format "spares: %d cells, %.0f um2, %d kept from repair" $count $area $protected]
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner $report_corner -group_path_count $report_paths \
  -fields {slew capacitance fanout} -format full > $reports_dir/3_place_setup.rpt
report_checks -path_delay max -corner $report_corner -group_path_count 1 -format full

connect_supplies
save_stage 3_place def verilog
