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

# CONSTRAINTS
# The SDC is read whole, clock port drivers included. The written model holds
# no driver either way.

# Derates and loads of the SDC
set sdc_derate {early 1.0 late 1.0}
set sdc_load {}
rename set_timing_derate set_timing_derate_of_sdc
proc set_timing_derate {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set plain [lsearch -all -inline -not -glob $args -*]
  if {[llength $plain] == 1 && [llength $flags] == 1 && [lindex $flags 0] in {-early -late}} {
    dict set ::sdc_derate [string range [lindex $flags 0] 1 end] [lindex $plain 0]
  }
  set_timing_derate_of_sdc {*}$args
}
rename set_load set_load_of_sdc
proc set_load {args} {
  set plain [lsearch -all -inline -not -glob $args -*]
  if {[llength $plain] == 2} {
    foreach port [lindex $plain 1] {
      catch { dict set ::sdc_load [get_full_name $port] [lindex $plain 0] }
    }
  }
  set_load_of_sdc {*}$args
}

# Port delays count from the built tree's mean arrival, as in the layout.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef   ;# again, after the SDC's loads, as sign-off does
report_worst_slack -max
report_worst_slack -min

# CALIBRATION
# The written model's output arcs carry no derate, and its ideal ramp at each
# pin leaves the hold arcs of inputs with long nets short of sign-off. Its
# output tables are therefore scaled by the SDC's derates, and every port check
# and output table is then moved as a whole to the safe side of the worst path
# of that port, edge and clock, counted from the clock pin. Those paths are
# not this session's: the layout tool's timer splits a port net between the
# driver and the wire otherwise than sign-off's, which moves the pin's time.
# On revision B's layout BP18 it put 0.103 ns of s_axi_wdata[24]'s net ahead
# of the pin at tt, where sign-off's timer put 0.243 ns, with the same arrival
# at the register to 1 ps. The figures come from scripts/port_timing.tcl, the
# session that sign-off times the block with, which make runs on the same
# layout and parasitics (HANDOFF_FIGURES, one file a corner, written by
# scripts/compare_arcs.py --figures).
# The guard covers report rounding and the 1 ps within which that session
# must repeat sign-off's reported port paths (compare_arcs.py).
set calibration_guard 0.005   ;# ns

proc interpolate {axis values x} {
  set n [llength $axis]
  if {$n == 1} { return [lindex $values 0] }
  set i 1
  while {$i < $n - 1 && [lindex $axis $i] < $x} { incr i }
  set x0 [lindex $axis $i-1]
  set x1 [lindex $axis $i]
  set v0 [lindex $values $i-1]
  set v1 [lindex $values $i]
  return [expr {$v0 + ($v1 - $v0) * ($x - $x0) / ($x1 - $x0)}]
}

# Value of a table at point, a dict from the template's variables to values.
proc table_value {template values point} {
  lassign $template variables axes
  foreach variable $variables {
    if {![dict exists $point $variable]} { error "calibration: no value for $variable" }
  }
  if {[llength $variables] == 1} {
    return [interpolate [lindex $axes 0] $values [dict get $point [lindex $variables 0]]]
  }
  set width [llength [lindex $axes 1]]
  set column {}
  for {set row 0} {$row < [llength [lindex $axes 0]]} {incr row} {
    lappend column [interpolate [lindex $axes 1] [lrange $values [expr {$row * $width}] [expr {($row + 1) * $width - 1}]] \
      [dict get $point [lindex $variables 1]]]
  }
  return [interpolate [lindex $axes 0] $column [dict get $point [lindex $variables 0]]]
}

# Figures of the port paths: {PORT EDGE CHECK} -> {CLOCK {figure F clock_slew S slew S}},
# with no clock where the port has no clocked path for that check and edge.
proc read_figures {file} {
  set f [open $file]
  set figures {}
  set n 0
  foreach line [split [string trimright [read $f] \n] \n] {
    incr n
    set fields [split $line \t]
    if {[llength $fields] != 7} { error "calibration: $file, line $n: $line" }
    lassign $fields check port edge clock figure clock_slew slew
    if {$check ni {setup hold} || $edge ni {rise fall}} { error "calibration: $file, line $n: $line" }
    set key [list $port $edge $check]
    if {![dict exists $figures $key]} { dict set figures $key {} }
    if {$clock eq "-"} continue
    foreach number [list $figure $clock_slew] {
      if {![string is double -strict $number]} { error "calibration: $file, line $n: $line" }
    }
    dict set figures $key $clock [dict create figure $figure clock_slew $clock_slew slew $slew]
  }
  close $f
  if {$n == 0} { error "calibration: $file holds no figure" }
  return $figures
}

