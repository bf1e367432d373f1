# SRAM INPUT NETS
set sram_nets {}
foreach inst [dict values [find_banks $::bank_master]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend sram_nets [$net getName]
    }
  }
}
set sram_nets [lsort -unique $sram_nets]
set_net_routing -layers $::sram_net_layers [get_nets $sram_nets]
puts "route: [llength $sram_nets] nets into SRAM inputs kept to $::sram_net_layers"

# METAL-REVISION NETS
set metal_revision_escaped [lmap name $::metal_revision_nets {string map {[ \\[ ] \\]} $name}]
set_net_routing -layers $::sram_net_layers [get_nets $metal_revision_escaped]
puts "route: [llength $::metal_revision_nets] nets that a metal revision taps kept to $::sram_net_layers"
