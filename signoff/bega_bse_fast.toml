# Bega-BSE 1.1 GHz sign-off configuration
include = "signoff/bega_bse_fast.limits.toml"
design = "designs/bega_bse_fast.json"

[vars]
layout = "build/fast/layout"

[files]
synth = "build/fast/synth/bega_bse.synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bega_bse_fast.func.sdc"]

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

# The locked testbench takes only its eleven runs and stops at any other name,
# so the cases table_blocks, reset_restart, report_full and long_occasion run in a small bench of its own that
# replays a case folder.
[[extra_bench]]
top = "bega_bse_table_tb"
files = ["tests/table_blocks_tb.sv", "tb/macros/fakeram7_64x256.v", "tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_128x64.v"]
plusargs = ["+test=table_blocks", "+test=reset_restart", "+test=report_full +hold_until_full=1", "+test=long_occasion"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow"

# The chip lands on every third M9 strap of each rail, 32.4 um apart, at a 48 um pitch along it
[power]
sources.VDD = [["M9", 20.36, 24.0], ["M9", 20.36, 72.0], ["M9", 20.36, 120.0], ["M9", 20.36, 168.0], ["M9", 52.76, 24.0], ["M9", 52.76, 72.0], ["M9", 52.76, 120.0], ["M9", 52.76, 168.0], ["M9", 85.16, 24.0], ["M9", 85.16, 72.0], ["M9", 85.16, 120.0], ["M9", 85.16, 168.0], ["M9", 117.56, 24.0], ["M9", 117.56, 72.0], ["M9", 117.56, 120.0], ["M9", 117.56, 168.0]]
sources.VSS = [["M9", 14.96, 24.0], ["M9", 14.96, 72.0], ["M9", 14.96, 120.0], ["M9", 14.96, 168.0], ["M9", 47.36, 24.0], ["M9", 47.36, 72.0], ["M9", 47.36, 120.0], ["M9", 47.36, 168.0], ["M9", 79.76, 24.0], ["M9", 79.76, 72.0], ["M9", 79.76, 120.0], ["M9", 79.76, 168.0], ["M9", 112.16, 24.0], ["M9", 112.16, 72.0], ["M9", 112.16, 120.0], ["M9", 112.16, 168.0]]

# Hand-off views, written by make views from the final layout
# Both grades share the abstract of release 1.1; the Liberty models are this grade's own.
[[rebuilt]]
committed = "views/bega_bse.lef"
built = "build/fast/views/bega_bse.lef"

[[rebuilt]]
committed = "views/bega_bse_fast_ss.lib"
built = "build/fast/views/bega_bse_fast_ss.lib"

[[rebuilt]]
committed = "views/bega_bse_fast_ff.lib"
built = "build/fast/views/bega_bse_fast_ff.lib"
