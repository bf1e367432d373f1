set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl

# The only output hold that the kit states for the macro is its Verilog
# model's T_HOLD, one time unit (1 ns here) after each rising edge of clk1,
# which the model calls arbitrary. The Liberty view has only a falling-edge
# arc on dout1. The register's clock may arrive at most that much after clk1.
set margin 1.0

proc fail {message} {
  puts "check_sram_hold: $message"
  exit 1
}

set corner $::env(CHECK_CORNER)
if {![dict exists $corners $corner]} {
  fail "no corner $corner, use one of [dict keys $corners]"
}
set corner_name [regsub {^sky130_fd_sc_hd__(.*)\.lib$} [dict get $corners $corner] {\1}]
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN
# One corner a session, with the constraints' 5% derates: every register's
# arrival below is its late one and every clk1 arrival its early one, and no
# credit is taken for the clock path that both share.
read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_liberty $cell_lib_dir/[dict get $corners $corner]
read_liberty $::env(RESULTS_DIR)/macros/${bank_master}_$corner.lib
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# BANKS
# A bank is the instance path above its SRAM wrapper, and its read register
# keeps the RTL name read_data with a bit index and a suffix.
set banks {}
foreach macro [get_cells -hierarchical -filter "ref_name == $bank_master"] {
  set name [get_full_name $macro]
  if {![regexp {^(.+)\.u_sram\.u_macro$} $name -> bank]} {
    fail "$name is not a bank's SRAM"
  }
  set clock_pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name == clk1"]
  if {[llength $clock_pin] != 1} {
    fail "no clk1 pin on $name"
  }
  dict set banks $bank clock_pin $clock_pin
  dict set banks $bank registers {}
}
if {[dict size $banks] != 8} {
  fail "[dict size $banks] instances of $bank_master found, 8 expected"
}

foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![regexp {^(.+)\.read_data\[([0-9]+)\]} $name -> bank bit] || ![dict exists $banks $bank]} {
    continue
  }
  if {[dict exists $banks $bank registers $bit]} {
    fail "two registers for bit $bit of $bank"
  }
  dict set banks $bank registers $bit $pin
}

# Every bit of dout1 that drives a load needs its register. Synthesis removes
# the registers of bits that nothing reads, and then the bit drives nothing.
dict for {bank info} $banks {
  set macro [get_cells -of_objects [dict get $info clock_pin]]
  set bits 0
  set read 0
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {![regexp {^dout1\[([0-9]+)\]$} [get_property $pin lib_pin_name] -> bit]} {
      continue
    }
    incr bits
    set loads {}
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    set has_register [dict exists $info registers $bit]
    if {[llength $loads] > 0 && !$has_register} {
      fail "dout1\[$bit\] of $bank drives a load but no read_data register"
    }
    if {[llength $loads] == 0 && $has_register} {
      fail "$bank has a read_data register for bit $bit, whose dout1 drives nothing"
    }
    incr read [expr {[llength $loads] > 0}]
  }
  if {$bits != 32} {
    fail "$bank shows $bits pins of dout1, 32 expected"
  }
  if {$read == 0 || $read != [dict size [dict get $info registers]]} {
    fail "$bank has [dict size [dict get $info registers]] read_data registers for $read bits of dout1 read"
  }
}

# ARRIVALS
puts [format "SRAM read register clock against clk1 at %s, %s with %s, margin %.3f ns" \
  $corner_name [file tail $::env(CHECK_DEF)] [file tail $::env(CHECK_SPEF)] $margin]
puts [format "%-10s %-14s %4s %10s %10s %10s  %s" bank corner bits clk1 register difference verdict]
set failures 0
dict for {bank info} $banks {
  set clock_pin [dict get $info clock_pin]
  set clock [get_property $clock_pin clocks]
  if {[llength $clock] != 1} {
    fail "[get_full_name $clock_pin] takes [llength $clock] clocks, 1 expected"
  }
  set early [get_property $clock_pin arrival_min_rise]
  if {![string is double -strict $early]} {
    fail "no arrival at [get_full_name $clock_pin]"
  }

  set late ""
  dict for {bit pin} [dict get $info registers] {
    if {[get_property $pin clocks] ne $clock} {
      fail "[get_full_name $pin] is not clocked by [get_name $clock] alone"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    if {$late eq "" || $arrival > $late} {
      set late $arrival
      set latest [get_full_name $pin]
    }
  }

  set difference [expr {$late - $early}]
  if {$difference > $margin} {
    set verdict "FAIL  $latest"
    incr failures
  } else {
    set verdict ok
  }
  puts [format "%-10s %-14s %4d %10.3f %10.3f %+10.3f  %s" $bank $corner_name \
    [dict size [dict get $info registers]] $early $late $difference $verdict]
}

set count [dict size $banks]
if {$failures > 0} {
  puts [format "check_sram_hold: FAIL at %s, %d of %d banks clock their read register more than %.3f ns after clk1" \
    $corner_name $failures $count $margin]
  exit 1
}
puts [format "check_sram_hold: %d banks clock their read register at most %.3f ns after clk1 at %s" \
  $count $margin $corner_name]
