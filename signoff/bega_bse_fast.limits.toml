# Bega-BSE 1.1 GHz speed grade limits, from the specification
kind = "block"
kit = "asap7"
# cells is twice the plan of about 50,000 placed cells, because synthesis settings alone
# move the count by half. The cell report measures the plan itself.
cells = 100000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# The stream interfaces keep their absolute budgets, which come from where the neighbouring
# blocks stand. The reset must arrive 45 ps earlier than at 1.0 GHz, because the path from
# rst_n to s_axis_tready takes about 60 ps after the 350 ps that the ingest budget leaves.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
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
macro_mw.fakeram_256x64 = 0.3

[[goal]]
figure = "bench_cycles_per_vector"
max = 8.0

# Die of the outline fixed at RTL freeze: 54% starting utilization of the frozen
# netlist, aspect 1:1.4 with the west and east edges long, 138.834 x 192.78 um
[[goal]]
figure = "die_area_um2"
max = 26800
