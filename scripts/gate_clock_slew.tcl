# Slew of the clock gates' clock pins at the typical corner, which sign-off's
# clock-slew check leaves out (it judges the registers' clock pins). Reads a
# sign-off run's final layout and typical parasitics, and prints every gate's
# clock pin, worst first, with the count above the limit. A report, not a pass
# or fail: run with OpenROAD from the project's root,
#   SIGNOFF_RUN=build/signoff/stub_pair_filter openroad -exit scripts/gate_clock_slew.tcl
set limit 0.150   ;# ns, sign-off's clock-pin limit at the typical corner

proc fail {message} {
  puts "gate_clock_slew: $message"
  exit 1
}
if {![info exists ::env(SIGNOFF_RUN)]} { fail "no SIGNOFF_RUN given" }
set run $::env(SIGNOFF_RUN)
set odb $run/layout/final.odb
set spef $run/parasitics/tt_025C_1v80.spef
foreach file [list $odb $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}

set libs $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $odb
read_spef $spef
set ::env(SIGNOFF_CORNER) tt_025C_1v80
set ::env(SIGNOFF_ROLE) typical
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef   ;# again, after the constraints' loads

set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_clock_gate] || ![get_property $pin is_clock]} continue
  sta::redirect_string_begin
  report_slews -digits 6 $pin
  set text [sta::redirect_string_end]
  set slews [regexp -all -inline {\s[\^v]\s+-?[0-9.]+:(-?[0-9.]+)} $text]
  if {[llength $slews] != 4} { fail "unreadable slew of [get_full_name $pin]: $text" }
  lappend rows [list [expr {max([lindex $slews 1], [lindex $slews 3])}] [get_full_name $pin]]
}
if {[llength $rows] == 0} { fail "no clock gate found" }
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} { incr over }
}
puts [format "gate_clock_slew: %s, %d clock gates, %d above %.0f ps at tt" $run [llength $rows] $over [expr {$limit * 1000}]]
foreach row $rows {
  puts [format "%8.1f ps  %s" [expr {[lindex $row 0] * 1000}] [lindex $row 1]]
}
