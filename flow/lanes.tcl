# LANE CONES

# Registers of one lane's combiner, count table included, and of its bank's
# read command and read register.
proc lane_registers {lane} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![is_register $inst]} {
      continue
    }
    set name [plain_name $inst]
    if {[string match "u_combiner_$lane.*" $name] || [string match "u_bank_$lane.*" $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Gates that feed the registers, back to the next register, macro or port.
proc fanin_gates {registers} {
  array set seen {}
  set found {}
  set queue $registers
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
        set source [driver_inst $net]
        if {$source eq "NULL" || [info exists seen($source)] || [is_register $source]
            || [[$source getMaster] getType] eq "BLOCK"} {
          continue
        }
        set seen($source) 1
        lappend found $source
        lappend next $source
      }
    }
    set queue $next
  }
  return $found
}

# LANE COPIES
# The eight lanes fetch, clear and judge with the same sequencer signals, so
# synthesis builds one decoder for every four combiners. Such a decoder would
# send its 128 lines through the band to four channels. Every gate that
# feeds more than one lane is copied once for each lane here, and each copy
# drives only its own lane's cells.
proc copy_shared_lane_gates {} {
  set block [ord::get_db_block]
  array set owners {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set cone($lane) [fanin_gates [lane_registers $lane]]
    foreach inst $cone($lane) {
      lappend owners($inst) $lane
    }
    foreach inst [lane_registers $lane] {
      set owners($inst) $lane
    }
  }
  set shared {}
  foreach inst [array names owners] {
    if {[llength $owners($inst)] > 1} {
      lappend shared $inst
    }
  }

  # One copy for each lane, with its own output nets.
  array set copy {}
  array set copy_net {}
  foreach inst $shared {
    set name [plain_name $inst]
    foreach lane $owners($inst) {
      set twin [odb::dbInst_create $block [$inst getMaster] "${name}_lane$lane"]
      set copy($inst,$lane) $twin
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [[$iterm getMTerm] getName]
          set net [odb::dbNet_create $block "${name}_${pin}_lane$lane"]
          [$twin findITerm $pin] connect $net
          set copy_net([$iterm getNet],$lane) $net
        }
      }
    }
  }

  # Inputs come from the same lane's copy of a shared driver.
  foreach inst $shared {
    foreach lane $owners($inst) {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[info exists copy_net($net,$lane)]} {
          set net $copy_net($net,$lane)
        }
        [$copy($inst,$lane) findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
  }

  # Loads of one lane move to that lane's copy. Loads of other units stay.
  set moved 0
  foreach inst $shared {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set target [$load getInst]
        if {[$load isOutputSignal] || ![info exists owners($target)] || [llength $owners($target)] != 1} {
          continue
        }
        set lane $owners($target)
        if {[info exists copy_net($net,$lane)]} {
          $load disconnect
          $load connect $copy_net($net,$lane)
          incr moved
        }
      }
    }
  }

  # Originals left without loads go.
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $shared {
      if {[info exists gone($inst)]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            set used 1
          }
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        set gone($inst) 1
        incr removed
        set changed 1
      }
    }
  }
  puts "floorplan: [llength $shared] gates shared by lanes, [array size copy] copies, $moved loads moved, $removed originals removed"
}
