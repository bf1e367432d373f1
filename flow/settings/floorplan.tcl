# OUTLINE
set target_utilization 0.44   ;# standard cells over the core less the macros
set outline_aspect     1.6    ;# die width over height
set die_margin         10.88  ;# core to die edge, four rows
set fixed_die          {}     ;# {width height} in um, to keep a frozen outline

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

# UNITS
# Regular expressions on instance paths, brackets unescaped. The first group
# of the row pattern is the row number, that of the combiner pattern the lane.
set row_pattern {^(?:[a-z]+_)?rows?(?:\[|_)([0-9]+)\]?\.}
set combiner_pattern {^u_combiner_([0-9]+)\.}
set unit_patterns {
  selector  {^u_selector\.}
  registers {^u_registers\.}
  queue     {^u_queue\.}
}
set region_units {
  array_west {rows 0 1}
  array_east {rows 2 3}
  control    {units selector registers}
  output     {units queue}
}

# Units are guided (moved into their boxes after a first placement), fenced
# (regions that hold them and shut out all other cells) or free. Guided units
# cost 12 to 25% more wire and left global routing overfull, so the placer
# arranges them itself.
set unit_placement free
set guided_units   {array_west array_east control output combiner_*}
set region_density 0.62       ;# of a guide's rows, for its width
set region_gap     20.0       ;# least gap between neighbouring guides

# Soft blockages into each channel and margin from the band. At 30 um they
# pushed the cells aside into worse crowding, so none are laid.
set mouth_depth    0.0

# PINS
set pin_pitch_tracks 2
set west_layer  met3
set east_layer  met3
set south_layer met2
