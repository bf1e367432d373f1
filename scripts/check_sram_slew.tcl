set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl

set limit 0.5

# DESIGN
# The slow corner alone is loaded, so every slew read below is the ss one.
read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_liberty $cell_lib_dir/[dict get $corners slow]
read_liberty $::env(RESULTS_DIR)/macros/${bank_master}_slow.lib
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# SLEWS
# Worst rising or falling slew at each input pin of every bank, grouped by
# pin name without the bit index.
set worst [dict create]
set checked 0
foreach inst [get_cells -hierarchical -filter "ref_name == $bank_master"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} group
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slew [get_full_name $pin]]
    }
    incr checked
  }
}
if {$checked == 0} {
  puts "check_sram_slew: no input pins of $bank_master found"
  exit 1
}

set failures 0
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slew pin
  if {$slew > $limit} {
    set verdict FAIL
    incr failures
  } else {
    set verdict ok
  }
  puts [format "%-5s %-8s %.3f ns at %s" $verdict $group $slew $pin]
}
if {$failures > 0} {
  puts "check_sram_slew: $failures pin groups above $limit ns"
  exit 1
}
puts "check_sram_slew: $checked SRAM inputs at or below $limit ns at ss"
