set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set out_dir     $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set views       $::env(HANDOFF_VIEWS)
set design      $::env(DESIGN_NAME)
file mkdir $out_dir
source $flow_dir/settings/common.tcl

set_thread_count $::env(NUM_CORES)

# CORNER
# One corner a session, because with several corners loaded a written timing
# model takes the slow delays into the fast view. The bank has a typical view
# only, so the typical corner reads the copy that the slow corner uses.
set corner_libs {
  ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib slow slow}
  tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib slow typical}
  ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib fast fast}
}
lassign [dict get $corner_libs $corner] cell_lib bank_view rc

read_liberty $cell_lib_dir/$cell_lib
read_liberty $results_dir/macros/${bank_master}_$bank_view.lib
read_db $out_dir/$design.odb

# PARASITICS
# The final layout's extraction, with the rules of this corner.
set spef $results_dir/parasitics/7_eco/$rc.spef
read_spef $spef
if {"timing" in $views} {
  file copy -force $spef $out_dir/${design}_$corner.spef
}

# CONSTRAINTS
# The timing model leaves the clock ports without a driving cell. The model
# would otherwise count the cell's delay into every arc, where the chip's own
# clock tree drives these pins, so set_driving_cell of the mode's SDC is
# narrowed to the other inputs while the SDC is read. The SDC view keeps the
# constraints as sign-off reads them.
if {"timing" in $views} {
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    set ports [lmap port [lindex $args end] {
      if {[get_full_name $port] in $clock_ports} continue
      set port
    }]
    set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
  }
}

# Port delays count from the built tree's mean arrival, as in the layout.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# VIEWS
if {"timing" in $views} {
  write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
}
if {"sdc" in $views} {
  write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
}

# ABSTRACT
# The supply straps on met4 and met5 become pin shapes of VDD and VSS, so the
# chip's grid sees every strap it can meet, not only the feed points at the
# die edges. The database is not written back.
if {"abstract" in $views} {
  set block [ord::get_db_block]
  foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {met4 met5}} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
