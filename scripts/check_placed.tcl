source [file join [file dirname [info script]] .. flow settings common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# MACROS
# Each macro lies inside the core, on the manufacturing grid, fixed, and
# apart from every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid at $x $y"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLY PINS
# Every power and ground pin of every instance is on a supply net of its kind.
set pins 0
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 5} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 0} {
  fail "$open of $pins supply pins are not on a supply net of their kind"
}

if {$failures > 0} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: [llength $macros] macros legal, all $pins supply pins connected"
