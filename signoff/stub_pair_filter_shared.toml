# axi_clk is clk divided by two outside the block, with a fixed phase.
related_clocks = [["clk", "axi_clk"]]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORT BUDGETS
# bx_zero shares the stub lanes' budget. In shift and capture the tester drives
# and strobes every port at 40 ns, so the functional ports keep their
# functional delays and the scan ports have the shift budget. In func the scan
# ports get a quarter of their clock's period, the share that the shift budget
# takes of 40 ns.

[[timing.port]]
name = "bx_zero"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "stub_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "pair_*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

[[timing.port]]
name = "s_axi_*"
modes = ["shift", "capture"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.125]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "test_mode"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

# MACROS

# The layout reads a copy of the SRAM's LEF with a gate area on every input
# pin, so that antenna repair protects the nets into the banks.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The view limits these SRAM pins to 0.04 ns, which no cell of the kit meets at ss. Sign-off holds them to the SDC's 1.5 ns; the flow holds every SRAM input to 0.5 ns, the view's limit on its other inputs, and a script of the project checks that figure after layout."

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "The registers are word-aligned, and the interface ignores address bits 1 and 0."

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "No register has a field above bit 28, so these write data bits are ignored."

# RESETS

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "Each reset pin is sampled by a two-flop synchronizer of its own clock, which asserts and releases the reset on a clock edge."

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both synchronizers for scan, so in shift and capture each reset pin reaches its registers directly. The tester holds both resets inactive while it shifts. In capture it drives them as test inputs, and their paths keep the SDC's 10 ns bound."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops and the eight chains are inserted after the floorplan. Until then scan_in is unread and scan_out is tied low."
