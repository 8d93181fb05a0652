# Bega-BSE sign-off configuration
include = "signoff/bega_bse.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bega_bse.synth.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bega_bse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bega_bse.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow"
