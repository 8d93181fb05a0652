# Bega-BSE release 1.1: functional ECO on the layout of release 1.0
include = "signoff/bega_bse.limits.toml"
design = "build/eco/design.json"

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/bega_bse.synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bega_bse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/constraints/bega_bse.shift.sdc"]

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
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow of release 1.0, which the ECO keeps"

# The chip lands on every third M9 strap of each rail, 32.4 um apart, at a 48 um pitch along it
[power]
sources.VDD = [["M9", 20.36, 24.0], ["M9", 20.36, 72.0], ["M9", 20.36, 120.0], ["M9", 20.36, 168.0], ["M9", 52.76, 24.0], ["M9", 52.76, 72.0], ["M9", 52.76, 120.0], ["M9", 52.76, 168.0], ["M9", 85.16, 24.0], ["M9", 85.16, 72.0], ["M9", 85.16, 120.0], ["M9", 85.16, 168.0], ["M9", 117.56, 24.0], ["M9", 117.56, 72.0], ["M9", 117.56, 120.0], ["M9", 117.56, 168.0]]
sources.VSS = [["M9", 14.96, 24.0], ["M9", 14.96, 72.0], ["M9", 14.96, 120.0], ["M9", 14.96, 168.0], ["M9", 47.36, 24.0], ["M9", 47.36, 72.0], ["M9", 47.36, 120.0], ["M9", 47.36, 168.0], ["M9", 79.76, 24.0], ["M9", 79.76, 72.0], ["M9", 79.76, 120.0], ["M9", 79.76, 168.0], ["M9", 112.16, 24.0], ["M9", 112.16, 72.0], ["M9", 112.16, 120.0], ["M9", 112.16, 168.0]]

# Everything but the patch stays as released
# The two removed gates are the old next-state logic of u_report.m_tvalid, which the patch's two gates replace.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_report._2474_", "u_report._2475_"]
reason = "release 1.1 changes only the next state of the report valid; its two old gates (u_report._2474_, u_report._2475_) give way to the patch's two, and ports, pins, outline, placement and clock tree are those of release 1.0"

# ECO targets from the patch's synthesized difference
# Taking the patched synthesis into the released netlist changes the input of one register (u_report.m_tvalid),
# brings two gates and removes two, and gives eight nets other pins. The rst_n port net gains one of the new loads,
# and the ECO script gives it one isolation buffer with a net of its own. That makes 3 cells added, 2 removed,
# none resized or moved, and 9 nets routed again.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

# Hand-off views of release 1.1, written by make eco-views from the ECO's final layout
[[rebuilt]]
committed = "views/bega_bse.lef"
built = "build/eco/views/bega_bse.lef"

[[rebuilt]]
committed = "views/bega_bse_ss.lib"
built = "build/eco/views/bega_bse_ss.lib"

[[rebuilt]]
committed = "views/bega_bse_ff.lib"
built = "build/eco/views/bega_bse_ff.lib"
