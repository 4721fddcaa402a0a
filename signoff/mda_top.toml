include = "signoff/mda_top.limits.toml"
design = "designs/mda_top.json"

# The constraint audit of the top ran past the default hour in run r33, so
# every tool gets three times its time-out.
patience = 3

# axi_clk is divided from clk outside the block, with coinciding edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/mda_top/synth/mda_top.v"
def = "build/flow/mda_top/final.def"
gds = "build/flow/mda_top/final.gds"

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

# Release 1.2 power target on the workload, the four slices included
[[goal]]
figure = "power_mw"
max = 140.0
