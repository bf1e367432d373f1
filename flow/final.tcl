source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_masters
connect_supplies
check_placement

save_stage 6_final def verilog
