kind = "block"
kit = "asap7"
cells = 170000  # ceiling for the synthesized netlist, twice the planned 85,000

[limits]
ir_drop_pct = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = "s_chan_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "m_rpt_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.1
macro_mw.fakeram_256x64 = 0.7
macro_mw.fakeram7_256x32 = 0.4

[[goal]]
figure = "bench_draw_excess_pct"
max = 2.0

# OUTLINE
# Fixed at RTL freeze: the L's bounding square of 216.0 um, from 63% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 46655
max = 46657
