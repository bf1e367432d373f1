lassign $argv chain_file header_file

set ports 8
set clocks {clk axi_clk}

proc fail {message} {
  puts stderr "scan_chain_table: $message"
  exit 1
}

# READ
if {[catch {open $chain_file} in]} {
  fail "cannot read $chain_file"
}
set lines [split [read $in] \n]
close $in

set chain -1
set declared {}
set flops {}
set seen {}
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$} $line -> chain clock length in out]} {
    if {$in != $chain || $out != $chain} {
      fail "line $number: chain $chain uses scan_in\[$in\] and scan_out\[$out\]"
    }
    if {$chain >= $ports} {
      fail "line $number: chain $chain has no port"
    }
    if {[dict exists $declared $chain]} {
      fail "line $number: chain $chain is listed twice"
    }
    if {$clock ni $clocks} {
      fail "line $number: chain $chain is on $clock, not on $clocks"
    }
    dict set declared $chain [list $clock $length]
    dict set flops $chain 0
  } elseif {$chain >= 0 && [regexp {^\s+(\S+)$} $line -> flop]} {
    if {[dict exists $seen $flop]} {
      fail "line $number: $flop is already on chain [dict get $seen $flop]"
    }
    dict set seen $flop $chain
    dict incr flops $chain
  } else {
    fail "line $number not understood: $line"
  }
}

# CHECK
for {set index 0} {$index < $ports} {incr index} {
  if {![dict exists $declared $index]} {
    fail "chain $index is missing"
  }
  lassign [dict get $declared $index] clock length
  if {$length == 0 || $length != [dict get $flops $index]} {
    fail "chain $index declares $length flops and lists [dict get $flops $index]"
  }
  lappend lengths $length
  lappend on_axi_clk [expr {$clock eq "axi_clk"}]
}

# WRITE
set out [open $header_file w]
puts $out "localparam int CHAIN_COUNT = $ports;"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_ON_AXI_CLK \[CHAIN_COUNT\] = '{[join $on_axi_clk {, }]};"
close $out
puts "scan_chain_table: $ports chains, [dict size $seen] flops, lengths $lengths"
