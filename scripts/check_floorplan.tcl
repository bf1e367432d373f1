# The settings of the flow that built the layout, which a revision may patch.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {[info exists ::env(CHECK_FLOW)]} {
  set flow_dir [file normalize $::env(CHECK_FLOW)]
}
source $flow_dir/settings/common.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/query.tcl
source $flow_dir/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  expr {$value / $::dbu}
}

proc is_core_cell {master} {
  set type [$master getType]
  expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set banks [find_banks $bank_master]
set macro_area 0.0
dict for {lane inst} $banks {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]

# UTILIZATION
# Cell area at the floorplan comes from that stage's DEF, whose masters are
# those of the libraries read above.
set in [open $::env(CHECK_FLOORPLAN_DEF)]
set text [read $in]
close $in
set floorplan_area 0.0
set in_components 0
foreach line [split $text \n] {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "floorplan DEF names an unknown master $master_name"
    } elseif {[is_core_cell $master]} {
      set floorplan_area [expr {$floorplan_area + [master_area $master] / ($dbu * $dbu)}]
    }
  }
}
set utilization [expr {$floorplan_area / $free_area}]
if {[llength $fixed_die] == 2} {
  pass [format "utilization %.1f%% at the floorplan in the frozen outline" [expr {100 * $utilization}]]
} elseif {abs($utilization - $target_utilization) <= 0.005} {
  pass [format "utilization %.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}]]
} else {
  fail [format "utilization %.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[is_core_cell [$inst getMaster]]} {
    lappend placed $inst
  }
}
puts [format "      utilization %.1f%% in [file tail $::env(CHECK_DEF)], %d cells" [expr {100 * [inst_area $placed] / $free_area}] \
  [llength $placed]]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $outline_aspect) <= 0.01} {
  pass [format "outline %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
} else {
  fail [format "outline aspect %.3f, target %.2f" $aspect $outline_aspect]
}

# MACROS
set columns [lsort -unique -integer [lmap inst [dict values $banks] {[$inst getBBox] xMin}]]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

proc pin_center {inst pattern} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  list [expr {$xs / $count}] [expr {$ys / $count}]
}

dict for {lane inst} $banks {
  set name [plain_name $inst]
  set box [$inst getBBox]
  set column [lsearch $columns [$box xMin]]
  set row [expr {[$box yMin] > $die_middle ? "north" : "south"}]
  set want_row [expr {$lane < 4 ? "north" : "south"}]
  set want_orient [dict get $bank_orient $want_row [expr {$lane % 4}]]
  if {$column != $lane % 4 || $row ne $want_row} {
    fail "$name of lane $lane stands in column $column $row, expected [expr {$lane % 4}] $want_row"
    continue
  }
  if {[$inst getOrient] ne $want_orient} {
    fail "$name is turned [$inst getOrient], expected $want_orient"
  }
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set read_side [expr {[lindex [pin_center $inst dout1*] 0] > $middle_x ? "east" : "west"}]
  set write_side [expr {[lindex [pin_center $inst din0*] 0] > $middle_x ? "east" : "west"}]
  set address_side [expr {[lindex [pin_center $inst addr1*] 1] > $middle_y ? "north" : "south"}]
  set want_read [expr {$column % 2 == 0 ? "east" : "west"}]
  set want_write [expr {$column % 2 == 0 ? "west" : "east"}]
  set want_address [expr {$row eq "north" ? "south" : "north"}]
  if {$read_side ne $want_read || $write_side ne $want_write || $address_side ne $want_address} {
    fail "$name reads $read_side, writes $write_side, read address $address_side"
  }
  if {$row eq "south"} {
    set strip [um [expr {[$box yMin] - [$core yMin]}]]
  } else {
    set strip [um [expr {[$core yMax] - [$box yMax]}]]
  }
  if {$strip < $strip_height || $strip > $strip_height + 3.0} {
    fail [format "%s stands %.2f um from the core edge, strip %.1f um" $name $strip $strip_height]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
}
if {$failures == 0} {
  pass "8 banks in columns 0 to 3, inner north and outer south, ports facing their channels"
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts {}
dict for {lane inst} $banks {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {$lane < 4} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [$core yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [$core yMin] [expr {[$box xMax] + $halo}] [$box yMin]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        puts "      [plain_name $inst] inside a keep-out"
      }
      incr intruders
      break
    }
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    incr hard
  }
}
if {$intruders > 0} {
  fail "$intruders cells in macro halos or routing strips"
} elseif {$hard < 8} {
  fail "$hard hard placement blockages, one for each routing strip expected"
} else {
  pass "no cell within $macro_halo um of a bank or in a routing strip, $hard hard blockages"
}

