include = "signoff/mda_top.limits.toml"
design = "designs/mda_top.json"

[files]
synth = "build/flow/mda_top/synth.v"
def = "build/flow/mda_top/final.def"
gds = "build/flow/mda_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "mda_slice"
lef = "build/views/mda_slice.lef"
gds = "build/flow/mda_slice/final.gds"
lib = { slow = "build/views/mda_slice_slow.lib", typical = "build/views/mda_slice_typical.lib", fast = "build/views/mda_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mda_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mda_top.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
