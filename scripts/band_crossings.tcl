set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl
source $flow_dir/query.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $::env(CROSSING_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set geometry [bank_geometry $bank_master]
lassign [dict get $geometry band] band_y0 band_y1
set gap_edges [dict get $geometry gaps]

# UNIT OF A REGISTER OR MACRO
# Gates lose their path in a flat netlist, so only registers, clock gates and
# macros are named here. Top-level registers are grouped by what they carry.
proc named_unit {name} {
  foreach {pattern unit} {
    {^u_combiner_([0-9]+)\.}   combiner
    {^u_bank_([0-9]+)\.}       bank
    {^u_lane_([0-9]+)\.}       lane
    {^gen_row\[([0-9]+)\]\.}   row
  } {
    if {[regexp $pattern $name -> index]} {
      return ${unit}_$index
    }
  }
  foreach {pattern unit} {
    {^u_selector\.}            selector
    {^u_sequencer\.}           sequencer
    {^u_queue\.}               queue
    {^u_registers\.}           registers
    {^u_(core|axi)_reset_sync} reset
    {^frame_offset}            frame_offset
    {^broadcast_|^u_broadcast} broadcast
    {^row_}                    row_config
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# UNITS OF ALL CELLS
# Each gate joins the unit of the nearest register or macro that it feeds,
# searched backwards level by level from every register input.
array set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [is_register $inst]} {
    set unit [named_unit [plain_name $inst]]
    if {$unit ne ""} {
      set unit_of($inst) $unit
      lappend queue $inst
    }
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[info exists unit_of($source)]} {
          continue
        }
        set unit_of($source) $unit_of($inst)
        lappend next $source
      }
    }
  }
  set queue $next
}

proc unit {inst} {
  if {[info exists ::unit_of($inst)]} {
    return $::unit_of($inst)
  }
  return other
}

# PLACES
proc place_of {x y} {
  if {$y > $::band_y1} {
    set side north
  } elseif {$y < $::band_y0} {
    set side south
  } else {
    return band
  }
  set names {west A B C east}
  set index 0
  foreach {x0 x1} $::gap_edges {
    if {$x <= $x1} {
      return "$side [lindex $names $index]"
    }
    incr index
  }
  return "$side east"
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

# CROSSING NETS
# A net crosses an edge of the band when it has pins on both sides of it.
# Nets whose only pins beyond the edge are scan inputs or scan enables are
# counted as scan, and those whose loads are clock pins as clocks.
set clock_pins {CLK CLK_N clk0 clk1}
set scan_pins {SCD SCE}
array set edge_count {}
array set by_kind {}
array set by_channel {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  set driver_unit ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # A bank spans its whole row, so its pins are taken at their own shapes.
    if {[$master getType] eq "BLOCK"} {
      set xy [box_center [$iterm getBBox]]
    } else {
      set xy [box_center [$inst getBBox]]
    }
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver_unit [unit $inst]
      set role driver
    } elseif {$name in $clock_pins} {
      set role clock
    } elseif {$name in $scan_pins} {
      set role scan
    } else {
      set role load
    }
    lappend pins [list [place_of {*}$xy] $role [unit $inst]]
  }
  foreach bterm [$net getBTerms] {
    set xy [box_center [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_unit "port [$bterm getName]"
      set role driver
    } else {
      set role load
    }
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    lappend pins [list [place_of {*}$xy] $role port:$port]
  }
  if {$driver_unit eq ""} {
    continue
  }
  regsub {\[[0-9]+\]$} $driver_unit {} driver_unit
  foreach edge {north south} {
    set inside 0
    set outside {}
    foreach pin $pins {
      lassign $pin place role pin_unit
      if {[lindex $place 0] eq $edge} {
        lappend outside $pin
      } else {
        set inside 1
      }
    }
    if {!$inside || [llength $outside] == 0} {
      continue
    }
    set roles [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    if {"clock" in $roles} {
      set kind clock
    } elseif {[llength [lsearch -all -inline -exact [lmap pin $outside {lindex $pin 1}] load]] == 0
              && [lsearch -exact [lmap pin $outside {lindex $pin 1}] driver] < 0} {
      set kind scan
    } else {
      set loads [lsort -unique [lmap pin $pins {
        if {[lindex $pin 1] ne "load"} continue
        regsub {_[0-9]+$} [lindex $pin 2] {_N}
      }]]
      regsub {_[0-9]+$} $driver_unit {_N} driver
      set kind "$driver -> [join $loads {, }]"
    }
    incr edge_count($edge)
    incr by_kind($edge,$kind)
    foreach channel [lsort -unique [lmap pin $outside {lindex $pin 0 1}]] {
      incr by_channel($edge,$channel)
    }
  }
}

# REPORT
puts [format "band %.1f to %.1f um" $band_y0 $band_y1]
foreach edge {north south} {
  puts [format "\n%s edge: %d nets" $edge [expr {[info exists edge_count($edge)] ? $edge_count($edge) : 0}]]
  set channels {}
  foreach channel {west A B C east} {
    if {[info exists by_channel($edge,$channel)]} {
      lappend channels "$channel $by_channel($edge,$channel)"
    }
  }
  puts "  by channel: [join $channels {, }]"
  set rows {}
  foreach key [array names by_kind $edge,*] {
    lappend rows [list [string range $key [string length $edge,] end] $by_kind($key)]
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
  }
}

# CELLS BY PLACE
# Where each unit's cells stand: the band, or a channel or margin north or
# south of it.
array set cells {}
set places {band}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set place [place_of {*}[box_center [$inst getBBox]]]
  regsub {_[0-9]+$} [unit $inst] {_N} unit_name
  incr cells($unit_name,$place)
  if {$place ni $places} {
    lappend places $place
  }
}
puts "\ncells by place"
set units [lsort -unique [lmap key [array names cells] {lindex [split $key ,] 0}]]
set places [lsort $places]
puts [format "  %-14s %s" unit [join [lmap place $places {format %9s [string map {{ } _} $place]}] ""]]
foreach unit_name $units {
  set counts {}
  foreach place $places {
    lappend counts [format %9d [expr {[info exists cells($unit_name,$place)] ? $cells($unit_name,$place) : 0}]]
  }
  puts [format "  %-14s %s" $unit_name [join $counts ""]]
}
