# Bega-BSE sign-off configuration of the 256x128 derivative
include = "signoff/bega_bse_256x128.limits.toml"
design = "designs/bega_bse_256x128.json"

[vars]
layout = "build/256x128/layout"

[files]
synth = "build/256x128/synth/bega_bse.synth.v"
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
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The locked testbench takes only its eleven runs and stops at any other name,
# so the cases table_blocks, reset_restart, report_full and long_occasion run in a small bench of its own that
# replays a case folder.
[[extra_bench]]
top = "bega_bse_table_tb"
files = ["tests/table_blocks_tb.sv", "tb/macros/fakeram7_64x256.v", "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_128x64.v"]
plusargs = ["+test=table_blocks", "+test=reset_restart", "+test=report_full +hold_until_full=1", "+test=long_occasion"]

# The macro-access bench replays two cases and checks the two filtered-power macros at their pins against the
# specification's rules (Macro accesses), where no port of the block sees a fault.
[[extra_bench]]
top = "bega_bse_pair_tb"
files = ["tests/pair_access_tb.sv", "tb/macros/fakeram7_64x256.v", "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_128x64.v"]
plusargs = ["+test=reset_beats", "+test=table_blocks"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow"

# The derivative chip lands on the points of bega_bse: every third M9 strap of each rail, 32.4 um apart, at a
# 48 um pitch along it; make power-sources finds the straps in the floorplan and checks these lines
[power]
sources.VDD = [["M9", 20.36, 24.0], ["M9", 20.36, 72.0], ["M9", 20.36, 120.0], ["M9", 20.36, 168.0], ["M9", 52.76, 24.0], ["M9", 52.76, 72.0], ["M9", 52.76, 120.0], ["M9", 52.76, 168.0], ["M9", 85.16, 24.0], ["M9", 85.16, 72.0], ["M9", 85.16, 120.0], ["M9", 85.16, 168.0], ["M9", 117.56, 24.0], ["M9", 117.56, 72.0], ["M9", 117.56, 120.0], ["M9", 117.56, 168.0]]
sources.VSS = [["M9", 14.96, 24.0], ["M9", 14.96, 72.0], ["M9", 14.96, 120.0], ["M9", 14.96, 168.0], ["M9", 47.36, 24.0], ["M9", 47.36, 72.0], ["M9", 47.36, 120.0], ["M9", 47.36, 168.0], ["M9", 79.76, 24.0], ["M9", 79.76, 72.0], ["M9", 79.76, 120.0], ["M9", 79.76, 168.0], ["M9", 112.16, 24.0], ["M9", 112.16, 72.0], ["M9", 112.16, 120.0], ["M9", 112.16, 168.0]]

# Hand-off views, written by make views from the final layout
# The LEF is that of bega_bse, so the chip places the derivative where bega_bse would stand; the Liberty models
# are the derivative's own.
[[rebuilt]]
committed = "views/bega_bse.lef"
built = "build/256x128/views/bega_bse.lef"

[[rebuilt]]
committed = "views/bega_bse_256x128_ss.lib"
built = "build/256x128/views/bega_bse_256x128_ss.lib"

[[rebuilt]]
committed = "views/bega_bse_256x128_ff.lib"
built = "build/256x128/views/bega_bse_256x128_ff.lib"

# Targets of release 1.2 that the sign-off measures, held as they are for bega_bse
# The cells' power is the workload's at the typical corner without the macros' estimate. make delay-cells holds
# the delay-cell count, which the sign-off does not.
[[goal]]
figure = "cell_area_um2"
max = 7900

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.97
