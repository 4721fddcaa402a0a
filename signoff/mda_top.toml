include = "signoff/mda_top.limits.toml"
design = "designs/mda_top.json"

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
