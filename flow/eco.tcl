set with_typical_corner 1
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

# CLOCK PIN SLEW
# Slew of a pin at the typical corner, the larger of its edges, in ns.
proc typical_slew {pin} {
  sta::redirect_string_begin
  set failed [catch { report_slews -corner typical -digits 6 $pin } message]
  set text [sta::redirect_string_end]
  if {$failed} { error "eco: no slew of [get_full_name $pin]: $message" }
  set slews [regexp -all -inline {\s[\^v]\s+-?[0-9.]+:(-?[0-9.]+)} $text]
  if {[llength $slews] != 4} { error "eco: unreadable slew of [get_full_name $pin]: $text" }
  return [expr {max([lindex $slews 1], [lindex $slews 3])}]
}

# Clock pins of registers, banks and clock gates above the limit at the
# typical corner, worst first, as {slew name}.
proc clock_pins_over {limit} {
  set pins {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK]] {
    if {[get_property $pin is_clock]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $pins] == 0} { error "eco: no clock pins found" }
  set over {}
  dict for {name pin} $pins {
    set slew [typical_slew $pin]
    if {$slew > $limit} {
      lappend over [list $slew $name]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# The next larger size for the tree's buffer that drives a pin. Where that
# buffer's own input is above the limit, the buffer ahead of it comes first.
# Returns the resized cell, or nothing where no tree buffer can grow.
proc upsize_clock_driver {pin limit} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set size [lsearch -exact $::eco_clock_buffers $master]
  if {$size < 0} { return "" }
  set input [get_pins -of_objects $cell -filter "direction==input"]
  if {[typical_slew $input] > $limit} {
    set resized [upsize_clock_driver $input $limit]
    if {$resized ne ""} { return $resized }
  }
  if {$size == [llength $::eco_clock_buffers] - 1} { return "" }
  replace_cell $cell [lindex $::eco_clock_buffers $size+1]
  return "[get_full_name $cell] $master"
}

if {$eco_clock_slew_limit ne ""} {
  set clock_pins [clock_pins_over $eco_clock_slew_limit]
  puts [format "eco: %d clock pins above %.3f ns at the typical corner%s" [llength $clock_pins] \
    $eco_clock_slew_limit [expr {[llength $clock_pins] ? ", the worst [lindex $clock_pins 0 1] at [lindex $clock_pins 0 0]" : ""}]]
} else {
  set clock_pins {}
  puts "eco: no clock-pin slew limit set, so the clock buffers stay as they are"
}

# SRAM READ CLOCK
# Each bank's read register takes dout1 at the rising edge that also clocks
# port 1, through the bank's data clock gate and the buffers below it, while
# the tree balances clk1 against the gate's own clock pin. The kit's model
# holds dout1 for 1 ns after that edge (check_sram_hold). The lag of a bank
# is its latest read register's late clock arrival less its clk1's early
# one at the slow corner, as that check counts it, as {lag bank clk1_pin},
# worst first.
proc clock_arrival {pin edge} {
  sta::redirect_string_begin
  set failed [catch { report_arrival -scene slow -digits 6 $pin } message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "eco: no rising clk arrival at [get_full_name $pin]: $message $text"
  }
  return [expr {$edge eq "early" ? $early : $late}]
}

proc sram_read_lags {} {
  set registers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[regexp {^(.+)\.read_data\[[0-9]+\]} [get_full_name [get_cells -of_objects $pin]] -> bank]} {
      dict lappend registers $bank $pin
    }
  }
  set lags {}
  foreach macro [get_cells -hierarchical -filter "ref_name == $::bank_master"] {
    if {![regexp {^(.+)\.u_sram\.u_macro$} [get_full_name $macro] -> bank] || ![dict exists $registers $bank]} {
      error "eco: no read registers for [get_full_name $macro]"
    }
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk1"]
    set late [tcl::mathfunc::max {*}[lmap pin [dict get $registers $bank] { clock_arrival $pin late }]]
    lappend lags [list [expr {$late - [clock_arrival $clock_pin early]}] $bank [get_full_name $clock_pin]]
  }
  if {[llength $lags] != 8} { error "eco: [llength $lags] banks found, 8 expected" }
  return [lsort -real -decreasing -index 0 $lags]
}

# The entries of a list of lags above the bound.
proc sram_read_over {lags} {
  set over {}
  foreach entry $lags {
    if {[lindex $entry 0] > $::eco_sram_read_lag} {
      lappend over $entry
    }
  }
  return $over
}

if {$eco_sram_read_lag ne ""} {
  set sram_lags [sram_read_lags]
  set sram_late [sram_read_over $sram_lags]
  puts [format "eco: %d banks clock their read register more than %.3f ns after clk1 at the slow corner, the worst %s by %.3f ns" \
    [llength $sram_late] $eco_sram_read_lag [lindex $sram_lags 0 1] [lindex $sram_lags 0 0]]
} else {
  set sram_late {}
  puts "eco: no SRAM read clock lag set, so clk1 stays as it is"
}

