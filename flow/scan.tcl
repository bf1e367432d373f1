# FLOP REPLACEMENT

proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} $name -> prefix base drive]} {
    return NULL
  }
  foreach candidate [list $prefix\s${base}_$drive $prefix\s${base}_1] {
    set twin [[ord::get_db] findMaster $candidate]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return NULL
}

# Flops are replaced by their scan twins before the die is sized, so the
# utilization target counts scan area. The scan pins stay open until the
# chains are stitched after the first placement.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set replaced 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      lappend missing [$inst getName]
      continue
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links {
      [$inst findITerm $pin] connect $net
    }
    incr replaced
  }
  if {[llength $missing] > 0} {
    error "scan: no scan twin for [llength $missing] flops, such as [lindex $missing 0]"
  }
  puts "scan: $replaced flops replaced by scan flops"
  return $replaced
}

# CLOCK TRACING

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A A_N} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc flop_clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# A chain must never end on the first stage of a reset synchronizer, which
# the netlist shows only by name.
proc is_sync_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::scan_sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc find_sync_first_stages {flops} {
  set found {}
  foreach inst $flops {
    if {[is_sync_first_stage $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "scan: no synchronizer first stage matches $::scan_sync_patterns"
  }
  return $found
}

# CHAIN ORDER

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops along a strip: up the west half and down the east half, in
# short serpentine rows, so a chain starts and ends at the south edge.
proc order_strip {flops row_height} {
  set centers {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend centers [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $centers]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set order {}
  foreach side [list $west $east] direction {increasing decreasing} {
    set rows [dict create]
    foreach item $side {
      dict lappend rows [expr {[lindex $item 2] / $row_height}] $item
    }
    set keys [lsort -integer -$direction [dict keys $rows]]
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc split_by_x {flops count} {
  set sorted {}
  foreach inst $flops {
    lappend sorted [list $inst [lindex [inst_center $inst] 0]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set strips {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $sorted $first $last] {
      lappend strip [lindex $item 0]
    }
    lappend strips $strip
  }
  return $strips
}

# STITCHING

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Moves an output port off the constant that drives it in the RTL onto the
# chain's last flop, and drops the tie cell if nothing else uses it.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match *__conb_* [[$tie getMaster] getName]]} {
          set other 0
          foreach iterm [$tie getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $old && [$iterm getSigType] eq "SIGNAL"} {
              set other 1
            }
          }
          if {!$other} {
            odb::dbInst_destroy $tie
          }
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Each scan output is the chain's last flop ANDed with the scan enable, so
# that outside shift it is low, and known from reset on even where the last
# flop has no reset. The gate stands beside that flop.
proc gate_scan_output {index data enable last} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_out_gate]
  if {$master eq "NULL"} {
    error "scan: no cell $::scan_out_gate"
  }
  set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $enable
  [$gate findITerm X] connect $net
  lassign [inst_center $last] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $net
}

proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }

  set sync_stages [find_sync_first_stages $flops]
  puts "scan: [llength $sync_stages] synchronizer first stages kept off the chain ends"

  # DOMAINS
  set domains [dict create]
  foreach inst $flops {
    set root [clock_root [flop_clock_pin $inst]]
    if {$root eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
  }
  foreach root [dict keys $domains] {
    if {![dict exists $::scan_chains_per_clock $root]} {
      error "scan: [llength [dict get $domains $root]] flops on $root, which has no chains"
    }
  }

  # CHAINS
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] * $::scan_row_pitch}]
  set chains {}
  dict for {root first_chain} $::scan_first_chain {
    set count [dict get $::scan_chains_per_clock $root]
    set strips [split_by_x [dict get $domains $root] $count]
    for {set i 0} {$i < $count} {incr i} {
      lappend chains [expr {$first_chain + $i}] $root [order_strip [lindex $strips $i] $row_height]
    }
  }

  set out [open $chain_file w]
  foreach {index root order} [lsort -stride 3 -integer -index 0 $chains] {
    # Falling-edge flops shift first, then the rising-edge flops take their value.
    set falling {}
    set rising {}
    foreach inst $order {
      if {[$inst findITerm CLK_N] ne "NULL"} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order [concat $falling $rising]
    for {set turn 0} {$turn < [llength $order] && [is_sync_first_stage [lindex $order end]]} {incr turn} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {[is_sync_first_stage [lindex $order end]]} {
      error "scan: chain $index can only end on a synchronizer's first stage"
    }

    set previous [port_net $::scan_in_port\[$index\]]
    set scan_en [port_net $::scan_enable_port]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_en
      set previous [output_net $inst]
    }
    drive_port $::scan_out_port\[$index\] [gate_scan_output $index $previous $scan_en [lindex $order end]]

    puts $out "chain $index $root [llength $order] $::scan_in_port\[$index\] $::scan_out_port\[$index\]"
    foreach inst $order {
      puts $out "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $index on $root, [llength $order] flops"
  }
  close $out
}

# SCAN ENABLE TREE

proc bbox_center {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $points]
  list [expr {$sx / $n}] [expr {$sy / $n}]
}

# Splits loads in two along the longer side until each group fits one
# buffer. Every item is {iterm x y}.
proc cluster_loads {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer -index 1 $items]
  set ys [lsort -integer -index 2 $items]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [cluster_loads [lrange $sorted $half end] $limit]
}

proc iterm_location {iterm} {
  inst_center [$iterm getInst]
}

# Builds a buffer tree on the scan enable, placed at the centroid of each
# group, because the timer leaves a net under case analysis unbuffered.
proc build_scan_enable_tree {master fanout} {
  set block [ord::get_db_block]
  set root [port_net $::scan_enable_port]
  set buffer [[ord::get_db] findMaster $master]
  set items {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set level 0
  while {[llength $items] > $fanout} {
    set next {}
    set index 0
    foreach group [cluster_loads $items $fanout] {
      set name "scan_enable_buffer_${level}_$index"
      set inst [odb::dbInst_create $block $buffer $name]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      [$inst findITerm X] connect $net
      set points {}
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
        lappend points [lrange $item 1 2]
      }
      lassign [bbox_center $points] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set input [$inst findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
      incr index
    }
    puts "scan: scan enable level $level, $index buffers"
    set items $next
    incr level
  }
}
