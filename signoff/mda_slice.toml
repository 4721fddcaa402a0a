include = "signoff/mda_slice.limits.toml"
design = "designs/mda_slice.json"

[files]
synth = "build/flow/mda_slice/synth/mda_slice.v"
def = "build/flow/mda_slice/final.def"
gds = "build/flow/mda_slice/final.gds"

# slice port budget: 500 ps outside, 470 ps inside, the same for every copy
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mda_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["in_length[0]", "in_length[1]", "in_offset[0]", "in_offset[1]"]
reason = "slice beats move whole dwords, so offset and length bits 1:0 are zero by the interface contract"

# Release 1.2 power target on the workload, with the memories' clocks gated
[[goal]]
figure = "power_mw"
max = 24.0
