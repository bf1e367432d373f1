# OUTLINE
set target_utilization 0.44   ;# standard cells over the core less the macros
set outline_aspect     1.6    ;# die width over height
set die_margin         10.88  ;# core to die edge, four rows
set fixed_die          {2054.36 1283.84}  ;# the base revision's die, in um

# BANK ARRAY
# Gaps west to east: margin, channel A, channel B, channel C, margin. The
# shares split whatever width the area leaves beside the four columns.
set gap_shares   {80 40 160 40 80}
set strip_height 20.0         ;# routing strip between a macro row and the core edge
set macro_halo   4.0          ;# no rows this close to a macro
set min_row_width 14.0        ;# shorter row pieces get no tap

# Turned a quarter, a bank faces port 0 east in R90 and MYR90 and west in
# R270 and MXR90. The second choice of each pair puts the read address pins
# at the band-side corner of the row.
set bank_orient {
  north {0 R270 1 MYR90 2 R270 3 MYR90}
  south {0 MXR90 1 R90 2 MXR90 3 R90}
}

# LANE PINS
set margin_lane 0             ;# the one lane whose pins face the north-west margin

# PINS
set pin_pitch_tracks 2
set west_layer  met3
set east_layer  met3
set south_layer met2
