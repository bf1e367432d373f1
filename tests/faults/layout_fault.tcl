proc fail {message} {
  puts stderr "layout_fault: $message"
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

proc write_text {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# Start and end of the text of a DEF pin, from its dash to its semicolon.
proc pin_range {text name} {
  set start [string first "\n    - $name + NET " $text]
  if {$start < 0} {
    fail "no pin $name"
  }
  list $start [string first ";" $text $start]
}

# FAULTS
# swap_pins: two pins of the DEF trade places, so a bus leaves its bit order.
# nudge_macro: a macro moves by a number of database units.
# load_pin: the net into an instance pin gets its capacitance multiplied in
# the SPEF, as a long wire with a weak driver would have it.
lassign $argv fault path
switch -- $fault {
  swap_pins {
    lassign [lrange $argv 2 end] first second
    set text [read_text $path]
    set places {}
    foreach name [list $first $second] {
      lassign [pin_range $text $name] start end
      if {![regexp -start $start -indices {\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)} $text range] || [lindex $range 1] > $end} {
        fail "pin $name has no placement"
      }
      lappend places $range
    }
    lassign $places one two
    set first_place [string range $text {*}$one]
    set second_place [string range $text {*}$two]
    if {[lindex $one 0] > [lindex $two 0]} {
      lassign [list $one $two $first_place $second_place] two one second_place first_place
    }
    set text [string replace $text {*}$two $first_place]
    set text [string replace $text {*}$one $second_place]
    set message "$first and $second trade places"
  }
  nudge_macro {
    lassign [lrange $argv 2 end] instance step
    set text [read_text $path]
    set start [string first "\n    - $instance " $text]
    if {$start < 0} {
      fail "no component $instance"
    }
    if {![regexp -start $start -indices {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $text -> status x y]} {
      fail "$instance has no placement"
    }
    set moved [expr {[string range $text {*}$x] + $step}]
    set text [string replace $text {*}$x $moved]
    set message "$instance moves by $step units to x = $moved"
  }
  load_pin {
    lassign [lrange $argv 2 end] instance pin factor
    set text [read_text $path]
    regsub -all {[^A-Za-z0-9_]} [string map {. \\. [ \\[ ] \\] $ \\$} $instance] {\\&} pattern
    if {![regexp -line "^\\*(\\d+) $pattern\$" $text -> index]} {
      fail "no instance $instance in the name map"
    }
    set conn [string first "\n*I *$index:$pin I " $text]
    if {$conn < 0} {
      fail "no net reaches $instance/$pin"
    }
    set start [string last "\n*D_NET " $text $conn]
    set end [string first "\n*END" $text $conn]
    set net [string range $text $start $end]
    if {![regexp {^\n\*D_NET (\S+) (\S+)} $net -> name total]} {
      fail "net into $instance/$pin not understood"
    }
    set lines {}
    set in_caps 0
    foreach line [split $net \n] {
      if {[string match {\*D_NET *} $line]} {
        set line "*D_NET $name [expr {$total * $factor}]"
      } elseif {$line eq "*CAP"} {
        set in_caps 1
      } elseif {[string match {\**} $line]} {
        set in_caps 0
      } elseif {$in_caps && [regexp {^(\d+ \S+ )(\S+)$} $line -> head value]} {
        set line $head[expr {$value * $factor}]
      }
      lappend lines $line
    }
    set text [string replace $text $start $end [join $lines \n]]
    set message "net $name into $instance/$pin carries $factor times its capacitance"
  }
  default {
    fail "unknown fault '$fault', use swap_pins, nudge_macro or load_pin"
  }
}

write_text $path $text
puts "layout_fault: $message"
