source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/scan.tcl
source $flow_dir/query.tcl
source $flow_dir/lanes.tcl

load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
replace_scan_flops

# LANE COPIES
copy_shared_lane_gates

# OUTLINE
set site [find_site $site_name]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set banks [find_banks $bank_master]
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {[$bank_master_db getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master_db getWidth] / double($dbu)}]
set macro_area  [expr {8 * $bank_width * $bank_height}]
set cell_area   [standard_cell_area]

if {[llength $fixed_die] == 2} {
  lassign $fixed_die die_width die_height
} else {
  # Solve (w - 2m)(w / a - 2m) = macros + cells / utilization for the die width.
  set need [expr {$macro_area + $cell_area / $target_utilization}]
  set a $outline_aspect
  set m $die_margin
  set qa [expr {1.0 / $a}]
  set qb [expr {-2.0 * $m * (1.0 + 1.0 / $a)}]
  set qc [expr {4.0 * $m * $m - $need}]
  set die_width  [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
  set die_height [expr {$die_width / $a}]
}
set margin_x    [snap $die_margin $site_width 0]
set margin_y    [snap $die_margin $row_height 0]
set core_width  [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]

# COLUMNS AND CHANNELS
set gap_total [expr {$core_width - 4 * $bank_width}]
set share_sum [tcl::mathop::+ {*}$gap_shares]
set gaps {}
foreach share $gap_shares {
  lappend gaps [expr {$gap_total * $share / $share_sum}]
}
set column_x {}
set x $core_x0
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$x + [lindex $gaps $column]}]
  lappend column_x [snap $x $site_width $core_x0]
  set x [expr {$x + $bank_width}]
}
set south_y [snap_up [expr {$core_y0 + $strip_height}] $row_height $core_y0]
set north_y [snap_down [expr {$core_y1 - $strip_height - $bank_height}] $row_height $core_y0]
set band_y0 [expr {$south_y + $bank_height}]
set band_y1 $north_y
puts [format "floorplan: gaps %s um, band %.2f um" \
  [join [lmap gap $gaps {format %.1f $gap}] " "] [expr {$band_y1 - $band_y0}]]

# MACROS
dict for {lane inst} $banks {
  set column [expr {$lane % 4}]
  set row [expr {$lane < 4 ? "north" : "south"}]
  set x [lindex $column_x $column]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  $inst setOrient [dict get $bank_orient $row $column]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: lane %d %s at %.2f %.2f %s" $lane [$inst getName] $x $y [$inst getOrient]]
}

# ROUTING STRIPS
# The strip between each macro row and the core edge carries the write
# address pins, so it holds no rows at all.
foreach column_left $column_x {
  set x0 [expr {$column_left - $macro_halo}]
  set x1 [expr {$column_left + $bank_width + $macro_halo}]
  foreach {y0 y1} [list $core_y0 $south_y [expr {$north_y + $bank_height}] $core_y1] {
    cut_rows $x0 $y0 $x1 $y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

# TAPS
tapcell -tapcell_master $tap_master -distance 14 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# PINS
# Lanes run north to south in lane order, each bus in bit order. Lane 0
# enters the north-west margin beside its combiner, and lanes 1 to 7 enter the
# band, from which every other combiner is one channel mouth away.
set lane_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  set pins "stub_valid\[$lane\]"
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend pins "stub_data\[$bit\]"
  }
  for {set bit [expr {7 * $lane}]} {$bit < 7 * $lane + 7} {incr bit} {
    lappend pins "stub_bx\[$bit\]"
  }
  lappend lane_pins $pins
}
set margin_pins [lindex $lane_pins $margin_lane]
set band_pins [concat {*}[lrange $lane_pins [expr {$margin_lane + 1}] end]]
place_edge_pins west $west_layer [lreverse $margin_pins] $north_y [expr {$core_y1 - $row_height}]
place_edge_pins west $west_layer [lreverse $band_pins] \
  [expr {$band_y0 + $macro_halo}] [expr {$band_y1 - $macro_halo}]

set east_pins [list pair_valid pair_ready]
for {set bit 47} {$bit >= 0} {incr bit -1} {
  lappend east_pins "pair_data\[$bit\]"
}
place_edge_pins east $east_layer $east_pins $band_y0 $band_y1

# The south pins face channel B: scan and the write channel west of the
# clocks, the read channel east of them.
set south_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_pins scan_en test_mode
foreach group {aw w b} {
  lappend south_pins {*}[axi_ports $group]
}
lappend south_pins bx_zero rst_n clk axi_clk axi_rst_n
foreach group {ar r} {
  lappend south_pins {*}[axi_ports $group]
}
set channel_b_x0 [expr {[lindex $column_x 1] + $bank_width + $macro_halo}]
set channel_b_x1 [expr {[lindex $column_x 2] - $macro_halo}]
place_edge_pins south $south_layer $south_pins $channel_b_x0 $channel_b_x1
check_all_pins_placed

save_stage 1_floorplan def
