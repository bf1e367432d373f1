# ECO REPAIR
set eco_setup_margin 0.0      ;# ns; the stage repairs setup slack below it
