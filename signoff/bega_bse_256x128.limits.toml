# Bega-BSE limits of the 256x128 derivative, from the specification
# The function, clock, port budgets and outline of bega_bse, with the filtered power held
# in two 256 x 128 macros instead of four 256 x 64 macros.
kind = "block"
kit = "asap7"
# cells is a ceiling at twice the plan of about 50,000 placed cells, because synthesis
# settings alone move the count by half. The cell report measures the plan itself.
cells = 100000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_128x64 = 0.6
# An estimate: each 128-bit macro takes the 0.3 mW of the two 64-bit macros that it replaces.
# Per occasion the two macros read the same 1,024 bits in 8 accesses instead of 16, and the
# measured word writes 128 bits instead of 64, because the macro has no write mask.
macro_mw.fakeram_256x128 = 0.6

[[goal]]
figure = "bench_cycles_per_vector"
max = 8.0

# Die of the outline fixed at RTL freeze: 54% starting utilization of the frozen
# netlist, aspect 1:1.4 with the west and east edges long, 138.834 x 192.78 um
[[goal]]
figure = "die_area_um2"
max = 26800
