source [file join [file dirname [info script]] .. flow settings common.tcl]

proc fail {message} {
  puts "clock_report: $message"
  exit 1
}

# DESIGN
set layout $::env(CLOCK_LAYOUT)
if {![file readable $layout]} {
  fail "cannot read $layout"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
define_corners {*}[dict keys $corners]
dict for {corner lib} $corners {
  read_liberty -corner $corner $cell_lib_dir/$lib
  read_liberty -corner $corner $::env(RESULTS_DIR)/macros/${bank_master}_$corner.lib
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# TIMING
# Derates are taken off, so that early and late arrivals agree and the figures
# are plain insertion delays.
read_sdc $::env(CLOCK_SDC)
source $platform_dir/setRC.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# A register's figure is the arrival of the clock's rising edge at its clock
# pin, less the time of that edge. The banks and the clock gates are left out.
# The SRAM's view does not mark it as a macro, so it is also known by name.
proc is_flop {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::bank_master} {
    return 0
  }
  expr {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}
}

proc rising_arrivals {clock corner} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the constraints define no clock $clock"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![is_flop $pin]} {
      continue
    }
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "no arrival of $clock at [get_full_name $pin] in $corner"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2 - $edge}]
  }
  return $found
}

set clocks {clk axi_clk}
set seen {}
set table {}
foreach clock $clocks {
  foreach corner [dict keys $corners] {
    set arrivals [rising_arrivals $clock $corner]
    if {[dict size $arrivals] == 0} {
      fail "$clock reaches no register"
    }
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set table $clock $corner [list [llength $values] $low $mean $high]
    foreach pin [dict keys $arrivals] {
      dict set seen $pin $clock
    }
  }
}

# Every register must belong to one of the clocks, or its arrival is missing
# from the figures. Spare flops whose clock pin is tied to a constant are
# counted apart.
set missing {}
set tied 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![is_flop $pin] || [dict exists $seen [get_full_name $pin]]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  } else {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] registers take neither clock, such as [lindex $missing 0]"
}

# REPORT
puts ""
puts "$tied spare flops with their clock tied to a constant, in no clock's figures"
puts "Clock insertion delay, propagated clocks, [file tail $layout] with [file tail $::env(CLOCK_SDC)] (ns)"
dict for {corner lib} $corners {
  puts "  $corner: [file rootname $lib]"
}
puts ""
puts [format "%-8s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max skew]
foreach clock $clocks {
  foreach corner [dict keys $corners] {
    lassign [dict get $table $clock $corner] count low mean high
    puts [format "%-8s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
  }
}
puts ""
foreach corner [dict keys $corners] {
  set gap [expr {[lindex [dict get $table clk $corner] 2] - [lindex [dict get $table axi_clk $corner] 2]}]
  puts [format "mean clk - mean axi_clk at %-6s %+8.3f" $corner $gap]
}
