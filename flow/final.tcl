source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_masters
connect_supplies
check_placement

save_stage 6_final def verilog

# PARASITICS
# Extraction drops the router's patches, so it follows the save.
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $results_dir/6_final.spef

# REPORTS
report_design_area
foreach corner [dict keys $corners] {
  foreach {check delay} {setup max hold min} {
    set report $reports_dir/6_final_${check}_$corner.rpt
    report_checks -path_delay $delay -corner $corner -group_path_count 10 \
      -fields {slew capacitance fanout} > $report
    puts "final: $check slack at $corner [worst_slack_in $report] ns"
  }
}
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