# VIOLATIONS
# The routed database is repaired only where it breaks a limit or its setup
# slack falls below the margin, because every rerouted net may take a longer
# way than before.
proc count_violations {} {
  set violations [expr {([sta::worst_slack -max] < $::eco_setup_margin) + ([sta::worst_slack -min] < 0.0)
    + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]

  # With test_mode high the resets bypass their synchronizers and reach data
  # pins within their 10 ns bound, which sign-off times in the shift mode. The
  # flow's constraints hold test_mode low, so the stage also judges and repairs
  # setup with it held high.
  set_case_analysis 1 [get_ports test_mode]
  report_worst_slack -max
  if {[sta::worst_slack -max] < $::eco_setup_margin} {
    incr violations
  }
  set_case_analysis 0 [get_ports test_mode]
  return $violations
}
set violations [count_violations]
puts "eco: $violations kinds of violation and pins over a limit"
set block [ord::get_db_block]
if {$violations > 0 || [llength $clock_pins] > 0 || [llength $sram_late] > 0} {
  # SNAPSHOT
  array set before {}
  foreach inst [$block getInsts] {
    set before($inst) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental

  # CLOCK BUFFERS
  # Each round resizes the buffer ahead of each clock net with a pin above the
  # limit, and judges again on the timing that leaves.
  for {set round 1} {$round <= $eco_clock_rounds && [llength $clock_pins] > 0} {incr round} {
    set nets {}
    set resized {}
    foreach entry $clock_pins {
      set pin [get_pins [lindex $entry 1]]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[dict exists $nets $net]} continue
      dict set nets $net 1
      # An earlier resize of this round may have mended the pin already.
      if {[typical_slew $pin] <= $eco_clock_slew_limit} continue
      set cell [upsize_clock_driver $pin $eco_clock_slew_limit]
      if {$cell ne ""} {
        lappend resized $cell
      }
    }
    foreach cell $resized {
      puts "eco: round $round resized [lindex $cell 0] from [lindex $cell 1] to\
 [get_property [get_cells [lindex $cell 0]] ref_name]"
    }
    set clock_pins [clock_pins_over $eco_clock_slew_limit]
    puts [format "eco: round %d left %d clock pins above %.3f ns%s" $round [llength $clock_pins] $eco_clock_slew_limit \
      [expr {[llength $clock_pins] ? ", the worst [lindex $clock_pins 0 1] at [lindex $clock_pins 0 0]" : ""}]]
    if {[llength $resized] == 0} break
  }

  # SRAM READ CLOCK
  # Each round puts one delay buffer ahead of the clk1 pin of each bank whose
  # lag is still above the bound, judged again after the clock buffers.
  for {set round 1} {$eco_sram_read_lag ne "" && $round <= $eco_sram_read_rounds} {incr round} {
    set sram_late [sram_read_over [sram_read_lags]]
    if {[llength $sram_late] == 0} break
    foreach entry $sram_late {
      lassign $entry lag bank clock_pin
      set buffer [insert_buffer -buffer_cell $eco_sram_read_buffer -load_pins [get_pins $clock_pin] \
        -buffer_name eco_sram_read -net_name eco_sram_read]
      puts [format "eco: round %d put %s ahead of %s, whose read register lagged clk1 by %.3f ns" \
        $round [get_full_name $buffer] $clock_pin $lag]
    }
  }
  if {$eco_sram_read_lag ne ""} {
    set sram_lags [sram_read_lags]
    puts [format "eco: the worst bank, %s, clocks its read register %.3f ns after clk1 at the slow corner" \
      [lindex $sram_lags 0 1] [lindex $sram_lags 0 0]]
  }

  # REPAIR
  # Judged again after the clock buffers, whose arrivals have moved.
  set violations [count_violations]
  puts "eco: $violations kinds of violation and pins over a limit after the clock buffers"
  if {$violations > 0} {
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $route_setup_margin
    set_case_analysis 1 [get_ports test_mode]
    repair_timing -setup -setup_margin $route_setup_margin
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -hold -hold_margin $route_hold_margin
    # Hold buffers can lengthen a reset path that test mode times, as two did
    # on revision B's path from rst_n to a register of the window, so setup
    # with test_mode high is repaired once more.
    set_case_analysis 1 [get_ports test_mode]
    repair_timing -setup -setup_margin $route_setup_margin
    set_case_analysis 0 [get_ports test_mode]
  }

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
  # Antennas are repaired on the routed nets, not ahead of routing: a repair
  # ahead of routing judges every net by its global route, and on revision
  # B's BP14 it put 95 diodes and jumpers on 432 nets that the ECO had not
  # touched, whose routed wires met the rule.
  if {[array size touched] > 0} {
    detailed_route -output_drc $reports_dir/7_eco_drc.rpt \
      -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
  }

  # ANTENNAS
  # Every routed net is judged, with a margin below each ratio that the rule
  # allows, and gets diodes where it is over the limit less the margin. The
  # diodes' nets are then routed again.
  set diodes [repair_antennas $diode_master -diode_only -ratio_margin $eco_antenna_margin]
  if {![string is integer -strict $diodes]} {
    error "eco: the antenna repair gave no count: $diodes"
  }
  puts "eco: $diodes diodes on nets within $eco_antenna_margin% of the antenna rule"
  if {$diodes > 0} {
    detailed_route -output_drc $reports_dir/7_eco_drc.rpt \
      -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
  }
  set antenna_nets [check_antennas -report_file $reports_dir/7_eco_antennas.rpt]
  if {![string is integer -strict $antenna_nets]} {
    error "eco: the antenna check gave no count: $antenna_nets"
  }
  puts "eco: $antenna_nets nets over the antenna rule after routing"
}

# FILL
filler_placement $fill_masters
connect_supplies
check_placement
save_stage 7_eco def verilog
