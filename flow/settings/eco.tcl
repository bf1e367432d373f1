# ECO REPAIR
# Small changes to the netlist or the placement moved setup slack by up to
# 0.3 ns between layouts, and a metal revision adds load to nets of the final
# layout, so the stage leaves setup a margin.
set eco_setup_margin 0.10     ;# ns; the stage repairs setup slack below it
