# ECO REPAIR
# Small changes to the netlist or the placement moved setup slack by up to
# 0.3 ns between layouts, and a metal revision adds load to nets of the final
# layout, so the stage leaves setup a margin.
set eco_setup_margin 0.10     ;# ns; the stage repairs setup slack below it

# CLOCK PIN SLEW
# Sign-off holds clock pins to 150 ps at the typical corner. Where a limit is
# set here, the stage gives the tree's buffer ahead of any clock pin above it
# the next larger size, clock gates included, whose clock pins sign-off's
# check leaves out. The worst clock pins slewed 147 ps in an earlier layout of
# revision B and 174 ps in the base's, so the stage keeps a tenth of the limit
# in hand.
set eco_clock_slew_limit 0.135  ;# ns at the typical corner, or empty for none
set eco_clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set eco_clock_rounds 4        ;# rounds of resizing, each judged on the timing it leaves

# SRAM READ CLOCK
# The stage delays a bank's clk1 where its read register is clocked more
# than this after clk1 at the slow corner. The bound keeps a fifth of the
# model's 1 ns hold of dout1 in hand.
# One delay buffer ahead of clk1 delays port 1 by about 0.36 ns at the slow
# corner, which comes off the read path's 5.5 ns of setup slack.
set eco_sram_read_lag 0.80    ;# ns at the slow corner, or empty for none
set eco_sram_read_buffer sky130_fd_sc_hd__clkdlybuf4s15_1
set eco_sram_read_rounds 2    ;# buffers at most ahead of one clk1

# ANTENNAS
# The router's antenna check passes a ratio equal to the limit, where
# sign-off's check reads the same wires at the limit and fails them, so the
# stage gives a diode to every routed net within this margin of a limit.
set eco_antenna_margin 0.01   ;# percent below each ratio that the rule allows
