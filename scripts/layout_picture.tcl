source [file join [file dirname [info script]] .. flow settings common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $::env(PICTURE_DEF)

# VIEW
# Supply straps hide the cells, so they are drawn only on request.
set supply [expr {$::env(PICTURE_SUPPLY) eq "1" ? "true" : "false"}]
save_image -width $::env(PICTURE_WIDTH) \
  -display_option [list Nets/Power $supply] \
  -display_option [list Nets/Ground $supply] \
  -display_option {Misc/Regions true} \
  $::env(PICTURE_PNG)