# PINS
set edge_of {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    stub_* {set edge west}
    pair_* {set edge east}
    default {set edge south}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
    set position [$box yMin]
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
    set position [$box yMin]
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
    set position [$box xMin]
  } else {
    set side north
    set position [$box xMin]
  }
  set want_layer [set ${edge}_layer]
  if {$side ne $edge} {
    fail "$name is on the $side edge, expected $edge"
  } elseif {$layer ne $want_layer} {
    fail "$name is on $layer, expected $want_layer"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend edge_of $bus [list $bit $position]
  }
}
set disordered 0
dict for {bus bits} $edge_of {
  set positions [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
  set rising [lsort -integer $positions]
  if {$positions ne $rising && $positions ne [lreverse $rising]} {
    fail "bus $bus is out of bit order along its edge"
    incr disordered
  }
}
if {$disordered == 0} {
  pass "[dict size $edge_of] buses in bit order, stub lanes west, pair output east, the rest south"
}

# SCAN CHAINS
# Buffers and inverters, and the AND gate that holds a scan output low
# outside shift, pass a chain on.
proc is_follower {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^scan_out_gate_[0-9]+$} [$inst getName]] && [regexp {__and2_[0-9]+$} $master]} {
    return 1
  }
  regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan inputs and scan output ports that a net reaches through buffers
# and inverters.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_follower $inst]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set in [open $::env(CHECK_CHAINS)]
set chain_lines [split [read $in] \n]
close $in
set chains [dict create]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock count first last]} {
    set current $index
    dict set chains $index [dict create clock $clock count $count]
    set listed($index) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> flop] && [info exists current]} {
    lappend listed($current) $flop
  } elseif {[string trim $line] ne ""} {
    fail "chain file line not understood: $line"
  }
}
set want_chains [tcl::mathop::+ {*}[dict values $scan_chains_per_clock]]
if {[dict size $chains] != $want_chains} {
  fail "[dict size $chains] chains in the chain file, $want_chains expected"
}

set chained [dict create]
dict for {root first_chain} $scan_first_chain {
  for {set index $first_chain} {$index < $first_chain + [dict get $scan_chains_per_clock $root]} {incr index} {
    if {![dict exists $chains $index]} {
      fail "chain $index is missing"
      continue
    }
    set chain [dict get $chains $index]
    if {[dict get $chain clock] ne $root} {
      fail "chain $index is listed on [dict get $chain clock], expected $root"
    }
    set traced {}
    set last ""
    set next [scan_loads [[$block findBTerm $scan_in_port\[$index\]] getNet]]
    set reached ""
    while {1} {
      if {[llength $next] != 1} {
        fail "chain $index splits or breaks after [llength $traced] flops ([llength $next] loads)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set reached $object
        break
      }
      set name [plain_name $object]
      if {[dict exists $chained $name]} {
        fail "chain $index runs into $name a second time"
        break
      }
      dict set chained $name $index
      lappend traced $name
      set last $object
      set flop_root [clock_root [flop_clock_pin $object]]
      if {$flop_root ne $root} {
        fail "chain $index holds $name, clocked by $flop_root"
      }
      set q [$object findITerm Q]
      if {[$q getNet] eq "NULL"} {
        fail "chain $index stops at $name, whose output is open"
        break
      }
      set next [scan_loads [$q getNet]]
    }
    if {$reached ne "$scan_out_port\[$index\]"} {
      fail "chain $index ends at '$reached', expected $scan_out_port\[$index\]"
    }
    if {$traced ne $listed($index) || [llength $traced] != [dict get $chain count]} {
      fail "chain $index as wired differs from the chain file"
    }
    if {$last ne "" && [is_sync_first_stage $last]} {
      fail "chain $index ends on a synchronizer's first stage"
    }
    puts "      chain $index on $root, [llength $traced] flops, $scan_in_port\[$index\] to $reached"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [plain_name $inst]]} {
    incr loose
  }
}
if {$loose > 0} {
  fail "$loose scan flops are on no chain"
} elseif {[dict size $chained] > 0} {
  pass "[dict size $chains] chains cover all [dict size $chained] scan flops, each on one clock"
}

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
if {$top_signal ne "met4" || $top_clock ne "met4"} {
  fail "signal layers $signal_layers and clock layers $clock_layers, met4 at most expected"
}
set in [open $::env(CHECK_DEF)]
set high 0
set in_nets 0
while {[gets $in line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\mmet5\M} $line]} {
    incr high
  }
}
close $in
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "met5"} {
          incr high
        }
      }
    }
  }
}
if {$high > 0} {
  fail "$high signal wires or pins on met5"
} else {
  pass "signals on $signal_layers, clocks on $clock_layers, supplies alone on met5"
}

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
