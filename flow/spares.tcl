# SPARE CELLS
# Every spare input is tied and every output is open. The register-block flops
# are clocked by axi_clk and are stitched into its chain, so they are created
# after the first global placement, before the chains. The other spares go
# into free sites once the placement is legal, so they take no room that the
# placer gave to logic. Flops outside the register block have their clock
# tied low.

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc spare_tie {prefix} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [spare_master $::tie_master] ${prefix}_tie]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm HI] connect $high
  [$tie findITerm LO] connect $low
  list $tie $high $low
}

# Creates one spare and ties its inputs. A flop's reset is tied inactive where
# it is clocked, so that scan shifts through it, and active where its clock is
# tied low. The scan pins stay open for the chains.
proc spare_cell {master_name name tie_high tie_low clock_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [spare_master $master_name] $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SCD SCE}} {
      continue
    }
    if {$pin eq "CLK"} {
      $iterm connect [expr {$clock_net eq "" ? $tie_low : $clock_net}]
    } elseif {$pin in {RESET_B SET_B} && $clock_net ne ""} {
      $iterm connect $tie_high
    } else {
      $iterm connect $tie_low
    }
  }
  return $inst
}

proc spare_cells {prefix contents tie_high tie_low clock_net} {
  set insts {}
  foreach {master count} $contents {
    regexp {__([a-z0-9]+)_[0-9]+$} $master -> kind
    for {set index 0} {$index < $count} {incr index} {
      lappend insts [spare_cell $master ${prefix}_${kind}_$index $tie_high $tie_low $clock_net]
    }
  }
  return $insts
}

# REGISTER BLOCK FLOPS
# They stand at the centre of the register block's axi_clk flops, on the net
# that clocks most of them, so the tree balances them with those.
proc register_block_centre {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || ![string match $pattern [plain_name $inst]]} {
      continue
    }
    set clock_pin [flop_clock_pin $inst]
    if {$clock_pin eq "NULL" || [clock_root $clock_pin] ne "axi_clk"} {
      continue
    }
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
    dict incr nets [[$clock_pin getNet] getName]
  }
  if {$count == 0} {
    error "spares: no axi_clk flop matches $pattern"
  }
  set clock_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $nets] 0]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock_net $count
}

proc add_register_block_flops {} {
  lassign [register_block_centre $::spare_register_pattern] x y clock_name count
  set block [ord::get_db_block]
  lassign [spare_tie spare_register] tie tie_high tie_low
  set flops [spare_cells spare_register $::spare_register_flops $tie_high $tie_low [$block findNet $clock_name]]
  foreach inst [concat [list $tie] $flops] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spares: %d register-block flops at (%.1f, %.1f) um, on %s with %d flops" [llength $flops] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock_name $count]
  return $flops
}

# FREE SITES
# The rows as lists of occupied spans, from every placed cell, with a site of
# room kept beside each tie cell.
proc free_site_map {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$row getName] [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] \
      [$row getOrient] {}]
  }
  set by_y [dict create]
  dict for {name row} $rows {
    dict lappend by_y [lindex $row 0] $name
  }
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[[$inst getMaster] getName] eq $::tie_master} {
      set pad [expr {$::tie_padding * [[[lindex [$block getRows] 0] getSite] getWidth]}]
      set x0 [expr {$x0 - $pad}]
      set x1 [expr {$x1 + $pad}]
    }
    if {[dict exists $by_y [$box yMin]]} {
      dict lappend spans [$box yMin] [list $x0 $x1]
    }
  }
  set map {}
  dict for {y names} $by_y {
    foreach name $names {
      lassign [dict get $rows $name] row_y row_x0 row_x1 site orient
      set taken {}
      if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
          if {[lindex $span 1] > $row_x0 && [lindex $span 0] < $row_x1} {
            lappend taken $span
          }
        }
      }
      lappend map [list $row_y $row_x0 $row_x1 $site $orient [lsort -integer -index 0 $taken]]
    }
  }
  return $map
}

