source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/query.tcl
source $flow_dir/scan.tcl

set ::clock_tree_built 1
read_db $::env(METAL_BASE_DB)
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FINDING OBJECTS
# A cell is found by its name, and a register by its RTL name, which synthesis
# keeps ahead of a suffix. Every lookup must find exactly one object.
proc find_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
    if {[is_register $inst] && [lindex [split [plain_name $inst] {$}] 0] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] instances named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal: [plain_name $inst]/$pin has no net"
  }
  $iterm getNet
}

proc register_q {name} {
  pin_net [find_inst $name] Q
}

# An input port's net after the buffer that every switching port meets. The
# port's net may also hold an antenna diode and a load cell whose output is
# open, which the router adds.
proc port_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "metal: no port $name"
  }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[$iterm isInputSignal] && [string match *buf_* [[$inst getMaster] getName]]
        && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found [$output getNet]
    }
  }
  if {[llength $found] != 1} {
    error "metal: port $name feeds [llength $found] buffers, one expected"
  }
  return [lindex $found 0]
}

# SPARES
# Each function takes the unused spare of its kind nearest to the pin it
# serves. Its tied inputs are moved off the tie net, and an input that is not
# given stays tied.
set used {}
set changed {}

proc mark_changed {net} {
  if {$net ni $::changed} {
    lappend ::changed $net
  }
}

proc take_spare {kind x y {group {register|port|cluster_[0-9]+}}} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_($group)_${kind}_\[0-9\]+\$" $name] || $name in $::used} {
      continue
    }
    lassign [inst_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no spare $kind left"
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  return $best
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

# Builds one gate from a spare near a location and returns its output net.
proc spare_gate {kind location name inputs {group {register|port|cluster_[0-9]+}}} {
  lassign $location x y
  set inst [take_spare $kind $x $y $group]
  foreach {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "metal: [$inst getName] output is already connected"
      }
      $iterm connect $net
    }
  }
  mark_changed $net
  lappend ::gates [list $name [$inst getName]]
  return $net
}

proc location_of {inst} {
  inst_center $inst
}

# Puts a gate in front of a register's D pin: the old D net becomes the
# gate's input named by old_pin.
proc gate_d_pin {flop kind name old_pin inputs {group {register|port|cluster_[0-9]+}}} {
  set d [$flop findITerm D]
  set old [$d getNet]
  set net [spare_gate $kind [location_of $flop] $name [concat [list $old_pin $old] $inputs] $group]
  connect_pin $flop D $net
  return $net
}

set gates {}

# The global router follows the edits from here on.
global_route -start_incremental

# REGISTER SIDE
# The spare flops take the register side's reset ahead of the buffers that
# repair put before the register block's reset pins. That wide net reaches
# pins drawn on met1 (SET_B of sdfstp), where the rerouted net got router
# contacts to li1 beside the cells' own, which breaks ct.1_b.
set reset_net [pin_net [find_inst u_registers.enable] RESET_B]
while {[regexp {__(clk)?buf_[0-9]+$} [[[[$reset_net getFirstOutput] getInst] getMaster] getName]]} {
  set reset_net [[[[$reset_net getFirstOutput] getInst] findITerm A] getNet]
}
set data_held [register_q u_registers.data_held]
set group [lmap bit {0 1 2 3 4 5 6 7} {find_inst spare_register_sdfrtp_$bit}]
set group_centre [location_of [lindex $group 0]]
set port_side [location_of [find_inst u_registers.s_axi_rdata\[16\]]]

