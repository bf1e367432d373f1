# Timing of every port, in the session that sign-off times the block with
# (timing/func/CORNER/sta.tcl of its run folder) without its audit, run by
# scripts/compare_arcs.py: the worst path of each port and edge, for setup
# and hold, into setup.rpt and hold.rpt. A line 'Request: CHECK DIRECTION
# PORT EDGE' stands before the answer to each request. The hand-off session
# holds the timing models against these paths, and compare_arcs.py compares
# them with sign-off's reports.
set env_names {LEFS DEF SPEF LIBS SDC ROOT OUT CORNER ROLE INPUTS OUTPUTS}
foreach name $env_names { set [string tolower $name] $::env(ARCS_$name) }
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
foreach lef $lefs { read_lef $lef }
read_def $def
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
# As sign-off: a latency on a pin is dropped, and no load goes on a supply port.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} { real_clock_latency_cmd $clock $pin {*}$args }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
}
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach file $sdc { uplevel #0 [list source $file] }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
set_cmd_units -time ns -capacitance fF -resistance kohm
sta::worst_slack_cmd max

set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 4 -group_path_count 1}
set input_ports [lsort [lmap port [get_ports -filter "direction == input" $inputs] { get_full_name $port }]]
set output_ports [lsort [lmap port [get_ports -filter "direction == output" $outputs] { get_full_name $port }]]
foreach {side check} {max setup min hold} {
  set file $out/$check.rpt.new
  close [open $file w]
  foreach {ports from direction} [list $input_ports from in $output_ports to out] {
    foreach port $ports {
      foreach edge {rise fall} {
        set f [open $file a]; puts $f "Request: $check $direction $port $edge"; close $f
        report_checks -path_delay $side -${edge}_$from [get_ports $port] {*}$fields >> $file
      }
    }
  }
  file rename -force $file $out/$check.rpt
}
puts "own run: [llength $input_ports] inputs, [llength $output_ports] outputs"
