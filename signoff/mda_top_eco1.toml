include = "signoff/mda_top.limits.toml"
design = "designs/mda_top_eco1.json"

# axi_clk is divided from clk outside the block, with coinciding edges
related_clocks = [["clk", "axi_clk"]]

# The synthesis netlist is the patched RTL synthesized afresh, against which
# equivalence proves the ECO'd layout.
[files]
synth = "build/flow/mda_top_eco1/synth/mda_top.v"
def = "build/flow/mda_top_eco1/final.def"
gds = "build/flow/mda_top_eco1/final.gds"

# scan, clock and reset ports outside the stream and AXI4-Lite budgets
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "mda_slice"
lef = "build/flow/mda_slice/views/mda_slice.lef"
gds = "build/flow/mda_slice/final.gds"
lib = { slow = "build/flow/mda_slice/views/mda_slice_slow.lib", typical = "build/flow/mda_slice/views/mda_slice_typical.lib", fast = "build/flow/mda_slice/views/mda_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mda_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["host_in_offset[0]", "host_in_offset[1]", "host_in_length[0]", "host_in_length[1]", "buf_in_offset[0]", "buf_in_offset[1]", "buf_in_length[0]", "buf_in_length[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[3]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "streams move whole dwords and AXI4-Lite addresses are word aligned, so bits 1:0 are zero; the registers use only write data bits 5:4 and 2:0 under strobe 0"

# each reset passes a two-stage synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins; each reset is sampled by a two-stage synchronizer in its own clock domain"

# The ECO starts from the routed release 1.0 top and keeps its ports, pins,
# pin order, outline, the place of every start cell and the clock tree, and
# the supply layers above the signal routes.
[frozen]
start = "build/flow/mda_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 top"
# The 69 removed cells are the release's read-data and response logic that the
# patch replaced and nothing reads any more, with the buffers behind them.
# The 34 added flops are the capture registers and the launches' tag
# registers, hung on leaves of the existing tree.
except = [
  "u_csr.buf_capture_*", "u_csr.host_capture_*", "u_north_port.u_launch.error_tag*", "u_south_port.u_launch.error_tag*",
  "_101436_", "_101442_", "_101443_", "_101452_", "_101453_", "_101454_", "_101455_", "_101456_",
  "_101457_", "_101459_", "_101460_", "_101461_", "_101462_", "_101463_", "_101464_", "_101468_",
  "_101469_", "_101474_", "_101478_", "_101479_", "_101480_", "_101481_", "_101482_", "_101483_",
  "_101485_", "_101486_", "_101488_", "_101490_", "_101491_", "_101492_", "_101493_", "_101494_",
  "_101495_", "_101496_", "_101497_", "_101498_", "_101499_", "_101500_", "_101501_", "_101502_",
  "_101503_", "_101555_", "_101556_", "_101557_", "_101577_", "_101578_", "_101579_", "_101586_",
  "_101587_", "_101593_", "_101609_", "_101610_", "_101611_", "_101628_", "_101630_", "_101631_",
  "_101637_", "_101638_", "_101639_", "_101645_", "_101646_", "_101790_", "_101791_", "hold54822",
  "load_slew36530", "load_slew46015", "load_slew46016", "load_slew46427", "rebuffer25679"
]

# The ECO's own targets, derived in its run record
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008
