source [file join [file dirname [info script]] setup.tcl]

set stage $::env(REPORT_STAGE)
read_db $results_dir/$stage.odb

# PARASITICS
# The constraints follow the parasitics, because the port delays count from
# the mean clock arrival over the routed wires.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/parasitics/$stage/$corner.spef
}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# REPORTS
report_design_area
foreach corner [dict keys $corners] {
  foreach {check delay} {setup max hold min} {
    set report $reports_dir/${stage}_${check}_$corner.rpt
    report_checks -path_delay $delay -corner $corner -group_path_count 10 \
      -fields {slew capacitance fanout} > $report
    puts "report: $stage $check slack at $corner [worst_slack_in $report] ns"
  }
}
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
