source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl

set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding

# PARASITICS
# OpenROAD's extraction of 6_final, or a sign-off run's own where one is
# given, one file for each corner, since the repairs then aim at the figures
# that sign-off judges. The constraints are read again over the routed wires,
# because the port delays count from the mean clock arrival.
set spef_dir $results_dir/parasitics/6_final
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  set spef_dir $::env(ECO_SPEF_DIR)
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef_dir/$corner.spef
}
load_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# VIOLATIONS
# The routed database is repaired only where it breaks a limit or its setup
# slack falls below the margin, because every rerouted net may take a longer
# way than before.
set violations [expr {([sta::worst_slack -max] < $eco_setup_margin) + ([sta::worst_slack -min] < 0.0)
  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]

# With test_mode high the resets bypass their synchronizers and reach data
# pins within their 10 ns bound, which sign-off times in the shift mode. The
# flow's constraints hold test_mode low, so the stage also judges and repairs
# setup with it held high.
set_case_analysis 1 [get_ports test_mode]
report_worst_slack -max
if {[sta::worst_slack -max] < $eco_setup_margin} {
  incr violations
}
set_case_analysis 0 [get_ports test_mode]
puts "eco: $violations kinds of violation and pins over a limit"
set block [ord::get_db_block]
if {$violations > 0} {
  # SNAPSHOT
  array set before {}
  foreach inst [$block getInsts] {
    set before($inst) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $route_setup_margin
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup -setup_margin $route_setup_margin
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -hold -hold_margin $route_hold_margin

  # Only new and resized cells may move, so every other cell is locked while
  # the placement is legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists before($inst)] && [lindex $before($inst) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # CHANGED NETS
  set changed {}
  foreach inst [$block getInsts] {
    if {[info exists before($inst)]
        && $before($inst) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    lappend changed $inst
  }
  array set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        set touched($net) 1
      }
    }
  }
  foreach net [array names touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells added, resized or moved, [array size touched] nets to route again"
  global_route -end_incremental

  # ROUTE
  # The router runs only where something changed, because a run on an
  # unchanged database costs minutes and changes nothing.
  if {[array size touched] > 0} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -output_drc $reports_dir/7_eco_drc.rpt \
      -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
    check_antennas -report_file $reports_dir/7_eco_antennas.rpt
  }
}

# FILL
filler_placement $fill_masters
connect_supplies
check_placement
save_stage 7_eco def verilog
