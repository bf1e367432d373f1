source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl

load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding

# CLOCK TREE
# One gated leaf of the selector spread its sinks over 580 um and reached
# 263 ps at tt, so the tree aims at a clock-pin slew limit of its own.
set_max_transition -clock_path $cts_max_clock_slew [all_clocks]
# A hook may add the layout tool's own options to the tree command.
set cts_tool_args {}
if {[info exists ::env(PNR_CLOCK_TREE)] && $::env(PNR_CLOCK_TREE) ne ""} {
  source $::env(PNR_CLOCK_TREE)
}
set start [clock seconds]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_args
set_propagated_clock [all_clocks]
puts "clock: tree [expr {[clock seconds] - $start}] s"

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TREE BALANCE
# axi_clk is timed as synchronous to clk, so the tree that reaches its
# registers first gets delay cells at its root until both arrive together.
# The mean arrival comes from the procedure the constraints use for port budgets.
estimate_parasitics -placement
set means {}
foreach clock {clk axi_clk} {
  dict set means $clock [mean_clock_arrival $clock $balance_corner]
}
set early [expr {[dict get $means clk] < [dict get $means axi_clk] ? "clk" : "axi_clk"}]
set late [expr {$early eq "clk" ? "axi_clk" : "clk"}]
set root [get_name [get_nets -of_objects [get_ports $early]]]
for {set count 0} {$count < $balance_max_cells} {incr count} {
  set gap [expr {[mean_clock_arrival $late $balance_corner] - [mean_clock_arrival $early $balance_corner]}]
  if {$gap < $balance_tolerance} {
    break
  }
  set cell [expr {$gap > $balance_coarse_step ? $balance_coarse : $balance_fine}]
  insert_buffer -buffer_cell $cell -net $root -buffer_name ${early}_balance -net_name ${early}_balance
  estimate_parasitics -placement
}
puts [format "clock: %d cells at the root of %s, %s %.3f ns and %s %.3f ns at the registers" $count $early \
  $late [mean_clock_arrival $late $balance_corner] $early [mean_clock_arrival $early $balance_corner]]
detailed_placement

# REPAIR
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin $cts_setup_margin

# With test_mode high the resets bypass their synchronizers and reach data
# pins within their 10 ns bound, which sign-off times in shift and capture.
# The flow's constraints hold test_mode low, so these paths are repaired with
# it held high as well.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin $cts_setup_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $cts_hold_margin
puts "clock: timing repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count $report_paths \
  -fields {slew capacitance fanout} > $reports_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $report_paths \
  -fields {slew capacitance fanout} > $reports_dir/4_cts_hold.rpt

connect_supplies
save_stage 4_cts def
