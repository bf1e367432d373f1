set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
source $flow_dir/settings/common.tcl
if {[info exists with_typical_corner] && $with_typical_corner} {
  set corners [dict merge $corners $typical_corner]
}

set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef

define_corners {*}[dict keys $corners]
dict for {corner lib} $corners {
  read_liberty -corner $corner $cell_lib_dir/$lib
  read_liberty -corner $corner $results_dir/macros/${bank_master}_$corner.lib
}

# STAGE DATABASES
proc load_netlist {} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
  load_constraints
}

proc load_stage {name} {
  read_db $::results_dir/$name.odb
  load_constraints
}

proc load_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name args} {
  write_db $::results_dir/$name.odb
  if {"def" in $args} {
    write_def $::results_dir/$name.def
  }
  if {"verilog" in $args} {
    write_verilog -remove_cells [list $::tap_master] $::results_dir/$name.v
  }
}

# SUPPLIES
# Cells added by a stage get their supply pins joined before it saves.
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VPWR$|^VPB$|^vccd1$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VGND$|^VNB$|^vssd1$} -ground
  global_connect
}

# REPORTS
# Worst slack among the paths of a report_checks file.
proc worst_slack_in {report} {
  set in [open $report]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} [read $in]]
  close $in
  set worst {}
  foreach {- slack} $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