# The free position nearest to a point where a cell of the given width fits,
# on the site grid. Rows are tried in order of distance.
proc nearest_free_site {map x y width} {
  set best {}
  set best_cost {}
  foreach index [lsort -integer -index 1 [lmap row $map {list [incr count] [expr {abs([lindex $row 0] - $y)}]}]] {
    lassign $index number distance
    if {$best_cost ne "" && $distance >= $best_cost} {
      break
    }
    set row [lindex $map [expr {$number - 1}]]
    lassign $row row_y row_x0 row_x1 site orient taken
    set edge $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      set gap_x0 [expr {$row_x0 + int(ceil(($edge - $row_x0) / double($site))) * $site}]
      set gap_x1 [expr {[lindex $span 0] - $width}]
      if {$gap_x1 >= $gap_x0} {
        set want [expr {min(max($x - $width / 2, $gap_x0), $gap_x1)}]
        set want [expr {$row_x0 + (($want - $row_x0) / $site) * $site}]
        if {$want < $gap_x0} {
          incr want $site
        }
        if {$want <= $gap_x1} {
          set cost [expr {$distance + abs($want + $width / 2 - $x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list [expr {$number - 1}] $want $row_y $orient]
            set best_cost $cost
          }
        }
      }
      set edge [expr {max($edge, [lindex $span 1])}]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near ($x, $y)"
  }
  return $best
}

# Places cells one after the other in the free sites nearest to a point, and
# marks each as taken.
proc place_in_free_sites {map_name insts x y} {
  upvar $map_name map
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set pad 0
    if {[[$inst getMaster] getName] eq $::tie_master} {
      set pad [expr {$::tie_padding * [lindex $map 0 3]}]
    }
    lassign [nearest_free_site $map $x $y [expr {$width + 2 * $pad}]] number place_x place_y orient
    $inst setOrient $orient
    $inst setLocation [expr {$place_x + $pad}] $place_y
    $inst setPlacementStatus PLACED
    set row [lindex $map $number]
    set taken [lsort -integer -index 0 [concat [lindex $row 5] [list [list $place_x [expr {$place_x + $width + 2 * $pad}]]]]]
    lset map $number 5 $taken
  }
}

# REGISTER BLOCK GATES
# The gates stand in two parts: one beside the group's flops, and one beside
# the registers at the AXI port (the read data and the write holding
# registers), so that a change of either side finds gates near it. Both
# share the group's tie cell.
proc registers_centre {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [string match $pattern [plain_name $inst]]} {
      lappend points [inst_center $inst]
    }
  }
  if {[llength $points] == 0} {
    error "spares: no register matches $pattern"
  }
  bbox_center $points
}

proc add_register_block_gates {map_name} {
  upvar $map_name map
  set block [ord::get_db_block]
  set tie_high [$block findNet spare_register_tie_high]
  set tie_low [$block findNet spare_register_tie_low]
  set gates [spare_cells spare_register $::spare_register_gates $tie_high $tie_low ""]
  place_in_free_sites map $gates {*}[registers_centre spare_register_*]
  set port_gates [spare_cells spare_port $::spare_port_gates $tie_high $tie_low ""]
  place_in_free_sites map $port_gates {*}[registers_centre $::spare_port_pattern]
  concat $gates $port_gates
}

# GENERAL CLUSTERS
# The free strips are the gaps between bank columns, named west to east, and
# the band between the bank rows. Clusters stand along the centre line of each
# strip that is asked for, no further apart than the pitch.
proc spaced_points {low high count} {
  set step [expr {($high - $low) / double($count)}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {round($low + ($index + 0.5) * $step)}]
  }
  return $points
}

proc pitch_count {low high pitch} {
  expr {max(1, int(ceil(($high - $low) / double($pitch))))}
}

