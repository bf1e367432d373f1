# NAMES

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# A bank's lane is inner quarter q (lane q) or outer quarter q (lane q + 4)
# where the path says inner or outer, or else the lane number itself. The
# number is the last index in the path, as in g_bank[2] or u_bank_outer_2.
proc bank_lane {name} {
  set indices [regexp -all -inline {(?:\[|_)([0-9]+)(?=\]|\.|$)} $name]
  if {[llength $indices] == 0} {
    error "floorplan: no bank number in $name"
  }
  set number [lindex $indices end]
  if {[regexp -nocase {inner} $name]} {
    return $number
  }
  if {[regexp -nocase {outer} $name]} {
    return [expr {$number + 4}]
  }
  return $number
}

proc find_banks {master} {
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set lane [bank_lane [plain_name $inst]]
    if {$lane < 0 || $lane > 7 || [dict exists $banks $lane]} {
      error "floorplan: bank [plain_name $inst] gives lane $lane, out of range or taken"
    }
    dict set banks $lane $inst
  }
  if {[dict size $banks] != 8} {
    error "floorplan: [dict size $banks] instances of $master found, 8 expected"
  }
  return [dict create {*}[lsort -integer -stride 2 -index 0 $banks]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [string match *dlclkp* [$master getName]]}
}

# AREAS

proc master_area {master} {
  expr {[$master getWidth] * double([$master getHeight])}
}

proc inst_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  expr {$area / ($dbu * $dbu)}
}

# Standard cells only: no macros, taps or fill.
proc standard_cell_area {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
      lappend cells $inst
    }
  }
  inst_area $cells
}

# GRID

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "floorplan: no site $name"
}

proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc snap_up {value step origin} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc snap_down {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# ROWS

# Removes the row pieces inside a box, keeping what lies west and east of it.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bx0 [expr {round($x0 * $dbu)}]
  set by0 [expr {round($y0 * $dbu)}]
  set bx1 [expr {round($x1 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $by1 || [$box yMax] <= $by0 || [$box xMin] >= $bx1 || [$box xMax] <= $bx0} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($bx0 - $row_x0) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $y $orient HORIZONTAL $west_sites $width
    }
    set east_x [expr {$row_x0 + int(ceil(($bx1 - $row_x0) / double($width))) * $width}]
    set east_sites [expr {($row_x1 - $east_x) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $width
    }
  }
}

# PINS

proc natural_ports {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        lappend ports [list $base $bit $name]
      } else {
        lappend ports [list $name -1 $name]
      }
    }
  }
  set ports [lsort -integer -index 1 $ports]
  lmap port [lsort -index 0 $ports] {lindex $port 2}
}

# Handshake first, then the buses, each bus in bit order.
proc axi_ports {channel} {
  set ports {}
  foreach suffix {valid ready} {
    lappend ports {*}[natural_ports s_axi_$channel$suffix]
  }
  foreach port [natural_ports s_axi_$channel*] {
    if {$port ni $ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    error "floorplan: no AXI ports for channel $channel"
  }
  return $ports
}

# Spreads the pins evenly from start to end (um along the edge), on the
# layer's tracks.
proc place_edge_pins {edge layer names start end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  if {$step < $::pin_pitch_tracks * $pitch} {
    error [format "floorplan: %d pins on the %s edge need %.1f um, %.1f given" \
      $count $edge [expr {$count * $::pin_pitch_tracks * $pitch}] [expr {$end - $start}]]
  }
  set offset [expr {$pitch / 2}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    set track [snap $position $pitch $offset]
    switch $edge {
      west  {set location [list [expr {[$die xMin] / double($dbu)}] $track]}
      east  {set location [list [expr {[$die xMax] / double($dbu)}] $track]}
      south {set location [list $track [expr {[$die yMin] / double($dbu)}]]}
      north {set location [list $track [expr {[$die yMax] / double($dbu)}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "floorplan: %d pins on the %s edge, %.2f um apart" $count $edge $step]
}

proc check_all_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    error "floorplan: [llength $loose] ports have no pin, such as [lindex $loose 0]"
  }
}

# BANK ARRAY

# Columns, rows, channels and band as placed, read back from the banks.
proc bank_geometry {master} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set xs {}
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    lappend south [expr {[$box yMin] / $dbu}]
    lappend north [expr {[$box yMax] / $dbu}]
    set width [expr {[$box getDX] / $dbu}]
    set height [expr {[$box getDY] / $dbu}]
  }
  set columns [lsort -unique -real -index 0 $xs]
  if {[llength $columns] != 4} {
    error "floorplan: banks stand in [llength $columns] columns, 4 expected"
  }
  set core [$block getCoreArea]
  set edges [list [expr {[$core xMin] / $dbu}]]
  foreach column $columns {
    lappend edges {*}$column
  }
  lappend edges [expr {[$core xMax] / $dbu}]
  set gaps {}
  foreach {x0 x1} $edges {
    lappend gaps $x0 $x1
  }
  set row_y [lsort -unique -real $south]
  dict create \
    columns [lmap column $columns {lindex $column 0}] \
    gaps $gaps \
    bank_width $width bank_height $height \
    band [list [lindex [lsort -real $north] 0] [lindex $row_y end]]
}

# Met4 supply stripes of the master, as {POWER|GROUND offset width} across
# the turned bank, measured from its south edge, for each orientation in use.
proc bank_stripes {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set orients {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master && [$inst getOrient] ni $orients} {
      lappend orients [$inst getOrient]
    }
  }
  set result [dict create]
  foreach orient [lsort $orients] {
    set stripes {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "met4"} {
            continue
          }
          switch $orient {
            R90 - MXR90 {set low [$shape xMin]; set high [$shape xMax]}
            R270 - MYR90 {set low [expr {$width - [$shape xMax]}]; set high [expr {$width - [$shape xMin]}]}
            default {error "floorplan: bank orientation $orient is not a quarter turn"}
          }
          lappend stripes [list $type [expr {$low / $dbu}] [expr {($high - $low) / $dbu}]]
        }
      }
    }
    set flat {}
    foreach stripe [lsort -real -index 1 $stripes] {
      lappend flat {*}$stripe
    }
    dict set result $orient $flat
  }
  return $result
}

# Groups the stripes of one orientation into power and ground pairs.
proc stripe_pairs {stripes} {
  set pairs {}
  foreach {type offset width} $stripes {
    lappend pairs [list $type $offset $width]
  }
  if {[llength $pairs] % 2 != 0} {
    error "power: [llength $pairs] bank stripes do not form pairs"
  }
  foreach {first second} $pairs {
    if {[lindex $first 0] eq [lindex $second 0]} {
      error "power: neighbouring bank stripes on one net, $first and $second"
    }
  }
  return $pairs
}

# SUPPLY PINS

# Supply pins at the west and east ends of every strap on the layer, so the
# grid is fed from the die edges rather than over every strap.
proc add_feed_pins {layer_name length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {round($length * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net [$net getName]]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
          continue
        }
        foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $reach}] [expr {[$die xMax] - $reach}] [$die xMax]] {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
          $bpin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "power: no $layer_name strap reaches both die edges"
  }
  puts "power: $count supply pins at the die edges on $layer_name"
}
