set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set out_dir     $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set views       $::env(HANDOFF_VIEWS)
file mkdir $out_dir
source $flow_dir/settings/common.tcl

set_thread_count $::env(NUM_CORES)

# CORNER
# One corner a session, because with several corners loaded a written timing
# model takes the slow delays into the fast view. The bank has a typical view
# only, so the typical corner reads the copy that the slow corner uses.
set corner_libs {
  ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib slow max}
  tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib slow nom}
  ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib fast min}
}
lassign [dict get $corner_libs $corner] cell_lib bank_view rc

read_liberty $cell_lib_dir/$cell_lib
read_liberty $results_dir/macros/${bank_master}_$bank_view.lib
read_db $results_dir/7_eco.odb

# PARASITICS
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
if {"timing" in $views} {
  write_spef $out_dir/$::env(DESIGN_NAME)_$corner.spef
}

# CONSTRAINTS
# Port delays count from the built tree's mean arrival, as in the layout.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# VIEWS
if {"timing" in $views} {
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out_dir/$::env(DESIGN_NAME)_$corner.lib
}
if {"sdc" in $views} {
  write_sdc -no_timestamp $out_dir/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
}
if {"abstract" in $views} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
