# CORE GRID
set rail_width      0.48
set strap_width     1.6
set strap_spacing   1.7       ;# between the power and ground strap of a pair
set met5_pitch      54.4      ;# pairs over everything, macros included
set met4_band_pitch 108.56    ;# sparse across the band, which carries the broadcast
set met4_gap_pitch  27.14     ;# in the channels and margins
set stripe_clearance 4.0      ;# least gap from a pair to a bank stripe strap

# FEED POINTS
set feed_length 10.0          ;# supply pins at both ends of each met5 strap
