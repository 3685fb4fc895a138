# Tile-interleave raster router: limits of the specification.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the corrected estimate of 25,000 at the 64-tile window

[limits]
ir_drop_pct = 2.5                  # static drop per rail
clock_slew_ps = 50                 # clock nets, long-life grade

[timing]
max_slew_ns = 0.080                # data nets, long-life grade

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "setup_*"                   # west: primitive setup
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "die*"                      # east: die-to-die adapters
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[power]
macro_mw.fakeregfile_128x64 = 3.0  # per queue macro at full load

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_first_flit_cycles"   # worst over the bench runs
max = 13

[[goal]]
figure = "bench_max_prim_interval_cycles"
max = 3.0

# OUTLINE
# Fixed at RTL freeze: a 1.6:1 rectangle, long from west to east, at 52% starting utilization.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608

[[goal]]
figure = "die_area_um2"            # 6,091 um2 of cells and macros at freeze, at 52% of the core, with its ring
min = 12600
max = 12900
