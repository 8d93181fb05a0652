# Bega-BSE sign-off configuration of the wide derivative
include = "signoff/bega_bse_wide.limits.toml"
design = "designs/bega_bse_wide.json"

[vars]
layout = "build/wide/layout"

# While designs/bega_bse_wide.json equals design.json, the level lays out bega_bse's netlist (make design-inputs)
[files]
synth = "build/synth/bega_bse.synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# The derivative chip lands on every third M9 strap of each rail, 32.4 um apart, at a 48 um pitch along it, by
# bega_bse's rule; make power-sources finds the straps in the floorplan and checks these lines
[power]
sources.VDD = [["M9", 20.36, 24.0], ["M9", 20.36, 72.0], ["M9", 20.36, 120.0], ["M9", 52.76, 24.0], ["M9", 52.76, 72.0], ["M9", 52.76, 120.0], ["M9", 85.16, 24.0], ["M9", 85.16, 72.0], ["M9", 85.16, 120.0], ["M9", 117.56, 24.0], ["M9", 117.56, 72.0], ["M9", 117.56, 120.0], ["M9", 149.96, 24.0], ["M9", 149.96, 72.0], ["M9", 149.96, 120.0], ["M9", 182.36, 24.0], ["M9", 182.36, 72.0], ["M9", 182.36, 120.0]]
sources.VSS = [["M9", 14.96, 24.0], ["M9", 14.96, 72.0], ["M9", 14.96, 120.0], ["M9", 47.36, 24.0], ["M9", 47.36, 72.0], ["M9", 47.36, 120.0], ["M9", 79.76, 24.0], ["M9", 79.76, 72.0], ["M9", 79.76, 120.0], ["M9", 112.16, 24.0], ["M9", 112.16, 72.0], ["M9", 112.16, 120.0], ["M9", 144.56, 24.0], ["M9", 144.56, 72.0], ["M9", 144.56, 120.0], ["M9", 176.96, 24.0], ["M9", 176.96, 72.0], ["M9", 176.96, 120.0]]

# Hand-off views of the wide derivative, written by make views from its final layout
# They keep the cell name bega_bse, so a library that holds both footprints must keep them apart.
[[rebuilt]]
committed = "views/bega_bse_wide.lef"
built = "build/wide/views/bega_bse.lef"

[[rebuilt]]
committed = "views/bega_bse_wide_ss.lib"
built = "build/wide/views/bega_bse_wide_ss.lib"

[[rebuilt]]
committed = "views/bega_bse_wide_ff.lib"
built = "build/wide/views/bega_bse_wide_ff.lib"

# Targets that the sign-off measures
# The cells' power is held to bega_bse's 12.97 mW, because the derivative chip budgets the same power per
# instance. The cell area has no bound; it is recorded beside bega_bse's.
[[goal]]
figure = "cell_area_um2"

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.97
