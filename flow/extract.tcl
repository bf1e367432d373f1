set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set stage       $::env(EXTRACT_STAGE)
source $flow_dir/settings/common.tcl
source $flow_dir/settings/extract.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $results_dir/$stage.def

# CUT RESISTANCE
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
# This step runs in OpenROAD, whose extraction sign-off uses. The router's own
# extraction reads about 0.27 fF more at every pin, which put the setup slack
# of BP4 up to 0.3 ns below sign-off's.
file mkdir $results_dir/parasitics/$stage
define_process_corner -ext_model_index 0 X
dict for {corner rules} $corner_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $results_dir/parasitics/$stage/$corner.spef
}