# LOAD SELECTS
# The select of a group of registers' hold logic is the one net that feeds
# the data pin gate of each of them. Inverters and buffers that repair put
# on the data pin or on the select are passed over, since a hold buffer may
# stand before the pin and the gates can read both senses of the select. Its sense is found by propagating constants: the value at which a
# register's data pin follows its own output is the hold value.
proc buffer_root {net} {
  while {[regexp {__(clk)?(inv|buf)_[0-9]+$} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}

proc load_select {flops} {
  set common {}
  foreach flop $flops {
    set roots {}
    foreach iterm [[[[buffer_root [pin_net $flop D]] getFirstOutput] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
        lappend roots [[buffer_root [$iterm getNet]] getName]
      }
    }
    if {$flop eq [lindex $flops 0]} {
      set common [lsort -unique $roots]
    } else {
      set kept {}
      foreach name $common {
        if {$name in $roots} {
          lappend kept $name
        }
      }
      set common $kept
    }
  }
  if {[llength $common] != 1} {
    error "metal: [llength $common] nets common to the data gates of [plain_name [lindex $flops 0]] and the rest, one expected"
  }
  set select [[ord::get_db_block] findNet [lindex $common 0]]
  set driver [$select getFirstOutput]
  set select_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set probe [lindex $flops end]
  set probe_q [sta::find_pin "[$probe getName]/Q"]
  set probe_d [sta::find_pin "[$probe getName]/D"]
  set hold_value ""
  foreach value {0 1} {
    set follows 1
    foreach q {0 1} {
      set_case_analysis $value $select_pin
      set_case_analysis $q $probe_q
      if {[sta::pin_sim_logic_value $probe_d] ne $q} {
        set follows 0
      }
      unset_case_analysis $probe_q
      unset_case_analysis $select_pin
    }
    if {$follows} {
      set hold_value $value
    }
  }
  if {$hold_value eq ""} {
    error "metal: the sense of [$select getName] could not be found"
  }
  list $select $hold_value
}

# HELD LAYERS
# The layers from via3 up are the base's, so a net that the revision taps must
# have no wire or via there in the base: its wires are routed again below met4.
proc held_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set names {}
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend names [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend names [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } elseif {[$decoder getLayer] ne "NULL"} {
      lappend names [[$decoder getLayer] getName]
    }
    foreach name $names {
      if {$name in {met4 met5}} {
        dict set layers $name 1
      }
    }
  }
  dict keys $layers
}

# A select can be read in either sense: from its own net, from the output of
# an inverter or buffer that reads it, or from the input of the inverter that
# drives it. Returns net and sense pairs, its own net first.
proc select_forms {select} {
  set forms [list $select 0]
  foreach iterm [$select getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    set inverted 1
    if {$output eq "NULL"} {
      set output [$inst findITerm X]
      set inverted 0
    }
    if {[regexp {__(inv|buf)_[0-9]+$} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend forms [$output getNet] $inverted
    }
  }
  set driver [[$select getFirstOutput] getInst]
  if {[regexp {__inv_[0-9]+$} [[$driver getMaster] getName]]} {
    lappend forms [[$driver findITerm A] getNet] 1
  }
  return $forms
}

# Takes the first form of a select whose wires keep below met4, with the
# value at which the registers hold in that form.
proc tap_select {select hold_value what} {
  foreach {net inverted} [select_forms $select] {
    set held [held_layers $net]
    if {[llength $held] == 0} {
      set hold [expr {$inverted ? 1 - $hold_value : $hold_value}]
      puts "metal: $what taken from [$net getName], hold at $hold"
      return [list $net $hold]
    }
    puts "metal: $what form [$net getName] uses [join $held {, }] in the base, passed over"
  }
  error "metal: every form of the $what uses met4 or met5 in the base"
}

set control_flops [concat [list [find_inst u_registers.enable] [find_inst u_registers.half_match]] \
  [lmap bit {0 1 2 3 4 5 6} {find_inst u_registers.ring_offset\[$bit\]}]]
lassign [load_select $control_flops] control_select hold_value
puts "metal: CONTROL write select [$control_select getName], hold at $hold_value"
lassign [tap_select $control_select $hold_value "CONTROL write select"] control_select hold_value

# Write data and strobe as the slave sees them, from the holding registers or
# the ports.
set write_data {}
foreach bit {0 1 2 3 4 5 6 7} {
  set field [expr {16 + $bit}]
  lappend write_data [spare_gate mux2 $port_side lane_mask_write_data_$bit [list \
    A0 [port_input s_axi_wdata\[$field\]] A1 [register_q u_registers.held_data\[$field\]] S $data_held] port]
}
set strobe [spare_gate mux2 $port_side lane_mask_write_strobe [list \
  A0 [port_input s_axi_wstrb\[2\]] A1 [register_q u_registers.held_strobe\[2\]] S $data_held] port]

# The mask loads when the CONTROL write is applied with byte 2 strobed. With
# test_mode high the select comes late, from rst_n through the bypassed
# synchronizer within its 10 ns bound, so each pair of mask flops has a load
# gate of its own beside it: one gate for all eight slews too slowly.
if {$hold_value == 1} {
  set strobe_low [spare_gate inv $group_centre lane_mask_write_strobe_low [list A $strobe]]
}
set loads {}
foreach pair {0 1 2 3} {
  set place [location_of [lindex $group [expr {2 * $pair}]]]
  if {$hold_value == 1} {
    lappend loads [spare_gate nor2 $place lane_mask_load_$pair [list A $control_select B $strobe_low]]
  } else {
    set load_low [spare_gate nand2 $place lane_mask_load_low_$pair [list A $control_select B $strobe]]
    lappend loads [spare_gate inv $place lane_mask_load_$pair [list A $load_low]]
  }
}

# The spare flops' reset pins leave the tie net for a strong buffer on the
# register side's reset, so the wide reset net gains one input and not eight
# reset pins and their wires, which took its driver over its capacitance and
# slew limits.
set mask_reset [spare_gate buf [location_of [[$reset_net getFirstOutput] getInst]] lane_mask_reset [list A $reset_net]]

# The spare flops' D pins leave the tie net for the hold mux.
set mask {}
foreach bit {0 1 2 3 4 5 6 7} flop $group {
  set q [pin_net $flop Q]
  lappend mask $q
  set next [spare_gate mux2 [location_of $flop] lane_mask_next_$bit \
    [list A0 $q A1 [lindex $write_data $bit] S [lindex $loads [expr {$bit / 2}]]]]
  connect_pin $flop D $next
  connect_pin $flop RESET_B $mask_reset
}

# The mask bits leave the register block through strong buffers, toward the
# lanes and the read data at the port.
set mask_far {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend mask_far [spare_gate buf $group_centre lane_mask_far_$bit [list A [lindex $mask $bit]]]
}

# READBACK
# A read of CONTROL (araddr[7:2] = 1) is taken at the edge where the read data
# registers load, whose select is found as for CONTROL. The select reaches
# the eight muxes through a strong buffer.
set read_flops [lmap bit {0 1 2 3 4 5 6 7} {find_inst u_registers.s_axi_rdata\[[expr {16 + $bit}]\]}]
lassign [load_select $read_flops] read_select read_hold
puts "metal: read data select [$read_select getName], hold at $read_hold"
set read_select_root $read_select
set read_load [expr {1 - $read_hold}]
lassign [tap_select $read_select $read_hold "read data select"] read_select read_hold
if {$read_hold == 0} {
  set read_select [spare_gate inv $port_side control_read_take_low [list A $read_select] port]
}
set address [lmap bit {2 3 4 5 6 7} {port_input s_axi_araddr\[$bit\]}]
lassign $address a2 a3 a4 a5 a6 a7
set high_76 [spare_gate nor2 $port_side control_read_76 [list A $a7 B $a6] port]
set high_54 [spare_gate nor2 $port_side control_read_54 [list A $a5 B $a4] port]
set take_3 [spare_gate nor2 $port_side control_read_3 [list A $a3 B $read_select] port]
set upper_low [spare_gate nand2 $port_side control_read_upper [list A $high_76 B $high_54] port]
set lower_low [spare_gate nand2 $port_side control_read_lower [list A $take_3 B $a2] port]
set control_read_gate [spare_gate nor2 $port_side control_read_gate [list A $upper_low B $lower_low] port]
set control_read [spare_gate buf $port_side control_read [list A $control_read_gate] port]

# Each mask bit joins its read data register through a mux on the register's
# D pin, whose net the base keeps below met4. The gate that loads the register
# may be a weak cell that stands beside it: where no spare mux stands within
# reach of that gate, the mux goes ahead of the gate, on its data input, so
# that the gate keeps its short wire and the long one is driven by the read
# data's own driver. The mask bit then enters in the sense in which the gate
# passes the data, found by propagating constants with the select at its
# load value.
proc nearest_spare_distance {kind x y group} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_($group)_${kind}_\[0-9\]+\$" $name] || $name in $::used} {
      continue
    }
    lassign [inst_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc reads_net {net root} {
  if {[buffer_root $net] eq $root} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [buffer_root [$iterm getNet]] eq $root} {
      return 1
    }
  }
  return 0
}

