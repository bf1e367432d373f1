# Where each unit belongs by the data flow: the rows of quarters 0 and 1 at
# the mouth of channel A and those of quarters 2 and 3 at channel C, the
# selector and register block under channel B and the queue at the east end,
# all in the band, and each combiner beside its bank's write port. Returns
# {name {box {x0 y0 x1 y1} members {...}}} with boxes in microns.
proc unit_guides {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / $dbu}]
  set core_x1 [expr {[$core xMax] / $dbu}]
  set site_width [expr {[[find_site $::site_name] getWidth] / $dbu}]
  set geometry [bank_geometry $::bank_master]
  lassign [dict get $geometry band] band_y0 band_y1
  set y0 [expr {$band_y0 + $::macro_halo}]
  set y1 [expr {$band_y1 - $::macro_halo}]
  set band_height [expr {$y1 - $y0}]
  set gaps {}
  foreach {x0 x1} [dict get $geometry gaps] {
    lappend gaps [list $x0 $x1]
  }
  set channel_center {}
  foreach channel {A B C} index {1 2 3} {
    lassign [lindex $gaps $index] x0 x1
    dict set channel_center $channel [expr {($x0 + $x1) / 2}]
  }

  # BAND UNITS
  array set claimed {}
  set units [dict create]
  dict for {name spec} $::region_units {
    dict set units $name [find_unit_insts $spec claimed]
  }

  # The queue is set against the east edge, and the east rows keep as close
  # to channel C as it leaves room for.
  set guides [dict create]
  foreach name {output array_east control array_west} {
    set members [dict get $units $name]
    set width [expr {[inst_area $members] / ($band_height * $::region_density)}]
    switch $name {
      output {
        set x1 $core_x1
        set x0 [expr {$x1 - $width}]
      }
      array_east {
        set east_limit [expr {[lindex [dict get $guides output box] 0] - $::region_gap}]
        set x1 [expr {min([dict get $channel_center C] + $width / 2, $east_limit)}]
        set x0 [expr {$x1 - $width}]
      }
      control {
        set x0 [expr {[dict get $channel_center B] - $width / 2}]
        set x1 [expr {$x0 + $width}]
      }
      array_west {
        set x0 [expr {max($core_x0, [dict get $channel_center A] - $width / 2)}]
        set x1 [expr {$x0 + $width}]
      }
    }
    set x0 [snap_up [expr {max($core_x0, $x0)}] $site_width $core_x0]
    set x1 [snap_down [expr {min($core_x1, $x1)}] $site_width $core_x0]
    dict set guides $name [dict create box [list $x0 $y0 $x1 $y1] members $members]
    puts [format "guide: %s %.0f um2 of cells, %.1f to %.1f um" $name [inst_area $members] $x0 $x1]
  }

  # COMBINERS
  # Columns 0 and 3 in the margins, columns 1 and 2 in their half of
  # channel B, beside the write port.
  dict for {lane inst} [find_banks $::bank_master] {
    set column [expr {$lane % 4}]
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    lassign [lindex $gaps 2] b0 b1
    switch $column {
      0 {set x0 $core_x0; set x1 [expr {$left - $::macro_halo}]}
      1 {set x0 [expr {$right + $::macro_halo}]; set x1 [expr {($b0 + $b1) / 2}]}
      2 {set x0 [expr {($b0 + $b1) / 2}]; set x1 [expr {$left - $::macro_halo}]}
      3 {set x0 [expr {$right + $::macro_halo}]; set x1 $core_x1}
    }
    set members [find_unit_insts [list lane $lane] claimed]
    dict set guides combiner_$lane [dict create \
      box [list [snap_up $x0 $site_width $core_x0] [expr {[$box yMin] / $dbu}] \
        [snap_down $x1 $site_width $core_x0] [expr {[$box yMax] / $dbu}]] \
      members $members]
  }

  set boxes [dict create]
  dict for {name guide} $guides {
    dict set boxes $name [dict get $guide box]
  }
  check_apart $boxes
  return $guides
}

# Moves the members of each guided unit into its box, keeping their
# arrangement: each unit's spread (from the 5th to the 95th percentile of its
# cells) is stretched linearly onto the box.
proc move_into_guides {guides} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  dict for {name guide} $guides {
    set wanted 0
    foreach pattern $::guided_units {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set members [dict get $guide members]
    set xs [lsort -integer [lmap inst $members {[$inst getBBox] xMin}]]
    set ys [lsort -integer [lmap inst $members {[$inst getBBox] yMin}]]
    set last [expr {[llength $members] - 1}]
    set from_x0 [lindex $xs [expr {int(0.05 * $last)}]]
    set from_x1 [lindex $xs [expr {int(0.95 * $last)}]]
    set from_y0 [lindex $ys [expr {int(0.05 * $last)}]]
    set from_y1 [lindex $ys [expr {int(0.95 * $last)}]]
    lassign [dict get $guide box] x0 y0 x1 y1
    set to_x0 [expr {$x0 * $dbu}]
    set to_y0 [expr {$y0 * $dbu}]
    set scale_x [expr {($x1 - $x0) * $dbu / double(max(1, $from_x1 - $from_x0))}]
    set scale_y [expr {($y1 - $y0) * $dbu / double(max(1, $from_y1 - $from_y0))}]
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {$to_x0 + ([$box xMin] - $from_x0) * $scale_x}]
      set y [expr {$to_y0 + ([$box yMin] - $from_y0) * $scale_y}]
      set x [expr {round(min(max($x, $to_x0), $x1 * $dbu))}]
      set y [expr {round(min(max($y, $to_y0), $y1 * $dbu))}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "guide: $moved cells moved into their units' boxes"
}
