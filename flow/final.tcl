source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_masters
connect_supplies
check_placement

save_stage 6_final def verilog

# REPORTS
# Extraction drops the router's patches, so it follows the save.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/6_final_hold.rpt
report_clock_skew