proc load_gate {flop} {
  [[buffer_root [pin_net $flop D]] getFirstOutput] getInst
}

proc data_input {flop select_root} {
  set gate [load_gate $flop]
  set q [pin_net $flop Q]
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[reads_net $net $select_root] || [reads_net $net $q]} {
      continue
    }
    lappend found $iterm
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] data inputs on the load gate of [plain_name $flop], one expected"
  }
  list $gate [lindex $found 0]
}

proc data_sense {flop iterm select_root load_value} {
  set driver [[$select_root getFirstOutput] getInst]
  set select_pin [sta::find_pin "[$driver getName]/[[[$select_root getFirstOutput] getMTerm] getName]"]
  set data_driver [[$iterm getNet] getFirstOutput]
  set data_pin [sta::find_pin "[[$data_driver getInst] getName]/[[$data_driver getMTerm] getName]"]
  set d_pin [sta::find_pin "[$flop getName]/D"]
  set seen {}
  foreach value {0 1} {
    set_case_analysis $load_value $select_pin
    set_case_analysis $value $data_pin
    lappend seen [sta::pin_sim_logic_value $d_pin]
    unset_case_analysis $data_pin
    unset_case_analysis $select_pin
  }
  if {$seen eq {0 1}} {
    return 0
  } elseif {$seen eq {1 0}} {
    return 1
  }
  error "metal: the D pin of [plain_name $flop] does not follow its data input ($seen)"
}

