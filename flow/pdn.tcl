source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/power.tcl
source $flow_dir/query.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set geometry [bank_geometry $bank_master]

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# BANK STRIPE STRAPS
# A turned bank's met4 supply stripes run parallel to met5, so no regular
# met5 strap crosses them. A met5 strap is laid exactly over every stripe,
# one pattern per orientation, and the bank grids below drop the vias. The
# stripes come in power and ground pairs 1.66 um apart, which the grid
# builder keeps only when they are given as one set.
set stripe_pattern [bank_stripes $bank_master]
set sets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set bank_y [expr {[[$inst getBBox] yMin] / $dbu}]
  foreach {first second} [stripe_pairs [dict get $stripe_pattern [$inst getOrient]]] {
    lassign $first type offset width
    set spacing [expr {[lindex $second 1] - $offset - $width}]
    lappend sets [list $type [expr {$bank_y + $offset + $width / 2}] $width $spacing]
  }
}
set stripe_sets [lsort -unique $sets]

# MET5 PAIRS
# Regular pairs wherever they keep clear of the stripe straps.
set pair_step [expr {$strap_width + $strap_spacing}]
for {set y [expr {$core_y0 + $met5_pitch / 2}]} {$y + $pair_step < $core_y1} {set y [expr {$y + $met5_pitch}]} {
  set clear 1
  foreach stripe $stripe_sets {
    lassign $stripe type stripe_y width spacing
    set low [expr {$stripe_y - $width / 2 - $stripe_clearance}]
    set high [expr {$stripe_y + 1.5 * $width + $spacing + $stripe_clearance}]
    if {$y + $pair_step + $strap_width / 2 > $low && $y - $strap_width / 2 < $high} {
      set clear 0
    }
  }
  if {$clear} {
    lappend sets [list GROUND $y $strap_width $strap_spacing]
  }
}

# MET4 STRAPS
# Dense in the channels and margins, where the rails have no other way up,
# and sparse across the columns, which leaves them only in the band.
set met4_pairs {}
foreach {x0 x1} [dict get $geometry gaps] {
  set x0 [expr {$x0 + $macro_halo}]
  set x1 [expr {$x1 - $macro_halo}]
  set count [expr {max(1, int(($x1 - $x0) / $met4_gap_pitch))}]
  set first [expr {($x0 + $x1 - $pair_step) / 2 - ($count - 1) * $met4_gap_pitch / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lappend met4_pairs [expr {$first + $i * $met4_gap_pitch}]
  }
}
foreach column [dict get $geometry columns] {
  set width [dict get $geometry bank_width]
  set count [expr {max(1, int($width / $met4_band_pitch))}]
  set first [expr {$column + $width / 2 - $pair_step / 2 - ($count - 1) * $met4_band_pitch / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lappend met4_pairs [expr {$first + $i * $met4_band_pitch}]
  }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
foreach x [lsort -real $met4_pairs] {
  add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
    -offset [expr {$x + $strap_width / 2 - $core_x0}] -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
}
foreach set [lsort -real -index 1 $sets] {
  lassign $set type y width spacing
  add_pdn_stripe -grid core -layer met5 -starts_with $type -width $width -spacing $spacing \
    -offset [expr {$y - $core_y0}] -pitch [expr {$core_y1 - $core_y0}] -number_of_straps 1 \
    -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# BANK GRIDS
foreach orient [dict keys $stripe_pattern] {
  set grid bank_[string tolower $orient]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $bank_master \
    -orient $orient -grid_over_boundary
  add_pdn_connect -grid $grid -layers {met4 met5}
}

pdngen

# FEED POINTS
add_feed_pins met5 $feed_length
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage 2_pdn