# Templates, and the lines of each port check and output table
proc calibrate_model {lib_file derates loads figures} {
  set lines [split [string trimright [read [set f [open $lib_file]]] \n] \n]
  close $f
  # The early times of a clock-to-output arc stand in a second timing group,
  # the one marked by an sdf_cond.
  if {[lsearch -regexp $lines {^\s*sdf_cond :}] < 0} {
    error "calibration: $lib_file marks no early times with an sdf_cond"
  }
  set templates {}
  set tables {}
  set pin ""
  set template_name ""
  for {set n 0} {$n < [llength $lines]} {incr n} {
    set line [lindex $lines $n]
    if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template_name]} {
      dict set templates $template_name {{} {}}
      continue
    }
    if {$template_name ne "" && [regexp {^\s*variable_\d : (\S+);} $line -> variable]} {
      lassign [dict get $templates $template_name] variables axes
      dict set templates $template_name [list [concat $variables $variable] $axes]
      continue
    }
    if {$template_name ne "" && [regexp {^\s*index_\d\("([^"]*)"\);} $line -> axis]} {
      lassign [dict get $templates $template_name] variables axes
      dict set templates $template_name [list $variables [concat $axes [list [split $axis ,]]]]
      continue
    }
    if {[regexp {^\s*cell\(} $line]} { set template_name "" }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance ""
      set direction ""
      continue
    }
    if {[regexp {^\s*direction : (\S+);} $line -> direction]} continue
    if {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} continue
    if {[regexp {^\s*timing\(\)} $line]} { set related ""; set type ""; set sdf_cond 0; continue }
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} continue
    if {[regexp {^\s*timing_type : (\S+);} $line -> type]} continue
    if {[regexp {^\s*sdf_cond :} $line]} { set sdf_cond 1; continue }
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\)} $line -> kind template]} {
      set role ""
      if {$type in {setup_rising hold_rising} && $direction eq "input"} { set role [string range $type 0 end-7] }
      if {$type eq "rising_edge" && $direction eq "output"} { set role [expr {$sdf_cond ? "early" : "late"}] }
      if {$role eq ""} continue
      if {[regexp {index_} [lindex $lines $n+1]]} { error "calibration: a table of $pin with its own index" }
      set first [expr {$n + 1}]
      set last $first
      while {![string match "*);*" [lindex $lines $last]]} { incr last }
      set values [regexp -all -inline -- {-?\d+(?:\.\d+)?(?:e-?\d+)?} [join [lrange $lines $first $last] " "]]
      lappend tables [dict create pin $pin direction $direction capacitance $capacitance clock $related role $role \
        edge [expr {[string match *rise* $kind] ? "rise" : "fall"}] template $template first $first last $last values $values]
    }
  }

  # Move of each table
  set moved 0
  set largest 0.0
  set largest_at ""
  set edited $lines
  foreach table $tables {
    dict with table {
      if {![dict exists $templates $template]} { error "calibration: no template $template" }
      set key [list $pin $edge [expr {$role in {setup late} ? "setup" : "hold"}]]
      if {![dict exists $figures $key]} { error "calibration: no figure of $key" }
      set paths [dict get $figures $key]
      set scale 1.0
      if {$role eq "late"} { set scale [dict get $derates late] }
      if {$role eq "early"} { set scale [dict get $derates early] }
      set values [lmap value $values { expr {$value * $scale} }]
      set offset 0.0
      if {[dict exists $paths $clock]} {
        set path [dict get $paths $clock]
        if {$direction eq "input"} {
          set point [dict create related_pin_transition [dict get $path clock_slew] \
            constrained_pin_transition [dict get $path slew]]
        } else {
          set load [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0.0}]
          set point [dict create input_net_transition [dict get $path clock_slew] \
            total_output_net_capacitance [expr {$capacitance + $load}]]
        }
        set model [table_value [dict get $templates $template] $values $point]
        set figure [dict get $path figure]
        if {$role eq "early"} {
          set offset [expr {min(0.0, $figure - $::calibration_guard - $model)}]
        } else {
          set offset [expr {max(0.0, $figure + $::calibration_guard - $model)}]
        }
      }
      if {$offset != 0.0} {
        incr moved
        if {abs($offset) > abs($largest)} { set largest $offset; set largest_at "$pin $role $edge" }
      }
      set values [lmap value $values { format %.5f [expr {$value + $offset}] }]
      set width [llength [lindex [dict get $templates $template] 1 end]]
      set rows {}
      for {set i 0} {$i < [llength $values]} {incr i $width} { lappend rows [join [lrange $values $i [expr {$i + $width - 1}]] ,] }
      set text [split " values(\"[join $rows "\",\\\n \""]\");" \n]
      if {[llength $text] != $last - $first + 1} { error "calibration: table of $pin changed its lines" }
      set edited [lreplace $edited $first $last {*}$text]
    }
  }
  set f [open $lib_file w]
  puts $f [join $edited \n]
  close $f
  puts "calibration: [llength $tables] tables, output arcs scaled by [dict get $derates late] and [dict get $derates early],\
 $moved moved, the most by [format %+.3f $largest] ns at $largest_at"
}

# VIEWS
if {"timing" in $views} {
  set lib_file $out_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $lib_file
  calibrate_model $lib_file $sdc_derate $sdc_load [read_figures $::env(HANDOFF_FIGURES)]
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
