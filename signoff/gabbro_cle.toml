include = "signoff/gabbro_cle.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gabbro_cle.synth.v"
def = "build/place/gabbro_cle.placed.def"
gds = "build/final/gabbro_cle.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/gabbro_cle.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/gabbro_cle.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/gabbro_cle.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL declares their ports with scan_out tied to 0"
