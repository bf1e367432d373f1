set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# LIBRARIES
# The cell library is read first because it sets the units.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# Scan flip-flops are swapped in after the floorplan, so synthesis leaves them
# alone, and enable flip-flops are barred because their scan twins are twice
# as slow as a scan flip-flop with its own mux. Delay cells are kept for hold
# repair.
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
}

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synthesis aims at a share of the period, because routed long nets and the
# sign-off derates took some 0.5 ns more than the layout estimate gave.
set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]

# Every constant output gets a tie cell of its own, so that scan insertion can
# take scan_out from the tie cells bit by bit.
set_tie_cells -per_port

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]

# The only tie cells before synthesis are those of the revision number. They
# stay as they are, so a metal revision can change a bit by moving its
# connection to the cell's other output.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb_*"]

# The reset synchronizers keep the form of their logic, so that each bypass
# stays a plain choice. Built as a gate with a consensus term, the raw reset
# pin still reached the reset tree with test_mode held low.
set_dont_touch [get_cells {u_core_reset_sync u_axi_reset_sync}]

# SYNTHESIS
# A metal revision's synthesis builds the operators as its base's did, from
# the base's record of choices, so that its netlist can be proved equal to
# the base's gates that the revision keeps.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $out/stages {*}$like

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types -violators > $out/design_rules.rpt
write_register_record -flat $out/registers.tsv
report_choices > $out/choices.txt

# CELLS PER UNIT
# The units are the instances in the top module of the elaborated design.
set file [open $::env(SYNTH_HIERARCHY)]
set text [read $file]
close $file
set body [string range $text [string first "\nmodule $top\(" $text] end]
set unit_module {}
foreach {line module instance} [regexp -all -inline -line {^  (\w+) \\?(\S+)\s*\($} $body] {
  dict set unit_module $instance [regsub {__[0-9a-f]+$} $module {}]
}
set units [lsort -dictionary [dict keys $unit_module]]
proc unit_of {name} {
  foreach unit $::units {
    if {[string equal -length [string length $unit.] $unit. $name]} {
      return $unit
    }
  }
  return "(top)"
}

# The netlist is flat. Registers, macros and instantiated cells keep the path
# of their unit in their names. Other logic goes to the first unit, in name
# order, whose register or macro data pins it feeds, and what feeds only the
# output ports stays with the top.
foreach unit [concat [list "(top)"] $units] {
  set cell_count($unit) 0
  set cell_area($unit) 0.0
  set macro_count($unit) 0
  set endpoints($unit) {}
}

set owner {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [unit_of $name]
  if {$unit ne "(top)"} {
    dict set owner $name $unit
  }
}
foreach pin [all_registers -data_pins] {
  lappend endpoints([unit_of [get_full_name $pin]]) $pin
}
foreach unit [concat $units [list "(top)"]] {
  if {![llength $endpoints($unit)]} continue
  foreach cell [get_fanin -to $endpoints($unit) -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $owner $name]} {
      dict set owner $name $unit
    }
  }
}

foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "(top)"}]
  if {[get_property $cell is_macro]} {
    incr macro_count($unit)
  } else {
    incr cell_count($unit)
    set cell_area($unit) [expr {$cell_area($unit) + [get_property $cell area]}]
  }
}

set report [open $out/units.rpt w]
puts $report [format "%-36s %-22s %8s %12s %7s" unit module cells area_um2 macros]
foreach unit [concat [list "(top)"] $units] {
  set module [expr {$unit eq "(top)" ? $top : [dict get $unit_module $unit]}]
  puts $report [format "%-36s %-22s %8d %12.1f %7d" $unit $module $cell_count($unit) $cell_area($unit) $macro_count($unit)]
  if {![info exists module_units($module)]} {
    set module_units($module) 0
    set module_cells($module) 0
    set module_area($module) 0.0
    set module_macros($module) 0
  }
  incr module_units($module)
  incr module_cells($module) $cell_count($unit)
  set module_area($module) [expr {$module_area($module) + $cell_area($unit)}]
  incr module_macros($module) $macro_count($unit)
}

puts $report ""
puts $report [format "%-36s %9s %8s %12s %7s" module instances cells area_um2 macros]
set total_cells 0
set total_area 0.0
set total_macros 0
foreach module [lsort [array names module_units]] {
  puts $report [format "%-36s %9d %8d %12.1f %7d" $module $module_units($module) $module_cells($module) $module_area($module) $module_macros($module)]
  incr total_cells $module_cells($module)
  set total_area [expr {$total_area + $module_area($module)}]
  incr total_macros $module_macros($module)
}
puts $report [format "%-36s %9s %8d %12.1f %7d" total "" $total_cells $total_area $total_macros]
close $report

# NETLIST
write_netlist -flat -paths $out/$top.v