set mux_reach 60   ;# um from a load gate to a spare mux on its D pin
foreach flop $read_flops bit {0 1 2 3 4 5 6 7} {
  set gate [load_gate $flop]
  lassign [location_of $gate] gx gy
  set distance [nearest_spare_distance mux2 $gx $gy port]
  if {$distance ne "" && $distance <= $mux_reach * $dbu} {
    gate_d_pin $flop mux2 control_read_data_$bit A0 [list A1 [lindex $mask_far $bit] S $control_read] port
    continue
  }
  lassign [data_input $flop $read_select_root] gate data_pin
  set mask_bit [lindex $mask_far $bit]
  if {[data_sense $flop $data_pin $read_select_root $read_load]} {
    set mask_bit [spare_gate inv [location_of $gate] control_read_mask_low_$bit [list A $mask_bit]]
  }
  set old [$data_pin getNet]
  set held [held_layers $old]
  if {[llength $held] > 0} {
    error "metal: the data input of [plain_name $flop] uses [join $held {, }] in the base"
  }
  set net [spare_gate mux2 [location_of $gate] control_read_data_$bit [list A0 $old A1 $mask_bit S $control_read]]
  connect_pin $gate [[$data_pin getMTerm] getName] $net
  puts [format "metal: read data %d enters ahead of its load gate %s, the nearest mux being %.0f um away" \
    [expr {16 + $bit}] [$gate getName] [expr {$distance / double($dbu)}]]
}

# LANES
# Each lane's carry register takes its valid through a mux whose other input
# stays tied low, selected by its mask bit. The bit's long wire ends on a
# second strong buffer beside the lane, so it meets a large gate and no mux
# pin.
foreach lane {0 1 2 3 4 5 6 7} {
  set carry [find_inst u_lane_$lane.stub_valid]
  set near [spare_gate buf [location_of $carry] lane_mask_near_$lane [list A [lindex $mask_far $lane]]]
  gate_d_pin $carry mux2 lane_valid_masked_$lane A0 [list S $near]
  lassign [location_of $carry] x y
  puts [format "metal: lane %d carry register at (%.0f, %.0f) um" $lane [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

# REVISION
# Bit 1 of the revision number moves from the low to the high output of its
# own tie cell.
set tie [find_inst u_registers.u_revision.gen_bit\[1\].u_tie]
set low [pin_net $tie LO]
set high [[$tie findITerm HI] getNet]
if {$high eq "NULL"} {
  set high [odb::dbNet_create $block revision_bit_1_high]
  [$tie findITerm HI] connect $high
}
foreach iterm [$low getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    connect_pin $inst $pin $high
  }
}
mark_changed $low

# Spares that now serve keep the protection from repair that they had.
foreach name $used {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# CHANGE LIST
foreach gate $gates {
  puts "metal: [lindex $gate 0] on [lindex $gate 1]"
}
puts "metal: [llength $used] spare cells used, [llength $changed] nets changed"

# ROUTING
# The changed nets lose their wires and are routed again below met4. The base
# keeps every net that a metal revision taps below met4, so no met4 wire goes
# with them. The wires of every net that reaches met4 or met5, and of the
# clock nets, are fixed while the router runs, because the router otherwise
# moves them to make way. Other neighbours may move on met1 to met3, which the
# port spares need: with every wire fixed, pins of abutting spares at the port
# could not be reached and long changed nets broke the antenna rule.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set fixed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"
      && ([$net getSigType] eq "CLOCK" || [llength [held_layers $net]] > 0)} {
    $net setWireType FIXED
    lappend fixed $net
  }
}
puts "metal: [llength $changed] nets routed again, [llength $fixed] wires fixed"
set metal_nets [lmap net $changed {string map {[ \\[ ] \\]} [$net getName]}]
set metal_layers met1-met3
set metal_route_args {}
if {[info exists ::env(PNR_METAL_LAYERS)] && $::env(PNR_METAL_LAYERS) ne ""} {
  source $::env(PNR_METAL_LAYERS)
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/7_eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer [lindex [split $metal_layers -] end] {*}$metal_route_args
foreach net $fixed {
  $net setWireType ROUTED
}
set antennas [check_antennas -report_file $reports_dir/7_eco_antennas.rpt]
save_stage 7_eco def verilog

# RESULT
# A route that did not close, or an antenna that only a diode could cure,
# fails the stage, because no cell may be added.
set in [open $reports_dir/7_eco_drc.rpt]
set drc [regexp -all -line {^violation type:} [read $in]]
close $in
puts "metal: $drc routing violations, $antennas antenna violations"
if {$drc > 0 || $antennas > 0} {
  error "metal: the changed nets did not route clean"
}
