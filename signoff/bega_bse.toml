# Bega-BSE sign-off configuration
include = "signoff/bega_bse.limits.toml"
design = "design.json"

[vars]
layout = "build/layout"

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

# The chip lands on every third M9 strap of each rail, 32.4 um apart, at a 48 um pitch along it
[power]
sources.VDD = [["M9", 20.36, 24.0], ["M9", 20.36, 72.0], ["M9", 20.36, 120.0], ["M9", 20.36, 168.0], ["M9", 52.76, 24.0], ["M9", 52.76, 72.0], ["M9", 52.76, 120.0], ["M9", 52.76, 168.0], ["M9", 85.16, 24.0], ["M9", 85.16, 72.0], ["M9", 85.16, 120.0], ["M9", 85.16, 168.0], ["M9", 117.56, 24.0], ["M9", 117.56, 72.0], ["M9", 117.56, 120.0], ["M9", 117.56, 168.0]]
sources.VSS = [["M9", 14.96, 24.0], ["M9", 14.96, 72.0], ["M9", 14.96, 120.0], ["M9", 14.96, 168.0], ["M9", 47.36, 24.0], ["M9", 47.36, 72.0], ["M9", 47.36, 120.0], ["M9", 47.36, 168.0], ["M9", 79.76, 24.0], ["M9", 79.76, 72.0], ["M9", 79.76, 120.0], ["M9", 79.76, 168.0], ["M9", 112.16, 24.0], ["M9", 112.16, 72.0], ["M9", 112.16, 120.0], ["M9", 112.16, 168.0]]

# Hand-off views, written by make views from the final layout
# The LEF stays that of release 1.1; the Liberty models are renewed with each release's layout.
[[rebuilt]]
committed = "views/bega_bse.lef"
built = "build/views/bega_bse.lef"

[[rebuilt]]
committed = "views/bega_bse_ss.lib"
built = "build/views/bega_bse_ss.lib"

[[rebuilt]]
committed = "views/bega_bse_ff.lib"
built = "build/views/bega_bse_ff.lib"

# Targets of release 1.2 that the sign-off measures
# Release 1.0 had 8,153.3 um2 of cells. The cells' power is the workload's at the typical corner without the
# macros' estimate; its target is the first 1.2 layout's 16.959 mW less the cuts that its power report names
# (runs/2026-12-24-baseline-1.2.rst). make delay-cells holds the delay-cell count, which the sign-off does not.
[[goal]]
figure = "cell_area_um2"
max = 7900

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.97