proc spare_cluster_points {pitch strips band_rows} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round($pitch * [$block getDbUnitsPerMicron])}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]

  # Bank columns and rows
  set columns {}
  set south {}
  set north {}
  foreach bank [dict values [find_banks $::bank_master]] {
    set box [$bank getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
      lappend south [$box yMin] [$box yMax]
    } else {
      lappend north [$box yMin] [$box yMax]
    }
  }
  set south [list [tcl::mathfunc::min {*}$south] [tcl::mathfunc::max {*}$south]]
  set north [list [tcl::mathfunc::min {*}$north] [tcl::mathfunc::max {*}$north]]

  # Gaps between columns
  set gaps {}
  set edge [$core xMin]
  foreach column [lsort -integer -index 0 [lsort -unique $columns]] {
    lassign $column x0 x1
    if {$x0 > $edge} {
      lappend gaps [list $edge $x0]
    }
    set edge [expr {max($edge, $x1)}]
  }
  if {$edge < [$core xMax]} {
    lappend gaps [list $edge [$core xMax]]
  }
  if {[llength $gaps] != [llength $::spare_gap_names]} {
    error "spares: [llength $gaps] gaps between bank columns, [llength $::spare_gap_names] expected"
  }

  set points {}
  foreach gap $gaps name $::spare_gap_names {
    if {$name ni $strips} {
      continue
    }
    set x [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    foreach span [list $south $north] {
      foreach y [spaced_points {*}$span [pitch_count {*}$span $pitch]] {
        lappend points [list $name $x $y]
      }
    }
  }
  if {"band" in $strips} {
    set width [list [$core xMin] [$core xMax]]
    foreach y [spaced_points [lindex $south 1] [lindex $north 0] $band_rows] {
      foreach x [spaced_points {*}$width [pitch_count {*}$width $pitch]] {
        lappend points [list band $x $y]
      }
    }
  }
  return $points
}

proc add_spare_clusters {map_name} {
  upvar $map_name map
  set points [spare_cluster_points $::spare_cluster_pitch $::spare_cluster_strips $::spare_band_rows]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set insts {}
  set index 0
  foreach point $points {
    lassign $point strip x y
    set prefix [format spare_cluster_%02d $index]
    lassign [spare_tie $prefix] tie tie_high tie_low
    set cells [spare_cells $prefix $::spare_cluster_contents $tie_high $tie_low ""]
    place_in_free_sites map [concat [list $tie] $cells] $x $y
    lappend insts {*}$cells
    puts [format "spares: %s in %s at (%.1f, %.1f) um" $prefix $strip [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    incr index
  }
  return $insts
}

# Spares keep their cells through every repair. Flops stay free, since the
# tree builder stops on a flop that it may not touch.
proc protect_spares {} {
  set protected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr protected
    }
  }
  return $protected
}

proc spare_count {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  list [llength $insts] [inst_area $insts]
}

# METAL-REVISION NETS
# The nets that a metal revision of the register block or the lanes taps are
# kept below met4 from the first route on, so that such a revision can route
# them again without touching the met4 mask. They are the nets on the data,
# output and reset pins of the register block's holding, read and response
# registers, the reset and data nets of its control registers with the inputs
# of the gates that load them, the AXI inputs behind their buffers, the data
# nets of the lanes' carry registers, and the spares' and revision's ties.
proc metal_revision_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [lindex [split [plain_name $inst] {$}] 0]
    set pins {}
    if {[string match spare_* $name] && [[$inst getMaster] getName] eq $::tie_master
        || [string match u_registers.u_revision.* $name]} {
      set pins {HI LO}
    } elseif {[is_register $inst]} {
      foreach pattern $::metal_revision_registers {
        if {[string match $pattern $name]} {
          set pins {D Q RESET_B SET_B}
        }
      }
      foreach pattern $::metal_revision_loads {
        if {[string match $pattern $name]} {
          set pins {D RESET_B SET_B}
          set driver [[$inst findITerm D] getNet]
          if {$driver ne "NULL" && [$driver getFirstOutput] ne "NULL"} {
            foreach iterm [[[$driver getFirstOutput] getInst] getITerms] {
              if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
              }
            }
          }
        }
      }
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $::metal_revision_ports [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set nets [[$output getNet] getName] 1
      }
    }
  }
  dict keys $nets
}
