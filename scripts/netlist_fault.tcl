proc fail {message} {
  puts stderr "netlist_fault: $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} in]} {
    fail "cannot read $path"
  }
  set text [read $in]
  close $in
  return $text
}

# Returns the start and end of an instance's text, from its name to the
# closing parenthesis of its pin list.
proc find_instance {text name} {
  set key [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? " $name " : " \\$name "}]
  set start [string first $key $text]
  if {$start < 0} {
    fail "no instance $name"
  }
  if {[string first $key $text [expr {$start + 1}]] >= 0} {
    fail "instance $name appears twice"
  }
  set end [string first ");" $text $start]
  list $start [expr {$end + 1}]
}

proc pin_net {text name pin} {
  lassign [find_instance $text $name] start end
  if {![regexp -start $start -indices "\\.$pin\\((\[^()\]*)\\)" $text -> range]} {
    fail "$name has no pin $pin"
  }
  if {[lindex $range 1] > $end} {
    fail "$name has no pin $pin"
  }
  return $range
}

proc set_pin {text name pin net} {
  lassign [pin_net $text $name $pin] first last
  string replace $text $first $last $net
}

proc chain_flops {chain_file chain} {
  set flops {}
  set current -1
  foreach line [split [read_text $chain_file] \n] {
    if {[regexp {^chain (\d+) } $line -> current]} {
      continue
    }
    if {$current == $chain && [regexp {^\s+(\S+)$} $line -> flop]} {
      lappend flops $flop
    }
  }
  if {[llength $flops] == 0} {
    fail "no chain $chain in $chain_file"
  }
  return $flops
}

# FAULTS
# cut_chain: the flop at a position of a chain takes its scan input from the
# scan input of the flop before it, which drops out of the chain.
# tie_pin: an input pin of one instance is tied to a constant.
lassign $argv fault netlist output
switch -- $fault {
  cut_chain {
    lassign [lrange $argv 3 end] chain_file chain position
    set flops [chain_flops $chain_file $chain]
    if {$position < 1 || $position >= [llength $flops]} {
      fail "chain $chain has no flop at position $position"
    }
    set bypassed [lindex $flops [expr {$position - 1}]]
    set flop [lindex $flops $position]
    set text [read_text $netlist]
    set net [string range $text {*}[pin_net $text $bypassed SCD]]
    set text [set_pin $text $flop SCD $net]
    set message "chain $chain: $flop takes SCD from $net, so $bypassed is left out"
  }
  tie_pin {
    lassign [lrange $argv 3 end] instance pin value
    if {$value ni {0 1}} {
      fail "tie $pin to 0 or 1, not '$value'"
    }
    set text [set_pin [read_text $netlist] $instance $pin "1'b$value"]
    set message "$instance has $pin tied to $value"
  }
  default {
    fail "unknown fault '$fault', use cut_chain or tie_pin"
  }
}

set out [open $output w]
puts -nonewline $out $text
close $out
puts "netlist_fault: $message"
