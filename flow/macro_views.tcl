lassign $argv sram_dir master out_dir corners
file mkdir $out_dir

# LIBERTY
# The address and mask pins carry a 0.04 ns slew limit that no cell meets at
# the slow corner. The copy gives every input pin the view's default limit
# instead, written out on the pin, because the timer applies a library's
# default only to outputs and would leave the data and select pins unlimited.
set in [open $sram_dir/lib/${master}_TT_1p8V_25C.lib]
set text [read $in]
close $in
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> input_limit]} {
  puts stderr "macro_views: no default slew limit in the $master Liberty"
  exit 1
}
set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
if {$count == 0} {
  puts stderr "macro_views: no 0.04 ns slew limit found in the $master Liberty"
  exit 1
}
set limited [regsub -all -line {^(\s*)(direction\s*:\s*input\s*;.*)$} $text \
  "\\1\\2\n\\1max_transition : $input_limit ;" text]

# One copy for each corner under its own library name, because the timer
# takes a library name only once.
foreach corner $corners {
  set copy [regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)"]
  set out [open $out_dir/${master}_$corner.lib w]
  puts -nonewline $out $copy
  close $out
}

# LEF
# The kit's LEF has no antenna values, so every input pin gets a gate area and
# the router repairs the nets into it.
set in [open $sram_dir/lef/$master.lef]
set lines [split [read $in] \n]
close $in
set result {}
set inputs 0
foreach line $lines {
  if {[regexp {^\s*VERSION\s} $line]} {
    set line "VERSION 5.7 ;"
  }
  lappend result $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    lappend result "      ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
if {$inputs == 0} {
  puts stderr "macro_views: no input pins found in the $master LEF"
  exit 1
}
set out [open $out_dir/$master.lef w]
puts -nonewline $out [join $result \n]
close $out
puts "macro_views: $count slew limits of 0.04 ns dropped, $limited input groups held to $input_limit ns, $inputs input pins given a gate area"
