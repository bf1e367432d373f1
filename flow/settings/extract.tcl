# ROUTED PARASITICS
# Routed timing is judged on OpenROAD's extraction, with sign-off's rules at
# each corner and the kit's cut resistances, which the technology LEF leaves
# at zero.
set corner_rules [dict create \
  slow    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  fast    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}   ;# ohms per cut
