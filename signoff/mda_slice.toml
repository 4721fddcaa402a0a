include = "signoff/mda_slice.limits.toml"
design = "designs/mda_slice.json"

[files]
synth = "build/flow/mda_slice/synth.v"
def = "build/flow/mda_slice/final.def"
gds = "build/flow/mda_slice/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mda_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mda_slice.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
